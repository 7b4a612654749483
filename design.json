{
  "top": "qrd",
  "files": [
    "rtl/qrd_pkg.sv",
    "rtl/ahb_regs.sv",
    "rtl/boundary.sv",
    "rtl/cdc_handshake.sv",
    "rtl/cdc_sync.sv",
    "rtl/cell_file.sv",
    "rtl/chan_bank.sv",
    "rtl/chan_load.sv",
    "rtl/clk_gate.sv",
    "rtl/desc_queue.sv",
    "rtl/lane.sv",
    "rtl/log2_rom.sv",
    "rtl/normalize.sv",
    "rtl/prefix_bank.sv",
    "rtl/rate.sv",
    "rtl/res_out.sv",
    "rtl/rsqrt_rom.sv",
    "rtl/rst_sync.sv",
    "rtl/sequencer.sv",
    "rtl/stacker.sv",
    "rtl/xbuf.sv",
    "rtl/qrd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.01725,
      "target_ns": 1.01725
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
      "sync": false
    }
  ],
  "bench": {
    "top": "qrd_tb",
    "files": [
      "tb/qrd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke",
      "+test=modes",
      "+test=review",
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +scenario=modes +seed=2",
      "+test=stalls +scenario=workload +seed=3",
      "+test=longstall",
      "+test=rst_clk",
      "+test=rst_hclk +then=counters",
      "+test=ahb +then=busy",
      "+test=idle"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/qrd_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/qrd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_group_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Matrix Based Signal Processing on a Reconfigurable Hardware Accelerator, sections 6.1 and 6.2"
    ]
  }
}
