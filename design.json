{
  "top": "muriqui_crx",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_64x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/clk_div4.sv",
    "rtl/fe_fifo.sv",
    "rtl/spi_slave.sv",
    "rtl/regfile.sv",
    "rtl/rx_ctrl.sv",
    "rtl/mbist.sv",
    "rtl/demod_sine_rom.sv",
    "rtl/demod_coef_rom.sv",
    "rtl/nco_mixer.sv",
    "rtl/mf_decim.sv",
    "rtl/agc.sv",
    "rtl/farrow_interp.sv",
    "rtl/timing_loop.sv",
    "rtl/carrier_loop.sv",
    "rtl/demod.sv",
    "rtl/node_sync.sv",
    "rtl/viterbi_butterfly.sv",
    "rtl/viterbi_acs.sv",
    "rtl/viterbi_tb.sv",
    "rtl/decoder.sv",
    "rtl/frame_sync.sv",
    "rtl/frame_buf.sv",
    "rtl/vc_queues.sv",
    "rtl/byte_port.sv",
    "rtl/framer.sv",
    "rtl/crx_core.sv",
    "rtl/muriqui_crx.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.142, "target_ns": 7.142},
    {"port": "adc_clk", "period_ns": 25.0, "target_ns": 25.0},
    {"port": "spi_sclk", "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "spi_cs_n", "active": "high", "sync": false}],
  "bench": {
    "top": "muriqui_crx_tb",
    "files": ["tb/muriqui_crx_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=phases",
      "+test=spi",
      "+test=resets",
      "+test=errors",
      "+test=overflow",
      "+test=relock",
      "+test=noise",
      "+test=offset",
      "+test=idle_gap",
      "+test=bist",
      "+test=search"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/receiver.py",
  "macros": ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_cycles_per_bit", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
