{
 "top": "kvpu_top",
 "files": [
  "rtl/kvpu_pkg.sv",
  "rtl/kvpu_clock_gate.sv",
  "rtl/kvpu_reset_sync.sv",
  "rtl/kvpu_local_bank.sv",
  "rtl/kvpu_regfile.sv",
  "rtl/kvpu_alu.sv",
  "rtl/kvpu_mac.sv",
  "rtl/kvpu_enable_stack.sv",
  "rtl/kvpu_lane.sv",
  "rtl/kvpu_issue.sv",
  "rtl/kvpu_bank_xbar.sv",
  "rtl/kvpu_block_mover.sv",
  "rtl/kvpu_cluster.sv",
  "rtl/kvpu_shared_bank.sv",
  "rtl/kvpu_clock_div.sv",
  "rtl/kvpu_dispatch.sv",
  "rtl/kvpu_shared_xbar.sv",
  "rtl/kvpu_axi_port.sv",
  "rtl/kvpu_lite_regs.sv",
  "rtl/kvpu_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.847,
   "target_ns": 0.847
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
   "tb/kvpu_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=alu",
   "+test=mac",
   "+test=enable",
   "+test=memory",
   "+test=move",
   "+test=axi",
   "+test=lite",
   "+test=reset_core",
   "+test=reset_lite",
   "+test=reset_both",
   "+test=workload"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/kvpu_ref.py",
 "macros": [
  "fakeram_256x128",
  "fakeram7_256x32",
  "kvpu_cluster"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/kvpu_top/config.mk",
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
