{
 "top": "kvpu_cluster",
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
  "rtl/kvpu_cluster.sv"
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
  "sync": true
 },
 "bench": {
  "top": "kvpu_tb",
  "files": [
   "rtl/kvpu_shared_bank.sv",
   "rtl/kvpu_clock_div.sv",
   "rtl/kvpu_dispatch.sv",
   "rtl/kvpu_shared_xbar.sv",
   "rtl/kvpu_axi_port.sv",
   "rtl/kvpu_lite_regs.sv",
   "rtl/kvpu_top.sv",
   "tb/kvpu_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "instance": "dut.u_cluster0",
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
  "fakeram7_256x32"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/kvpu_cluster/config.mk",
  "sdc": [
   "constraints/kvpu_cluster_func.sdc"
  ]
 },
 "goal": {
  "figure": null,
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
