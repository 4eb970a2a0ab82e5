// ======================================================================
// reset_sync.sv
// Reset synchronizer, asynchronous assert
// ======================================================================

module reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_n_out
);

    logic stage_first;
    logic stage_second;

    // These two flops are the only ones with an asynchronous clear.
    always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            stage_first  <= 1'b0;
            stage_second <= 1'b0;
        end else begin
            stage_first  <= 1'b1;
            stage_second <= stage_first;
        end
    end

    assign rst_n_out = test_mode ? rst_n_in : stage_second;

endmodule
