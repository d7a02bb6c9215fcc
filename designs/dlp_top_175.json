{
  "top": "dlp_top",
  "files": [
    "rtl/common/dlp_pkg.sv",
    "rtl/common/dlp_clk_buf.sv",
    "rtl/common/dlp_clk_inv.sv",
    "rtl/common/dlp_clk_mux.sv",
    "rtl/common/dlp_clk_gate.sv",
    "rtl/common/dlp_reset_sync.sv",
    "rtl/common/dlp_sram_256x16.sv",
    "rtl/common/dlp_sram_256x32.sv",
    "rtl/common/dlp_sync2.sv",
    "rtl/part/dlp_part.sv",
    "rtl/part/dlp_part_config.sv",
    "rtl/part/dlp_part_crc.sv",
    "rtl/part/dlp_part_finder.sv",
    "rtl/part/dlp_part_front.sv",
    "rtl/part/dlp_part_slot.sv",
    "rtl/part/dlp_part_store.sv",
    "rtl/top/dlp_alloc.sv",
    "rtl/top/dlp_apb.sv",
    "rtl/top/dlp_apb_core.sv",
    "rtl/top/dlp_apb_pclk.sv",
    "rtl/top/dlp_crc_combine.sv",
    "rtl/top/dlp_crg.sv",
    "rtl/top/dlp_lane_fifo.sv",
    "rtl/top/dlp_lane_order.sv",
    "rtl/top/dlp_lane_writer.sv",
    "rtl/top/dlp_link_side.sv",
    "rtl/top/dlp_read_arbiter.sv",
    "rtl/top/dlp_regs.sv",
    "rtl/top/dlp_top.sv",
    "rtl/top/dlp_transport.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 5.714,
      "target_ns": 5.714
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dlp_tb",
    "files": [
      "model/dlp_model.sv",
      "tb/dlp_tb_pkg.sv",
      "tb/dlp_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=random +seed=1",
      "+test=boundary +seed=2",
      "+test=overflow +seed=3",
      "+test=masks +seed=4",
      "+test=truncation+backlog_bound +seed=5+16",
      "+test=latency+bursts +seed=6+35",
      "+test=skew+run_dry +seed=7+14",
      "+test=resets +seed=8",
      "+test=apb_resets +seed=9",
      "+test=shift_mode+first_packet +seed=15+10",
      "+test=registers+test_mode_reset +seed=11+13",
      "+test=workload +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dlp_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "dlp_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/dlp_top/setup.tcl",
    "sdc": [
      "constraints/dlp_top/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
