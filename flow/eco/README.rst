B0 ECO
======

Revision B0 tightens hold uncertainty from 5 to 10 ps and the maximum transition on data from 150 to
100 ps (clock nets stay at 100 ps). It is made as a scripted ECO on a copy of the routed A0 database of
each level, the tile first and then the top. The clock tree (its cells, places, sinks and wiring), the
macros, the pins and the tiles' placement in the top are frozen. Cells may be added, resized or
Vt-swapped. ``b0.sdc`` holds the B0 changes, which are read on top of each sign-off mode's
constraints (``constraints/<level>/func.sdc`` and ``shift.sdc``). The scripts use OpenROAD's commands
only and run in the router's shell.

Running it
----------

::

    make tile-b0       # the tile's ECO, its GDS, then its LEF and Liberty at SS, TT and FF
    make cluster-b0    # the top's ECO on the B0 tile's views, with the B0 tile's GDS merged in
    make b0            # both

The targets follow the A0 databases by their content (``build/b0/<level>.a0.sha256``) and never
rebuild A0. A new A0 layout, or a change to a script here, runs the ECO again. Each level folder
(``build/b0/tile``, ``build/b0/cluster``) is emptied first and then contains:

==============================  =====================================================================
File                            Contents
==============================  =====================================================================
``summary.txt``                 changes by kind, budgets, timing by mode before and after, routing,
                                frozen parts, run times and the verdict
``<design>_b0.odb``, ``.def``   the database after the ECO
``<design>_b0.v``               its netlist, written as the flow writes ``6_final.v``
``<design>_b0.spef``            its extraction, read for SS and FF alike
``<design>_b0.gds``             its GDS, merged by the flow's GDS step (the top's holds the B0 tile's)
``instances_before.txt``        name, master, location and status of every A0 instance
``slew_*.rpt``                  transition violators by stage, mode and corner
``drc.rpt``                     routing violations left by the detailed route (empty when clean)
``eco.log``, ``route.log``,     the logs of the three sessions
``finish.log``
==============================  =====================================================================

``build/b0/tile_views`` holds the B0 tile's ``mxu_tile.lef`` and ``mxu_tile_{ss,tt,ff}.lib``,
written by ``flow/mxu_cluster/tile_views.tcl`` from the B0 tile as for A0 (one corner a session, no
driving cell on the ports). The top's ECO times against these views and routes against this LEF. The
cell is still called ``mxu_tile``, so the top's netlist and SPEF name it as in A0.

How it works
------------

The ECO runs in three sessions, because the clock wiring can only be held in a database read from a
DEF.

``b0_eco.tcl`` reads the routed A0 database with its SPEF and sets up both sign-off modes, each with a
scene at SS and one at FF. Before anything changes it records every instance, the net connections,
the frozen parts (every clock net's wire shape by shape) and the timing. Then it runs
``repair_design`` for transition, ``repair_timing -hold``, and ``repair_timing -setup`` only if setup
at SS went negative in a mode. The clock tree carries ``dont_touch`` during the repair. Unchanged
cells that the repair shifted are put back and locked, so that only new and resized cells move in
legalization. A frozen part that changed stops the run here. Fill goes back in, every net that
reaches a new, resized or moved cell loses its wires, and ``global_route -end_incremental`` routes
them. The session writes the guides and the patched DEF.

``b0_route.tcl`` reads the patched DEF and the guides. Each clock net becomes a special net whose
wiring is its own wire shapes, which the detailed router treats as obstructions. The router moved
clock trunks beside rerouted nets in the dry run whatever their ``dont_touch`` or ``FIXED`` marks, so
this is how the clock wiring is held. The routing layers are the A0 database's own (M2 to M6 on the
tile, M2 to M7 at the top), since the DEF carries none and the router otherwise climbs to M9. The
routed signal nets are then spliced into the patched DEF, where the clock nets keep their A0 entries.

``b0_finish.tcl`` reads the spliced DEF, extracts it, times both modes and compares the frozen parts
with A0. It writes the database, DEF, netlist, SPEF and summary. The make recipe then copies the DEF
into ``build/b0/<level>/gds`` as ``6_final.def`` and runs the flow's own GDS merge there, because the
flow's KLayout layer file names its LEFs relative to the DEF's folder.

Checks
------

======================================  ==========================================================
Item                                    Limit
======================================  ==========================================================
instances added, resized, Vt-swapped    5% of the level's logic cells in A0
or removed
hold-buffer area, A0's and the ECO's    8% of the logic-cell area (no fill, decap, taps or macros)
SLVT cells                              32% of the logic cells
setup at SS, hold at FF, in each mode   worst slack and TNS not negative
transition at SS and FF, in each mode   no data or clock pin over 100 ps
clock wiring                            every clock net's shapes equal to A0's
other frozen parts                      clock tree cells and sinks, macros and tiles, pin shapes
unchanged cells                         not moved
routing                                 no violation left
======================================  ==========================================================

Any failed item stops the run after the summary is written. In a dry run (``ECO_DRY_RUN=1``) the
run ends normally whatever the verdicts. A frozen part that changed in legalization always stops it.

Hold buffers are recognised by the ``hold`` prefix that the repair gives them, as in the flow's own
reports. The count would miss a hold buffer that the flow named otherwise. The placement status is
compared as DEF knows it, so a macro that is ``LOCKED`` in A0 and ``FIRM`` after the DEF is the same.

Checks of the checks
--------------------

========================  ========================================================================
Target                    What must happen
========================  ========================================================================
``tile-b0-bad``           a clock tree cell, an SRAM and a pin are moved after legalization, and
                          the frozen-part check stops the run
``tile-b0-bad-wire``      one clock wire of the B0 tile is lengthened by 54 nm in its DEF, and the
                          summary fails on the clock wiring
``tile-b0-dry``,          the whole ECO into ``build/b0dry/<level>``, verdicts written but not
``cluster-b0-dry``        enforced, no GDS or views
========================  ========================================================================

Settings
--------

The make fragment sets the paths. These variables tune the repair:

======================  =======  ==============================================================
Variable                Default  Use
======================  =======  ==============================================================
``ECO_SLEW_MARGIN``     10       percent of the transition limit kept in hand by the repair
``ECO_HOLD_MARGIN``     4        hold slack in ps that the repair aims for
``ECO_REPAIR_THREADS``  4        threads for loading, repair and extraction
``ECO_ROUTE_THREADS``   4        threads for the detailed route
======================  =======  ==============================================================

The slew margin covers the gap between the session's timing and sign-off's. On the tile, sign-off
read one pin at 100.4 ps where the session read 93.8 ps, so 5% was not enough. At 10% the worst pin
in sign-off was 94.4 ps, for about twice the changes. The hold margin covers sign-off reading hold
worse than the session. On cluster-route-8 sign-off read +3.8 ps at A0's 5 ps of uncertainty, which
is -1.2 ps at B0's 10 ps, where the session read +0.7 ps. After the ECO (run b0-eco-1) the gap was
smaller: sign-off read hold 0.6 ps under the session on the tile and 0.2 ps under it at the top. A
margin of 2 ps at the top gave +8.3 ps in the session for 280 hold buffers, against +9.6 ps for 612
at 4 ps.

B1 functional ECO
=================

Revision B1 changes logic in the top, so its ECO starts with a patch and then runs the same three
sessions on a copy of the routed B0 top, with ``ECO_REVISION=B1`` and ``ECO_BASE=B0``. The tile is
B0's.

::

    make b1-sources    # rtl/, tb/ and macros/ copied to build/b1/src, eco/b1/*.patch applied
    make b1-synth      # the patched top synthesized as A0's is, the B0 tile as the black box
    make cluster-b1    # cones, the ECO and its GDS in build/b1/cluster
    make b1-bench      # every bench run of designs/mxu_cluster_b1.json on the patched sources

``b1_cones.py`` reads the patched top's netlist and traces the D input of every register that
``eco/b1/registers.txt`` names (by its name without synthesis's type suffix) back to register
outputs, ports, tile pins, tie cells and nets that synthesis named after the RTL and that B0's
netlist still holds. It writes the cells on the way, the leaves and the registers that read each
leaf as a Tcl data file (``build/b1/cones.tcl``).

``b1_patch.tcl`` is sourced by ``b0_eco.tcl`` through ``ECO_PATCH``, after the incremental global
route has started and before the repair. It sets the top's supply rules, which a database read
from a DEF lacks, finds each leaf's net (a port's or tile pin's signal on the net of its buffer
chain nearest the registers that read it), builds the cone cells with an ``eco_b1_`` prefix, moves
each register's D pin onto its cone and removes the old cone's cells that then drive nothing. The
new cells start on the register they feed, and the legalization after the repair spreads them.
The repair keeps 25% of the transition limit in hand (``B1_SLEW_MARGIN``), because the new nets
have no extraction until the route.

The B0 checks of the top run on B1's files as ``cluster-b1-*`` and ``b1-flat-timing``, with B0's
DEF in the place of A0's. The ECO check also asks that every logic cell be on each supply net.


B2 spare cells
==============

Revision B2 adds spare cells to the routed B0 tile and the routed B1 top and changes no function.
``scripts/spare_plan.py plan`` writes each level's groups (kinds, counts, places) as a Tcl data file
from the DEF that the ECO starts from, and ``b2_spares.tcl``, sourced by ``b0_eco.tcl`` through
``ECO_PATCH``, builds them. It creates every group's spares and tie cells on the group's place,
ties every input low and leaves every output open, legalizes the spares with every other cell
locked, and moves on any spare whose M2 shapes touch a routed wire or whose M1 signal pin has less
than one M2 pitch free of the wires over it. It then sets the spares FIXED and ``dont_touch`` on
them and their tie nets.

::

    make tile-b2       # the tile's ECO on a copy of the B0 tile, its GDS and views
    make cluster-b2    # the top's ECO on a copy of the B1 top, with B2's tile views and GDS
    make b2            # both
    make b2-handoff    # B2's views, DEFs and the scripts that made them

B2 runs B0's sessions with three settings of its own. ``ECO_SLEW_MARGIN=0`` and
``ECO_HOLD_MARGIN=0`` keep the repair to what the spares would break, since B0's margins find nets
that B0's sign-off passes. ``ECO_HOLD=all`` makes ``b0_route.tcl`` hold every net that kept its
wiring through the repair session, not the clock nets alone, so the router routes the tie nets and
nothing else. The default of each setting keeps B0's and B1's behaviour.

The checks of B2 are the spare check (``make tile-b2-spares``, ``cluster-b2-spares``), B0's checks
on B2's files with ``--frozen-placement`` (no cell of the start moved or resized, no net of the
start rewired, fill changes reported) and the map of B1's added cells onto the top's spares
(``make b2-spare-carry``). ``make b2-spares-bad-input`` shows the spare check and the chain trace
failing on a broken tile.


C0 metal-only ECO
=================

Revision C0 fixes the landing of an extra set in the fence's own cycle (specification, Revision C0)
by wiring one spare of the routed B2 top into the router's landing register. No cell is added,
removed, resized or moved, fill and decap included. The tile is B2's.

::

    make c0-sources    # rtl/, tb/ and macros/ copied to build/c0/src, eco/b1 then eco/c0 applied
    make c0-synth      # the patched top synthesized as A0's is, the B2 tile as the black box
    make cluster-c0    # the ECO on a copy of the B2 top and its GDS in build/c0/cluster, and c0-synth
    make c0-picture    # the nets that the ECO routed again, with their cells

``c0_eco.tcl`` takes the place of ``b0_eco.tcl`` as the first session (the fifth argument of
``eco_run``). It records the database as ``b0_eco.tcl`` does, sources ``c0_rewire.tcl`` after the
incremental global route has started, refuses any change of a cell, its master, place or
orientation, or of a clock net's pins, and marks for routing only the nets whose pins changed. It
repairs nothing and places nothing, and the route and finish sessions run as for B2, with
``ECO_HOLD=all``.

``c0_rewire.tcl`` finds the landing register and the fence register by their names without
synthesis's type suffix, follows the fence register's QN through buffers to the copy whose driver
stands nearest the landing register, and takes the nearest free spare AND3. Its first input gets
the register's old next state, its other two the buffered ``!fence_open``, and its output the
register's D pin. It writes ``rewire.txt`` and the list of used spares, ``spares_used.txt``.

The checks of C0 are B0's checks on C0's files against B2 with ``--metal-only`` (every cell and
fill cell of the start in place with its master, and only the nets whose cells changed routed
again) and the spare check with the used spares listed (``--used``), which leaves them out of the
reach figures. ``make c0-eco-check-bad-input`` sees B2 fail the metal-only rule against B1, and
``make cluster-c0-spares-bad-input`` sees the used AND3 fail the tie rule when it is not listed.
