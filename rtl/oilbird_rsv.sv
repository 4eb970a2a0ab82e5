// ======================================================================
// oilbird_rsv.sv
// Tile resolve and fence unit, top level
// ======================================================================

module oilbird_rsv #(
    parameter int LANES = 4
) (
    input  logic          gpu_clk,
    input  logic          gpu_rst_n,
    input  logic          ref_clk,
    input  logic          ref_rst_n,

    input  logic          cmd_valid,
    input  logic [63:0]   cmd_data,
    output logic          cmd_ready,

    output logic          xb_req_valid,
    input  logic          xb_req_ready,
    output logic [2:0]    xb_req_core,
    output logic [6:0]    xb_req_tile_x,
    output logic [7:0]    xb_req_tile_y,
    input  logic          xb_rsp_valid,
    input  logic [1023:0] xb_rsp_data,
    input  logic          xb_rsp_last,
    output logic          xb_rsp_ready,

    output logic          axi_awvalid,
    input  logic          axi_awready,
    output logic [5:0]    axi_awid,
    output logic [39:0]   axi_awaddr,
    output logic [7:0]    axi_awlen,
    output logic [2:0]    axi_awsize,
    output logic [1:0]    axi_awburst,
    output logic [3:0]    axi_awcache,
    output logic [2:0]    axi_awprot,
    output logic [3:0]    axi_awqos,
    output logic          axi_wvalid,
    input  logic          axi_wready,
    output logic [255:0]  axi_wdata,
    output logic [31:0]   axi_wstrb,
    output logic          axi_wlast,
    input  logic          axi_bvalid,
    output logic          axi_bready,
    input  logic [5:0]    axi_bid,
    input  logic [1:0]    axi_bresp,

    input  logic          scan_en,
    input  logic          test_mode,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [16:0]   scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [16:0]   scan_out
);

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------

    logic gpu_reset_n;
    logic ref_reset_n;

    reset_sync gpu_reset (
        .clk       (gpu_clk),
        .rst_n_in  (gpu_rst_n),
        .test_mode (test_mode),
        .rst_n_out (gpu_reset_n)
    );

    reset_sync ref_reset (
        .clk       (ref_clk),
        .rst_n_in  (ref_rst_n),
        .test_mode (test_mode),
        .rst_n_out (ref_reset_n)
    );

    // Chains are stitched by the flow
    assign scan_out = '0;

    // ------------------------------------------------------------------
    // Timestamp
    // ------------------------------------------------------------------

    logic [63:0] count_gray;
    logic        count_valid;
    logic [63:0] timestamp;

    timestamp_counter counter (
        .clk         (ref_clk),
        .rst_n       (ref_reset_n),
        .count_gray  (count_gray),
        .count_valid (count_valid)
    );

    timestamp_capture capture (
        .clk         (gpu_clk),
        .rst_n       (gpu_reset_n),
        .count_gray  (count_gray),
        .count_valid (count_valid),
        .timestamp   (timestamp)
    );

    // ------------------------------------------------------------------
    // Command decoder
    // ------------------------------------------------------------------

    logic             decoder_cmd_ready;
    logic [7:0]       list_push;
    logic [27:0]      list_entry;
    logic [7:0]       list_full;
    logic             sweep_done;
    logic [1:0]       slot_open;
    logic [1:0]       issue_enable;
    logic [1:0]       slot_ended;
    logic             older_slot;
    logic [1:0][3:0]  slot_surface_id;
    logic [1:0][39:0] slot_surface_base;
    logic [1:0][39:0] slot_desc_base;
    logic [1:0][39:0] slot_bitmap_base;
    logic [1:0][39:0] slot_fence_addr;
    logic [1:0][63:0] slot_fence_value;
    logic             tile_accept;
    logic             tile_accept_slot;
    logic [1:0]       slot_free;

    command_decoder decoder (
        .clk               (gpu_clk),
        .rst_n             (gpu_reset_n),
        .scan_en           (scan_en),
        .cmd_valid         (cmd_valid),
        .cmd_data          (cmd_data),
        .cmd_ready         (decoder_cmd_ready),
        .list_push         (list_push),
        .list_entry        (list_entry),
        .list_full         (list_full),
        .sweep_done        (sweep_done),
        .slot_open         (slot_open),
        .issue_enable      (issue_enable),
        .slot_ended        (slot_ended),
        .older_slot        (older_slot),
        .slot_surface_id   (slot_surface_id),
        .slot_surface_base (slot_surface_base),
        .slot_desc_base    (slot_desc_base),
        .slot_bitmap_base  (slot_bitmap_base),
        .slot_fence_addr   (slot_fence_addr),
        .slot_fence_value  (slot_fence_value),
        .tile_accept       (tile_accept),
        .tile_accept_slot  (tile_accept_slot),
        .slot_free         (slot_free)
    );

    // ------------------------------------------------------------------
    // Tile lists
    // ------------------------------------------------------------------

    logic [7:0]       head_valid;
    logic [7:0][27:0] head_entry;
    logic [7:0]       head_pop;

    for (genvar c = 0; c < 8; c++) begin : g_list
        tile_list list (
            .clk        (gpu_clk),
            .rst_n      (gpu_reset_n),
            .push       (list_push[c]),
            .push_entry (list_entry),
            .full       (list_full[c]),
            .head_valid (head_valid[c]),
            .head_entry (head_entry[c]),
            .head_pop   (head_pop[c])
        );
    end

    // ------------------------------------------------------------------
    // Store scheduler
    // ------------------------------------------------------------------

    logic        scheduler_xb_req_valid;
    logic [3:0]  staging_free;
    logic        staging_reserve;
    logic        read_tag_valid;
    logic [15:0] read_tag;
    logic        read_tag_pop;
    logic        end_pass_valid;
    logic        end_pass_slot;

    store_scheduler scheduler (
        .clk             (gpu_clk),
        .rst_n           (gpu_reset_n),
        .head_valid      (head_valid),
        .head_entry      (head_entry),
        .head_pop        (head_pop),
        .issue_enable    (issue_enable),
        .older_slot      (older_slot),
        .staging_free    (staging_free),
        .staging_reserve (staging_reserve),
        .xb_req_valid    (scheduler_xb_req_valid),
        .xb_req_ready    (xb_req_ready),
        .xb_req_core     (xb_req_core),
        .xb_req_tile_x   (xb_req_tile_x),
        .xb_req_tile_y   (xb_req_tile_y),
        .read_tag_valid  (read_tag_valid),
        .read_tag        (read_tag),
        .read_tag_pop    (read_tag_pop),
        .end_pass_valid  (end_pass_valid),
        .end_pass_slot   (end_pass_slot)
    );

    // ------------------------------------------------------------------
    // Tile datapath
    // ------------------------------------------------------------------

    logic         datapath_xb_rsp_ready;
    logic         done_valid;
    logic [15:0]  done_tag;
    logic [5:0]   done_beats;
    logic         done_ready;
    logic         stage_read;
    logic [5:0]   stage_beat;
    logic         stage_data_valid;
    logic [255:0] stage_data;
    logic         stage_release;

    tile_datapath #(
        .LANES (LANES)
    ) datapath (
        .clk              (gpu_clk),
        .rst_n            (gpu_reset_n),
        .scan_en          (scan_en),
        .xb_rsp_valid     (xb_rsp_valid),
        .xb_rsp_data      (xb_rsp_data),
        .xb_rsp_last      (xb_rsp_last),
        .xb_rsp_ready     (datapath_xb_rsp_ready),
        .read_tag_valid   (read_tag_valid),
        .read_tag         (read_tag),
        .read_tag_pop     (read_tag_pop),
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

    // ------------------------------------------------------------------
    // Write master and tracker
    // ------------------------------------------------------------------

    logic         master_awvalid;
    logic         master_wvalid;
    logic         master_bready;
    logic         pool_valid;
    logic [5:0]   pool_id;
    logic         id_take;
    logic [15:0]  id_take_tag;
    logic         aw_issue;
    logic [5:0]   aw_issue_id;
    logic         aw_issue_last;
    logic         response_valid;
    logic [5:0]   response_id;
    logic         pass_job_valid;
    logic         pass_job_fence;
    logic         pass_job_slot;
    logic [5:0]   pass_job_id;
    logic         pass_job_take;
    logic         bitmap_read;
    logic [6:0]   bitmap_beat;
    logic         bitmap_data_valid;
    logic [255:0] bitmap_data;
    logic [255:0] fence_record;

    axi_write_master write_master (
        .clk               (gpu_clk),
        .rst_n             (gpu_reset_n),
        .axi_awvalid       (master_awvalid),
        .axi_awready       (axi_awready),
        .axi_awid          (axi_awid),
        .axi_awaddr        (axi_awaddr),
        .axi_awlen         (axi_awlen),
        .axi_awsize        (axi_awsize),
        .axi_awburst       (axi_awburst),
        .axi_awcache       (axi_awcache),
        .axi_awprot        (axi_awprot),
        .axi_awqos         (axi_awqos),
        .axi_wvalid        (master_wvalid),
        .axi_wready        (axi_wready),
        .axi_wdata         (axi_wdata),
        .axi_wstrb         (axi_wstrb),
        .axi_wlast         (axi_wlast),
        .axi_bvalid        (axi_bvalid),
        .axi_bready        (master_bready),
        .axi_bid           (axi_bid),
        .axi_bresp         (axi_bresp),
        .done_valid        (done_valid),
        .done_tag          (done_tag),
        .done_beats        (done_beats),
        .done_ready        (done_ready),
        .stage_read        (stage_read),
        .stage_beat        (stage_beat),
        .stage_data_valid  (stage_data_valid),
        .stage_data        (stage_data),
        .stage_release     (stage_release),
        .slot_surface_base (slot_surface_base),
        .slot_desc_base    (slot_desc_base),
        .slot_bitmap_base  (slot_bitmap_base),
        .slot_fence_addr   (slot_fence_addr),
        .pool_valid        (pool_valid),
        .pool_id           (pool_id),
        .id_take           (id_take),
        .id_take_tag       (id_take_tag),
        .aw_issue          (aw_issue),
        .aw_issue_id       (aw_issue_id),
        .aw_issue_last     (aw_issue_last),
        .response_valid    (response_valid),
        .response_id       (response_id),
        .pass_job_valid    (pass_job_valid),
        .pass_job_fence    (pass_job_fence),
        .pass_job_slot     (pass_job_slot),
        .pass_job_id       (pass_job_id),
        .pass_job_take     (pass_job_take),
        .bitmap_read       (bitmap_read),
        .bitmap_beat       (bitmap_beat),
        .bitmap_data_valid (bitmap_data_valid),
        .bitmap_data       (bitmap_data),
        .fence_record      (fence_record)
    );

    write_tracker tracker (
        .clk               (gpu_clk),
        .rst_n             (gpu_reset_n),
        .slot_open         (slot_open),
        .slot_ended        (slot_ended),
        .older_slot        (older_slot),
        .slot_surface_id   (slot_surface_id),
        .slot_fence_value  (slot_fence_value),
        .tile_accept       (tile_accept),
        .tile_accept_slot  (tile_accept_slot),
        .slot_free         (slot_free),
        .sweep_done        (sweep_done),
        .end_pass_valid    (end_pass_valid),
        .end_pass_slot     (end_pass_slot),
        .timestamp         (timestamp),
        .pool_valid        (pool_valid),
        .pool_id           (pool_id),
        .id_take           (id_take),
        .id_take_tag       (id_take_tag),
        .aw_issue          (aw_issue),
        .aw_issue_id       (aw_issue_id),
        .aw_issue_last     (aw_issue_last),
        .response_valid    (response_valid),
        .response_id       (response_id),
        .pass_job_valid    (pass_job_valid),
        .pass_job_fence    (pass_job_fence),
        .pass_job_slot     (pass_job_slot),
        .pass_job_id       (pass_job_id),
        .pass_job_take     (pass_job_take),
        .bitmap_read       (bitmap_read),
        .bitmap_beat       (bitmap_beat),
        .bitmap_data_valid (bitmap_data_valid),
        .bitmap_data       (bitmap_data),
        .fence_record      (fence_record)
    );

    // ------------------------------------------------------------------
    // Port handshakes in reset
    // ------------------------------------------------------------------

    // The synchronizer output falls as soon as the reset pin does, so no
    // port can complete a transfer at the first clock edge of a reset.
    assign cmd_ready    = decoder_cmd_ready & gpu_reset_n;
    assign xb_req_valid = scheduler_xb_req_valid & gpu_reset_n;
    assign xb_rsp_ready = datapath_xb_rsp_ready & gpu_reset_n;
    assign axi_awvalid  = master_awvalid & gpu_reset_n;
    assign axi_wvalid   = master_wvalid & gpu_reset_n;
    assign axi_bready   = master_bready & gpu_reset_n;

endmodule
