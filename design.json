{
  "top": "rtu_top",
  "files": [
    "rtl/rtu_clock_gate.sv",
    "rtl/rtu_tile_align.sv",
    "rtl/rtu_tile_rotate.sv",
    "rtl/rtu_tile_bounds.sv",
    "rtl/rtu_tile_narrow_shift.sv",
    "rtl/rtu_tile_narrow.sv",
    "rtl/rtu_tile_mantissa.sv",
    "rtl/rtu_tile_normalize.sv",
    "rtl/rtu_tile_recip.sv",
    "rtl/rtu_tile_slab.sv",
    "rtl/rtu_tile_scale.sv",
    "rtl/rtu_tile_resolve.sv",
    "rtl/rtu_tile.sv",
    "rtl/rtu_sync.sv",
    "rtl/rtu_test_mux.sv",
    "rtl/rtu_reset.sv",
    "rtl/rtu_sequencer.sv",
    "rtl/rtu_matrix_ram.sv",
    "rtl/rtu_decompress.sv",
    "rtl/rtu_lane_ingress.sv",
    "rtl/rtu_lane_egress.sv",
    "rtl/rtu_popcount.sv",
    "rtl/rtu_reg_port.sv",
    "rtl/rtu_reg_file.sv",
    "rtl/rtu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rtu_top_tb",
    "files": [
      "tb/rtu_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=instance_switch",
      "+test=fill_hazards",
      "+test=unfilled",
      "+test=arith",
      "+test=reg_reset",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rtu_model.py",
  "macros": [
    "fakeram_256x128",
    "rtu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rtu_top/setup.tcl",
    "sdc": [
      "constraints/rtu_top.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
