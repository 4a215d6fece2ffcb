{
  "top": "xtc_tile",
  "files": [
    "rtl/xtc_pkg.sv",
    "rtl/xtc_clock_gate.sv",
    "rtl/xtc_tile_recode.sv",
    "rtl/xtc_tile_booth.sv",
    "rtl/xtc_tile_lane.sv",
    "rtl/xtc_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.64,
      "target_ns": 0.64
    }
  ],
  "reset": null,
  "bench": {
    "top": "xtc_tb",
    "files": [
      "rtl/xtc_sync.sv",
      "rtl/xtc_sram_256x64.sv",
      "rtl/xtc_sram_128x64.sv",
      "rtl/xtc_input_stage.sv",
      "rtl/xtc_output_stage.sv",
      "rtl/xtc_passthrough.sv",
      "rtl/xtc_bridge.sv",
      "rtl/xtc_reg_file.sv",
      "rtl/xtc_tap_control.sv",
      "rtl/xtc_capture.sv",
      "rtl/xtc_sequencer.sv",
      "rtl/xtc_lms_engine.sv",
      "rtl/xtc_control.sv",
      "rtl/xtc_top.sv",
      "tb/xtc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=swap",
      "+test=learn_k4",
      "+test=learn_k15",
      "+test=fit_conflicts",
      "+test=registers",
      "+test=gaps",
      "+test=arm_phases",
      "+test=reset_compute",
      "+test=reset_config",
      "+test=reset_both",
      "+test=reset_start +verilator+rand+reset+2 +verilator+seed+1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/xtc_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/xtc_tile.func.sdc"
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
