{
  "top": "corncrake_exc",
  "files": [
    "rtl/exc_adc_input.v",
    "rtl/exc_async_fifo.v",
    "rtl/exc_capture.v",
    "rtl/exc_clock_gate.v",
    "rtl/exc_clock_mux.v",
    "rtl/exc_complex_multiplier.v",
    "rtl/exc_dac_output.v",
    "rtl/exc_frame_timing.v",
    "rtl/exc_interleaver.v",
    "rtl/exc_interpolator.v",
    "rtl/exc_linear_fir.v",
    "rtl/exc_predistorter.v",
    "rtl/exc_randomizer.v",
    "rtl/exc_reg_access.v",
    "rtl/exc_reg_access_counter.v",
    "rtl/exc_reset_sync.v",
    "rtl/exc_rrc_filter.v",
    "rtl/exc_rrc_filter_compress.v",
    "rtl/exc_rs_encoder.v",
    "rtl/exc_solver.v",
    "rtl/exc_solver_extract.v",
    "rtl/exc_solver_mac.v",
    "rtl/exc_spectral_invert.v",
    "rtl/exc_sram_1024x8.v",
    "rtl/exc_sram_512x32.v",
    "rtl/exc_status_output.v",
    "rtl/exc_sync.v",
    "rtl/exc_sync_insert.v",
    "rtl/exc_trellis.v",
    "rtl/exc_trellis_encoder.v",
    "rtl/exc_ts_input.v",
    "rtl/corncrake_exc.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 11.614,
      "target_ns": 11.614
    },
    {
      "port": "adc_dco",
      "period_ns": 46.458,
      "target_ns": 46.458
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "adc_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "corncrake_exc_tb",
    "files": [
      "tb/corncrake_exc_tb.v",
      "tb/exc_pa_model.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=reset_phases",
      "+test=adc_reset",
      "+test=transport_faults",
      "+test=registers",
      "+test=adaptation",
      "+test=dead_feedback",
      "+test=adc_fifo +adc_ppm=800",
      "+test=scan_mode",
      "+test=adaptation +adc_ppm=43",
      "+test=spectral_toggle"
    ]
  },
  "spec": null,
  "model": null,
  "macros": [
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/corncrake_exc/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
