// Status crossing with the weight-set count
`timescale 1ps / 1ps
module tb_cdc_stat;

    localparam int CORE_PERIOD = 7142;
    localparam int APB_PERIOD = 20000;
    localparam int CORE_RESET = 8 * CORE_PERIOD;
    localparam int APB_RESET = 4 * APB_PERIOD;
    localparam int WIDTH = 66;

    logic clk_core = 1'b0;
    logic pclk = 1'b0;
    logic core_reset_n = 1'b0;
    logic apb_reset_n = 1'b0;
    logic core_rst_n;
    logic apb_rst_n;

    always #(CORE_PERIOD / 2) clk_core = ~clk_core;

    initial begin
        #4321;
        forever #(APB_PERIOD / 2) pclk = ~pclk;
    end

    rst_sync u_core_reset (
        .clk       (clk_core),
        .rst_n_in  (core_reset_n),
        .test_mode (1'b0),
        .rst_n_out (core_rst_n)
    );

    rst_sync u_apb_reset (
        .clk       (pclk),
        .rst_n_in  (apb_reset_n),
        .test_mode (1'b0),
        .rst_n_out (apb_rst_n)
    );

    // Source fields in the order of the bundle, the count on top
    logic [WIDTH-1:0] src = '0;
    logic [WIDTH-1:0] dst;
    logic             dst_valid;

    cdc_stat u_stat (
        .src_clk       (clk_core),
        .src_rst_n     (core_rst_n),
        .src_phase     (src[2:0]),
        .src_wgt_avail (src[3]),
        .src_cfg_valid (src[4]),
        .src_end_cause (src[6:5]),
        .src_bist_busy (src[7]),
        .src_bist_done (src[8]),
        .src_bist_fail (src[9]),
        .src_vectors   (src[25:10]),
        .src_sat_slots (src[34:26]),
        .src_bist_map  (src[48:35]),
        .src_end_ack   (src[49]),
        .src_wgt_count (src[65:50]),
        .dst_clk       (pclk),
        .dst_rst_n     (apb_rst_n),
        .dst_phase     (dst[2:0]),
        .dst_wgt_avail (dst[3]),
        .dst_cfg_valid (dst[4]),
        .dst_end_cause (dst[6:5]),
        .dst_bist_busy (dst[7]),
        .dst_bist_done (dst[8]),
        .dst_bist_fail (dst[9]),
        .dst_vectors   (dst[25:10]),
        .dst_sat_slots (dst[34:26]),
        .dst_bist_map  (dst[48:35]),
        .dst_end_ack   (dst[49]),
        .dst_wgt_count (dst[65:50]),
        .dst_valid     (dst_valid)
    );

    // Every output must be a bundle the source presented, whole, and the held bundle must not
    // change while the destination may capture it
    cdc_monitor #(
        .WIDTH      (WIDTH),
        .DST_PERIOD (APB_PERIOD),
        .NAME       ("cdc_stat")
    ) u_monitor (
        .src_clk     (clk_core),
        .dst_clk     (pclk),
        .dst_rst_n   (apb_rst_n),
        .src_data    (src),
        .held        (u_stat.u_bundle.held_q),
        .request     (u_stat.u_bundle.request_q),
        .acknowledge (u_stat.u_bundle.acknowledge_q),
        .capture     (u_stat.u_bundle.capture),
        .dst_data    (dst),
        .dst_valid   (dst_valid)
    );

    int failures = 0;

    task automatic check(input string name, input bit condition);
        if (condition) begin
            $display("PASS %s", name);
        end else begin
            $display("FAIL %s", name);
            failures++;
        end
    endtask

    function automatic logic [WIDTH-1:0] random_bundle();
        return WIDTH'({$urandom, $urandom, $urandom});
    endfunction

    // Random traffic on every field, a new bundle after every core edge while enabled
    bit traffic = 1'b0;

    always @(posedge clk_core) begin
        #100;
        if (traffic) begin
            src = random_bundle();
        end
    end

    // Set the source and wait for the destination to show it; returns the time taken
    task automatic deliver(input logic [WIDTH-1:0] value, output longint latency, output bit arrived);
        longint start;
        @(posedge clk_core);
        #100;
        src = value;
        start = $time;
        while (!(dst_valid && dst == value) && $time - start < 1000000) begin
            @(posedge pclk);
            #1;
        end
        arrived = dst_valid && dst == value;
        latency = $time - 1 - start;
    endtask

    // Wait up to a time for the destination to show a value
    task automatic wait_for(input logic [WIDTH-1:0] value, input longint limit);
        longint start;
        start = $time;
        while (!(dst_valid && dst == value) && $time - start < limit) begin
            @(posedge pclk);
            #1;
        end
    endtask

    longint latency;
    longint worst;
    longint best;
    bit     arrived;
    bit     all_arrived;
    bit     fields_ok;
    logic [WIDTH-1:0] value;
    logic [49:0] others;
    logic [15:0] count;

    initial begin
        $display("tb_cdc_stat: start");
        #100000;
        core_reset_n = 1'b1;
        apb_reset_n = 1'b1;
        traffic = 1'b1;
        #3000000;
        check("the crossing delivers after power-up", dst_valid);
        check("transfers keep running", u_monitor.transfers > 5 && u_monitor.captures > 5);

        // each count bit alone, and the count against the other fields, lands in its own field
        $display("tb_cdc_stat: field positions");
        traffic = 1'b0;
        fields_ok = 1'b1;
        all_arrived = 1'b1;
        for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
            value = '0;
            value[bit_index] = 1'b1;
            deliver(value, latency, arrived);
            all_arrived &= arrived;
            fields_ok &= arrived && dst[65:50] == value[65:50] && dst[49:0] == value[49:0];
            deliver(~value, latency, arrived);
            all_arrived &= arrived;
            fields_ok &= arrived && dst[65:50] == ~value[65:50] && dst[49:0] == ~value[49:0];
        end
        check("every bundle bit alone crosses, high and low", all_arrived);
        check("dst_wgt_count is bits 65:50 and no other field moves with it", fields_ok);

        // the count stepping through its carries, with the other fields held
        $display("tb_cdc_stat: count steps with the other fields held");
        others = 50'h2_AB56_8DEF_BB5B;
        worst = 0;
        best = 1000000000;
        all_arrived = 1'b1;
        fields_ok = 1'b1;
        for (int step = 0; step < 40; step++) begin
            logic [15:0] steps [0:9];
            steps = '{16'h0000, 16'h0001, 16'h00FF, 16'h0100, 16'h7FFF, 16'h8000, 16'hFFFE, 16'hFFFF, 16'h0000,
                      16'h0001};
            count = step < 10 ? steps[step] : 16'($urandom);
            if (count == dst[65:50]) begin
                count = ~count;
            end
            #($urandom_range(0, 300000));
            deliver({count, others}, latency, arrived);
            all_arrived &= arrived;
            fields_ok &= arrived && dst[49:0] == others && dst[65:50] == count;
            worst = latency > worst ? latency : worst;
            best = latency < best ? latency : best;
        end
        $display("tb_cdc_stat: count latency %0d to %0d ps", best, worst);
        check("each count arrives whole, with the other fields unchanged", all_arrived && fields_ok);
        check("a count arrives in under 25 pclk periods", worst < 25 * APB_PERIOD);
        check("no count arrives sooner than two pclk periods", best >= 2 * APB_PERIOD);

        // core reset alone: the destination keeps the last count until the next transfer after the release
        $display("tb_cdc_stat: core reset alone");
        deliver({16'h1234, others}, latency, arrived);
        core_reset_n = 1'b0;
        @(posedge clk_core);
        #100;
        src = {16'h0000, others};
        #(CORE_RESET);
        check("the destination keeps the count of the last transfer during a core reset",
              dst_valid && dst[65:50] == 16'h1234);
        core_reset_n = 1'b1;
        @(posedge pclk);
        check("and in the first pclk cycle after its release", dst_valid && dst[65:50] == 16'h1234);
        wait_for({16'h0000, others}, 25 * APB_PERIOD);
        check("the next transfer after the release carries the new count 0", dst_valid && dst == {16'h0000, others});

        // APB reset alone: valid low from the reset until the first capture after it
        $display("tb_cdc_stat: APB reset alone");
        deliver({16'hBEEF, others}, latency, arrived);
        apb_reset_n = 1'b0;
        #1;
        check("valid falls at the APB reset", !dst_valid);
        #(APB_RESET);
        apb_reset_n = 1'b1;
        @(posedge pclk);
        #1;
        check("valid still low in the first pclk cycle after the release", !dst_valid);
        wait_for({16'hBEEF, others}, 25 * APB_PERIOD);
        check("valid returns with the count after the first transfer", dst_valid && dst == {16'hBEEF, others});

        // random traffic and resets of either side
        $display("tb_cdc_stat: random traffic with resets");
        traffic = 1'b1;
        for (int round = 0; round < 300; round++) begin
            #($urandom_range(0, 800000));
            case ($urandom_range(0, 2))
                0: begin
                    apb_reset_n = 1'b0;
                    #(APB_RESET);
                    apb_reset_n = 1'b1;
                end
                1: begin
                    core_reset_n = 1'b0;
                    #(CORE_RESET);
                    core_reset_n = 1'b1;
                end
                default: begin
                end
            endcase
        end
        traffic = 1'b0;
        value = random_bundle();
        deliver(value, latency, arrived);
        check("the crossing recovers after random resets", arrived);
        check("no torn or changing bundle was captured", u_monitor.errors == 0);
        $display("tb_cdc_stat: %0d transfers, %0d captures checked", u_monitor.transfers, u_monitor.captures);
        $display("tb_cdc_stat: %0d failures", failures);
        $finish;
    end

endmodule
