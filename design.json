{
  "top": "rxd",
  "files": [
    "rtl/rxd_sync.v",
    "rtl/rxd_clock_gate.v",
    "rtl/rxd_sram_256x128.v",
    "rtl/rxd_sram_256x64.v",
    "rtl/rxd_secded_enc.v",
    "rtl/rxd_secded_syndrome.v",
    "rtl/rxd_secded_correct.v",
    "rtl/rxd_locate.v",
    "rtl/rxd_counter.v",
    "rtl/rxd_init.v",
    "rtl/rxd_steer.v",
    "rtl/rxd_upd.v",
    "rtl/rxd_pipe.v",
    "rtl/rxd_alloc.v",
    "rtl/rxd_msg_buffer.v",
    "rtl/rxd_msg.v",
    "rtl/rxd_return.v",
    "rtl/rxd_cpl.v",
    "rtl/rxd_regs.v",
    "rtl/rxd_ring.v",
    "rtl/rxd.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "rxd_tb",
    "files": [
      "tb/rxd_ref.sv",
      "tb/rxd_transport.sv",
      "tb/rxd_bench.sv",
      "tb/rxd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=psn +seed=2",
      "+test=message +seed=3",
      "+test=exhaust +seed=4",
      "+test=backpressure +seed=5",
      "+test=update +seed=6",
      "+test=ecc +seed=7",
      "+test=reset_core +seed=8",
      "+test=reset_ring +seed=9",
      "+test=hazard +seed=10",
      "+test=random +seed=11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/rxd_ref.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rxd/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_headers_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
