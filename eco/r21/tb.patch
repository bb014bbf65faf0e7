--- a/tb/bfw_tb.sv
+++ b/tb/bfw_tb.sv
@@ -2555,6 +2555,398 @@
         finish_run();
     endtask
 
+    // Clock alignment
+
+    real         core_rise_ns = 0.0;
+    real         pclk_rise_ns = 0.0;
+
+    always @(posedge clk_core) begin
+        core_rise_ns = $realtime;
+    end
+
+    always @(posedge pclk) begin
+        pclk_rise_ns = $realtime;
+    end
+
+    localparam real LEAD_MIN_NS = 0.2;
+    localparam real LEAD_MAX_NS = 1.2;
+    localparam int LEAD_EDGES_MAX = 1000;
+
+    // Five pclk periods are fourteen clk_core periods to within 12 ps, so the edges of the two
+    // clocks keep one order for a few microseconds. Wait for a rising edge of clk_core (of pclk
+    // when on_pclk is set) that the next rising edge of the other clock follows by 0.2 to 1.2 ns.
+    // A reset started there sees the crossings' handshakes at the same edges, whatever the seed.
+    task automatic wait_clock_lead(input bit on_pclk);
+        real lead;
+        for (int count = 0; count < LEAD_EDGES_MAX; count++) begin
+            if (on_pclk) begin
+                @(posedge pclk);
+                #0.01;
+                lead = core_rise_ns + core_period - ($realtime - 0.01);
+            end else begin
+                @(posedge clk_core);
+                #0.01;
+                lead = pclk_rise_ns + pclk_period - ($realtime - 0.01);
+            end
+            if (lead >= LEAD_MIN_NS && lead < LEAD_MAX_NS) begin
+                return;
+            end
+        end
+        note("clock alignment: no edge with the wanted lead, going on unaligned");
+    endtask
+
+    // End command and core reset
+
+    localparam int END_RESET_OFFSETS = 4;
+    localparam int END_WRITE_FIRST = 32;
+    localparam int END_WRITE_EDGES = 16;
+    localparam int SPACED_VECTORS = 20;
+    localparam int VECTOR_SPACING = 8;
+    localparam real CTRL_CLEAR_NS = 2000.0;
+
+    // Vector small enough that a zone of them in distinct slots never saturates
+    function automatic logic [127:0] quiet_vector();
+        logic [127:0] h;
+        for (int part = 0; part < 8; part++) begin
+            h[16 * part +: 16] = 16'(random_range(-2048, 2047));
+        end
+        return h;
+    endfunction
+
+    task automatic wait_ctrl_clear(input string label);
+        logic [31:0] value;
+        real start_ns;
+        start_ns = $realtime;
+        apb_read(ADDR_CTRL, value);
+        while (value != 32'd0 && $realtime - start_ns < CTRL_CLEAR_NS) begin
+            apb_read(ADDR_CTRL, value);
+        end
+        check(value == 32'd0, $sformatf("%s: CTRL still 0x%08h after %0.0f ns of reads", label, value, CTRL_CLEAR_NS));
+    endtask
+
+    // Vectors in slots 0 to count-1, one every VECTOR_SPACING cycles, the last with ch_last as
+    // given. The first waits up to first_limit cycles for ch_ready. A later vector that finds
+    // ch_ready low for a whole spacing ends the call, because ch_ready stays high in ACCUM.
+    task automatic send_spaced(input int count, input bit last, input int first_limit, output int sent);
+        int waited;
+        int limit;
+        sent = 0;
+        limit = first_limit;
+        for (int index = 0; index < count; index++) begin
+            ch_valid = 1'b1;
+            ch_slot = 8'(index);
+            ch_h = quiet_vector();
+            ch_last = last && index == count - 1;
+            waited = 0;
+            while (!(ch_ready === 1'b1 && rst_core_n === 1'b1) && waited < limit) begin
+                @(negedge clk_core);
+                waited++;
+            end
+            if (ch_ready !== 1'b1) begin
+                ch_valid = 1'b0;
+                return;
+            end
+            @(negedge clk_core);
+            ch_valid = 1'b0;
+            sent++;
+            limit = VECTOR_SPACING;
+            if (index < count - 1) begin
+                cycles(VECTOR_SPACING - 1);
+            end
+        end
+    endtask
+
+    // Zone A open, END_ZONE written at pclk edge write_edge after an APB reset, a core reset
+    // offset clk_core cycles after the write, then zone B from the first ch_ready after the
+    // release. Zone B must end only by its own ch_last, or by its own command when by_command
+    // is set.
+    task automatic end_command_reset(input int write_edge, input int offset, input bit by_command, output bit intact);
+        string label;
+        longint accepted_edge;
+        longint fall_cycle;
+        real target_ns;
+        real write_ns;
+        real reset_ns;
+        int sent;
+        int cause;
+        logic [31:0] status;
+        logic [31:0] zone;
+
+        label = $sformatf("end_after_reset, END_ZONE written at pclk edge %0d after presetn, core reset %0d cycles later",
+                          write_edge, offset);
+        wait_ctrl_clear(label);
+        wait_ready(label, CONFIG_NS + 100.0);
+
+        // An APB reset restarts the configuration handshake, so successive write edges meet it
+        // at every phase. The first status transfer after the reset is long over by the write,
+        // so the reset cannot lose the command.
+        wait_clock_lead(1'b1);
+        pulse_apb_reset(APB_RESET_CYCLES);
+        target_ns = $realtime - 1.0 + real'(write_edge) * pclk_period;
+
+        // zone A of one vector
+        @(negedge clk_core);
+        send_vector(8'd200, quiet_vector(), 1'b0, 200, accepted_edge);
+        expect_register("CTRL in zone A", ADDR_CTRL, 32'h0);
+
+        // command, then the core reset
+        while ($realtime < target_ns - 2.5 * pclk_period) begin
+            @(posedge pclk);
+        end
+        apb_write(ADDR_CTRL, 32'h1);
+        write_ns = apb_done_ns;
+        check(write_ns > target_ns - 1.0 && write_ns < target_ns + 1.0,
+              $sformatf("%s: write completed at %0.1f ns, aimed at %0.1f ns", label, write_ns, target_ns));
+        repeat (offset) @(posedge clk_core);
+        pulse_core_reset(CORE_RESET_CYCLES);
+        reset_ns = core_reset_on_ns[core_reset_on_ns.size() - 1];
+
+        // zone B at once, with no command of its own until its vectors are in
+        @(negedge clk_core);
+        send_spaced(SPACED_VECTORS, !by_command, int'((CONFIG_NS + 100.0) / core_period), sent);
+        intact = sent == SPACED_VECTORS;
+        if (!intact) begin
+            zone_closed = 1'b1;
+            iterate_pending = 1'b1;
+            read_status(status, zone);
+            error($sformatf("%s (%0.1f ns): zone B closed after %0d of %0d vectors with no ch_last or command of its own, STATUS 0x%03h END_CAUSE %0d, ZONE.VECTORS %0d",
+                            label, reset_ns - write_ns, sent, SPACED_VECTORS, status[9:0], status[6:5], zone[15:0]));
+        end else begin
+            cause = CAUSE_LAST;
+            if (by_command) begin
+                wait_ctrl_clear(label);
+                apb_write(ADDR_CTRL, 32'h1);
+                @(negedge clk_core);
+                wait_zone_end($sformatf("%s, zone B", label), 400, fall_cycle);
+                zone_closed = 1'b1;
+                iterate_pending = 1'b1;
+                cause = CAUSE_COMMAND;
+            end
+            expect_status($sformatf("%s (%0.1f ns), zone B", label, reset_ns - write_ns), PHASE_ITER, 0, cause, sent, 0);
+        end
+        abort_iterate(label);
+    endtask
+
+    // END_ZONE written in a zone just before a core reset, swept over the write's phase and the
+    // reset's offset
+    task automatic end_after_reset_trials();
+        bit intact;
+        int broken;
+        int trials;
+        string outcome;
+
+        configure(8, 0);
+        broken = 0;
+        trials = 0;
+        for (int offset = 0; offset < END_RESET_OFFSETS; offset++) begin
+            for (int write_edge = END_WRITE_FIRST; write_edge < END_WRITE_FIRST + END_WRITE_EDGES; write_edge++) begin
+                end_command_reset(write_edge, offset, 1'b0, intact);
+                trials++;
+                broken += intact ? 0 : 1;
+                outcome = "ended by its own ch_last";
+                if (!intact) begin
+                    outcome = "ended early";
+                end
+                note($sformatf("end_after_reset: END_ZONE at pclk edge %0d, core reset %0d cycles later: zone B %s",
+                               write_edge, offset, outcome));
+            end
+        end
+
+        // zone B ended by its own command, written long after the reset
+        end_command_reset(END_WRITE_FIRST, 0, 1'b1, intact);
+        trials++;
+        broken += intact ? 0 : 1;
+        note($sformatf("end_after_reset: %0d of %0d zones after a core reset ended early", broken, trials));
+    endtask
+
+    task automatic run_end_after_reset();
+        start_run();
+        end_after_reset_trials();
+        finish_run();
+    endtask
+
+    // BIST_BUSY at the start of a run
+
+    localparam int BIST_REQUEST_FIRST = 100;
+    localparam int BIST_SWEEP = 40;
+
+    // Read STATUS back to back until a read shows the run in phase 4, or BIST_DONE when
+    // until_done is set. Each read is judged: phase 4 never without BIST_BUSY or BIST_DONE,
+    // and BIST_BUSY, once seen, stays high until BIST_DONE. Returns the values seen in order,
+    // the completing time of the first read in phase 4 and whether the run was seen waiting.
+    task automatic poll_bist_status(input string label, input bit until_done, input real limit_ns,
+                                    output string trace, output real run_ns, output bit waited);
+        logic [31:0] status;
+        logic [9:0] previous;
+        bit busy_seen;
+        bit finished;
+        real start_ns;
+        string awaited;
+        start_ns = $realtime;
+        previous = '1;
+        busy_seen = 1'b0;
+        finished = 1'b0;
+        waited = 1'b0;
+        run_ns = -1.0;
+        trace = "";
+        while (!finished) begin
+            apb_read(ADDR_STATUS, status);
+            if (status[9:0] != previous) begin
+                if (trace.len() != 0) begin
+                    trace = {trace, " "};
+                end
+                trace = {trace, $sformatf("%03h", status[9:0])};
+                previous = status[9:0];
+            end
+            check(status[2:0] != PHASE_BIST || status[7] || status[8],
+                  $sformatf("%s: STATUS 0x%03h, phase 4 with BIST_BUSY 0 before BIST_DONE", label, status[9:0]));
+            check(!busy_seen || status[7] || status[8],
+                  $sformatf("%s: STATUS 0x%03h, BIST_BUSY fell before BIST_DONE", label, status[9:0]));
+            check(!status[8] || !status[7],
+                  $sformatf("%s: STATUS 0x%03h, BIST_BUSY still high with BIST_DONE", label, status[9:0]));
+            busy_seen |= status[7];
+            if (status[7] && status[2:0] != PHASE_BIST && status[2:0] != PHASE_IDLE) begin
+                waited = 1'b1;
+            end
+            if (status[2:0] == PHASE_BIST && run_ns < 0.0) begin
+                run_ns = apb_done_ns;
+            end
+            finished = until_done ? status[8] : run_ns >= 0.0;
+            if (!finished && $realtime - start_ns > limit_ns) begin
+                awaited = "running";
+                if (until_done) begin
+                    awaited = "done";
+                end
+                error($sformatf("%s: no STATUS with the run %s within %0.0f ns, values seen %s", label, awaited, limit_ns, trace));
+                finished = 1'b1;
+            end
+        end
+    endtask
+
+    // Wait for STATUS to show IDLE and no run, after a core reset or the fall of mbist_en
+    task automatic wait_bist_clear(input string label);
+        logic [31:0] status;
+        real start_ns;
+        start_ns = $realtime;
+        apb_read(ADDR_STATUS, status);
+        while ((status[9:7] != 3'b000 || status[2:0] != PHASE_IDLE) && $realtime - start_ns < STATUS_NS + 100.0) begin
+            apb_read(ADDR_STATUS, status);
+        end
+        check(status[9:7] == 3'b000 && status[2:0] == PHASE_IDLE,
+              $sformatf("%s: STATUS 0x%03h, still not IDLE without a run", label, status[9:0]));
+    endtask
+
+    // Run requested during a zone or an iterate phase. It waits for IDLE, and is abandoned once
+    // it runs.
+    task automatic bist_waiting_run(input string label, input bit in_iterate);
+        string trace;
+        real run_ns;
+        real request_ns;
+        bit waited;
+        int sent;
+
+        wait_ready(label, CONFIG_NS + 100.0);
+        wait_bist_clear(label);
+        @(negedge clk_core);
+        send_spaced(4, in_iterate, 20, sent);
+        check(sent == 4, $sformatf("%s: zone took %0d of 4 vectors", label, sent));
+        if (in_iterate) begin
+            cycles(2000);
+        end
+        fork
+            poll_bist_status(label, 1'b0, real'(WEIGHTS_DONE_MAX + 2000) * core_period, trace, run_ns, waited);
+            begin
+                cycles(10);
+                set_bist_request(1'b1);
+                request_ns = $realtime;
+                if (!in_iterate) begin
+                    cycles(10);
+                    send_spaced(4, 1'b1, 20, sent);
+                    check(sent == 4, $sformatf("%s: zone took %0d of 4 vectors after the request", label, sent));
+                end
+            end
+        join
+        note($sformatf("%s: STATUS %s, run seen %0.0f ns after the request", label, trace, run_ns - request_ns));
+        check(waited, $sformatf("%s: no STATUS showed the run pending behind the zone or iterate phase", label));
+        check(wgt_avail === 1'b0, $sformatf("%s: wgt_avail high after a BIST request", label));
+        abort_bist(label);
+    endtask
+
+    // BIST_BUSY through a whole run, at run starts swept over the status crossing, and for runs
+    // that wait behind a zone and an iterate phase
+    task automatic bist_busy_start_runs();
+        string trace;
+        real run_ns;
+        bit waited;
+        longint release_cycle;
+
+        configure(8, 0);
+
+        // whole run from IDLE
+        note("bist_busy_start: run requested in IDLE, STATUS read back to back until BIST_DONE");
+        wait_bist_clear("bist_busy_start, whole run");
+        fork
+            poll_bist_status("bist_busy_start, whole run", 1'b1, real'(BIST_OPERATIONS + BIST_SLACK) * core_period + STATUS_NS,
+                             trace, run_ns, waited);
+            begin
+                cycles(10);
+                set_bist_request(1'b1);
+            end
+        join
+        note($sformatf("bist_busy_start, whole run: STATUS %s", trace));
+        check(mbist_done === 1'b1 && mbist_fail === 1'b0,
+              $sformatf("bist_busy_start: mbist_done %b mbist_fail %b after BIST_DONE was read", mbist_done, mbist_fail));
+        release_bist("bist_busy_start, whole run");
+
+        // A core reset restarts the status crossing. Each run here follows a core reset at the
+        // same clock alignment, so requests at successive cycles after the release start runs at
+        // every cycle of the crossing's handshake. Every request waits until STATUS has shown the
+        // reset, which could otherwise pass for a fall of BIST_BUSY.
+        note($sformatf("bist_busy_start: %0d runs in IDLE, requested %0d to %0d cycles after a core reset, each abandoned once running",
+                       BIST_SWEEP, BIST_REQUEST_FIRST, BIST_REQUEST_FIRST + BIST_SWEEP - 1));
+        for (int delay = BIST_REQUEST_FIRST; delay < BIST_REQUEST_FIRST + BIST_SWEEP; delay++) begin
+            string label;
+            label = $sformatf("bist_busy_start, request %0d cycles after a core reset", delay);
+            wait_clock_lead(1'b0);
+            fork
+                pulse_core_reset(CORE_RESET_CYCLES);
+                begin
+                    #(core_period * 2.0);
+                    mbist_en = 1'b0;
+                end
+            join
+            release_cycle = cycle;
+            wait_bist_clear(label);
+            check(cycle < release_cycle + delay,
+                  $sformatf("%s: STATUS showed the reset only %0d cycles after the release", label, cycle - release_cycle));
+            fork
+                poll_bist_status(label, 1'b0, real'(BIST_REQUEST_FIRST + BIST_SWEEP) * core_period + 2.0 * STATUS_NS,
+                                 trace, run_ns, waited);
+                begin
+                    while (cycle < release_cycle + delay) begin
+                        @(negedge clk_core);
+                    end
+                    #(BIST_REQUEST_OFFSET);
+                    mbist_en = 1'b1;
+                end
+            join
+            note($sformatf("%s: STATUS %s", label, trace));
+        end
+        abort_bist("bist_busy_start, after the sweep");
+
+        // runs that wait
+        note("bist_busy_start: run requested during a zone");
+        bist_waiting_run("bist_busy_start, request in a zone", 1'b0);
+        note("bist_busy_start: run requested during an iterate phase");
+        bist_waiting_run("bist_busy_start, request in an iterate phase", 1'b1);
+    endtask
+
+    task automatic run_bist_busy_start();
+        start_run();
+        bist_busy_start_runs();
+        finish_run();
+    endtask
+
     // Run selection
 
     initial begin
@@ -2565,15 +2957,27 @@
         case (test_name)
             "workload": run_workload();
             "directed": run_directed();
-            "reset_core": run_reset_core();
+            // The bench is held to twelve runs, so the end command and BIST_BUSY trials open the
+            // reset_core and bist runs. Each also has a run of its own.
+            "reset_core": begin
+                start_run();
+                end_after_reset_trials();
+                run_reset_core();
+            end
             "reset_apb": run_reset_apb();
             "reset_sweep": run_reset_sweep();
             "zone_end": run_zone_end();
-            "bist": run_bist();
+            "bist": begin
+                start_run();
+                bist_busy_start_runs();
+                run_bist();
+            end
             "bist_iterate": run_bist_iterate();
             "bist_fault": run_bist_fault();
             "test_mode": run_test_mode();
             "wgt_count": run_wgt_count();
+            "end_after_reset": run_end_after_reset();
+            "bist_busy_start": run_bist_busy_start();
             default: begin
                 error($sformatf("unknown run +test=%s", test_name));
                 finish_run();
