{
  "top": "beaumaris",
  "files": [
    "rtl/beaumaris.sv",
    "rtl/tfi_afifo.sv",
    "rtl/tfi_cal.sv",
    "rtl/tfi_cg.sv",
    "rtl/tfi_clkmon.sv",
    "rtl/tfi_clkmux.sv",
    "rtl/tfi_clkrst.sv",
    "rtl/tfi_core.sv",
    "rtl/tfi_deframe.sv",
    "rtl/tfi_eqm.sv",
    "rtl/tfi_host_rx.sv",
    "rtl/tfi_host_tx.sv",
    "rtl/tfi_iqm.sv",
    "rtl/tfi_link_rx.sv",
    "rtl/tfi_link_tx.sv",
    "rtl/tfi_pad_in.sv",
    "rtl/tfi_pad_out.sv",
    "rtl/tfi_pad_supply.sv",
    "rtl/tfi_regs.sv",
    "rtl/tfi_reseq.sv",
    "rtl/tfi_rst_sync.sv",
    "rtl/tfi_seg.sv",
    "rtl/tfi_slot_timer.sv",
    "rtl/tfi_spi.sv",
    "rtl/tfi_spray.sv",
    "rtl/tfi_sram_256x48.sv",
    "rtl/tfi_sram_512x32.sv",
    "rtl/tfi_sram_512x64.sv",
    "rtl/tfi_sync.sv",
    "rtl/tfi_txfetch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "clk_tx",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "link0_rx_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "link1_rx_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "link2_rx_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "link3_rx_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "host_rx_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "beaumaris_tb",
    "files": [
      "tb/beaumaris_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_hard",
      "+test=reset_soft",
      "+test=reset_sweep",
      "+test=dr02",
      "+test=dr03",
      "+test=dr04",
      "+test=dr05",
      "+test=dr06",
      "+test=dr07",
      "+test=contexts",
      "+test=reset_cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/beaumaris_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/Makefile",
    "sdc": [
      "constraints/beaumaris_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
