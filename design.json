{
  "top": "wadebridge_bert",
  "files": [
    "rtl/sram_256x32.v",
    "rtl/clock_gate.v",
    "rtl/synchronizer.v",
    "rtl/reset_synchronizer.v",
    "rtl/prbs31_expander.v",
    "rtl/rx_capture.v",
    "rtl/elastic_fifo.v",
    "rtl/sequence_tracker.v",
    "rtl/rx_checker.v",
    "rtl/counter_lane.v",
    "rtl/counter_bank.v",
    "rtl/generator.v",
    "rtl/config_registers.v",
    "rtl/ring_node.v",
    "rtl/wadebridge_bert.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 10.24,
      "target_ns": 10.24
    },
    {
      "port": "rx_clk",
      "period_ns": 10.238,
      "target_ns": 10.238
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wadebridge_bert_tb",
    "files": [
      "tb/bert_tb_pkg.sv",
      "tb/wadebridge_bert_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=classes",
      "+test=lengths",
      "+test=fifo +ppm=100",
      "+test=fifo +ppm=-100",
      "+test=ring",
      "+test=resets",
      "+test=idle",
      "+test=rotation",
      "+test=relock",
      "+test=insert"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/bert_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
