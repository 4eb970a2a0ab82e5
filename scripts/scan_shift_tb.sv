// ======================================================================
// scan_shift_tb.sv
// Scan shift testbench for the stitched netlist
// ======================================================================

`timescale 1ns/1ps

module scan_shift_tb #(
    parameter int CHAINS     = 17,
    parameter int CYCLES     = 1,
    parameter int PROBES     = 4096,
    parameter int SNAP_FIRST = 0,
    parameter int SNAP_COUNT = 0
);

    logic              gpu_clk = 1'b0;
    logic              ref_clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;
    logic [CHAINS-1:0] pattern [CYCLES];
    wire  [PROBES-1:0] probe;
    string             pattern_file;

    oilbird_rsv dut (
        .gpu_clk      (gpu_clk),
        .gpu_rst_n    (1'b1),
        .ref_clk      (ref_clk),
        .ref_rst_n    (1'b1),
        .cmd_valid    (1'b0),
        .cmd_data     (64'd0),
        .cmd_ready    (),
        .xb_req_valid (),
        .xb_req_ready (1'b0),
        .xb_req_core  (),
        .xb_req_tile_x(),
        .xb_req_tile_y(),
        .xb_rsp_valid (1'b0),
        .xb_rsp_data  (1024'd0),
        .xb_rsp_last  (1'b0),
        .xb_rsp_ready (),
        .axi_awvalid  (),
        .axi_awready  (1'b0),
        .axi_awid     (),
        .axi_awaddr   (),
        .axi_awlen    (),
        .axi_awsize   (),
        .axi_awburst  (),
        .axi_awcache  (),
        .axi_awprot   (),
        .axi_awqos    (),
        .axi_wvalid   (),
        .axi_wready   (1'b0),
        .axi_wdata    (),
        .axi_wstrb    (),
        .axi_wlast    (),
        .axi_bvalid   (1'b0),
        .axi_bready   (),
        .axi_bid      (6'd0),
        .axi_bresp    (2'd0),
        .scan_en      (1'b1),
        .test_mode    (1'b1),
        .scan_in      (scan_in),
        .scan_out     (scan_out),
        .scan_probe   (probe)
    );

    // Shift at 10 ns, both clocks in phase
    initial begin
        if (!$value$plusargs("patterns=%s", pattern_file)) begin
            $fatal(1, "no +patterns file");
        end
        $readmemh(pattern_file, pattern);

        for (int t = 0; t < CYCLES; t++) begin
            scan_in = pattern[t];
            #5;
            gpu_clk = 1'b1;
            ref_clk = 1'b1;
            #4;
            $display("OUT %0d %h", t, scan_out);
            if (t >= SNAP_FIRST && t < SNAP_FIRST + SNAP_COUNT) begin
                for (int base = 0; base < PROBES; base += 4096) begin
                    $display("SNAP %0d %0d %h", t, base, probe[base +: 4096]);
                end
            end
            #1;
            gpu_clk = 1'b0;
            ref_clk = 1'b0;
        end

        $display("SHIFT DONE %0d", CYCLES);
        $finish;
    end

endmodule
