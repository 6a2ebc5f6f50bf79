include = ["signoff/mxu_cluster.limits.toml", "signoff/mxu_cluster.bumps.toml"]
design = "designs/mxu_cluster_c0.json"

# The ECO's outputs, the synthesis of C0's patched RTL, and the routed B2 top that it starts from
[vars]
c0 = "build/c0"
b2 = "build/b2"

[files]
synth = "$c0/synth/mxu_cluster.v"
def = "$c0/cluster/mxu_cluster_c0.def"
gds = "$c0/cluster/mxu_cluster_c0.gds"

# C0 changes only metal and vias. One spare AND3 is wired into the router's landing register, and
# every cell, fill and decap included, stays where B2 placed it.
[frozen]
start = "$b2/cluster/mxu_cluster_b2.def"
keep = ["ports", "base_layers", "clock_tree", "pins", "pin_order", "outline"]

# The B2 tile, with views written from its own routed database
[[macro]]
name = "mxu_tile"
lef = "$b2/tile_views/mxu_tile.lef"
gds = "$b2/tile/mxu_tile_b2.gds"
lib = { slow = "$b2/tile_views/mxu_tile_ss.lib", typical = "$b2/tile_views/mxu_tile_tt.lib", fast = "$b2/tile_views/mxu_tile_ff.lib" }
report = "build/signoff/mxu_tile_b2/report.json"

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/mxu_cluster/b0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mxu_cluster/b0_shift.sdc"]

# Aging margins of B0
[[timing.clock]]
name = "core_clk"
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "apb_clk"
uncertainty_ns = [0.010, 0.030]

# Scan pins carry no budget of the specification; the top keeps a tenth of the core period for them
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request", "u_apb_crossing.acknowledge", "u_apb_crossing.core_alive"]
reason = "four-phase request and acknowledge, and the core's out-of-reset flag, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.hold_address", "u_apb_slave.hold_strobe", "u_apb_slave.hold_write", "u_apb_slave.hold_write_data"]
reason = "holding registers that stay steady from the request's rise until the synchronized acknowledge, and are read only under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_crossing.read_data_hold", "u_apb_crossing.error_hold"]
reason = "read data and error held by the core from the acknowledge's rise until the request falls, and taken by the APB side only under the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "both reset pins are asserted asynchronously and released through their own synchronizers"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained in A0's layout, which B1, B2 and C0 keep"

[[allow]]
what = "unread_input"
names = ["apb_pprot", "apb_paddr[0]", "apb_paddr[1]"]
reason = "the interface ignores the protection type and the byte offset within a word"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no writable register has a field above bit 25, and unused bits ignore writes (interface, Registers), so synthesis drops these bits of the write holding register"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock or partition to the next; their D pins see only scan data"
