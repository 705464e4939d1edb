{
  "top": "credit_pacer",
  "files": [
    "rtl/cp_pkg.sv",
    "rtl/macros/fakeram7_256x32.sv",
    "rtl/macros/fakeram_256x64.sv",
    "rtl/macros/fakeregfile_128x64.sv",
    "rtl/cp_sync.sv",
    "rtl/cp_reset_sync.sv",
    "rtl/cp_clock_gate.sv",
    "rtl/cp_revision.sv",
    "rtl/cp_ram_arrival.sv",
    "rtl/cp_ram_grant.sv",
    "rtl/cp_ram_wheel.sv",
    "rtl/cp_recip.sv",
    "rtl/cp_multiplier.sv",
    "rtl/cp_find_first.sv",
    "rtl/cp_arrival_bank.sv",
    "rtl/cp_arrival_monitor.sv",
    "rtl/cp_arrival_path.sv",
    "rtl/cp_rate_ctrl.sv",
    "rtl/cp_share_lane.sv",
    "rtl/cp_share_engine.sv",
    "rtl/cp_grant_bank.sv",
    "rtl/cp_wheel_ctrl.sv",
    "rtl/cp_grant_sched.sv",
    "rtl/cp_grant_gen.sv",
    "rtl/cp_grant_path.sv",
    "rtl/cp_regs.sv",
    "rtl/cp_apb_slave.sv",
    "rtl/credit_pacer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "apb_clk",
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
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "credit_pacer_tb",
    "files": [
      "tb/cp_tb_share_pkg.sv",
      "tb/credit_pacer_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets +seed=1",
      "+test=resets +seed=2 +apb_phase_ps=7777",
      "+test=wheel +update_pairs",
      "+test=share",
      "+test=vectors",
      "+test=onebank",
      "+test=ports +seed=3 +park +unique_mark +idle_return",
      "+test=regs +skipseen +offwheel_release +stopped_check",
      "+test=incast +floor +budget_wait",
      "+test=weights +carry +debt_cut",
      "+test=rates +seed=4 +insertion +idle_default +idle_burst +fall_churn"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/credit_pacer_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
