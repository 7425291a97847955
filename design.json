{
  "top": "simtile",
  "files": [
    "rtl/simtile_pkg.sv",
    "rtl/simtile_reset_sync.sv",
    "rtl/simtile_clock_gate.sv",
    "rtl/simtile_sram_256x64.sv",
    "rtl/simtile_sram_128x64.sv",
    "rtl/simtile_sram_256x128.sv",
    "rtl/simtile_fp32_add.sv",
    "rtl/simtile_fp32_mul.sv",
    "rtl/simtile_dot_unit.sv",
    "rtl/simtile_dot_array.sv",
    "rtl/simtile_exp2.sv",
    "rtl/simtile_lse_max_select.sv",
    "rtl/simtile_lse_records.sv",
    "rtl/simtile_logit_quantizer.sv",
    "rtl/simtile_amax_history.sv",
    "rtl/simtile_lse_unit.sv",
    "rtl/simtile_load_skid.sv",
    "rtl/simtile_load_decoder.sv",
    "rtl/simtile_sequencer.sv",
    "rtl/simtile_scale_store.sv",
    "rtl/simtile_write_path.sv",
    "rtl/simtile_bank_quadrant.sv",
    "rtl/simtile_crossbar.sv",
    "rtl/simtile_word_allocator.sv",
    "rtl/simtile_result_packer.sv",
    "rtl/simtile_result_fifo.sv",
    "rtl/simtile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "simtile_tb",
    "files": [
      "tb/simtile_model_pkg.sv",
      "tb/simtile_stimulus_pkg.sv",
      "tb/simtile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 6,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=reset +seed=2",
      "+test=backpressure +seed=3",
      "+test=gaps +seed=4",
      "+test=special +seed=5",
      "+test=errors +seed=6",
      "+test=state_nan +seed=7",
      "+test=state_subnormal +seed=8",
      "+test=reset_in_slice +seed=9"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/simtile_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "slice_cycles_at_four_units",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
