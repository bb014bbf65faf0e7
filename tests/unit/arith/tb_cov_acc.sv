// Covariance accumulator unit test
module tb_cov_acc;
    import bfw_pkg::*;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic zone_start = 1'b0;
    logic [3:0] zone_acc_shift = '0;
    logic busy;
    logic vec_valid = 1'b0;
    logic vec_ready;
    logic [7:0] vec_slot = '0;
    logic [127:0] vec_h = '0;
    logic [3:0] rd_en;
    logic [3:0][7:0] rd_addr;
    logic [11:0][31:0] rd_data;
    logic [3:0] wr_en;
    logic [3:0][7:0] wr_addr;
    logic [3:0][95:0] wr_data;
    logic [255:0] touched;
    logic [8:0] sat_slots;
    logic [LANES-1:0][15:0] mac_a_re;
    logic [LANES-1:0][15:0] mac_a_im;
    logic [LANES-1:0][15:0] mac_b_re;
    logic [LANES-1:0][15:0] mac_b_im;
    logic [LANES-1:0] mac_conj;
    logic [LANES-1:0] mac_first;
    logic [LANES-1:0][SUM_WIDTH-1:0] mac_sum_re;
    logic [LANES-1:0][SUM_WIDTH-1:0] mac_sum_im;

    cov_acc dut (.*);

    mac_array u_array (
        .clk       (clk),
        .select    (1'b0),
        .acc_a_re  (mac_a_re),
        .acc_a_im  (mac_a_im),
        .acc_b_re  (mac_b_re),
        .acc_b_im  (mac_b_im),
        .acc_conj  (mac_conj),
        .acc_first (mac_first),
        .pi_a_re   ('0),
        .pi_a_im   ('0),
        .pi_b_re   ('0),
        .pi_b_im   ('0),
        .pi_conj   ('0),
        .pi_first  ('0),
        .sum_re    (mac_sum_re),
        .sum_im    (mac_sum_im)
    );

    store_model u_store (
        .clk         (clk),
        .acc_rd_en   (rd_en),
        .acc_rd_addr (rd_addr),
        .acc_wr_en   (wr_en),
        .acc_wr_addr (wr_addr),
        .acc_wr_data (wr_data),
        .ld_rd_en    (1'b0),
        .ld_rd_addr  (8'd0),
        .rd_data     (rd_data)
    );

    always #5 clk = !clk;

    int errors = 0;
    int cycle = 0;
    int accepted = 0;
    int first_accept = -1;
    int last_accept = -1;
    int full_rate = 0;
    int file;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (vec_valid && vec_ready) begin
            if (last_accept >= 0 && cycle - last_accept < VECTOR_CYCLES) begin
                $display("tb_cov_acc: vectors accepted %0d cycles apart", cycle - last_accept);
                errors++;
            end
            if (last_accept >= 0 && cycle - last_accept == VECTOR_CYCLES) full_rate++;
            last_accept <= cycle;
            accepted <= accepted + 1;
        end
    end

    // no write request once busy has fallen
    always @(posedge clk) begin
        if (rst_n && !busy && wr_en != '0) begin
            $display("tb_cov_acc: write request while not busy");
            errors++;
        end
    end

    // Reference of the accumulator, one group write at a time. The zone maps are
    // compared at every edge, so a clip counted a cycle early or late, or against the
    // wrong slot, is reported where it happens.
    typedef struct packed {
        logic [7:0]  slot;
        logic [1:0]  group;
        logic [95:0] word;
        logic        clip;
    } group_write_t;

    int model_component[256][16];
    logic [255:0] model_touched = '0;
    logic [255:0] model_saturated = '0;
    logic [8:0] model_sat_slots = '0;
    logic [3:0] model_shift = '0;
    group_write_t expected_writes[$];
    group_write_t last_write;
    logic last_valid = 1'b0;
    int group_writes = 0;
    int clipped_writes = 0;
    int map_errors = 0;
    bit maps_differed = 1'b0;

    function automatic longint round_shift(longint value, int amount);
        return (amount == 0) ? value : (value + (longint'(1) <<< (amount - 1))) >>> amount;
    endfunction

    // product results of a vector in component order
    function automatic void vector_products(logic [127:0] h, output longint product[16]);
        longint re[4];
        longint im[4];
        int pair;
        for (int k = 0; k < 4; k++) begin
            re[k] = longint'($signed(h[32 * k +: 16]));
            im[k] = longint'($signed(h[32 * k + 16 +: 16]));
        end
        for (int k = 0; k < 4; k++) product[k] = re[k] * re[k] + im[k] * im[k];
        pair = 0;
        for (int j = 0; j < 4; j++) begin
            for (int k = j + 1; k < 4; k++) begin
                product[4 + 2 * pair] = re[j] * re[k] + im[j] * im[k];
                product[5 + 2 * pair] = im[j] * re[k] - re[j] * im[k];
                pair++;
            end
        end
    endfunction

    // update a slot's entry and queue its four group writes
    function automatic void model_vector(int slot, logic [127:0] h, bit first);
        longint product[16];
        longint total;
        longint value;
        group_write_t entry[4];
        vector_products(h, product);
        for (int group = 0; group < 4; group++) begin
            entry[group].slot = 8'(slot);
            entry[group].group = 2'(group);
            entry[group].word = '0;
            entry[group].clip = 1'b0;
        end
        for (int c = 0; c < 16; c++) begin
            total = round_shift(product[c], int'(model_shift)) + (first ? 0 : longint'(model_component[slot][c]));
            value = (total > 64'sd8388607) ? 64'sd8388607 : (total < -64'sd8388608) ? -64'sd8388608 : total;
            if (value != total) entry[c / 4].clip = 1'b1;
            model_component[slot][c] = int'(value);
            entry[c / 4].word[24 * (c % 4) +: 24] = value[23:0];
        end
        for (int group = 0; group < 4; group++) expected_writes.push_back(entry[group]);
    endfunction

    always @(posedge clk) begin
        group_write_t observed;
        int group;
        bit maps_differ;

        // reset abandons the vectors in flight
        if (!rst_n) begin
            model_touched = '0;
            model_saturated = '0;
            model_sat_slots = '0;
            expected_writes.delete();
            last_valid = 1'b0;
        end

        // zone maps as they stand before this edge, reported where they start to differ
        maps_differ = sat_slots != model_sat_slots || dut.saturated != model_saturated || touched != model_touched;
        if (maps_differ && !maps_differed) begin
            if (map_errors < 10) begin
                $display("tb_cov_acc: cycle %0d sat_slots %0d want %0d, saturation map %s, touched %s", cycle,
                         sat_slots, model_sat_slots, dut.saturated == model_saturated ? "matches" : "differs",
                         touched == model_touched ? "matches" : "differs");
                for (int s = 0; s < 256; s++) begin
                    if (dut.saturated[s] != model_saturated[s]) begin
                        $display("  slot %0d saturated %b want %b", s, dut.saturated[s], model_saturated[s]);
                    end
                end
            end
            map_errors++;
            errors++;
        end
        maps_differed = maps_differ;

        // map update of this edge, from the clip of the write registered at the last edge
        if (rst_n && zone_start) begin
            model_saturated = '0;
            model_sat_slots = '0;
        end else if (rst_n && last_valid && last_write.clip && !model_saturated[last_write.slot]) begin
            model_saturated[last_write.slot] = 1'b1;
            model_sat_slots = model_sat_slots + 9'd1;
        end

        // group write of this cycle against the queue
        last_valid = 1'b0;
        if (rst_n && wr_en != '0) begin
            group = 0;
            for (int g = 0; g < 4; g++) if (wr_en[g]) group = g;
            if (expected_writes.size() == 0) begin
                $display("tb_cov_acc: cycle %0d unexpected write of group %0d", cycle, group);
                errors++;
            end else begin
                observed = expected_writes.pop_front();
                group_writes++;
                if (observed.clip) clipped_writes++;
                if (wr_en != 4'(1 << observed.group) || wr_addr[group] != observed.slot || wr_data[group] != observed.word) begin
                    if (errors < 10) begin
                        $display("tb_cov_acc: cycle %0d write of group %0d slot %0d, want group %0d slot %0d\n  got  %h\n  want %h",
                                 cycle, group, wr_addr[group], observed.group, observed.slot, wr_data[group], observed.word);
                    end
                    errors++;
                end
                last_write = observed;
                last_valid = 1'b1;
            end
        end

        // vector accepted at this edge
        if (rst_n && zone_start) begin
            model_touched = '0;
            model_shift = zone_acc_shift;
        end
        if (rst_n && vec_valid && vec_ready) begin
            model_vector(int'(vec_slot), vec_h, zone_start || !model_touched[vec_slot]);
            model_touched[vec_slot] = 1'b1;
        end
    end

    // drive one vector after a gap of whole cycles
    task automatic send(int slot, int gap, logic [127:0] h, bit start);
        repeat (gap) @(negedge clk);
        vec_valid = 1'b1;
        vec_slot = 8'(slot);
        vec_h = h;
        zone_start = start;
        @(posedge clk);
        while (!vec_ready) @(posedge clk);
        @(negedge clk);
        zone_start = 1'b0;
        vec_valid = 1'b0;
        vec_h = 'x;
    endtask

    // directed vectors, I low and Q high in each antenna field
    localparam logic [127:0] GROUP0_CLIP = {96'd0, 16'h8000, 16'h8000};
    localparam logic [127:0] EVERY_CLIP = {4{16'h8000, 16'h8000}};
    localparam logic [127:0] NO_CLIP = {32'd0, 16'd20, 16'hfed4, 32'd0, 16'hffce, 16'd100};
    localparam logic [127:0] NEGATIVE_CLIP = {64'd0, 16'd0, 16'h7fff, 16'd0, 16'h8000};

    task automatic drain();
        while (busy) @(negedge clk);
        repeat (3) @(negedge clk);
    endtask

    initial begin
        string folder;
        int zones;
        int shift;
        int count;
        int slot;
        int gap;
        logic [127:0] h;
        int sat_count;
        logic [255:0] touched_map;
        logic [383:0] entry;
        logic [383:0] stored;

        if (!$value$plusargs("vectors=%s", folder)) $fatal(1, "no +vectors folder");
        file = $fopen({folder, "/cov.txt"}, "r");
        if (file == 0) $fatal(1, "cannot open cov.txt");
        void'($fscanf(file, "%d", zones));

        // stale store contents
        for (int m = 0; m < 12; m++) begin
            for (int a = 0; a < 256; a++) u_store.memory[m][a] = 32'(m * 7919 + a * 104729) ^ 32'h5a5a_a5a5;
        end

        repeat (3) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        for (int z = 0; z < zones; z++) begin
            void'($fscanf(file, "%d %d", shift, count));
            $display("tb_cov_acc: zone %0d, shift %0d, %0d vectors", z, shift, count);
            zone_acc_shift = 4'(shift);
            for (int n = 0; n < count; n++) begin
                void'($fscanf(file, "%d %d %h", slot, gap, h));
                send(slot, n == 0 ? 0 : gap, h, n == 0);
            end

            // drain, then compare the zone maps and the store
            drain();
            void'($fscanf(file, "%d %h", sat_count, touched_map));
            if (sat_slots != 9'(sat_count) || touched != touched_map) begin
                $display("tb_cov_acc: zone %0d sat_slots %0d want %0d, touched %s", z, sat_slots, sat_count,
                         touched == touched_map ? "matches" : "differs");
                errors++;
            end
            forever begin
                void'($fscanf(file, "%d %h", slot, entry));
                if (slot < 0) break;
                for (int m = 0; m < 12; m++) stored[32 * m +: 32] = u_store.memory[m][slot];
                if (stored != entry) begin
                    if (errors < 10) $display("tb_cov_acc: zone %0d slot %0d\n  got  %h\n  want %h", z, slot, stored, entry);
                    errors++;
                end
            end
        end

        // A saturating write to one slot is followed at once by a write to another that
        // does not saturate, and the other way round. Only group 0 clips in most of them,
        // so a clip paired with a neighbouring write's slot marks the wrong slot.
        $display("tb_cov_acc: clip pairing, shift 0");
        send(20, 0, GROUP0_CLIP, 1'b1);
        send(21, 0, NO_CLIP, 1'b0);
        send(22, 0, NO_CLIP, 1'b0);
        send(23, 0, GROUP0_CLIP, 1'b0);
        send(24, 0, EVERY_CLIP, 1'b0);
        send(25, 0, NO_CLIP, 1'b0);
        send(20, 0, NO_CLIP, 1'b0);
        send(21, 0, GROUP0_CLIP, 1'b0);
        send(0, 0, NO_CLIP, 1'b0);
        for (int gap = 1; gap <= 3; gap++) begin
            send(30 + gap, 0, GROUP0_CLIP, 1'b0);
            send(40 + gap, gap, NO_CLIP, 1'b0);
            send(40 + gap, 0, GROUP0_CLIP, 1'b0);
        end
        drain();

        // clips that build up over several updates of a slot
        $display("tb_cov_acc: clip pairing, shift 9");
        zone_acc_shift = 4'd9;
        send(50, 0, GROUP0_CLIP, 1'b1);
        send(51, 0, NO_CLIP, 1'b0);
        send(50, 0, GROUP0_CLIP, 1'b0);
        for (int n = 0; n < 6; n++) begin
            send(52, 0, NEGATIVE_CLIP, 1'b0);
            send(53, 0, NO_CLIP, 1'b0);
        end
        drain();

        // Reset while a clip waits for the map, for the specification's minimum of 8 cycles,
        // then accept a vector in the first cycle after it.
        $display("tb_cov_acc: reset during a clipped write");
        zone_acc_shift = 4'd0;
        send(60, 0, EVERY_CLIP, 1'b1);
        send(61, 0, NO_CLIP, 1'b0);
        while (wr_en == '0) @(negedge clk);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (8) @(negedge clk);
        rst_n = 1'b1;
        send(62, 0, GROUP0_CLIP, 1'b1);
        send(60, 0, NO_CLIP, 1'b0);
        drain();

        if (expected_writes.size() != 0) begin
            $display("tb_cov_acc: %0d group writes never issued", expected_writes.size());
            errors++;
        end
        if (clipped_writes == 0) begin
            $display("tb_cov_acc: no write clipped");
            errors++;
        end
        $display("tb_cov_acc: %0d group writes checked, %0d clipped, %0d zone map mismatches", group_writes,
                 clipped_writes, map_errors);
        if (u_store.collisions != 0) begin
            $display("tb_cov_acc: %0d reads met a write of the same word", u_store.collisions);
            errors++;
        end
        $display("tb_cov_acc: %0d vectors, %0d at full rate, %0d store collisions", accepted, full_rate, u_store.collisions);
        if (errors == 0) $display("tb_cov_acc: PASS");
        else $display("tb_cov_acc: FAIL %0d mismatches", errors);
        $finish;
    end

endmodule
