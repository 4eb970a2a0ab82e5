// ======================================================================
// bit_sync.sv
// Two-flop synchronizer per bit
// ======================================================================

module bit_sync #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic [WIDTH-1:0] stage_first;
    logic [WIDTH-1:0] stage_second;

    // The first stage has no reset, so nothing but the foreign bit
    // reaches its input.
    always_ff @(posedge clk) begin
        stage_first <= d;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_second <= '0;
        end else begin
            stage_second <= stage_first;
        end
    end

    assign q = stage_second;

endmodule
