// ======================================================================
// ingress_buffer.sv
// Crossbar port register, skid queue and lane groups
// ======================================================================

module ingress_buffer #(
    parameter int LANES      = 8,
    parameter int CREDITS    = 12,
    parameter int COUNT_BITS = 4
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,

    input  logic                  xb_rsp_valid,
    input  logic [1023:0]         xb_rsp_data,
    input  logic                  xb_rsp_last,
    output logic                  xb_rsp_ready,
    output logic                  tile_start,

    input  logic [COUNT_BITS-1:0] queue_count,
    input  logic                  packer_partial,
    input  logic                  descriptor_push,
    input  logic                  pair_done,

    output logic [LANES*128-1:0]  group_samples,
    output logic                  lane_valid,
    output logic                  lane_first,
    output logic                  lane_last
);

    localparam int GROUPS = 8 / LANES;
    localparam int DEPTH  = 3;

    // ==================================================================
    // Port register
    // ==================================================================

    logic          ready;
    logic          port_valid;
    logic          port_first;
    logic          port_last;
    logic [1023:0] port_data;

    always_ff @(posedge clk) begin
        port_data <= xb_rsp_data;
        port_last <= xb_rsp_last;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
            port_first <= 1'b1;
        end else begin
            port_valid <= xb_rsp_valid & ready;
            if (port_valid) begin
                port_first <= port_last;
            end
        end
    end

    // rst_n falls asynchronously, so ready is gated by it directly to
    // keep a beat from being taken at the first edge of a reset.
    assign xb_rsp_ready = ready & rst_n;
    assign tile_start   = port_valid & port_first;

    // ==================================================================
    // Skid queue
    // ==================================================================

    logic [1:0]    write_index;
    logic [1:0]    read_index;
    logic [1:0]    count;
    logic [2:0]    count_next;
    logic [1023:0] entry_data  [DEPTH];
    logic          entry_first [DEPTH];
    logic          entry_last  [DEPTH];

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
        logic          entry_clk;
        logic [1023:0] data;
        logic          first;
        logic          last;

        clock_gate gate (
            .clk         (clk),
            .enable      (port_valid && write_index == 2'(entry)),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            data  <= port_data;
            first <= port_first;
            last  <= port_last;
        end

        assign entry_data[entry]  = data;
        assign entry_first[entry] = first;
        assign entry_last[entry]  = last;
    end

    logic [1023:0] head_data;
    logic          head_first;
    logic          head_last;

    assign head_data  = entry_data[read_index];
    assign head_first = entry_first[read_index];
    assign head_last  = entry_last[read_index];

    // ==================================================================
    // Lane groups
    // ==================================================================

    logic first_group;
    logic last_group;
    logic lane_issue;

    if (GROUPS == 1) begin : g_whole_beat
        assign first_group   = 1'b1;
        assign last_group    = 1'b1;
        assign group_samples = head_data;
    end else begin : g_half_beat
        logic upper_half;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                upper_half <= 1'b0;
            end else if (lane_issue) begin
                upper_half <= ~upper_half;
            end
        end

        assign first_group   = ~upper_half;
        assign last_group    = upper_half;
        assign group_samples = upper_half ? head_data[1023:512] : head_data[511:0];
    end

    // ==================================================================
    // Write credits
    // ==================================================================

    // A beat holds one credit from its first group until a pair leaves
    // the packer's ring stage, at the edge where that pair's beats enter
    // the write queue (a block is two beats and two pairs). A fixed delay
    // from the pop is not used because it returns a credit early when the
    // ingress stalls between the two beats of a block, and the write queue
    // then overflows. The first beat of a tile holds one more credit for
    // the descriptor. Every term is registered, so the issue decision
    // drives only the valid flags and the queue pointers.
    logic [4:0] inflight;
    logic [1:0] open_tiles;
    logic [5:0] credits_used;
    logic [1:0] credits_needed;
    logic       room;
    logic       take;
    logic       take_tile;
    logic       pop;

    assign credits_used   = 6'(queue_count) + 6'(inflight) + 6'(open_tiles) + 6'(packer_partial);
    assign credits_needed = first_group ? 2'd1 + 2'(head_first) : 2'd0;
    assign room           = credits_used + 6'(credits_needed) <= 6'(CREDITS);
    assign lane_issue     = count != 2'd0 && room;
    assign take           = lane_issue & first_group;
    assign take_tile      = take & head_first;
    assign pop            = lane_issue & last_group;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            inflight   <= '0;
            open_tiles <= '0;
        end else begin
            inflight   <= inflight + 5'(take) - 5'(pair_done);
            open_tiles <= open_tiles + 2'(take_tile) - 2'(descriptor_push);
        end
    end

    // ==================================================================
    // Queue pointers and ready
    // ==================================================================

    // Ready is set only when the queue can hold the beat in the port
    // register, the beat in flight and one more.
    assign count_next = 3'(count) + 3'(port_valid) - 3'(pop);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_index <= '0;
            read_index  <= '0;
            count       <= '0;
            ready       <= 1'b0;
        end else begin
            if (port_valid) begin
                write_index <= write_index == 2'(DEPTH - 1) ? 2'd0 : write_index + 2'd1;
            end
            if (pop) begin
                read_index <= read_index == 2'(DEPTH - 1) ? 2'd0 : read_index + 2'd1;
            end
            count <= count_next[1:0];
            ready <= count_next + 3'(ready) <= 3'(DEPTH - 1);
        end
    end

    // ==================================================================
    // Lane valid flags
    // ==================================================================

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lane_valid <= 1'b0;
            lane_first <= 1'b0;
            lane_last  <= 1'b0;
        end else begin
            lane_valid <= lane_issue;
            lane_first <= lane_issue & head_first & first_group;
            lane_last  <= lane_issue & head_last & last_group;
        end
    end

endmodule
