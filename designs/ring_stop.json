{
  "top": "ring_stop",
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
    "rtl/ring_stop.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "fclk",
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
    "top": "ring_fabric_tb",
    "files": [
      "tb/fakeram7_64x256.sv",
      "rtl/turnaround.sv",
      "rtl/age_timebase.sv",
      "rtl/inject_pause.sv",
      "rtl/clear_handshake.sv",
      "rtl/apb_regs.sv",
      "rtl/ring_fabric.sv",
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
    ],
    "instance": "dut.u_stop_0"
  },
  "spec": "doc/spec.rst",
  "model": "model/ring_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ring_stop.mk",
    "sdc": [
      "constraints/ring_stop_func.sdc"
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
