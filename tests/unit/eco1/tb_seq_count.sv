// Weight-set count of the sequencer
`timescale 1ns / 1ps
// One weight set takes three cycles here, with the phase inputs driven directly, so that the wrap
// from 0xFFFF to 0 is reachable, which the top-level bench cannot reach.
module tb_seq_count;
    import bfw_pkg::*;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        zone_start = 1'b0;
    logic        zone_end = 1'b0;
    logic        acc_busy = 1'b0;
    logic        pi_start;
    logic        pi_done = 1'b0;
    logic        bist_request = 1'b0;
    logic        bist_pending;
    logic        bist_start;
    logic        bist_finished = 1'b0;
    phase_t      phase;
    logic        wgt_avail;
    logic [15:0] wgt_count;

    seq dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .zone_start    (zone_start),
        .zone_end      (zone_end),
        .acc_busy      (acc_busy),
        .pi_start      (pi_start),
        .pi_done       (pi_done),
        .bist_request  (bist_request),
        .bist_pending  (bist_pending),
        .bist_start    (bist_start),
        .bist_finished (bist_finished),
        .phase         (phase),
        .wgt_avail     (wgt_avail),
        .wgt_count     (wgt_count)
    );

    always #5 clk = ~clk;

    int failures = 0;
    int errors = 0;

    task automatic check(input string name, input bit condition);
        if (condition) begin
            $display("PASS %s", name);
        end else begin
            $display("FAIL %s (count %04h, phase %0d, wgt_avail %b)", name, wgt_count, phase, wgt_avail);
            failures++;
        end
    endtask

    // Cycle monitor of the specification's rule: the count steps by one at the edge after each rise
    // of wgt_avail, wraps at 16 bits, and is 0 in and after a core reset. Checked after every edge.
    logic [15:0] expected = '0;
    logic        avail_seen = 1'b0;
    int          rises = 0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            expected <= '0;
            avail_seen <= 1'b0;
        end else begin
            avail_seen <= wgt_avail;
            if (wgt_avail && !avail_seen) begin
                expected <= expected + 16'd1;
                rises++;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        #2;
        if (wgt_count !== expected) begin
            if (errors < 10) begin
                $display("ERROR at %0t: wgt_count %04h, expected %04h", $time, wgt_count, expected);
            end
            errors++;
        end
    end

    // step one edge, inputs settle 1 ns after it
    task automatic cycle();
        @(posedge clk);
        #1;
        zone_start = 1'b0;
        zone_end = 1'b0;
        pi_done = 1'b0;
        bist_request = 1'b0;
        bist_finished = 1'b0;
    endtask

    // One weight set in three cycles, ending at the edge where wgt_avail rises; the count steps at
    // the edge after it. With a BIST request in the set, wgt_avail must stay low.
    task automatic weight_set(input bit request_in_iter);
        zone_start = 1'b1;
        zone_end = 1'b1;
        cycle();
        cycle();
        if (request_in_iter) begin
            bist_request = 1'b1;
        end
        pi_done = 1'b1;
        cycle();
    endtask

    task automatic bist_run();
        bist_request = 1'b1;
        cycle();
        cycle();
        repeat (3) begin
            cycle();
        end
        bist_finished = 1'b1;
        cycle();
    endtask

    longint      wrap_sets;

    initial begin
        $display("tb_seq_count: reset");
        repeat (3) begin
            cycle();
        end
        check("count is 0 in reset", wgt_count == 16'd0);
        rst_n = 1'b1;
        cycle();
        check("count is 0 after reset", wgt_count == 16'd0 && !wgt_avail);

        $display("tb_seq_count: one weight set");
        weight_set(1'b0);
        check("wgt_avail rises at the end of ITER", wgt_avail && phase == PHASE_IDLE);
        check("count still 0 at the edge wgt_avail rises", wgt_count == 16'd0);
        cycle();
        check("count 1 at the edge after the rise", wgt_count == 16'd1);
        repeat (50) begin
            cycle();
        end
        check("wgt_avail held high steps the count once", wgt_avail && wgt_count == 16'd1);

        $display("tb_seq_count: a zone while wgt_avail is high");
        zone_start = 1'b1;
        cycle();
        repeat (3) begin
            cycle();
        end
        check("count kept during the zone", wgt_avail && wgt_count == 16'd1);
        zone_end = 1'b1;
        cycle();
        cycle();
        check("wgt_avail falls as ITER starts, count kept", !wgt_avail && phase == PHASE_ITER && wgt_count == 16'd1);
        repeat (4) begin
            cycle();
        end
        pi_done = 1'b1;
        cycle();
        cycle();
        check("second set steps the count to 2", wgt_count == 16'd2);

        $display("tb_seq_count: BIST run between two sets");
        bist_run();
        check("BIST run in IDLE does not step", phase == PHASE_IDLE && !wgt_avail && wgt_count == 16'd2);
        repeat (20) begin
            cycle();
        end
        check("no step after the BIST run", wgt_count == 16'd2);
        weight_set(1'b0);
        cycle();
        check("the set after the run steps once", wgt_count == 16'd3);

        $display("tb_seq_count: BIST requested during ITER");
        zone_start = 1'b1;
        zone_end = 1'b1;
        cycle();
        cycle();
        bist_request = 1'b1;
        cycle();
        repeat (3) begin
            cycle();
        end
        pi_done = 1'b1;
        cycle();
        cycle();
        check("ITER with a run requested ends without a step", !wgt_avail && wgt_count == 16'd3);
        check("the run is pending", bist_pending || phase == PHASE_BIST);
        repeat (4) begin
            cycle();
        end
        bist_finished = 1'b1;
        cycle();
        repeat (4) begin
            cycle();
        end
        check("no step at the end of that run", wgt_count == 16'd3);
        weight_set(1'b0);
        cycle();
        check("next set steps once", wgt_count == 16'd4);

        $display("tb_seq_count: request at the edge ITER ends");
        weight_set(1'b1);
        check("request wins over the end of ITER", !wgt_avail);
        cycle();
        check("no step", wgt_count == 16'd4);
        repeat (3) begin
            cycle();
        end
        bist_finished = 1'b1;
        cycle();
        cycle();
        check("no step after that run", wgt_count == 16'd4);

        $display("tb_seq_count: core reset");
        weight_set(1'b0);
        cycle();
        check("count 5 before the reset", wgt_count == 16'd5);
        #2;
        rst_n = 1'b0;
        #1;
        check("core reset clears the count at once", wgt_count == 16'd0 && !wgt_avail);
        cycle();
        cycle();
        rst_n = 1'b1;
        cycle();
        check("count 0 after the reset", wgt_count == 16'd0);
        weight_set(1'b0);
        cycle();
        check("count steps from 0 after a reset", wgt_count == 16'd1);

        $display("tb_seq_count: core reset at the edge ITER would end");
        zone_start = 1'b1;
        zone_end = 1'b1;
        cycle();
        cycle();
        pi_done = 1'b1;
        #2;
        rst_n = 1'b0;
        cycle();
        cycle();
        #2;
        rst_n = 1'b1;
        repeat (5) begin
            cycle();
        end
        check("abandoned ITER: no rise, count stays 0, no step at the release", !wgt_avail && wgt_count == 16'd0);

        $display("tb_seq_count: core reset with wgt_avail high");
        weight_set(1'b0);
        #2;
        rst_n = 1'b0;
        #1;
        check("reset in the cycle after the rise: count 0, wgt_avail low", wgt_count == 16'd0 && !wgt_avail);
        cycle();
        #2;
        rst_n = 1'b1;
        repeat (5) begin
            cycle();
        end
        check("no step at the release", wgt_count == 16'd0);

        // 65,535 sets to 0xFFFF, one more wraps to 0, one more steps to 1
        $display("tb_seq_count: wrap, by 65,537 weight sets of three cycles each (the top-level bench cannot run 65,536 sets)");
        wrap_sets = 0;
        for (int set = 0; set < 65535; set++) begin
            weight_set(1'b0);
            wrap_sets++;
        end
        cycle();
        check("65,535 sets give 0xFFFF", wgt_count == 16'hFFFF);
        weight_set(1'b0);
        wrap_sets++;
        check("at the 65,536th rise the count is still 0xFFFF", wgt_avail && wgt_count == 16'hFFFF);
        cycle();
        check("the 65,536th set wraps the count to 0", wgt_count == 16'h0000);
        weight_set(1'b0);
        wrap_sets++;
        cycle();
        check("the 65,537th set steps to 1 after the wrap", wgt_count == 16'h0001);
        $display("tb_seq_count: wrap checked after %0d weight sets since the reset, count %04h", wrap_sets, wgt_count);

        $display("tb_seq_count: reset at 0xFFFF");
        for (int set = 0; set < 65534; set++) begin
            weight_set(1'b0);
        end
        cycle();
        check("count back at 0xFFFF", wgt_count == 16'hFFFF);
        #2;
        rst_n = 1'b0;
        #1;
        check("core reset clears 0xFFFF to 0", wgt_count == 16'h0000);
        cycle();
        rst_n = 1'b1;
        cycle();

        check("every cycle matched the step rule", errors == 0);
        $display("tb_seq_count: %0d rises of wgt_avail, %0d cycle mismatches", rises, errors);
        $display("tb_seq_count: %0d failures", failures + errors);
        $finish;
    end

endmodule
