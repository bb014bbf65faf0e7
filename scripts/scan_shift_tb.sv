// Scan shift bench
`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam real SHIFT_PERIOD_NS = 50.0;
    localparam int EXTRA = 200;

    logic         clk_core = 1'b0;
    logic         rst_core_n = 1'b1;
    logic         pclk = 1'b0;
    logic         presetn = 1'b1;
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
    logic         test_mode = 1'b1;
    logic         scan_en = 1'b1;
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

    // Time scan_out against the clock, so that a run shows which delays its netlist carries
    realtime edge_time = 0.0;
    realtime settle = 0.0;
    real settle_min;
    always @(posedge clk_core) begin
        edge_time = $realtime;
    end
    always @(scan_out) begin
        if ($realtime > 0.0 && $realtime - edge_time > settle) begin
            settle = $realtime - edge_time;
        end
    end

    always #(SHIFT_PERIOD_NS / 2.0) clk_core = ~clk_core;

    int length [CHAINS];
    bit invert [CHAINS];
    int longest;
    int cycles;
    int seed;
    logic [CHAINS-1:0] pattern [];
    logic [CHAINS-1:0] seen [];
    int mismatches [CHAINS];
    int checked [CHAINS];
    int first_bad [CHAINS];
    int failed;
    logic [CHAINS-1:0] out_word;
    logic [CHAINS-1:0] in_word;

    initial begin
        // Read the chain lengths traced from the netlist
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            string name;
            int value;
            name = $sformatf("length%0d=%%d", chain);
            if (!$value$plusargs(name, value)) begin
                $display("scan_shift: no +length%0d", chain);
                $display("scan_shift: FAIL");
                $finish;
            end
            length[chain] = value;
            name = $sformatf("invert%0d=%%d", chain);
            if (!$value$plusargs(name, value)) begin
                value = 0;
            end
            invert[chain] = value[0];
            if (length[chain] > longest) begin
                longest = length[chain];
            end
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        cycles = longest + EXTRA;
        pattern = new[cycles];
        seen = new[cycles];
        for (int cycle = 0; cycle < cycles; cycle++) begin
            pattern[cycle] = $random(seed);
        end
        $display("scan_shift: %0d cycles at %0.0f ns, chains of %0d to %0d flops", cycles, SHIFT_PERIOD_NS,
                 length[0], longest);

        // Shift, with scan_in set after each falling edge and scan_out read before the next rising one
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk_core);
            scan_in = pattern[cycle];
            @(posedge clk_core);
            #(SHIFT_PERIOD_NS / 4.0);
            seen[cycle] = scan_out;
            if (cycle % 500 == 0) begin
                $display("scan_shift: cycle %0d of %0d", cycle, cycles);
            end
        end

        // Compare each chain with the pattern delayed by its length
        failed = 0;
        $display("scan_shift: scan_out settles %0.3f ns after the rising clock edge", settle);
        if ($value$plusargs("settle_min=%f", settle_min) && settle < settle_min) begin
            $display("scan_shift: FAIL scan_out settles sooner than %0.3f ns, so the layout's delays are missing",
                     settle_min);
            failed++;
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            mismatches[chain] = 0;
            checked[chain] = 0;
            first_bad[chain] = -1;
            for (int cycle = length[chain] - 1; cycle < cycles; cycle++) begin
                checked[chain]++;
                out_word = seen[cycle];
                in_word = pattern[cycle - length[chain] + 1];
                if (out_word[chain] !== (in_word[chain] ^ invert[chain])) begin
                    mismatches[chain]++;
                    if (first_bad[chain] < 0) begin
                        first_bad[chain] = cycle;
                    end
                end
            end
            if (first_bad[chain] >= 0) begin
                out_word = seen[first_bad[chain]];
            end
            if (mismatches[chain] == 0) begin
                $display("scan_shift: chain %0d ok   %0d bits through %0d flops", chain, checked[chain], length[chain]);
            end else begin
                $display("scan_shift: chain %0d FAIL %0d of %0d bits wrong, first at cycle %0d (saw %b)", chain,
                         mismatches[chain], checked[chain], first_bad[chain], out_word[chain]);
                failed++;
            end
        end
        $display("scan_shift: %s", failed == 0 ? "PASS" : "FAIL");
        $finish;
    end

endmodule
