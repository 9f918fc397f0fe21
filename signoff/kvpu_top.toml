include = "signoff/kvpu_top.limits.toml"
design = "designs/kvpu_top.json"
patience = 4

# the cluster's views: the routed block's by default; -D points them at the placement estimates
[vars]
cluster_lef = "build/kvpu_cluster/final/kvpu_cluster.lef"
cluster_slow = "build/kvpu_cluster/final/kvpu_cluster_slow.lib"
cluster_typical = "build/kvpu_cluster/final/kvpu_cluster_typical.lib"
cluster_fast = "build/kvpu_cluster/final/kvpu_cluster_fast.lib"

[files]
synth = "build/kvpu_top/synth/synth.v"
def = "build/kvpu_top/final/kvpu_top.def"
gds = "build/kvpu_top/final/kvpu_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/kvpu_top_func.sdc"]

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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; the RTL passes the chains through the clusters only"

[power]
workload = "test=workload"
