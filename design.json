{
  "top": "ivy_sft",
  "files": [
    "rtl/ivy_sft_pkg.sv",
    "rtl/ivy_sft_reg_pkg.sv",
    "rtl/ivy_sft_clock_gate.sv",
    "rtl/ivy_sft_sync.sv",
    "rtl/ivy_sft_reset_sync.sv",
    "rtl/ivy_sft_ingress.sv",
    "rtl/ivy_sft_canon.sv",
    "rtl/ivy_sft_crc_a.sv",
    "rtl/ivy_sft_crc_b.sv",
    "rtl/ivy_sft_path_table.sv",
    "rtl/ivy_sft_front.sv",
    "rtl/ivy_sft_reg_port.sv",
    "rtl/ivy_sft_reg_block.sv",
    "rtl/ivy_sft_key_bank.sv",
    "rtl/ivy_sft_action_bank.sv",
    "rtl/ivy_sft_way.sv",
    "rtl/ivy_sft_issue.sv",
    "rtl/ivy_sft_write_buffer.sv",
    "rtl/ivy_sft_relocation.sv",
    "rtl/ivy_sft_stash.sv",
    "rtl/ivy_sft_select.sv",
    "rtl/ivy_sft_decide.sv",
    "rtl/ivy_sft_egress.sv",
    "rtl/ivy_sft_walker.sv",
    "rtl/ivy_sft_clear.sv",
    "rtl/ivy_sft_core.sv",
    "rtl/ivy_sft.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ivy_sft_tb",
    "files": [
      "tb/ivy_sft_model.sv",
      "tb/ivy_sft_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=directed +phase_ps=0",
      "+test=collisions +seed=1 +phase_ps=1250",
      "+test=collisions +seed=2 +phase_ps=3700",
      "+test=full +phase_ps=600",
      "+test=aging +phase_ps=2100",
      "+test=regs +phase_ps=4400",
      "+test=reset_core,reset_core_sweep +phase_ps=300",
      "+test=reset_reg,reset_reg_request +phase_ps=2900",
      "+test=reset_both +phase_ps=1700",
      "+test=workload",
      "+test=epoch_long +phase_ps=3300",
      "+test=idle_stash,idle_raise +phase_ps=3900"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/ivy_sft_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/ivy_sft_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_descriptors_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
