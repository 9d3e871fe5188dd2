{
  "top": "spiht_enc",
  "files": [
    "build/eco/rtl/sync_cell.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/sram_256x128.sv",
    "build/eco/rtl/sram_256x64.sv",
    "build/eco/rtl/strip_writer.sv",
    "build/eco/rtl/maxima_builder.sv",
    "build/eco/rtl/tree_sequencer.sv",
    "build/eco/rtl/plane_compare.sv",
    "build/eco/rtl/lane_packer_reference.sv",
    "build/eco/rtl/lane_packer.sv",
    "build/eco/rtl/plane_lane.sv",
    "build/eco/rtl/stream_concat.sv",
    "build/eco/rtl/axi_regs.sv",
    "build/eco/rtl/spiht_enc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "aclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spiht_enc_tb",
    "files": [
      "tb/models/ICGx1_ASAP7_75t_R.v",
      "tb/axi_lite_master.sv",
      "tb/stream_checker.sv",
      "tb/port_timing.sv",
      "tb/spiht_enc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=zero_stall",
      "+test=dense_stall",
      "+test=gaps",
      "+test=full",
      "+test=budget",
      "+test=dark",
      "+test=refine",
      "+test=reset_core",
      "+test=reset_bus",
      "+test=axi"
    ],
    "defines": [
      "ECO"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/spiht_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_coefficients_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Strip Based Embedded Coding of Wavelet Coefficients for Large Images",
      "Multi-Mode Embedded Compression Codec Engine for Power-Aware Video Coding System"
    ]
  }
}
