{
  "top": "attn_top",
  "files": [
    "rtl/attn_top.v",
    "rtl/cfg_regs.v",
    "rtl/reset_sync.v",
    "rtl/sync_2ff.v",
    "rtl/skid_buffer.v",
    "rtl/kv_fill.v",
    "rtl/write_buffer.v",
    "rtl/kv_buffer.v",
    "rtl/sram_256x64.v",
    "rtl/sram_128x64.v",
    "rtl/row_stage.v",
    "rtl/scheduler.v",
    "rtl/feeder_tree.v",
    "rtl/key_feeder.v",
    "rtl/value_feeder.v",
    "rtl/result_collect.v",
    "rtl/attn_lane.v",
    "rtl/lane_ctrl.v",
    "rtl/qk_tree.v",
    "rtl/score_acc.v",
    "rtl/score_scale.v",
    "rtl/softmax_exp.v",
    "rtl/pv_tree.v",
    "rtl/out_acc.v",
    "rtl/lane_out.v",
    "rtl/fp32_add.v",
    "rtl/fp32_mul.v",
    "rtl/fp32_reciprocal.v",
    "rtl/leading_zero_count.v",
    "rtl/carry_save_tree.v",
    "rtl/exp2_evaluate.v",
    "rtl/exp2_table.v",
    "rtl/probability_round.v",
    "rtl/block_sum.v",
    "rtl/bf16_round.v",
    "rtl/log_sum_exp.v",
    "rtl/log2_table.v",
    "rtl/clock_gate.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    "top": "attn_top_tb",
    "files": [
      "tb/attn_top_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=r1r2",
      "+test=r3r4",
      "+test=r5",
      "+test=r6",
      "+test=r8",
      "+test=owed_fills",
      "+test=stall",
      "+test=mixed +seed=3",
      "+test=corner"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/attn_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "attn_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/sdc/attn_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_scores_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}