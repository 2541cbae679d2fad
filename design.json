{
  "top": "rime_acq",
  "files": [
    "rtl/rime_clock_gate.sv",
    "rtl/rime_sync.sv",
    "rtl/rime_reset_sync.sv",
    "rtl/rime_sram_256x64.sv",
    "rtl/rime_sram_128x64.sv",
    "rtl/rime_ring_node.sv",
    "rtl/rime_cdc.sv",
    "rtl/rime_sequencer.sv",
    "rtl/rime_capture.sv",
    "rtl/rime_snapshot.sv",
    "rtl/rime_code_gen.sv",
    "rtl/rime_code_reader.sv",
    "rtl/rime_wipeoff.sv",
    "rtl/rime_broadcast.sv",
    "rtl/rime_lane.sv",
    "rtl/rime_lane_group.sv",
    "rtl/rime_combiner.sv",
    "rtl/rime_sorter.sv",
    "rtl/rime_report.sv",
    "rtl/rime_acq.sv"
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
      "tb/rime_acq_tb.sv"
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
      "+test=reset_copy_search",
      "+test=reset_copy_idle",
      "+test=reset_copy_capture"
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
