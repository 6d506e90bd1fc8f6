{
  "top": "pwt_engine",
  "files": [
    "rtl/pwt_lane_pkg.sv",
    "rtl/common/pwt_bank_rf.sv",
    "rtl/common/pwt_clock_gate.sv",
    "rtl/common/pwt_cmul.sv",
    "rtl/common/pwt_fifo.sv",
    "rtl/common/pwt_narrow.sv",
    "rtl/common/pwt_operand_narrow.sv",
    "rtl/common/pwt_reset_sync.sv",
    "rtl/common/pwt_stage_rf.sv",
    "rtl/common/pwt_sync.sv",
    "rtl/common/pwt_table_ram.sv",
    "rtl/lane/pwt_acc_bank.sv",
    "rtl/lane/pwt_cmac.sv",
    "rtl/lane/pwt_lane.sv",
    "rtl/lane/pwt_lane_convert.sv",
    "rtl/lane/pwt_lane_input.sv",
    "rtl/lane/pwt_lane_output.sv",
    "rtl/lane/pwt_lane_regs.sv",
    "rtl/lane/pwt_lane_revision.sv",
    "rtl/lane/pwt_lane_scatter.sv",
    "rtl/lane/pwt_lane_sequencer.sv",
    "rtl/lane/pwt_lane_translate.sv",
    "rtl/lane/pwt_translator.sv",
    "rtl/engine/pwt_broadcast.sv",
    "rtl/engine/pwt_config_spine.sv",
    "rtl/engine/pwt_engine.sv",
    "rtl/engine/pwt_engine_reset.sv",
    "rtl/engine/pwt_engine_revision.sv",
    "rtl/engine/pwt_merge.sv",
    "rtl/engine/pwt_merge_column.sv",
    "rtl/engine/pwt_merge_output.sv",
    "rtl/engine/pwt_output_credit.sv",
    "rtl/engine/pwt_ring_core.sv",
    "rtl/engine/pwt_ring_side.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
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
    "top": "pwt_engine_tb",
    "files": [
      "tb/pwt_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=directed",
      "+test=reset_core +seed=4",
      "+test=reset_link +seed=5",
      "+test=regs +seed=6",
      "+test=credit +seed=9",
      "+test=ring +ring_ns=10 +seed=7",
      "+test=ring +ring_ns=1 +seed=8"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pwt_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "pwt_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/pwt_engine_1g2.mk",
    "sdc": [
      "constraints/pwt_engine_1g2.func.sdc"
    ]
  },
  "goal": {
    "figure": "box_interval_times_translators",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
