{
 "top": "kvpu_top",
 "files": [
  "build/eco/src/rtl/kvpu_pkg.sv",
  "build/eco/src/rtl/kvpu_clock_gate.sv",
  "build/eco/src/rtl/kvpu_reset_sync.sv",
  "build/eco/src/rtl/kvpu_local_bank.sv",
  "build/eco/src/rtl/kvpu_regfile.sv",
  "build/eco/src/rtl/kvpu_alu.sv",
  "build/eco/src/rtl/kvpu_mac.sv",
  "build/eco/src/rtl/kvpu_enable_stack.sv",
  "build/eco/src/rtl/kvpu_lane.sv",
  "build/eco/src/rtl/kvpu_issue.sv",
  "build/eco/src/rtl/kvpu_bank_xbar.sv",
  "build/eco/src/rtl/kvpu_block_mover.sv",
  "build/eco/src/rtl/kvpu_cluster.sv",
  "build/eco/src/rtl/kvpu_shared_bank.sv",
  "build/eco/src/rtl/kvpu_clock_div.sv",
  "build/eco/src/rtl/kvpu_dispatch.sv",
  "build/eco/src/rtl/kvpu_shared_xbar.sv",
  "build/eco/src/rtl/kvpu_axi_port.sv",
  "build/eco/src/rtl/kvpu_lite_regs.sv",
  "build/eco/src/rtl/kvpu_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.8,
   "target_ns": 0.8
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_lite_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "kvpu_tb",
  "files": [
   "build/eco/src/tb/kvpu_tb.sv"
  ],
  "inc": [],
  "data": [
   "build/eco/src/tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=alu +cases=build/eco/src/tests/cases",
   "+test=mac +cases=build/eco/src/tests/cases",
   "+test=enable +cases=build/eco/src/tests/cases",
   "+test=memory +cases=build/eco/src/tests/cases",
   "+test=move +cases=build/eco/src/tests/cases",
   "+test=axi +cases=build/eco/src/tests/cases",
   "+test=lite +cases=build/eco/src/tests/cases",
   "+test=reset_core +cases=build/eco/src/tests/cases",
   "+test=reset_lite +cases=build/eco/src/tests/cases",
   "+test=reset_both +cases=build/eco/src/tests/cases",
   "+test=workload +cases=build/eco/src/tests/cases",
   "+test=drop_handover +cases=build/eco/src/tests/cases"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "build/eco/src/model/kvpu_ref.py",
 "macros": [
  "fakeram_256x128",
  "fakeram7_256x32",
  "kvpu_cluster"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/kvpu_top_g1250/config.mk",
  "sdc": [
   "constraints/kvpu_top_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_macs_per_lane_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "A Vector DSP for Imaging (CICC 2002)",
   "TMS320C82 parallel processor (IEEE Micro, August 1996)"
  ]
 }
}
