{
  "top": "kabru_me",
  "files": [
    "rtl/kabru_pkg.sv",
    "rtl/kabru_bank_ram.sv",
    "rtl/kabru_clock_gate.sv",
    "rtl/kabru_copy_buffer.sv",
    "rtl/kabru_field_ram.sv",
    "rtl/kabru_inflight_queue.sv",
    "rtl/kabru_me.sv",
    "rtl/kabru_pixel_convert.sv",
    "rtl/kabru_pkg.sv",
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
    "rtl/kabru_tile.sv",
    "rtl/kabru_tile_lane.sv",
    "rtl/kabru_tile_select.sv",
    "rtl/kabru_tile_tree.sv",
    "rtl/kabru_vector_queue.sv",
    "rtl/kabru_window_writer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kabru_me_tb",
    "files": [
      "models/fakeram7_64x256.sv",
      "models/fakeram_256x128.sv",
      "models/fakeram_256x64.sv",
      "tb/kabru_me_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random_ready +seed=1",
      "+test=settings",
      "+test=clk_reset +seed=6 +start=clk_first +verilator+rand+reset+2 +verilator+seed+6",
      "+test=ring_reset +seed=3 +start=ring_first +verilator+rand+reset+2 +verilator+seed+3",
      "+test=both_resets +seed=4 +start=both +verilator+rand+reset+2 +verilator+seed+4",
      "+test=framing",
      "+test=early_tlast",
      "+test=ring +seed=5 +start=clk_first +verilator+rand+reset+2 +verilator+seed+5",
      "+test=small +seed=1",
      "+test=stalls +seed=2",
      "+test=clk_reset +seed=2 +start=both +verilator+rand+reset+2 +verilator+seed+2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kabru_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram_256x64",
    "kabru_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "flow/top/kabru_me.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": 64
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
