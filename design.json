{
  "top": "prach_top",
  "files": [
    "rtl/prach_pkg.sv",
    "rtl/prach_rom_inverse.sv",
    "rtl/prach_rom_phasor.sv",
    "rtl/prach_rom_twiddle.sv",
    "rtl/prach_clock_gate.sv",
    "rtl/prach_cmul.sv",
    "rtl/prach_butterfly.sv",
    "rtl/prach_ifft_stage.sv",
    "rtl/prach_power.sv",
    "rtl/prach_lane.sv",
    "rtl/prach_root_index.sv",
    "rtl/prach_refgen.sv",
    "rtl/prach_cancel_multiplier.sv",
    "rtl/prach_canceller.sv",
    "rtl/prach_pdp_ram.sv",
    "rtl/prach_combiner.sv",
    "rtl/prach_window_map.sv",
    "rtl/prach_peak.sv",
    "rtl/prach_sram_256x64.sv",
    "rtl/prach_banks.sv",
    "rtl/prach_ingest.sv",
    "rtl/prach_sequencer.sv",
    "rtl/prach_report.sv",
    "rtl/prach_top.sv"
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
    "top": "prach_tb",
    "files": [
      "tb/prach_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=halfload",
      "+test=idle",
      "+test=config",
      "+test=malformed",
      "+test=backpressure",
      "+test=ncs",
      "+test=cancel",
      "+test=saturation",
      "+test=reset",
      "+test=overrun",
      "+test=roots"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/detector.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
