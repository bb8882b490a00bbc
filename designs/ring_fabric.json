{
  "top": "ring_fabric",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_64x256.sv",
    "rtl/register_fifo.sv",
    "rtl/head_register_fifo.sv",
    "rtl/check_generator.sv",
    "rtl/sticky_flags.sv",
    "rtl/starvation_counter.sv",
    "rtl/slot_select.sv",
    "rtl/ring_slot.sv",
    "rtl/stop_injector.sv",
    "rtl/eject_queue.sv",
    "rtl/bank_arbiter.sv",
    "rtl/reorder_buffer.sv",
    "rtl/stop_drain.sv",
    "rtl/ring_stop.sv",
    "rtl/turnaround.sv",
    "rtl/age_timebase.sv",
    "rtl/inject_pause.sv",
    "rtl/clear_handshake.sv",
    "rtl/apb_regs.sv",
    "rtl/ring_fabric.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "fclk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "frst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "prst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ring_fabric_tb",
    "files": [
      "tb/fakeram7_64x256.sv",
      "tb/ring_fabric_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=2",
      "+test=hotspot",
      "+test=backpressure",
      "+test=ready_high",
      "+test=freset",
      "+test=preset",
      "+test=apb",
      "+test=errors",
      "+test=eject_inject",
      "+test=drain_race",
      "+test=starve",
      "+test=model_cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ring_model.py",
  "macros": [
    "fakeram7_64x256",
    "ring_stop"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ring_fabric.mk",
    "sdc": [
      "constraints/ring_fabric_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slowest_client_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
