// Weight store and read port
module wgt_store
    import bfw_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,

    // weight writer
    input  logic         wr_en,
    input  logic [7:0]   wr_addr,
    input  logic [127:0] wr_data,

    // read port
    input  logic         wgt_avail,
    input  logic         wgt_rd_valid,
    output logic         wgt_rd_ready,
    input  logic [7:0]   wgt_rd_slot,
    output logic         wgt_rsp_valid,
    output logic [127:0] wgt_rsp_data,

    // BIST
    input  bist_op_t     bist_op,
    output logic [1:0]   bist_fail
);

    logic         accept;
    logic         read_issued;
    logic         read_done;
    logic         read_captured;
    logic [127:0] dout;

    // Ready is the sequencer's wgt_avail register itself. A copy registered here would
    // stay high for one cycle after wgt_avail falls at a BIST request or ITER start.
    assign wgt_rd_ready = wgt_avail;
    assign accept = wgt_rd_valid & wgt_rd_ready;

    for (genvar i = 0; i < 2; i++) begin : g_bank

        // port registers at the macro
        logic        men;
        logic        wen;
        logic        ren;
        logic [7:0]  addr;
        logic [63:0] din;

        // BIST pins from the collar
        logic        bist_en;
        logic        bist_men;
        logic        bist_wen;
        logic        bist_ren;
        logic [7:0]  bist_addr;
        logic [63:0] bist_din;
        logic        unused_b_men;
        logic        unused_b_wen;
        logic        unused_b_ren;
        logic [7:0]  unused_b_addr;
        logic [63:0] unused_b_din;

        // Register the write or read at the macro. Keep is set because synthesis would merge
        // equal registers of both macros.
        (* keep *) always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                men <= 1'b0;
                wen <= 1'b0;
                ren <= 1'b0;
            end else begin
                men <= wr_en | accept;
                wen <= wr_en;
                ren <= accept;
            end
        end

        (* keep *) always_ff @(posedge clk) begin
            addr <= wr_en ? wr_addr : wgt_rd_slot;
            din <= wr_data[64 * i +: 64];
        end

        // macro
        sram_1p_256x64 u_ram (
            .clk       (clk),
            .test_mode (test_mode),
            .men       (men),
            .wen       (wen),
            .ren       (ren),
            .addr      (addr),
            .din       (din),
            .dout      (dout[64 * i +: 64]),
            .bist_en   (bist_en),
            .bist_men  (bist_men),
            .bist_wen  (bist_wen),
            .bist_ren  (bist_ren),
            .bist_addr (bist_addr),
            .bist_din  (bist_din)
        );

        // BIST collar
        mbist_collar #(
            .WIDTH    (64),
            .TWO_PORT (1'b0)
        ) u_collar (
            .clk     (clk),
            .rst_n   (rst_n),
            .op      (bist_op),
            .bist_en (bist_en),
            .a_men   (bist_men),
            .a_wen   (bist_wen),
            .a_ren   (bist_ren),
            .a_addr  (bist_addr),
            .a_din   (bist_din),
            .b_men   (unused_b_men),
            .b_wen   (unused_b_wen),
            .b_ren   (unused_b_ren),
            .b_addr  (unused_b_addr),
            .b_din   (unused_b_din),
            .a_dout  (dout[64 * i +: 64]),
            .b_dout  (64'h0),
            .fail    (bist_fail[i])
        );
    end

    // follow the read through the macro
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_issued <= 1'b0;
            read_done <= 1'b0;
            read_captured <= 1'b0;
            wgt_rsp_valid <= 1'b0;
        end else begin
            read_issued <= accept;
            read_done <= read_issued;
            read_captured <= read_done;
            wgt_rsp_valid <= read_captured;
        end
    end

    // register the response
    always_ff @(posedge clk) begin
        if (read_captured) begin
            wgt_rsp_data <= dout;
        end
    end

    // Weights are written only while wgt_avail is low, so a read never meets a write.
    assert property (@(posedge clk) !(wr_en && accept));

endmodule
