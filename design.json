{
  "top": "mip_lane",
  "files": [
    "rtl/mip_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_weights.sv",
    "rtl/sram_line.sv",
    "rtl/sram_ctu.sv",
    "rtl/sram_cand.sv",
    "rtl/carry_save_tree.sv",
    "rtl/forward_dct_core.sv",
    "rtl/inverse_dct_core.sv",
    "rtl/transpose_buffer.sv",
    "rtl/stream_forward.sv",
    "rtl/stream_port.sv",
    "rtl/job_intake.sv",
    "rtl/line_memory.sv",
    "rtl/ctu_memory.sv",
    "rtl/boundary_unit.sv",
    "rtl/matrix_unit.sv",
    "rtl/upsampler.sv",
    "rtl/forward_transform.sv",
    "rtl/quantizer.sv",
    "rtl/inverse_transform.sv",
    "rtl/cost_unit.sv",
    "rtl/candidate_store.sv",
    "rtl/control_port.sv",
    "rtl/mip_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "mip_lane_tb",
    "files": [
      "tb/mip_reference_pkg.sv",
      "tb/mip_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=small_masks,empty_masks",
      "+test=abort,abort_reuse,abort_start",
      "+test=orig_errors,slot_meetings",
      "+test=credits,credit_meetings",
      "+test=control,refusal,store_window,access_race,store_readback",
      "+test=core_reset,reset_handshake",
      "+test=cfg_reset,reset_meetings",
      "+test=extremes",
      "+test=vectors,neighbours,neighbour_meetings,abort_rule"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mip_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mip_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cu8x8_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
