// ======================================================================
// block_compressor.sv
// Base and delta width of each 4x4 block
// ======================================================================

module block_compressor #(
    parameter int LANES = 8
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                lane_valid,
    input  logic                lane_first,
    input  logic                lane_last,
    input  logic [LANES*32-1:0] pixels,

    output logic                block_valid,
    output logic                block_last,
    output logic [31:0]         block_base,
    output logic [11:0]         block_code,
    output logic [511:0]        block_deltas
);

    localparam int GROUPS     = 16 / LANES;
    localparam int GROUP_BITS = GROUPS > 2 ? 2 : 1;
    localparam int LEVELS     = LANES > 4 ? 3 : 2;

    function automatic logic [7:0] smaller(input logic [7:0] left, input logic [7:0] right);
        return left < right ? left : right;
    endfunction

    // ==================================================================
    // Block assembly and group minimum
    // ==================================================================

    logic [GROUP_BITS-1:0]           group_count;
    logic [GROUP_BITS-1:0]           group;
    logic [511:0]                    block_pixels;
    logic [31:0]                     group_minimum;
    logic [31:0]                     group_minimum_next;
    logic [31:0]                     earlier_minimum;
    logic                            block_ready;
    logic                            block_ready_last;

    assign group = lane_first ? '0 : group_count;

    // Balanced tree over the lanes of one group
    always_comb begin
        for (int channel = 0; channel < 4; channel++) begin
            logic [7:0] tree [LANES];
            for (int lane = 0; lane < LANES; lane++) begin
                tree[lane] = pixels[32*lane + 8*channel +: 8];
            end
            for (int level = 0; level < LEVELS; level++) begin
                for (int lane = 0; lane < LANES; lane++) begin
                    if (lane % (2 << level) == 0) begin
                        tree[lane] = smaller(tree[lane], tree[lane + (1 << level)]);
                    end
                end
            end
            group_minimum_next[8*channel +: 8] = tree[0];
        end
    end

    always_ff @(posedge clk) begin
        if (lane_valid) begin
            // Each slice is written under its own compare. Yosys writes a
            // variable part-select as a select from a negative offset,
            // which Verilator evaluates wrongly.
            for (int slice = 0; slice < GROUPS; slice++) begin
                if (group == GROUP_BITS'(slice)) begin
                    block_pixels[LANES*32*slice +: LANES*32] <= pixels;
                end
            end
            group_minimum <= group_minimum_next;
            for (int channel = 0; channel < 4; channel++) begin
                earlier_minimum[8*channel +: 8] <= group == '0 ? 8'hFF
                                                               : smaller(earlier_minimum[8*channel +: 8], group_minimum[8*channel +: 8]);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            group_count      <= '0;
            block_ready      <= 1'b0;
            block_ready_last <= 1'b0;
        end else begin
            if (lane_valid) begin
                group_count <= group + 1'b1;
            end
            block_ready      <= lane_valid && group == GROUP_BITS'(GROUPS - 1);
            block_ready_last <= lane_valid & lane_last;
        end
    end

    // ==================================================================
    // Deltas and code
    // ==================================================================

    // The deltas are kept even for a raw field, and the packer adds the
    // base back, so the width decision does not have to steer the words.
    logic [31:0]  base_next;
    logic [11:0]  code_next;
    logic [511:0] deltas_next;

    always_comb begin
        for (int channel = 0; channel < 4; channel++) begin
            logic [7:0] minimum;
            logic [7:0] spread;
            logic [2:0] width;

            minimum = smaller(earlier_minimum[8*channel +: 8], group_minimum[8*channel +: 8]);
            spread  = '0;
            for (int index = 0; index < 16; index++) begin
                logic [7:0] delta;
                delta  = block_pixels[32*index + 8*channel +: 8] - minimum;
                spread = spread | delta;
                deltas_next[128*channel + 8*index +: 8] = delta;
            end

            // The widest delta has the highest bit of the OR of all deltas
            width = 3'd0;
            for (int bit_index = 0; bit_index < 6; bit_index++) begin
                if (spread[bit_index]) begin
                    width = 3'(bit_index + 1);
                end
            end

            base_next[8*channel +: 8] = minimum;
            code_next[3*channel +: 3] = spread[7:6] != 2'b00 ? 3'd7 : width;
        end
    end

    always_ff @(posedge clk) begin
        if (block_ready) begin
            block_base  <= base_next;
            block_code  <= code_next;
            block_deltas <= deltas_next;
            block_last  <= block_ready_last;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            block_valid <= 1'b0;
        end else begin
            block_valid <= block_ready;
        end
    end

endmodule
