// Covariance accumulator
module cov_acc
    import bfw_pkg::*;
(
    input  logic                             clk,
    input  logic                             rst_n,

    // zone
    input  logic                             zone_start,
    input  logic [3:0]                       zone_acc_shift,
    output logic                             busy,

    // vectors
    input  logic                             vec_valid,
    output logic                             vec_ready,
    input  logic [7:0]                       vec_slot,
    input  logic [127:0]                     vec_h,

    // covariance store
    output logic [3:0]                       rd_en,
    output logic [3:0][7:0]                  rd_addr,
    input  logic [11:0][31:0]                rd_data,
    output logic [3:0]                       wr_en,
    output logic [3:0][7:0]                  wr_addr,
    output logic [3:0][95:0]                 wr_data,

    // zone maps
    output logic [255:0]                     touched,
    output logic [8:0]                       sat_slots,

    // array operands and sums
    output logic [LANES-1:0][15:0]           mac_a_re,
    output logic [LANES-1:0][15:0]           mac_a_im,
    output logic [LANES-1:0][15:0]           mac_b_re,
    output logic [LANES-1:0][15:0]           mac_b_im,
    output logic [LANES-1:0]                 mac_conj,
    output logic [LANES-1:0]                 mac_first,
    input  logic [LANES-1:0][SUM_WIDTH-1:0]  mac_sum_re,
    input  logic [LANES-1:0][SUM_WIDTH-1:0]  mac_sum_im
);

    // term order R00 R11 R22 R33 R01 R02 R03 R12 R13 R23
    localparam int TERMS = 10;
    localparam int TERM_ROW[TERMS] = '{0, 1, 2, 3, 0, 0, 0, 1, 1, 2};
    localparam int TERM_COLUMN[TERMS] = '{0, 1, 2, 3, 1, 2, 3, 2, 3, 3};

    // Scaled products are clamped to this width before the add, which keeps every
    // saturation and clip decision of the 24-bit sum unchanged. A clamped value with its
    // rounding bit still added saturates the sum the same way.
    localparam int SCALED_WIDTH = COMPONENT_WIDTH + 2;

    // request stages of a term's issue cycle: sum from the array at 4, shifted at 5,
    // read at 3 and write at 6
    localparam int READ_STAGE = 3;
    localparam int WRITE_STAGE = 6;

    // component placement in the schedule
    function automatic int component_term(int component);
        return (component < 4) ? component : 4 + (component - 4) / 2;
    endfunction

    function automatic int component_part(int component);
        return (component < 4) ? 0 : (component - 4) % 2;
    endfunction

    // Groups are written in consecutive cycles, one at a time, so that one set of four
    // component adders serves all of them.
    function automatic int group_cycle(int group);
        int cycle;
        cycle = -1;
        for (int g = 0; g <= group; g++) begin
            cycle = cycle + 1;
            for (int q = 4 * g; q < 4 * g + 4; q++) begin
                if (component_term(q) / LANES > cycle) begin
                    cycle = component_term(q) / LANES;
                end
            end
        end
        return cycle;
    endfunction

    // issue cycle and extra stages that place a group's requests
    function automatic int group_issue(int group);
        return (group_cycle(group) < VECTOR_CYCLES) ? group_cycle(group) : VECTOR_CYCLES - 1;
    endfunction

    function automatic int group_extra(int group);
        return group_cycle(group) - group_issue(group);
    endfunction

    function automatic int component_delay(int component);
        return group_cycle(component / 4) - component_term(component) / LANES;
    endfunction

    function automatic int history_depth();
        int depth;
        depth = 0;
        for (int q = 0; q < 16; q++) begin
            if (component_delay(q) > depth) begin
                depth = component_delay(q);
            end
        end
        return depth;
    endfunction

    function automatic bit needs_history(int lane, int part, int delay);
        bit found;
        found = 1'b0;
        for (int q = 0; q < 16; q++) begin
            if (component_term(q) % LANES == lane && component_part(q) == part && component_delay(q) >= delay) begin
                found = 1'b1;
            end
        end
        return found;
    endfunction

    localparam int HISTORY = history_depth();
    localparam int LAST_STAGE = WRITE_STAGE + group_extra(3);

    // round_shift in two steps: shift and keep the rounding bit, then add it and clamp
    function automatic logic [PRODUCT_WIDTH:0] shift_product(logic signed [PRODUCT_WIDTH-1:0] product,
                                                           logic [3:0] amount);
        logic signed [PRODUCT_WIDTH-1:0] shifted;
        logic                            round_bit;
        shifted = product >>> amount;
        round_bit = (amount == 4'd0) ? 1'b0 : product[6'(amount) - 6'd1];
        return {shifted, round_bit};
    endfunction

    // Clamp before the rounding bit is added and keep that bit below the value. The bit is
    // added as the carry into the store's sum, which keeps an incrementer out of this stage.
    function automatic logic [SCALED_WIDTH:0] clamp_product(logic [PRODUCT_WIDTH:0] shifted);
        logic [PRODUCT_WIDTH-1:0] value;
        logic                     above;
        logic                     below;
        value = shifted[PRODUCT_WIDTH:1];
        above = !value[PRODUCT_WIDTH-1] && value[PRODUCT_WIDTH-2:SCALED_WIDTH-1] != '0;
        below = value[PRODUCT_WIDTH-1] && value[PRODUCT_WIDTH-2:SCALED_WIDTH-1] != '1;
        if (above) begin
            return {1'b0, {(SCALED_WIDTH - 1){1'b1}}, shifted[0]};
        end
        if (below) begin
            return {1'b1, {(SCALED_WIDTH - 1){1'b0}}, shifted[0]};
        end
        return {value[SCALED_WIDTH-1:0], shifted[0]};
    endfunction

    // vector intake
    logic             issuing;
    logic [2:0]       issue_cycle;
    logic [3:0][31:0] vector;
    logic [7:0]       slot;
    logic             first;
    logic             accept;

    assign vec_ready = !issuing || issue_cycle == 3'(VECTOR_CYCLES - 1);
    assign accept = vec_valid && vec_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issuing <= 1'b0;
            issue_cycle <= '0;
        end else if (accept) begin
            issuing <= 1'b1;
            issue_cycle <= '0;
        end else if (issuing) begin
            issuing <= issue_cycle != 3'(VECTOR_CYCLES - 1);
            issue_cycle <= issue_cycle + 3'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            vector <= vec_h;
            slot <= vec_slot;
            first <= zone_start || !touched[vec_slot];
        end
    end

    // first-touch map, cleared ahead of a vector accepted with the zone start
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            touched <= '0;
        end else begin
            if (zone_start) begin
                touched <= '0;
            end
            if (accept) begin
                touched[vec_slot] <= 1'b1;
            end
        end
    end

    // operands of the issue cycle
    for (genvar lane = 0; lane < LANES; lane++) begin : g_operand
        always_comb begin
            mac_a_re[lane] = '0;
            mac_a_im[lane] = '0;
            mac_b_re[lane] = '0;
            mac_b_im[lane] = '0;
            for (int cycle = 0; cycle < VECTOR_CYCLES; cycle++) begin
                if (issue_cycle == 3'(cycle) && cycle * LANES + lane < TERMS) begin
                    mac_a_re[lane] = vector[TERM_ROW[cycle * LANES + lane]][15:0];
                    mac_a_im[lane] = vector[TERM_ROW[cycle * LANES + lane]][31:16];
                    mac_b_re[lane] = vector[TERM_COLUMN[cycle * LANES + lane]][15:0];
                    mac_b_im[lane] = vector[TERM_COLUMN[cycle * LANES + lane]][31:16];
                end
            end
        end
        assign mac_conj[lane] = 1'b1;
        assign mac_first[lane] = 1'b1;
    end

    // request pipeline
    logic [LAST_STAGE:1]      stage_valid;
    logic [LAST_STAGE:1][2:0] stage_cycle;
    logic [LAST_STAGE:1][7:0] stage_slot;
    logic [LAST_STAGE:1]      stage_first;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[LAST_STAGE-1:1], issuing};
        end
    end

    always_ff @(posedge clk) begin
        stage_cycle <= {stage_cycle[LAST_STAGE-1:1], issue_cycle};
        stage_slot <= {stage_slot[LAST_STAGE-1:1], slot};
        stage_first <= {stage_first[LAST_STAGE-1:1], first};
    end

    assign busy = issuing || |stage_valid;

    // shift of the zone, held from its start
    logic [3:0] shift;

    always_ff @(posedge clk) begin
        if (zone_start) begin
            shift <= zone_acc_shift;
        end
    end

    // scaled products of the array's sums and of earlier cycles
    logic [LANES-1:0][1:0][PRODUCT_WIDTH:0]             shifted;
    logic [LANES-1:0][1:0][SCALED_WIDTH:0]              scaled_now;
    logic [HISTORY:1][LANES-1:0][1:0][SCALED_WIDTH:0]   scaled;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_scale
        always_ff @(posedge clk) begin
            shifted[lane][0] <= shift_product(mac_sum_re[lane][PRODUCT_WIDTH-1:0], shift);
            shifted[lane][1] <= shift_product(mac_sum_im[lane][PRODUCT_WIDTH-1:0], shift);
        end
        assign scaled_now[lane][0] = clamp_product(shifted[lane][0]);
        assign scaled_now[lane][1] = clamp_product(shifted[lane][1]);
        for (genvar part = 0; part < 2; part++) begin : g_part
            for (genvar delay = 1; delay <= HISTORY; delay++) begin : g_delay
                if (needs_history(lane, part, delay)) begin : g_hold
                    always_ff @(posedge clk) begin
                        scaled[delay][lane][part] <= (delay == 1) ? scaled_now[lane][part] : scaled[delay - 1][lane][part];
                    end
                end else begin : g_none
                    assign scaled[delay][lane][part] = '0;
                end
            end
        end
    end

    // group requests, with the write selected a cycle ahead
    logic [3:0] write_next;

    for (genvar group = 0; group < 4; group++) begin : g_request
        localparam int READ = READ_STAGE + group_extra(group);
        localparam int WRITE = WRITE_STAGE + group_extra(group);

        assign rd_en[group] = stage_valid[READ] && stage_cycle[READ] == 3'(group_issue(group));
        assign rd_addr[group] = stage_slot[READ];
        assign write_next[group] = stage_valid[WRITE - 1] && stage_cycle[WRITE - 1] == 3'(group_issue(group));
        assign wr_addr[group] = stage_slot[WRITE];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_en <= '0;
        end else begin
            wr_en <= write_next;
        end
    end

    // operands of the group written in the next cycle
    logic [3:0][SCALED_WIDTH:0]   addend_next;
    logic [3:0][SCALED_WIDTH:0]   addend;
    logic [7:0]                   write_slot_next;
    logic [7:0]                   write_slot;
    logic                         write_first_next;
    logic [3:0][3:0]              add_stored;

    always_comb begin
        addend_next = '0;
        write_slot_next = '0;
        write_first_next = 1'b0;
        for (int group = 0; group < 4; group++) begin
            if (write_next[group]) begin
                for (int index = 0; index < 4; index++) begin
                    if (component_delay(4 * group + index) == 0) begin
                        addend_next[index] = scaled_now[component_term(4 * group + index) % LANES]
                                                       [component_part(4 * group + index)];
                    end else begin
                        addend_next[index] = scaled[component_delay(4 * group + index)]
                                                   [component_term(4 * group + index) % LANES]
                                                   [component_part(4 * group + index)];
                    end
                end
                write_slot_next = stage_slot[WRITE_STAGE + group_extra(group) - 1];
                write_first_next = stage_first[WRITE_STAGE + group_extra(group) - 1];
            end
        end
    end

    always_ff @(posedge clk) begin
        addend <= addend_next;
        write_slot <= write_slot_next;
    end

    // The group select is registered once for each component's adder. Keep stops synthesis
    // from merging the copies back into one flop that drives all 96 bits of the select.
    for (genvar index = 0; index < 4; index++) begin : g_select
        (* keep *) always_ff @(posedge clk) begin
            add_stored[index] <= write_first_next ? 4'b0 : write_next;
        end
    end

    // stored word of the written group, zero on a slot's first update
    logic [3:0][95:0] group_word;
    logic [95:0]      stored;

    assign group_word = rd_data;

    always_comb begin
        stored = '0;
        for (int index = 0; index < 4; index++) begin
            for (int group = 0; group < 4; group++) begin
                stored[24 * index +: 24] = stored[24 * index +: 24]
                                         | (group_word[group][24 * index +: 24] & {24{add_stored[index][group]}});
            end
        end
    end

    // saturated sums, the same word offered to every group
    logic [3:0]  clipped;
    logic [95:0] sum_word;

    for (genvar index = 0; index < 4; index++) begin : g_component
        logic signed [SCALED_WIDTH+1:0] carried;
        logic signed [SCALED_WIDTH:0]   total;
        logic                           above;
        logic                           below;

        // add the rounding bit as the carry into the lowest bit
        assign carried = {(SCALED_WIDTH + 1)'($signed(addend[index][SCALED_WIDTH:1])), 1'b1}
                       + {(SCALED_WIDTH + 1)'($signed(stored[24 * index +: 24])), addend[index][0]};
        assign total = (SCALED_WIDTH + 1)'(carried >>> 1);
        assign above = !total[SCALED_WIDTH] && total[SCALED_WIDTH-1:COMPONENT_WIDTH-1] != '0;
        assign below = total[SCALED_WIDTH] && total[SCALED_WIDTH-1:COMPONENT_WIDTH-1] != '1;
        assign clipped[index] = above || below;
        assign sum_word[24 * index +: 24] = above ? 24'h7fffff : below ? 24'h800000 : total[COMPONENT_WIDTH-1:0];
    end

    assign wr_data = {4{sum_word}};

    // Clips are registered and counted a cycle later, which keeps the map update out of
    // the store's update loop. Each component's flag is registered beside its adder and the
    // OR is taken after the register, so neither the OR nor the route to the map is in the loop.
    logic [255:0] saturated;
    logic [3:0]   clipped_q;
    logic         written;
    logic         clip;
    logic [7:0]   clip_slot;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            written <= 1'b0;
        end else begin
            written <= wr_en != '0;
        end
    end

    always_ff @(posedge clk) begin
        clipped_q <= clipped;
        clip_slot <= write_slot;
    end

    assign clip = written && clipped_q != '0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            saturated <= '0;
            sat_slots <= '0;
        end else if (zone_start) begin
            saturated <= '0;
            sat_slots <= '0;
        end else if (clip && !saturated[clip_slot]) begin
            saturated[clip_slot] <= 1'b1;
            sat_slots <= sat_slots + 9'd1;
        end
    end

    // The next read of a group is registered no earlier than the edge that registers
    // its write, so a repeated slot always reads the updated word.
    for (genvar group = 0; group < 4; group++) begin : g_check
        assert property (@(posedge clk) !wr_en[group] || $past(rd_en[group], WRITE_STAGE - READ_STAGE));
        assert property (@(posedge clk) !rd_en[group] || !($past(rd_en[group], 1) || $past(rd_en[group], 2) || $past(rd_en[group], 3)));
    end
    assert property (@(posedge clk) (wr_en & (wr_en - 4'd1)) == '0);

endmodule
