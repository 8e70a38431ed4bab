{
  "top": "mcs_collector",
  "files": [
    "rtl/mcs_pkg.sv",
    "rtl/mcs_clock_gate.sv",
    "rtl/mcs_collector.sv",
    "rtl/mcs_collector_destination.sv",
    "rtl/mcs_collector_pick.sv",
    "rtl/mcs_collector_return.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mcs_tb",
    "files": [
      "rtl/mcs_copy_buffer.sv",
      "rtl/mcs_enqueue_steer.sv",
      "rtl/mcs_event_counter.sv",
      "rtl/mcs_free_list.sv",
      "rtl/mcs_ram_desc.sv",
      "rtl/mcs_ram_pending.sv",
      "rtl/mcs_registers.sv",
      "rtl/mcs_reset_sync.sv",
      "rtl/mcs_ring_node.sv",
      "rtl/mcs_slice.sv",
      "rtl/mcs_slice_arbiter.sv",
      "rtl/mcs_slice_credit.sv",
      "rtl/mcs_slice_decision.sv",
      "rtl/mcs_slice_intake.sv",
      "rtl/mcs_slice_output.sv",
      "rtl/mcs_slice_queue_table.sv",
      "rtl/mcs_slice_slot.sv",
      "rtl/mcs_sync.sv",
      "rtl/mcs_top.sv",
      "tb/mcs_tb_enqueue_driver.sv",
      "tb/mcs_tb_grant_driver.sv",
      "tb/mcs_tb_ready_driver.sv",
      "tb/mcs_tb_ring_master.sv",
      "tb/mcs_tb_scoreboard.sv",
      "tb/mcs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/dead_destination.hex",
      "tests/cases/lost_credit.hex",
      "tests/cases/ordering.hex",
      "tests/cases/partial_copy.hex",
      "tests/cases/ring_frames.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=core_reset +seed=3",
      "+test=ring_reset +seed=4",
      "+test=registers +seed=5",
      "+test=limits +seed=6",
      "+test=dead_destination +seed=7",
      "+test=credits +seed=8",
      "+test=broadcast +seed=9",
      "+test=backpressure +seed=10",
      "+test=aging +seed=11",
      "+test=ordering +seed=12"
    ],
    "instance": "dut.u_collector"
  },
  "spec": "doc/plan.rst",
  "model": "model/mcs_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/mcs_collector/config.mk",
    "sdc": [
      "constraints/mcs_collector_flow.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
