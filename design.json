{
  "top": "oilbird_rsv",
  "files": [
    "rtl/axi_write_master.sv",
    "rtl/beat_packer.sv",
    "rtl/bit_sync.sv",
    "rtl/block_compressor.sv",
    "rtl/clock_gate.sv",
    "rtl/command_decoder.sv",
    "rtl/ingress_buffer.sv",
    "rtl/oilbird_rsv.sv",
    "rtl/reset_sync.sv",
    "rtl/resolve_lane.sv",
    "rtl/retire_queue.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x28.sv",
    "rtl/staging_buffer.sv",
    "rtl/store_scheduler.sv",
    "rtl/tile_crc.sv",
    "rtl/tile_datapath.sv",
    "rtl/tile_list.sv",
    "rtl/timestamp_capture.sv",
    "rtl/timestamp_counter.sv",
    "rtl/write_output_queue.sv",
    "rtl/write_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "gpu_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ref_clk",
      "period_ns": 52.083,
      "target_ns": 52.083
    }
  ],
  "reset": {
    "port": "gpu_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ref_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "oilbird_rsv_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_64x28.sv",
      "tb/oilbird_tb_pkg.sv",
      "tb/command_driver.sv",
      "tb/crossbar_model.sv",
      "tb/axi_write_slave.sv",
      "tb/scoreboard.sv",
      "tb/protocol_checker.sv",
      "tb/oilbird_rsv_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 4,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=raw_stall",
      "+test=gpu_reset",
      "+test=ref_reset",
      "+test=responses",
      "+test=passes +verilator+rand+reset+2 +verilator+seed+1",
      "+test=pass_end",
      "+test=bank_conflict"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/oilbird_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "tile_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}