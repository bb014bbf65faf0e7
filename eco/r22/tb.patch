--- a/tb/bfw_tb.sv
+++ b/tb/bfw_tb.sv
@@ -2947,6 +2947,231 @@
         finish_run();
     endtask
 
+    // Configuration written around a core reset
+
+    localparam int CFG_RESET_TRIES = 16;
+    localparam int NEW_TIMEOUT = 40;
+    localparam int NEW_SHIFT_MAX = 7;
+    localparam int OPEN_LIMIT = 200;
+    localparam int SECOND_VECTOR_GAP = 4;
+    localparam real READY_AFTER_RESET_NS = 600.0;
+
+    // Every covariance term of this vector has magnitude 1.41 * 2^(23 + limit), so the zone's
+    // sum saturates at each ACC_SHIFT up to limit and at none above. A limit of -1 never
+    // saturates. Above ACC_SHIFT 7 no input leaves a clear margin to the 24-bit sum.
+    function automatic logic [127:0] scaled_vector(input int limit);
+        logic [127:0] h;
+        int amplitude;
+        amplitude = int'($floor($sqrt(1.41 * (2.0 ** real'(22 + limit)))));
+        for (int part = 0; part < 8; part++) begin
+            h[16 * part +: 16] = random_bit() ? 16'(amplitude) : 16'(-amplitude);
+        end
+        return h;
+    endfunction
+
+    function automatic int saturated_slots(input int shift, input int first_limit, input int second_limit);
+        return (shift <= first_limit ? 1 : 0) + (shift <= second_limit ? 1 : 0);
+    endfunction
+
+    // CFG holds A (IDLE_TIMEOUT 0) and is rewritten to B (IDLE_TIMEOUT 40) 50 to 100 cycles into
+    // a core reset (case 1), or 0 to 3 cycles before it (case 2). The first zone after the release
+    // must run with B. It ends by its idle time, and of its two vectors, in distinct slots, exactly
+    // one saturates at B's ACC_SHIFT, both at any lower one and neither at a higher one.
+    task automatic cfg_reset_trial(input int case_number, input int try_number, output bit missed);
+        int old_shift;
+        int new_shift;
+        int length;
+        int gap;
+        int low;
+        int expected_sat;
+        int old_sat;
+        int limit;
+        logic [7:0] first_slot;
+        logic [7:0] second_slot;
+        logic [31:0] written;
+        logic [31:0] value;
+        logic [31:0] status;
+        logic [31:0] zone;
+        real fall_ns;
+        real write_ns;
+        real write_cycles;
+        real ready_ns;
+        longint release_cycle;
+        longint first_edge;
+        longint last_edge;
+        longint fall_cycle;
+        bit write_on_time;
+        string label;
+        string faults;
+        string outcome;
+        string ending;
+
+        // configuration A, long in force
+        new_shift = random_range(0, NEW_SHIFT_MAX);
+        old_shift = random_range(0, 14);
+        if (old_shift >= new_shift) begin
+            old_shift++;
+        end
+        written = cfg_word(new_shift, NEW_TIMEOUT);
+        first_slot = random_byte();
+        second_slot = first_slot + 8'(random_range(1, 255));
+        configure(old_shift, 0);
+        wait_ns(500.0);
+
+        // The configuration crossing runs on its own, so a random number of pclk periods puts
+        // the write at a random point of its handshake.
+        repeat (random_range(0, 15)) @(posedge pclk);
+
+        // write B in or just before the core reset
+        if (case_number == 1) begin
+            length = random_range(200, 600);
+            fork
+                pulse_core_reset(length);
+                begin
+                    @(negedge rst_core_n);
+                    fall_ns = $realtime;
+                    cycles(random_range(47, 92));
+                    apb_write(ADDR_CFG, written);
+                    write_ns = apb_done_ns;
+                    write_on_time = rst_core_n === 1'b0;
+                    apb_read(ADDR_CFG, value);
+                end
+            join
+            write_cycles = (write_ns - fall_ns) / core_period;
+            write_on_time &= write_cycles >= 50.0 && write_cycles <= 100.0;
+            label = $sformatf("cfg_after_reset, case 1 try %0d: reset %0d cycles, CFG written %0.1f cycles into it, ACC_SHIFT %0d then %0d",
+                              try_number, length, write_cycles, old_shift, new_shift);
+        end else begin
+            length = random_range(100, 500);
+            apb_write(ADDR_CFG, written);
+            write_ns = apb_done_ns;
+
+            // The reset falls 1 ns after a clk_core edge, at most 3 cycles after the write
+            gap = int'($floor((3.0 * core_period - 1.0 - (core_rise_ns + core_period - write_ns)) / core_period));
+            repeat (random_range(0, gap)) @(posedge clk_core);
+            fork
+                pulse_core_reset(length);
+                begin
+                    @(negedge rst_core_n);
+                    fall_ns = $realtime;
+                    apb_read(ADDR_CFG, value);
+                end
+            join
+            write_cycles = (fall_ns - write_ns) / core_period;
+            write_on_time = write_cycles <= 3.0;
+            label = $sformatf("cfg_after_reset, case 2 try %0d: reset %0d cycles, CFG written %0.1f cycles before it, ACC_SHIFT %0d then %0d",
+                              try_number, length, write_cycles, old_shift, new_shift);
+        end
+        release_cycle = cycle;
+
+        // first vector offered at the release, the second 4 cycles after it is taken
+        limit = 2 * int'(READY_AFTER_RESET_NS / core_period);
+        last_edge = -1;
+        send_vector(first_slot, scaled_vector(new_shift), 1'b0, limit, first_edge);
+        ready_ns = -1.0;
+        if (first_edge > 0) begin
+            ready_ns = real'(first_edge - 1 - release_cycle) * core_period - 1.0;
+            cycles(SECOND_VECTOR_GAP - 1);
+            send_vector(second_slot, scaled_vector(new_shift - 1), 1'b0, 20, last_edge);
+        end
+
+        // zone end by the idle time
+        low = 0;
+        fall_cycle = -1;
+        while (last_edge > 0 && fall_cycle < 0 && cycle < last_edge + OPEN_LIMIT) begin
+            if (ch_ready === 1'b1) begin
+                low = 0;
+            end else begin
+                low++;
+                if (low == ZONE_END_LOW) begin
+                    fall_cycle = cycle - (ZONE_END_LOW - 1);
+                end
+            end
+            @(negedge clk_core);
+        end
+        if (fall_cycle > 0) begin
+            zone_closed = 1'b1;
+            iterate_pending = 1'b1;
+        end
+        read_status(status, zone);
+
+        // what the zone ran with
+        expected_sat = saturated_slots(new_shift, new_shift, new_shift - 1);
+        old_sat = saturated_slots(old_shift, new_shift, new_shift - 1);
+        faults = "";
+        if (value != written) begin
+            faults = {faults, $sformatf("; CFG read 0x%08h after the write, expected 0x%08h", value, written)};
+        end
+        if (!write_on_time) begin
+            faults = {faults, "; the write missed its aimed time"};
+        end
+        if (first_edge < 0) begin
+            faults = {faults, $sformatf("; first vector not accepted within %0d cycles of the release", limit)};
+        end else if (ready_ns > READY_AFTER_RESET_NS) begin
+            faults = {faults, $sformatf("; ch_ready rose %0.0f ns after the release, later than %0.0f ns", ready_ns, READY_AFTER_RESET_NS)};
+        end
+        if (first_edge > 0 && last_edge < 0) begin
+            faults = {faults, "; second vector not accepted"};
+        end
+        if (last_edge > 0 && fall_cycle < 0) begin
+            faults = {faults, $sformatf("; zone still open %0d cycles after its second vector, ch_ready %b", OPEN_LIMIT, ch_ready)};
+        end else if (fall_cycle > 0 && fall_cycle != last_edge + NEW_TIMEOUT) begin
+            faults = {faults, $sformatf("; zone ended %0d cycles after its second vector, expected %0d", fall_cycle - last_edge, NEW_TIMEOUT)};
+        end
+        if (status[6:5] != CAUSE_TIMEOUT) begin
+            faults = {faults, $sformatf("; no END_CAUSE 3, STATUS 0x%03h has PHASE %0d END_CAUSE %0d", status[9:0], status[2:0], status[6:5])};
+        end else if (status[2:0] != PHASE_ITER) begin
+            faults = {faults, $sformatf("; STATUS 0x%03h has PHASE %0d after the idle time, expected 3", status[9:0], status[2:0])};
+        end
+        if (zone[15:0] != 16'd2) begin
+            faults = {faults, $sformatf("; ZONE.VECTORS %0d, expected 2", zone[15:0])};
+        end
+        if (zone[24:16] != 9'(expected_sat)) begin
+            faults = {faults, $sformatf("; ZONE.SAT_SLOTS %0d, expected %0d for ACC_SHIFT %0d and %0d for the old %0d",
+                                        zone[24:16], expected_sat, new_shift, old_sat, old_shift)};
+        end
+        missed = faults != "";
+
+        outcome = "ran with the written CFG";
+        if (missed) begin
+            outcome = "did not run with the written CFG";
+        end
+        ending = "still open";
+        if (fall_cycle > 0) begin
+            ending = $sformatf("ended %0d cycles after its second vector", fall_cycle - last_edge);
+        end
+        note($sformatf("%s: ch_ready %0.0f ns after the release, zone %s, STATUS 0x%03h, SAT_SLOTS %0d, zone %s",
+                       label, ready_ns, ending, status[9:0], zone[24:16], outcome));
+        check(!missed, {label, ": ", faults.substr(2, faults.len() - 1)});
+        abort_iterate(label);
+    endtask
+
+    // First zone after a core reset, with CFG rewritten in the reset and just before it
+    task automatic cfg_after_reset_trials();
+        bit missed;
+        int count;
+        string place;
+        for (int case_number = 1; case_number <= 2; case_number++) begin
+            place = "inside";
+            if (case_number == 2) begin
+                place = "just before";
+            end
+            note($sformatf("cfg_after_reset: case %0d, %0d tries with CFG rewritten %s a core reset", case_number, CFG_RESET_TRIES, place));
+            count = 0;
+            for (int try_number = 1; try_number <= CFG_RESET_TRIES; try_number++) begin
+                cfg_reset_trial(case_number, try_number, missed);
+                count += missed ? 1 : 0;
+            end
+            note($sformatf("cfg_after_reset: case %0d, %0d of %0d zones did not run with the written CFG", case_number, count, CFG_RESET_TRIES));
+        end
+    endtask
+
+    task automatic run_cfg_after_reset();
+        start_run();
+        cfg_after_reset_trials();
+        finish_run();
+    endtask
+
     // Run selection
 
     initial begin
@@ -2957,11 +3182,12 @@
         case (test_name)
             "workload": run_workload();
             "directed": run_directed();
-            // The bench is held to twelve runs, so the end command and BIST_BUSY trials open the
-            // reset_core and bist runs. Each also has a run of its own.
+            // The bench is held to twelve runs, so the end command, configuration and BIST_BUSY
+            // trials open the reset_core and bist runs. Each also has a run of its own.
             "reset_core": begin
                 start_run();
                 end_after_reset_trials();
+                cfg_after_reset_trials();
                 run_reset_core();
             end
             "reset_apb": run_reset_apb();
@@ -2978,6 +3204,7 @@
             "wgt_count": run_wgt_count();
             "end_after_reset": run_end_after_reset();
             "bist_busy_start": run_bist_busy_start();
+            "cfg_after_reset": run_cfg_after_reset();
             default: begin
                 error($sformatf("unknown run +test=%s", test_name));
                 finish_run();
