{
  "top": "muriqui_crx",
  "files": [
    "build/eco/rtl/sync_2ff.sv",
    "build/eco/rtl/reset_sync.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/clock_mux.sv",
    "build/eco/rtl/sram_64x64.sv",
    "build/eco/rtl/sram_256x32.sv",
    "build/eco/rtl/clk_div4.sv",
    "build/eco/rtl/fe_fifo.sv",
    "build/eco/rtl/spi_slave.sv",
    "build/eco/rtl/regfile.sv",
    "build/eco/rtl/rx_ctrl.sv",
    "build/eco/rtl/mbist.sv",
    "build/eco/rtl/demod_sine_rom.sv",
    "build/eco/rtl/demod_coef_rom.sv",
    "build/eco/rtl/nco_mixer.sv",
    "build/eco/rtl/mf_decim.sv",
    "build/eco/rtl/agc.sv",
    "build/eco/rtl/farrow_interp.sv",
    "build/eco/rtl/timing_loop.sv",
    "build/eco/rtl/carrier_loop.sv",
    "build/eco/rtl/demod.sv",
    "build/eco/rtl/node_sync.sv",
    "build/eco/rtl/viterbi_butterfly.sv",
    "build/eco/rtl/viterbi_acs.sv",
    "build/eco/rtl/viterbi_tb.sv",
    "build/eco/rtl/decoder.sv",
    "build/eco/rtl/frame_sync.sv",
    "build/eco/rtl/frame_buf.sv",
    "build/eco/rtl/vc_queues.sv",
    "build/eco/rtl/byte_port.sv",
    "build/eco/rtl/framer.sv",
    "build/eco/rtl/crx_core.sv",
    "build/eco/rtl/muriqui_crx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "adc_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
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
  "more_resets": [
    {
      "port": "spi_cs_n",
      "active": "high",
      "sync": false
    }
  ],
  "bench": {
    "top": "muriqui_crx_tb",
    "files": [
      "build/eco/tb/muriqui_crx_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/cases",
      "+test=phases +cases=build/eco/cases",
      "+test=spi +cases=build/eco/cases",
      "+test=resets +cases=build/eco/cases",
      "+test=errors +cases=build/eco/cases",
      "+test=overflow +cases=build/eco/cases",
      "+test=relock,relock_node +cases=build/eco/cases",
      "+test=weak_relock +cases=build/eco/cases",
      "+test=offset +cases=build/eco/cases",
      "+test=idle_gap +cases=build/eco/cases",
      "+test=bist +cases=build/eco/cases",
      "+test=search,false_lock,untracked_carrier +cases=build/eco/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/receiver.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_bit",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
