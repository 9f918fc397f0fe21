include = "signoff/kvpu_cluster_g1250.limits.toml"
name = "kvpu_cluster-g1250"
design = "designs/kvpu_cluster_g1250.json"
patience = 3

[files]
synth = "build/kvpu_cluster_g1250/synth/synth.v"
def = "build/kvpu_cluster_g1250/final/kvpu_cluster_g1250.def"
gds = "build/kvpu_cluster_g1250/final/kvpu_cluster_g1250.gds"

[[mode]]
name = "func"
sdc = ["constraints/kvpu_cluster_func.sdc"]
vars = { KVPU_GRADE = "g1250" }

[[mode]]
name = "shift"
sdc = ["constraints/kvpu_cluster_shift.sdc"]
vars = { KVPU_GRADE = "g1250" }

# cluster port budgets at 800 ps: the top's share of the period at the
# cluster pins in the grade's first three layouts, inputs with 90 ps for a
# slowed edge, and up to 4% for the top's layout moving between runs (Design
# plan, Speed grade g1250); the scan chains as widened at release 1.3; the
# first entry that matches binds
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 72.0]
output_pct = [0.0, 66.0]

[[timing.port]]
name = ["op_*"]
modes = ["func"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 72.0]

[[timing.port]]
name = ["smem_rsp_*"]
modes = ["func"]
input_pct = [0.0, 69.0]
output_pct = [0.0, 70.0]

[[timing.port]]
name = ["smem_req_ready"]
modes = ["func"]
input_pct = [0.0, 53.0]

[[timing.port]]
name = ["smem_req_valid"]
modes = ["func"]
output_pct = [0.0, 59.0]

# the other ports: half the period outside, half inside
[[timing.port]]
name = ["op_*", "smem_*", "status_*", "rst_n", "scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# scan ports in shift: the same half-period split
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# the cluster is tested where it stands, in the top's testbench
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# the cluster on its own ports: reset in mid-move, and a short sanity sequence
[[extra_bench]]
top = "kvpu_cluster_tb"
files = ["tb/kvpu_cluster_tb.sv"]
plusargs = ["+test=sanity", "+test=reset"]

# operation bits that the cluster does not read
[[allow]]
what = "unread_input"
names = ["op_data[0]", "op_data[1]", "op_data[2]", "op_data[3]", "op_data[31]", "op_data[32]",
         "op_data[95]", "op_data[96]", "op_data[97]", "op_data[98]", "op_data[99]", "op_data[100]",
         "op_data[101]", "op_data[102]", "op_data[103]", "op_data[104]", "op_data[105]", "op_data[106]",
         "op_data[107]", "op_data[108]", "op_data[109]", "op_data[110]", "op_data[111]", "op_data[112]",
         "op_data[113]", "op_data[114]", "op_data[115]", "op_data[116]", "op_data[117]", "op_data[118]",
         "op_data[119]", "op_data[120]", "op_data[121]", "op_data[122]", "op_data[123]", "op_data[124]",
         "op_data[125]", "op_data[126]", "op_data[127]"]
reason = "the mask (bits 3:0) is the dispatcher's, type B's size (bits 32:31) is not used, and bits 127:95 reach the cluster as zero (interface specification, Operation format and MAC)"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; the RTL ties scan_out low"

[power]
workload = "+test=workload +cases=build/eco/src/tests/cases"
