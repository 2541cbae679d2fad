{
  "top": "rime_acq",
  "files": [
    "build/eco/src/rtl/rime_clock_gate.sv",
    "build/eco/src/rtl/rime_sync.sv",
    "build/eco/src/rtl/rime_reset_sync.sv",
    "build/eco/src/rtl/rime_sram_256x64.sv",
    "build/eco/src/rtl/rime_sram_128x64.sv",
    "build/eco/src/rtl/rime_ring_node.sv",
    "build/eco/src/rtl/rime_cdc.sv",
    "build/eco/src/rtl/rime_sequencer.sv",
    "build/eco/src/rtl/rime_capture.sv",
    "build/eco/src/rtl/rime_snapshot.sv",
    "build/eco/src/rtl/rime_code_gen.sv",
    "build/eco/src/rtl/rime_code_reader.sv",
    "build/eco/src/rtl/rime_wipeoff.sv",
    "build/eco/src/rtl/rime_broadcast.sv",
    "build/eco/src/rtl/rime_lane.sv",
    "build/eco/src/rtl/rime_lane_group.sv",
    "build/eco/src/rtl/rime_combiner.sv",
    "build/eco/src/rtl/rime_sorter.sv",
    "build/eco/src/rtl/rime_report.sv",
    "build/eco/src/rtl/rime_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9775,
      "target_ns": 0.9775
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rime_acq_tb",
    "files": [
      "build/eco/src/tb/rime_acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=edges",
      "+test=search_prn",
      "+test=zeros",
      "+test=refusals",
      "+test=abort",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=done",
      "+test=done_resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rime_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rime_acq_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": 20480
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "IS-GPS-200, Table 3-IIa and section 3.2.1.4",
      "Receiver Strategies for GPS L2C Signal Processing"
    ]
  }
}
