// ======================================================================
// axi_write_master.sv
// AXI4 write address, data and response ports
// ======================================================================

module axi_write_master (
    input  logic              clk,
    input  logic              rst_n,

    // AXI4 write pins
    output logic              axi_awvalid,
    input  logic              axi_awready,
    output logic [5:0]        axi_awid,
    output logic [39:0]       axi_awaddr,
    output logic [7:0]        axi_awlen,
    output logic [2:0]        axi_awsize,
    output logic [1:0]        axi_awburst,
    output logic [3:0]        axi_awcache,
    output logic [2:0]        axi_awprot,
    output logic [3:0]        axi_awqos,
    output logic              axi_wvalid,
    input  logic              axi_wready,
    output logic [255:0]      axi_wdata,
    output logic [31:0]       axi_wstrb,
    output logic              axi_wlast,
    input  logic              axi_bvalid,
    output logic              axi_bready,
    input  logic [5:0]        axi_bid,
    input  logic [1:0]        axi_bresp,

    // Staged tiles
    input  logic              done_valid,
    input  logic [15:0]       done_tag,
    input  logic [5:0]        done_beats,
    output logic              done_ready,
    output logic              stage_read,
    output logic [5:0]        stage_beat,
    input  logic              stage_data_valid,
    input  logic [255:0]      stage_data,
    output logic              stage_release,

    // Pass setup
    input  logic [1:0][39:0]  slot_surface_base,
    input  logic [1:0][39:0]  slot_desc_base,
    input  logic [1:0][39:0]  slot_bitmap_base,
    input  logic [1:0][39:0]  slot_fence_addr,

    // Write tracker
    input  logic              pool_valid,
    input  logic [5:0]        pool_id,
    output logic              id_take,
    output logic [15:0]       id_take_tag,
    output logic              aw_issue,
    output logic [5:0]        aw_issue_id,
    output logic              aw_issue_last,
    output logic              response_valid,
    output logic [5:0]        response_id,
    input  logic              pass_job_valid,
    input  logic              pass_job_fence,
    input  logic              pass_job_slot,
    input  logic [5:0]        pass_job_id,
    output logic              pass_job_take,
    output logic              bitmap_read,
    output logic [6:0]        bitmap_beat,
    input  logic              bitmap_data_valid,
    input  logic [255:0]      bitmap_data,
    input  logic [255:0]      fence_record
);

    localparam logic [1:0] JOB_TILE   = 2'd0;
    localparam logic [1:0] JOB_BITMAP = 2'd1;
    localparam logic [1:0] JOB_FENCE  = 2'd2;

    localparam int LANDING_DEPTH = 4;

    // ==================================================================
    // Constant AXI fields
    // ==================================================================

    assign axi_awsize  = 3'b101;
    assign axi_awburst = 2'b01;
    assign axi_awcache = 4'b0011;
    assign axi_awprot  = 3'b000;
    assign axi_awqos   = 4'b0000;
    assign axi_wstrb   = '1;

    // ==================================================================
    // Job intake
    // ==================================================================

    logic        address_busy;
    logic [1:0]  address_kind;
    logic [5:0]  address_id;
    logic        address_slot;
    logic [14:0] address_index;
    logic [5:0]  address_beats;
    logic [2:0]  address_step;
    logic        address_push;
    logic        address_last;

    logic [2:0]  job_count;
    logic        take_pass;
    logic        take_tile;

    // Tiles may hold two data-side jobs ahead. The rest is kept for the
    // pass end, so the fence AW never waits behind tiles' W beats.
    assign take_pass = !address_busy && job_count != 3'd4 && pass_job_valid;
    assign take_tile = !address_busy && job_count < 3'd2 && !pass_job_valid
                       && done_valid && pool_valid;

    assign pass_job_take = take_pass;
    assign done_ready    = take_tile;
    assign id_take       = take_tile;
    assign id_take_tag   = done_tag;

    // ==================================================================
    // Address side
    // ==================================================================

    logic [29:0] surface_base;
    logic [34:0] desc_base;
    logic [27:0] bitmap_base;
    logic [29:0] surface_sum;
    logic [34:0] desc_sum;
    logic [39:0] burst_address;
    logic [7:0]  burst_length;
    logic        long_tile;
    logic        address_ready;

    // Bases are aligned, so only their upper bits take part
    assign surface_base = address_slot ? slot_surface_base[1][39:10] : slot_surface_base[0][39:10];
    assign desc_base    = address_slot ? slot_desc_base[1][39:5]     : slot_desc_base[0][39:5];
    assign bitmap_base  = address_slot ? slot_bitmap_base[1][39:12]  : slot_bitmap_base[0][39:12];
    assign long_tile    = address_beats > 6'd16;
    assign surface_sum  = surface_base + 30'(address_index);
    assign desc_sum     = desc_base + 35'(address_index);

    // Burst address, length and last flag
    always_comb begin
        burst_address = '0;
        burst_length  = '0;
        address_last  = 1'b0;
        case (address_kind)
            JOB_TILE: begin
                if (address_step == 3'd0) begin
                    burst_address = {surface_sum, 10'd0};
                    burst_length  = long_tile ? 8'd15 : 8'(address_beats - 6'd1);
                end else if (address_step == 3'd1) begin
                    burst_address = {surface_sum, 1'b1, 9'd0};
                    burst_length  = 8'(address_beats - 6'd17);
                end else begin
                    burst_address = {desc_sum, 5'd0};
                    burst_length  = 8'd0;
                    address_last  = 1'b1;
                end
            end
            JOB_BITMAP: begin
                burst_address = {bitmap_base, address_step, 9'd0};
                burst_length  = 8'd15;
                address_last  = address_step == 3'd7;
            end
            default: begin
                burst_address = slot_fence_addr[address_slot];
                burst_length  = 8'd0;
                address_last  = 1'b1;
            end
        endcase
    end

    assign address_push = address_busy && address_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            address_busy <= 1'b0;
        end else if (take_pass || take_tile) begin
            address_busy <= 1'b1;
        end else if (address_push && address_last) begin
            address_busy <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (take_pass) begin
            address_kind  <= pass_job_fence ? JOB_FENCE : JOB_BITMAP;
            address_id    <= pass_job_id;
            address_slot  <= pass_job_slot;
            address_step  <= 3'd0;
        end else if (take_tile) begin
            address_kind  <= JOB_TILE;
            address_id    <= pool_id;
            address_slot  <= done_tag[15];
            address_index <= done_tag[14:0];
            address_beats <= done_beats;
            address_step  <= 3'd0;
        end else if (address_push) begin
            // A short tile skips the second payload burst
            if (address_kind == JOB_TILE && address_step == 3'd0 && !long_tile) begin
                address_step <= 3'd2;
            end else begin
                address_step <= address_step + 3'd1;
            end
        end
    end

    assign aw_issue      = address_push;
    assign aw_issue_id   = address_id;
    assign aw_issue_last = address_last;

    logic        aw_head_valid;
    logic [53:0] aw_head;

    write_output_queue #(
        .WIDTH (54)
    ) aw_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .push       (address_push),
        .push_data  ({address_id, burst_address, burst_length}),
        .push_ready (address_ready),
        .head_valid (aw_head_valid),
        .head_data  (aw_head),
        .pin_ready  (axi_awready)
    );

    assign axi_awvalid = aw_head_valid & rst_n;
    assign {axi_awid, axi_awaddr, axi_awlen} = aw_head;

    // ==================================================================
    // Data-side job queue
    // ==================================================================

    // Entries are {kind, beats}. The data side runs behind the address
    // side, so the next tile's reads follow without a gap.
    logic [3:0][7:0] job_entry;
    logic [1:0]      job_read_index;
    logic [1:0]      job_write_index;
    logic            job_push;
    logic            job_pop;
    logic [7:0]      job_head;

    assign job_push = take_pass || take_tile;
    assign job_head = job_entry[job_read_index];

    always_ff @(posedge clk) begin
        if (job_push) begin
            if (take_pass) begin
                job_entry[job_write_index] <= {pass_job_fence ? JOB_FENCE : JOB_BITMAP, 6'd0};
            end else begin
                job_entry[job_write_index] <= {JOB_TILE, done_beats};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            job_count       <= '0;
            job_read_index  <= '0;
            job_write_index <= '0;
        end else begin
            job_count <= job_count + 3'(job_push) - 3'(job_pop);
            if (job_push) begin
                job_write_index <= job_write_index + 2'd1;
            end
            if (job_pop) begin
                job_read_index <= job_read_index + 2'd1;
            end
        end
    end

    // ==================================================================
    // Data side
    // ==================================================================

    logic       data_busy;
    logic [1:0] data_kind;
    logic [5:0] data_beats;
    logic [6:0] data_beat;
    logic       data_spacing;
    logic       data_read;
    logic       data_last_read;
    logic       beat_last;
    logic       from_bitmap;

    logic [2:0] landing_used;
    logic [2:0] landing_waiting;
    logic       landing_pop;
    logic       landing_room;
    logic       source_clear;

    assign landing_room = landing_used != 3'(LANDING_DEPTH) || landing_pop;

    // Reads of another source wait until every earlier read has returned,
    // because staging data returns in 3 cycles and bitmap data in 5.
    always_comb begin
        case (data_kind)
            JOB_TILE:   source_clear = !from_bitmap || landing_waiting == '0;
            JOB_BITMAP: source_clear = !data_spacing && (from_bitmap || landing_waiting == '0);
            default:    source_clear = landing_waiting == '0;
        endcase
    end

    assign data_read = data_busy && landing_room && source_clear;

    always_comb begin
        case (data_kind)
            JOB_TILE: begin
                beat_last      = data_beat == 7'd32 || data_beat == 7'(data_beats - 6'd1)
                                 || (data_beat == 7'd15 && data_beats > 6'd16);
                data_last_read = data_beat == 7'd32;
            end
            JOB_BITMAP: begin
                beat_last      = data_beat[3:0] == 4'd15;
                data_last_read = data_beat == 7'd127;
            end
            default: begin
                beat_last      = 1'b1;
                data_last_read = 1'b1;
            end
        endcase
    end

    assign job_pop = job_count != '0 && (!data_busy || (data_read && data_last_read));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            data_busy    <= 1'b0;
            data_spacing <= 1'b0;
            from_bitmap  <= 1'b0;
        end else begin
            if (job_pop) begin
                data_busy <= 1'b1;
            end else if (data_read && data_last_read) begin
                data_busy <= 1'b0;
            end
            data_spacing <= data_read && data_kind == JOB_BITMAP;
            if (data_read) begin
                from_bitmap <= data_kind == JOB_BITMAP;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (job_pop) begin
            data_kind  <= job_head[7:6];
            data_beats <= job_head[5:0];
            data_beat  <= '0;
        end else if (data_read) begin
            if (data_kind == JOB_TILE && data_beat == 7'(data_beats - 6'd1)) begin
                data_beat <= 7'd32;
            end else begin
                data_beat <= data_beat + 7'd1;
            end
        end
    end

    assign stage_read    = data_read && data_kind == JOB_TILE;
    assign stage_beat    = data_beat[5:0];
    assign stage_release = stage_read && data_beat == 7'd32;
    assign bitmap_read   = data_read && data_kind == JOB_BITMAP;
    assign bitmap_beat   = data_beat;

    // ==================================================================
    // Landing buffer
    // ==================================================================

    // An entry is reserved when its read issues and filled when the data
    // returns. The fence record is reserved and filled at once.
    logic [LANDING_DEPTH-1:0][255:0] landing_data;
    logic [LANDING_DEPTH-1:0]        landing_last;
    logic [LANDING_DEPTH-1:0]        landing_filled;
    logic [1:0]                      reserve_index;
    logic [1:0]                      fill_index;
    logic [1:0]                      pop_index;
    logic                            fill;
    logic                            fence_fill;
    logic [255:0]                    fill_data;
    logic                            w_push_ready;

    assign fence_fill  = data_read && data_kind == JOB_FENCE;
    assign fill        = stage_data_valid || bitmap_data_valid || fence_fill;
    assign fill_data   = fence_fill        ? fence_record :
                         bitmap_data_valid ? bitmap_data  : stage_data;
    assign landing_pop = landing_filled[pop_index] && w_push_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reserve_index   <= '0;
            fill_index      <= '0;
            pop_index       <= '0;
            landing_used    <= '0;
            landing_waiting <= '0;
            landing_filled  <= '0;
        end else begin
            if (data_read) begin
                reserve_index <= reserve_index + 2'd1;
            end
            if (fill) begin
                fill_index <= fill_index + 2'd1;
            end
            if (landing_pop) begin
                pop_index <= pop_index + 2'd1;
            end
            landing_used    <= landing_used + 3'(data_read) - 3'(landing_pop);
            landing_waiting <= landing_waiting + 3'(data_read && !fence_fill)
                               - 3'(stage_data_valid || bitmap_data_valid);
            for (int entry = 0; entry < LANDING_DEPTH; entry++) begin
                if (fill && fill_index == 2'(entry)) begin
                    landing_filled[entry] <= 1'b1;
                end else if (landing_pop && pop_index == 2'(entry)) begin
                    landing_filled[entry] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (data_read) begin
            landing_last[reserve_index] <= beat_last;
        end
        if (fill) begin
            landing_data[fill_index] <= fill_data;
        end
    end

    logic         w_head_valid;
    logic [256:0] w_head;

    write_output_queue #(
        .WIDTH (257)
    ) w_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .push       (landing_pop),
        .push_data  ({landing_last[pop_index], landing_data[pop_index]}),
        .push_ready (w_push_ready),
        .head_valid (w_head_valid),
        .head_data  (w_head),
        .pin_ready  (axi_wready)
    );

    // The head register has no reset, so wlast is qualified to be known
    // from the first cycle after reset.
    assign axi_wvalid = w_head_valid & rst_n;
    assign axi_wlast  = w_head_valid & w_head[256];
    assign axi_wdata  = w_head[255:0];

    // ==================================================================
    // Response port
    // ==================================================================

    logic bready_register;

    // Kept for stepping B0, which reads it for the fence error flag
    // verilator lint_off UNUSEDSIGNAL
    (* keep *) logic [1:0] response_code;
    // verilator lint_on UNUSEDSIGNAL

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bready_register <= 1'b0;
            response_valid  <= 1'b0;
        end else begin
            bready_register <= 1'b1;
            response_valid  <= axi_bvalid && bready_register;
        end
    end

    always_ff @(posedge clk) begin
        response_id   <= axi_bid;
        response_code <= axi_bresp;
    end

    assign axi_bready = bready_register & rst_n;

endmodule
