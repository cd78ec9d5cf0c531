{
  "top": "pme_top",
  "files": [
    "rtl/pme_clock_gate.sv",
    "rtl/pme_sram.sv",
    "rtl/pme_lane_table.sv",
    "rtl/pme_slice_queue.sv",
    "rtl/pme_slice_issue.sv",
    "rtl/pme_slice_compute.sv",
    "rtl/pme_slice_vector_count.sv",
    "rtl/pme_slice_match.sv",
    "rtl/pme_slice_encoder.sv",
    "rtl/pme_slice_fifo.sv",
    "rtl/pme_slice_config.sv",
    "rtl/pme_slice.sv",
    "rtl/pme_input_buffer.sv",
    "rtl/pme_gearbox.sv",
    "rtl/pme_broadcast.sv",
    "rtl/pme_packet_table.sv",
    "rtl/pme_merge.sv",
    "rtl/pme_axi_slave.sv",
    "rtl/pme_registers.sv",
    "rtl/pme_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_axi",
      "period_ns": 1.882,
      "target_ns": 1.882
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pme_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/pme_tb_patterns.sv",
      "tb/pme_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 36,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=registers,packets,dr5_partial_beat,dr2_progress_order",
      "+test=latency",
      "+test=workload",
      "+test=dr1_match_burst,dr4_back_to_back,full_slices",
      "+test=dr3_output_stall",
      "+test=table_update,table_stall",
      "+test=dr7_core_reset,reset_error_pulse",
      "+test=dr6_reset_access",
      "+test=axi_reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pme_model.py",
  "macros": [
    "fakeram_256x128",
    "pme_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "sdc/pme_top.func.sdc"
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
