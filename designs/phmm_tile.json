{
  "top": "phmm_tile",
  "files": [
    "rtl/phmm_pkg.sv",
    "rtl/phmm_clock_gate.sv",
    "rtl/phmm_tile_control.sv",
    "rtl/phmm_transition_table.sv",
    "rtl/phmm_column_feeder.sv",
    "rtl/phmm_band_cell.sv",
    "rtl/phmm_exit_buffer.sv",
    "rtl/phmm_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0667,
      "target_ns": 1.0667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "phmm_tile_tb",
    "files": [
      "model/phmm_model_pkg.sv",
      "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v",
      "tb/phmm_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=cases",
      "+test=basic +seed=1",
      "+test=descriptors +seed=2",
      "+test=back_to_back +seed=3",
      "+test=prefill +seed=4",
      "+test=stalls +seed=5",
      "+test=saturation +seed=6",
      "+test=tables +seed=7",
      "+test=reset +seed=8",
      "+test=random +seed=9 +noise=1",
      "+test=random +seed=10",
      "+test=stalls +seed=11 +noise=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/phmm_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/phmm_tile.func.sdc"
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
