// ======================================================================
// xprop_tb.sv
// Four-state reset testbench of oilbird_rsv
// ======================================================================

`timescale 1ns/1ps

// RESET_CYCLES holds both resets for four ref_clk periods
module xprop_tb #(
    parameter int RESET_CYCLES = 240,
    parameter int IDLE_CYCLES  = 300,
    parameter int RUN_CYCLES   = 1600
);

    localparam real GPU_PERIOD = 0.943;
    localparam real REF_PERIOD = 52.083;
    localparam int  CONTROLS   = 10;
    localparam int  PACKETS    = 16;

    // ------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------

    logic          gpu_clk      = 1'b0;
    logic          ref_clk      = 1'b0;
    logic          gpu_rst_n    = 1'b0;
    logic          ref_rst_n    = 1'b0;
    logic          cmd_valid    = 1'b0;
    logic [63:0]   cmd_data     = 'x;
    logic          xb_req_ready = 1'b0;
    logic          xb_rsp_valid = 1'b0;
    logic [1023:0] xb_rsp_data  = 'x;
    logic          xb_rsp_last  = 1'b0;
    logic          axi_awready  = 1'b0;
    logic          axi_wready   = 1'b0;
    logic          axi_bvalid   = 1'b0;
    logic [5:0]    axi_bid      = 'x;
    logic [1:0]    axi_bresp    = 'x;

    wire           cmd_ready;
    wire           xb_req_valid;
    wire  [2:0]    xb_req_core;
    wire  [6:0]    xb_req_tile_x;
    wire  [7:0]    xb_req_tile_y;
    wire           xb_rsp_ready;
    wire           axi_awvalid;
    wire  [5:0]    axi_awid;
    wire  [39:0]   axi_awaddr;
    wire  [7:0]    axi_awlen;
    wire  [2:0]    axi_awsize;
    wire  [1:0]    axi_awburst;
    wire  [3:0]    axi_awcache;
    wire  [2:0]    axi_awprot;
    wire  [3:0]    axi_awqos;
    wire           axi_wvalid;
    wire  [255:0]  axi_wdata;
    wire  [31:0]   axi_wstrb;
    wire           axi_wlast;
    wire           axi_bready;
    wire  [16:0]   scan_out;

    oilbird_rsv dut (
        .gpu_clk      (gpu_clk),
        .gpu_rst_n    (gpu_rst_n),
        .ref_clk      (ref_clk),
        .ref_rst_n    (ref_rst_n),
        .cmd_valid    (cmd_valid),
        .cmd_data     (cmd_data),
        .cmd_ready    (cmd_ready),
        .xb_req_valid (xb_req_valid),
        .xb_req_ready (xb_req_ready),
        .xb_req_core  (xb_req_core),
        .xb_req_tile_x(xb_req_tile_x),
        .xb_req_tile_y(xb_req_tile_y),
        .xb_rsp_valid (xb_rsp_valid),
        .xb_rsp_data  (xb_rsp_data),
        .xb_rsp_last  (xb_rsp_last),
        .xb_rsp_ready (xb_rsp_ready),
        .axi_awvalid  (axi_awvalid),
        .axi_awready  (axi_awready),
        .axi_awid     (axi_awid),
        .axi_awaddr   (axi_awaddr),
        .axi_awlen    (axi_awlen),
        .axi_awsize   (axi_awsize),
        .axi_awburst  (axi_awburst),
        .axi_awcache  (axi_awcache),
        .axi_awprot   (axi_awprot),
        .axi_awqos    (axi_awqos),
        .axi_wvalid   (axi_wvalid),
        .axi_wready   (axi_wready),
        .axi_wdata    (axi_wdata),
        .axi_wstrb    (axi_wstrb),
        .axi_wlast    (axi_wlast),
        .axi_bvalid   (axi_bvalid),
        .axi_bready   (axi_bready),
        .axi_bid      (axi_bid),
        .axi_bresp    (axi_bresp),
        .scan_en      (1'b0),
        .test_mode    (1'b0),
        .scan_in      (17'd0),
        .scan_out     (scan_out)
    );

    // ------------------------------------------------------------------
    // Outputs under check
    // ------------------------------------------------------------------

    // Payload outputs count only while their valid is 1, and the
    // constant outputs and scan_out in every cycle.
    string               control_name   [CONTROLS];
    logic [CONTROLS-1:0] unknown;
    int                  unknown_cycles [CONTROLS];
    int                  first_unknown  [CONTROLS];

    initial begin
        control_name[0] = "cmd_ready";
        control_name[1] = "xb_req_valid";
        control_name[2] = "xb_rsp_ready";
        control_name[3] = "axi_awvalid";
        control_name[4] = "axi_wvalid";
        control_name[5] = "axi_wlast";
        control_name[6] = "axi_bready";
        control_name[7] = "xb_req_core,xb_req_tile_x,xb_req_tile_y(valid)";
        control_name[8] = "axi_awid,axi_awaddr,axi_awlen(valid)";
        control_name[9] = "constant_outputs,scan_out";
        for (int i = 0; i < CONTROLS; i++) begin
            unknown_cycles[i] = 0;
            first_unknown[i]  = -1;
        end
    end

    // Sampled in the run loop rather than by always_comb, whose first
    // evaluation at time 0 can miss the tie cells settling. Each signal
    // gets its own $isunknown, because Icarus 13 reported known
    // concatenations wider than 64 bits as unknown.
    task automatic sample_unknown();
        unknown[0] = $isunknown(cmd_ready);
        unknown[1] = $isunknown(xb_req_valid);
        unknown[2] = $isunknown(xb_rsp_ready);
        unknown[3] = $isunknown(axi_awvalid);
        unknown[4] = $isunknown(axi_wvalid);
        unknown[5] = $isunknown(axi_wlast);
        unknown[6] = $isunknown(axi_bready);
        unknown[7] = xb_req_valid === 1'b1
                     && ($isunknown(xb_req_core) || $isunknown(xb_req_tile_x)
                         || $isunknown(xb_req_tile_y));
        unknown[8] = axi_awvalid === 1'b1
                     && ($isunknown(axi_awid) || $isunknown(axi_awaddr)
                         || $isunknown(axi_awlen));
        unknown[9] = $isunknown(axi_awsize) || $isunknown(axi_awburst)
                     || $isunknown(axi_awcache) || $isunknown(axi_awprot)
                     || $isunknown(axi_awqos) || $isunknown(axi_wstrb)
                     || $isunknown(scan_out);
    endtask

    // ------------------------------------------------------------------
    // Command sequence
    // ------------------------------------------------------------------

    // An empty pass, whose bitmap write-out and fence use every AXI
    // channel, then a pass of two tiles whose reads are never answered.
    logic [63:0] packet [PACKETS];

    initial begin
        packet[0]  = 64'h1003_0000_1000_0000;
        packet[1]  = 64'h2000_0000_2000_0000;
        packet[2]  = 64'h3000_0000_3000_0000;
        packet[3]  = 64'h4000_0000_4000_0000;
        packet[4]  = 64'h5000_0000_89ab_cdef;
        packet[5]  = 64'h6000_0000_0123_4567;
        packet[6]  = 64'h9000_0000_0000_0000;
        packet[7]  = 64'h1005_0000_5000_0000;
        packet[8]  = 64'h2000_0000_6000_0000;
        packet[9]  = 64'h3000_0000_7000_0000;
        packet[10] = 64'h4000_0000_8000_0000;
        packet[11] = 64'h5000_0000_0000_0011;
        packet[12] = 64'h6000_0000_0000_0022;
        packet[13] = 64'h8000_0002_0000_1109;
        packet[14] = 64'h8000_0006_0000_0364;
        packet[15] = 64'h9000_0000_0000_0000;
    end

    // ------------------------------------------------------------------
    // AXI write slave
    // ------------------------------------------------------------------

    // IDs of accepted bursts in AW order, and responses due after each
    // burst's last beat
    logic [5:0] burst_id    [$];
    logic [5:0] response_id [$];
    int         response_delay;

    // ------------------------------------------------------------------
    // Clocks, resets and run
    // ------------------------------------------------------------------

    always #(REF_PERIOD / 2) ref_clk = ~ref_clk;

    int cycle;
    int sent;
    int requests;
    int bursts;
    int beats;
    int responses;
    bit checking;

    initial begin
        sent           = 0;
        requests       = 0;
        bursts         = 0;
        beats          = 0;
        responses      = 0;
        checking       = 0;
        response_delay = 0;

        for (cycle = -RESET_CYCLES; cycle < RUN_CYCLES; cycle++) begin
            // Judge and sample just ahead of the rising edge
            #(GPU_PERIOD / 2);
            if (checking) begin
                sample_unknown();
                for (int i = 0; i < CONTROLS; i++) begin
                    if (unknown[i]) begin
                        if (first_unknown[i] < 0) begin
                            first_unknown[i] = cycle;
                        end
                        unknown_cycles[i]++;
                    end
                end
            end

            if (cmd_valid && cmd_ready === 1'b1) begin
                sent++;
            end
            if (xb_req_valid === 1'b1 && xb_req_ready) begin
                requests++;
            end
            if (axi_awvalid === 1'b1 && axi_awready) begin
                burst_id.push_back(axi_awid);
                bursts++;
            end
            if (axi_wvalid === 1'b1 && axi_wready) begin
                beats++;
                if (axi_wlast === 1'b1 && burst_id.size() > 0) begin
                    response_id.push_back(burst_id.pop_front());
                end
            end
            if (axi_bvalid && axi_bready === 1'b1) begin
                void'(response_id.pop_front());
                responses++;
                response_delay = 4;
            end

            gpu_clk = 1'b1;
            #0.1;

            // Next inputs, after the edge
            if (cycle == 0) begin
                gpu_rst_n    = 1'b1;
                ref_rst_n    = 1'b1;
                xb_req_ready = 1'b1;
                axi_awready  = 1'b1;
                axi_wready   = 1'b1;
                checking     = 1;
            end

            if (cycle >= IDLE_CYCLES && sent < PACKETS) begin
                cmd_valid = 1'b1;
                cmd_data  = packet[sent];
            end else begin
                cmd_valid = 1'b0;
                cmd_data  = 'x;
            end

            if (response_delay > 0) begin
                response_delay--;
            end
            if (response_id.size() > 0 && response_delay == 0) begin
                axi_bvalid = 1'b1;
                axi_bid    = response_id[0];
                axi_bresp  = 2'b00;
            end else begin
                axi_bvalid = 1'b0;
                axi_bid    = 'x;
                axi_bresp  = 'x;
            end

            #(GPU_PERIOD / 2 - 0.1);
            gpu_clk = 1'b0;
        end

        for (int i = 0; i < CONTROLS; i++) begin
            $display("OUTPUT %s unknown_cycles %0d first %0d", control_name[i],
                     unknown_cycles[i], first_unknown[i]);
        end
        $display("ACTIVITY packets %0d/%0d requests %0d bursts %0d beats %0d responses %0d",
                 sent, PACKETS, requests, bursts, beats, responses);
        $display("XPROP DONE %0d", RUN_CYCLES);
        $finish;
    end

endmodule
