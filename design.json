{
  "top": "psrx",
  "files": [
    "rtl/psrx_pkg.sv",
    "rtl/psrx.sv",
    "rtl/psrx_async_fifo.sv",
    "rtl/psrx_async_fifo_handshake.sv",
    "rtl/psrx_axil_slave.sv",
    "rtl/psrx_backend.sv",
    "rtl/psrx_ce_memory.sv",
    "rtl/psrx_chest.sv",
    "rtl/psrx_clock_buffer.sv",
    "rtl/psrx_clock_gate.sv",
    "rtl/psrx_clock_mux.sv",
    "rtl/psrx_clock_reset.sv",
    "rtl/psrx_config.sv",
    "rtl/psrx_crc24.sv",
    "rtl/psrx_decoded_out.sv",
    "rtl/psrx_demapper.sv",
    "rtl/psrx_dematcher.sv",
    "rtl/psrx_dematcher_config.sv",
    "rtl/psrx_dematcher_map.sv",
    "rtl/psrx_dematcher_modmul.sv",
    "rtl/psrx_dematcher_rmw.sv",
    "rtl/psrx_dematcher_walker.sv",
    "rtl/psrx_desc_check.sv",
    "rtl/psrx_desc_queue.sv",
    "rtl/psrx_divider.sv",
    "rtl/psrx_equalizer.sv",
    "rtl/psrx_equalizer_recip_rom.sv",
    "rtl/psrx_fe_port.sv",
    "rtl/psrx_frontend.sv",
    "rtl/psrx_gold.sv",
    "rtl/psrx_idft.sv",
    "rtl/psrx_idft_butterfly.sv",
    "rtl/psrx_idft_cmult.sv",
    "rtl/psrx_idft_digits.sv",
    "rtl/psrx_idft_engine.sv",
    "rtl/psrx_idft_plan.sv",
    "rtl/psrx_ingress.sv",
    "rtl/psrx_qpp_address.sv",
    "rtl/psrx_qpp_table.sv",
    "rtl/psrx_reset_sync.sv",
    "rtl/psrx_scheduler.sv",
    "rtl/psrx_scheduler_harq.sv",
    "rtl/psrx_sincos.sv",
    "rtl/psrx_sincos_rom.sv",
    "rtl/psrx_siso.sv",
    "rtl/psrx_siso_acs.sv",
    "rtl/psrx_siso_llr.sv",
    "rtl/psrx_softbit_in.sv",
    "rtl/psrx_softbit_out.sv",
    "rtl/psrx_sram_2048x39.sv",
    "rtl/psrx_sram_256x128.sv",
    "rtl/psrx_sram_256x256.sv",
    "rtl/psrx_stream_out.sv",
    "rtl/psrx_sync.sv",
    "rtl/psrx_turbo_decoder.sv",
    "rtl/psrx_turbo_readout.sv",
    "rtl/psrx_zc_gen.sv",
    "rtl/psrx_zc_rom.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "fe_clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "fab_clk",
      "period_ns": 1.876,
      "target_ns": 1.876
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fe_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "psrx_tb",
    "files": [
      "tb/models/ICGx1_ASAP7_75t_L.sv",
      "tb/psrx_tb_pkg.sv",
      "tb/psrx_tb_axi.sv",
      "tb/psrx_tb_frontend.sv",
      "tb/psrx_tb_harq.sv",
      "tb/psrx_tb_decoded.sv",
      "tb/psrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=workload_fast",
      "+test=two_cb",
      "+test=back_to_back",
      "+test=resets",
      "+test=over_limit",
      "+test=reset_order",
      "+test=qpp_sizes",
      "+test=input_errors",
      "+test=stray_packet",
      "+test=clears"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/psrx_model",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/psrx_func.sdc",
      "constraints/psrx_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decode_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
