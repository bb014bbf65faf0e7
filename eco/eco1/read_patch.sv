// Read patch of apb_regs for eco1
module read_patch (
    input  logic [11:0] paddr,
    input  logic        psel,
    input  logic        pwrite,
    input  logic        stat_valid,
    input  logic [15:0] count,
    input  logic [15:0] read_d,
    input  logic        error_d,
    output logic [15:0] read_next,
    output logic        error_next
);

    logic id_read;
    logic count_read;

    // decode ID and WGT_COUNT
    assign id_read = psel && paddr[11:2] == 10'h000;
    assign count_read = psel && paddr[11:2] == 10'h006;

    // The release returns 0x42465701 at ID and 0 with an error at 0x018. Version 2 clears bit 0 and
    // sets bit 1, and the count is ORed into the zero that the release returns at 0x018.
    assign read_next[0] = (read_d[0] && !id_read) || (count_read && stat_valid && count[0]);
    assign read_next[1] = read_d[1] || id_read || (count_read && stat_valid && count[1]);
    assign read_next[15:2] = read_d[15:2] | ({14{count_read && stat_valid}} & count[15:2]);

    // clear the error of a read at 0x018
    assign error_next = error_d && !(count_read && !pwrite);

endmodule
