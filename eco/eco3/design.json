{
  "top": "golay_sync",
  "files": [
    "build/eco3/src/rtl/clock_gate.v",
    "build/eco3/src/rtl/cordic_angle.v",
    "build/eco3/src/rtl/core_config.v",
    "build/eco3/src/rtl/derotator.v",
    "build/eco3/src/rtl/derotator_lane.v",
    "build/eco3/src/rtl/freq_estimator.v",
    "build/eco3/src/rtl/golay_bank.v",
    "build/eco3/src/rtl/golay_delay_line.v",
    "build/eco3/src/rtl/golay_lane_select.v",
    "build/eco3/src/rtl/golay_metric.v",
    "build/eco3/src/rtl/golay_quantizer.v",
    "build/eco3/src/rtl/golay_stage.v",
    "build/eco3/src/rtl/golay_sync.v",
    "build/eco3/src/rtl/golay_threshold.v",
    "build/eco3/src/rtl/halfband_decimator.v",
    "build/eco3/src/rtl/halfband_dual_decimator.v",
    "build/eco3/src/rtl/halfband_unit.v",
    "build/eco3/src/rtl/handshake_receiver.v",
    "build/eco3/src/rtl/handshake_sender.v",
    "build/eco3/src/rtl/lag_memory.v",
    "build/eco3/src/rtl/lag_ram.v",
    "build/eco3/src/rtl/mode_arbiter.v",
    "build/eco3/src/rtl/nco_table.v",
    "build/eco3/src/rtl/peak_tracker.v",
    "build/eco3/src/rtl/ring_node.v",
    "build/eco3/src/rtl/sample_in.v",
    "build/eco3/src/rtl/splitter.v",
    "build/eco3/src/rtl/sync_bit.v",
    "build/eco3/src/rtl/sync_reset.v",
    "build/eco3/src/rtl/time_base.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.71,
      "target_ns": 0.71
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "golay_sync_tb",
    "files": [
      "build/eco3/src/tb/golay_sync_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco3/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=thresh_max",
      "+test=fullscale",
      "+test=lost",
      "+test=offsets",
      "+test=thresh_zero",
      "+test=ring_access",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=arm_race",
      "+test=status_hold"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/eco3/src/model/golay_sync_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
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
