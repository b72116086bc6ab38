{
  "top": "gemv_slice",
  "files": [
    "rtl/gemv_config.sv",
    "rtl/gemv_clock_gate.sv",
    "rtl/gemv_sram_256x64.sv",
    "rtl/gemv_sram_256x34.sv",
    "rtl/gemv_fp32_lzc.sv",
    "rtl/gemv_fp32_round.sv",
    "rtl/gemv_fp32_add.sv",
    "rtl/gemv_fp32_mul.sv",
    "rtl/gemv_int19_to_fp32.sv",
    "rtl/gemv_slice_handoff.sv",
    "rtl/gemv_slice_quarter.sv",
    "rtl/gemv_slice_row.sv",
    "rtl/gemv_slice_scale.sv",
    "rtl/gemv_slice_side.sv",
    "rtl/gemv_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gemv_tile_tb",
    "files": [
      "rtl/gemv_sync.sv",
      "rtl/gemv_sram_256x128.sv",
      "rtl/gemv_front_factor_rom.sv",
      "rtl/gemv_front_factor.sv",
      "rtl/gemv_front_lane.sv",
      "rtl/gemv_front_table.sv",
      "rtl/gemv_front_build.sv",
      "rtl/gemv_front_load.sv",
      "rtl/gemv_front.sv",
      "rtl/gemv_tile_adder_tree.sv",
      "rtl/gemv_tile_label.sv",
      "rtl/gemv_tile_register_port.sv",
      "rtl/gemv_tile_counter.sv",
      "rtl/gemv_tile_registers.sv",
      "rtl/gemv_tile_release.sv",
      "rtl/gemv_tile_reset.sv",
      "rtl/gemv_tile_result_fifo.sv",
      "rtl/gemv_tile_skid.sv",
      "rtl/gemv_tile_weight_stage.sv",
      "rtl/gemv_tile.sv",
      "sim/models/fakeram_256x128.v",
      "tb/gemv_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 3,
    "plusargs": [
      "+test=workload",
      "+test=multiblock",
      "+test=absmax",
      "+test=special",
      "+test=pairing",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_sweep",
      "+test=regport",
      "+test=arith",
      "+test=reset_pulse",
      "+test=vector_holds"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/plan.rst",
  "model": "model/gemv_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gemv_slice/config.tcl",
    "sdc": [
      "constraints/gemv_slice.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
