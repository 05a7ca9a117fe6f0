{
  "top": "flambeau_attn",
  "files": [
    "rtl/flambeau_pkg.sv",
    "rtl/axis_in.sv",
    "rtl/axis_out.sv",
    "rtl/clock_gate.sv",
    "rtl/corner_turn.sv",
    "rtl/flambeau_attn.sv",
    "rtl/kv_store.sv",
    "rtl/kv_store_wide.sv",
    "rtl/kv_write_buffer.sv",
    "rtl/layer_ctrl.sv",
    "rtl/pv_array.sv",
    "rtl/pv_lane.sv",
    "rtl/q_buffer.sv",
    "rtl/requant.sv",
    "rtl/reset_sync.sv",
    "rtl/score_array.sv",
    "rtl/score_lane.sv",
    "rtl/softmax.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x256.sv",
    "rtl/sram_256x32.sv",
    "rtl/transpose.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "flambeau_attn_tb",
    "files": [
      "tb/flambeau_attn_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 8,
    "plusargs": [
      "+test=workload",
      "+test=temporal +then=tile_boundary",
      "+test=frames",
      "+test=idle",
      "+test=short_rows",
      "+test=errors",
      "+test=backpressure",
      "+test=reset",
      "+test=back_to_back +then=held_config",
      "+test=random +seed=1",
      "+test=random +seed=3",
      "+test=aborts +then=abort_held"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/flambeau_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/grade_1g125.sdc",
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_cycles",
    "claimed": 832
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
