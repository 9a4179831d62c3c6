{
  "top": "wcc_top",
  "files": [
    "rtl/wcc_pkg.sv",
    "rtl/lib/wcc_clock_gate.sv",
    "rtl/lib/wcc_reset_sync.sv",
    "rtl/lib/wcc_sram_64x256.sv",
    "rtl/lib/wcc_sram_data.sv",
    "rtl/lib/wcc_sram_mask.sv",
    "rtl/lib/wcc_sram_wear.sv",
    "rtl/lib/wcc_sync2.sv",
    "rtl/bank/wcc_bank.sv",
    "rtl/bank/wcc_bank_merge.sv",
    "rtl/bank/wcc_bank_queue.sv",
    "rtl/bank/wcc_bank_response.sv",
    "rtl/bank/wcc_bank_slots.sv",
    "rtl/bank/wcc_bank_staged.sv",
    "rtl/bank/wcc_bank_tag.sv",
    "rtl/bank/wcc_bank_victim.sv",
    "rtl/top/wcc_apb_regs.sv",
    "rtl/top/wcc_channel_link.sv",
    "rtl/top/wcc_core_regs.sv",
    "rtl/top/wcc_evict_sched.sv",
    "rtl/top/wcc_first_one.sv",
    "rtl/top/wcc_flush_ctrl.sv",
    "rtl/top/wcc_link_stage.sv",
    "rtl/top/wcc_media_port.sv",
    "rtl/top/wcc_router.sv",
    "rtl/top/wcc_rr_arbiter.sv",
    "rtl/top/wcc_rsp_arbiter.sv",
    "rtl/top/wcc_staging.sv",
    "rtl/top/wcc_top.sv",
    "rtl/top/wcc_wear_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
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
    "top": "wcc_tb",
    "files": [
      "tb/wcc_bench_pkg.sv",
      "model/wcc_ref_pkg.sv",
      "tb/wcc_ports.sv",
      "tb/wcc_env_pkg.sv",
      "tb/wcc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "plusargs": [
      "+test=latency",
      "+test=workload",
      "+test=hazard",
      "+test=staging",
      "+test=order",
      "+test=warn",
      "+test=flush",
      "+test=held",
      "+test=wear",
      "+test=reset +verilator+rand+reset+2",
      "+test=regs",
      "+test=mixed"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/wcc_ref_pkg.sv",
  "macros": [
    "wcc_bank",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram7_256x32",
    "power_fail_sensor"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wcc_top/config.mk",
    "sdc": [
      "sdc/wcc_top_func.sdc",
      "sdc/wcc_top_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_host_accepts_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
