// ======================================================================
// tile_crc.sv
// CRC-32 of the resolved tile
// ======================================================================

module tile_crc #(
    parameter int LANES = 8
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                lane_valid,
    input  logic                lane_first,
    input  logic                lane_last,
    input  logic [LANES*32-1:0] pixels,
    output logic [31:0]         tile_crc_value
);

    localparam int          WIDTH      = LANES * 32;
    localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

    // ==================================================================
    // Update matrix
    // ==================================================================

    // Row i lists the state bits (low 32) and data bits (above) whose
    // XOR gives state bit i after WIDTH data bits, LSB first. The rows
    // are kept in one flat vector for simulators without packed arrays
    // of arrays in constants.
    localparam int ROW = WIDTH + 32;

    function automatic logic [32*ROW-1:0] update_matrix();
        logic [ROW-1:0] rows [32];
        logic [ROW-1:0] feedback;
        logic [32*ROW-1:0] flat;
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
            rows[bit_index] = ROW'(1) << bit_index;
        end
        for (int data_index = 0; data_index < WIDTH; data_index++) begin
            feedback = rows[0] ^ (ROW'(1) << (32 + data_index));
            for (int bit_index = 0; bit_index < 31; bit_index++) begin
                rows[bit_index] = rows[bit_index+1] ^ (POLYNOMIAL[bit_index] ? feedback : '0);
            end
            rows[31] = POLYNOMIAL[31] ? feedback : '0;
        end
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
            flat[ROW*bit_index +: ROW] = rows[bit_index];
        end
        return flat;
    endfunction

    localparam logic [32*ROW-1:0] MATRIX = update_matrix();

    function automatic logic [31:0] advance(input logic [31:0] state);
        logic [31:0] result;
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
            result[bit_index] = ^(state & MATRIX[ROW*bit_index +: 32]);
        end
        return result;
    endfunction

    localparam logic [31:0] SEED_TERM = advance(32'hFFFFFFFF);

    // ==================================================================
    // Data term
    // ==================================================================

    logic [31:0] data_term;
    logic [31:0] term;
    logic        term_valid;
    logic        term_first;
    logic        term_last;

    always_comb begin
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
            data_term[bit_index] = ^(pixels & MATRIX[ROW*bit_index + 32 +: WIDTH]);
        end
    end

    always_ff @(posedge clk) begin
        term <= data_term;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            term_valid <= 1'b0;
            term_first <= 1'b0;
            term_last  <= 1'b0;
        end else begin
            term_valid <= lane_valid;
            term_first <= lane_first;
            term_last  <= lane_last;
        end
    end

    // ==================================================================
    // State
    // ==================================================================

    logic [31:0] state;
    logic [31:0] state_next;

    assign state_next = (term_first ? SEED_TERM : advance(state)) ^ term;

    always_ff @(posedge clk) begin
        if (term_valid) begin
            state <= state_next;
        end
        if (term_valid && term_last) begin
            tile_crc_value <= ~state_next;
        end
    end

endmodule
