{
  "top": "afft_coset",
  "files": [
    "rtl/afft_field_pkg.sv",
    "rtl/afft_coset_pkg.sv",
    "rtl/afft_basis_change.sv",
    "rtl/afft_butterfly.sv",
    "rtl/afft_clock_gate.sv",
    "rtl/afft_coset.sv",
    "rtl/afft_coset_drain.sv",
    "rtl/afft_coset_load.sv",
    "rtl/afft_fft_sequencer.sv",
    "rtl/afft_gf_multiply.sv",
    "rtl/afft_sram_128x64.sv",
    "rtl/afft_sram_64x64.sv",
    "rtl/afft_twiddle.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "afft_tile_tb",
    "files": [
      "models/fakeram7_256x256.sv",
      "models/thermal_voltage_sensor_model.sv",
      "rtl/afft_apb.sv",
      "rtl/afft_broadcast.sv",
      "rtl/afft_control.sv",
      "rtl/afft_reset_sync.sv",
      "rtl/afft_row_buffer.sv",
      "rtl/afft_sram_256x256.sv",
      "rtl/afft_stream_in.sv",
      "rtl/afft_stream_out.sv",
      "rtl/afft_sync.sv",
      "rtl/afft_taylor.sv",
      "rtl/afft_taylor_group.sv",
      "rtl/afft_taylor_sequencer.sv",
      "rtl/afft_taylor_stream.sv",
      "rtl/afft_tile.sv",
      "tb/afft_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_coset2",
    "seconds": 1,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=reload +seed=3",
      "+test=core_reset +seed=6"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/afft_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/afft_coset/config.mk",
    "sdc": [
      "constraints/afft_coset.func.sdc",
      "constraints/afft_coset.shift.sdc"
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
