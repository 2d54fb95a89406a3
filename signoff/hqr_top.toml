include = ["signoff/hqr_top.limits.toml", "signoff/hqr_top.bumps.toml"]
patience = 4
design = "designs/hqr_top.json"

[files]
synth = "build/orfs/results/asap7/hqr_top/base/1_2_yosys.v"
odb = "build/orfs/results/asap7/hqr_top/eco/6_final.odb"
gds = "build/orfs/results/asap7/hqr_top/eco/6_final.gds"

[[macro]]
name = "fakeram_256x64"

# The tile's sign-off views (SIGN-OFF TILE VIEWS in the Makefile), written
# from the tile's own sign-off run between the two levels' runs.
[[macro]]
name = "hqr_node"
lef = "build/views/hqr_node_signoff/hqr_node.lef"
gds = "build/orfs/results/asap7/hqr_node/eco/6_final.gds"
lib = { slow = "build/views/hqr_node_signoff/hqr_node_slow.lib", typical = "build/views/hqr_node_signoff/hqr_node_typical.lib", fast = "build/views/hqr_node_signoff/hqr_node_fast.lib" }
model = ["rtl/hqr_node.sv"]

[[mode]]
name = "func"
sdc = ["constraints/hqr_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hqr_top/shift.sdc"]

# Resets and scan
[[timing.port]]
name = ["reg_rst_n"]
modes = ["func"]
input_ns = [0.0, 5.0]

# In shift mode reg_clk runs at the 5 ns shift period, and the register port
# keeps half of it outside the die, as the reg_clk chain's scan pins do.
[[timing.port]]
name = ["reg_rst_n", "reg_req", "reg_write", "reg_addr*", "reg_wdata*"]
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["reg_ack", "reg_rdata*"]
modes = ["shift"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_in[37]"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_out[37]"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.req_level_reg", "u_regport.ack_level_reg"]
reason = "request and acknowledge levels of the four-phase register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_regport.host_write_reg", "u_regport.host_addr[*]_reg", "u_regport.host_wdata[*]_reg", "u_regport.read_data[*]_reg"]
reason = "held by the handshake while its level crosses, and taken only after the synchronised request or acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and stitched after it"
