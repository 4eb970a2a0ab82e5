// ======================================================================
// timestamp_counter.sv
// Free-running ref_clk count, Gray coded
// ======================================================================

module timestamp_counter (
    input  logic        clk,
    input  logic        rst_n,
    output logic [63:0] count_gray,
    output logic        count_valid
);

    logic        reset_delay_first;
    logic        reset_delay_second;
    logic [63:0] count;
    logic [63:0] count_next;

    // Reset retiming
    // The synchronizer output falls asynchronously. Two more flops make
    // the clear of the count a timed, synchronous event.
    always_ff @(posedge clk) begin
        reset_delay_first  <= rst_n;
        reset_delay_second <= reset_delay_first;
    end

    assign count_next = count + 64'd1;

    // Count and Gray register
    // On reset the valid flag falls first. The count and the Gray register
    // clear only once the registered flag is 0, so the capture side never
    // takes a word that changes many bits at once.
    always_ff @(posedge clk) begin
        if (!reset_delay_second) begin
            count_valid <= 1'b0;
            if (!count_valid) begin
                count      <= '0;
                count_gray <= '0;
            end
        end else if (!count_valid) begin
            count_valid <= 1'b1;
        end else begin
            count      <= count_next;
            count_gray <= count_next ^ (count_next >> 1);
        end
    end

endmodule
