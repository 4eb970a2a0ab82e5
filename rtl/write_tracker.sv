// ======================================================================
// write_tracker.sv
// Write responses, bitmaps, pass completion and fences
// ======================================================================

module write_tracker (
    input  logic              clk,
    input  logic              rst_n,

    // Command decoder
    input  logic [1:0]        slot_open,
    input  logic [1:0]        slot_ended,
    input  logic              older_slot,
    input  logic [1:0][3:0]   slot_surface_id,
    input  logic [1:0][63:0]  slot_fence_value,
    input  logic              tile_accept,
    input  logic              tile_accept_slot,
    output logic [1:0]        slot_free,
    output logic              sweep_done,

    // Store scheduler
    input  logic              end_pass_valid,
    input  logic              end_pass_slot,

    input  logic [63:0]       timestamp,

    // Write master
    output logic              pool_valid,
    output logic [5:0]        pool_id,
    input  logic              id_take,
    input  logic [15:0]       id_take_tag,
    input  logic              aw_issue,
    input  logic [5:0]        aw_issue_id,
    input  logic              aw_issue_last,
    input  logic              response_valid,
    input  logic [5:0]        response_id,
    output logic              pass_job_valid,
    output logic              pass_job_fence,
    output logic              pass_job_slot,
    output logic [5:0]        pass_job_id,
    input  logic              pass_job_take,
    input  logic              bitmap_read,
    input  logic [6:0]        bitmap_beat,
    output logic              bitmap_data_valid,
    output logic [255:0]      bitmap_data,
    output logic [255:0]      fence_record
);

    localparam int IDS = 64;

    typedef enum logic [2:0] {
        PASS_IDLE,
        PASS_TAKE_ID,
        PASS_BITMAP,
        PASS_BITMAP_WAIT,
        PASS_FENCE,
        PASS_FENCE_WAIT,
        PASS_CLEAR_WAIT
    } pass_state_t;

    pass_state_t pass_state;
    logic        pass_slot;
    logic [5:0]  pass_id;

    // Lowest set bit of a 64-bit mask, searched in groups of eight
    function automatic logic [2:0] first_of_eight(input logic [7:0] bits);
        logic [2:0] index;
        index = 3'd0;
        for (int bit_index = 7; bit_index >= 0; bit_index--) begin
            if (bits[bit_index]) begin
                index = 3'(bit_index);
            end
        end
        return index;
    endfunction

    function automatic logic [5:0] first_set(input logic [63:0] mask);
        logic [7:0] group_any;
        logic [2:0] group;
        for (int group_index = 0; group_index < 8; group_index++) begin
            group_any[group_index] = |mask[8*group_index +: 8];
        end
        group = first_of_eight(group_any);
        return {group, first_of_eight(mask[8*group +: 8])};
    endfunction

    // ==================================================================
    // Burst counts per ID
    // ==================================================================

    logic            issue_valid;
    logic [5:0]      issue_id;
    logic            issue_last;
    logic [IDS-1:0]  finishing;
    logic            retire;
    logic            done_valid;
    logic [5:0]      done_id;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
        end else begin
            issue_valid <= aw_issue;
        end
        issue_id   <= aw_issue_id;
        issue_last <= aw_issue_last;
    end

    // A response that meets an issue on its ID leaves the count unchanged,
    // and one on a zero count is dropped.
    for (genvar id = 0; id < IDS; id++) begin : g_count
        logic [3:0] burst_count;
        logic       last_issued;
        logic       increment;
        logic       decrement;

        assign increment      = issue_valid && issue_id == 6'(id);
        assign decrement      = response_valid && response_id == 6'(id) && burst_count != 4'd0;
        assign finishing[id]  = burst_count == 4'd1 && last_issued;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                burst_count <= 4'd0;
                last_issued <= 1'b0;
            end else begin
                if (increment && !decrement) begin
                    burst_count <= burst_count + 4'd1;
                end else if (decrement && !increment) begin
                    burst_count <= burst_count - 4'd1;
                end
                if (increment && issue_last) begin
                    last_issued <= 1'b1;
                end else if (decrement && burst_count == 4'd1) begin
                    last_issued <= 1'b0;
                end
            end
        end
    end

    // No burst issues on an ID after its last one, so an issue on the
    // same ID cannot meet a retiring response.
    assign retire = response_valid && finishing[response_id];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            done_valid <= 1'b0;
        end else begin
            done_valid <= retire;
        end
        done_id <= response_id;
    end

    // ==================================================================
    // Tags, response slot and ID pool
    // ==================================================================

    logic [15:0]    tag_table [IDS];
    logic           pass_take;
    logic           pass_release;
    logic           commit;
    logic [5:0]     commit_id;
    logic [IDS-1:0] id_free;
    logic [IDS-1:0] id_free_next;
    logic           pool_register_valid;

    // Kept for stepping B0, which sets a per-slot error flag from it
    // verilator lint_off UNUSEDSIGNAL
    (* keep *) logic response_slot;
    // verilator lint_on UNUSEDSIGNAL

    always_ff @(posedge clk) begin
        if (id_take) begin
            tag_table[pool_id] <= id_take_tag;
        end else if (pass_take) begin
            tag_table[pool_id] <= {pass_slot, 15'd0};
        end
        response_slot <= tag_table[response_id][15];
    end

    always_comb begin
        id_free_next = id_free;
        if (id_take || pass_take) begin
            id_free_next[pool_id] = 1'b0;
        end
        if (commit) begin
            id_free_next[commit_id] = 1'b1;
        end
        if (pass_release) begin
            id_free_next[pass_id] = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            id_free             <= '1;
            pool_register_valid <= 1'b1;
            pool_id             <= 6'd0;
        end else begin
            id_free             <= id_free_next;
            pool_register_valid <= |id_free_next;
            pool_id             <= first_set(id_free_next);
        end
    end

    // The pass-end sequence takes its ID while the master is held off
    assign pool_valid = pool_register_valid && pass_state != PASS_TAKE_ID;
    assign pass_take  = pass_state == PASS_TAKE_ID && pool_register_valid;

    // ==================================================================
    // Retirement and bitmap update
    // ==================================================================

    logic       pass_event;
    logic       pass_done;
    logic       retire_head_valid;
    logic [5:0] retire_head_id;
    logic       retire_pop;

    // The pass steps on the retiring response itself, a cycle ahead of
    // done_valid, so that the fence's W beat leaves within 6 cycles of the
    // bitmap's last response.
    assign pass_event = retire && response_id == pass_id
                        && (pass_state == PASS_BITMAP_WAIT || pass_state == PASS_FENCE_WAIT);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pass_done <= 1'b0;
        end else begin
            pass_done <= pass_event;
        end
    end

    retire_queue #(
        .INDEX_BITS (6),
        .WIDTH      (6)
    ) retirements (
        .clk        (clk),
        .rst_n      (rst_n),
        .push       (done_valid && !pass_done),
        .push_id    (done_id),
        .pop        (retire_pop),
        .head_valid (retire_head_valid),
        .head_id    (retire_head_id)
    );

    // Stages: lookup of the tag, candidate waiting for the port, read
    // issued, then merge and write two cycles after the read.
    logic        lookup_valid;
    logic [5:0]  lookup_id;
    logic        candidate_valid;
    logic [5:0]  candidate_id;
    logic [15:0] candidate_tag;
    logic        reading_valid;
    logic [5:0]  reading_id;
    logic [15:0] reading_tag;
    logic        merging_valid;
    logic [5:0]  merging_id;
    logic [15:0] merging_tag;
    logic        candidate_issue;
    logic        lookup_move;
    logic        last_write_valid;
    logic [15:0] last_write_tag;

    // A read cannot share the cycle of the write two stages on
    assign candidate_issue = candidate_valid && !merging_valid;
    assign lookup_move     = lookup_valid && (!candidate_valid || candidate_issue);
    assign retire_pop      = retire_head_valid && (!lookup_valid || lookup_move);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lookup_valid     <= 1'b0;
            candidate_valid  <= 1'b0;
            reading_valid    <= 1'b0;
            merging_valid    <= 1'b0;
            last_write_valid <= 1'b0;
        end else begin
            if (retire_pop) begin
                lookup_valid <= 1'b1;
            end else if (lookup_move) begin
                lookup_valid <= 1'b0;
            end
            if (lookup_move) begin
                candidate_valid <= 1'b1;
            end else if (candidate_issue) begin
                candidate_valid <= 1'b0;
            end
            reading_valid    <= candidate_issue;
            merging_valid    <= reading_valid;
            last_write_valid <= merging_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (retire_pop) begin
            lookup_id <= retire_head_id;
        end
        if (lookup_move) begin
            candidate_id  <= lookup_id;
            candidate_tag <= tag_table[lookup_id];
        end
        reading_id     <= candidate_id;
        reading_tag    <= candidate_tag;
        merging_id     <= reading_id;
        merging_tag    <= reading_tag;
        last_write_tag <= merging_tag;
    end

    assign commit    = merging_valid;
    assign commit_id = merging_id;

    // The write of the cycle before reached the macro after this update
    // read its row, so only that tile's bit can be missing.
    logic [1:0][127:0] bitmap_rdata;
    logic [127:0]      merged_row;
    logic              forward;

    assign forward    = last_write_valid && last_write_tag[15:7] == merging_tag[15:7];
    assign merged_row = bitmap_rdata[merging_tag[15]]
                        | (128'd1 << merging_tag[6:0])
                        | (forward ? 128'd1 << last_write_tag[6:0] : 128'd0);

    // ==================================================================
    // Pass counts
    // ==================================================================

    logic [1:0][10:0] tile_count;
    logic [1:0][3:0]  end_count;
    logic             pass_complete;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tile_count <= '0;
            end_count  <= '0;
        end else begin
            for (int slot = 0; slot < 2; slot++) begin
                tile_count[slot] <= tile_count[slot]
                                    + 11'(tile_accept && tile_accept_slot == 1'(slot))
                                    - 11'(commit && merging_tag[15] == 1'(slot));
                if (pass_release && pass_slot == 1'(slot)) begin
                    end_count[slot] <= 4'd0;
                end else if (end_pass_valid && end_pass_slot == 1'(slot)) begin
                    end_count[slot] <= end_count[slot] + 4'd1;
                end
            end
        end
    end

    assign pass_complete = sweep_done && slot_open[older_slot] && slot_ended[older_slot]
                           && end_count[older_slot] == 4'd8 && tile_count[older_slot] == 11'd0;

    // ==================================================================
    // Pass end
    // ==================================================================

    logic readout_done;
    logic clearing;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pass_state <= PASS_IDLE;
            slot_free  <= 2'b00;
        end else begin
            slot_free <= 2'b00;
            case (pass_state)
                PASS_IDLE: begin
                    if (pass_complete) begin
                        pass_state <= PASS_TAKE_ID;
                    end
                end
                PASS_TAKE_ID: begin
                    if (pass_take) begin
                        pass_state <= PASS_BITMAP;
                    end
                end
                PASS_BITMAP: begin
                    if (pass_job_take) begin
                        pass_state <= PASS_BITMAP_WAIT;
                    end
                end
                PASS_BITMAP_WAIT: begin
                    if (pass_event) begin
                        pass_state <= PASS_FENCE;
                    end
                end
                PASS_FENCE: begin
                    if (pass_job_take) begin
                        pass_state <= PASS_FENCE_WAIT;
                    end
                end
                PASS_FENCE_WAIT: begin
                    if (pass_event) begin
                        pass_state <= PASS_CLEAR_WAIT;
                    end
                end
                default: begin
                    if (pass_release) begin
                        pass_state           <= PASS_IDLE;
                        slot_free[pass_slot] <= 1'b1;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (pass_state == PASS_IDLE) begin
            pass_slot <= older_slot;
        end
        if (pass_take) begin
            pass_id <= pool_id;
        end
    end

    assign pass_release   = pass_state == PASS_CLEAR_WAIT && readout_done && !clearing;
    assign pass_job_valid = pass_state == PASS_BITMAP || pass_state == PASS_FENCE;
    assign pass_job_fence = pass_state == PASS_FENCE;
    assign pass_job_slot  = pass_slot;
    assign pass_job_id    = pass_id;

    // Stepping B0 drives this from a spare flop per pass slot
    logic pass_error;

    assign pass_error   = 1'b0;
    assign fence_record = {64'd0, 31'd0, pass_error, 28'd0, slot_surface_id[pass_slot],
                           timestamp, slot_fence_value[pass_slot]};

    // ==================================================================
    // Read-out, clear and sweep
    // ==================================================================

    logic [3:0]   readout_stage;
    logic [6:0]   readout_beat;
    logic [127:0] readout_low;
    logic [7:0]   clear_row;
    logic [7:0]   sweep_row;

    // Beat j is rows 2j and 2j+1, read on the two cycles after the request
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            readout_stage <= '0;
            readout_done  <= 1'b0;
            clearing      <= 1'b0;
            clear_row     <= 8'd0;
            sweep_done    <= 1'b0;
            sweep_row     <= 8'd0;
        end else begin
            readout_stage <= {readout_stage[2:0], bitmap_read};
            if (pass_state == PASS_IDLE) begin
                readout_done <= 1'b0;
            end else if (readout_stage[1] && readout_beat == 7'd127) begin
                readout_done <= 1'b1;
                clearing     <= 1'b1;
            end
            if (clearing) begin
                clear_row <= clear_row + 8'd1;
                if (clear_row == 8'd255) begin
                    clearing <= 1'b0;
                end
            end
            if (!sweep_done) begin
                sweep_row <= sweep_row + 8'd1;
                if (sweep_row == 8'd255) begin
                    sweep_done <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (bitmap_read) begin
            readout_beat <= bitmap_beat;
        end
        if (readout_stage[2]) begin
            readout_low <= bitmap_rdata[pass_slot];
        end
    end

    assign bitmap_data_valid = readout_stage[3];
    assign bitmap_data       = {bitmap_rdata[pass_slot], readout_low};

    // ==================================================================
    // Bitmap macros
    // ==================================================================

    for (genvar slot = 0; slot < 2; slot++) begin : g_bitmap
        logic         enable;
        logic         write;
        logic [7:0]   address;
        logic [127:0] write_data;
        logic         own_pass;

        assign own_pass = pass_slot == 1'(slot) && pass_state != PASS_IDLE;

        always_comb begin
            enable     = 1'b1;
            write      = 1'b1;
            address    = sweep_row;
            write_data = '0;
            if (!sweep_done) begin
                address = sweep_row;
            end else if (own_pass && readout_stage[0]) begin
                write   = 1'b0;
                address = {readout_beat, 1'b0};
            end else if (own_pass && readout_stage[1]) begin
                write   = 1'b0;
                address = {readout_beat, 1'b1};
            end else if (own_pass && clearing) begin
                address = clear_row;
            end else if (merging_valid && merging_tag[15] == 1'(slot)) begin
                address    = merging_tag[14:7];
                write_data = merged_row;
            end else if (candidate_issue && candidate_tag[15] == 1'(slot)) begin
                write   = 1'b0;
                address = candidate_tag[14:7];
            end else begin
                enable  = 1'b0;
                write   = 1'b0;
            end
        end

        sram_256x128 bitmap (
            .clk   (clk),
            .ce    (enable),
            .we    (write),
            .addr  (address),
            .wdata (write_data),
            .rdata (bitmap_rdata[slot])
        );
    end

endmodule
