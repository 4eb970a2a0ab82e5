// ======================================================================
// sram_64x28.sv
// Tile-list SRAM with registered inputs
// ======================================================================

module sram_64x28 (
    input  logic        clk,
    input  logic        ce,
    input  logic        we,
    input  logic [5:0]  addr,
    input  logic [27:0] wdata,
    output logic [27:0] rdata
);

    logic        ce_reg;
    logic        we_reg;
    logic [5:0]  addr_reg;
    logic [27:0] wdata_reg;

    // Input registers next to the macro
    always_ff @(posedge clk) begin
        ce_reg    <= ce;
        we_reg    <= we;
        addr_reg  <= addr;
        wdata_reg <= wdata;
    end

    fakeram7_64x28 macro (
        .rd_out  (rdata),
        .addr_in (addr_reg),
        .we_in   (we_reg),
        .wd_in   (wdata_reg),
        .clk     (clk),
        .ce_in   (ce_reg)
    );

endmodule
