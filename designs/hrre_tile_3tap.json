{
  "top": "hrre_tile",
  "files": [
    "build/hrre_3tap/src/rtl/hrre_pkg.sv",
    "build/hrre_3tap/src/rtl/hrre_clock_gate.sv",
    "build/hrre_3tap/src/rtl/hrre_tile_cfg.sv",
    "build/hrre_3tap/src/rtl/hrre_row_pass.sv",
    "build/hrre_3tap/src/rtl/hrre_line_ctrl.sv",
    "build/hrre_3tap/src/rtl/hrre_col_pass.sv",
    "build/hrre_3tap/src/rtl/hrre_tile.sv"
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
      "build/hrre_3tap/src/rtl/hrre_in_port.sv",
      "build/hrre_3tap/src/rtl/hrre_parser.sv",
      "build/hrre_3tap/src/rtl/hrre_cfg_regs.sv",
      "build/hrre_3tap/src/rtl/hrre_broadcast.sv",
      "build/hrre_3tap/src/rtl/hrre_line_ram.sv",
      "build/hrre_3tap/src/rtl/hrre_reduce.sv",
      "build/hrre_3tap/src/rtl/hrre_out_format.sv",
      "build/hrre_3tap/src/rtl/hrre_top.sv",
      "build/hrre_3tap/src/tb/hrre_tb.sv"
    ],
    "instance": "dut.g_term[0].u_tile",
    "inc": [],
    "data": [
      "build/hrre_3tap/src/tests/cases/3tap"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/hrre_3tap/src/tests/cases/3tap +period_ns=0.709",
      "+test=flare +cases=build/hrre_3tap/src/tests/cases/3tap +period_ns=0.709",
      "+test=groupings +cases=build/hrre_3tap/src/tests/cases/3tap +period_ns=0.709",
      "+test=saturation +cases=build/hrre_3tap/src/tests/cases/3tap +period_ns=0.709",
      "+test=config_offsets +cases=build/hrre_3tap/src/tests/cases/3tap +period_ns=0.709",
      "+test=idle +cases=build/hrre_3tap/src/tests/cases/3tap +period_ns=0.709",
      "+test=malformed +cases=build/hrre_3tap/src/tests/cases/3tap +period_ns=0.709",
      "+test=reserved_header +cases=build/hrre_3tap/src/tests/cases/3tap +period_ns=0.709",
      "+test=reset_mid +cases=build/hrre_3tap/src/tests/cases/3tap +period_ns=0.709",
      "+test=reset_random +verilator+rand+reset+2 +verilator+seed+11 +cases=build/hrre_3tap/src/tests/cases/3tap +period_ns=0.709",
      "+test=line_order +cases=build/hrre_3tap/src/tests/cases/3tap +period_ns=0.709",
      "+test=resets_back_to_back +cases=build/hrre_3tap/src/tests/cases/3tap +period_ns=0.709"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/hrre_3tap/src/model/hrre_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hrre_tile_3tap.func.sdc"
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
