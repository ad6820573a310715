{
  "top": "bfjd",
  "files": [
    "rtl/bfjd_pkg.sv",
    "rtl/ant_rx.sv",
    "rtl/axil_regs.sv",
    "rtl/chest_rx.sv",
    "rtl/clock_gate.sv",
    "rtl/beam_round.sv",
    "rtl/combiner_csa.sv",
    "rtl/combiner_tree.sv",
    "rtl/combiner_antenna.sv",
    "rtl/combiner.sv",
    "rtl/sram_512x32.sv",
    "rtl/df_buffer.sv",
    "rtl/booth_encoder.sv",
    "rtl/booth_product.sv",
    "rtl/carry_save_adder.sv",
    "rtl/csa_tree.sv",
    "rtl/code_unit.sv",
    "rtl/lane.sv",
    "rtl/reset_sync.sv",
    "rtl/sequencer.sv",
    "rtl/sram_256x32.sv",
    "rtl/sym_tx.sv",
    "rtl/pivot_seed.sv",
    "rtl/pivot.sv",
    "rtl/task_cholesky.sv",
    "rtl/task_filter.sv",
    "rtl/task_gram.sv",
    "rtl/pivot_multiplier.sv",
    "rtl/task_solve.sv",
    "rtl/normalize.sv",
    "rtl/user_bank.sv",
    "rtl/user_results.sv",
    "rtl/task_user.sv",
    "rtl/wgt_tx.sv",
    "rtl/bfjd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.82,
      "target_ns": 12.82
    },
    {
      "port": "cfg_clk",
      "period_ns": 25.64,
      "target_ns": 25.64
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "bfjd_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/axil_master.sv",
      "tb/stream_monitor.sv",
      "tb/estimate_source.sv",
      "tb/antenna_source.sv",
      "tb/weight_scoreboard.sv",
      "tb/symbol_scoreboard.sv",
      "tb/bfjd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=fields",
      "+test=fullscale",
      "+test=zero_user",
      "+test=late",
      "+test=cfg_reset",
      "+test=core_reset",
      "+test=first_cycle",
      "+test=wgt_stall",
      "+test=idle_parity",
      "+test=short_field"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bfjd_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings/design.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
