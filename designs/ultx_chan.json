{
  "top": "ultx_chan",
  "files": [
    "rtl/common/ultx_clock_forward.sv",
    "rtl/common/ultx_clock_mux.sv",
    "rtl/common/ultx_reset_sync.sv",
    "rtl/common/ultx_sync.sv",
    "rtl/chan/ultx_chan.sv",
    "rtl/chan/ultx_cmul.sv",
    "rtl/chan/ultx_delay_ram_128x64.sv",
    "rtl/chan/ultx_delay_ram_256x128.sv",
    "rtl/chan/ultx_delay_ram_256x64.sv",
    "rtl/chan/ultx_delay_ram_32x46.sv",
    "rtl/chan/ultx_delay_ram_64x64.sv",
    "rtl/chan/ultx_discard.sv",
    "rtl/chan/ultx_fifo.sv",
    "rtl/chan/ultx_fifo_ram.sv",
    "rtl/chan/ultx_ifft.sv",
    "rtl/chan/ultx_ifft_coefficient.sv",
    "rtl/chan/ultx_ifft_flop_line.sv",
    "rtl/chan/ultx_ifft_narrow_line.sv",
    "rtl/chan/ultx_ifft_stage.sv",
    "rtl/chan/ultx_ifft_twiddle.sv",
    "rtl/chan/ultx_ifft_wide_line.sv",
    "rtl/chan/ultx_input_buffer.sv",
    "rtl/chan/ultx_lane_tx.sv",
    "rtl/chan/ultx_output_stage.sv",
    "rtl/chan/ultx_prefix_ram.sv",
    "rtl/chan/ultx_replay.sv",
    "rtl/chan/ultx_rotator.sv",
    "rtl/chan/ultx_stall.sv",
    "rtl/chan/ultx_twiddle_1024.sv",
    "rtl/chan/ultx_twiddle_128.sv",
    "rtl/chan/ultx_twiddle_16.sv",
    "rtl/chan/ultx_twiddle_256.sv",
    "rtl/chan/ultx_twiddle_4096.sv",
    "rtl/chan/ultx_twiddle_64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "smp_clk",
      "period_ns": 2.034,
      "target_ns": 2.034
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "smp_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ultx_tb",
    "files": [
      "rtl/common/ultx_tie.sv",
      "rtl/top/ultx_csa_tree.sv",
      "rtl/top/ultx_dmrs.sv",
      "rtl/top/ultx_frontend.sv",
      "rtl/top/ultx_gearbox.sv",
      "rtl/top/ultx_gold.sv",
      "rtl/top/ultx_grid_ram.sv",
      "rtl/top/ultx_grid_reader.sv",
      "rtl/top/ultx_grid_write_buffer.sv",
      "rtl/top/ultx_grid_writer.sv",
      "rtl/top/ultx_lane_port.sv",
      "rtl/top/ultx_layer_map.sv",
      "rtl/top/ultx_mapper.sv",
      "rtl/top/ultx_precoder.sv",
      "rtl/top/ultx_prefix_adder.sv",
      "rtl/top/ultx_read_control.sv",
      "rtl/top/ultx_regs.sv",
      "rtl/top/ultx_scrambler.sv",
      "rtl/top/ultx_sequencer.sv",
      "rtl/top/ultx_strobe.sv",
      "rtl/top/ultx_top.sv",
      "tb/ultx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_chan0",
    "plusargs": [
      "+test=workload",
      "+test=qpsk",
      "+test=qam16",
      "+test=qam64",
      "+test=strobes",
      "+test=burst",
      "+test=stalls",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_smp",
      "+test=reset_sweep",
      "+test=drain"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ultx_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ultx_chan/config.mk",
    "sdc": [
      "constraints/ultx_chan_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
