{
  "top": "golay_sync",
  "files": [
    "rtl/clock_gate.v",
    "rtl/cordic_angle.v",
    "rtl/core_config.v",
    "rtl/derotator.v",
    "rtl/derotator_lane.v",
    "rtl/freq_estimator.v",
    "rtl/golay_bank.v",
    "rtl/golay_delay_line.v",
    "rtl/golay_lane_select.v",
    "rtl/golay_metric.v",
    "rtl/golay_quantizer.v",
    "rtl/golay_stage.v",
    "rtl/golay_sync.v",
    "rtl/golay_threshold.v",
    "rtl/halfband_decimator.v",
    "rtl/halfband_dual_decimator.v",
    "rtl/halfband_unit.v",
    "rtl/handshake_receiver.v",
    "rtl/handshake_sender.v",
    "rtl/lag_memory.v",
    "rtl/lag_ram.v",
    "rtl/mode_arbiter.v",
    "rtl/nco_table.v",
    "rtl/peak_tracker.v",
    "rtl/ring_node.v",
    "rtl/sample_in.v",
    "rtl/splitter.v",
    "rtl/sync_bit.v",
    "rtl/sync_reset.v",
    "rtl/time_base.v"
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
      "tb/golay_sync_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
  "model": "model/golay_sync_model.py",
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
