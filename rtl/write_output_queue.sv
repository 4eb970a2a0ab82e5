// ======================================================================
// write_output_queue.sv
// Two-entry queue whose head drives AXI pins
// ======================================================================

module write_output_queue #(
    parameter int WIDTH = 54
) (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    output logic             push_ready,

    output logic             head_valid,
    output logic [WIDTH-1:0] head_data,
    input  logic             pin_ready
);

    logic             second_valid;
    logic [WIDTH-1:0] second_data;
    logic             head_load;

    // The pin ready only enables the head and second registers. The push
    // side sees a registered ready, so it never waits on the pin.
    assign push_ready = !second_valid;
    assign head_load  = !head_valid || pin_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_valid   <= 1'b0;
            second_valid <= 1'b0;
        end else if (head_load) begin
            head_valid   <= second_valid || push;
            second_valid <= 1'b0;
        end else if (push) begin
            second_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (head_load) begin
            head_data <= second_valid ? second_data : push_data;
        end
        if (!head_load && push) begin
            second_data <= push_data;
        end
    end

endmodule
