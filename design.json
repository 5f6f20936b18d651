{
  "top": "cloudbank_noc",
  "files": [
    "rtl/cbn_pkg.sv",
    "rtl/cbn_apb_regs.sv",
    "rtl/cbn_clock_gate.sv",
    "rtl/cbn_comm_if.sv",
    "rtl/cbn_guardian.sv",
    "rtl/cbn_if_ahb.sv",
    "rtl/cbn_if_host_ports.sv",
    "rtl/cbn_if_noc_ports.sv",
    "rtl/cbn_if_port_lookup.sv",
    "rtl/cbn_if_rx.sv",
    "rtl/cbn_if_tx.sv",
    "rtl/cbn_prefix_adder.sv",
    "rtl/cbn_reset_sync.sv",
    "rtl/cbn_sched.sv",
    "rtl/cbn_sched_check.sv",
    "rtl/cbn_sched_dispatch.sv",
    "rtl/cbn_sched_loader.sv",
    "rtl/cbn_sched_queue.sv",
    "rtl/cbn_sched_regs.sv",
    "rtl/cbn_sram_1p.sv",
    "rtl/cbn_sram_2p.sv",
    "rtl/cbn_sync.sv",
    "rtl/cbn_sys_link.sv",
    "rtl/cbn_time_base.sv",
    "rtl/cbn_xbar.sv",
    "rtl/cloudbank_noc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_noc",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "clk_host",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "noc_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cbn_tb",
    "files": [
      "model/cbn_model_pkg.sv",
      "tb/cbn_tb_map_pkg.sv",
      "tb/cbn_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rate_fast",
      "+test=rate_slow",
      "+test=state_ports",
      "+test=event_rings",
      "+test=check_rules",
      "+test=swap",
      "+test=guardian",
      "+test=time_base",
      "+test=resets",
      "+test=links",
      "+test=short_slots"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cbn_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cloudbank_noc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_xbar_words_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Dynamic Process Relocation in Multiprocessor Systems: Mixed-Criticality Aware Implementation (master of science thesis)",
      "A Cross-Domain Multiprocessor System-on-a-Chip (IEEE Transactions on Industrial Informatics, vol. 6, no. 4, 2010)"
    ]
  }
}
