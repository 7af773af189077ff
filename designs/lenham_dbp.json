{
  "top": "lenham_dbp",
  "files": [
    "build/eco/tree/rtl/common/dbp_clock_gate.sv",
    "build/eco/tree/rtl/common/dbp_sync.sv",
    "build/eco/tree/rtl/bank/dbp_single_port_ram.sv",
    "build/eco/tree/rtl/bank/dbp_two_port_ram.sv",
    "build/eco/tree/rtl/bank/dbp_notice_queue.sv",
    "build/eco/tree/rtl/bank/dbp_event_counters.sv",
    "build/eco/tree/rtl/bank/dbp_counter_engine.sv",
    "build/eco/tree/rtl/bank/dbp_signature_engine.sv",
    "build/eco/tree/rtl/bank/dbp_sampler.sv",
    "build/eco/tree/rtl/bank/dbp_mbist.sv",
    "build/eco/tree/rtl/bank/dbp_bank.sv",
    "build/eco/tree/rtl/top/lenham_hash.sv",
    "build/eco/tree/rtl/top/lenham_event_counter.sv",
    "build/eco/tree/rtl/top/lenham_ntc_queue.sv",
    "build/eco/tree/rtl/top/lenham_req_path.sv",
    "build/eco/tree/rtl/top/lenham_ntc_path.sv",
    "build/eco/tree/rtl/top/lenham_pred_merge.sv",
    "build/eco/tree/rtl/top/lenham_regs.sv",
    "build/eco/tree/rtl/top/lenham_mbist_ctrl.sv",
    "build/eco/tree/rtl/top/lenham_dbp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "mesh_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "mesh_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lenham_dbp_tb",
    "files": [
      "build/eco/tree/tb/macros/fakeram_256x64.sv",
      "build/eco/tree/tb/macros/fakeregfile_128x64.sv",
      "build/eco/tree/tb/dbp_model_pkg.sv",
      "build/eco/tree/tb/lenham_dbp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=one_bank +then=bank_off_traffic,stream_visible",
      "+test=same_row +then=inop_window",
      "+test=protocol +then=bank_off_regs",
      "+test=gen_swap +then=gen_sampler,bank_off_training",
      "+test=mbist_traffic",
      "+test=mbist_boot",
      "+test=mbist_stuck +mbist_stuck=u_bank1.u_sig_ram0",
      "+test=resets +then=reg_reset,pipe_reset,dbg_init",
      "+test=thresholds +then=bank_off_window",
      "+test=idle_bursts +then=drain_sig",
      "+test=mbist_stuck +mbist_stuck=u_bank.u_sig_ram0"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/tree/tb/dbp_model_pkg.sv",
  "macros": [
    "dbp_bank",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/flow.mk",
    "sdc": [
      "constraints/lenham_dbp.sdc"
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