include = "signoff/kvpu_cluster.limits.toml"
design = "designs/kvpu_cluster.json"
patience = 3

[files]
synth = "build/kvpu_cluster/synth/synth.v"
def = "build/kvpu_cluster/final/kvpu_cluster.def"
gds = "build/kvpu_cluster/final/kvpu_cluster.gds"

[[mode]]
name = "func"
sdc = ["constraints/kvpu_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kvpu_cluster_shift.sdc"]

# cluster port budgets: half the period outside, half inside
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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; the RTL ties scan_out low"

[power]
workload = "test=workload"
