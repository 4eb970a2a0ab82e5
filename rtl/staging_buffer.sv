// ======================================================================
// staging_buffer.sv
// Write queue, two SRAM banks and tile slots
// ======================================================================

module staging_buffer #(
    parameter int DEPTH      = 12,
    parameter int COUNT_BITS = 4
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,

    input  logic [1:0]            push_count,
    input  logic [511:0]          push_data,
    input  logic [15:0]           push_address,
    input  logic [1:0]            push_bank,
    input  logic [1:0]            push_descriptor,
    output logic [COUNT_BITS-1:0] queue_count,

    input  logic                  tile_start,
    input  logic [15:0]           read_tag,

    output logic [3:0]            staging_free,
    input  logic                  staging_reserve,

    output logic                  done_valid,
    output logic [15:0]           done_tag,
    output logic [5:0]            done_beats,
    input  logic                  done_ready,

    input  logic                  stage_read,
    input  logic [5:0]            stage_beat,
    output logic                  stage_data_valid,
    output logic [255:0]          stage_data,
    input  logic                  stage_release
);

    localparam int INDEX_BITS  = DEPTH > 8 ? 4 : 3;
    localparam int ENTRY_WIDTH = 266;

    function automatic logic [3:0] following(input logic [3:0] slot);
        return slot == 4'd13 ? 4'd0 : slot + 4'd1;
    endfunction

    function automatic logic [7:0] slot_base(input logic [2:0] slot_in_bank);
        return 8'd33 * {5'd0, slot_in_bank};
    endfunction

    function automatic logic [INDEX_BITS-1:0] step(input logic [INDEX_BITS-1:0] index);
        return index == INDEX_BITS'(DEPTH - 1) ? '0 : index + 1'b1;
    endfunction

    // ==================================================================
    // Write queue
    // ==================================================================

    // Entries are {descriptor, bank, address, data}. Up to two are pushed
    // a cycle, the first at write_index, so even and odd entries each
    // take one shared source.
    logic [INDEX_BITS-1:0]  write_index;
    logic [INDEX_BITS-1:0]  write_following;
    logic [INDEX_BITS-1:0]  read_index;
    logic [ENTRY_WIDTH-1:0] lane_entry [2];
    logic [ENTRY_WIDTH-1:0] even_source;
    logic [ENTRY_WIDTH-1:0] odd_source;
    logic [ENTRY_WIDTH-1:0] entry [DEPTH];

    assign lane_entry[0]   = {push_descriptor[0], push_bank[0], push_address[7:0], push_data[255:0]};
    assign lane_entry[1]   = {push_descriptor[1], push_bank[1], push_address[15:8], push_data[511:256]};
    assign even_source     = write_index[0] ? lane_entry[1] : lane_entry[0];
    assign odd_source      = write_index[0] ? lane_entry[0] : lane_entry[1];
    assign write_following = step(write_index);

    for (genvar index = 0; index < DEPTH; index++) begin : g_entry
        logic                   entry_clk;
        logic                   load;
        logic [ENTRY_WIDTH-1:0] stored;

        assign load = (push_count != 2'd0 && write_index == INDEX_BITS'(index))
                   || (push_count == 2'd2 && write_following == INDEX_BITS'(index));

        clock_gate gate (
            .clk         (clk),
            .enable      (load),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            stored <= index % 2 == 0 ? even_source : odd_source;
        end

        assign entry[index] = stored;
    end

    logic               head_valid;
    logic               head_descriptor;
    logic               head_bank;
    logic [7:0]         head_address;
    logic [255:0]       head_data;
    logic               write;
    logic [3:0]         read_slot;
    logic [7:0]         read_base;
    logic               read_bank;
    logic [7:0]         read_address;

    assign head_valid   = queue_count != '0;
    assign {head_descriptor, head_bank, head_address, head_data} = entry[read_index];
    assign read_bank    = read_slot[0];
    assign read_address = read_base + 8'(stage_beat);

    // The reader wins a bank conflict and the head waits
    assign write = head_valid && !(stage_read && head_bank == read_bank);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_index <= '0;
            read_index  <= '0;
            queue_count <= '0;
        end else begin
            if (push_count == 2'd1) begin
                write_index <= write_following;
            end else if (push_count == 2'd2) begin
                write_index <= step(write_following);
            end
            if (write) begin
                read_index <= step(read_index);
            end
            queue_count <= queue_count + COUNT_BITS'(push_count) - COUNT_BITS'(write);
        end
    end

    // ==================================================================
    // Banks
    // ==================================================================

    logic [1:0][255:0] bank_rdata;

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        logic       reading;
        logic       writing;
        logic       enable;
        logic [7:0] address;

        assign reading = stage_read && read_bank == 1'(bank);
        assign writing = write && head_bank == 1'(bank);
        assign enable  = reading | writing;
        assign address = reading ? read_address : head_address;

        sram_256x128 low (
            .clk   (clk),
            .ce    (enable),
            .we    (writing),
            .addr  (address),
            .wdata (head_data[127:0]),
            .rdata (bank_rdata[bank][127:0])
        );

        sram_256x128 high (
            .clk   (clk),
            .ce    (enable),
            .we    (writing),
            .addr  (address),
            .wdata (head_data[255:128]),
            .rdata (bank_rdata[bank][255:128])
        );
    end

    // ==================================================================
    // Read return
    // ==================================================================

    // Request, wrapper register, macro read, then this output register:
    // stage_data is valid three cycles after stage_read.
    logic [1:0] read_valid;
    logic [1:0] read_from_bank;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_valid       <= '0;
            stage_data_valid <= 1'b0;
        end else begin
            read_valid       <= {read_valid[0], stage_read};
            stage_data_valid <= read_valid[1];
        end
    end

    always_ff @(posedge clk) begin
        read_from_bank <= {read_from_bank[0], read_bank};
        if (read_valid[1]) begin
            stage_data <= bank_rdata[read_from_bank[1]];
        end
    end

    // ==================================================================
    // Tile slots
    // ==================================================================

    logic [15:0] slot_tag   [14];
    logic [5:0]  slot_beats [14];
    logic [3:0]  intake_slot;
    logic [3:0]  staged_slot;
    logic [3:0]  done_slot;
    logic [3:0]  waiting;
    logic [3:0]  read_slot_following;
    logic        staged;
    logic        taken;

    assign read_slot_following = following(read_slot);
    assign staged     = write & head_descriptor;
    assign taken      = done_valid & done_ready;
    assign done_valid = waiting != 4'd0;
    assign done_tag   = slot_tag[done_slot];
    assign done_beats = slot_beats[done_slot];

    always_ff @(posedge clk) begin
        if (tile_start) begin
            slot_tag[intake_slot] <= read_tag;
        end
        if (staged) begin
            slot_beats[staged_slot] <= head_data[229:224];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            staging_free <= 4'd14;
            intake_slot  <= '0;
            staged_slot  <= '0;
            done_slot    <= '0;
            waiting      <= '0;
            read_slot    <= '0;
            read_base    <= '0;
        end else begin
            staging_free <= staging_free - 4'(staging_reserve) + 4'(stage_release);
            if (tile_start) begin
                intake_slot <= following(intake_slot);
            end
            if (staged) begin
                staged_slot <= following(staged_slot);
            end
            if (taken) begin
                done_slot <= following(done_slot);
            end
            waiting <= waiting + 4'(staged) - 4'(taken);
            if (stage_release) begin
                read_slot <= read_slot_following;
                read_base <= slot_base(read_slot_following[3:1]);
            end
        end
    end

endmodule
