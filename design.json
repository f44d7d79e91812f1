{
  "top": "rxpe",
  "files": [
    "rtl/synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p128x64.sv",
    "rtl/sram_1p256x64.sv",
    "rtl/skid_buffer.sv",
    "rtl/rotator.sv",
    "rtl/pt_pipe.sv",
    "rtl/cdc_send.sv",
    "rtl/cdc_receive.sv",
    "rtl/metal_tie.sv",
    "rtl/metal_or.sv",
    "rtl/ring_regs.sv",
    "rtl/ring_core.sv",
    "rtl/ring_node.sv",
    "rtl/cpl_queue.sv",
    "rtl/event_counters.sv",
    "rtl/ing_port.sv",
    "rtl/pay_buf.sv",
    "rtl/dup_filter.sv",
    "rtl/ctx_table.sv",
    "rtl/xlate.sv",
    "rtl/miss_hold.sv",
    "rtl/hdr_pipe.sv",
    "rtl/wr_engine.sv",
    "rtl/rxpe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "rxpe_tb",
    "files": [
      "tb/rxpe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=directed +seed=2",
      "+test=port_rules +seed=15",
      "+test=misses +seed=3",
      "+test=backpressure +seed=4",
      "+test=lengths +seed=5",
      "+test=collisions +seed=6",
      "+test=ordering +seed=7",
      "+test=resets +seed=8",
      "+test=cache +seed=11",
      "+test=review +seed=13"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rxpe_ref.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/constraints/rxpe.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_beats_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
