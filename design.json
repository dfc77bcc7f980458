{
  "top": "resampler",
  "files": [
    "rtl/resampler_pkg.sv",
    "rtl/adc_input_register.sv",
    "rtl/ahb_registers.sv",
    "rtl/clock_gate.sv",
    "rtl/compaction_rotator.sv",
    "rtl/core_registers.sv",
    "rtl/farrow_interpolator.sv",
    "rtl/farrow_lane.sv",
    "rtl/fifo_bank_ram.sv",
    "rtl/fifo_read_output.sv",
    "rtl/fifo_write_control.sv",
    "rtl/handshake_receiver.sv",
    "rtl/handshake_sender.sv",
    "rtl/phase_accumulator.sv",
    "rtl/resampler.sv",
    "rtl/resampler_control.sv",
    "rtl/resampler_tile.sv",
    "rtl/sample_history.sv",
    "rtl/sync_2ff.sv",
    "rtl/tile_clock_control.sv",
    "rtl/window_feeder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "ahb_hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "resampler_tb",
    "files": [
      "tb/resampler_ref_pkg.sv",
      "tb/resampler_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=gaps +seed=3",
      "+test=stall +seed=4",
      "+test=overflow",
      "+test=limits",
      "+test=registers +seed=5",
      "+test=core_reset +seed=6",
      "+test=fabric_reset +seed=7",
      "+test=both_resets +seed=8",
      "+test=random +seed=9"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/trs_model.py",
  "macros": [
    "fakeregfile_32x46",
    "resampler_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/resampler.sdc"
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
