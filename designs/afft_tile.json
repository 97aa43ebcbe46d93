{
  "top": "afft_tile",
  "files": [
    "rtl/afft_field_pkg.sv",
    "rtl/afft_coset_pkg.sv",
    "rtl/afft_apb.sv",
    "rtl/afft_basis_change.sv",
    "rtl/afft_broadcast.sv",
    "rtl/afft_butterfly.sv",
    "rtl/afft_clock_gate.sv",
    "rtl/afft_control.sv",
    "rtl/afft_coset.sv",
    "rtl/afft_coset_drain.sv",
    "rtl/afft_coset_load.sv",
    "rtl/afft_fft_sequencer.sv",
    "rtl/afft_gf_multiply.sv",
    "rtl/afft_reset_sync.sv",
    "rtl/afft_row_buffer.sv",
    "rtl/afft_sram_128x64.sv",
    "rtl/afft_sram_256x256.sv",
    "rtl/afft_sram_64x64.sv",
    "rtl/afft_stream_in.sv",
    "rtl/afft_stream_out.sv",
    "rtl/afft_sync.sv",
    "rtl/afft_taylor.sv",
    "rtl/afft_taylor_group.sv",
    "rtl/afft_taylor_sequencer.sv",
    "rtl/afft_taylor_stream.sv",
    "rtl/afft_tile.sv",
    "rtl/afft_twiddle.sv",
    "rtl/thermal_voltage_sensor.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "afft_tile_tb",
    "files": [
      "models/fakeram7_256x256.sv",
      "models/fakeregfile_128x64.sv",
      "models/fakeregfile_64x64.sv",
      "models/thermal_voltage_sensor_model.sv",
      "tb/afft_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=framing +seed=2",
      "+test=reload +seed=3",
      "+test=registers +seed=4",
      "+test=sensor +seed=5",
      "+test=core_reset +seed=6",
      "+test=apb_reset +seed=7",
      "+test=reset_sweep +seed=8"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/afft_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "thermal_voltage_sensor",
    "afft_coset"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/afft_tile/config.mk",
    "sdc": [
      "constraints/afft_tile.func.sdc",
      "constraints/afft_tile.shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "Scalable Instruction Set Extension for Dual-field Public-key Cryptosystem (IMECS 2015), Section II: binary-field addition without carry"
    ]
  }
}
