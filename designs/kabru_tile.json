{
  "top": "kabru_tile",
  "files": [
    "rtl/kabru_pkg.sv",
    "rtl/kabru_clock_gate.sv",
    "rtl/kabru_tile.sv",
    "rtl/kabru_tile_lane.sv",
    "rtl/kabru_tile_select.sv",
    "rtl/kabru_tile_tree.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kabru_me_tb",
    "files": [
      "rtl/kabru_bank_ram.sv",
      "rtl/kabru_copy_buffer.sv",
      "rtl/kabru_field_ram.sv",
      "rtl/kabru_inflight_queue.sv",
      "rtl/kabru_me.sv",
      "rtl/kabru_pixel_convert.sv",
      "rtl/kabru_read_path.sv",
      "rtl/kabru_reduction.sv",
      "rtl/kabru_reference_ram.sv",
      "rtl/kabru_reset_sync.sv",
      "rtl/kabru_ring_clk_side.sv",
      "rtl/kabru_ring_node.sv",
      "rtl/kabru_rotator.sv",
      "rtl/kabru_search_control.sv",
      "rtl/kabru_sequencer.sv",
      "rtl/kabru_status.sv",
      "rtl/kabru_sync_bit.sv",
      "rtl/kabru_vector_queue.sv",
      "rtl/kabru_window_writer.sv",
      "models/fakeram7_64x256.sv",
      "models/fakeram_256x128.sv",
      "models/fakeram_256x64.sv",
      "tb/kabru_me_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kabru_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "flow/tile/kabru_tile.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}