{
  "top": "fecamp_hle",
  "files": [
    "rtl/hle_clock_mux.sv",
    "rtl/hle_clock_gate.sv",
    "rtl/hle_reset_sync.sv",
    "rtl/hle_bist_collar.sv",
    "rtl/hle_sram_256x256.sv",
    "rtl/hle_sram_256x32.sv",
    "rtl/hle_sram_64x256.sv",
    "rtl/hle_regfile_64x64.sv",
    "rtl/hle_bist.sv",
    "rtl/hle_input.sv",
    "rtl/hle_histogram_lane.sv",
    "rtl/hle_builder_run_sort.sv",
    "rtl/hle_builder_merge.sv",
    "rtl/hle_builder_describe.sv",
    "rtl/hle_table_builder.sv",
    "rtl/hle_literal_fetch.sv",
    "rtl/hle_encode_lane.sv",
    "rtl/hle_stream_port.sv",
    "rtl/hle_formatter.sv",
    "rtl/hle_section_control.sv",
    "rtl/fecamp_hle.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tb_fecamp_hle",
    "files": [
      "tb/tb_fecamp_hle.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hold_description",
      "+test=bist",
      "+test=bist +workspace_stuck_ns=8000 +buffer_stuck_ns=8000 +histogram_stuck_ns=8000 +code_table_stuck_ns=8000",
      "+test=bist_stalls +seed=4",
      "+test=reset_input",
      "+test=reset_output",
      "+test=overflow +seed=1",
      "+test=overflow_header",
      "+test=stalls +seed=2",
      "+test=limits +seed=3",
      "+test=sizes"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/hle_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_256x32",
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc",
      "constraints/bist.sdc"
    ]
  },
  "goal": {
    "figure": "bench_section_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Zstandard Compression Format",
      "Memory Bandwidth Reduction in Video Coding Systems Through Context Adaptive Lossless Reference Frame Compression"
    ]
  }
}
