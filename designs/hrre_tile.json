{
  "top": "hrre_tile",
  "files": [
    "rtl/hrre_pkg.sv",
    "rtl/hrre_clock_gate.sv",
    "rtl/hrre_tile_cfg.sv",
    "rtl/hrre_row_pass.sv",
    "rtl/hrre_line_ctrl.sv",
    "rtl/hrre_col_pass.sv",
    "rtl/hrre_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hrre_tb",
    "files": [
      "rtl/hrre_in_port.sv",
      "rtl/hrre_parser.sv",
      "rtl/hrre_cfg_regs.sv",
      "rtl/hrre_broadcast.sv",
      "rtl/hrre_line_ram.sv",
      "rtl/hrre_reduce.sv",
      "rtl/hrre_out_format.sv",
      "rtl/hrre_top.sv",
      "tb/hrre_tb.sv"
    ],
    "instance": "dut.g_term[0].u_tile",
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=groupings",
      "+test=saturation",
      "+test=config_offsets",
      "+test=idle",
      "+test=malformed",
      "+test=reset_mid",
      "+test=reset_random +verilator+rand+reset+2 +verilator+seed+11",
      "+test=line_order",
      "+test=resets_back_to_back"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hrre_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hrre_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
