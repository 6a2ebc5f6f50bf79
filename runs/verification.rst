Verification status
===================

The cluster testbench checks every output beat against a reference written
from the specification. Its eleven runs took about 20 s in Verilator and
17 s in the four-state simulator at commit f9866ef. With the packet run there are twelve, which
took 13.0 s of simulation in Verilator in the sign-off run
``build/signoff/packet`` and 35 s in the four-state simulator with compilation. With the
cut cases and sweeps added since, the twelve runs took 26.5 s of simulation in Verilator
(sign-off run ``build/signoff/cases_bench``, 12 of 12 passed) and 22 s in the four-state
simulator with compilation (``make bench-simulator``). The tile is tested
where it stands, as eight instances in the cluster's bench, and at its own
ports by the tile testbench below.

Weight packets with the wrong number of sets
--------------------------------------------

``+test=packet`` queues five layers with all their streams ahead. The second
gets a 280-set packet for S = 200 and three output tiles, and the fourth a
20-set packet for S = 30. Every layer is checked beat by beat, the short one
against slots 20 to 29 as the middle layer left them, and WGT_LENGTH is read
after the long packet's layer and at the end. The run passed in Verilator
(sign-off run ``build/signoff/packet``, 12 of 12 runs) and in the four-state simulator (12 of 12,
35 s for all runs), and on the RTL before the change it failed in output tile 2
of the long packet's layer. ``make packet-bad-input`` shows it failing on a
sequencer that frees a resident layer's slots. Coverage of the top went from
99.33% of lines and 98.38% of branches to 99.78% and 98.95%, and the fence
credit lines listed below are gone with the credit.

Drain interlock
---------------

Revision B1's RTL patch carries a check of the rule in the specification
(Drain and the drain interlock). The assertion ``next_tile_after_drain`` in
the top counts the drain commands that have reached the tiles' ``sp_drain``
pins and whose last word the arbiter has not yet taken, and fails when any
tile's ``sp_valid`` is high while the count is above zero. A tile reads or
writes an accumulator bank for output tile t+1 only for a vector of that
output tile (the read-add-write of its entry) or for its drain, which follows
its own last vector. So no bank of output tile t+1 is touched before output
tile t's last word has been taken. The count sits between ``translate_off``
and ``translate_on``, and synthesis reads none of it. The assertion is part of
``eco/b1/rtl.patch`` and stands alone in ``eco/b1/interlock_check.patch``,
which applies to release 1.0.

The stall run now ends with a sweep. Each output tile but the last of two
layers (P = 2, S = 2 with 25 output tiles, and P = 1, S = 1 with 9) meets a
60-cycle ``out_tready`` stall that starts with 1 to 12 (1 to 8) of its beats
left, the first layer's starts once on the beat and once two cycles later.
Every beat is checked. Between them the starts hold the arbiter at each of
the eight tiles of the last position.

.. list-table::
   :header-rows: 1

   * - run (four-state simulator, 12 bench runs)
     - release 1.0
     - release 1.0 with the assertion
     - B1
   * - ``tools/bench_simulator.sh``, ``make interlock-release``, ``make b1-bench``
     - 12 passed
     - 12 passed
     - 12 passed
   * - ``make interlock-bad-input`` (``drain_done`` at tile 7's second word)
     -
     - fails at 16,934.5 ns
     -

The same bench passed in Verilator on release 1.0 (sign-off run
``build/signoff/interlock_bench``, 12 of 12, 18.4 s of simulation).

Release 1.0 does not fail the assertion, and no ``out_tready`` pattern can
make it fail. While ``out_tready`` is low the requantizer and the packer fill
up to 12 words (one waiting beat, three pairs and five stages), and a beat is
one tile's four words of a position, so the arbiter can only be held between
two tiles' words. The proof ``drain_stop`` (``make formal-mutants``) shows
that the arbiter's word counter is 0 whenever ``drain_ready`` is low, and it
fails when a second holder can also stop the arbiter. Held before tile 7 of
the last position, tile 7's slice holds its words 0 and 1, and words 2 and 3
are still in the tile's drain, so release 1.0's ``drain_done`` has not risen.
Once the arbiter moves on it takes the four words in four cycles. A probe copy
(``build/interlock/probe``, not committed) printed every output tile of the
twelve runs. The arbiter took the last word in the cycle in which release
1.0's ``drain_done`` was high, and the next output tile's first vector reached
the tiles 5 cycles later. The probe never saw ``drain_ready`` low
with the word counter off 0. On the bad input, whose ``drain_done`` rises as
tile 7's word 1 enters its slice (about 30 cycles early when nothing stalls),
the assertion fails in the stall run's first part, and the bench's own check
at the pins fails only at cycle 60,642.

A first form of B1's patch also moved ``drain_done`` to the arbiter's take
of tile 7's last word. It passed every run as well, and cost one cycle an
output tile, since its ``drain_done`` came one cycle after release 1.0's.
Because no run and no input tells release 1.0 from the documented rule, B1
keeps release 1.0's ``drain_done``, and its patch holds only the assertion
here. The figures of that first form, against release 1.0:

.. list-table::
   :header-rows: 1

   * - figure (four-state simulator)
     - release 1.0
     - first form of B1
     - specification
   * - ``+test=workload`` latency
     - 35 cycles
     - 35 cycles
     - at most 35
   * - ``+test=workload`` compute-window rate
     - 256.00
     - 256.00
     - 256
   * - ``+test=workload`` layer rate (P 32, S 64, T 4)
     - 169.37 over 12,382 cycles
     - 169.33 over 12,385 cycles
     - at least 168.74
   * - ``+test=stall``, ``out_tready`` one cycle in three
     - 28.13 over 4,659 cycles
     - 28.13 over 4,659 cycles
     - at least 28.02
   * - ``+test=stall``, gap after a long stall
     - 4 cycles
     - 4 cycles
     - at most 4

Sets cut short
--------------

The packet run ends with ten cut cases. Each case queues a leading layer
(S = 16), a layer whose packet ends ``wgt_tlast`` early, and a following
layer (S = 16, P = 4, two output tiles) whose packet comes with a gap of 1 to
10 cycles before every beat, so that its sequencer waits on each landing.
Most cut layers are cut after a few beats of their last set. They are
resident (S = 12, two output tiles, slot 11 read as the leading layer left
it where no beat came) or streamed (S = 257, one output tile, slot 0 read as
its own set 0 left it). In the extra case the cut set is a 13th set of a
resident layer with S = 12, which lands while output tile 1 still runs, well
before the fence. In the late extra case the layer has one output tile, and
the 13th set pauses for 200 cycles after its first two beats, so the fence
opens while the packet is still arriving. In the dictionary case the packet
ends on dictionary beat 69 and carries no set, and the layer (S = 12, two
output tiles) reads the leading layer's slots 0 to 11 through the entries
that the cut left. Every output beat is checked. STATUS is read after the
cut layer, where WGT_FORMAT must be set and WGT_LENGTH set unless the cut set
is an extra one that landed before the fence, then cleared, and read again
after the following layer, where both must be clear (Snowfall-MXU
specification, Sets cut short).

The main testbench cuts after 1 and 3 beats (resident), 2 beats (streamed),
3 beats into an extra set, 3 beats into a late extra set and 70 beats into
the dictionary, which release 1.0 passes. With them the packet run takes
73,009 cycles. The late extra set and the dictionary cut add 6,310 and 6,355
cycles of that. Before them it took 60,634 cycles, 2.2 s in Verilator (sign-off run
``build/signoff/cut_main_bench``, 12 of 12 runs passed, 17.3 s for all runs). Cuts of four beats or more fail on
release 1.0, so they are kept in ``eco/b1/tb_cut.patch`` for revision B1's
testbench: the packet run adds cuts after 4, 9 and 30 beats (resident), 30
(streamed), 30 into an extra set and 30 into a late extra set, and a series
of 24 one-set packets cut after 1 to 3 beats, which takes it to 127,174
cycles (6,250 of them for the late extra set). ``+test=cut`` and
``+test=cut_series`` run one case alone, ``+test=cut`` with ``+streamed``,
``+extra``, ``+late`` or ``+dictionary``. ``make
b1-cut-bench`` runs the patched packet run on the B1 copy, and ``make
cut-bad-input`` shows the release RTL failing the 30-beat cut, the late
extra set cut after 30 beats and the series.

All runs below are in the four-state simulator, ``+test=cut +seed=14`` with
``+cut``, ``+streamed``, ``+extra``, ``+late`` and ``+dictionary``, on the
release RTL and on the B1 copy, each with the patched testbench.

.. list-table::
   :header-rows: 1

   * - cut
     - release 1.0
     - B1 copy
   * - 1, 2, 3 beats, resident; 2 beats, streamed
     - pass
     - pass
   * - 4 beats, resident
     - fail: following layer, output tile 0, beat 3 of position 0,
       channel 31 is 13 and should be 19, cycle 7469, 4 wrong beats
     - pass
   * - 9 beats, resident
     - fail: following layer, output tile 0, beat 0, channel 7 is 1 and
       should be -3, cycle 7435
     - pass
   * - 28, 30, 31 beats, resident
     - fail: following layer, output tile 0, beat 0, cycles 7338, 7339, 7303
     - pass
   * - 4 beats, streamed
     - fail: following layer, output tile 0, beat 3, channel 31 is 21 and
       should be 64, cycle 14763
     - pass
   * - 30 beats, streamed
     - fail: following layer, output tile 0, beat 0, cycle 14623
     - pass
   * - 3 beats into an extra set
     - pass, WGT_LENGTH clear
     - pass
   * - 10 and 30 beats into an extra set
     - fail: following layer, output tile 0, beat 0, cycles 7473 and 7329
     - pass
   * - 3 beats into a late extra set
     - pass, WGT_LENGTH set
     - pass
   * - 4 beats into a late extra set
     - fail: following layer, output tile 0, beat 2, channel 23 is 0 and
       should be -2, cycle 7285, 14 wrong beats, all in column 7
     - pass
   * - 30 beats into a late extra set
     - fail: following layer, output tile 0, beat 0, cycle 7164
     - pass
   * - every cut of 1 to 128 beats into the dictionary
     - pass
     - pass
   * - series of 24 cuts of 1 to 3 beats (``+test=cut_series +seed=20``)
     - fail: ``a_sets_bound`` of tiles 0 and 1 at cycle 6801, then WGT_LENGTH
       set after the following layer (cycle 10286), every beat right; 23
       cuts pass
     - pass
   * - patched packet run (``+test=packet +seed=12``)
     - fail in the 4-beat case, layer 38, output tile 0, beat 2, channel 23
       is -7 and should be 3, cycle 122470
     - pass

In Verilator the main packet run with the late extra set and the dictionary
cut passed on release 1.0 in 3.4 s (sign-off run ``build/signoff/dict_bench``,
design and bench only, 12 of 12 runs, 19.5 s for all runs), and the patched
packet run passed on the B1 copy in 6.3 s (``build/signoff/dict_bench_b1``). The release RTL
with the patched testbench has not run in Verilator since these cases were
added. Before them it failed there on the same beat as in the four-state
simulator, and the 30-beat cut and the series failed too.

Cuts that leave no word behind, and cuts with more than one output tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four more cases close the packet run, after the dictionary cut. Each one has
the leading and following layers of the others.

* The header case sends a packet of one beat, a header with DICT and
  ``wgt_tlast``. Its layer (S = 12, two output tiles) reads the leading
  layer's slots 0 to 11 through the leading layer's whole dictionary.
* In the dropped case the 13th set of a one-tile layer with S = 12 pauses
  for 200 cycles before its first beat and is cut after 30 beats. The set
  begins after the fence has opened, so the router drops it. To see that
  slot 12 was not written, the following packet stops after 12 of its 16
  sets, and its layer reads slots 12 to 15 as the leading layer left them.
  WGT_LENGTH is then expected set after the following layer too.
* The two-tile streamed case cuts a layer with S = 257 and two output tiles
  after 2 beats of stream set 513. The bench now keeps a copy of a set for
  each output tile where the two differ (``copy_word`` in the bench's
  package), and sends each stream set from the copy of the output tile that
  reads it. Output tile 0 reads set 256 whole from slot 0, and output tile
  1 reads slot 1, where stream set 257 is left wherever the cut did not
  reach.
* The streamed-following case repeats the dictionary cut after 70 beats and
  follows it with a streamed layer (S = 257, P = 2, one output tile), whose
  packet comes without gaps, because its sequencer waits on every landing
  anyway.

B1's patch adds the two-tile streamed cut after 30 beats. ``+test=cut`` now
takes ``+header``, ``+dropped``, ``+following=1`` (a streamed following
layer) and ``+streamed=N`` (N output tiles). All runs are in the four-state
simulator, and the cycles are each case's share of the packet run.

.. list-table::
   :header-rows: 1

   * - case
     - cycles
     - release 1.0
     - B1 copy
   * - ``wgt_tlast`` on a header with DICT
     - 6,180
     - pass, WGT_FORMAT and WGT_LENGTH set
     - pass
   * - extra set cut after 30 beats, begun after the fence
     - 5,555
     - pass, WGT_FORMAT and WGT_LENGTH set, slot 12 as the leading layer
       left it
     - pass
   * - streamed, two output tiles, cut after 2 beats
     - 21,855
     - pass
     - pass
   * - streamed, two output tiles, cut after 30 beats (B1's patch,
       ``+test=cut +seed=14 +cut=30 +streamed=2`` alone on release 1.0)
     - 22,035
     - fail: following layer, output tile 0, beat 0, channel 2 is 8 and
       should be 7, cycle 22818
     - pass
   * - dictionary cut after 70 beats, then a streamed layer
     - 10,100
     - pass
     - pass

The two runs that changed, before and after these cases and the sweeps of
Same-cycle collisions. Verilator's figures are the simulation times of the
sign-off runs ``build/signoff/cases_bench`` (release 1.0) and
``build/signoff/cases_bench_b1`` (the B1 copy, 12 of 12 passed, 28.3 s for
all runs), and the four-state simulator's include compilation with two
threads.

.. list-table::
   :header-rows: 1

   * - run
     - cycles before
     - release 1.0: cycles, Verilator, four-state
     - B1: cycles, Verilator, four-state
   * - ``+test=packet +seed=12``
     - 73,009 (B1 127,174)
     - 116,699, 5.4 s, 3.6 s
     - 192,634, 8.7 s, 3.4 s
   * - ``+test=sequence +seed=5 +collide``
     - 36,957
     - 52,312, 1.7 s, 1.6 s
     - 55,372, 2.3 s, 2.3 s

The watchdog of 150,000 cycles that every run but three had would have
stopped B1's packet run. The packet run now has its own budget of 400,000
cycles, about twice B1's run, with the reason beside it in the bench.

Each case passes on release 1.0, so each has a copy of release 1.0 broken for
it, on which the case runs alone through B1's ``+test=cut``:

.. list-table::
   :header-rows: 1

   * - target
     - broken copy
     - first failure
   * - ``make header-cut-bad-input``
     - router whose ``wgt_tlast`` on a header leaves the parser in the
       dictionary part
     - following layer, position 0, beat 0, cycle 7351
   * - ``make dropped-cut-bad-input``
     - router that drops no set after the fence
     - following layer, position 0, beat 0, cycle 6554
   * - ``make streamed-cut-bad-input``
     - sequencer that reads slot 0 after a streamed layer's last set, so
       output tile 1 starts at slot 0
     - cut layer, output tile 1, beat 0, cycle 18848
   * - ``make dict-stream-bad-input``
     - router whose header leaves the dictionary group where the cut left it
     - following streamed layer, beat 0, cycle 11401

The model tests ``test_last_on_header_with_dictionary``,
``test_extra_cut_set_after_the_fence``,
``test_cut_set_of_a_streamed_layer_with_two_tiles`` and
``test_streamed_packet_after_a_cut_dictionary`` give the same outcomes, and
``parse_packet`` takes the beat at which the fence opens for the second
(237 tests passed).

A sweep of every cut from 1 to 31 beats, resident and streamed, gave the same
split: release 1.0 failed every cut of four beats or more and passed 1 to 3,
and the B1 copy passed all 62. The 4-beat cut also failed on release 1.0 with
eight other seeds, resident and streamed, and the B1 copy passed those seeds
with 4- and 30-beat cuts.

The split follows from the landed-word count. Beat b of a set carries
column b div 4 for tile pair b mod 4, so a cut after n beats leaves
ceil((n - j) / 4) words in the count of pair j. A set is reported once every
tile has counted all of its words. When every tile holds a word or more from
the cut (n of 4 or more), every later set is reported as many columns early
as the fewest words that any tile holds, and a reload then reads the last
columns before they are written. Under four
beats, tiles 6 and 7 hold nothing, and their column 7 word is the last of
every set in the stream, so the report waits for them. The model test
``test_carried_count_reports_early_after_four_beats`` shows the same split
over all 31 cuts. The words left in tiles 0 and 1 still add up, and 24 short
cuts put those tiles three sets ahead, which overflows their two-bit set
count. The B1 copy clears the count at each header, which ends both.

The new checks were seen to fail on bad inputs, each a copy of one file run
with the main packet run: a router that never raises WGT_FORMAT and a
sequencer that never raises WGT_LENGTH for a short packet fail the check
after each cut layer, a router that raises WGT_FORMAT on every ``wgt_tlast``
fails the check after each following layer, a sequencer that raises
WGT_LENGTH at every fence fails the extra case's check, and a bench that
expects the cut set whole fails on the cut layer's first beat.

The late extra set and the dictionary cut pass on release 1.0, so each has a
router copy of its own (``make late-cut-bad-input`` and
``dict-cut-bad-input``). A router whose WGT_LENGTH misses a packet that is
still open at the pins, and counts only one in its input buffer or landing,
fails the late case's STATUS check (``STATUS 00130010 after layer 19:
WGT_FORMAT 1 and WGT_LENGTH 0, expected 1 and 1``, cycle 62114). A router
whose header leaves the dictionary group where the cut left it writes the
following packet's entries to the wrong groups and ends its dictionary part
after 64 beats, and the run fails on the following layer's first beat
(layer 23, cycle 71913). A bench that expects the cut layer to use the whole
new dictionary fails on that layer's first beat (cycle 67843). Of the cut
layer's 1,024 results, 636 differ between the mixed entries and the leading
layer's, so its check does depend on the mix.

Mutant check
------------

The last mutants runs (``signoff run ... --only mutants -j 2``, folders
``build/signoff/mut_cluster`` and ``build/signoff/mut_tile``) drew the
survivors below. Earlier survivors that a port can show (18, 22 and 32 at the
cluster) already have better tests. Each survivor now has a test that kills
it or a proof that no legal input at the ports shows it. The proofs of mutant
90 rest on the start rule, which six further proofs now show (see Mutant 90).

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - handled by
   * - cluster 5
     - ``mxu_tile_control.sv:59``, the reset of tile 7's registered
       ``sp_valid`` lost, so it takes the pin during reset
     - proof ``tile_control_valid_reset`` (mutant)
   * - cluster 13
     - ``mxu_apb_slave.sv:76``, bit 2 of the wait counter inverted at the
       register's output
     - proof ``apb_wait_count`` (mutant)
   * - cluster 90
     - ``mxu_requantizer.sv:48``, ``!stage_valid[i]`` stuck at 0 in a
       stage's ready, so an empty stage waits for the stage after it
     - proofs ``requantizer_stage2`` (mutant) and ``drain_beat`` (rule),
       under the start rule, which the ``start_rule_*`` proofs show (see
       Mutant 90)
   * - cluster 106, 108, 109
     - ``mxu_tile_control.sv:139``, stage 7 (tile 7, and tile 3 through an
       inverted reset term) or stage 3 (tile 7) of the first-set delay line
       without its reset
     - proof ``tile_control_line_first`` (stage7, stage3)
   * - tile 15
     - ``mxu_clock_gate.sv:10``, the dictionary gate of column 3 clocked by
       the inverted clock
     - tile testbench, dictionary writes against a reload
   * - tile 27
     - ``mxu_tile_drain.sv:139``, bit 30 of a drain word inverted when it
       leaves the queue
     - tile testbench, every drain word compared in full

Tile testbench
~~~~~~~~~~~~~~

``tb/mxu_tile_tb.sv`` drives one tile at its own ports and is an extra bench
of the tile's sign-off configuration (``+seed=1`` and ``+seed=2``). It writes
trim-coded weights (+1, -1, 0), runs one-set layers of 16 positions and
drains them with ``dr_ready`` low in about half the cycles, so words pass
through the drain's queue. Every drain word is compared in all 64 bits,
because the interface gives each half as the column's sum sign-extended from
28 bits, and the top reads only bits 27 to 0 of each half. That kills
tile 27.

For tile 15 the bench then rewrites dictionary group 0 of column 3 at seven
offsets from a preload, while column 3 looks up entries 0 to 3. The interface
says that a lookup in the write's cycle sees the old entry. The bench takes
the write's edge as the one before its credit is seen, and the lookup's as
5 edges after the tile samples ``sp_reload``: the reload reaches column 3
three edges later, the bank is read on the next edge and the decoded group
is taken on the one after. It expects the new entries only when the write's
edge comes first. Offset 3 puts both on one
edge. Note that these two latencies are read from the tile's pipeline
description and RTL, not stated as numbers in the interface.

``make tile-bench`` runs it in the four-state simulator, and ``make
tile-bench-bad-input`` shows it failing on a drain with bit 30 inverted and on
a decoder whose dictionary gate runs on the inverted clock.

Proofs
~~~~~~

``make formal-mutants`` runs the proofs under ``formal/`` with SymbiYosys and
``abc pdr``. It is not part of CI. Each proof puts the original module and a
mutated copy side by side on the same inputs, resets both in the first cycle,
starts every register at zero as the mutants check does, and asserts that
they agree in every cycle; ``drain_beat`` instead checks one rule on the
original design alone. A proof passes only when the solver reports PASS,
and each has a 600 s limit. The tile control mutants are written by one
substitution on a renamed copy of the RTL, and the recipe stops if the
substitution no longer matches.

.. list-table::
   :header-rows: 1

   * - proof
     - scope and what must agree
     - result
   * - ``apb_wait_count``
     - ``mxu_apb_slave``: every output
     - proved in about 1 s
   * - ``tile_control_line_first``
     - ``mxu_tile_control`` and its four accumulator banks: every control
       output read by the rest of the tile, and each register file's read
       enable, read address, write enable and write address, and the first
       flag of every write
     - stage 3 and stage 7 proved, a few seconds each
   * - ``tile_control_valid_reset``
     - as above, with the rule below on the inputs
     - proved
   * - ``requantizer_stage2``
     - ``mxu_requantizer`` with its lanes and packer: every stage's valid,
       last and load bits, ``drain_ready``, ``out_tvalid``, ``out_tlast`` and
       ``tile_out_done``, with the beat rule below on the inputs
     - proved in about 1 s
   * - ``drain_beat``
     - the eight tiles' ``mxu_tile_drain`` and ``mxu_drain_arbiter``: the
       beat rule holds at the arbiter's output, given the start rule below
     - proved in about 3 min

The register files are replaced by a model with free read data in each copy.
Their write data is therefore compared through its one other operand, the
first flag, which decides whether the read data is added. The column sums are
shared inputs of both copies.

The valid mutant needs one input rule: every tile reset lasts at least two
cycles, and ``sp_valid`` is low from its second cycle on. This holds in the
cluster because the spine's registers reset synchronously from a
synchronizer of the same pin and the specification asks for 20 cycles of
reset. Without the rule the stale valid reaches the delay line and the
proof fails.

``make formal-mutants-bad-input`` shows each proof failing with a
counterexample on a real fault: the wait counter's bit 2 stuck at 0, the
delay line's first stage inverted, and the valid mutant without the input
rule. The line-first inversion also fails under the input rule, so the rule
does not hide a fault. The requantizer's proof fails without the beat rule
(a gap inside a beat shows the mutant in 13 cycles), and ``drain_beat``
fails when a tile's drain may start again before its last drain has handed
over every word.

Mutant 90
~~~~~~~~~

Mutant 90 (cluster) survives the mutants check and is covered by two proofs
that rest on the start rule, which is proved in five parts below. An earlier version of this record
read the mutant as a change to every stage's ready; it is not. The mutants
run's own netlist (``build/signoff/mut_stall/mutants/mutated.v``) applies it
to stage 2 alone, so that stage 2's ready becomes stage 3's. The two designs
then differ only in a cycle where stage 3 holds a word that cannot move
(stage 4 full and the packer refusing), stage 2 is empty and stage 1 holds a
word: the RTL moves that word into stage 2 and the mutant keeps it in
stage 1.

The packer refuses only while it holds a waiting beat and three pairs of the
next, so a stalled stage 4 holds a beat's fourth pair and a stalled stage 3
the next beat's first pair. Stage 2 is then empty only if that beat's second
word came later than its first. Two proofs follow that argument:

* ``requantizer_stage2`` takes as given the beat rule: ``drain_valid`` stays
  high until its word is taken, and after a word that is not the fourth of
  its beat (counting the words taken since reset), ``drain_valid`` is high
  in the next cycle. Under that rule the original and the mutant agree in
  every cycle.
* ``drain_beat`` proves that the eight tile drains and the arbiter keep the
  beat rule at ``drain_valid``. It takes as given the start rule: a tile's
  drain starts only while it is idle, that is, with no read active and every
  word of its last drain handed to the arbiter's slice. The drains' position
  counters are cut to free values, which only decide when a drain ends (after
  a position's fourth word), so the proof covers every layer size. Both sides
  share one reset; in the cluster the tiles' and the top's resets come from
  synchronizers of the same pin, which assert together and release after
  the drains are idle.

The start rule is proved in five parts (``make formal-start-rule``), each on
release 1.0 and on the B1 copy. The rule is the strong form that
``drain_beat`` takes: at a start the drain has no read active and no word
left (the RTL's own ``start_when_idle`` assertion checks the first only).

.. list-table::
   :header-rows: 1

   * - proof
     - scope and assumptions
     - shows
     - engine, time
   * - ``start_rule_sequencer``
     - ``mxu_sequencer``, every input free
     - a drain command leaves only after ``drain_done`` of the one before,
       with the position count of the cycle before
     - PDR, under 1 s
   * - ``start_rule_delay``
     - ``mxu_spine`` and eight ``mxu_tile_control``, one reset
     - each command reaches every tile's drain exactly 16 cycles later,
       with its count
     - PDR, under 1 s
   * - ``start_rule_drains``
     - eight ``mxu_tile_drain`` and ``mxu_drain_arbiter``, any
       ``drain_ready``; commands under the first proof's rule, the count held
       during a drain
     - every tile's drain is idle at each start, and ``drain_done`` comes
       only for a started drain
     - k-induction with a written invariant, about 15 s
   * - ``start_rule_drains`` (output tasks)
     - as above with ``mxu_requantizer`` giving ``drain_ready``
     - the above, and ``tile_out_done`` only after its drain's
       ``drain_done``
     - k-induction, about 15 s
   * - ``start_rule_launch``
     - ``mxu_sequencer`` and ``mxu_registers``; ``tile_out_done`` under the
       output tasks' rule
     - the position count changes only with no output tile outstanding
     - k-induction, about 2 s
   * - ``start_rule_reset``
     - ``mxu_reset_control``, synchronizers from random states
     - once the pin has been low, both tile rows and the core leave reset in
       the same cycle
     - PDR, under 1 s

The parts compose as follows. The reset proof gives the one reset that the
others use. The delay proof turns each command into a start at every tile 16
cycles later, so the drains proof may drive all eight drains from one delayed
command. Its assumptions are what the sequencer and launch proofs show, and
the launch proof's assumption is what the output tasks show. That circle is
sound, because each guarantee is made of register outputs and so depends only
on earlier cycles. The data paths are tied to zero, since the drains' and the
requantizer's control never read them, and the register block's clock gates
stand open in the launch proof, because they drive only the scale registers.
Not covered: anything before the first reset, reset pulses shorter than a
cycle, and the tools themselves. The drains invariant is written by hand and
every term of it is asserted, so an error in it can only fail the proof, but
a change to the drain, the arbiter or the requantizer's handshake will likely
need it edited. ``make formal-start-rule-bad-input`` shows every part failing
on a one-line mutant of each RTL (an interlock never armed, a drain tapped a
stage early, ``drain_done`` counted at tile 6, every tile's last word taken as
the last, a launch while busy, and the tile rows' synchronizers without
``test_mode``). With ``drain_done`` at tile 6 and the rule alone, a drain
starts at step 65 while tile 7 still holds words.

Before these proofs, a copy of the tile drain that prints any start while the
drain is busy (``build/m90``, not committed) printed none in the twelve bench
runs in the four-state simulator, and a copy of the requantizer that prints
the one cycle where the mutant differs printed none either.

The bench's stall run also checks a figure that the specification gives
since this change (Throughput): after a long stall at the end of an output
tile, the next output tile's first beat leaves at most 4 cycles after the
stalled tile's last beat. On the RTL the gap is 4 cycles, in Verilator
(sign-off run ``build/signoff/bench_stall``, 12 of 12 runs passed) and in the
four-state simulator. A sweep of the same check in a copy of the bench
(``build/m90``, not committed) covered P of 1, 2, 4 and 8, S of 1, 2 and 5,
one or two beats left when ``out_tready`` fell, and stalls of 150 and 600
cycles: 48 cases, each meeting the specification's condition. The gap was 2
cycles with one beat left and 4 with two, never more. The check fails on a requantizer whose every stage
waits for the one after it: there the gap is 8 cycles (``BENCH FAIL ... long
stall: output tile 1's first beat 8 cycles after output tile 0's last, more
than 4``). Mutant 90 gives 4 cycles there too, as the proofs say it must. The
mutants run after the change (``signoff run signoff/mxu_cluster.toml --only
mutants -j 4``, folder ``build/signoff/mut_stall``) left the same survivors as
the release-1.0 run: 5, 13, 90, 107, 109 and 110, the last three being 106,
108 and 109 of ``mut_cluster`` under the release draw's numbers.

The earlier probe of this record ran the every-stage version by mistake. Its
table (output tile 1 four cycles later after a 300-cycle stall) describes
that version, not mutant 90.

Result
~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - run
     - all mutants caught
     - control mutants caught
   * - cluster
     - ``mut_cluster``, and ``mut_cluster_after`` with the same result
     - 28 of 30
     - 16 of 20
   * - cluster, with the long-stall check
     - ``mut_stall``
     - 28 of 30
     - 16 of 20
   * - tile, before the tile testbench
     - ``mut_tile``
     - 28 of 30
     - 20 of 20
   * - tile, with the tile testbench
     - ``mut_tile_after``
     - 30 of 30
     - 20 of 20

The cluster's figures count the proved mutants 5, 13, 106, 108 and 109 (and
90, under its rule) as survivors, because the mutants check only takes its own proofs, which did
not finish on the whole cluster. At the tile, the check notes that the
design's own bench alone catches 93.3% of all mutants and 100% of the control
mutants, and only that binds at a release, where an extra bench does not
count. Tile 15 and 27 are therefore caught only by an extra bench.

Same-cycle collisions
---------------------

The sequence run ends with nine sweeps that put an APB access and an event in
one core cycle (``+test=sequence +seed=5 +collide``). An access can start only
on an ``apb_clk`` edge, five core cycles apart, so we hold the event back at
the pins instead (a layer's last output beat, a weight packet or an
activation vector) and release it one core cycle later at each attempt, with
the access started from the same ``apb_clk`` edge. Each sweep first runs every
delay with a STATUS read in place of the access. The read tells whether the
event had taken effect before the access's cycle (Snowfall-MXU interface,
Access timing), and the first delay at which it had not puts the event in the
access's own cycle. The access under test then runs at every delay and its
outcome is checked against the rule for its side of that cycle (Snowfall-MXU
interface, Requests that meet). Each attempt's offset is measured at the
pins, from the ``apb_clk`` edge that ends the setup phase to the event's
transfer, and must step by one cycle a delay and match the calibration's. A
window without the meeting cycle and an attempt on each side of it fails the
run. The bench names no signal inside the top.

.. list-table::
   :header-rows: 1

   * - sweep
     - event held at the pins
     - offsets (meeting)
     - release 1.0, and B1 unless noted
   * - START against a layer's end
     - the layer's last output beat
     - -2 to 4 (1)
     - START taken at every offset, the next layer's beats right
   * - START against a layer's end, with another layer pending
     - the layer's last output beat
     - -4 to 4 (1)
     - START refused at -1 to 4, where the calibration read finds PENDING
       high, and taken at -4 to -2, the pending and the new layer's beats
       right
   * - SCALE write against a launch
     - the last beat of the layer before
     - -4 to 2 (-1)
     - old value at -4 to -1, new from 0, staging holds the new value
   * - REQUANT write against a launch
     - the last beat of the layer before
     - -4 to 2 (-1)
     - as SCALE
   * - SHAPE write against a launch (P from 1 to 2)
     - the last beat of the layer before
     - -4 to 2 (-1)
     - as SCALE
   * - TILES write against a launch (T from 1 to 2)
     - the last beat of the layer before
     - -4 to 2 (-1)
     - as SCALE
   * - CLEAR against WGT_FORMAT
     - a header with a reserved bit
     - -2 to 4 (1)
     - flag clear at -2 to 0, set from 1
   * - CLEAR against ACT_FRAMING
     - a vector without ``act_tlast``
     - -2 to 4 (1)
     - flag clear at -2 to 0, set from 1
   * - CLEAR against PARITY (B1's bench patch only)
     - the last beat of a set whose preload reads a bad byte
     - -15 to -9 (-12)
     - release 1.0 fails: PARITY clear at -12, -11 and -10, set only from
       -9. B1 passes: set from -12
   * - CLEAR against WGT_LENGTH
     - the last beat of a one-set packet for a layer of two sets
     - -11 to -5 (-8)
     - flag clear at -11 to -9, set from -8

The first five sweeps added about 16,000 cycles to the sequence run (36,957
cycles, 1.1 s in the four-state simulator and 1.5 s in Verilator). With the
four new ones it takes 52,312 cycles, 1.7 s in Verilator (sign-off run
``build/signoff/cases_bench``), and 55,372 cycles on the B1 copy with the
parity sweep. Every sweep passes on release 1.0 and on B1 in the four-state
simulator. They have not been run on a netlist. ``make collide-bad-input``
shows each sweep failing on a broken register file:

.. list-table::
   :header-rows: 1

   * - broken register file
     - first failure
   * - CLEAR wins over a new error
     - WGT_FORMAT clear at offset 1
   * - a launch takes a REQUANT or SCALE write of its own cycle
     - the next layer's first beat wrong at offset -1
   * - a START lost in the cycle after a layer's end
     - 8 beats missing at offset 0
   * - a START taken while another is pending, in the cycle after a layer's
       end
     - ``START at offset 0 from layer 74's end taken, with PENDING high in
       calibration`` (cycle 28392)
   * - a launch takes a SHAPE or TILES write of its own cycle
     - ``act_tready high with no started layer waiting for vectors`` at
       offset -1 (cycles 37472 and 40664)
   * - CLEAR wins over WGT_LENGTH
     - ``WGT_LENGTH clear after a CLEAR with the error in the same cycle
       (offset -8)`` (cycle 51287)

The WGT_LENGTH sweep holds the last beat of a packet that carries one set
for a layer of two. Once that set has landed and the layer waits for set 1,
the sequencer finds the packet short and raises the error, so the held beat
times it. The layer reads set 1 from the slot that a two-set layer run just
before the sweep left. The sweep therefore meets the sequencer's length
error. The router's own, raised when a fence opens on a packet that is still
arriving, is not placed on a chosen cycle by the bench. The proof
``error_flags`` (``make formal-error-flags``, outside CI) covers CLEAR
against WGT_LENGTH in the register block as well. With

the bus, the error inputs and the layer strobes free, an error raised in any
cycle reads as set in STATUS from the next cycle on, and a set flag stays set
until a write to CTRL. It holds for ACT_FRAMING, WGT_FORMAT and WGT_LENGTH on
release 1.0 and on B1, and on B1 for the 64 parity flags through STATUS and
both PARITY words as well. The proof starts at the register block's error
inputs. That the router raises WGT_LENGTH in the cycle the interface gives is
not part of it. ``make formal-error-flags-bad-input`` shows it failing on a
copy where CLEAR wins over WGT_LENGTH, on a B1 copy where CLEAR wins over a
parity error, and on release 1.0 with the parity checks on, whose register
block passes the tiles' flags through and keeps no parity flag of its own.

The parity sweep fails on release 1.0, so it stays out of the main bench, as
a listed fault of A0 and B0, in B1's testbench patch ``eco/b1/tb_collide.patch``.
On release 1.0 its first wrong read is the STATUS read after the
same-cycle attempt (``BENCH FAIL [cycle 39037] PARITY clear after a CLEAR with
the error in the same cycle (offset -12)``). The CLEAR is registered once in
the top and again in each tile's control before it reaches the column
decoders' flags, while STATUS shows a copy of those flags registered once
more in the top. A parity error raised in the CLEAR's own cycle or in the two
cycles after it is therefore cleared, where the interface keeps the flag set.
B1 keeps the flags in the register block, which takes CLEAR in its own cycle,
and holds the tiles' clear high (design review, A4). The whole B1 bench, with
the parity sweep in its sequence run, passed in the four-state simulator on
the B1 copy of commit 0d6b668 (``make b1-bench``, 12 of 12 runs).

``+test=wrap`` runs 65,537 one-vector layers back to back. LAYERS_DONE read
FFFF after 65,535 of them, 0000 after 65,536 and 0001 after 65,537, on
release 1.0 and B1. ``make bench-wrap`` runs it alone, and ``make
bench-wrap-bad-input`` shows it failing on a counter that stops at FFFF. It
has not run on a netlist.

The wrap does not fit into a run of the sign-off bench. A layer of one
position, one set and one output tile is the shortest legal layer, and it
takes 70 cycles from launch to launch: four set slots, the drain of 32 words
and the pipeline latency (the specification's layer-level cost gives
4 + 32 + 35 = 71 at most). The wrap needs 65,536 such layers, so no run can
hold it in fewer than about 4.59 million cycles. Measured on release 1.0:

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - Verilator, sign-off's build
     - four-state simulator
   * - ``+test=wrap +seed=14``
     - 4,590,227
     - 104.2 s (one thread)
     - 34.6 s with compilation, four threads (``make bench-wrap``)
   * - the twelve sign-off runs together
     - 662,322
     - 26.5 s
     - 22 s with compilation, two threads a run

The sign-off bench wants all twelve runs under 40 s together, and the wrap
alone takes 2.6 times that in Verilator. Added to the shortest run, it would
have the 13.5 s that the twelve runs leave, and Verilator would have to run
7.7 times faster a cycle than here (22.7 us a cycle for the wrap, 38 to 55 us
for the other runs). In the four-state simulator the wrap alone takes nearly
the whole 40 s. So it stays outside sign-off.

Known weaknesses
----------------

* Cluster mutant 90 survives the mutants check. Its proofs, and the proofs
  of the start rule under them (see Mutant 90), run outside CI and do not
  change the mutants check's figures. ``drain_beat`` takes 220 to 240 s of
  its 600 s limit.
* Tile mutants 15 and 27 are caught only by the tile testbench, which does
  not count at a release. The proofs of cluster mutants 5, 13, 106, 108 and
  109 run outside CI and do not change the mutants check's figures.
* The gapped streamed layers throttle their own weight source, so their
  rates are printed and not held to the bound; only the two gap-free ones
  are held to 95% of it. That 95% check has not been seen to fail.
* The RTL's assertions are written with ``disable iff`` on the reset. From a
  random start they can fire before any reset has acted unless the bench
  holds the reset pins low from time 0, which it now does.
* Not checked by the bench: the exact cycle in which ``act_tready`` rises
  between output tiles (only a lower bound); scan. The wrap of LAYERS_DONE is
  checked only by ``make bench-wrap``, outside sign-off, because its 4.59
  million cycles fit in no sign-off run (see Same-cycle collisions).
* On release 1.0 a CLEAR clears a parity error raised in its own core cycle
  or in the two cycles after it, against the interface (Requests that meet).
  B1 fixes it. The sweep that shows it fails on release 1.0, passes on B1 and
  lives only in B1's testbench patch (see Same-cycle collisions).
* A STATUS read in the cycle after BUSY falls shows the finished layer not yet
  counted in LAYERS_DONE (the START sweep's calibration read at offset 0). The
  interface does not say when a layer is counted.
* The tile's write-buffer assertion that a bank is never read and written
  in one cycle was seen to fail only with the buffer's block forced off.
* ``+test=packet`` sends one long and one short packet, both for resident
  layers. A streamed layer's extra sets, a short streamed packet, a packet
  with no sets at all and a short packet found while the layer waits at its
  preload are covered only by model tests. A fence that opens while an extra
  set is still landing after its ``wgt_tlast`` has been taken was not
  produced by any run.
* The packet run clears WGT_LENGTH after the long packet's layer and finds
  it set at the end, but does not tell which of the last three layers set
  it. That no correct packet raises it rests on the other eleven runs, whose
  final STATUS check expects it clear.
* ``drain_done`` fires when tile 7's port hands over its last word, while the
  specification (Drain and the drain interlock) has the next output tile
  wait until the arbiter has taken all 32 P words. The assertion of B1's
  patch passes on release 1.0 in every run, and by the proof ``drain_stop``
  no ``out_tready`` pattern can open the gap (see Drain interlock), so B1
  keeps this ``drain_done``. The proof covers the requantizer and the
  arbiter with free drain valids. That the first vector then needs 5 cycles to
  reach the tiles was measured, not proven. The interface's wording (every
  tile has drained) fits both revisions.
* A ``wgt_tlast`` inside a set on release 1.0 leaves each tile's count of
  landed words part-way, and nothing resets it at the next header (see Sets
  cut short). B1 fixes it. Cuts of four beats or more give wrong results in later layers
  with no error flag, in a last set, an extra set or an extra set still
  arriving at the fence, and 24 shorter cuts overflow the count. The tests that
  show it live only in B1's testbench patch. The main packet run keeps cuts
  of 1 to 3 beats, which release 1.0 passes only while fewer than 24 of them
  come between resets.
* The streamed cuts with two output tiles cut stream set 513 alone, the
  last. A cut in an earlier output tile's copy cannot happen, because
  ``wgt_tlast`` ends the packet. The cut dictionary before a streamed layer
  has a resident cut layer, whose packet is cut, and a streamed following
  layer. A streamed layer whose own packet is cut in its dictionary part,
  and so reads all 256 slots as they stand, was not run, because the bench
  does not know slots 16 to 255 there.
* The late extra case relies on the bench's pause of 200 cycles to put the
  fence inside the 13th set, which the pins do not show. A probe copy of the
  bench that reads the router and the sequencer saw it there
  (``+test=cut +seed=14 +cut=3 +late=1``: the set's first beat taken at cycle
  2868, the fence open at 2892 with the packet open, WGT_LENGTH raised at 2893
  and the third beat written at 3070). The bench does not read slot 12 after
  the late set, because the following layer overwrites it. The dropped case
  relies on the same pause to put the fence ahead of the 13th set's first
  beat. There the pins do show it, because the following layer reads slot 12
  and finds the leading layer's words, where a set begun before the fence
  would have been written (``make dropped-cut-bad-input``).
* Coverage misses these, which no legal stimulus reaches as far as we can
  tell: ``mxu_apb_slave.sv:127`` (the response state without
  ``apb_penable``), ``mxu_column_decoder.sv:61`` (the dictionary gate open
  only through ``scan_en``), the ``load`` arm of ``mxu_pe.sv:44`` (a reload
  one cycle before a swap) and the default of ``mxu_sequencer.sv:221``
  (``build/signoff/packet``). They are not excluded.
* The four-state simulator exits 0 on a failing bench run; the scripts rely
  on the last line ``BENCH PASS`` instead of the exit code. A failed
  assertion in the RTL makes it exit 1 but lets the bench go on to
  ``BENCH PASS``, so the cluster and tile bench runs now end at the first
  failed assertion. The netlist runs do not.
* The scan flush shifts only. Capture is not simulated, and no ATPG has run,
  so the fault coverage of the chains is unknown.
* The netlist reset check drives idle inputs only. A cut reset shows only
  where its X reaches a control output with those inputs.

Netlist checks
--------------

``make tile-scan-flush`` and ``cluster-scan-flush`` trace every chain through
the final netlist (through buffers, inverters, the ``scan_en`` gates in front
of the tiles and the tiles' own chains) and shift a random pattern through
all of them in the four-state simulator. On cluster-route-3 the four chains
hold 10,046 to 10,055 flops and 8 or 9 lockup latches each. ``make
tile-reset-x`` and ``cluster-reset-x`` start the final netlist from all X,
apply the resets for the specification's minimum length and check that no
control output (valids, readies, the APB response and the parity flags) is
unknown afterwards; ``out_tlast`` counts as data, since ``out_tvalid``
qualifies it. ``make netlist-sim-bad-input`` shows both failing on broken
netlists (an open SI pin, a tied-low scan enable, a cut reset).

The chain trace lets a scan flop whose name starts with ``spare_`` stand off
the chains and counts it, since B2's spare flops are on no chain
(specification, Spare groups). ``make b2-spares-bad-input`` renames one spare
flop of the B2 tile's netlist, and the trace then fails on it.

Spare cells and metal-only revisions
------------------------------------

Every case above was run on B1's function, and none fails there, so no
metal-only revision (C0) was made. B2's spare cells are checked on the layout
by ``make tile-b2-spares`` and ``cluster-b2-spares`` (count, mix, ties, open
outputs, FIXED status, keep-outs, room left in their bins, distance and the
50 um reach), by the ECO check against the revision before (no cell of the
start moved or resized, no net of the start rewired, every clock net's
wiring) and by ``make b2-spare-carry``, which maps B1's added cells onto the
top's spares. ``make b2-spares-bad-input`` shows the spare check failing on a
tile with one group's flop taken out and another group's inverter moved into
a macro channel (group mix, ties and keep-outs fail). No fix has been mapped
onto the spares and timed, since none was needed (design review, P3).
