{
  "top": "swiftlet_stb",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_bank.sv",
    "rtl/sram_store_data.sv",
    "rtl/store_data.sv",
    "rtl/fill_bus_pipe.sv",
    "rtl/bank_slice.sv",
    "rtl/read_select.sv",
    "rtl/load_order.sv",
    "rtl/load_pipe.sv",
    "rtl/store_queue.sv",
    "rtl/commit_ctrl.sv",
    "rtl/snoop_ctrl.sv",
    "rtl/acquire_table.sv",
    "rtl/fill_evict.sv",
    "rtl/reg_port.sv",
    "rtl/swiftlet_stb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "swiftlet_stb_tb",
    "files": [
      "tb/stb_ref_model.sv",
      "tb/swiftlet_stb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=snoop_hold",
      "+test=acquire",
      "+test=fill_evict",
      "+test=bank_conflict",
      "+test=full_queue",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=regs",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/stb_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/swiftlet_stb.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_stores_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
