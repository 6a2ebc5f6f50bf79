==============================
Snowfall-MXU integration notes
==============================

Snowfall-MXU is the INT8 inference cluster of the NPU, and the NPU places four
of them. Each is a hardened block of about 669 x 335 um. It takes activation
vectors and compressed weights from the NPU's shared buffer on two AXI4-Stream
ports, returns INT8 results on a third, and is set up through an APB4 slave.
These notes give what the NPU must provide to a cluster and what it may
assume about one. Ports, registers and stream formats are defined in the
Snowfall-MXU interface, and the arithmetic and layer schedule in the
Snowfall-MXU specification.

Clocks
======

The cluster needs two clocks. In functional mode they are asynchronous to
each other, and the only crossing between them is inside the APB slave, so
the NPU needs no phase relation between them. ``core_clk`` must run at no
less than a third of ``apb_clk``'s frequency. ``apb_clk`` may stop outside
reset while no access is under way, since the core and its streams do not
need it. In scan shift the tester drives both at 100 MHz, in phase.

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - frequency
     - what it clocks
   * - ``core_clk``
     - func
     - 1.0 GHz
     - the three streams and everything else but the APB slave
   * - ``apb_clk``
     - func
     - 200 MHz
     - the APB slave
   * - ``core_clk`` and ``apb_clk``
     - shift
     - 100 MHz, in phase
     - the scan chains

The cluster is designed for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C).

Resets
======

``core_rst_n`` and ``apb_rst_n`` are active low. The NPU may assert either of
them at any time, with no relation to a clock edge. Each is released inside
the cluster through a synchronizer in its own domain, so the NPU need not
align the release either.

Each reset must be held low for at least 20 ``core_clk`` cycles and 4
``apb_clk`` cycles, which is 20 ns at the nominal clocks. Both clocks must run
during that time, because every flop other than the reset synchronizers
resets synchronously, and because the APB crossing must see the other
domain's reset too. The two resets may be asserted alone or together, and
together they clear the whole cluster.

A stream port stops taking transfers the moment its reset pin falls, so no
vector, weight beat or result is counted by one side and dropped by the
other. What each reset does alone is set out in the specification (Resets),
and summarized here.

.. list-table::
   :header-rows: 1

   * - reset
     - while it is low
     - after it is released
   * - ``core_rst_n``
     - ``act_tready``, ``wgt_tready`` and ``out_tvalid`` are low. The running
       layer, the registers, the dictionaries, the parity flags and the
       router's place in the weight stream are cleared. Every APB access
       that the APB side takes while it is low completes with
       ``apb_pslverr`` high, read data 0 and no effect.
     - An APB access up to 3 ``core_clk`` cycles plus 2 ``apb_clk`` cycles
       after the pin rises may still get an error and can be repeated.
       ``wgt_tready`` rises a few cycles after the pin, and ``act_tready``
       once a layer runs.
   * - ``apb_rst_n``
     - ``apb_pready`` is low and the core sees no request. The core, its
       registers and its streams carry on.
     - An access that the reset cut short may or may not have taken effect,
       and the host must treat it as lost. An access in the first cycle after
       the release completes normally, a few cycles later.

A core reset ends the running layer and drops a queued START. The host then
starts again at a layer boundary. It writes the layer's registers and START
again and sends the layer's whole weight stream from its header, with its
dictionaries (``DICT`` set), because they are core state, which the reset
clears. The activation stream starts again at the layer's first vector. Note
that ``out_tvalid`` falls without a transfer when ``core_rst_n`` falls, and
a result beat on offer is then lost.

Reads have no side effects and can simply be repeated after an APB reset.
For a write of START that an APB reset cut short, the host should read
STATUS (BUSY, PENDING and LAYERS_DONE) before it writes START again.

With ``test_mode`` high the synchronized resets follow the reset pins
directly, so the tester controls them without the synchronizers' delay.

Streams and the order the host keeps
====================================

A layer is described by its staged registers, one weight-stream packet, and
its activation vectors. The host must keep the following order:

#. A layer's staging registers (SHAPE, TILES, REQUANT and the SCALE table)
   are written before its START. They may be written while the previous
   layer runs, since a layer copies them when it is launched.
#. The STARTs come in the same order as the layers' weight streams. Each
   START uses the next weight-stream packet, which ends with ``wgt_tlast``.
#. The weight stream of a layer is its header, then the 128 dictionary beats
   when ``DICT`` is set, then the weight sets at 32 beats each. A resident
   layer (S up to 256) carries its S sets once. A streamed layer carries them
   once for every output tile, T S sets in the order of use.
#. The activation vectors follow the layers in START order. For each output
   tile, and within it for each weight set s from 0 to S-1, the host sends
   the P vectors of positions 0 to P-1. ``act_tlast`` is set on the last
   vector of each output tile.

The router holds every beat after a layer's ``wgt_tlast`` until that layer's
last reload has passed the decoders, so ``wgt_tready`` stays low for a while
after each packet. This fence keeps a later layer from overwriting weights or
dictionaries that are still in use. The next layer's stream normally flows
during the drain of the current one.

A packet with the wrong number of sets does not stop the cluster. The layer
finishes and WGT_LENGTH rises in STATUS. Its results are exact when the
packet was too long and not valid when it was too short, so software should
read STATUS after each layer and drop the results of a layer that raised
WGT_LENGTH (Snowfall-MXU specification, Packets with the wrong number of sets).

Each output tile returns its 64 channels for each of its P positions, eight
results a beat, so it gives 8 P result beats. For example, a resident layer
with K = 512 (S = 128), P = 16 and T = 3, with its dictionaries, looks as
follows on the three streams.

.. list-table::
   :header-rows: 1

   * - stream
     - count for a layer
     - example
   * - weight beats
     - 1 + 128 (with ``DICT``) + 32 S (resident) or 32 T S (streamed)
     - 1 + 128 + 4,096 = 4,225
   * - activation vectors
     - T S P
     - 6,144, with ``act_tlast`` on every 2,048th
   * - result beats
     - 8 T P
     - 384, with ``out_tlast`` on every 128th

The three streams must be served independently of each other, because the
cluster can hold any one of them while it waits for another. Vectors wait
until their weights have landed, the next output tile's vectors wait until
the current tile's results have left through ``out_tready``, and a streamed
layer's weight stream stops 256 sets ahead of the layer's reloads. For the
same reason the host must not delay a streamed layer's START until its whole
weight stream has been taken, because that stream cannot finish before the
layer runs.

With resident weights and P of 4 or more, the array takes one vector a cycle
while an output tile computes, which is 256 MACs a cycle. The first result of
an output tile with a single weight set leaves at most 35 cycles after its
vector was taken (L in the specification, Throughput). The rate over a whole
layer, with the drain and a streamed layer's weight traffic, is given in the
same section.

Pins
====

All signal pins are on the west and south edges. The south edge carries the
three streams in the pin order of the NPU's shared buffer, which is frozen
from the previous generation. From west to east come the activation, weight
and output streams, each with its ``tdata`` from bit 0 up, then ``tvalid``,
``tlast`` and ``tready``.

.. list-table::
   :header-rows: 1

   * - south-edge position, from the west
     - pin
   * - 0 to 31
     - ``act_tdata[0]`` to ``act_tdata[31]``
   * - 32, 33, 34
     - ``act_tvalid``, ``act_tlast``, ``act_tready``
   * - 35 to 98
     - ``wgt_tdata[0]`` to ``wgt_tdata[63]``
   * - 99, 100, 101
     - ``wgt_tvalid``, ``wgt_tlast``, ``wgt_tready``
   * - 102 to 165
     - ``out_tdata[0]`` to ``out_tdata[63]``
   * - 166, 167, 168
     - ``out_tvalid``, ``out_tlast``, ``out_tready``

The 169 stream pins are grouped at the middle of the south edge, where the
12 um channel between south-row tiles 5 and 6 leads up to the cluster's
central strip. In the placed cluster they lie on M3 and M5 in turn, 0.064 um
apart, from x = 329.0 um to x = 339.8 um.

The west edge takes the rest, along its stretch beside the strip. Their order
there is not frozen and is set by the floorplan.

.. list-table::
   :header-rows: 1

   * - group
     - pins
   * - clocks and resets
     - ``core_clk``, ``apb_clk``, ``core_rst_n``, ``apb_rst_n``
   * - APB4 slave
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
       ``apb_pwdata[31:0]``, ``apb_pstrb[3:0]``, ``apb_pprot[2:0]``,
       ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
   * - scan
     - ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``

Outline and layers
==================

The cluster's outline follows from its eight tiles. They stand in two rows of
four, one row on each side of a central strip that holds the top logic.
Tiles 0 to 3 form the north row and tiles 4 to 7 the south row, each from west
to east, and the south row is mirrored so that every tile's port edge faces
the strip. The channels between the tiles of a row are 8, 12 and 8 um wide,
and the middle one carries the stream wires.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - tile
     - 158.22 x 93.96 um
     - a core of 156.06 x 91.80 um with 1.08 um margins
   * - width
     - 669.06 um
     - twice the height, for a 2:1 outline
   * - height
     - 334.53 um
     - half of 4 tiles, the three channels and two 4 um margins
       (668.88 um), rounded up to whole 0.27 um rows
   * - strip
     - about 147 um
     - the height less two tile rows (146.57 um as placed)
   * - signal layers
     - M1 to M7
     - the tiles use M1 to M6
   * - power layers
     - M8 and M9
     - the cluster's own grid

These are the sizes of the routed tile and the routed cluster (runs
tile-route-4 and cluster-route-14 in the runs table), and they were frozen
with the RTL. The cluster claims every layer up to M9 over its whole outline,
so the NPU must route around it.

Power and IR drop
=================

The cluster has one supply pair, and its grid is fed from the package's bumps
on M9. For the static IR drop we assume that each rail's bumps lie on a 50 um
grid, that the two rails' grids are offset from each other by half a pitch,
and that each bump's 16 um pad is the feed area on M9. The NPU's bump plan
must be at least that dense over the cluster, or the drop has to be computed
again.

The static drop is limited to 2% per rail. Since the drops of the tile and
the top add, the budget is split 0.4% to the tile and 1.6% to the top. The
cluster draws about 2 to 3 W/mm2, most of it in the SRAM bands. For IR drop
each weight bank counts 2.5 mW and each accumulator bank 3 mW, so a tile's
eight weight banks and four accumulator banks take about 32 mW. Sign-off's
power run of the bench's workload at the typical corner gives 86.8 mW for a
whole tile (tile-route-4), SRAMs included, and about 0.7 W for the cluster.
The SRAM share of these figures is the assumption above, not a measurement.

The top's grid has M7 straps over every tile's M6 straps, two pairs of them
beside each tile's vertical centre line, and M8 and M9 straps 2 um wide at a
6 um pitch over the whole outline. Sign-off's IR check feeds each tile's
current in at the tile's centre line and reads about 2.6% there, which is a
fault of the check (listed in the release notes below). Our own check, which
spreads each tile's current over the top's vias onto its pins, reads under
1.6% on both rails.

Scan
====

The cluster has four scan chains, shifted at 100 MHz with both clocks in
phase and with ``scan_en`` and ``test_mode`` high. Each tile has eight chains
of its own, and each cluster chain strings two of them from every tile
behind a segment of the top's flops.

.. list-table::
   :header-rows: 1

   * - chain j
     - from ``scan_in[j]`` to ``scan_out[j]``
   * - 0 to 3
     - the top's segment j, then tile chains 2j and 2j+1 of tiles 0 to 7

A lockup latch sits wherever a chain passes from one clock or one partition
to the next, to keep the shift safe against the clock skew between them, so
there are 33 of them: one at the change from ``apb_clk`` to ``core_clk`` and
one at every tile entry. Each tile chain holds 546 or 547 flops, and the four
cluster chains hold 40,208 flops together, about 10,050 each. The top's
segments are chained in the order of the clock tree's leaves, and the exact
order is in the routed netlist, which ``make cluster-scan-flush`` traces. The
clock gates take their test enable from ``scan_en``, and every tile's chain
inputs are gated by ``scan_en`` in the RTL.

Port timing budgets
===================

The NPU's side of each stream or APB path may use the budget below. It is
counted from the mean clock arrival at the cluster's port registers, and the
NPU's registers at the other end of each path should see the same clock edge
at that time. For an input, the NPU's launch and wire may take up to the
budget after the edge. For an output, the NPU has the budget for its wire and
capture before the next edge. Every pin of an interface is held to its
budget, in both directions.

.. list-table::
   :header-rows: 1

   * - interface
     - pins
     - clock
     - budget outside the cluster
   * - activation stream
     - ``act_*``
     - ``core_clk``, 1.0 ns
     - 400 ps
   * - weight stream
     - ``wgt_*``
     - ``core_clk``, 1.0 ns
     - 450 ps
   * - output stream
     - ``out_*``
     - ``core_clk``, 1.0 ns
     - 400 ps
   * - APB4 slave
     - ``apb_p*``
     - ``apb_clk``, 5.0 ns
     - 2.5 ns

The minimum delay is 0 ps on every pin, so an input from the NPU must not
change before the clock edge, counted the same way.

Timing exceptions
=================

The top's constraints hold twelve timing exceptions, eight in functional mode
and four in scan shift. Each one starts at a reset pin or at one of the two
clocks. The endpoint counts below are those of the release run's A0 sign-off
of the top at the slow corner (run record "Release 1.0"), 8,044 in all. Its exception check found a reason at every
exception, paths under every one, and none that is blanket.

.. list-table::
   :header-rows: 1

   * - exception
     - mode
     - endpoints
     - reason
   * - max delay 1.0 ns from ``core_rst_n``, without clock latency
     - func
     - 10
     - The pin is asserted asynchronously. Within one core cycle it must reach
       the reset pins of the three core synchronizers and the gates on
       ``act_tready``, ``wgt_tready`` and ``out_tvalid``.
   * - no hold from ``core_rst_n``
     - func
     - 10
     - The pin has no clock, so there is no edge to hold against.
   * - max delay 5.0 ns from ``apb_rst_n``, without clock latency
     - func
     - 4
     - As for ``core_rst_n``, within one APB cycle, to the APB synchronizer
       and the gate on ``apb_pready``.
   * - no hold from ``apb_rst_n``
     - func
     - 4
     - The pin has no clock.
   * - max delay 1.0 ns from ``apb_clk`` to ``core_clk``, without clock
       latency
     - func
     - 1,166
     - The clocks are asynchronous. The APB side's holding registers (address,
       strobes, write data) stay steady from the request until the core has
       seen it through its synchronizer, at least one core cycle later. The
       endpoints are the registers that an APB write loads (among them the
       64 clock-gate enables of SCALE), the crossing's own flops (34) and one
       scan input where a chain passes from one clock to the other.
   * - max delay 1.0 ns from ``core_clk`` to ``apb_clk``, without clock
       latency
     - func
     - 36
     - The same in the other direction: read data and error, held by the core
       until the request falls, into ``apb_prdata`` and ``apb_pslverr``, the
       two synchronizers' first stages and one scan input.
   * - no hold from ``apb_clk`` to ``core_clk``
     - func
     - 1,166
     - The clocks have no phase relation in functional mode.
   * - no hold from ``core_clk`` to ``apb_clk``
     - func
     - 36
     - As above.
   * - max delay 10 ns from ``core_rst_n``, without clock latency
     - shift
     - 2,757
     - With ``test_mode`` high the synchronized resets follow the pin, so it
       reaches every flop that the core reset clears. One shift period
       bounds it.
   * - no hold from ``core_rst_n``
     - shift
     - 2,757
     - The pin has no clock.
   * - max delay 10 ns from ``apb_rst_n``, without clock latency
     - shift
     - 49
     - As for ``core_rst_n``, for the flops that the APB reset clears.
   * - no hold from ``apb_rst_n``
     - shift
     - 49
     - The pin has no clock.

In shift mode the clocks are in phase and the paths between them are timed
like any other, so the four clock-to-clock exceptions are left out there.

The shift-mode reset exceptions cover many more endpoints than the functional
ones, because each synchronizer's output is then an AND-OR choice whose
test-mode arm (``test_mode`` and the pin) passes the pin straight on. We
check from the netlist that this arm is the only way the pins reach the
cluster's registers. ``make cluster-reset-reach`` walks forward from each
reset pin under each mode's case constants and sorts every endpoint it meets
into those fed through the arm and those beside it. It fails if a flop's data
pin or a tile pin is reached beside the arm. On the release run's routed
netlist it finds the same counts as sign-off (on cluster-route-8's, six
fewer through the arm in shift mode):

.. list-table::
   :header-rows: 1

   * - pin
     - mode
     - endpoints
     - through the test-mode arm
     - beside it
   * - ``core_rst_n``
     - shift
     - 2,757
     - 2,748 (2,740 flop data pins, the eight tiles' ``core_rst_n``)
     - 9 (six synchronizer reset pins, three handshake outputs)
   * - ``apb_rst_n``
     - shift
     - 49
     - 46 flop data pins
     - 3 (two synchronizer reset pins, ``apb_pready``)
   * - ``core_rst_n``
     - func
     - 10
     - none
     - 10 (the same nine, and the arm's input, which ``test_mode`` holds)
   * - ``apb_rst_n``
     - func
     - 4
     - none
     - 4 (the same three, and the arm's input)

So in shift mode the reset exceptions reach exactly what the test-mode arm
feeds, plus the endpoints that the functional exceptions cover too.
``make reset-reach-bad-input`` wires the D pin of one sequencer flop straight
to ``core_rst_n`` and sees the check fail on that pin.

Note that in shift mode sign-off's timing audit lists the eight tiles'
``core_rst_n`` pins and the D pin of ``u_apb_crossing.core_alive`` as
unconstrained endpoints. Only the reset pin reaches them there, and the pin
has no input delay. Sign-off's timing run times them by the 10 ns bound all
the same: on release-1.0 its shift-mode results give setup slack of +9.35 to
+9.41 ns at the tiles' pins and +9.53 ns at ``core_alive`` at SS (+9.64 ns and
more at FF). Hold from the reset pin is a false path, so their hold is not
checked.

Revisions and hand-off views
============================

The block has five revisions, and all fit the same place in the NPU. A0 is
closed at 5 ps of hold uncertainty and 150 ps maximum transition on data.
B0 follows the foundry's aging guidance with 10 ps and 100 ps. Clock nets are
held to 100 ps in every revision.

B0 is made from A0 by a scripted ECO on each routed database, first the tile
and then the top, which reads the B0 tile's views. The ECO may only add,
resize or swap the Vt of cells, on at most 5% of each level's instances. It
leaves the outline, the pins, the macros, the tiles' places in the top and
the whole clock tree as A0 has them, wires included, so an NPU floorplan made
with one revision takes the other. B0's sign-off proves each B0 netlist equal
to the A0 netlist of its level, scan chains included.

Revision B1 changes the top's logic and nothing else that the NPU sees. It
is a functional ECO of the routed B0 top with the same outline, pins, tile
places and clock tree, and it holds the B0 tile unchanged, so it takes B0's
place in an NPU floorplan and uses B0's constraints. It fixes two faults of
A0 and B0 (see Revision B1 below).

Revision B2 adds spare cells to the B0 tile and the B1 top and changes no
function, pin, outline or clock tree, so it takes B1's place and uses B0's
constraints too (see Revision B2 and the ECO plan below).

Revision C0 rewires one of B2's spare cells in the top, in metal and vias
alone, and keeps B2's tile, cells, pins, outline and clock tree, so it takes
B2's place and uses B0's constraints. It fixes a fault of A0 to B2: when a
packet with too many sets has an extra set whose last words land in the
cycle in which its layer's fence opens, the next layer's results are wrong
(Snowfall-MXU specification, Revision C0). On A0 to B2 that next layer also
raises WGT_LENGTH, since its own fence finds the extra landing still counted,
so software that drops the results of every layer that raised WGT_LENGTH
drops it too.

How B0 differs
--------------

.. list-table::
   :header-rows: 1

   * - item
     - A0
     - B0
   * - hold uncertainty
     - 5 ps
     - 10 ps
   * - maximum transition, data
     - 150 ps
     - 100 ps
   * - maximum transition, clock nets
     - 100 ps
     - 100 ps
   * - constraints of each mode
     - ``func.sdc``, ``shift.sdc``
     - ``b0_func.sdc``, ``b0_shift.sdc``, which read the A0 file of the same
       mode and then set the two B0 values
   * - cells
     - as routed
     - A0's cells, plus hold buffers (named ``hold<N>``) and slew buffers,
       with some cells resized or moved to another Vt
   * - Liberty, SPEF
     - from the A0 layout
     - from the B0 layout, so arcs through added or resized cells differ

The views
---------

``make handoff`` writes the views of every revision into
``build/handoff/a0``, ``build/handoff/b0``, ``build/handoff/b1``,
``build/handoff/b2`` and ``build/handoff/c0``, with a folder for each level.
It takes each revision's layout as the flow left it, and B0's, B1's, B2's
and C0's must be built first (``make b0``, ``make b1``, ``make b2``,
``make c0``). B1's tile folder is a copy of B0's, since B1 keeps the B0 tile,
and C0's is a copy of B2's. B2's and C0's folders also hold each level's
DEF, which places the spares.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``mxu_cluster.gds``, ``mxu_tile.gds``
     - the layout (the cluster's with the eight tiles merged in)
   * - ``mxu_cluster.lef``, ``mxu_tile.lef``
     - the abstract: outline, pins and blocked layers
   * - ``mxu_cluster_ss.lib``, ``_tt.lib``, ``_ff.lib`` (and the tile's)
     - timing views at SS, TT and FF, each written in a session of its own
       with propagated clocks and without a driving cell at the inputs
   * - ``mxu_cluster.v``, ``mxu_tile.v``
     - the routed netlist, with scan
   * - ``mxu_cluster.spef``, ``mxu_tile.spef``
     - the parasitics extracted from the routed layout
   * - ``*.sdc``
     - the constraints of each mode (functional and scan shift), with the
       files that they read
   * - ``b0/eco/``, ``b1/eco/``, ``b2/eco/``, ``c0/eco/``
     - the ECO scripts, their constraints and their README, as they made
       each revision, for B1 and C0 their RTL and testbench patches, and for
       C0 the record of the rewired spare

How the NPU uses them
---------------------

The NPU places the cluster from its LEF and times its own paths to the
cluster with the Liberty of the revision it builds. The Liberty counts the
cluster's own input buffers but no driver outside, so the NPU's drivers and
wires are timed by the NPU. Every corner's view has the clock latency of that
corner. The port budgets above hold for both revisions, so the NPU needs no
second set of constraints for B0.

The GDS goes into the NPU's at tape-out, and it already holds all eight tiles.
The netlist and SPEF serve gate-level simulation and flat timing of the NPU.
The cluster's netlist instantiates ``mxu_tile`` eight times without
containing it, so the tile's netlist of the same revision must be read with
it, and the tile's SPEF once for each tile instance
(``read_spef -path g_tile[0].u_tile`` and so on). The tile's LEF and Liberty
are needed only to read the cluster hierarchically. A0 must never be mixed
with B0 or B1, since a B0 or B1 cluster holds B0 tiles, and a B2 or C0
cluster holds B2 tiles.

Estimates
---------

The SRAM macros (``fakeram7_256x32`` and ``fakeregfile_64x64``) have a
typical timing view only, which every corner reads, with their own delays
derated by 10% in place of 5%. Every SS and FF figure on a path that starts
or ends at an SRAM pin is therefore an estimate. That covers the bank read and
accumulator read paths, the hold of the SRAM inputs, and every arc of the
tile's and the cluster's Liberty that such a path reaches. The SRAMs' power
(2.5 mW a weight bank and 3 mW an accumulator bank) is an assumption of the
same kind, and so is every IR-drop figure built on it.

The accumulator banks' register-file macro has no layout in the kit, so the
GDS holds no shapes for it and LVS treats it as a black box.

Release 1.0
===========

Release 1.0 delivers revisions A0 and B0 of both levels, built and judged by
one ``make signoff`` from a clean checkout. Its verdicts and figures, each
with the run that made it, are in the README's table of targets and in the
run record "Release 1.0". In short:

- A0 and B0 of the tile are signed off: SIGNOFF PASS in the release run,
  and in ``signoff run --release`` too.
- A0 and B0 of the cluster are SIGNOFF OPEN: every check passes except
  sign-off's static IR drop, which is on a 'tool:' row of the pending list.
  A release run of the cluster therefore fails that item: SIGNOFF FAIL in
  both revisions, with every other check passed.
- B0 touches 0.79% of the tile's instances and 0.01% of the top's, and hold
  buffers take 1.06% and 1.10% of their cell area. Every clock net's wiring
  is the same as in A0.

The following stay open in this release:

- Sign-off's IR check reads about 2.6% of static drop at the top of both
  revisions against the top's 1.6%. It feeds each tile's current in on the
  tile's centre line, although every via of the top's grid onto the tile's
  straps meets a supply pin of the tile's abstract. The item stays on a
  'tool:' row of the pending list, and our own check, which spreads each
  tile's current over those vias, reads 0.92% on VDD and 1.47% on VSS.
- Cluster mutant 90 survives the mutants check. It makes the requantizer's
  stage 2 wait for stage 3. Proofs added after this release show that no
  input at the ports reaches the cycle where it differs, and further proofs
  show the rule that they rest on: a tile's drain starts only while idle.
- The SRAM models have a typical view only, so every SS and FF figure on an
  SRAM path, and the SRAMs' share of power and IR drop, are estimates (see
  Estimates above).
- Scan is proven to shift (by flushing every chain in simulation), but no
  capture has been simulated and no ATPG has run.
- In shift mode the eight tiles' ``core_rst_n`` pins and the D pin of
  ``u_apb_crossing.core_alive`` have no hold check from the reset pin, and
  sign-off's timing audit lists them as unconstrained, as noted under Scan.
- A ``wgt_tlast`` inside a set can leave the tiles' count of landed words
  part-way through a set, so that the next packet's sets are reported
  landed early. WGT_FORMAT is set in that case, and software must then
  reset the cluster before the next layer. A bench run shows wrong results
  in the next layer, with no error flag, for every cut of four beats or more.
  Shorter cuts do no harm until 24 of them have come without a reset
  (record "Verification status", Sets cut short). Revision B1 clears the
  count at each header.

Revision B1
===========

B1 fixes two faults that release 1.0's tests found in A0 and B0, both in the
top (Snowfall-MXU specification, Revision B1):

- A set cut short by ``wgt_tlast`` no longer disturbs later packets. The
  router counts each tile's landed words from zero at every header, so the
  following layers are exact and raise no flag. With A0 and B0, software
  must reset the cluster after a WGT_FORMAT before the next layer.
- A CLEAR no longer loses a parity error raised in its own cycle or the two
  after it. The register block keeps the 64 parity flags, and the top holds
  each tile's ``ctl_parity_clear`` high after reset, so the tiles' flags show
  an error for one cycle only. Software sees no difference in the registers.

B1's figures and verdicts, with the run that made each, are in the README and
the run record "B1 ECO of the routed B0 top". Release 1.1 judged A0, B0 and
B1 in one run (run record "Release 1.1"), with the same figures.

Revision B2 and the ECO plan
============================

B2 is the ECO plan of the block. Each level holds spare cells in full groups
of 21 with two tie cells, and at the top also in cover groups of ten with one,
spread over its standard-cell area and denser beside the control logic
(Snowfall-MXU specification, Late changes and spare cells). Every logic cell
outside the keep-outs has a spare of each kind within 50 um:

=====  ==================  ======  =========  ============================
Level  Groups              Spares  Tie cells  Largest distance to a spare
=====  ==================  ======  =========  ============================
tile   24 full             504     48         72.1 um (flop)
top    62 full, 10 cover   1,402   134        75.2 um (XOR2)
=====  ==================  ======  =========  ============================

Every spare and tie cell is named ``spare_<group>_<kind>_<n>`` or
``spare_<group>_tie_<n>``, stands FIXED, has every input tied low through
its group's ``TIELOx1`` cells and every output open. A DEF does not keep
``dont_touch``, so a tool that reads B2's views must set it on ``spare_*``
and their tie nets (``spare_*_low_*``) before any repair, or the repair may
size, buffer or remove them. The spare flops (``SDFHx2``) have their clock
tied low and are on no scan chain, so B2's scan chains are B0's and B1's.

A fix after the base layers are ordered changes metal and via layers only:
it is synthesized onto the spare types, mapped onto placed spares and onto
cells that the fix leaves unused, and routed with the clock wiring held as
B2 has it. A fix that uses a spare flop connects it to a leaf net of its
clock, which changes that net's load, and the NPU's timing of the cluster
must then be repeated with the new views. B1's own patch (367 cells) would
have fitted the top's spares, and cells that it freed, within 50 um of each
cell it needed. The
README and the run record "B2 spare cells at both levels" give B2's figures
and verdicts.

