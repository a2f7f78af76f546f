{
  "top": "bsi_top",
  "files": [
    "rtl/bsi_pkg.sv",
    "rtl/bsi_clock_gate.sv",
    "rtl/bsi_input_fifo.sv",
    "rtl/bsi_integrator.sv",
    "rtl/bsi_bank.sv",
    "rtl/bsi_bank_array.sv",
    "rtl/bsi_bist_engine.sv",
    "rtl/bsi_cfar_pass_queue.sv",
    "rtl/bsi_cfar_halo.sv",
    "rtl/bsi_cfar_column_buffer.sv",
    "rtl/bsi_cfar_column_sums.sv",
    "rtl/bsi_cfar_lane.sv",
    "rtl/bsi_det_fifo.sv",
    "rtl/bsi_cfar.sv",
    "rtl/bsi_partition.sv",
    "rtl/bsi_sync.sv",
    "rtl/bsi_top_pkg.sv",
    "rtl/bsi_spine_pipe.sv",
    "rtl/bsi_spine_link.sv",
    "rtl/bsi_reset.sv",
    "rtl/bsi_expected_queue.sv",
    "rtl/bsi_intake.sv",
    "rtl/bsi_spine_stream.sv",
    "rtl/bsi_scheduler.sv",
    "rtl/bsi_merger_buffer.sv",
    "rtl/bsi_merger_event_queue.sv",
    "rtl/bsi_merger.sv",
    "rtl/bsi_edge_skid.sv",
    "rtl/bsi_spine_detection.sv",
    "rtl/bsi_spine_return.sv",
    "rtl/bsi_tap.sv",
    "rtl/bsi_bist_control.sv",
    "rtl/bsi_spine_test.sv",
    "rtl/bsi_spine_port.sv",
    "rtl/bsi_spine_halo.sv",
    "rtl/bsi_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bsi_tb",
    "files": [
      "tb/fakeram_256x64.sv",
      "tb/bsi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 16,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=revisit1",
      "+test=revisit16",
      "+test=config",
      "+test=headers",
      "+test=backpressure",
      "+test=reset",
      "+test=bist",
      "+test=handshake",
      "+test=portreset",
      "+test=stuck +stuck_bank=u_partition_5,u_bank_3 +stuck_bit=63 +stuck_value=0",
      "+test=flags +stuck_bank=u_ram +stuck_bit=63 +stuck_value=0"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/bsi_model.py",
  "macros": [
    "fakeram_256x64",
    "bsi_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/sdc/bsi_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dwell_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
