// BIST collar at one macro
module mbist_collar
    import bfw_pkg::*;
#(
    parameter int WIDTH = 32,
    parameter bit TWO_PORT = 1'b1
) (
    input  logic             clk,
    input  logic             rst_n,
    input  bist_op_t         op,

    // macro BIST pins
    output logic             bist_en,
    output logic             a_men,
    output logic             a_wen,
    output logic             a_ren,
    output logic [7:0]       a_addr,
    output logic [WIDTH-1:0] a_din,
    output logic             b_men,
    output logic             b_wen,
    output logic             b_ren,
    output logic [7:0]       b_addr,
    output logic [WIDTH-1:0] b_din,

    // captured read data
    input  logic [WIDTH-1:0] a_dout,
    input  logic [WIDTH-1:0] b_dout,

    output logic             fail
);

    logic             port_b;
    logic             enable_q;
    logic             a_men_q;
    logic             a_wen_q;
    logic             a_ren_q;
    logic             b_men_q;
    logic             b_wen_q;
    logic             b_ren_q;
    logic             clear_q;
    logic [7:0]       addr_q;
    logic [1:0]       pattern_q;
    logic             check_q;
    logic             check_d1;
    logic             check_d2;
    logic             port_q;
    logic             port_d1;
    logic             port_d2;
    logic [1:0]       expect_d1;
    logic [1:0]       expect_d2;
    logic [WIDTH-1:0] expected;
    logic [WIDTH-1:0] dout;
    logic             mismatch;
    logic             fail_q;

    // A single-port macro repeats port A in the port B passes
    assign port_b = TWO_PORT && op.port;

    // Register the operation at the macro. Keep is set on every register of the collar because
    // synthesis would merge those of all 14 collars into one set that drives macros across the die.
    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_q <= 1'b0;
            a_men_q <= 1'b0;
            a_wen_q <= 1'b0;
            a_ren_q <= 1'b0;
            b_men_q <= 1'b0;
            b_wen_q <= 1'b0;
            b_ren_q <= 1'b0;
            clear_q <= 1'b0;
            check_q <= 1'b0;
        end else begin
            enable_q <= op.enable;
            a_men_q <= op.men && !port_b;
            a_wen_q <= op.write && !port_b;
            a_ren_q <= op.read && !port_b;
            b_men_q <= op.men && port_b;
            b_wen_q <= op.write && port_b;
            b_ren_q <= op.read && port_b;
            clear_q <= op.clear;
            check_q <= op.men && op.read;
        end
    end

    (* keep *) always_ff @(posedge clk) begin
        addr_q <= op.addr;
        pattern_q <= op.pattern;
        port_q <= port_b;
    end

    // Drive the pins from the registers
    assign bist_en = enable_q;
    assign a_men = a_men_q;
    assign a_wen = a_wen_q;
    assign a_ren = a_ren_q;
    assign a_addr = addr_q;
    assign b_men = b_men_q;
    assign b_wen = b_wen_q;
    assign b_ren = b_ren_q;
    assign b_addr = addr_q;

    always_comb begin
        for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
            a_din[bit_index] = pattern_q[bit_index % 2];
            b_din[bit_index] = pattern_q[bit_index % 2];
        end
    end

    // Follow a read to the capture register
    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_d1 <= 1'b0;
            check_d2 <= 1'b0;
        end else begin
            check_d1 <= check_q;
            check_d2 <= check_d1;
        end
    end

    (* keep *) always_ff @(posedge clk) begin
        port_d1 <= port_q;
        port_d2 <= port_d1;
        expect_d1 <= pattern_q;
        expect_d2 <= expect_d1;
    end

    // Compare the captured word
    always_comb begin
        for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
            expected[bit_index] = expect_d2[bit_index % 2];
        end
    end

    assign dout = port_d2 ? b_dout : a_dout;
    assign mismatch = check_d2 && (dout != expected);

    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail_q <= 1'b0;
        end else if (clear_q) begin
            fail_q <= 1'b0;
        end else if (mismatch) begin
            fail_q <= 1'b1;
        end
    end

    assign fail = fail_q;

endmodule
