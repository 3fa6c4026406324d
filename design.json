{
  "top": "aligner",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/fwd_pipe.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/axi_slave.sv",
    "rtl/regs.sv",
    "rtl/capture.sv",
    "rtl/bank_xbar.sv",
    "rtl/butterfly.sv",
    "rtl/xspec.sv",
    "rtl/cordic.sv",
    "rtl/divider.sv",
    "rtl/fit.sv",
    "rtl/eq_pass.sv",
    "rtl/bin_path.sv",
    "rtl/out_stream.sv",
    "rtl/sequencer.sv",
    "rtl/aligner.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "axi_clk",
      "period_ns": 24.0,
      "target_ns": 24.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aligner_tb",
    "files": [
      "tb/aligner_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=2",
      "+test=sweep +seed=3",
      "+test=tones +seed=4",
      "+test=zero_den +seed=5",
      "+test=unity +seed=6",
      "+test=band +seed=11",
      "+test=weak_bins +seed=12",
      "+test=regs +seed=7",
      "+test=capture +seed=8",
      "+test=reset_core +seed=9",
      "+test=reset_axi +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/aligner_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/aligner.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pair_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Simulating computer division in Python, from non-restoring to radix-2 SRT"
    ]
  }
}
