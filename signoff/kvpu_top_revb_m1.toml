include = ["signoff/kvpu_top_revb.limits.toml", "signoff/kvpu_top.limits.toml", "signoff/kvpu_top.bumps.toml"]
name = "kvpu_top-revb-m1"
design = "designs/kvpu_top_eco.json"
patience = 4

# the cluster's views: the routed block's by default; -D points them at the placement estimates
[vars]
cluster_lef = "build/kvpu_cluster/final/kvpu_cluster.lef"
cluster_slow = "build/kvpu_cluster/final/kvpu_cluster_slow.lib"
cluster_typical = "build/kvpu_cluster/final/kvpu_cluster_typical.lib"
cluster_fast = "build/kvpu_cluster/final/kvpu_cluster_fast.lib"

# the patched sources (ERROR bit 5, STATUS bit 5 hold) and the synthesized
# netlist of their RTL, the reference for the proofs
[files]
synth = "build/eco/kvpu_top/synth/synth.v"
def = "build/kvpu_top_revb_m1/final/kvpu_top.def"
gds = "build/kvpu_top_revb_m1/final/kvpu_top.gds"

# a metal-only change: spare cells of the routed revision B top are wired
# in, and no cell, pin or supply strap moves from revision B
[frozen]
start = "build/kvpu_top_revb/final/kvpu_top.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
reason = "ERROR bit 5 and the STATUS bit 5 hold are made in M1 to M7 and their vias from the spare cells that revision B keeps from revision A (Design plan, Spare cells); the base layers, the clock tree, every pin, the outline and the supply grid on M8 and M9 stay as released"

[[mode]]
name = "func"
sdc = ["constraints/kvpu_top_revb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kvpu_top_shift.sdc"]

# scan ports carry the system ports' budget in func, and shift in shift
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "kvpu_cluster"
lef = "$cluster_lef"
gds = "build/kvpu_cluster/final/kvpu_cluster.gds"
lib = { slow = "$cluster_slow", typical = "$cluster_typical", fast = "$cluster_fast" }

# each reset is asserted asynchronously and released through its two-stage
# synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_core.stage1_n", "u_reset_core.stage2_n"]
modes = ["func"]
reason = "core reset, released through kvpu_reset_sync on clk (interface specification, Resets)"

[[crossing]]
scheme = "reset"
from = ["rst_lite_n"]
to = ["u_reset_lite.stage1_n", "u_reset_lite.stage2_n"]
modes = ["func"]
reason = "AXI4-Lite reset, released through kvpu_reset_sync on clk (interface specification, Resets)"

# port bits that the specification accepts and does not use
[[allow]]
what = "unread_input"
names = ["axi_awlock", "axi_awcache", "axi_awprot", "axi_arlock", "axi_arcache", "axi_arprot"]
reason = "lock, cache and protection are accepted and not used (interface specification, Top-level ports)"

[[allow]]
what = "unread_input"
names = ["axi_wlast"]
reason = "the beats of a burst are counted from AWLEN (interface specification, AXI4 port)"

[[allow]]
what = "unread_input"
names = ["lite_awaddr[0]", "lite_awaddr[1]", "lite_araddr[0]", "lite_araddr[1]"]
reason = "register address bits 1:0 are ignored (interface specification, Control registers)"

[[allow]]
what = "unread_input"
names = ["lite_wdata[6]", "lite_wdata[7]", "lite_wdata[8]", "lite_wdata[9]",
         "lite_wdata[10]", "lite_wdata[11]", "lite_wdata[12]", "lite_wdata[13]", "lite_wdata[14]",
         "lite_wdata[15]", "lite_wdata[16]", "lite_wdata[17]", "lite_wdata[18]", "lite_wdata[19]",
         "lite_wdata[20]", "lite_wdata[21]", "lite_wdata[22]", "lite_wdata[23]", "lite_wdata[24]",
         "lite_wdata[25]", "lite_wdata[26]", "lite_wdata[27]", "lite_wdata[28]", "lite_wdata[29]",
         "lite_wdata[30]", "lite_wdata[31]", "lite_wstrb[1]", "lite_wstrb[2]", "lite_wstrb[3]"]
reason = "every writable or W1C field of the control registers lies in bits 5:0, so only byte 0 is written (interface specification, Control registers)"

[[allow]]
what = "unread_input"
names = ["op_data[95]", "op_data[96]", "op_data[97]", "op_data[98]", "op_data[99]", "op_data[100]",
         "op_data[101]", "op_data[102]", "op_data[103]", "op_data[104]", "op_data[105]", "op_data[106]",
         "op_data[107]", "op_data[108]", "op_data[109]", "op_data[110]", "op_data[111]", "op_data[112]",
         "op_data[113]", "op_data[114]", "op_data[115]", "op_data[116]", "op_data[117]", "op_data[118]",
         "op_data[119]", "op_data[120]", "op_data[121]", "op_data[122]", "op_data[123]", "op_data[124]",
         "op_data[125]", "op_data[126]", "op_data[127]"]
reason = "no field of the operation format lies above bit 94, and the bits reach the clusters as zero (interface specification, Operation format)"

# the AXI4-Lite port answers every access with OKAY
[[allow]]
what = "constant_output"
names = ["lite_bresp", "lite_rresp"]
reason = "every AXI4-Lite response is OKAY (interface specification, Control registers)"

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_cluster0/scan_in" = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan, and the top's chains then end on u_cluster0's scan inputs, which only shift reads; the RTL passes the chains through the clusters only"

[power]
workload = "+test=workload +cases=build/eco/src/tests/cases"
