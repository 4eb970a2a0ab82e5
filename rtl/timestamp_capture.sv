// ======================================================================
// timestamp_capture.sv
// Gray count capture into gpu_clk
// ======================================================================

module timestamp_capture (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [63:0] count_gray,
    input  logic        count_valid,
    output logic [63:0] timestamp
);

    logic [63:0] gray_sync;
    logic        valid_sync;
    logic [63:0] suffix [7];
    logic [63:0] count_binary;

    bit_sync #(.WIDTH(64)) gray_synchronizer (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (count_gray),
        .q     (gray_sync)
    );

    bit_sync #(.WIDTH(1)) valid_synchronizer (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (count_valid),
        .q     (valid_sync)
    );

    // Gray to binary
    // Bit i is the XOR of Gray bits 63 to i. A log-depth prefix keeps it
    // to six XOR levels instead of a 63-gate chain.
    always_comb begin
        suffix[0] = gray_sync;
        for (int level = 0; level < 6; level++) begin
            for (int i = 0; i < 64; i++) begin
                if (i + (1 << level) < 64) begin
                    suffix[level + 1][i] = suffix[level][i] ^ suffix[level][i + (1 << level)];
                end else begin
                    suffix[level + 1][i] = suffix[level][i];
                end
            end
        end
        count_binary = suffix[6];
    end

    // Capture while the count is valid
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            timestamp <= '0;
        end else if (valid_sync) begin
            timestamp <= count_binary;
        end
    end

endmodule
