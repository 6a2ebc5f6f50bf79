==========================
Snowfall-MXU design review
==========================

The plan of Snowfall-MXU was reviewed before any design work, by reviewers
who had no part in it and were given only the requirements and the plan.
They worked concrete cases through it, step by step, and reported only the
faults that they could show with a failing case. Each fault was fixed in the
plan, stated there as a bound, or left with the reason given below. Rows R1
to R12 come from that review, and S1 to S4 from a second review of the plan.
Rows P1 to P11 come from a review of the spare-cell plan (specification, Late
changes and spare cells) before B2 was built into a release, by a reviewer
who was given only the specification and B1's RTL patch. The first B2 layouts
(b2-eco-1 and b2-eco-2) were built to that plan, and b2-eco-4 after it was
fixed.
Later findings add rows here. Rows A1 to A5 were not found in a review. A1 came from reading the
router's RTL against the specification while closing A0, A2 and A3 from reading it again for
release 1.0, after which B1's tests ran them, A4 from those tests, and A5 from a sweep of the
fence's timing after B2. The design now has eight
columns, which scales the figures (drain 32 P words, 32 beats a set, 128
dictionary beats) without changing any finding.

Findings
========

Bench runs are plusargs of the cluster testbench, which checks every result
and, at the end of each run, STATUS and the parity flags against the model.
Assertions in the RTL are checked in every bench run and are named here by
module. Model tests are named as in the reference model's test suite. A run
or check marked "(not yet run)" is the one that will cover the case once the
design reaches it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - K = 256, P = 64. The drain of an output tile moves 24 P = 1,536 words
       at one a cycle, and the next output tile's first set starts writing
       the same accumulator entries before tile 7 has read them out. Nothing
       held the next tile back.
     - serious
     - The next output tile's first vector waits until every tile has
       drained. A tile starts its drain once the last set's writes have
       landed. The specification gives the compute-window rate and the
       layer-level rate side by side.
     - ``+test=workload`` over four output tiles (P = 32, S = 64), printing
       both rates, and ``+test=stall``, with ``out_tready`` held low for
       hundreds of cycles at a time. In ``mxu_acc_bank`` the assertions that
       the loop and the drain never read a bank in one cycle and that no
       drain read comes before the entry's last write, and in ``mxu_tile``
       that no accumulator is written while its tile drains. Model test
       ``test_layer_rate``. In revision B1 also the top's assertion that no
       vector reaches the tiles before the arbiter has taken the last drain
       word, with the stall run's sweep of stalls at each output tile's end.
   * - R2
     - K = 4,096, P = 8. Every set needs 48 bank words, which is 24 beats of
       the 64-bit weight stream, but serves only 8 vectors, so the array
       runs at a third of full rate.
     - bound of the requirements
     - None possible, because the stream width and bank depth are fixed. The
       specification states that a streamed layer keeps full rate only when
       P is about the number of beats a set or more (32 at eight columns),
       and that the throughput target applies to resident weights.
     - ``+test=streamed`` at K = 1,028, 1,152 and 4,096 with P from 4 to 64,
       printing each rate against the bound and failing a layer without
       stream gaps that falls below 95% of it. K = 4,096 runs at P = 32 only.
       Model test ``test_streamed_bound``.
   * - R3
     - A packet that sends both words of a beat to one tile and column
       puts two writes a cycle into a single-port bank. The tile had a
       one-word wait register without back-pressure, so a two-beat burst
       lost a word.
     - moderate
     - The two words of a beat always go to two different tiles. Each tile's
       ``wb_`` port takes one word a cycle into a two-entry buffer and
       returns a credit. The sequencer counts the writes that landed.
     - ``+test=streamed`` and ``+test=random``, with weight bursts that meet
       reload reads. The overflow assertion of ``mxu_write_buffer`` and the
       one-access-a-cycle assertion of ``mxu_column_decoder``. Model test
       ``test_set_beat_layout``.
   * - R4
     - Layer L then layer L+1 with new dictionaries, at P = 64. The last
       reload of L and the first of L+1 are one set (64 cycles) apart, but
       48 dictionaries take at least 96 beats to rewrite, so one of the two
       sets decodes with the wrong dictionary and parity does not notice.
     - moderate
     - The router holds the next layer's dictionary writes until the
       sequencer signals that the current layer's last reload has passed
       the decoders. Every layer starts with a preload wave. S2 widens the
       hold to every beat of the next layer.
     - ``+test=sequence``, back-to-back layers with different dictionaries
       and weights at P = 4 and P = 64, each packet sent ahead of its
       layer.
   * - R5
     - Streamed K = 2,048, P = 8. The read of set s+1 follows set s's swap,
       but set s was released when only its own words had landed, so most
       columns read the previous occupant of the slot. Set 0 after a reset
       ran on reset shadow weights, and the read past a layer's last set
       hit an unwritten word, which flags a false parity error in about 94%
       of cases.
     - serious
     - Set s starts only when set s+1 has landed in every tile's bank,
       counted at the bank write. A slot is refilled only after its set's
       reload has read it. A preload wave starts every layer, and nothing is
       read ahead of a layer's last set.
     - ``+test=streamed`` at K = 1,028 (P = 4, 8 and 64), 1,152 (P = 8 and
       32) and 4,096 (P = 32), with random ``wgt_tvalid`` gaps on four of
       the six layers, and the first layer after reset in every run. The
       assertions of ``mxu_sequencer`` that no reload reads a set before it
       has landed, and of ``mxu_weight_router`` that no slot is taken before
       it is free. PARITY stays clear in every run without injected errors,
       and ``+test=parity`` sets exactly the expected flags. Model tests
       ``test_read_ahead_rides_with_the_set`` and
       ``test_reloads_return_the_streamed_words``.
   * - R6
     - ``core_rst_n`` falls between two edges. The synchronously reset flops
       keep ``act_tready`` high until the next edge, so the source counts a
       vector that the reset then drops. A flop behind a closed clock gate
       never sees the reset, so an old ``out_tvalid`` beat survives it.
     - serious
     - Every handshake output is gated by its domain's reset pin, which is
       asserted asynchronously. Every clock gate is forced on during reset.
     - ``+test=reset_core``, ``+test=reset_apb`` and ``+test=reset_both``,
       with each reset asserted at random points within a cycle in
       mid-traffic (a core reset while weights stream, during compute,
       during the drain and with the output stalled). The assertions of
       ``mxu_cluster`` that every handshake output is closed while its reset
       pin is low. ``+test=random_start``, from a random start state with
       ``out_tready`` held low across the reset.
   * - R7
     - ``core_rst_n`` is asserted during an APB read after the core has
       raised its acknowledge. The holding register is cleared, and the read
       completes with ``apb_pslverr`` low and zero or mixed data.
     - moderate
     - A four-phase request and acknowledge, holding registers without
       reset, read data captured on the APB side, and an error response when
       the core enters reset during the access.
     - ``+test=reset_core``, with ``core_rst_n`` asserted in each core cycle
       from the request to ``apb_pready`` over 60 reads and writes, and
       ``+test=reset_both``. Every read returns the value from before the
       reset with OKAY, or an error with read data 0.
   * - R8
     - K = 1,028, P = 4. The ring streams all 257 sets again for every
       output tile, though 253 of them could stay resident in the banks.
     - moderate
     - Not adopted. Keeping most sets resident and streaming only the rest
       moves the full-rate bound at P = 4 only to about K = 1,200, and needs
       a harder sequencer. The specification states the ring's bound.
     - ``+test=streamed``, with the runs of R2.
   * - R9
     - The cluster draws 2 to 3 W/mm2, the SRAMs alone about 1 W/mm2 and
       4 W/mm2 within their bands. At the kit's reference point (1.6 W/mm2,
       each rail's bumps 50 um apart, one feed point a bump) the static drop
       was 2.7%, against 1.5% left for the top.
     - serious
     - The 2% is split 0.4% to the tile and 1.6% to the top. Each rail's
       bumps lie on a 50 um grid, offset from the other rail's by half a
       pitch, and each bump's 16 um pad is the feed area on M9. The M8 and
       M9 straps are sized for about 3 W/mm2.
     - Sign-off's IR check: 0.29% on tile-route-4. At the top it reads
       3.8% and 3.9%, because it puts each tile's current on one point at
       the tile's centre (a fault of the check, listed as pending).
       ``make cluster-ir`` spreads each tile's current over its vias and
       feeds each bump over its pad: 0.81% and 1.41% on cluster-route-8.
   * - R10
     - B0 at the top, with A0 closed right at its limits. About 1,300
       zero-logic boundary paths and long strip nets pass at 150 ps but not
       at 100 ps, and mending them needs far more than the 750 instances
       (5%) that B0 may touch.
     - serious
     - A0's flow carries a 12 ps hold margin, so that the B0 ECO fits its
       budgets. Both levels' constraints set 150 ps with no tighter repair
       target, since the dry run of the B0 script found none needed. A0
       still signs off at its own limits.
     - Dry run of the B0 script on the A0 routed databases
       (``make tile-b0-dry``, ``cluster-b0-dry``). Tile-route-4: 204
       instances touched (0.87%), hold buffers 1.09%. Cluster-route-8: 311
       touched (0.90%), hold buffers 6.53%, and no transition over 100 ps
       once rows by the stream pins hold their first buffers.
   * - R11
     - The tile's 486 timed SRAM inputs each need about 50 ps of hold, about
       five buffers, and scan adds about one hold buffer for every three
       flops. That is about 7% of cell area before B0 starts, against a cap
       of 8%.
     - moderate
     - Delay cells are allowed for hold. The SRAM clock pins hang on the
       register tree, clocked early as S3 corrected.
     - Hold-buffer area share (``make tile-targets``): 1.06% on the A0
       routed tile (tile-route-4), 1.09% after the B0 dry run.
   * - R12
     - Tile timing views written with ``set_driving_cell`` fold the driver
       into every arc. On 528 drain paths the top then sees about 23 ps more
       hold slack than flat timing does, and a top tree balanced to those
       views fails hold when timed flat.
     - moderate
     - The views are written from the routed tile, one corner a session,
       from an SDC without ``set_driving_cell``. The top's tree is balanced
       to them, and flat timing checks the boundary paths before the top is
       routed.
     - Flat timing (``make flat-timing``) on cluster-route-8: hold on the
       boundary paths +8.0 ps at FF, and +5.7 ps over all paths, with
       sign-off's own hold at the top passing on the views.
   * - S1
     - P = 2. Vector 0 of set s is taken in cycle 0, ``act_tvalid`` is low
       in cycles 1 and 2, and vector 1 is taken in cycle 3. The set has then
       lasted 4 cycles, and set s+1 sends its vectors in cycles 4 and 5, so
       position 1 reaches its accumulator entry twice, two cycles apart.
       With a three-cycle loop, set s's sum for it is lost without any
       error.
     - serious
     - Every set has max(P, 4) issue slots, with position p in slot p. A
       missing vector holds the slot counter, and unused slots advance one a
       cycle (specification, Set slots).
     - ``+test=random`` with the P = 2 gap pattern, and the entry spacing
       assertion of ``mxu_acc_bank`` (no entry accessed twice within 4
       cycles). Model tests ``test_two_cycle_gap_after_first_vector`` and
       ``test_spacing_with_random_gaps``.
   * - S2
     - Layer A with K = 1,024 (all 256 slots) and four output tiles, then
       layer B with the same dictionary, or with its weight beats ahead of
       its dictionary. Only dictionary writes were held, so B's set 0 lands
       in slot 0 during A's first output tile, and A's output tiles 1 to 3
       compute with B's weights while parity stays good.
     - serious
     - Each layer's weight stream is one packet, ended by ``wgt_tlast``.
       The router holds every later beat, weights and dictionary alike,
       until the sequencer signals that the last reload of the layer's last
       output tile has passed the decoders (specification, Fence between
       layers).
     - ``+test=sequence``, in which the next packet waits behind a resident
       layer of three output tiles (S = 200), and a layer without
       dictionaries (``DICT`` = 0) is sent early and held by the fence.
   * - S3
     - An SRAM clocked 40 ps after the flops that drive it needs its inputs
       held 95 ps after the launch edge at A0, against 55 ps at equal
       latency and 15 ps with the SRAM 40 ps early. On about 480 SRAM inputs
       a tile the buffers use up the 8% budget, the late clock takes 40 ps
       from the bank read and accumulator read paths, and B0 cannot change
       it with the tree frozen.
     - moderate
     - The SRAM clock pins hang on the register tree but are clocked early,
       by as much as their input setup allows, instead of late
       (specification, Timing budgets), from a trunk ahead of the tree's
       first branch.
     - ``flow/mxu_tile/report_sram_clock.tcl`` in ``make tile-route-timing``:
       every SRAM 26 to 29 ps early at SS and 12 to 14 ps at FF on
       tile-route-4, whose hold buffers fell from 4.44% to 1.06%.
   * - S4
     - A streamed layer with K = 1,152 (S = 288) and two output tiles. The
       first output tile uses slots 0 to 255 and then 0 to 31, and nothing
       said whether the second one's set 0 is in slot 0 or slot 32. A router
       that freed slots in counts of 256 sets could also overwrite set 256
       before its reload.
     - serious
     - The packet carries no bank address. Stream set g, counted over the
       whole layer across output tiles, goes to slot g mod 256, and the
       router writes set g only after set g-256 has been read
       (specification, Resident and streamed layers).
     - ``+test=streamed`` at K = 1,152 with two output tiles (P = 8 and
       P = 32). Model tests ``test_streamed_slots`` and
       ``test_ring_rule_holds``.
   * - A1
     - A resident layer with S = 200 and three output tiles gets a packet of
       280 sets. The specification said the stream stalls, but the router
       kept the fence_open that came before the packet's ``wgt_tlast`` as a
       credit and let the packet through. Its late landings counted toward
       the next layer, whose reloads then ran ahead of its own sets, and
       resident slots freed by output tile 0 could be refilled with extra
       sets. A packet with too few sets left BUSY high with nothing flagged.
     - serious
     - The router no longer keeps a fence credit. A fence that opens with
       the packet still arriving or landing drops the rest of the packet,
       hides its landings from the sequencer and holds the next packet until
       every word has landed. Only a streamed layer frees slots. A short
       packet releases the layer's landing waits once every word has landed,
       so the layer finishes with the stale slots. Both set the new
       WGT_LENGTH bit of STATUS (specification, Packets with the wrong
       number of sets).
     - ``+test=packet``, which sends a 280-set packet for S = 200 and a
       20-set packet for S = 30 between normal layers, with every stream
       queued ahead, and checks every layer's results, including the short
       layer's stale sets, and WGT_LENGTH. On the RTL before the fix the run
       fails in output tile 2 of the long packet's own layer. A first form
       of the run (two output tiles, gaps in the stream) failed instead on
       WGT_LENGTH and on the next layer's results. In
       ``mxu_weight_router`` the assertion that no dropped beat is sent.
       Model tests ``test_packet_with_extra_sets``,
       ``test_streamed_packet_with_extra_sets``,
       ``test_packet_with_missing_sets`` and
       ``test_short_packet_never_deadlocks``.

   * - A2
     - A resident layer's packet ends ``wgt_tlast`` after 30 beats of its
       last set, and the next layer's packet streams slowly. The router's
       count of landed words for each tile kept the cut set's words, so every
       set of the next packet was reported landed before its last columns
       were written, and the next layer computed with stale columns and
       raised no flag. Every cut of four beats or more does this, and 24 cuts
       of fewer beats without a reset overflow the count of landed sets. Not
       found in a review: it was listed as a reading finding in release 1.0
       and shown by the B1 tests.
     - serious
     - Revision B1 clears each tile's count of landed words and sets when the
       router takes a header (specification, Sets cut short and Revision
       B1). A0 and B0 keep the fault, and software must reset the cluster
       after a WGT_FORMAT.
     - The cut cases of B1's packet run (``eco/b1/tb_cut.patch``): cuts of
       4, 9 and 30 beats (resident), 30 (streamed), 30 into an extra set and
       a series of 24 short cuts, which fail on release 1.0 (``make
       cut-bad-input``) and pass on B1. The main packet run keeps cuts of 1
       to 3 beats, which both pass. Model tests
       ``test_carried_count_reports_early_after_four_beats`` and the other
       cut tests.
   * - A3
     - A reading of the drain arbiter found that ``drain_done`` rises when
       tile 7's last word enters its register slice, not when the arbiter
       takes it, which the specification asks (Drain and the drain
       interlock). With ``out_tready`` low at the right moment the next
       output tile's vectors could then reach the tiles early.
     - none
     - None needed. ``out_tready`` can stop the arbiter only between two
       tiles' words (proof ``drain_stop``), so the take of the last word
       always falls in the cycle in which ``drain_done`` is high, and the
       next output tile's first vector reaches the tiles five cycles later.
     - B1's assertion ``next_tile_after_drain`` in the top, which release 1.0
       also passes in every run (``make interlock-release``) and which fails
       on an early ``drain_done`` (``make interlock-bad-input``), and the
       stall run's sweep of stalls at each output tile's end.

   * - A4
     - Software writes CLEAR while a weight word with a bad byte is read. The
       CLEAR reaches the tiles' parity flags two cycles after the registers,
       so a parity error raised in the CLEAR's own cycle or the two after was
       cleared with the older ones and never reported. Not found in a review:
       the same-cycle collision sweeps of release 1.0's tests showed it.
     - minor
     - Revision B1 keeps the flags in the register block, which takes CLEAR
       in its own cycle, and holds the tiles' clear high (specification,
       Revision B1).
     - The CLEAR-against-PARITY sweep of B1's sequence run
       (``eco/b1/tb_collide.patch``), which fails on release 1.0 and passes
       on B1. The other sweeps (START against a layer's end, staging writes
       against a launch, CLEAR against WGT_FORMAT and ACT_FRAMING) pass on
       both and run in the main sequence run.

   * - A5
     - A resident layer (P = 9, S = 6) gets a packet of ten sets, and the
       first extra set's last words land in the cycle in which the fence
       opens. The router masked the landing with ``overrun``, which rises a
       cycle later, and the sequencer restarts its count in that cycle, so
       the landing was counted for the next layer. Its preload read slot 0
       before its own set 0 came, every later set started one landing
       early, and its results were wrong. It raised WGT_LENGTH, since its
       own fence found the extra landing still counted. Not found in a
       review: a fence-timing sweep after B2 showed it.
     - serious
     - Revision C0 masks the landing with ``overrun_next`` (specification,
       Revision C0), a metal-only ECO of B2 on one spare AND3. A0, B0, B1
       and B2 keep the fault.
     - The fence cases of C0's packet run (``eco/c0/tb_fence.patch``,
       offsets -24 to -16) and the whole sweep (``make c0-fence-sweep``),
       which fail on B1's RTL (``make fence-bad-input``) and on release 1.0
       (``make fence-release``) and pass on C0; assertion ``a_landed_mask``.

   * - P1
     - An x1 RVT spare at SS drives 36 um of wire within 100 ps and
       135 to 145 ps at the plan's 50 um reach (lumped, without the wire's
       resistance), and 185 to 240 ps at its distance limits. A metal-only
       fix cannot resize it.
     - serious
     - Every spare is LVT and as strong as the kit makes it up to x2, which
       drives 67 to 80 um within 90 ps by the Liberty at SS. AOI21 and OAI21
       exist only up to x1 (34 and 35 um) and take a BUFx2 beyond that, which
       the carry map counts.
     - ``make tile-b2-spares`` and ``cluster-b2-spares`` print each kind's
       drive; ``make b2-spare-carry`` adds a buffer for a spare beyond its
       drive.
   * - P2
     - The distance limits (72 um in the tile, 90 um at the top) and the
       measured distances exceed the 50 um reach of the carry map, so cells
       near the farthest ones have no spare of some kind in reach: 81.2 um
       from a flop at the top, outside the keep-outs.
     - serious
     - Reach is a rule of its own: every logic cell outside the keep-outs
       has each kind within 50 um. Cover groups (one spare of each kind) go
       where full groups leave cells out of reach. Cells in the keep-outs
       are stated, with the looser limits.
     - The spare check's ``reach`` item, 0 cell-kind pairs beyond 50 um at
       both levels on b2-eco-4 (43.8 um and 45.7 um the farthest).
   * - P3
     - B1's cones synthesized onto the spare kinds alone (a reconstruction)
       need 76 AOI21, 102 NOR2 and 30 NAND2, against one AOI21 and one NAND2
       a group; with SDFHx1 the only flop, synthesis stops; an asynchronous
       clear cannot be built. The carry map took B1's full-library cells
       one by one.
     - moderate
     - Open. The rule is to map a fix onto placed spares, using the
       stand-ins (inputs joined or tied) that the specification lists, and
       asynchronous clear is stated as out of reach. A synthesis of B1's
       cones onto the spare kinds gives 411 cells (165 INV, 76 mux, 54 AND3,
       33 OAI21, 31 AOI21, 25 NOR2, 22 XOR2, 5 NAND2), and they are not
       carried: 39 spares short, 14 muxes at the register block and 8 AOI21,
       9 OAI21 and 8 XOR2 at the requantizer. B1's own cells are carried.
       The mix is unchanged, since more cells a group would take the top past
       its 5% of touched instances.
     - ``make b2-spare-synth`` fails (run b2-spare-synth-1, record "B1's
       cones on the spare kinds"); ``b2-spare-synth-bad-input`` and
       ``b2-spare-synth-refusals``.
   * - P4
     - The carry run reused 91 cells that B1 had removed, though B2 is built
       on B1, where their sites are free and may hold spares.
     - moderate
     - The map drops a freed cell whose site a spare now takes (six on
       b2-eco-4) and says that the B1 cells stand where B1's ECO placed
       them. Reusing the freed cells stays, since a metal-only B1 would have
       left them in place.
     - ``make b2-spare-carry``: 180 freed cells counted, 6 dropped, 90
       reused.
   * - P5
     - The spares were RVT, against the specification's "signals use LVT and
       SLVT, flops LVT"; RVT is 16 to 23 ps slower a cell at 9.25 fF.
     - moderate
     - Spares are LVT. The Timing budgets section now says what the flow
       does: signals in RVT, LVT and SLVT (about 65% RVT), flops and the
       clock tree in LVT.
     - Sign-off's size and structure checks, and ``make *-b2-targets`` (SLVT
       share), on b2-eco-4.
   * - P6
     - An SDFH or XOR2 spare under an M2 signal wire shorts, or the router
       moves the existing net, against "B2 changes no existing net".
     - moderate
     - Seen on b2-eco-2: 17 signal nets of the tile were rewired. The route
       now holds every routed net as special wiring, and a spare whose M2
       shapes touch a wire, or whose M1 pin is shut in, is moved on before
       the route.
     - ``make tile-b2-eco-check`` and ``cluster-b2-eco-check``:
       ``signal_wiring`` (0 of 25,549 and 0 of 32,675 nets rewired on
       b2-eco-4).
   * - P7
     - Each group displaces at least seven fill or decap cells; counted as
       touched, the top would be at 6.07%.
     - moderate
     - The touched share counts logic instances, as B0 and B1 did, and the
       specification now says so. Fill changes are reported (5,361 of the
       top's 318,607 fill and decap cells) without a bound.
     - The ECO check's ``fill`` item.
   * - P8
     - The inputs of a cell that a fix leaves unused may float once their
       driver is cut, and the groups' ties have only four free inputs each.
     - moderate
     - Stated in Metal-only revisions: such a cell keeps its inputs where
       they stay driven, and an input whose driver goes takes the nearest
       tie net with room.
     - Not run: a floating-input check of a metal-only netlist (no
       metal-only revision was needed).
   * - P9
     - The spare flop has no reset pin and stands off the scan chains; a
       register that gates ``sp_valid`` would be unknown in test capture.
     - moderate
     - Stated: a fix may stitch the flop into the nearest chain of its clock
       with metal alone, a synchronous reset takes a gate on D, and an
       asynchronous clear cannot be built from spares.
     - Not run: a test-coverage run with a used spare flop.
   * - P10
     - A metal-only repair has only the spare buffers (two a full group): 48
       in the tile against B0's 138 buffers, and B1's own buffers would take
       45 of the top's.
     - moderate
     - Stated as a limit of metal-only revisions: a repair that needs more
       is made in the base layers. Cover groups add one buffer each at the
       top.
     - The spare check's counts.
   * - P11
     - The metal-only rules name no equivalence reference, say nothing of
       metal fill, and leave the tile's views out.
     - minor
     - Stated in Metal-only revisions: the patched RTL's synthesis with
       ``scan_en`` low and unused spares left out, no metal fill in this
       flow, the tile's views written again and the top timed against them.
     - Not run: no metal-only revision was needed.

Checked and found sound
=======================

The reviewers also worked the following through at six columns, the plan's
count, and found no fault:

* the swap and shadow-weight load in every PE(r, c), down to P = 1
* the one-cycle delay that aligns each column pair at its accumulator bank
* the three-cycle accumulator loop against reuse of an entry every four
  cycles
* the 18-bit column sum and the 28-bit accumulator at K = 4,096
* the tile latency of 12 cycles, or 14 with a product register and a
  registered bank read, against the budget of 16
* the spine's longest reach, about 525 um over its four stages
* the macros' sizes, pins and timing, compared with the kit
* the row of nine macros, 129 um of the tile's 145 um
* the cluster outline of 616 x 308 um with a 138 um strip
* the tracks for the stream wires in the 12 um channel
* the estimated stage timing at the slow corner
* the scan chain lengths, about 440 flops in a tile chain and 7,500 in a
  cluster chain
* the parity code, which catches a word of all zeros and one of all ones

The review of the spare-cell plan found these sound: the group's 21 spares
and two tie cells with 52 inputs, 26 a tie; the counts and shares of the
first layouts; B1's 367 added cells; the stand-ins (AO32 as AO22 or a 2:1
mux, AND3 as AND2, OA211 and AO21 from the listed kinds); that the kit has no
multiplexer and its flops only an inverted output; the room left in a bin; an
unused group's ties, open outputs and equivalence; and that the tied-off
spare flop leaves the clock tree as it was.

At eight columns the following figures changed. They come from the
specification and the placement runs, and were not worked through again in
a review.

.. list-table::
   :header-rows: 1

   * - figure
     - six columns (plan)
     - eight columns
   * - macro row
     - nine macros, 129 um of a 145 um tile
     - twelve macros in a 156 um core, with channels of about 4.6 um
   * - tile latency
     - 12 cycles, or 14 with a product register and a registered bank
       read, against 16
     - 16 against 16, asserted in ``mxu_tile``
   * - cluster outline
     - 616 x 308 um with a 138 um strip
     - 669.06 x 334.53 um with a strip of about 147 um, as placed
   * - scan chains
     - about 440 flops in a tile chain and 7,500 in a cluster chain
     - 547 in a chain of the placed tile, and about 10,000 in a cluster
       chain (an estimate, because the top's own flops are not stitched
       yet)

The spine's reach grows with the wider outline and has not been worked out
again at eight columns.
