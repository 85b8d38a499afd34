{
  "top": "rri_top",
  "files": [
    "rtl/rri_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/closing_pipe.sv",
    "rtl/egress_direction.sv",
    "rtl/egress_stop.sv",
    "rtl/inject_arbiter.sv",
    "rtl/mbist_control.sv",
    "rtl/mbist_engine.sv",
    "rtl/overflow_queue.sv",
    "rtl/queue_bank.sv",
    "rtl/reservation_unit.sv",
    "rtl/reset_sync.sv",
    "rtl/rr_crossing.sv",
    "rtl/rr_node.sv",
    "rtl/rri_stop.sv",
    "rtl/rri_top.sv",
    "rtl/shift_clock_gen.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/stop_input.sv",
    "rtl/sync_2ff.sv",
    "rtl/top_registers.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "rr_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "test_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rr_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rri_top_tb",
    "files": [
      "tb/rri_tb_pkg.sv",
      "tb/slice_driver.sv",
      "tb/d2d_receiver.sv",
      "tb/register_ring_driver.sv",
      "tb/rri_reference_model.sv",
      "tb/rri_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=overflow_drain",
      "+test=reservation",
      "+test=lane_enable",
      "+test=reset_func",
      "+test=reset_rr",
      "+test=reset_sweep",
      "+test=registers",
      "+test=mbist",
      "+test=mbist_fault +sram_fault=g_macro[0]",
      "+test=shift",
      "+test=random +seed=7"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/rri_reference_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "rri_stop"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rri_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_replies_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
