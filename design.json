{
  "top": "pssch",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sbuf_ram.sv",
    "rtl/hist_ram.sv",
    "rtl/cdc_reset.sv",
    "rtl/row_cdc.sv",
    "rtl/cfg_cdc.sv",
    "rtl/meas.sv",
    "rtl/hist.sv",
    "rtl/sci_track.sv",
    "rtl/ctrl.sv",
    "rtl/comb_beat.sv",
    "rtl/comb_input.sv",
    "rtl/comb_issue.sv",
    "rtl/comb_lanes.sv",
    "rtl/comb_output.sv",
    "rtl/comb_sequencer.sv",
    "rtl/comb_window.sv",
    "rtl/comb.sv",
    "rtl/pssch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "fe_clk",
      "period_ns": 2.034,
      "target_ns": 2.034
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fe_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pssch_tb",
    "files": [
      "tb/pssch_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=small_block,combiner_waits,wait_after_crossing,follow_wait,unowned_hold,stored_after_gap +seed=2",
      "+test=tail_run +seed=3",
      "+test=core_reset_cbr +seed=4",
      "+test=stale_slot,release_once,release_expiry +seed=5",
      "+test=large_block,second_slot_stream +seed=6",
      "+test=subframe_wrap,subframes_back_to_back +seed=7",
      "+test=fe_reset,stopped_clock_reset,fe_reset_restart +seed=8",
      "+test=stopped_clock_power_up,core_reset_rows,core_reset_restart +seed=9 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=registers,reset_handshake,history_stall_row,subch_write_row,write_during_answer +seed=10",
      "+test=random_mix +seed=11",
      "+test=workload_tail +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pssch.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/pssch_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_combine_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
