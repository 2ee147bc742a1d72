{
  "top": "ldm_top",
  "files": [
    "rtl/ldm_pkg.sv",
    "rtl/ldm_sram_512x32.sv",
    "rtl/ldm_config_bank.sv",
    "rtl/ldm_decode.sv",
    "rtl/ldm_framer.sv",
    "rtl/ldm_issue.sv",
    "rtl/ldm_reset_sync.sv",
    "rtl/ldm_result_merge.sv",
    "rtl/ldm_result_queue.sv",
    "rtl/ldm_bin_select.sv",
    "rtl/ldm_clock_gate.sv",
    "rtl/ldm_delay_clamp.sv",
    "rtl/ldm_delay_seconds.sv",
    "rtl/ldm_delay_sum.sv",
    "rtl/ldm_forward_select.sv",
    "rtl/ldm_loss.sv",
    "rtl/ldm_profiles.sv",
    "rtl/ldm_record.sv",
    "rtl/ldm_sram_512x64.sv",
    "rtl/ldm_state_store.sv",
    "rtl/ldm_state_update.sv",
    "rtl/ldm_slice.sv",
    "rtl/ldm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.57,
      "target_ns": 8.57
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ldm_tb",
    "files": [
      "tb/ldm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=kinds +seed=1",
      "+test=backpressure +seed=2",
      "+test=malformed +seed=3",
      "+test=reset +seed=4",
      "+test=race",
      "+test=limits +seed=5",
      "+test=random +seed=6",
      "+test=random +seed=7 +gaps",
      "+test=saturate",
      "+test=race +seed=8 +stall=80 +burst=16",
      "+test=reset +seed=9 +stall=90 +burst=32 +gaps"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ldm_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "ldm_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ldm_top.mk",
    "sdc": [
      "constraints/ldm_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_reply_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
