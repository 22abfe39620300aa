{
  "top": "phmm_top",
  "files": [
    "rtl/phmm_pkg.sv",
    "rtl/phmm_sync2.sv",
    "rtl/phmm_reset_sync.sv",
    "rtl/phmm_clock_reset.sv",
    "rtl/phmm_clock_gate.sv",
    "rtl/macro_models/fakeram_256x64.sv",
    "rtl/macro_models/fakeram7_64x256.sv",
    "rtl/phmm_ram_pulse.sv",
    "rtl/phmm_ram_entry.sv",
    "rtl/phmm_link_rx.sv",
    "rtl/phmm_link_tx.sv",
    "rtl/phmm_pulse_deframer.sv",
    "rtl/phmm_cand_deframer.sv",
    "rtl/phmm_pulse_ring.sv",
    "rtl/phmm_candidate_buffer.sv",
    "rtl/phmm_row_queue.sv",
    "rtl/phmm_row_fetch.sv",
    "rtl/phmm_record_build.sv",
    "rtl/phmm_scheduler.sv",
    "rtl/phmm_pulse_cost.sv",
    "rtl/phmm_entry_column.sv",
    "rtl/phmm_spine_group.sv",
    "rtl/phmm_spine.sv",
    "rtl/phmm_result.sv",
    "rtl/phmm_apb_registers.sv",
    "rtl/phmm_apb_config.sv",
    "rtl/phmm_tile_control.sv",
    "rtl/phmm_transition_table.sv",
    "rtl/phmm_column_feeder.sv",
    "rtl/phmm_band_cell.sv",
    "rtl/phmm_exit_buffer.sv",
    "rtl/phmm_tile.sv",
    "rtl/phmm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0667,
      "target_ns": 1.0667
    },
    {
      "port": "apb_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "phmm_tb",
    "files": [
      "model/phmm_model_pkg.sv",
      "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v",
      "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v",
      "tb/phmm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=core_reset +seed=2",
      "+test=apb_reset +seed=3",
      "+test=both_resets +seed=4",
      "+test=commit +seed=5",
      "+test=backpressure +seed=6",
      "+test=malformed +seed=7",
      "+test=review +seed=8",
      "+test=reset_shortest +seed=9",
      "+test=lost_set_room +seed=10",
      "+test=lost_set_held +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/phmm_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "phmm_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/phmm_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_window_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
