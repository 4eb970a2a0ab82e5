// ======================================================================
// tile_datapath.sv
// Ingress, resolve, compression and staging of tiles
// ======================================================================

module tile_datapath #(
    parameter int LANES = 4
) (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_en,

    input  logic          xb_rsp_valid,
    input  logic [1023:0] xb_rsp_data,
    input  logic          xb_rsp_last,
    output logic          xb_rsp_ready,

    // The scheduler holds a tag for every response it asked for
    // verilator lint_off UNUSEDSIGNAL
    input  logic          read_tag_valid,
    // verilator lint_on UNUSEDSIGNAL
    input  logic [15:0]   read_tag,
    output logic          read_tag_pop,

    output logic [3:0]    staging_free,
    input  logic          staging_reserve,

    output logic          done_valid,
    output logic [15:0]   done_tag,
    output logic [5:0]    done_beats,
    input  logic          done_ready,

    input  logic          stage_read,
    input  logic [5:0]    stage_beat,
    output logic          stage_data_valid,
    output logic [255:0]  stage_data,
    input  logic          stage_release
);

    if (LANES != 4 && LANES != 8) begin : g_lanes_check
        $error("tile_datapath: LANES is %0d, and only 4 and 8 are supported", LANES);
    end

    // ==================================================================
    // Write credits
    // ==================================================================

    // One credit per write queue entry. Eight lanes keep about seven
    // credits in flight, and the descriptor, the open beat and a queued
    // write take the rest.
    localparam int CREDITS    = 12;
    localparam int COUNT_BITS = 4;

    // ==================================================================
    // Ingress
    // ==================================================================

    logic [LANES*128-1:0]  group_samples;
    logic                  lane_valid;
    logic                  lane_first;
    logic                  lane_last;
    logic                  tile_start;
    logic [COUNT_BITS-1:0] queue_count;
    logic                  packer_partial;
    logic                  descriptor_push;
    logic                  pair_done;

    ingress_buffer #(
        .LANES      (LANES),
        .CREDITS    (CREDITS),
        .COUNT_BITS (COUNT_BITS)
    ) ingress (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .xb_rsp_valid    (xb_rsp_valid),
        .xb_rsp_data     (xb_rsp_data),
        .xb_rsp_last     (xb_rsp_last),
        .xb_rsp_ready    (xb_rsp_ready),
        .tile_start      (tile_start),
        .queue_count     (queue_count),
        .packer_partial  (packer_partial),
        .descriptor_push (descriptor_push),
        .pair_done       (pair_done),
        .group_samples   (group_samples),
        .lane_valid      (lane_valid),
        .lane_first      (lane_first),
        .lane_last       (lane_last)
    );

    assign read_tag_pop = tile_start;

    // ==================================================================
    // Resolve lanes
    // ==================================================================

    logic [LANES*32-1:0] pixels;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        resolve_lane resolve (
            .clk     (clk),
            .samples (group_samples[128*lane +: 128]),
            .pixel   (pixels[32*lane +: 32])
        );
    end

    // ==================================================================
    // CRC and compressor
    // ==================================================================

    logic [31:0]       tile_crc_value;
    logic              block_valid;
    logic              block_last;
    logic [31:0]       block_base;
    logic [11:0]       block_code;
    logic [511:0]      block_deltas;

    tile_crc #(
        .LANES (LANES)
    ) crc (
        .clk            (clk),
        .rst_n          (rst_n),
        .lane_valid     (lane_valid),
        .lane_first     (lane_first),
        .lane_last      (lane_last),
        .pixels         (pixels),
        .tile_crc_value (tile_crc_value)
    );

    block_compressor #(
        .LANES (LANES)
    ) compressor (
        .clk          (clk),
        .rst_n        (rst_n),
        .lane_valid   (lane_valid),
        .lane_first   (lane_first),
        .lane_last    (lane_last),
        .pixels       (pixels),
        .block_valid  (block_valid),
        .block_last   (block_last),
        .block_base   (block_base),
        .block_code   (block_code),
        .block_deltas (block_deltas)
    );

    // ==================================================================
    // Packer and staging
    // ==================================================================

    logic [1:0]        push_count;
    logic [511:0]      push_data;
    logic [15:0]       push_address;
    logic [1:0]        push_bank;
    logic [1:0]        push_descriptor;

    beat_packer packer (
        .clk             (clk),
        .rst_n           (rst_n),
        .block_valid     (block_valid),
        .block_last      (block_last),
        .block_base      (block_base),
        .block_code      (block_code),
        .block_deltas    (block_deltas),
        .tile_crc_value  (tile_crc_value),
        .push_count      (push_count),
        .push_data       (push_data),
        .push_address    (push_address),
        .push_bank       (push_bank),
        .push_descriptor (push_descriptor),
        .descriptor_push (descriptor_push),
        .partial         (packer_partial),
        .pair_done       (pair_done)
    );

    staging_buffer #(
        .DEPTH      (CREDITS),
        .COUNT_BITS (COUNT_BITS)
    ) staging (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .push_count       (push_count),
        .push_data        (push_data),
        .push_address     (push_address),
        .push_bank        (push_bank),
        .push_descriptor  (push_descriptor),
        .queue_count      (queue_count),
        .tile_start       (tile_start),
        .read_tag         (read_tag),
        .staging_free     (staging_free),
        .staging_reserve  (staging_reserve),
        .done_valid       (done_valid),
        .done_tag         (done_tag),
        .done_beats       (done_beats),
        .done_ready       (done_ready),
        .stage_read       (stage_read),
        .stage_beat       (stage_beat),
        .stage_data_valid (stage_data_valid),
        .stage_data       (stage_data),
        .stage_release    (stage_release)
    );

endmodule
