B1's cones on the spare kinds (b2-spare-synth-1)
================================================

B2's carry map (``make b2-spare-carry``) takes the cells that B1's ECO added,
as synthesis made them from the full library, and maps them onto the top's
spares one by one (specification, Carrying B1's patch). A metal-only fix
would rather be synthesized onto the spare kinds themselves, which picks other
functions and other counts (design review, P3). ``make b2-spare-synth`` does
that for B1's patch. It synthesizes the patched top with only the spare kinds
allowed, traces the changed registers' input cones against B0's netlist as
B1's ECO takes them (``flow/eco/b1_cones.py``), and maps the cone cells onto
B2's placed spares with the carry map's own matching. Each cone cell stands
at the mean place of the cells that B1's ECO added in the cones of its
registers, traced back from each register's D pin in B1's DEF.

The run read the layouts and the B0 tile's views of the build of release
1.2's first attempt, run release-1.2-try1 on d0bc60e (``B2_INPUTS``), where
B2's top was built after the attempt had stopped. It synthesized in its own
build folder, on one thread.

Synthesis
---------

The spare kinds alone do not synthesize. The synthesis maps no register onto
the spare flop, because ``SDFHx2`` is a scan flop whose next state is a choice
of D and SI, and it stops at the first register it meets. Each cell added to
the list takes it one step on (``make b2-spare-synth-refusals``):

.. list-table::
   :header-rows: 1

   * - cells allowed
     - synthesis stops at
   * - the ten spare kinds and ``TIELOx1``
     - ``u_apb_slave.apb_prdata[0]``, the first register (MAP-004, no
       flip-flop that may be used)
   * - and ``DFFHQNx2``
     - ``u_reset_control.g_tile_reset[0].u_tile_reset_sync.stages[0]``, the
       first reset synchronizer (MAP-004, no flip-flop with clear)
   * - and ``DFFASRHQNx1``
     - the constant 1 of the eight synchronizer flops' set pins and first
       stages (OUT-002)
   * - and ``TIEHIx1``
     - passes

So the run allows these three cells beside the spare kinds. The 5,214 plain
registers are ``DFFHQNx2``, the spare flop's size with the same inverted
output, and the eight synchronizer flops ``DFFASRHQNx1`` with the tie-high
cell. A register with an asynchronous clear cannot be built from spares, as
the specification says. The spare flop itself would serve a metal-only fix
with SE and SI on its group's tie net, so the first refusal is a limit of
the synthesis, not of the spares. B1 adds no register, and no cell of the
three lies in a changed register's cone.

The netlist has 26,084 cells (5,222 registers), against 19,311 for B1's own
synthesis of the same sources, and 3,752 um2 of logic against 2,856 um2. The
clock is met by 5 ps in the synthesis's estimate, and its self-check proved
every step.

Cones
-----

The 105 changed registers' cones hold 411 cells of the spare kinds, against
the 322 cells of B1's own synthesis:

.. list-table::
   :header-rows: 1

   * - spare kind
     - cone cells
   * - ``inv`` (INVx2)
     - 165
   * - ``mux`` (AO32x2)
     - 76
   * - ``and3`` (AND3x2)
     - 54
   * - ``oai21`` (OAI21x1)
     - 33
   * - ``aoi21`` (AOI21x1)
     - 31
   * - ``nor2`` (NOR2x2)
     - 25
   * - ``xor2`` (XOR2x2)
     - 22
   * - ``nand2`` (NAND2x2)
     - 5
   * - ``buf``, ``flop``
     - 0

The landed-word counts' cones hold 196 of them (137 in B1's synthesis), the
parity flags' 200 (183), and 15 cells feed both (2).

Carry
-----

On those layouts (B0 top, B1 top, B2 top) the map fails with 39
spare cells unmet, and the farthest spare it used is 50.0 um away. B1's own 367 cells, mapped by ``make b2-spare-carry`` on the same
layouts, are all carried (90 by freed cells, farthest 49.9 um).

.. list-table::
   :header-rows: 1

   * - region
     - cone cells
     - freed cells reused
     - spares used
     - unmet
     - farthest (um)
   * - ``u_apb_crossing``
     - 77
     - 0
     - 77
     - 0
     - 50.0
   * - ``u_registers``
     - 138
     - 0
     - 124
     - 14 mux
     - 49.6
   * - ``u_requantizer``
     - 150
     - 11
     - 126 (12 of them buffers)
     - 8 aoi21, 9 oai21, 8 xor2
     - 50.0
   * - ``u_weight_router``
     - 46
     - 22
     - 27 (3 buffers)
     - 0
     - 41.9

::

   411 added cells, 180 freed cells (6 more whose sites spares took), 1402 spares, reach 50.0 um
   all                mux          76        0       76      124       62        0       14     50.0
   all                aoi21        31        0       31       31       23        0        8     50.0
   all                oai21        33        7       26       31       17        0        9     49.8
   all                xor2         22        0       22       31       14        0        8     49.9
   farthest cell used 50.0 um; 39 spare cells missing
   FAIL carry: the spares within 50.0 um do not carry the patch

The regions differ from B1's own map (183 cells at ``u_registers``, 150 at
``u_weight_router``), because the mean place of a cone's cells lies between
the places of B1's cells. The router's cones, whose cells B1 spread along the
strip, fall near the requantizer's and the APB crossing's named cells, where
the AOI21, OAI21 and XOR2 spares (one a group) run short. The result rests on
that placement, not only on the kinds.

``make b2-spare-synth-bad-input`` fails the carry with a reach of 5 um, as it
must:

::

   FAIL carry: the spares within 5.0 um do not carry the patch

Not done
--------

- Timing of the spare-kind cones, placed or rewired. The carry map counts
  cells within reach and not delay.
- An equivalence check of the spare-kind netlist against the RTL. Only the
  synthesis's own self-check ran.
- A placement of the cones' cells. Each stands at the mean place of B1's
  cells for its registers, so a cell shared by many registers (seven lie in
  all 105 cones) stands between the router and the register block.
