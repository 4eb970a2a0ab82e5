// ======================================================================
// command_decoder.sv
// Command packets, pass slots and list appends
// ======================================================================

module command_decoder (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic             cmd_valid,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [63:0]      cmd_data,
    // verilator lint_on UNUSEDSIGNAL
    output logic             cmd_ready,

    output logic [7:0]       list_push,
    output logic [27:0]      list_entry,
    input  logic [7:0]       list_full,
    input  logic             sweep_done,

    output logic [1:0]       slot_open,
    output logic [1:0]       issue_enable,
    output logic [1:0]       slot_ended,
    output logic             older_slot,
    output logic [1:0][3:0]  slot_surface_id,
    output logic [1:0][39:0] slot_surface_base,
    output logic [1:0][39:0] slot_desc_base,
    output logic [1:0][39:0] slot_bitmap_base,
    output logic [1:0][39:0] slot_fence_addr,
    output logic [1:0][63:0] slot_fence_value,
    output logic             tile_accept,
    output logic             tile_accept_slot,
    input  logic [1:0]       slot_free
);

    // ------------------------------------------------------------------
    // Opcodes and states
    // ------------------------------------------------------------------

    localparam logic [3:0] OP_SETUP_SURFACE = 4'h1;
    localparam logic [3:0] OP_SETUP_DESC    = 4'h2;
    localparam logic [3:0] OP_SETUP_BITMAP  = 4'h3;
    localparam logic [3:0] OP_SETUP_FENCE   = 4'h4;
    localparam logic [3:0] OP_FENCE_LOW     = 4'h5;
    localparam logic [3:0] OP_FENCE_HIGH    = 4'h6;
    localparam logic [3:0] OP_TILE          = 4'h8;
    localparam logic [3:0] OP_PASS_END      = 4'h9;

    typedef enum logic [1:0] {
        STATE_IDLE  = 2'd0,
        STATE_SETUP = 2'd1,
        STATE_OPEN  = 2'd2
    } state_t;

    // Packet bits kept: opcode, surface ID, address or value field
    localparam int PACKET_BITS = 48;

    // ------------------------------------------------------------------
    // Command input and skid
    // ------------------------------------------------------------------

    logic                   ready_reg;
    logic                   sweep_seen;
    logic                   main_valid;
    logic [PACKET_BITS-1:0] main_packet;
    logic                   skid_valid;
    logic [PACKET_BITS-1:0] skid_packet;
    logic [PACKET_BITS-1:0] pin_packet;
    logic                   accept;
    logic                   take;
    logic                   skid_valid_next;

    assign pin_packet = {cmd_data[63:60], cmd_data[51:48], cmd_data[39:0]};
    assign accept     = cmd_valid & ready_reg;
    assign cmd_ready  = ready_reg;

    always_comb begin
        skid_valid_next = skid_valid;
        if (take) begin
            skid_valid_next = 1'b0;
        end else if (main_valid && accept) begin
            skid_valid_next = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            main_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            skid_valid <= skid_valid_next;
            if (take) begin
                main_valid <= skid_valid | accept;
            end else if (accept) begin
                main_valid <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (take && skid_valid) begin
            main_packet <= skid_packet;
        end else if ((take || !main_valid) && accept) begin
            main_packet <= pin_packet;
        end
    end

    always_ff @(posedge clk) begin
        if (!take && main_valid && accept) begin
            skid_packet <= pin_packet;
        end
    end

    // ------------------------------------------------------------------
    // Decode register
    // ------------------------------------------------------------------

    logic [3:0]  main_opcode;
    logic        op_surface;
    logic        op_desc;
    logic        op_bitmap;
    logic        op_fence_addr;
    logic        op_fence_low;
    logic        op_fence_high;
    logic        op_tile;
    logic        op_pass_end;
    logic [3:0]  field_surface_id;
    logic [39:0] field_address;
    logic [7:0]  field_core;

    assign main_opcode = main_packet[47:44];

    // Flags are all 0 while the stage is empty or holds a NOP
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            op_surface    <= 1'b0;
            op_desc       <= 1'b0;
            op_bitmap     <= 1'b0;
            op_fence_addr <= 1'b0;
            op_fence_low  <= 1'b0;
            op_fence_high <= 1'b0;
            op_tile       <= 1'b0;
            op_pass_end   <= 1'b0;
        end else if (take) begin
            op_surface    <= main_valid & (main_opcode == OP_SETUP_SURFACE);
            op_desc       <= main_valid & (main_opcode == OP_SETUP_DESC);
            op_bitmap     <= main_valid & (main_opcode == OP_SETUP_BITMAP);
            op_fence_addr <= main_valid & (main_opcode == OP_SETUP_FENCE);
            op_fence_low  <= main_valid & (main_opcode == OP_FENCE_LOW);
            op_fence_high <= main_valid & (main_opcode == OP_FENCE_HIGH);
            op_tile       <= main_valid & (main_opcode == OP_TILE);
            op_pass_end   <= main_valid & (main_opcode == OP_PASS_END);
        end
    end

    always_ff @(posedge clk) begin
        if (take && main_valid) begin
            field_surface_id <= main_packet[43:40];
            field_address    <= main_packet[39:0];
            field_core       <= 8'd1 << main_packet[34:32];
        end
    end

    // ------------------------------------------------------------------
    // Third setup hold-off
    // ------------------------------------------------------------------

    logic       between_passes;
    logic       between_next;
    logic       surface_in_main;
    logic       surface_in_skid;
    logic [2:0] slots_claimed;
    logic       slots_exhausted;

    // After a PASS_END the next packet may be a SETUP_SURFACE. While both
    // slots are claimed, by open passes or by setups still in the buffer,
    // cmd_ready stays low so that no third setup is accepted at the pin.
    assign surface_in_main = main_valid & (main_packet[47:44] == OP_SETUP_SURFACE);
    assign surface_in_skid = skid_valid & (skid_packet[47:44] == OP_SETUP_SURFACE);
    assign slots_claimed   = {2'd0, slot_open[0]} + {2'd0, slot_open[1]} + {2'd0, surface_in_main}
                           + {2'd0, surface_in_skid} + {2'd0, op_surface};
    assign slots_exhausted = (slots_claimed >= 3'd2);

    always_comb begin
        between_next = between_passes;
        if (accept && cmd_data[63:60] == OP_PASS_END) begin
            between_next = 1'b1;
        end else if (accept && cmd_data[63:60] == OP_SETUP_SURFACE) begin
            between_next = 1'b0;
        end
    end

    // cmd_ready also waits for the bitmap sweep after reset
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ready_reg      <= 1'b0;
            sweep_seen     <= 1'b0;
            between_passes <= 1'b1;
        end else begin
            sweep_seen     <= sweep_seen | sweep_done;
            between_passes <= between_next;
            ready_reg      <= (sweep_seen | sweep_done) & ~skid_valid_next & ~(between_next & slots_exhausted);
        end
    end

    // ------------------------------------------------------------------
    // Packet handling
    // ------------------------------------------------------------------

    state_t      state;
    logic        current_slot;
    logic        in_idle;
    logic        in_setup;
    logic        in_open;
    logic        new_slot;
    logic        surface_wait;
    logic        tile_wait;
    logic        end_wait;
    logic        do_surface;
    logic        do_tile;
    logic        do_end;
    logic [1:0]  slot_opened;
    logic [1:0]  open_next;

    assign in_idle  = (state == STATE_IDLE);
    assign in_setup = (state == STATE_SETUP);
    assign in_open  = (state == STATE_OPEN);

    assign new_slot = slot_open[0];

    assign surface_wait = op_surface & in_idle & (&slot_open);
    assign tile_wait    = op_tile & in_open & (|(field_core & list_full));
    assign end_wait     = op_pass_end & in_open & (|list_full);
    assign take         = ~(surface_wait | tile_wait | end_wait);

    assign do_surface = op_surface & in_idle & ~(&slot_open);
    assign do_tile    = op_tile & in_open & ~tile_wait;
    assign do_end     = op_pass_end & in_open & ~end_wait;

    always_comb begin
        list_push = 8'd0;
        if (do_tile) begin
            list_push = field_core;
        end else if (do_end) begin
            list_push = 8'hff;
        end
    end

    // Entry: end marker, slot, tile y, tile x
    assign list_entry = {10'd0, do_end, current_slot, field_address[15:8], 1'b0, field_address[6:0]};

    assign tile_accept      = do_tile;
    assign tile_accept_slot = current_slot;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state        <= STATE_IDLE;
            current_slot <= 1'b0;
        end else if (do_surface) begin
            state        <= STATE_SETUP;
            current_slot <= new_slot;
        end else if (in_setup && op_fence_high) begin
            state <= STATE_OPEN;
        end else if (do_end) begin
            state <= STATE_IDLE;
        end
    end

    // ------------------------------------------------------------------
    // Slot state
    // ------------------------------------------------------------------

    assign slot_opened = do_surface ? (new_slot ? 2'b10 : 2'b01) : 2'b00;
    assign open_next   = (slot_open & ~slot_free) | slot_opened;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_open <= 2'b00;
        end else begin
            slot_open <= open_next;
        end
    end

    // The older slot is the one open before the other was opened
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            older_slot <= 1'b0;
        end else if (open_next == 2'b01) begin
            older_slot <= 1'b0;
        end else if (open_next == 2'b10) begin
            older_slot <= 1'b1;
        end else if (open_next == 2'b11 && do_surface) begin
            older_slot <= ~new_slot;
        end
    end

    // Issue enable stays a register per slot because stepping B0 gates it
    for (genvar s = 0; s < 2; s++) begin : g_slot_state
        always_ff @(posedge clk) begin
            if (!rst_n || slot_free[s]) begin
                issue_enable[s] <= 1'b0;
                slot_ended[s]   <= 1'b0;
            end else begin
                if (in_setup && op_fence_high && current_slot == s) begin
                    issue_enable[s] <= 1'b1;
                end
                if (do_end && current_slot == s) begin
                    slot_ended[s] <= 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Slot setup registers
    // ------------------------------------------------------------------

    for (genvar s = 0; s < 2; s++) begin : g_slot_setup
        logic         store_slot;
        logic         surface_enable;
        logic         surface_clk;
        logic         desc_clk;
        logic         bitmap_clk;
        logic         fence_addr_clk;
        logic         fence_low_clk;
        logic         fence_high_clk;
        logic [3:0]   surface_id;
        logic [39:10] surface_base;
        logic [39:5]  desc_base;
        logic [39:12] bitmap_base;
        logic [39:5]  fence_addr;
        logic [31:0]  fence_low;
        logic [31:0]  fence_high;

        assign store_slot     = in_setup & (current_slot == s);
        assign surface_enable = do_surface & (new_slot == s);

        clock_gate surface_gate (
            .clk         (clk),
            .enable      (surface_enable),
            .test_enable (scan_en),
            .gated_clk   (surface_clk)
        );

        clock_gate desc_gate (
            .clk         (clk),
            .enable      (store_slot & op_desc),
            .test_enable (scan_en),
            .gated_clk   (desc_clk)
        );

        clock_gate bitmap_gate (
            .clk         (clk),
            .enable      (store_slot & op_bitmap),
            .test_enable (scan_en),
            .gated_clk   (bitmap_clk)
        );

        clock_gate fence_addr_gate (
            .clk         (clk),
            .enable      (store_slot & op_fence_addr),
            .test_enable (scan_en),
            .gated_clk   (fence_addr_clk)
        );

        clock_gate fence_low_gate (
            .clk         (clk),
            .enable      (store_slot & op_fence_low),
            .test_enable (scan_en),
            .gated_clk   (fence_low_clk)
        );

        clock_gate fence_high_gate (
            .clk         (clk),
            .enable      (store_slot & op_fence_high),
            .test_enable (scan_en),
            .gated_clk   (fence_high_clk)
        );

        always_ff @(posedge surface_clk) begin
            surface_id   <= field_surface_id;
            surface_base <= field_address[39:10];
        end

        always_ff @(posedge desc_clk) begin
            desc_base <= field_address[39:5];
        end

        always_ff @(posedge bitmap_clk) begin
            bitmap_base <= field_address[39:12];
        end

        always_ff @(posedge fence_addr_clk) begin
            fence_addr <= field_address[39:5];
        end

        always_ff @(posedge fence_low_clk) begin
            fence_low <= field_address[31:0];
        end

        always_ff @(posedge fence_high_clk) begin
            fence_high <= field_address[31:0];
        end

        // Low address bits are forced to zero, so misaligned bases round down
        assign slot_surface_id[s]   = surface_id;
        assign slot_surface_base[s] = {surface_base, 10'd0};
        assign slot_desc_base[s]    = {desc_base, 5'd0};
        assign slot_bitmap_base[s]  = {bitmap_base, 12'd0};
        assign slot_fence_addr[s]   = {fence_addr, 5'd0};
        assign slot_fence_value[s]  = {fence_high, fence_low};
    end

endmodule
