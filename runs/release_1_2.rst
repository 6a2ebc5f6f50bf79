Release 1.2
===========

Release 1.2 is to hold revisions A0 and B0 of both levels, B1 of the top and
B2 of both levels. It has not been made yet. Its first attempt, run
release-1.2-try1, was one ``make signoff`` on a clean clone of commit
d0bc60e, with its ``build/`` linked to an empty folder under ``/var/cache``
and eight threads::

    make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record

The build folder of release 1.1 and of B2's runs was deleted first, which
left 91 GB free on the disk. The run started at 04:48 and was stopped at
08:33, during B1's ECO, once B0's top had failed sign-off for a fault of the
make rules and the run could no longer end inside the session.

What failed
-----------

The B0 top's sign-off run ended with SIGNOFF FAIL on its ``levels`` item:

.. code-block:: text

   fail mxu_tile no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL mxu_cluster_b0 (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record

The B0 tile's GDS had been rebuilt after its own sign-off run had judged it.
The B0 ECO follows the A0 databases by a stamp of their content, so that make
never rebuilds B0 from a date. Since commit 08c4a11 the stamp's recipe wrote
its temporary file under the process number of one shell and compared it
under that of the next, so the stamp was never written::

   mv: cannot stat '/work/rel12/build/b0/tile.a0.sha256.32668': No such file or directory
   A0 tile changed

Every step that needs a B0 database then ran the B0 ECO again. The
``cluster-b0`` step rebuilt the B0 tile at 06:58, after ``signoff-tile-b0``
had judged it at 06:05, and ``cluster-b1`` rebuilt both B0 databases at
08:31. A GDS carries its writing time, so the rebuilt tile is a new GDS to
the ``levels`` check even though the ECO is deterministic. Release 1.1 ran
before that commit, and B2's runs of the last session found the stamp that
release 1.1 had written, so neither met it.

With the tile unbound, sign-off's power item counted the tiles at nothing
(11.6 mW for the whole top, against 705.7 mW for A0's top in the same run),
and its IR item then passed at 0.733% on VDD and 0.862% on VSS. Those two
figures do not describe the design: the run's verdict is FAIL on ``levels``,
and the figures stand here only as what the run printed.

The fix, commit 8d41f1b, writes and compares the stamp in one shell, with
its own temporary file from ``mktemp``. Tried on the A0 tile of this build
into a scratch folder: the first make writes the stamp and prints ``A0 tile
changed``, a second leaves it as it is, and a missing A0 database fails with
``the routed A0 tile is missing``.

The fix was then tried on the attempt's own build (run b0-stamp-check, commit
ce2d7c8, sign-off on twelve threads). ``make tile-b0`` wrote the stamp and
rebuilt the B0 tile once, ``cluster-b0`` the B0 top once, and a second ``make
tile-b0``, ``cluster-b1``, ``tile-b2`` and ``cluster-b2`` then left both B0
GDS files byte for byte as they were. The B0 tile's sign-off run passed (30
checks, its ``record`` item comparing every figure with ``runs/signoff.csv``,
27 min), and ``signoff run ... --only levels`` passed for B0's top and for
B1's, each finding the B0 tile's report for its GDS:

.. code-block:: text

   PASS  levels       1 of 1 items passed, 14 s
   pass build/signoff/mxu_tile_b0/report.json says PASS

The B0 top's whole sign-off run on that build (58 min) passed ``levels``,
read the tiles' 86.77 mW each again (705.76 mW for the top) and its IR item
at 2.5984% and 2.598%, open on its 'tool:' row as in release 1.1, with setup
+21.6 ps and hold +2.8 ps. It ended with SIGNOFF FAIL on ``record`` alone:

.. code-block:: text

   FAIL  record       36 of 37 items passed, 0 s
           fail power_mw: 705.76, recorded as 11.595 (within 0.232)

The attempt's failed B0 run had written its 11.6 mW into the clone's
``runs/signoff.csv`` through ``--record``; the committed file holds 705.757.
The clone's file was then restored and ``--only levels,power,record`` run
again (8 min). It read 705.76 mW, and all three items passed:

.. code-block:: text

   PASS  power        4 of 4 items passed, 496 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       2 of 2 items passed, 0 s
   SIGNOFF PARTIAL mxu_cluster_b0 (not signed off): 3 passed

Memory
------

The machine has 47 GB and 15 cores. The tiles' release runs ran beside
``make signoff`` on four threads, each started once its recording run had
ended, with an ``oom_score_adj`` of 1000 so that the kernel would
take a release run before any step of ``make signoff``. A0's top release run
was started twice beside B0's top sign-off run, the B0 tile's release run and
B2's tile checks, and the kernel killed it both times (07:07 and 07:17,
``Out of memory: Killed process``, with 1.2 GB left at the worst). The second
time it also killed one layout process of the tile's release run, which still
passed. A top's sign-off run held 12 to 15 GB in its main process and up to
about 20 GB with its tools. Commit ce2d7c8 therefore keeps B2's top
sign-off run after B1's, where d0bc60e had run them side by side.

Results of the attempt
----------------------

Every run below used the same commit and build. The tiles' runs judged
databases that were built once, before any rebuild, so their verdicts stand
for the attempt. None of them is a release verdict, since the attempt did
not end.

.. list-table::
   :header-rows: 1

   * - configuration
     - ``make signoff``
     - ``--release``
   * - A0 tile, ``signoff/mxu_tile.toml``
     - SIGNOFF PASS, 28 checks (31 min)
     - SIGNOFF PASS, 29 checks (67 min, four threads)
   * - A0 top, ``signoff/mxu_cluster.toml``
     - SIGNOFF OPEN: 28 checks pass, ir open on its 'tool:' row (96 min)
     - killed twice for memory
   * - B0 tile, ``signoff/mxu_tile_b0.toml``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks (77 min, four threads)
   * - B0 top, ``signoff/mxu_cluster_b0.toml``
     - SIGNOFF FAIL on ``levels``, 29 checks pass
     - not run
   * - B1 top, ``signoff/mxu_cluster_b1.toml``
     - not run: the attempt was stopped during B1's ECO
     - not run
   * - B2 tile, ``signoff/mxu_tile_b2.toml``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks (66 min, four threads)
   * - B2 top, ``signoff/mxu_cluster_b2.toml``
     - not run
     - not run

Every figure that ``--record`` wrote for the runs that passed equals the one
already committed in ``runs/signoff.csv`` (release 1.1 for A0, b2-signoff-6
for B2's tile). The failed B0 top run wrote its tile-less 11.6 mW over the
top's power in the clone's copy, which is not committed. Sign-off read setup +33.5 ps and hold +10.6 ps for
A0's tile, +21.6 and +7.8 ps for A0's top, +33.8 and +5.6 ps for B0's tile,
+21.6 and +2.8 ps for B0's top and +33.8 and +5.7 ps for B2's tile, the
figures of release 1.1 and b2-eco-4. A0's top IR item was the retry that the
machine's notes ask for on every 'tool:' row: sign-off 1.6d read 2.5981% on
VDD and 2.5977% on VSS against 1.6%, as before.

Every own check of the tile lane passed (A0, B0 and B2, with the spare
check), and so did A0's and B0's top checks. The tile lane ended at 07:09,
2 h 21 min after the start, with no step failed.

Next attempt
------------

A whole release is one ``make signoff`` and then seven release runs. At the
times seen here (a top's sign-off run 96 min beside the tile lane, about 45
min alone on twelve threads at release 1.1), the four tops alone need about
six hours one after another, and two tops never fit beside anything else.
The next attempt starts at the beginning of a session, on an idle machine,
with the stamp fixed and B2's top after B1's.
