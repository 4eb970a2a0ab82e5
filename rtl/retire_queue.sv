// ======================================================================
// retire_queue.sv
// IDs of retired tiles awaiting their bitmap write
// ======================================================================

module retire_queue #(
    parameter int INDEX_BITS = 6,
    parameter int WIDTH      = 6
) (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             push,
    input  logic [WIDTH-1:0] push_id,

    input  logic             pop,
    output logic             head_valid,
    output logic [WIDTH-1:0] head_id
);

    localparam int DEPTH = 2 ** INDEX_BITS;

    // One entry per ID, and an ID leaves the pool until its entry has
    // been written to the bitmap, so the queue cannot overflow.
    logic [WIDTH-1:0]      entry [DEPTH];
    logic [INDEX_BITS-1:0] write_index;
    logic [INDEX_BITS-1:0] read_index;
    logic [INDEX_BITS:0]   count;

    assign head_valid = count != '0;
    assign head_id    = entry[read_index];

    always_ff @(posedge clk) begin
        if (push) begin
            entry[write_index] <= push_id;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_index <= '0;
            read_index  <= '0;
            count       <= '0;
        end else begin
            if (push) begin
                write_index <= write_index + 1'b1;
            end
            if (pop) begin
                read_index <= read_index + 1'b1;
            end
            count <= count + (INDEX_BITS+1)'(push) - (INDEX_BITS+1)'(pop);
        end
    end

endmodule
