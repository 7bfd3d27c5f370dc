{
  "top": "gwadar_chip",
  "files": [
    "rtl/gwadar_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_forward.sv",
    "rtl/ptr_handshake.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/link_rx.sv",
    "rtl/link_buffer.sv",
    "rtl/spi_slave.sv",
    "rtl/event_sync.sv",
    "rtl/reg_file.sv",
    "rtl/reassembler.sv",
    "rtl/head_fetch.sv",
    "rtl/pick_prepare.sv",
    "rtl/frame_pad.sv",
    "rtl/scheduler.sv",
    "rtl/unpack_lane.sv",
    "rtl/bank_xbar.sv",
    "rtl/out_drain.sv",
    "rtl/out_fifo.sv",
    "rtl/out_port.sv",
    "rtl/gwadar_core.sv",
    "rtl/gwadar_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "out_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "phy_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gwadar_tb",
    "files": [
      "tb/phy_stim_pkg.sv",
      "tb/gwadar_ref_pkg.sv",
      "tb/cxp_rx_phy.sv",
      "tb/gwadar_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=formats",
      "+test=workload",
      "+test=groups",
      "+test=packed",
      "+test=short_lines",
      "+test=ready",
      "+test=spi",
      "+test=resets",
      "+test=errors",
      "+test=lock_commit",
      "+test=relock",
      "+test=restarts"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/gwadar_ref_pkg.sv",
  "macros": [
    "cxp_rx_phy",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/gwadar_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_out_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}