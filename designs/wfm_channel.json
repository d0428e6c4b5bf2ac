{
  "top": "wfm_channel",
  "files": [
    "rtl/wfm_pkg.sv",
    "rtl/lib/wfm_clk_mux2.sv",
    "rtl/lib/wfm_clk_or3.sv",
    "rtl/lib/wfm_icg.sv",
    "rtl/lib/wfm_reset_sync.sv",
    "rtl/lib/wfm_sram_2c_64x64.sv",
    "rtl/lib/wfm_sram_2p_128x64.sv",
    "rtl/lib/wfm_sync.sv",
    "rtl/channel/wfm_ack_rx.sv",
    "rtl/channel/wfm_chan_regs.sv",
    "rtl/channel/wfm_chan_reset.sv",
    "rtl/channel/wfm_channel.sv",
    "rtl/channel/wfm_crc16.sv",
    "rtl/channel/wfm_framer.sv",
    "rtl/channel/wfm_lclk_mux.sv",
    "rtl/channel/wfm_marker_count.sv",
    "rtl/channel/wfm_xfifo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "fclk",
      "period_ns": 0.9434,
      "target_ns": 0.9434
    },
    {
      "port": "lclk_hi",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lclk_lo",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "fclk_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lclk_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wfm_tb",
    "instance": "dut.u_chan0",
    "files": [
      "rtl/models/fakeregfile_128x64.sv",
      "rtl/top/bosten_wfm.sv",
      "rtl/top/wfm_clk_ctrl.sv",
      "rtl/top/wfm_dispatch.sv",
      "rtl/top/wfm_ingest.sv",
      "rtl/top/wfm_pool.sv",
      "rtl/top/wfm_regs.sv",
      "rtl/top/wfm_release.sv",
      "rtl/top/wfm_retire.sv",
      "tb/wfm_ref_pkg.sv",
      "tb/wfm_tb_pkg.sv",
      "tb/wfm_tb_link.sv",
      "tb/wfm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=workload_half",
      "+test=fences",
      "+test=latency",
      "+test=rate_switch",
      "+test=reset_fclk",
      "+test=reset_lclk",
      "+test=reset_cold",
      "+test=idle",
      "+test=scan",
      "+test=wake",
      "+test=reset_echo"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/wfm_ref_pkg.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wfm_channel/config.mk",
    "sdc": [
      "flow/sdc/wfm_channel/full.sdc"
    ]
  },
  "goal": {
    "figure": "bench_write_cycles_per_write",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
