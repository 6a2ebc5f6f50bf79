include = "signoff/mxu_tile.limits.toml"
design = "designs/mxu_tile.json"

# The ECO's outputs, and the routed B0 tile that it starts from
[vars]
b2 = "build/b2"
b0 = "build/b0"

# The spares change no function, so equivalence is proved against B0's routed netlist.
[files]
synth = "$b0/tile/mxu_tile_b0.v"
def = "$b2/tile/mxu_tile_b2.def"
gds = "$b2/tile/mxu_tile_b2.gds"

# Spares go into free sites, where the fill gives way to them, and no other cell moves.
# make tile-b2-eco-check holds every logic cell of the revision before in place with its master and
# compares every clock net's wiring with it. The spare flops are new registers and count as clock
# tree sinks, although their clock pins are tied low and join no clock net.
[frozen]
start = "$b0/tile/mxu_tile_b0.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["spare_*_flop_*"]
reason = "B2 adds spare cells and their tie cells to the routed B0 tile; each spare flop has its clock, data, scan input and scan enable tied low, so it holds no state, and a fix that uses one lists it again under its own revision's exceptions"

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/mxu_tile/b0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mxu_tile/b0_shift.sdc"]

# Aging margins of B0
[[timing.clock]]
name = "core_clk"
uncertainty_ns = [0.010, 0.030]

# Port budgets: each tile port faces a cluster register one stage away
[[timing.port]]
name = "*"
input_ns = [0.02, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "scan flops are swapped in and chained in A0's layout, which B0's netlist, the reference here, keeps"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile has no reset synchronizer, so test mode changes nothing inside it; the port keeps the tile's scan interface the same as the cluster's"
