// Covariance store
module cov_store
    import bfw_pkg::*;
(
    input  logic              clk,
    input  logic              rst_n,
    input  logic              test_mode,

    // port A owner: 0 accumulator, 1 loader
    input  logic              loader_select,

    // accumulator, one request per group
    input  logic [3:0]        acc_rd_en,
    input  logic [3:0][7:0]   acc_rd_addr,
    input  logic [3:0]        acc_wr_en,
    input  logic [3:0][7:0]   acc_wr_addr,
    input  logic [3:0][95:0]  acc_wr_data,

    // loader, all twelve macros
    input  logic              ld_rd_en,
    input  logic [7:0]        ld_rd_addr,

    // captured read data
    output logic [11:0][31:0] rd_data,

    // BIST
    input  bist_op_t          bist_op,
    output logic [11:0]       bist_fail
);

    for (genvar i = 0; i < 12; i++) begin : g_bank
        localparam int GROUP = i / 3;
        localparam int PART = i % 3;

        // port registers at the macro
        logic        a_men;
        logic [7:0]  a_addr;
        logic        b_men;
        logic [7:0]  b_addr;
        logic [31:0] b_din;

        // BIST pins from the collar
        logic        bist_en;
        logic        bist_a_men;
        logic        bist_a_wen;
        logic        bist_a_ren;
        logic [7:0]  bist_a_addr;
        logic [31:0] bist_a_din;
        logic        bist_b_men;
        logic        bist_b_wen;
        logic        bist_b_ren;
        logic [7:0]  bist_b_addr;
        logic [31:0] bist_b_din;
        logic [31:0] a_dout;
        logic [31:0] b_dout;

        // Register the requests at the macro. Keep is set because synthesis would merge equal
        // registers of different macros, and one flop would then drive pins across the die.
        (* keep *) always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                a_men <= 1'b0;
                b_men <= 1'b0;
            end else begin
                a_men <= loader_select ? ld_rd_en : acc_rd_en[GROUP];
                b_men <= acc_wr_en[GROUP];
            end
        end

        (* keep *) always_ff @(posedge clk) begin
            a_addr <= loader_select ? ld_rd_addr : acc_rd_addr[GROUP];
            b_addr <= acc_wr_addr[GROUP];
            b_din <= acc_wr_data[GROUP][32 * PART +: 32];
        end

        // macro
        sram_2p_256x32 u_ram (
            .clk         (clk),
            .test_mode   (test_mode),
            .a_men       (a_men),
            .a_ren       (a_men),
            .a_addr      (a_addr),
            .a_dout      (a_dout),
            .b_men       (b_men),
            .b_wen       (b_men),
            .b_addr      (b_addr),
            .b_din       (b_din),
            .b_dout      (b_dout),
            .bist_en     (bist_en),
            .bist_a_men  (bist_a_men),
            .bist_a_wen  (bist_a_wen),
            .bist_a_ren  (bist_a_ren),
            .bist_a_addr (bist_a_addr),
            .bist_a_din  (bist_a_din),
            .bist_b_men  (bist_b_men),
            .bist_b_wen  (bist_b_wen),
            .bist_b_ren  (bist_b_ren),
            .bist_b_addr (bist_b_addr),
            .bist_b_din  (bist_b_din)
        );

        // BIST collar
        mbist_collar #(
            .WIDTH    (32),
            .TWO_PORT (1'b1)
        ) u_collar (
            .clk     (clk),
            .rst_n   (rst_n),
            .op      (bist_op),
            .bist_en (bist_en),
            .a_men   (bist_a_men),
            .a_wen   (bist_a_wen),
            .a_ren   (bist_a_ren),
            .a_addr  (bist_a_addr),
            .a_din   (bist_a_din),
            .b_men   (bist_b_men),
            .b_wen   (bist_b_wen),
            .b_ren   (bist_b_ren),
            .b_addr  (bist_b_addr),
            .b_din   (bist_b_din),
            .a_dout  (a_dout),
            .b_dout  (b_dout),
            .fail    (bist_fail[i])
        );

        assign rd_data[i] = a_dout;
    end

endmodule
