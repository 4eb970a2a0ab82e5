// ======================================================================
// clock_gate.sv
// Latch-based clock gate
// ======================================================================

module clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);

    logic enable_latched;

    // Synthesis replaces this module with the kit's ICG cell. This latch
    // models it for simulation.
    always_latch begin
        if (!clk) begin
            enable_latched = enable | test_enable;
        end
    end

    assign gated_clk = clk & enable_latched;

endmodule
