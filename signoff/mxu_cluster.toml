include = ["signoff/mxu_cluster.limits.toml", "signoff/mxu_cluster.bumps.toml"]
design = "designs/mxu_cluster.json"

[files]
synth = "build/top/synth/mxu_cluster.v"
def = "build/top/orfs/results/asap7/mxu_cluster/base/6_final.def"
gds = "build/top/orfs/results/asap7/mxu_cluster/base/6_final.gds"

[[macro]]
name = "mxu_tile"
lef = "build/top/tile_views/mxu_tile.lef"
gds = "build/tile/orfs/results/asap7/mxu_tile/base/6_final.gds"
lib = { slow = "build/top/tile_views/mxu_tile_ss.lib", typical = "build/top/tile_views/mxu_tile_tt.lib", fast = "build/top/tile_views/mxu_tile_ff.lib" }

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/mxu_cluster/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mxu_cluster/shift.sdc"]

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
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "both reset pins are asserted asynchronously and released through their own synchronizers"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after the floorplan"

[[allow]]
what = "unread_input"
names = ["apb_pprot", "apb_paddr[0]", "apb_paddr[1]"]
reason = "the interface ignores the protection type and the byte offset within a word"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock or partition to the next; their D pins see only scan data"
