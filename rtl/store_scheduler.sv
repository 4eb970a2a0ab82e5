// ======================================================================
// store_scheduler.sv
// Tile-list arbitration and crossbar requests
// ======================================================================

module store_scheduler (
    input  logic             clk,
    input  logic             rst_n,

    input  logic [7:0]       head_valid,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [7:0][27:0] head_entry,
    // verilator lint_on UNUSEDSIGNAL
    output logic [7:0]       head_pop,

    input  logic [1:0]       issue_enable,
    input  logic             older_slot,

    input  logic [3:0]       staging_free,
    output logic             staging_reserve,

    output logic             xb_req_valid,
    input  logic             xb_req_ready,
    output logic [2:0]       xb_req_core,
    output logic [6:0]       xb_req_tile_x,
    output logic [7:0]       xb_req_tile_y,

    output logic             read_tag_valid,
    output logic [15:0]      read_tag,
    input  logic             read_tag_pop,

    output logic             end_pass_valid,
    output logic             end_pass_slot
);

    // Stepping B0 raises this to 2 with spare gates on the compare
    localparam logic [3:0] ISSUE_MIN_FREE = 4'd1;

    localparam int TAG_DEPTH = 16;

    // ------------------------------------------------------------------
    // Head classification
    // ------------------------------------------------------------------

    logic [27:0] entry [8];
    logic [7:0]  head_end;
    logic [7:0]  head_slot;
    logic [7:0]  request;
    logic [7:0]  older_request;
    logic [7:0]  candidate;

    for (genvar c = 0; c < 8; c++) begin : g_entry
        assign entry[c] = head_entry[c];
    end

    // Requests are gated by issue enable before arbitration, so that a core
    // whose head may not issue does not hold up another core.
    always_comb begin
        for (int c = 0; c < 8; c++) begin
            head_end[c]      = head_valid[c] & entry[c][17];
            head_slot[c]     = entry[c][16];
            request[c]       = head_valid[c] & ~entry[c][17] & issue_enable[head_slot[c]];
            older_request[c] = request[c] & (head_slot[c] == older_slot);
        end
    end

    assign candidate = (|older_request) ? older_request : request;

    // ------------------------------------------------------------------
    // Round-robin pick
    // ------------------------------------------------------------------

    logic [2:0] last_core;
    logic [7:0] after_last;
    logic [7:0] candidate_after;
    logic [7:0] pick_pool;
    logic [7:0] pick;

    assign after_last      = ~((8'd2 << last_core) - 8'd1);
    assign candidate_after = candidate & after_last;
    assign pick_pool       = (|candidate_after) ? candidate_after : candidate;
    assign pick            = pick_pool & (~pick_pool + 8'd1);

    // ------------------------------------------------------------------
    // Grant
    // ------------------------------------------------------------------

    logic        any_end;
    logic [7:0]  end_pick;
    logic        out_room;
    logic        tag_room;
    logic        can_issue;
    logic [7:0]  tile_grant;
    logic        grant;
    logic [2:0]  grant_core;
    logic [27:0] grant_entry;

    // End markers leave first, one a cycle, ahead of any tile
    assign any_end  = |head_end;
    assign end_pick = head_end & (~head_end + 8'd1);

    assign can_issue  = (staging_free >= ISSUE_MIN_FREE) & out_room & tag_room;
    assign tile_grant = (any_end || !can_issue) ? 8'd0 : pick;
    assign grant      = |tile_grant;
    assign head_pop   = any_end ? end_pick : tile_grant;

    assign staging_reserve = grant;

    always_comb begin
        grant_core  = '0;
        grant_entry = '0;
        for (int c = 0; c < 8; c++) begin
            grant_core  = grant_core | ({3{head_pop[c]}} & 3'(c));
            grant_entry = grant_entry | ({28{head_pop[c]}} & entry[c]);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            last_core      <= '0;
            end_pass_valid <= 1'b0;
            end_pass_slot  <= 1'b0;
        end else begin
            if (grant) begin
                last_core <= grant_core;
            end
            end_pass_valid <= any_end;
            end_pass_slot  <= grant_entry[16];
        end
    end

    // ------------------------------------------------------------------
    // Crossbar request queue
    // ------------------------------------------------------------------

    // The pins come from the first entry. xb_req_ready moves the queue
    // directly, with no register in between, so a request can leave
    // every cycle.
    logic        first_valid;
    logic [17:0] first_request;
    logic        second_valid;
    logic [17:0] second_request;
    logic [17:0] new_request;
    logic        advance;

    assign new_request = {grant_core, grant_entry[6:0], grant_entry[15:8]};
    assign advance     = first_valid & xb_req_ready;
    assign out_room    = ~second_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            first_valid  <= 1'b0;
            second_valid <= 1'b0;
        end else if (advance) begin
            first_valid  <= second_valid | grant;
            second_valid <= second_valid & grant;
        end else begin
            first_valid  <= first_valid | grant;
            second_valid <= second_valid | (first_valid & grant);
        end
    end

    always_ff @(posedge clk) begin
        if (advance && second_valid) begin
            first_request <= second_request;
        end else if ((advance || !first_valid) && grant) begin
            first_request <= new_request;
        end
    end

    always_ff @(posedge clk) begin
        if (grant && ((advance && second_valid) || (!advance && first_valid))) begin
            second_request <= new_request;
        end
    end

    assign xb_req_valid  = first_valid;
    assign xb_req_core   = first_request[17:15];
    assign xb_req_tile_x = first_request[14:8];
    assign xb_req_tile_y = first_request[7:0];

    // ------------------------------------------------------------------
    // Read-tag queue
    // ------------------------------------------------------------------

    // Sixteen entries cover the fourteen staging slots, each request
    // holding one until its data arrives. A tag is written a cycle after
    // its grant to keep the late grant off 256 enables.
    logic [15:0] tag_store [TAG_DEPTH];
    logic [3:0]  tag_write_pointer;
    logic [3:0]  tag_read_pointer;
    logic [4:0]  tag_count;
    logic        tag_pop;
    logic        tag_push;
    logic [15:0] tag_push_data;

    assign tag_room = (tag_count < 5'(TAG_DEPTH - 1));
    assign tag_pop  = read_tag_pop & read_tag_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tag_push <= 1'b0;
        end else begin
            tag_push <= grant;
        end
    end

    // Tag: slot, tile y, tile x
    always_ff @(posedge clk) begin
        if (grant) begin
            tag_push_data <= {grant_entry[16], grant_entry[15:8], grant_entry[6:0]};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tag_write_pointer <= '0;
            tag_read_pointer  <= '0;
            tag_count         <= '0;
        end else begin
            if (tag_push) begin
                tag_write_pointer <= tag_write_pointer + 4'd1;
            end
            if (tag_pop) begin
                tag_read_pointer <= tag_read_pointer + 4'd1;
            end
            tag_count <= tag_count + {4'd0, tag_push} - {4'd0, tag_pop};
        end
    end

    always_ff @(posedge clk) begin
        if (tag_push) begin
            tag_store[tag_write_pointer] <= tag_push_data;
        end
    end

    assign read_tag_valid = (tag_count != '0);
    assign read_tag       = tag_store[tag_read_pointer];

endmodule
