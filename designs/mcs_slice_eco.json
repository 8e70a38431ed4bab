{
  "top": "mcs_slice",
  "files": [
    "build/eco/src/rtl/mcs_pkg.sv",
    "build/eco/src/rtl/mcs_clock_gate.sv",
    "build/eco/src/rtl/mcs_free_list.sv",
    "build/eco/src/rtl/mcs_ram_desc.sv",
    "build/eco/src/rtl/mcs_ram_pending.sv",
    "build/eco/src/rtl/mcs_slice.sv",
    "build/eco/src/rtl/mcs_slice_arbiter.sv",
    "build/eco/src/rtl/mcs_slice_credit.sv",
    "build/eco/src/rtl/mcs_slice_decision.sv",
    "build/eco/src/rtl/mcs_slice_intake.sv",
    "build/eco/src/rtl/mcs_slice_output.sv",
    "build/eco/src/rtl/mcs_slice_queue_table.sv",
    "build/eco/src/rtl/mcs_slice_slot.sv"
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
      "build/eco/src/rtl/mcs_collector.sv",
      "build/eco/src/rtl/mcs_collector_destination.sv",
      "build/eco/src/rtl/mcs_collector_pick.sv",
      "build/eco/src/rtl/mcs_collector_return.sv",
      "build/eco/src/rtl/mcs_copy_buffer.sv",
      "build/eco/src/rtl/mcs_enqueue_steer.sv",
      "build/eco/src/rtl/mcs_event_counter.sv",
      "build/eco/src/rtl/mcs_registers.sv",
      "build/eco/src/rtl/mcs_reset_sync.sv",
      "build/eco/src/rtl/mcs_ring_node.sv",
      "build/eco/src/rtl/mcs_sync.sv",
      "build/eco/src/rtl/mcs_top.sv",
      "build/eco/src/tb/mcs_tb_enqueue_driver.sv",
      "build/eco/src/tb/mcs_tb_grant_driver.sv",
      "build/eco/src/tb/mcs_tb_ready_driver.sv",
      "build/eco/src/tb/mcs_tb_ring_master.sv",
      "build/eco/src/tb/mcs_tb_scoreboard.sv",
      "build/eco/src/tb/mcs_tb.sv"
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
    "instance": "dut.u_slice0"
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/mcs_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mcs_slice/config.mk",
    "sdc": [
      "constraints/mcs_slice_flow.sdc"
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
