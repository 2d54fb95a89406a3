include = "signoff/hqr_node.limits.toml"
patience = 4
design = "designs/hqr_node.json"

[files]
synth = "build/orfs/results/asap7/hqr_node/base/1_2_yosys.v"
odb = "build/orfs/results/asap7/hqr_node/eco/6_final.odb"
gds = "build/orfs/results/asap7/hqr_node/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hqr_node/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hqr_node/shift.sdc"]

# Chain ports: register to register over a channel of at most 12 um
[[timing.port]]
name = "*"
input_ns = [-0.025, 0.515]
output_ns = [-0.025, 0.515]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

# South ports (feeder and reflector registers under the tile) and the chains' scan ports
[[timing.port]]
name = ["rows_*", "refl_*", "stat_*", "rst_n", "scan_*"]
input_ns = [-0.025, 0.620]
output_ns = [-0.025, 0.620]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and stitched after it"
