// ======================================================================
// resolve_lane.sv
// Four-sample average of one pixel
// ======================================================================

module resolve_lane (
    input  logic         clk,
    input  logic [127:0] samples,
    output logic [31:0]  pixel
);

    logic [31:0] average;

    always_comb begin
        for (int channel = 0; channel < 4; channel++) begin
            logic [9:0] first_pair;
            logic [9:0] second_pair;
            logic [9:0] sum;
            first_pair  = 10'(samples[8*channel +: 8]) + 10'(samples[32 + 8*channel +: 8]);
            second_pair = 10'(samples[64 + 8*channel +: 8]) + 10'(samples[96 + 8*channel +: 8]) + 10'd2;
            sum         = first_pair + second_pair;
            average[8*channel +: 8] = 8'(sum >> 2);
        end
    end

    always_ff @(posedge clk) begin
        pixel <= average;
    end

endmodule
