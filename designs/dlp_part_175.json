{
  "top": "dlp_part",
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
    "rtl/part/dlp_part_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 5.714,
      "target_ns": 5.714
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fe_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dlp_part_tb",
    "files": [
      "model/dlp_model.sv",
      "tb/part/dlp_part_tb_pkg.sv",
      "tb/part/dlp_part_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=random +seed=1",
      "+test=boundary +seed=2",
      "+test=lost +seed=3",
      "+test=masks +seed=4",
      "+test=counters +seed=5",
      "+test=reads +seed=6",
      "+test=resets +seed=7",
      "+test=workload +seed=8"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dlp_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/dlp_part/setup.tcl",
    "sdc": [
      "constraints/dlp_part/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
