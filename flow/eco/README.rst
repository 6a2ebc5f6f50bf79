B0 ECO
======

Revision B0 tightens hold uncertainty from 5 to 10 ps and the maximum transition on data from 150 to
100 ps. It is made as a scripted ECO on the routed A0 database of each level, with the clock tree,
macros, pins and tile placement frozen (the specification's Revision B0 section). ``b0_eco.tcl`` is
that ECO for both the tile and the top, and ``b0.sdc`` holds the B0 changes, which are read on top of
the level's A0 constraints. The script uses OpenROAD's commands only and runs in the router's shell.

Running it
----------

The dry runs read the routed databases in place and write into ``build/b0dry/<level>``, which is
emptied first::

    make tile-b0-dry
    make cluster-b0-dry
    make tile-b0-bad

``tile-b0-bad`` moves a clock tree cell, an SRAM and a pin after legalization and must see the
frozen-part check stop the run. Each level folder then contains:

=========================  ======================================================================
File                       Contents
=========================  ======================================================================
``summary.txt``            changes by kind, hold-buffer area, timing before and after, verdicts
``instances_before.txt``   name, master, location and status of every instance before the ECO
``slew_*.rpt``             transition violators before and after, at SS and FF
``drc.rpt``                routing violations left by the detailed route (empty when clean)
``<design>_b0.odb/.def``   the database after the ECO
``<design>_b0.spef``       its extraction, read for both corners
``eco.log``                the session log
=========================  ======================================================================

How it works
------------

We load both corners' Liberty (the flow's slow and fast lists with the SRAM views, or at the top the
tile's SS and FF views) and the routed database. The flow extracts once with the platform's single
RC model, so its ``6_final.spef`` is read for SS and FF alike. Before anything changes, the script
records every instance, the net connections, the frozen parts and the timing under B0 constraints.

The repair then runs ``repair_design`` for transition, ``repair_timing -hold``, and
``repair_timing -setup`` only if setup at SS went negative. The clock tree carries ``dont_touch``
for the session. The repair may shift a neighbour to make room for a larger cell, so every
unchanged cell is put back and locked before legalization, and only new and resized cells may move.
Vt swaps keep their footprint and stay where they are.

Routing is incremental. Every net whose pins changed, or that reaches a new, resized or moved cell,
loses its wires and is routed again between ``global_route -start_incremental`` and
``-end_incremental``. Then ``detailed_route`` runs. If the detailed route stops, which happens on a
routed block when a pin has no access point, every signal wire outside the clock tree is removed and
the route is run once more. Fill is placed with the masters that the A0 database used, and the
result is extracted and timed again.

Checks
------

=====================================  =========================================================
Item                                   Limit
=====================================  =========================================================
instances added, resized, Vt-swapped   5% of the level's logic cells in A0
or removed
hold-buffer area, A0's and the ECO's   8% of the logic-cell area (no fill, decap, taps or macros)
setup at SS, hold at FF                worst slack not negative
transition at SS and FF                no data or clock pin over 100 ps
frozen parts                           clock tree cells, clock nets and their wiring, macros and
                                       tiles, and pin shapes unchanged
unchanged cells                        not moved
routing                                no violation left
=====================================  =========================================================

A frozen part that changed stops the run, after legalization and again at the end. In a dry run
(``ECO_DRY_RUN=1``, which the make targets set) the other verdicts are written to the summary and
the run ends normally. Without it, any failed verdict stops the run.

Hold buffers are recognised by the ``hold`` prefix that the repair gives them, as in the flow's own
reports. The count would miss a hold buffer that the flow named otherwise.

Settings
--------

The make fragment sets the paths. These environment variables tune the repair:

======================  =======  ==============================================================
Variable                Default  Use
======================  =======  ==============================================================
``ECO_SLEW_MARGIN``     10       percent of the transition limit kept in hand by the repair
``ECO_HOLD_MARGIN``     0        hold slack in ps that the repair aims for
``ECO_REPAIR_THREADS``  2        threads for loading, repair and extraction
``ECO_ROUTE_THREADS``   4        threads for the detailed route
======================  =======  ==============================================================

The slew margin covers the gap between this session's timing and sign-off's. On the tile, sign-off
read one pin at 100.4 ps where the session read 93.8 ps, so 5% was not enough. At 10% the worst pin
in sign-off was 94.4 ps, for about twice the changes.
