{
  "top": "aligner",
  "files": [
    "build/eco-work/b1/rtl/reset_sync.sv",
    "build/eco-work/b1/rtl/clock_gate.sv",
    "build/eco-work/b1/rtl/fwd_pipe.sv",
    "build/eco-work/b1/rtl/sram_256x32.sv",
    "build/eco-work/b1/rtl/sram_512x32.sv",
    "build/eco-work/b1/rtl/axi_slave.sv",
    "build/eco-work/b1/rtl/regs.sv",
    "build/eco-work/b1/rtl/capture.sv",
    "build/eco-work/b1/rtl/bank_xbar.sv",
    "build/eco-work/b1/rtl/butterfly.sv",
    "build/eco-work/b1/rtl/xspec.sv",
    "build/eco-work/b1/rtl/cordic.sv",
    "build/eco-work/b1/rtl/divider.sv",
    "build/eco-work/b1/rtl/fit.sv",
    "build/eco-work/b1/rtl/eq_pass.sv",
    "build/eco-work/b1/rtl/bin_path.sv",
    "build/eco-work/b1/rtl/out_stream.sv",
    "build/eco-work/b1/rtl/sequencer.sv",
    "build/eco-work/b1/rtl/aligner.sv"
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
      "build/eco-work/b1/tb/aligner_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco-work/b1/tests/cases"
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
    ],
    "defines": [
      "CASE_DIR=\"build/eco-work/b1/tests/cases/\""
    ]
  },
  "spec": "build/eco-work/b1/doc/specification.rst",
  "model": "build/eco-work/b1/model/aligner_model.py",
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
