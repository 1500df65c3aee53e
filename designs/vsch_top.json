{
  "top": "vsch_top",
  "files": [
    "rtl/lib/vsch_sync.sv",
    "rtl/lib/vsch_reset_sync.sv",
    "rtl/lib/vsch_clock_gate.sv",
    "rtl/lib/vsch_sram_256x128.sv",
    "rtl/lib/vsch_sram_256x64.sv",
    "rtl/part/vsch_vault_pkg.sv",
    "rtl/part/vsch_find_first.sv",
    "rtl/part/vsch_inbuf.sv",
    "rtl/part/vsch_lookup_demux.sv",
    "rtl/part/vsch_memory_bist.sv",
    "rtl/part/vsch_node.sv",
    "rtl/part/vsch_part.sv",
    "rtl/part/vsch_part_reset.sv",
    "rtl/part/vsch_pending.sv",
    "rtl/part/vsch_register_slice.sv",
    "rtl/part/vsch_result_merge.sv",
    "rtl/part/vsch_sched.sv",
    "rtl/part/vsch_tag_table.sv",
    "rtl/part/vsch_vault.sv",
    "rtl/part/vsch_wbuf.sv",
    "rtl/top/vsch_crc_pkg.sv",
    "rtl/top/vsch_ahb_slave.sv",
    "rtl/top/vsch_band.sv",
    "rtl/top/vsch_band_arbiter.sv",
    "rtl/top/vsch_band_fifo.sv",
    "rtl/top/vsch_bridge_core.sv",
    "rtl/top/vsch_config_stage.sv",
    "rtl/top/vsch_credit_return.sv",
    "rtl/top/vsch_ctrl.sv",
    "rtl/top/vsch_desc_prepare.sv",
    "rtl/top/vsch_ingress.sv",
    "rtl/top/vsch_lane_arbiter.sv",
    "rtl/top/vsch_lane_buffer.sv",
    "rtl/top/vsch_local_buffer.sv",
    "rtl/top/vsch_reg_bus.sv",
    "rtl/top/vsch_regs.sv",
    "rtl/top/vsch_reset_ctrl.sv",
    "rtl/top/vsch_result_buffer.sv",
    "rtl/top/vsch_result_queue.sv",
    "rtl/top/vsch_return_stop.sv",
    "rtl/top/vsch_side_buffer.sv",
    "rtl/top/vsch_steer_stop.sv",
    "rtl/top/vsch_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "fab_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_vsch",
    "files": [
      "tb/tb_vsch_pkg.sv",
      "tb/tb_vsch_ahb.sv",
      "tb/tb_vsch_port.sv",
      "tb/tb_vsch_vault.sv",
      "tb/tb_vsch.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1",
      "+test=faults +seed=2",
      "+test=workload",
      "+test=two_node +two_node_report",
      "+test=virus",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=reset_both",
      "+test=bist +sram_fault=0008421F:1000:2000",
      "+test=stall",
      "+test=switch"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/lookup.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "vsch_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/vsch_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_node_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
