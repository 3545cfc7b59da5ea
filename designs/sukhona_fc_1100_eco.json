{
  "top": "sukhona_fc",
  "files": [
    "build/mask_read/copy/rtl/sukhona_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv",
    "build/mask_read/copy/rtl/sync_fifo.sv",
    "build/mask_read/copy/rtl/skid_buffer.sv",
    "build/mask_read/copy/rtl/round_robin_arbiter.sv",
    "rtl/cut_unit.sv",
    "rtl/rule_compare.sv",
    "rtl/context_store.sv",
    "rtl/node_loop.sv",
    "rtl/rule_stage.sv",
    "rtl/write_port.sv",
    "rtl/walker.sv",
    "build/mask_read/copy/rtl/config_decoder.sv",
    "build/mask_read/copy/rtl/dispatcher.sv",
    "build/mask_read/copy/rtl/epoch_tracker.sv",
    "build/mask_read/copy/rtl/result_merge.sv",
    "build/mask_read/copy/rtl/spine_stage.sv",
    "build/mask_read/copy/rtl/sukhona_fc.sv"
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
      "build/mask_read/copy/tb/sukhona_fc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/100fs",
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
      "+test=protocol,mask,mask_read"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/mask_read/copy/model/sukhona_ref.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "walker"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
