--- a/tb/bfw_tb.sv
+++ b/tb/bfw_tb.sv
@@ -10,7 +10,9 @@
     localparam logic [11:0] ADDR_STATUS = 12'h00C;
     localparam logic [11:0] ADDR_ZONE = 12'h010;
     localparam logic [11:0] ADDR_BIST_MAP = 12'h014;
-    localparam logic [31:0] BLOCK_ID = 32'h4246_5701;
+    localparam logic [11:0] ADDR_WGT_COUNT = 12'h018;
+    localparam logic [11:0] ADDR_UNMAPPED = 12'h01C;
+    localparam logic [31:0] BLOCK_ID = 32'h4246_5702;
     localparam logic [31:0] CFG_RESET = 32'h0000_0008;
 
     // phases and end causes
@@ -34,6 +36,8 @@
     localparam real CONFIG_NS = 500.0;
     localparam real STATUS_NS = 500.0;
     localparam int STATUS_REGISTERS_PCLK = 4;
+    localparam int COUNT_LAG_MIN_PCLK = 4;
+    localparam int COUNT_LAG_MAX_PCLK = 25;
     localparam logic [31:0] BIST_MAP_ALL = 32'h0000_3FFF;
     localparam int WEIGHTS_DONE_MAX = 22400;
     localparam int BIST_OPERATIONS = 10240;
@@ -462,6 +466,152 @@
         end
     end
 
+    // WGT_COUNT model. The core's count steps at the edge after each rise of wgt_avail, wraps at
+    // 16 bits and returns to 0 on a core reset. The APB side shows it through the status transfer,
+    // 4 to 25 pclk periods after each step. A core reset stops the transfers until its release, so
+    // the count before the reset may show until the first transfer after it, and the APB side reads
+    // 0 from an APB reset until its first transfer after the release. Every WGT_COUNT read is
+    // judged against the counts that this timeline allows at its completing edge.
+    int          count_model = 0;
+    int          count_steps = 0;
+    int          count_reads = 0;
+    bit          count_avail_prev = 1'b0;
+    real         count_event_ns [$];
+    int          count_event_value [$];
+    real         core_reset_on_ns [$];
+    real         core_reset_off_ns [$];
+    real         apb_reset_on_ns = -1.0e9;
+    real         apb_reset_off_ns = -1.0e9;
+    bit          apb_reset_active = 1'b0;
+
+    task automatic count_event(input real time_ns, input int value);
+        int index;
+        index = count_event_ns.size();
+        while (index > 0 && count_event_ns[index - 1] > time_ns) begin
+            index--;
+        end
+        count_event_ns.insert(index, time_ns);
+        count_event_value.insert(index, value);
+    endtask
+
+    always @(negedge clk_core) begin
+        if (rst_core_n !== 1'b1 || !core_reset_seen) begin
+            count_avail_prev = 1'b0;
+        end else begin
+            if (wgt_avail === 1'b1 && !count_avail_prev) begin
+                count_model = (count_model + 1) % 65536;
+                count_steps++;
+                count_event($realtime + core_period / 2.0, count_model);
+            end
+            count_avail_prev = wgt_avail === 1'b1;
+        end
+    end
+
+    always @(negedge rst_core_n) begin
+        count_model = 0;
+        core_reset_on_ns.push_back($realtime);
+        core_reset_off_ns.push_back(-1.0);
+    end
+
+    always @(posedge rst_core_n) begin
+        if (core_reset_off_ns.size() != 0) begin
+            core_reset_off_ns[core_reset_off_ns.size() - 1] = $realtime;
+            count_event($realtime, 0);
+        end
+    end
+
+    always @(negedge presetn) begin
+        apb_reset_on_ns = $realtime;
+        apb_reset_active = 1'b1;
+    end
+
+    always @(posedge presetn) begin
+        if (apb_reset_active) begin
+            apb_reset_off_ns = $realtime;
+            apb_reset_active = 1'b0;
+        end
+    end
+
+    function automatic real apb_period();
+        return apb_on_core ? core_period : pclk_period;
+    endfunction
+
+    // Count in the model at a time
+    function automatic int count_at(input real time_ns);
+        int value;
+        value = 0;
+        for (int index = 0; index < count_event_ns.size(); index++) begin
+            if (count_event_ns[index] > time_ns) begin
+                break;
+            end
+            value = count_event_value[index];
+        end
+        return value;
+    endfunction
+
+    // Counts that a WGT_COUNT read completing at done_ns may return
+    function automatic string count_allowed(input real done_ns, input int value, output bit allowed);
+        real newest;
+        real oldest;
+        int values [$];
+        string text;
+        newest = done_ns - real'(COUNT_LAG_MIN_PCLK) * apb_period();
+        oldest = done_ns - real'(COUNT_LAG_MAX_PCLK) * apb_period();
+        for (int index = 0; index < core_reset_on_ns.size(); index++) begin
+            if (core_reset_on_ns[index] <= newest && (core_reset_off_ns[index] < 0.0 || core_reset_off_ns[index] >= oldest)) begin
+                real start;
+                start = core_reset_on_ns[index] - real'(COUNT_LAG_MAX_PCLK) * apb_period();
+                oldest = start < oldest ? start : oldest;
+            end
+        end
+        values.push_back(count_at(oldest));
+        for (int index = 0; index < count_event_ns.size(); index++) begin
+            if (count_event_ns[index] > oldest && count_event_ns[index] <= newest) begin
+                values.push_back(count_event_value[index]);
+            end
+        end
+        if (apb_reset_on_ns <= done_ns && (apb_reset_active || done_ns <= apb_reset_off_ns + real'(COUNT_LAG_MAX_PCLK) * apb_period())) begin
+            values.push_back(0);
+        end
+        allowed = 1'b0;
+        text = "";
+        foreach (values[index]) begin
+            if (values[index] == value) begin
+                allowed = 1'b1;
+            end
+            text = {text, index == 0 ? "" : " or ", $sformatf("%0d", values[index])};
+        end
+        return text;
+    endfunction
+
+    // Judge a WGT_COUNT read
+    task automatic judge_count(input string label, input logic [31:0] value, input bit slave_error, input real done_ns);
+        bit allowed;
+        string text;
+        count_reads++;
+        text = count_allowed(done_ns, int'(value[15:0]), allowed);
+        check(!slave_error, $sformatf("%s: WGT_COUNT read answered with apb_pslverr", label));
+        check(value[31:16] == 16'd0, $sformatf("%s: WGT_COUNT 0x%08h has unlisted bits set", label, value));
+        check(allowed, $sformatf("%s: WGT_COUNT %0d, the model allows %s at this read (core count %0d)",
+                                 label, value[15:0], text, count_model));
+    endtask
+
+    task automatic read_count(input string label, output logic [31:0] value);
+        bit slave_error;
+        apb_access(1'b0, ADDR_WGT_COUNT, '0, value, slave_error);
+        judge_count(label, value, slave_error, apb_done_ns);
+    endtask
+
+    // WGT_COUNT once the last step has had time to cross, against a stated count
+    task automatic expect_count(input string label, input int expected);
+        logic [31:0] value;
+        wait_ns(STATUS_NS + 100.0);
+        read_count(label, value);
+        note($sformatf("%s: WGT_COUNT %0d, expected %0d", label, value[15:0], expected));
+        check(value == 32'(expected) && count_model == expected,
+              $sformatf("%s: WGT_COUNT %0d (model %0d), expected %0d", label, value[15:0], count_model, expected));
+    endtask
+
     // Idle values on the inputs
 
     always @(negedge clk_core) begin
@@ -616,6 +766,11 @@
                        label, status[9:0], status[2:0], status[3], status[4], status[6:5], status[7], status[8], status[9],
                        zone[15:0], zone[24:16]));
         check(status[31:10] == '0 && zone[31:25] == '0, $sformatf("%s: unlisted STATUS or ZONE bits set", label));
+        begin
+            logic [31:0] count;
+            read_count(label, count);
+            note($sformatf("%s: WGT_COUNT %0d, model %0d", label, count[15:0], count_model));
+        end
         check(status[4] == 1'b1, $sformatf("%s: CFG_VALID low", label));
         if (phase >= 0) begin
             check(status[2:0] == phase[2:0], $sformatf("%s: STATUS.PHASE %0d, expected %0d", label, status[2:0], phase));
@@ -1261,7 +1416,7 @@
 
         // register file
         note("reset_apb: register file");
-        apb_access(1'b0, 12'h018, '0, value, slave_error);
+        apb_access(1'b0, ADDR_UNMAPPED, '0, value, slave_error);
         check(slave_error && value == '0, $sformatf("reset_apb: unmapped read gave 0x%08h, pslverr %b", value, slave_error));
         apb_access(1'b1, ADDR_ID, 32'h0, value, slave_error);
         check(slave_error, "reset_apb: write to ID not answered with pslverr");
@@ -1864,6 +2019,7 @@
         avail_forbidden = 1'b0;
         run_zone_tail("bist, zone after the second run", last_edge);
         release_bist("bist, second run");
+        expect_count("bist, three iterate phases, the one with a BIST request not counted", 2);
         finish_run();
     endtask
 
@@ -1988,6 +2144,7 @@
         avail_forbidden = 1'b0;
         run_zone_tail("bist_iterate, zone after the run", last_edge);
         release_bist("bist_iterate");
+        expect_count("bist_iterate, two iterate phases, the one with a BIST request not counted", 1);
         finish_run();
     endtask
 
@@ -2086,6 +2243,318 @@
         finish_run();
     endtask
 
+    // Poll WGT_COUNT back to back through the rise of wgt_avail and 30 pclk periods past it,
+    // judging every read. Returns the age of the first read that showed the new count.
+    task automatic poll_count_step(input string label, input int limit, output longint rise_edge, output real first_age);
+        bit risen;
+        int steps;
+        int reads;
+        real step_ns;
+        logic [31:0] value;
+        risen = 1'b0;
+        steps = count_steps;
+        first_age = -1.0;
+        reads = 0;
+        step_ns = 0.0;
+        fork
+            begin
+                wait_avail(label, limit, rise_edge);
+                risen = 1'b1;
+            end
+            begin
+                real stop_ns;
+                stop_ns = -1.0;
+                while (stop_ns < 0.0 || $realtime < stop_ns) begin
+                    read_count(label, value);
+                    reads++;
+                    if (count_steps != steps && first_age < 0.0 && int'(value[15:0]) == count_model) begin
+                        step_ns = count_event_ns[count_event_ns.size() - 1];
+                        first_age = apb_done_ns - step_ns;
+                    end
+                    if (risen && stop_ns < 0.0) begin
+                        stop_ns = $realtime + 30.0 * apb_period();
+                    end
+                end
+            end
+        join
+        @(negedge clk_core);
+        check(count_steps == steps + 1, $sformatf("%s: %0d count steps at one rise of wgt_avail", label, count_steps - steps));
+        check(int'(value[15:0]) == count_model,
+              $sformatf("%s: WGT_COUNT %0d 30 pclk periods after the step, expected %0d", label, value[15:0], count_model));
+        note($sformatf("%s: WGT_COUNT stepped to %0d, first read %0.1f ns (%0.1f pclk) after the step, %0d reads",
+                       label, count_model, first_age, first_age / apb_period(), reads));
+        check(first_age >= real'(COUNT_LAG_MIN_PCLK) * apb_period() && first_age < real'(COUNT_LAG_MAX_PCLK) * apb_period(),
+              $sformatf("%s: new count first read %0.1f ns after the step, outside 4 to 25 pclk periods", label, first_age));
+    endtask
+
+    // Core reset whose release falls in the access phase of a WGT_COUNT read, so that the read
+    // completes at the first pclk edge after rst_core_n rises
+    task automatic core_reset_count_read(input int length, output logic [31:0] value, output bit slave_error,
+                                         output bit aligned);
+        @(posedge clk_core);
+        #1;
+        rst_core_n = 1'b0;
+        core_reset_seen = 1'b1;
+        core_resets++;
+        repeat (length) @(posedge clk_core);
+        @(negedge pclk);
+        apb_psel = 1'b1;
+        apb_penable = 1'b0;
+        apb_pwrite = 1'b0;
+        apb_paddr = ADDR_WGT_COUNT;
+        apb_pwdata = random32();
+        @(negedge pclk);
+        apb_penable = 1'b1;
+        @(posedge clk_core);
+        #1;
+        rst_core_n = 1'b1;
+        aligned = pclk === 1'b0 && apb_pready === 1'b1;
+        value = apb_prdata;
+        slave_error = apb_pslverr;
+        @(posedge pclk);
+        apb_done_ns = $realtime;
+        apb_waits = 0;
+        #1;
+        apb_psel = 1'b0;
+        apb_penable = 1'b0;
+        apb_pwrite = random_bit();
+        apb_paddr = 12'(random32());
+        apb_pwdata = random32();
+    endtask
+
+    // Weight-set count: steps followed over APB, writes, a BIST run between two sets, both resets
+    // alone with a read in the first pclk cycle after each, a core reset across the end of an
+    // iterate phase, and BIST requests aimed at the edge where an iterate phase ends
+    task automatic run_wgt_count();
+        longint first_edge;
+        longint last_edge;
+        longint rise_edge;
+        longint accepted_edge;
+        longint iterate_cycles;
+        real first_age;
+        logic [31:0] value;
+        bit slave_error;
+        bit aligned;
+        int steps_before;
+        longint request_cycle;
+        int fall_delay;
+
+        start_run();
+
+        // register after reset: 0, read-only
+        note("wgt_count: WGT_COUNT after both resets, and a write to it");
+        apb_access(1'b0, ADDR_WGT_COUNT, '0, value, slave_error);
+        check(value == 32'd0 && !slave_error,
+              $sformatf("wgt_count: WGT_COUNT 0x%08h pslverr %b after reset, expected 0 without pslverr", value, slave_error));
+        apb_access(1'b1, ADDR_WGT_COUNT, 32'hFFFF_FFFF, value, slave_error);
+        check(slave_error, "wgt_count: write to WGT_COUNT not answered with pslverr");
+        expect_register("CFG after a write to WGT_COUNT", ADDR_CFG, CFG_RESET);
+        wait_ns(STATUS_NS + 100.0);
+        read_count("wgt_count, after a write in reset state", value);
+        check(value == 32'd0, $sformatf("wgt_count: WGT_COUNT 0x%08h after a write of all ones", value));
+
+        // first weight set, the step followed over APB
+        load_case("single_zone");
+        configure(case_shift, 0);
+        note("wgt_count: first weight set, WGT_COUNT polled through the step");
+        send_whole_case(0, last_edge);
+        poll_count_step("wgt_count, first set", WEIGHTS_DONE_MAX, rise_edge, first_age);
+        iterate_cycles = rise_edge - last_edge;
+        note($sformatf("wgt_count: wgt_avail rose %0d cycles after the zone's only vector", iterate_cycles));
+        expect_case_weights();
+        read_all_weights("wgt_count, first set", 1'b0);
+
+        // writes have no effect on a count that is not zero
+        note("wgt_count: writes to WGT_COUNT at count 1");
+        apb_access(1'b1, ADDR_WGT_COUNT, 32'h0000_0000, value, slave_error);
+        check(slave_error, "wgt_count: write of 0 to WGT_COUNT not answered with pslverr");
+        apb_access(1'b1, ADDR_WGT_COUNT | 12'h002, 32'h0000_FFFF, value, slave_error);
+        check(slave_error, "wgt_count: write of 0xFFFF to WGT_COUNT not answered with pslverr");
+        wait_ns(STATUS_NS + 100.0);
+        read_count("wgt_count, after writes", value);
+        check(value == 32'd1, $sformatf("wgt_count: WGT_COUNT 0x%08h after writes, expected 1", value));
+        expect_register("CFG after writes to WGT_COUNT", ADDR_CFG, cfg_word(case_shift, 0));
+
+        // a BIST run between two weight sets does not step
+        note("wgt_count: BIST run between two weight sets");
+        steps_before = count_steps;
+        @(negedge clk_core);
+        request_cycle = cycle;
+        set_bist_request(1'b1);
+        fall_delay = -1;
+        for (int waited = 0; waited < 20 && fall_delay < 0; waited++) begin
+            if (wgt_avail !== 1'b1) begin
+                fall_delay = int'(cycle - request_cycle);
+            end else begin
+                @(negedge clk_core);
+            end
+        end
+        note($sformatf("wgt_count: wgt_avail fell %0d cycles after mbist_en rose", fall_delay));
+        check(fall_delay > 0 && fall_delay <= SYNC_CYCLES + 2,
+              $sformatf("wgt_count: wgt_avail fell %0d cycles after mbist_en rose", fall_delay));
+        wait_bist_done("wgt_count", BIST_OPERATIONS + BIST_SLACK, first_edge);
+        expect_bist_pass("wgt_count");
+        read_count("wgt_count, after the BIST run", value);
+        check(value == 32'd1 && count_steps == steps_before,
+              $sformatf("wgt_count: WGT_COUNT 0x%08h after a BIST run, expected 1", value));
+        release_bist("wgt_count");
+        read_count("wgt_count, after mbist_en fell", value);
+        check(value == 32'd1, $sformatf("wgt_count: WGT_COUNT 0x%08h after mbist_en fell, expected 1", value));
+
+        // second weight set
+        load_case("reset_zone");
+        configure(case_shift, 0);
+        note("wgt_count: second weight set");
+        send_whole_case(2, last_edge);
+        poll_count_step("wgt_count, second set", WEIGHTS_DONE_MAX, rise_edge, first_age);
+        check(count_model == 2, $sformatf("wgt_count: model count %0d after two sets", count_model));
+        expect_case_weights();
+        read_all_weights("wgt_count, second set", 1'b0);
+        expect_status("wgt_count, after two sets", PHASE_IDLE, 1, CAUSE_LAST, case_vectors, case_sat_slots);
+
+        // core reset alone in the middle of a zone, with a vector waiting; the read in the first
+        // pclk cycle after the release returns the count of the last transfer, here 2
+        note("wgt_count: core reset in the middle of a zone, WGT_COUNT read in the first pclk cycle after the release");
+        send_case(0, 20, 2, first_edge, last_edge);
+        fork
+            core_reset_count_read(CORE_RESET_CYCLES, value, slave_error, aligned);
+            begin
+                @(posedge clk_core);
+                #1.5;
+                offer_case_vector(0);
+            end
+        join
+        judge_count("wgt_count, first read after the core reset", value, slave_error, apb_done_ns);
+        check(aligned, "wgt_count: read after the core reset did not complete at the first pclk edge after the release");
+        check(value == 32'd2 && !slave_error,
+              $sformatf("wgt_count: WGT_COUNT 0x%08h pslverr %b in the first pclk cycle after rst_core_n, expected the last transfer's 2",
+                        value, slave_error));
+        note($sformatf("wgt_count: WGT_COUNT %0d in the first pclk cycle after rst_core_n rose", value[15:0]));
+        fork
+            begin
+                @(negedge clk_core);
+                send_case_vector(0, 200, accepted_edge);
+                check(accepted_edge > 0, "wgt_count: held vector not accepted after the core reset");
+            end
+            begin
+                real release_ns;
+                real zero_ns;
+                release_ns = apb_done_ns;
+                zero_ns = -1.0;
+                for (int reads = 0; reads < 20 && zero_ns < 0.0; reads++) begin
+                    read_count("wgt_count, after the core reset", value);
+                    if (value == 32'd0) begin
+                        zero_ns = apb_done_ns;
+                    end
+                end
+                note($sformatf("wgt_count: WGT_COUNT read 0 %0.1f ns after the release", zero_ns - release_ns));
+                check(zero_ns > 0.0, "wgt_count: WGT_COUNT never read 0 after a core reset");
+            end
+        join
+        send_case(1, case_count - 1, 2, first_edge, last_edge);
+        expect_status("wgt_count, zone after the core reset", PHASE_ITER, 0, CAUSE_LAST, case_vectors, case_sat_slots);
+        check(count_model == 0, "wgt_count: model count not 0 after a core reset");
+        poll_count_step("wgt_count, set after the core reset", WEIGHTS_DONE_MAX, rise_edge, first_age);
+        check(count_model == 1, $sformatf("wgt_count: model count %0d after the set that followed a core reset", count_model));
+
+        // APB reset alone: the first read after it returns 0, the count itself is kept
+        note("wgt_count: APB reset alone, WGT_COUNT read in the first pclk cycle after presetn");
+        pulse_apb_reset(APB_RESET_CYCLES);
+        apb_access(1'b0, ADDR_WGT_COUNT, '0, value, slave_error);
+        judge_count("wgt_count, first read after presetn", value, slave_error, apb_done_ns);
+        note($sformatf("wgt_count: WGT_COUNT 0x%08h pslverr %b in the first access after presetn, %0d wait states",
+                       value, slave_error, apb_waits));
+        check(value == 32'd0 && !slave_error,
+              $sformatf("wgt_count: WGT_COUNT 0x%08h pslverr %b in the first access after presetn, expected 0 without pslverr",
+                        value, slave_error));
+        wait_ns(STATUS_NS + 100.0);
+        read_count("wgt_count, after presetn", value);
+        check(value == 32'd1, $sformatf("wgt_count: WGT_COUNT 0x%08h after presetn, expected the core's 1", value));
+
+        // core reset across the end of an iterate phase: no step then or at the release
+        load_case("single_zone");
+        configure(case_shift, 0);
+        note($sformatf("wgt_count: core reset across the predicted end of an iterate phase, %0d cycles after its vector",
+                       iterate_cycles));
+        send_whole_case(0, last_edge);
+        while (cycle < last_edge + iterate_cycles - 8) begin
+            @(negedge clk_core);
+        end
+        check(wgt_avail === 1'b0, "wgt_count: wgt_avail high before the predicted end of the iterate phase");
+        fork
+            pulse_core_reset(3 * CORE_RESET_CYCLES);
+            begin
+                @(posedge clk_core);
+                #1.5;
+                check(rst_core_n === 1'b0, "wgt_count: core reset not asserted before the end of the iterate phase");
+            end
+        join
+        begin
+            longint limit;
+            limit = cycle + 2000;
+            while (cycle < limit && wgt_avail !== 1'b1) begin
+                @(negedge clk_core);
+            end
+        end
+        check(wgt_avail === 1'b0, "wgt_count: wgt_avail rose after a core reset abandoned the iterate phase");
+        read_count("wgt_count, after the reset across the end of iterate", value);
+        check(value == 32'd0 && count_model == 0,
+              $sformatf("wgt_count: WGT_COUNT 0x%08h after a reset across the end of iterate, expected 0", value));
+        wait_ready("wgt_count", CONFIG_NS + 100.0);
+
+        // the next set counts from 0 again
+        send_whole_case(0, last_edge);
+        poll_count_step("wgt_count, set after the abandoned iterate phase", WEIGHTS_DONE_MAX, rise_edge, first_age);
+        check(rise_edge - last_edge == iterate_cycles,
+              $sformatf("wgt_count: iterate phase took %0d cycles, %0d before", rise_edge - last_edge, iterate_cycles));
+        check(count_model == 1, $sformatf("wgt_count: model count %0d, expected 1", count_model));
+
+        // BIST requests aimed at the edge where an iterate phase ends, by the delay measured above:
+        // one reaches seq at that edge, one an edge later. Whatever the request does to wgt_avail
+        // there, the count steps once for each rise of wgt_avail, however short, and not at an end
+        // that the request suppressed.
+        note("wgt_count: BIST requests aimed at the end of an iterate phase");
+        begin
+            longint target;
+            int expected;
+            int rises;
+            int with_rise;
+            int without_rise;
+            expected = count_model;
+            with_rise = 0;
+            without_rise = 0;
+            for (int offset = 0; offset <= 1 && fall_delay > 0; offset++) begin
+                string label;
+                label = $sformatf("wgt_count, BIST request aimed %0d cycles after the end of iterate", offset);
+                rises = avail_rises;
+                send_whole_case(0, last_edge);
+                target = last_edge + iterate_cycles - fall_delay + offset;
+                while (cycle < target) begin
+                    @(negedge clk_core);
+                end
+                set_bist_request(1'b1);
+                wait_bist_done(label, WEIGHTS_DONE_MAX + BIST_OPERATIONS + BIST_SLACK, first_edge);
+                if (avail_rises != rises) begin
+                    with_rise++;
+                    expected = (expected + 1) % 65536;
+                    note($sformatf("%s: wgt_avail rose, then fell at the request", label));
+                end else begin
+                    without_rise++;
+                    note($sformatf("%s: wgt_avail did not rise", label));
+                end
+                check(wgt_avail === 1'b0, $sformatf("%s: wgt_avail high after the BIST run", label));
+                release_bist(label);
+                expect_count(label, expected);
+            end
+            check(with_rise > 0 && without_rise > 0,
+                  $sformatf("wgt_count: aimed requests gave %0d ends with a rise and %0d without, so they missed the end edge",
+                            with_rise, without_rise));
+        end
+        expect_status("wgt_count, done", PHASE_IDLE, 0, CAUSE_LAST, case_vectors, case_sat_slots);
+        note($sformatf("wgt_count: %0d WGT_COUNT reads judged, %0d steps", count_reads, count_steps));
+        finish_run();
+    endtask
+
     // Run selection
 
     initial begin
@@ -2104,6 +2573,7 @@
             "bist_iterate": run_bist_iterate();
             "bist_fault": run_bist_fault();
             "test_mode": run_test_mode();
+            "wgt_count": run_wgt_count();
             default: begin
                 error($sformatf("unknown run +test=%s", test_name));
                 finish_run();
