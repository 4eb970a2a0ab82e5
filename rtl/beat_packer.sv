// ======================================================================
// beat_packer.sv
// Packs block fields into payload beats and descriptor
// ======================================================================

module beat_packer (
    input  logic              clk,
    input  logic              rst_n,

    input  logic              block_valid,
    input  logic              block_last,
    input  logic [31:0]       block_base,
    input  logic [11:0]       block_code,
    input  logic [511:0]      block_deltas,
    input  logic [31:0]       tile_crc_value,

    output logic [1:0]        push_count,
    output logic [511:0]      push_data,
    output logic [15:0]       push_address,
    output logic [1:0]        push_bank,
    output logic [1:0]        push_descriptor,
    output logic              descriptor_push,
    output logic              partial,
    output logic              pair_done
);

    // ==================================================================
    // Field helpers
    // ==================================================================

    function automatic logic [127:0] pack_field(input logic [7:0]   base,
                                                input logic [2:0]   code,
                                                input logic [127:0] deltas);
        logic [127:0] options [7];
        logic [127:0] values;
        for (int index = 0; index < 16; index++) begin
            values[8*index +: 8] = deltas[8*index +: 8] + base;
        end
        for (int width = 0; width < 7; width++) begin
            options[width]      = '0;
            options[width][7:0] = base;
            for (int index = 0; index < 16; index++) begin
                for (int bit_index = 0; bit_index < width; bit_index++) begin
                    options[width][8 + width*index + bit_index] = deltas[8*index + bit_index];
                end
            end
        end
        return code == 3'd7 ? values : options[code];
    endfunction

    function automatic logic [4:0] field_bytes(input logic [2:0] code);
        return code == 3'd7 ? 5'd16 : {1'b0, code, 1'b1};
    endfunction

    function automatic logic [255:0] rotate_coarse(input logic [255:0] value, input logic [1:0] amount);
        case (amount)
            2'd0:    return value;
            2'd1:    return {value[191:0], value[255:192]};
            2'd2:    return {value[127:0], value[255:128]};
            default: return {value[63:0], value[255:64]};
        endcase
    endfunction

    function automatic logic [255:0] rotate_fine(input logic [255:0] value, input logic [2:0] amount);
        logic [511:0] doubled;
        doubled = {value, value};
        return doubled[256 - 8*amount +: 256];
    endfunction

    function automatic logic [7:0] slot_base(input logic [2:0] slot_in_bank);
        return 8'd33 * {5'd0, slot_in_bank};
    endfunction

    // ==================================================================
    // Pair select and coarse rotate
    // ==================================================================

    // A block is taken as two pairs of channels, R and G in the cycle
    // of block_valid and B and A in the next, which the compressor's
    // output registers allow because blocks come at least two cycles
    // apart.
    logic         second_pair;
    logic         pair_valid;
    logic         pair_last;
    logic [4:0]   offset;
    logic [7:0]   even_base;
    logic [7:0]   odd_base;
    logic [2:0]   even_code;
    logic [2:0]   odd_code;
    logic [127:0] even_deltas;
    logic [127:0] odd_deltas;
    logic [4:0]   even_length;
    logic [4:0]   odd_length;
    logic [4:0]   odd_start;
    logic [5:0]   pair_end;
    logic [255:0] even_placed;
    logic [255:0] odd_placed;

    assign pair_valid   = block_valid | second_pair;
    assign pair_last    = second_pair & block_last;
    assign even_base    = second_pair ? block_base[23:16]     : block_base[7:0];
    assign odd_base     = second_pair ? block_base[31:24]     : block_base[15:8];
    assign even_code    = second_pair ? block_code[8:6]       : block_code[2:0];
    assign odd_code     = second_pair ? block_code[11:9]      : block_code[5:3];
    assign even_deltas  = second_pair ? block_deltas[383:256] : block_deltas[127:0];
    assign odd_deltas   = second_pair ? block_deltas[511:384] : block_deltas[255:128];
    assign even_length  = field_bytes(even_code);
    assign odd_length   = field_bytes(odd_code);
    assign odd_start    = offset + even_length;
    assign pair_end     = 6'(offset) + 6'(even_length) + 6'(odd_length);
    assign even_placed  = rotate_coarse({128'd0, pack_field(even_base, even_code, even_deltas)}, offset[4:3]);
    assign odd_placed   = rotate_coarse({128'd0, pack_field(odd_base, odd_code, odd_deltas)}, odd_start[4:3]);

    logic         coarse_valid;
    logic         coarse_last;
    logic [255:0] coarse_even;
    logic [255:0] coarse_odd;
    logic [2:0]   even_fine;
    logic [2:0]   odd_fine;
    logic [4:0]   coarse_start;
    logic [5:0]   coarse_end;
    logic [5:0]   coarse_codes;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            second_pair  <= 1'b0;
            offset       <= '0;
            coarse_valid <= 1'b0;
            coarse_last  <= 1'b0;
        end else begin
            second_pair <= block_valid;
            if (pair_valid) begin
                offset <= pair_last ? 5'd0 : pair_end[4:0];
            end
            coarse_valid <= pair_valid;
            coarse_last  <= pair_valid & pair_last;
        end
    end

    always_ff @(posedge clk) begin
        coarse_even  <= even_placed;
        coarse_odd   <= odd_placed;
        even_fine    <= offset[2:0];
        odd_fine     <= odd_start[2:0];
        coarse_start <= offset;
        coarse_end   <= pair_end;
        coarse_codes <= {odd_code, even_code};
    end

    // ==================================================================
    // Fine rotate
    // ==================================================================

    logic         ring_valid;
    logic         ring_last;
    logic [255:0] ring;
    logic [31:0]  ring_upper;
    logic [5:0]   ring_end;
    logic [5:0]   ring_codes;
    logic [31:0]  upper_bytes;

    always_comb begin
        for (int byte_index = 0; byte_index < 32; byte_index++) begin
            upper_bytes[byte_index] = 5'(byte_index) >= coarse_start;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ring_valid <= 1'b0;
            ring_last  <= 1'b0;
        end else begin
            ring_valid <= coarse_valid;
            ring_last  <= coarse_last;
        end
    end

    always_ff @(posedge clk) begin
        ring       <= rotate_fine(coarse_even, even_fine) | rotate_fine(coarse_odd, odd_fine);
        ring_upper <= upper_bytes;
        ring_end   <= coarse_end;
        ring_codes <= coarse_codes;
    end

    // ==================================================================
    // Beat assembly
    // ==================================================================

    // held_bytes holds the open beat below the pair's start byte. Bytes
    // of the ring below the start belong to the next beat and are
    // nonzero only when the pair wraps.
    logic [255:0] held_bytes;
    logic [255:0] upper_mask;
    logic [255:0] kept;
    logic [255:0] complete_beat;
    logic [255:0] merged_beat;
    logic [255:0] carry_beat;
    logic         wraps;
    logic [1:0]   payload_count;
    logic [255:0] payload_data;
    logic [5:0]   beat_index;
    logic [4:0]   pair_index;
    logic [3:0]   slot;
    logic [7:0]   base_address;
    logic [191:0] codes;
    logic [191:0] codes_merged;
    logic [3:0]   next_slot;

    always_comb begin
        for (int byte_index = 0; byte_index < 32; byte_index++) begin
            upper_mask[8*byte_index +: 8] = {8{ring_upper[byte_index]}};
        end
    end

    assign pair_done     = ring_valid;
    assign kept          = held_bytes & ~upper_mask;
    assign complete_beat = kept | (ring & upper_mask);
    assign merged_beat   = kept | ring;
    assign carry_beat    = ring & ~upper_mask;
    assign wraps         = ring_end[5];
    assign payload_data  = wraps ? complete_beat : merged_beat;
    assign next_slot     = slot == 4'd13 ? 4'd0 : slot + 4'd1;

    always_comb begin
        payload_count = 2'd0;
        if (ring_valid) begin
            payload_count = 2'(wraps) + 2'(ring_last && ring_end[4:0] != 5'd0);
        end
    end

    always_comb begin
        codes_merged           = codes;
        codes_merged[186 +: 6] = ring_codes;
    end

    always_ff @(posedge clk) begin
        if (ring_valid) begin
            held_bytes <= wraps ? carry_beat : merged_beat;
            // Each slice is written under its own compare. Yosys writes a
            // variable part-select as a select from a negative offset,
            // which Verilator evaluates wrongly.
            for (int pair = 0; pair < 32; pair++) begin
                if (pair_index == 5'(pair)) begin
                    codes[6*pair +: 6] <= ring_codes;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_index   <= '0;
            pair_index   <= '0;
            slot         <= '0;
            base_address <= '0;
            partial      <= 1'b0;
        end else if (ring_valid) begin
            if (ring_last) begin
                beat_index   <= '0;
                pair_index   <= '0;
                slot         <= next_slot;
                base_address <= slot_base(next_slot[3:1]);
                partial      <= 1'b0;
            end else begin
                beat_index   <= beat_index + 6'(payload_count);
                pair_index   <= pair_index + 5'd1;
                partial      <= ring_end[4:0] != 5'd0;
            end
        end
    end

    // ==================================================================
    // Descriptor
    // ==================================================================

    // The descriptor is pushed in the cycle after the tile's last pair,
    // which can itself push two payload beats.
    logic [255:0] descriptor_data;
    logic [7:0]   descriptor_address;
    logic         descriptor_bank;

    always_ff @(posedge clk) begin
        if (ring_valid && ring_last) begin
            descriptor_data    <= {26'd0, beat_index + 6'(payload_count), tile_crc_value, codes_merged};
            descriptor_address <= base_address + 8'd32;
            descriptor_bank    <= slot[0];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            descriptor_push <= 1'b0;
        end else begin
            descriptor_push <= ring_valid & ring_last;
        end
    end

    // ==================================================================
    // Pushes
    // ==================================================================

    always_comb begin
        if (descriptor_push) begin
            push_count          = 2'd1 + payload_count;
            push_data[255:0]    = descriptor_data;
            push_address[7:0]   = descriptor_address;
            push_bank[0]        = descriptor_bank;
            push_descriptor[0]  = 1'b1;
            push_data[511:256]  = payload_data;
            push_address[15:8]  = base_address + 8'(beat_index);
            push_bank[1]        = slot[0];
            push_descriptor[1]  = 1'b0;
        end else begin
            push_count          = payload_count;
            push_data[255:0]    = payload_data;
            push_address[7:0]   = base_address + 8'(beat_index);
            push_bank[0]        = slot[0];
            push_descriptor[0]  = 1'b0;
            push_data[511:256]  = carry_beat;
            push_address[15:8]  = base_address + 8'(beat_index) + 8'd1;
            push_bank[1]        = slot[0];
            push_descriptor[1]  = 1'b0;
        end
    end

endmodule
