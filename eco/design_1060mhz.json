{
  "top": "cse",
  "files": [
    "build/cse_metal/src/rtl/cse_clock_gate.sv",
    "build/cse_metal/src/rtl/cse_reset_pipe.sv",
    "build/cse_metal/src/rtl/cse_sram_2p_64x64.sv",
    "build/cse_metal/src/rtl/cse_sram_1p_256x34.sv",
    "build/cse_metal/src/rtl/cse_stage_bank.sv",
    "build/cse_metal/src/rtl/cse_desc_store.sv",
    "build/cse_metal/src/rtl/cse_intake.sv",
    "build/cse_metal/src/rtl/cse_pack_xbar.sv",
    "build/cse_metal/src/rtl/cse_formatter.sv",
    "build/cse_metal/src/rtl/cse_expand_xbar.sv",
    "build/cse_metal/src/rtl/cse_sequencer.sv",
    "build/cse_metal/src/rtl/cse_error_info.sv",
    "build/cse_metal/src/rtl/cse_regs.sv",
    "build/cse_metal/src/rtl/cse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cse_tb",
    "files": [
      "build/cse_metal/src/model/cse_model.sv",
      "build/cse_metal/src/tb/cse_trace_pkg.sv",
      "build/cse_metal/src/tb/cse_bench_pkg.sv",
      "build/cse_metal/src/tb/models/fakeregfile_64x64.sv",
      "build/cse_metal/src/tb/models/fakeram7_256x34.sv",
      "build/cse_metal/src/tb/cse_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=classes +seed=2",
      "+test=ring +seed=3",
      "+test=stalls +seed=4 +sram_fill=random",
      "+test=stalls +seed=11 +sram_fill=random",
      "+test=b2b_free +seed=5",
      "+test=b2b_held +seed=6",
      "+test=csr +seed=7",
      "+test=errors +seed=8",
      "+test=reset +seed=9",
      "+test=reset +seed=12",
      "+test=order +seed=10"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/cse_metal/src/model/cse_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/cse_func.sdc",
      "constraints/cse_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_save_cycles_per_register",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
