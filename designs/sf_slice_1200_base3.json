{
  "top": "sf_slice",
  "files": [
    "build/base3/src/rtl/sf_pkg.sv",
    "build/base3/src/rtl/common/sf_clock_gate.sv",
    "build/base3/src/rtl/common/sf_reset_sync.sv",
    "build/base3/src/rtl/bank/sf_bank.sv",
    "build/base3/src/rtl/bank/sf_bank_check.sv",
    "build/base3/src/rtl/bank/sf_bank_compare.sv",
    "build/base3/src/rtl/bank/sf_bank_regs.sv",
    "build/base3/src/rtl/bank/sf_bank_sweep.sv",
    "build/base3/src/rtl/bank/sf_bank_update.sv",
    "build/base3/src/rtl/bank/sf_bank_window.sv",
    "build/base3/src/rtl/bank/sf_event_counter.sv",
    "build/base3/src/rtl/bank/sf_meta_ram.sv",
    "build/base3/src/rtl/bank/sf_plru.sv",
    "build/base3/src/rtl/bank/sf_row_ram.sv",
    "build/base3/src/rtl/bank/sf_secded_decode.sv",
    "build/base3/src/rtl/bank/sf_secded_encode.sv",
    "build/base3/src/rtl/discovery/sf_discovery.sv",
    "build/base3/src/rtl/discovery/sf_discovery_hold.sv",
    "build/base3/src/rtl/discovery/sf_discovery_match.sv",
    "build/base3/src/rtl/discovery/sf_discovery_registers.sv",
    "build/base3/src/rtl/discovery/sf_discovery_snoop.sv",
    "build/base3/src/rtl/discovery/sf_discovery_tracker.sv",
    "build/base3/src/rtl/top/sf_inflight.sv",
    "build/base3/src/rtl/top/sf_ingress.sv",
    "build/base3/src/rtl/top/sf_notice_merge.sv",
    "build/base3/src/rtl/top/sf_register_port.sv",
    "build/base3/src/rtl/top/sf_response_merge.sv",
    "build/base3/src/rtl/top/sf_slice.sv",
    "build/base3/src/rtl/top/sf_steer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sf_slice_tb",
    "files": [
      "build/base3/src/tb/sf_cluster_model.sv",
      "build/base3/src/tb/sf_mesh_stop_model.sv",
      "build/base3/src/tb/sf_ref_model.sv",
      "build/base3/src/tb/sf_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=ops",
      "+test=collisions",
      "+test=discovery",
      "+test=back_invalidation",
      "+test=ecc",
      "+test=reset_phases",
      "+test=reset_traffic",
      "+test=credits",
      "+test=random +seed=1",
      "+test=random_stalls +seed=2",
      "+test=workload",
      "+test=drop_limit"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/base3/src/tb/sf_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "sf_bank",
    "sf_discovery"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sf_slice/base3.mk",
    "sdc": [
      "constraints/sf_slice/grade_1200.tcl",
      "constraints/sf_slice/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_requests_per_1000_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
