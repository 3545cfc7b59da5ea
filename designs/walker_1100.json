{
  "top": "walker",
  "files": [
    "rtl/sukhona_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/round_robin_arbiter.sv",
    "rtl/cut_unit.sv",
    "rtl/rule_compare.sv",
    "rtl/context_store.sv",
    "rtl/node_loop.sv",
    "rtl/rule_stage.sv",
    "rtl/write_port.sv",
    "rtl/walker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sukhona_fc_tb",
    "files": [
      "build/eco/copy/rtl/sync_fifo.sv",
      "build/eco/copy/rtl/skid_buffer.sv",
      "build/eco/copy/rtl/config_decoder.sv",
      "build/eco/copy/rtl/dispatcher.sv",
      "build/eco/copy/rtl/epoch_tracker.sv",
      "build/eco/copy/rtl/result_merge.sv",
      "build/eco/copy/rtl/spine_stage.sv",
      "build/eco/copy/rtl/sukhona_fc.sv",
      "build/eco/copy/tb/sukhona_fc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/100fs",
    "instance": "dut.u_walker0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=rebuild",
      "+test=config",
      "+test=backpressure",
      "+test=reset +seed=3",
      "+test=errors",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=compare",
      "+test=rule_port",
      "+test=protocol,mask"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/copy/model/sukhona_ref.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
