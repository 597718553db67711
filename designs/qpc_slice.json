{
  "top": "qpc_slice",
  "files": [
    "rtl/common/qpc_clock_gate.v",
    "rtl/common/qpc_reset_sync.v",
    "rtl/common/qpc_sram_128x64.v",
    "rtl/common/qpc_sync.v",
    "rtl/slice/qpc_bank_write.v",
    "rtl/slice/qpc_fill.v",
    "rtl/slice/qpc_input_queue.v",
    "rtl/slice/qpc_message_queue.v",
    "rtl/slice/qpc_mshr.v",
    "rtl/slice/qpc_output_queue.v",
    "rtl/slice/qpc_slice.v",
    "rtl/slice/qpc_stage1.v",
    "rtl/slice/qpc_stage2.v",
    "rtl/slice/qpc_tag_clear.v",
    "rtl/slice/qpc_write_buffer.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.84,
      "target_ns": 0.84
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "qpc_top_tb",
    "files": [
      "rtl/top/qpc_apb_regs.v",
      "rtl/top/qpc_config_sync.v",
      "rtl/top/qpc_counters.v",
      "rtl/top/qpc_fill_link.v",
      "rtl/top/qpc_hash.v",
      "rtl/top/qpc_ingress.v",
      "rtl/top/qpc_request_queue.v",
      "rtl/top/qpc_reset_copy.v",
      "rtl/top/qpc_return_arbiter.v",
      "rtl/top/qpc_return_register.v",
      "rtl/top/qpc_rob.v",
      "rtl/top/qpc_round_robin.v",
      "rtl/top/qpc_snapshot_sync.v",
      "rtl/top/qpc_spine_tap.v",
      "rtl/top/qpc_top.v",
      "tb/qpc_tb_pkg.sv",
      "tb/qpc_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=collide",
      "+test=miss",
      "+test=pressure",
      "+test=apb",
      "+test=reset_core +verilator+rand+reset+2",
      "+test=reset_apb +verilator+rand+reset+2",
      "+test=reset_both +verilator+rand+reset+2"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0"
  },
  "spec": "doc/specification.rst",
  "model": "tb/qpc_tb_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "constraints/qpc_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_gps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
