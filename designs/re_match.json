{
  "top": "re_match",
  "files": [
    "rtl/re_pkg.sv",
    "rtl/re_sram_256x34.sv",
    "rtl/re_sram_256x128.sv",
    "rtl/re_sram_64x256.sv",
    "rtl/re_clock_gate.sv",
    "rtl/re_sync.sv",
    "rtl/re_match.sv",
    "rtl/re_match_bounds.sv",
    "rtl/re_match_cache.sv",
    "rtl/re_match_compare.sv",
    "rtl/re_match_copy.sv",
    "rtl/re_match_relay.sv",
    "rtl/re_match_store.sv",
    "rtl/re_match_table.sv"
  ],
  "inc": [],
  "defines": {
    "RE_EXT_BYTES": 16
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "re_encoder_tb",
    "files": [
      "rtl/re_apb.sv",
      "rtl/re_collect.sv",
      "rtl/re_counters.sv",
      "rtl/re_egress.sv",
      "rtl/re_encoder.sv",
      "rtl/re_fingerprint.sv",
      "rtl/re_fp_hash.sv",
      "rtl/re_fp_window.sv",
      "rtl/re_ingress.sv",
      "rtl/re_issue.sv",
      "rtl/re_latency_mon.sv",
      "rtl/re_op_anchor_queue.sv",
      "rtl/re_op_hit_fifo.sv",
      "rtl/re_op_match_queue.sv",
      "rtl/re_op_packets.sv",
      "rtl/re_operations.sv",
      "rtl/re_reset_sync.sv",
      "rtl/re_resolve.sv",
      "rtl/re_spine.sv",
      "rtl/re_staging.sv",
      "rtl/re_winnow.sv",
      "tb/re_tb_pkg.sv",
      "tb/re_encoder_tb.sv"
    ],
    "inc": [],
    "defines": {
      "RE_EXT_BYTES": 16
    },
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=repeat +seed=2",
      "+test=short +seed=3",
      "+test=long +seed=4",
      "+test=equal +seed=5",
      "+test=lap +seed=6",
      "+test=core_reset +seed=7",
      "+test=apb_reset +seed=8",
      "+test=resets_min +seed=9",
      "+test=stalls +seed=10",
      "+test=epoch +seed=11",
      "+test=partitions +seed=12"
    ],
    "instance": "dut.u_match_east_outer"
  },
  "spec": "doc/plan.rst",
  "model": "model/re_model.py",
  "macros": [
    "fakeram7_256x34",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/re_match/config.mk",
    "sdc": [
      "constraints/re_match_func.sdc"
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
