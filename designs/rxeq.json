{
  "top": "rxeq",
  "files": [
    "rtl/rxeq_pkg.sv",
    "rtl/rxeq.sv",
    "rtl/rxeq_ahb.sv",
    "rtl/rxeq_capture.sv",
    "rtl/rxeq_cfg.sv",
    "rtl/rxeq_coef_copy.sv",
    "rtl/rxeq_cordic.sv",
    "rtl/rxeq_delay.sv",
    "rtl/rxeq_derot.sv",
    "rtl/rxeq_gather.sv",
    "rtl/rxeq_icg.sv",
    "rtl/rxeq_inport.sv",
    "rtl/rxeq_lanes.sv",
    "rtl/rxeq_mimo.sv",
    "rtl/rxeq_nco.sv",
    "rtl/rxeq_power.sv",
    "rtl/rxeq_ram_cap.sv",
    "rtl/rxeq_ram_dly.sv",
    "rtl/rxeq_reset.sv",
    "rtl/rxeq_slicer.sv",
    "rtl/rxeq_sync.sv",
    "rtl/rxeq_tile.sv",
    "rtl/rxeq_tone.sv",
    "rtl/rxeq_tone_filter.sv",
    "rtl/rxeq_tone_phasor.sv",
    "rtl/rxeq_tone_slots.sv",
    "rtl/rxeq_transport.sv",
    "rtl/rxeq_trig_rom.sv",
    "rtl/rxeq_update.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rxeq_tb",
    "files": [
      "tb/rxeq_model.sv",
      "tb/rxeq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=slots +seed=2",
      "+test=gaps +seed=3",
      "+test=frames +seed=4",
      "+test=first +seed=5",
      "+test=resets +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=regs +seed=7",
      "+test=ahb +seed=8",
      "+test=preload +seed=9",
      "+test=capture +seed=10",
      "+test=adapt +seed=11",
      "+test=power +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/rxeq_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64",
    "rxeq_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rxeq/config.mk",
    "sdc": [
      "constraints/rxeq_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Novel Dynamically Programmable Arithmetic Array (DPAA) Processor for Digital Signal Processing"
    ]
  }
}
