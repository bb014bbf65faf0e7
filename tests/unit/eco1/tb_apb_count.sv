// WGT_COUNT and ID of the register file
`timescale 1ps / 1ps
module tb_apb_count;

    localparam int CORE_PERIOD = 7142;
    localparam int APB_PERIOD = 20000;
    localparam int CORE_RESET = 8 * CORE_PERIOD;
    localparam int APB_RESET = 4 * APB_PERIOD;
    localparam logic [31:0] BLOCK_ID = 32'h4246_5702;
    localparam logic [11:0] ADDR_WGT_COUNT = 12'h018;

    logic clk_core = 1'b0;
    logic pclk = 1'b0;
    logic core_reset_n = 1'b0;
    logic presetn = 1'b0;
    logic core_rst_n;
    logic apb_rst_n;

    always #(CORE_PERIOD / 2) clk_core = ~clk_core;

    initial begin
        #777;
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
        .rst_n_in  (presetn),
        .test_mode (1'b0),
        .rst_n_out (apb_rst_n)
    );

    // APB side
    logic        psel = 1'b0;
    logic        penable = 1'b0;
    logic        pwrite = 1'b0;
    logic [11:0] paddr = '0;
    logic [31:0] pwdata = '0;
    logic [31:0] prdata;
    logic        pready;
    logic        pslverr;
    logic [3:0]  cfg_acc_shift;
    logic [15:0] cfg_idle_timeout;
    logic        cfg_end_req;
    logic        stat_valid;
    logic [65:0] stat;

    apb_regs u_regs (
        .clk              (pclk),
        .rst_n            (apb_rst_n),
        .apb_psel         (psel),
        .apb_penable      (penable),
        .apb_pwrite       (pwrite),
        .apb_paddr        (paddr),
        .apb_pwdata       (pwdata),
        .apb_prdata       (prdata),
        .apb_pready       (pready),
        .apb_pslverr      (pslverr),
        .cfg_acc_shift    (cfg_acc_shift),
        .cfg_idle_timeout (cfg_idle_timeout),
        .cfg_end_req      (cfg_end_req),
        .stat_valid       (stat_valid),
        .stat_phase       (stat[2:0]),
        .stat_wgt_avail   (stat[3]),
        .stat_cfg_valid   (stat[4]),
        .stat_end_cause   (stat[6:5]),
        .stat_bist_busy   (stat[7]),
        .stat_bist_done   (stat[8]),
        .stat_bist_fail   (stat[9]),
        .stat_vectors     (stat[25:10]),
        .stat_sat_slots   (stat[34:26]),
        .stat_bist_map    (stat[48:35]),
        .stat_end_ack     (stat[49]),
        .stat_wgt_count   (stat[65:50])
    );

    // Core side status, driven by the bench; end_ack held low so that no command is acknowledged
    logic [65:0] core = '0;

    cdc_stat u_stat (
        .src_clk       (clk_core),
        .src_rst_n     (core_rst_n),
        .src_phase     (core[2:0]),
        .src_wgt_avail (core[3]),
        .src_cfg_valid (core[4]),
        .src_end_cause (core[6:5]),
        .src_bist_busy (core[7]),
        .src_bist_done (core[8]),
        .src_bist_fail (core[9]),
        .src_vectors   (core[25:10]),
        .src_sat_slots (core[34:26]),
        .src_bist_map  (core[48:35]),
        .src_end_ack   (core[49]),
        .src_wgt_count (core[65:50]),
        .dst_clk       (pclk),
        .dst_rst_n     (apb_rst_n),
        .dst_phase     (stat[2:0]),
        .dst_wgt_avail (stat[3]),
        .dst_cfg_valid (stat[4]),
        .dst_end_cause (stat[6:5]),
        .dst_bist_busy (stat[7]),
        .dst_bist_done (stat[8]),
        .dst_bist_fail (stat[9]),
        .dst_vectors   (stat[25:10]),
        .dst_sat_slots (stat[34:26]),
        .dst_bist_map  (stat[48:35]),
        .dst_end_ack   (stat[49]),
        .dst_wgt_count (stat[65:50]),
        .dst_valid     (stat_valid)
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

    // One APB access; the data and error are those presented at the completing edge
    longint done_time;

    task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output int waits);
        @(posedge pclk);
        #1000;
        psel = 1'b1;
        penable = 1'b0;
        pwrite = write;
        paddr = address;
        pwdata = data;
        @(posedge pclk);
        #1000;
        penable = 1'b1;
        waits = 0;
        forever begin
            @(negedge pclk);
            if (pready) begin
                read_data = prdata;
                error = pslverr;
                break;
            end
            waits++;
        end
        @(posedge pclk);
        done_time = $time;
        #1000;
        psel = 1'b0;
        penable = 1'b0;
        pwrite = 1'b0;
    endtask

    logic [31:0] read_data;
    bit          error;
    int          waits;

    task automatic read_check(input string name, input logic [11:0] address, input logic [31:0] expected,
                              input bit expected_error);
        apb_access(1'b0, address, 32'd0, read_data, error, waits);
        if (read_data !== expected || error !== expected_error || waits != 0) begin
            $display("  read %h: data %h error %b waits %0d, expected %h error %b", address, read_data, error,
                     waits, expected, expected_error);
        end
        check(name, read_data === expected && error === expected_error && waits == 0);
    endtask

    task automatic write_check(input string name, input logic [11:0] address, input logic [31:0] data,
                               input bit expected_error);
        apb_access(1'b1, address, data, read_data, error, waits);
        check(name, error === expected_error && waits == 0);
    endtask

    // Core status with a count, other fields from a pattern
    task automatic set_core(input logic [15:0] count, input logic [49:0] others);
        @(posedge clk_core);
        #100;
        core = {count, 1'b0, others[48:0]};
    endtask

    localparam logic [49:0] OTHERS = 50'h0_AB56_8DEF_BB5B;

    // expected register values for OTHERS
    function automatic logic [31:0] status_of(input logic [65:0] value);
        return {22'd0, value[9:0]};
    endfunction

    function automatic logic [31:0] zone_of(input logic [65:0] value);
        return {7'd0, value[34:10]};
    endfunction

    function automatic logic [31:0] map_of(input logic [65:0] value);
        return {18'd0, value[48:35]};
    endfunction

    logic [15:0] counts_seen [$];
    bit          whole;
    bit          all_ok;
    longint      step_time;
    longint      first_new;
    longint      last_old;
    logic [15:0] presented [$];

    initial begin
        $display("tb_apb_count: start");
        #100000;
        core_reset_n = 1'b1;
        presetn = 1'b1;
        #2000000;

        $display("tb_apb_count: register map");
        read_check("ID reads release 1.1's identifier 0x42465702", 12'h000, BLOCK_ID, 1'b0);
        read_check("WGT_COUNT reads 0 after reset, without an error", ADDR_WGT_COUNT, 32'd0, 1'b0);
        read_check("0x01C is still unmapped", 12'h01C, 32'd0, 1'b1);
        read_check("0x3FC is unmapped", 12'h3FC, 32'd0, 1'b1);

        $display("tb_apb_count: count values");
        set_core(16'hA5C3, OTHERS);
        #1000000;
        read_check("WGT_COUNT reads the count in bits 15:0", ADDR_WGT_COUNT, 32'h0000_A5C3, 1'b0);
        read_check("address bits 1 and 0 are ignored (0x019)", 12'h019, 32'h0000_A5C3, 1'b0);
        read_check("address bits 1 and 0 are ignored (0x01B)", 12'h01B, 32'h0000_A5C3, 1'b0);
        read_check("STATUS holds none of the count", 12'h00C, status_of({16'hA5C3, 1'b0, OTHERS[48:0]}), 1'b0);
        read_check("ZONE holds none of the count", 12'h010, zone_of({16'hA5C3, 1'b0, OTHERS[48:0]}), 1'b0);
        read_check("BIST_MAP holds none of the count", 12'h014, map_of({16'hA5C3, 1'b0, OTHERS[48:0]}), 1'b0);
        read_check("ID is not changed by the count", 12'h000, BLOCK_ID, 1'b0);
        all_ok = 1'b1;
        for (int bit_index = 0; bit_index < 16; bit_index++) begin
            logic [15:0] one;
            one = 16'd1 << bit_index;
            set_core(one, ~OTHERS);
            #1000000;
            apb_access(1'b0, ADDR_WGT_COUNT, 32'd0, read_data, error, waits);
            all_ok &= read_data === {16'd0, one} && !error;
            set_core(~one, OTHERS);
            #1000000;
            apb_access(1'b0, ADDR_WGT_COUNT, 32'd0, read_data, error, waits);
            all_ok &= read_data === {16'd0, ~one} && !error;
        end
        check("each count bit reads in its own place, high and low, bits 31:16 zero", all_ok);
        set_core(16'hFFFF, 50'd0);
        #1000000;
        read_check("count 0xFFFF with every other field 0", ADDR_WGT_COUNT, 32'h0000_FFFF, 1'b0);
        read_check("and STATUS 0 beside it", 12'h00C, 32'd0, 1'b0);

        $display("tb_apb_count: writes to WGT_COUNT");
        set_core(16'h0042, OTHERS);
        #1000000;
        write_check("CFG write before", 12'h004, 32'h0123_0009, 1'b0);
        write_check("write of all ones to WGT_COUNT returns an error", ADDR_WGT_COUNT, 32'hFFFF_FFFF, 1'b1);
        write_check("write of 0 to WGT_COUNT returns an error", ADDR_WGT_COUNT, 32'h0000_0000, 1'b1);
        write_check("write of 1 to 0x01A returns an error", 12'h01A, 32'h0000_0001, 1'b1);
        read_check("WGT_COUNT unchanged by writes", ADDR_WGT_COUNT, 32'h0000_0042, 1'b0);
        read_check("CFG unchanged by writes to WGT_COUNT", 12'h004, 32'h0123_0009, 1'b0);
        read_check("CTRL unchanged by writes to WGT_COUNT", 12'h008, 32'h0000_0000, 1'b0);
        check("no end request from writes to WGT_COUNT", !cfg_end_req);

        $display("tb_apb_count: lag of a step");
        all_ok = 1'b1;
        for (int trial = 0; trial < 20; trial++) begin
            logic [15:0] old_count;
            logic [15:0] new_count;
            old_count = core[65:50];
            new_count = old_count + 16'd1;
            #($urandom_range(0, 200000));
            set_core(new_count, OTHERS);
            step_time = $time;
            first_new = -1;
            last_old = -1;
            while (first_new < 0 && $time - step_time < 1000000) begin
                apb_access(1'b0, ADDR_WGT_COUNT, 32'd0, read_data, error, waits);
                if (read_data == {16'd0, new_count}) begin
                    first_new = done_time - step_time;
                end else if (read_data == {16'd0, old_count}) begin
                    last_old = done_time - step_time;
                end else begin
                    all_ok = 1'b0;
                end
            end
            if (first_new < 4 * APB_PERIOD || first_new >= 25 * APB_PERIOD) begin
                $display("  trial %0d: new count first read %0d ps after the step", trial, first_new);
                all_ok = 1'b0;
            end
        end
        check("each step is read 4 to 25 pclk periods after it, never torn", all_ok);

        $display("tb_apb_count: reads while the count changes at every core edge");
        presented.delete();
        presented.push_back(core[65:50]);
        whole = 1'b1;
        fork
            begin
                for (int edge_index = 0; edge_index < 3000; edge_index++) begin
                    logic [15:0] next;
                    next = 16'($urandom);
                    set_core(next, OTHERS);
                    presented.push_back(next);
                end
            end
            begin
                for (int reads = 0; reads < 300; reads++) begin
                    apb_access(1'b0, ADDR_WGT_COUNT, 32'd0, read_data, error, waits);
                    if (read_data[31:16] != 16'd0 || error) begin
                        whole = 1'b0;
                    end else begin
                        bit found;
                        found = 1'b0;
                        foreach (presented[index]) begin
                            if (presented[index] == read_data[15:0]) found = 1'b1;
                        end
                        if (!found) whole = 1'b0;
                        counts_seen.push_back(read_data[15:0]);
                    end
                end
            end
        join
        check("every read returns a whole count that the core held", whole);

        $display("tb_apb_count: APB reset alone");
        set_core(16'h5A5A, OTHERS);
        #1000000;
        read_check("count before the APB reset", ADDR_WGT_COUNT, 32'h0000_5A5A, 1'b0);
        presetn = 1'b0;
        #(APB_RESET);
        @(posedge pclk);
        #2000;
        presetn = 1'b1;
        apb_access(1'b0, ADDR_WGT_COUNT, 32'd0, read_data, error, waits);
        $display("  first access after presetn: data %h error %b waits %0d", read_data, error, waits);
        check("a WGT_COUNT read in the first pclk cycle after presetn returns 0 without an error",
              read_data === 32'd0 && !error);
        #1000000;
        read_check("the count reads again after the first transfer", ADDR_WGT_COUNT, 32'h0000_5A5A, 1'b0);

        $display("tb_apb_count: core reset alone");
        core_reset_n = 1'b0;
        @(posedge clk_core);
        #100;
        core = {16'h0000, 1'b0, OTHERS[48:0]};
        #(CORE_RESET);
        read_check("during a core reset the count of the last transfer reads", ADDR_WGT_COUNT, 32'h0000_5A5A, 1'b0);
        @(negedge pclk);
        core_reset_n = 1'b1;
        apb_access(1'b0, ADDR_WGT_COUNT, 32'd0, read_data, error, waits);
        check("a WGT_COUNT read in the first pclk cycle after rst_core_n returns the last transfer's count",
              read_data === 32'h0000_5A5A && !error);
        #1000000;
        read_check("the next transfer after the release carries 0", ADDR_WGT_COUNT, 32'h0000_0000, 1'b0);

        $display("tb_apb_count: %0d failures", failures);
        $finish;
    end

endmodule
