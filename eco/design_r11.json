{
  "top": "orne_vmu",
  "files": [
    "rtl/vmu_pkg.sv",
    "rtl/vmu_sync.sv",
    "rtl/vmu_reset_sync.sv",
    "rtl/vmu_clock_gate.sv",
    "rtl/vmu_bank_sram.sv",
    "rtl/vmu_buffer_sram.sv",
    "rtl/vmu_req_port.sv",
    "rtl/vmu_addr_gen.sv",
    "rtl/vmu_bank_queue.sv",
    "rtl/vmu_return.sv",
    "rtl/vmu_elem_buffer.sv",
    "rtl/vmu_regs.sv",
    "eco/rtl/vmu_counters.sv",
    "rtl/orne_vmu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "cfg_clk",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "orne_vmu_tb",
    "files": [
      "eco/tb/vmu_ref_model.sv",
      "eco/tb/vmu_stimulus.sv",
      "eco/tb/orne_vmu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=strides",
      "+test=lengths",
      "+test=backpressure",
      "+test=registers",
      "+test=reset_clk",
      "+test=reset_cfg",
      "+test=reset_both +seed=5",
      "+test=overrun +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "eco/tb/vmu_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/orne_vmu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fast_stride_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}