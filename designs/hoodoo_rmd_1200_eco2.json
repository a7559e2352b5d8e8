{
  "top": "hoodoo_rmd",
  "files": [
    "build/eco2_source/rtl/rmd_pkg.sv",
    "build/eco2_source/rtl/rmd_clock_gate.sv",
    "build/eco2_source/rtl/rmd_reset_sync.sv",
    "build/eco2_source/rtl/rmd_sram_256x64.sv",
    "build/eco2_source/rtl/rmd_read_capture.sv",
    "build/eco2_source/rtl/rmd_delay.sv",
    "build/eco2_source/rtl/rmd_range_kernel.sv",
    "build/eco2_source/rtl/rmd_reciprocal.sv",
    "build/eco2_source/rtl/rmd_white_denoise.sv",
    "build/eco2_source/rtl/rmd_guided_recon.sv",
    "build/eco2_source/rtl/rmd_packet_decoder.sv",
    "build/eco2_source/rtl/rmd_raw_lines.sv",
    "build/eco2_source/rtl/rmd_noise_table.sv",
    "build/eco2_source/rtl/rmd_combined_rows.sv",
    "build/eco2_source/rtl/rmd_output_packer.sv",
    "build/eco2_source/rtl/hoodoo_rmd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "hoodoo_rmd_tb",
    "files": [
      "tb/models/ICGx1_ASAP7_75t_L.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/hoodoo_rmd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=input_gaps",
      "+test=edges",
      "+test=protocol_eco2",
      "+test=early_header",
      "+test=reset_input",
      "+test=reset_output",
      "+test=mix +seed=1",
      "+test=mix +seed=2",
      "+test=narrowing",
      "+test=mix +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco2_source/model/rmd_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
