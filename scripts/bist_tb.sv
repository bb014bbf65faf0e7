// Memory BIST bench
`timescale 1ns/1ps

module bist_tb;

    localparam real CORE_PERIOD_NS = 7.142;
    localparam real APB_PERIOD_NS = 20.0;
    localparam int MARCH_OPERATIONS = 10240;
    localparam int LIMIT_CYCLES = 12000;

    logic         clk_core = 1'b0;
    logic         rst_core_n = 1'b0;
    logic         pclk = 1'b0;
    logic         presetn = 1'b0;
    logic         ch_valid = 1'b0;
    logic         ch_ready;
    logic         ch_last = 1'b0;
    logic [7:0]   ch_slot = '0;
    logic [127:0] ch_h = '0;
    logic         apb_psel = 1'b0;
    logic         apb_penable = 1'b0;
    logic         apb_pwrite = 1'b0;
    logic [11:0]  apb_paddr = '0;
    logic [31:0]  apb_pwdata = '0;
    logic [31:0]  apb_prdata;
    logic         apb_pready;
    logic         apb_pslverr;
    logic         test_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic [7:0]   scan_in = '0;
    logic [7:0]   scan_out;
    logic         mbist_en = 1'b0;
    logic         mbist_done;
    logic         mbist_fail;
    logic         txs_in_valid = 1'b0;
    logic [255:0] txs_in_data = '0;
    logic         txs_out_valid;
    logic [255:0] txs_out_data;
    logic         wgt_rd_valid = 1'b0;
    logic         wgt_rd_ready;
    logic [7:0]   wgt_rd_slot = '0;
    logic         wgt_rsp_valid;
    logic [127:0] wgt_rsp_data;
    logic         wgt_avail;

    bfw dut (.*);

    // Time mbist_done against the clock, so that a run shows which delays its netlist carries
    realtime edge_time = 0.0;
    realtime settle = -1.0;
    real settle_min;
    always @(posedge clk_core) begin
        edge_time = $realtime;
    end
    always @(posedge mbist_done) begin
        settle = $realtime - edge_time;
    end

    always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;
    always #(APB_PERIOD_NS / 2.0) pclk = ~pclk;

    int cycles;
    logic [31:0] status;
    logic [31:0] fail_map;
    int failed;

    task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
        @(posedge pclk);
        apb_psel <= 1'b1;
        apb_pwrite <= 1'b0;
        apb_paddr <= address;
        @(posedge pclk);
        apb_penable <= 1'b1;
        do begin
            @(posedge pclk);
        end while (apb_pready !== 1'b1);
        data = apb_prdata;
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
    endtask

    initial begin
        failed = 0;

        // Reset both domains, then wait for the configuration to reach the core
        #(10 * APB_PERIOD_NS);
        rst_core_n = 1'b1;
        presetn = 1'b1;
        repeat (200) @(posedge clk_core);

        // Request one run and count the cycles to its end
        $display("bist: mbist_en raised at %0.1f ns", $realtime);
        mbist_en = 1'b1;
        cycles = 0;
        while (mbist_done !== 1'b1 && cycles < LIMIT_CYCLES) begin
            @(posedge clk_core);
            cycles++;
            if (cycles % 2000 == 0) begin
                $display("bist: cycle %0d, mbist_done %b mbist_fail %b", cycles, mbist_done, mbist_fail);
            end
        end
        if (mbist_done !== 1'b1) begin
            $display("bist: FAIL mbist_done %b after %0d cycles", mbist_done, cycles);
            failed++;
        end else begin
            $display("bist: mbist_done after %0d cycles, mbist_fail %b", cycles, mbist_fail);
            if (cycles < MARCH_OPERATIONS) begin
                $display("bist: FAIL the run is shorter than the %0d operations of March C-", MARCH_OPERATIONS);
                failed++;
            end
            if (mbist_fail !== 1'b0) begin
                $display("bist: FAIL mbist_fail %b on the kit's macro models", mbist_fail);
                failed++;
            end
        end

        // Read the fail map once the status crossing has carried the result
        repeat (200) @(posedge clk_core);
        apb_read(12'h00c, status);
        apb_read(12'h014, fail_map);
        $display("bist: STATUS 0x%03h, BIST_MAP 0x%04h", status[9:0], fail_map[13:0]);
        if (status[8] !== 1'b1 || status[9] !== 1'b0 || fail_map[13:0] !== 14'h0) begin
            $display("bist: FAIL STATUS shows done %b fail %b, BIST_MAP 0x%04h", status[8], status[9], fail_map[13:0]);
            failed++;
        end

        // Falling mbist_en clears the result
        mbist_en = 1'b0;
        repeat (10) @(posedge clk_core);
        if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
            $display("bist: FAIL mbist_done %b mbist_fail %b after mbist_en fell", mbist_done, mbist_fail);
            failed++;
        end
        $display("bist: mbist_done rose %0.3f ns after the rising clock edge", settle);
        if ($value$plusargs("settle_min=%f", settle_min) && settle < settle_min) begin
            $display("bist: FAIL mbist_done rose sooner than %0.3f ns, so the layout's delays are missing", settle_min);
            failed++;
        end
        $display("bist: %s", failed == 0 ? "PASS" : "FAIL");
        $finish;
    end

endmodule
