==========================
Snowfall-MXU specification
==========================

Snowfall-MXU is the INT8 systolic inference cluster of an edge NPU, built in
ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C). The cluster
(``mxu_cluster``) holds eight copies of one hardened tile partition
(``mxu_tile``) and a top level that feeds them. Each tile is a 4 x 8 array of
weight-stationary multiply-accumulate units, so the cluster does 256 MACs a
cycle. Weights arrive compressed, as a trim code and a dictionary index for
each weight, and are expanded in the tile just ahead of the array. The NPU
carries four clusters, about 2 INT8 TOPS.

Ports, registers and stream formats are in the interface description
(Snowfall-MXU interface, all sections). What the NPU must provide is in the
integration notes.

Sizes
=====

The column count of a tile sets the size. The plan put it at 6 and accepts 4
to 8, and the count is chosen so that a tile comes nearest 26,000 cells. The
first synthesis of a six-column tile gave 15,282 cells, and the cells grow with
the columns (PEs, decoders, banks and accumulators), so eight columns come
nearest, at about 20,000. The RTL keeps the count as ``COLUMNS`` in
``mxu_pkg``. Rows are fixed at 4, tiles at 8. The tables below are for eight
columns.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - MACs a cycle
     - 256
     - 4 rows x 8 columns x 8 tiles, or 32 x columns
   * - output channels
     - 64
     - 8 tiles x 8 columns, channel ``8 t + c`` for tile t, column c
   * - weight banks a tile
     - 8
     - one 256 x 32 bank a column, one weight set (4 weights) a word
   * - accumulator banks a tile
     - 4
     - one 64 x 64 bank a column pair, 64 output positions
   * - SRAMs in the cluster
     - 96
     - 12 a tile
   * - column sum
     - 18 bits
     - 4 products of at most 2^14 in magnitude
   * - accumulator
     - 28 bits
     - K = 4,096 products of at most 2^14 is at most 2^26 in magnitude
   * - positions P
     - 1 to 64
     - accumulator depth
   * - weight sets S
     - 1 to 1,024
     - K = 4 S, K up to 4,096
   * - resident sets
     - 256
     - bank depth; a layer with S up to 256 (K up to 1,024) is loaded once

Cell counts
-----------

The plan sized a tile at about 26,000 cells and the top at about 15,000. The
sign-off limits lock ``cells`` at twice each figure, 52,000 for the tile and
30,000 for the top. The locked figure is a bound on the synthesized count and
not a second estimate, because synthesis settings alone move the count of the
same RTL by up to half. Sign-off's size check reads it as the planned count
and fails above one and a half times it (78,000 and 45,000). Cells that
layout adds (scan, the clock tree, repair and hold buffers) are not counted
against it.

Synthesis at eight columns corrects the estimates. We now plan with the
counts of the netlists that the last layouts were built from, none of which
includes the SRAMs or the tiles:

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - synthesized
     - locked bound
     - run
   * - ``mxu_tile``
     - 26,000
     - 19,978
     - 52,000
     - tile-route-4
   * - ``mxu_cluster``
     - 15,000
     - 19,258
     - 30,000
     - cluster-route-8

The tile comes in a fifth under its estimate, as the choice of eight columns
expected. The top comes in about 4,300 cells over. The estimate was not broken
down by unit, so the table below shows where the top's cells lie rather than
which unit outgrew its share. It comes from ``make cluster-synth-units``,
which repeats cluster-route-8's synthesis with the units kept as modules and
logic still optimized across their borders. The units add up to the flat
netlist's 19,258 cells exactly. No logic was added or removed to approach the
estimate.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - cells
     - share
     - flops
   * - registers
     - ``mxu_registers``
     - 5,750
     - 29.9%
     - 2,208
   * - requantizer lanes (two)
     - ``mxu_requant_lane``
     - 4,438
     - 23.0%
     - 360
   * - drain arbiter
     - ``mxu_drain_arbiter``
     - 2,888
     - 15.0%
     - 940
   * - weight router
     - ``mxu_weight_router``
     - 1,707
     - 8.9%
     - 615
   * - sequencer
     - ``mxu_sequencer``
     - 1,136
     - 5.9%
     - 295
   * - APB crossing
     - ``mxu_apb_crossing``
     - 764
     - 4.0%
     - 39
   * - spine
     - ``mxu_spine``
     - 696
     - 3.6%
     - 534
   * - out packer
     - ``mxu_out_packer``
     - 297
     - 1.5%
     - 117
   * - APB slave
     - ``mxu_apb_slave``
     - 250
     - 1.3%
     - 87
   * - requantizer control
     - ``mxu_requantizer``
     - 183
     - 1.0%
     - 10
   * - reset control
     - ``mxu_reset_control``
     - 27
     - 0.1%
     - 11
   * - top level, own cells
     - ``mxu_cluster``
     - 1,122
     - 5.8%
     - 0
   * - total
     -
     - 19,258
     - 100%
     - 5,216

Three units hold two thirds of the cells. The registers keep SCALE, a 16-bit
factor for each of the 64 channels, twice: the staging copy that the APB
writes and the active copy that a launch loads. That is 2,048 of the unit's
2,208 flops, with a clock gate for each channel's staging word. Each
requantizer lane multiplies a 28-bit sum by a 16-bit scale in two stages and
then rounds, shifts and clips, which takes about 2,200 cells a lane. The drain
arbiter ends each tile's drain port in its own 64-bit register slice. The
top's own cells are mostly inverters (996) on the units' outputs, for example
on ``apb_prdata``, because the kit's flops have only an inverted output.

Arithmetic
==========

For one output tile of a layer, the cluster computes, for every position p and
channel n,

.. code-block:: text

   acc[p][n] = sum over s = 0..S-1, r = 0..3 of  x[s][p][r] * w[s][r][n]

where ``x[s][p][r]`` is byte r of the activation vector of position p in
weight set s, and ``w[s][r][n]`` is the decoded weight of row r, channel n in
set s. All values are signed two's complement. The sum is exact in 28 bits.

The requantizer turns each sum into an INT8 result with the channel's scale
``m`` (16 bits, unsigned) and the layer's shift ``k`` (0 to 31):

#. ``y = acc * m``, exact (44 bits signed).
#. If k > 0, ``y`` is divided by 2^k and rounded to the nearest integer, ties
   to even. With ``q = floor(y / 2^k)`` and ``rem = y - q 2^k``, the result is
   q + 1 when rem > 2^(k-1), or when rem = 2^(k-1) and q is odd; else q.
#. With ReLU on, a negative result becomes 0.
#. The result is clipped to -128..127.

For example, acc = -37, m = 3, k = 1 gives y = -111, -55.5 rounds to -56.
acc = 5, m = 1, k = 1 gives 2.5, which rounds to 2; acc = 7 gives 3.5, which
rounds to 4.

Weight decoding
===============

A bank word holds one weight set of its column, one byte a row (byte r is bits
8r+7 to 8r). Each byte is coded as follows.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 1:0
     - trim code: 00 coded, 01 zero, 10 +1, 11 -1
   * - 5:2
     - dictionary index, used only with trim code 00
   * - 6
     - zero
   * - 7
     - parity: the byte has an odd number of ones

A coded weight is entry ``index`` of the column's 16-entry INT8 dictionary. A
byte with even parity decodes to weight 0, and sets the tile's sticky parity
flag of that column. Bit 6 is covered by parity only, so a byte with bit 6 set
and odd parity decodes normally. Both the all-zero and the all-one byte have
even parity, so an erased or unwritten word is caught.

Layer schedule
==============

A layer is cut into T output tiles of P positions each and all 64 channels.
For each output tile the sequencer walks the S weight sets. For each set it
sends the P activation vectors of that set down the spine to all tiles at
once. Every PE multiplies its row's value by its stationary weight and adds
the partial sum from above. The column sum leaves the bottom row and is added
into the accumulator entry of its position. The first set writes the entry,
later sets add to it, and after the last set every tile drains its sums to the
top, which requantizes them and sends INT8 results out.

Set slots
---------

Each set occupies ``max(P, 4)`` issue slots, and position p goes in slot p.
A slot with a position waits for its activation vector, and the slot counter
stays where it is while no vector is waiting at the sequencer (the stream's
input register and its skid entry, up to two vectors, sit between the pins
and the sequencer). Slots beyond P (when P is below 4) advance one a cycle
with no vector. So the same position is issued at least 4 cycles apart, which
keeps the accumulator's read-add-write loop (2 cycles, 3 allowed) safe,
whatever gaps the activation stream has. The swap to the set's weights
travels with the vector in slot 0.

Reloads, read-ahead and the preload wave
----------------------------------------

A PE holds an active and a shadow weight. The swap flag with the first vector
of a set makes the shadow active, one PE after another as the vector passes.
The reload of the next set follows the swap: each column's decoder reads its
bank, decodes the word and sends the group down the column one row a cycle,
right behind the swap, and each PE takes its byte into its shadow weight.

The read of set s+1 rides behind set s's swap, so set s may start only when
set s+1 has landed in every bank of every tile (counted at the bank write).
The last set of a layer reads nothing ahead. A layer starts with a preload
wave, a reload with no vector, which puts set 0 into the shadow weights. The preload waits until set 0 has landed, and occupies one set of 4 slots with
no vectors. So no vector ever meets a reset or stale
weight. Within a layer, the last set of output tile t reads ahead set 0 of
output tile t+1.

Resident and streamed layers
----------------------------

With S up to 256 the layer is *resident*: its weight stream carries the S sets
once, set s goes to slot s, and every output tile reads slots 0 to S-1.

With S above 256 the layer is *streamed*: its weight stream carries the sets
once for every output tile, T S sets in the order of use. Set number g of the
stream (counting from 0 over the whole layer, across output tiles) goes to
slot ``g mod 256``, and the sequencer reads the same slot for it. The router
writes set g only after set g-256 has been read by its reload, so the banks
act as a ring. For example, with K = 1,152 (S = 288) and two output tiles,
output tile 0 uses slots 0 to 255 and then 0 to 31 again, and output tile 1's
set 0 is stream set 288 in slot 32.

The interface description gives the stream format. The router places each
word, and the packet carries no bank address. Only a streamed layer frees a
slot after its reload. A resident layer reads every slot again in each output
tile, so its slots stay taken until the next packet's header. The words of a
set cut short by ``wgt_tlast`` are written to their slot, and the next packet
starts again at stream set 0. Without DICT the dictionaries keep the entries
of the last packet that carried them. A header with a reserved bit set is
handled as if the bit were 0.

Drain and the drain interlock
-----------------------------

After the last set, the sequencer sends a drain command down the spine right
behind the last vector, with the position count. It follows the data through
the same delay lines and reaches the drain unit as the last vector's last pair
is read, so each bank's first drain read comes after that bank's last write
has landed (bank k is first read one cycle after the command arrives plus k
cycles, and the first drain word is ready 3 cycles after it arrives). A tile
reads position 0 of banks 0 to 3, then position 1, and so on, and sends
each 64-bit word over its drain port. The drain arbiter takes four words
from tile 0, then four from tile 1 and so on to tile 7, for each position in
turn, so the results leave in position order and, within a position, in
channel order. The first vector of the next output tile waits until every
tile has drained, that is until the arbiter has taken all 32 P words and so
every bank read is done, because the bank's one read port is shared and the
next tile's first set overwrites the entries.

Fence between layers
--------------------

A layer's weight stream ends with ``wgt_tlast``. The router accepts nothing
after that beat, weights or dictionary, until the sequencer signals that the
layer's last reload of its last output tile has passed the decoders. So a
later layer never overwrites a weight or a dictionary entry that the current
layer will still read. The fence opens 16 cycles after the sequencer issues
the last reload, which covers the spine and the tile's decoder pipeline. After
a core reset the router waits for a first layer's stream with the fence open.

A layer is started by the START command (see the registers) and launched when
the previous layer has finished: its last result has left on the output
stream. At launch the staged layer registers and channel scales are copied
into the active ones, so the host can stage the next layer while one runs.
The weight stream of layer L+1 flows during the drain of layer L, so its
preload usually finds set 0 and set 1 landed.

Packets with the wrong number of sets
-------------------------------------

A packet must carry exactly S sets (resident) or T S sets (streamed). The
router does not know the layer's shape, because a packet usually arrives
before its layer is launched, so a wrong count is found at the layer's fence
or when the layer waits for a set that will not come. Either way the layer
finishes, WGT_LENGTH is set in STATUS, and the next packet belongs to the
next layer. Packets and layers therefore stay paired, and no later layer
reads a set early or computes with another layer's weights.

A packet with too many sets leaves the layer's results exact. The extra sets
are written only into slots that the layer will not read again: the slots
above S for a resident layer, and slots already read for a streamed one.
When those run out, the packet waits at the ring. Once the fence opens, the
router takes the rest of the packet up to ``wgt_tlast`` and drops every set
that begins after that point. A set already started is written whole. Extra
sets that land after the fence are not reported to the sequencer, and the
router takes the next packet only when every word of this one has landed.
This holds from revision C0 on: A0 to B2 report an extra set whose last words
land in the fence's own cycle (Revision C0).
WGT_LENGTH is set when the fence opens with the packet still arriving or
landing, or with landed sets that the layer never read.

For example, a resident layer with S = 200 and three output tiles whose
packet carries 280 sets gets sets 200 to 255 in slots 200 to 255. Set 256
then waits, because a resident layer frees no slot, and output tile 2 still
finds sets 0 to 199 in place. When the fence opens, sets 256 to 279 are
dropped.

A packet with too few sets ends, and all of its words land, while the layer
still needs sets. The sequencer then sets WGT_LENGTH and stops waiting for
landings until the end of the layer. Every missing set is read from its slot
as it stands, with whatever an earlier packet left there, so the layer's
results are not valid, but it takes all of its activation vectors and gives
all of its output beats. The fence then opens as usual. For example, if a
layer with S = 30 receives 20 sets, it reads slots 20 to 29 as the previous
packet left them.

Sets cut short
~~~~~~~~~~~~~~

A ``wgt_tlast`` inside a set ends the packet at that beat, with WGT_FORMAT
set (Snowfall-MXU interface, Weight stream). The cut set is not counted as
carried. When it is the last set that its layer reads, the packet is one set
short, and the layer behaves as above: WGT_LENGTH is set, and the cut set's
slot is read as it stands. The beats that came have written their words,
beat b to tiles 2j and 2j+1 (j = b mod 4) in column b div 4, and every other
word of the slot is still the one an earlier set left there. The layer's
results follow exactly from those words.

For example, a resident layer with S = 12 whose packet ends on beat 9 of
set 11 finds in slot 11 the new words of columns 0 and 1 in every tile and of
column 2 in tiles 0 to 3. Its other 44 words are those of the last packet
that wrote slot 11. A streamed layer with S = 257 and one output tile whose
last set is cut the same way reads slot 0, which holds set 0 of the same
packet where set 256 did not overwrite it. With two output tiles the cut set
is stream set 513, which only output tile 1 reads, from slot 1. Where the cut
did not reach, slot 1 still holds stream set 257, output tile 1's own copy of
set 0, while output tile 0 has read set 256 whole from slot 0.

A cut set after the last set that its layer reads is an extra set that is
never counted as landed. Its words are written like those of any extra set,
the layer's results are exact, and WGT_LENGTH is set only if the fence opens
while the set is still arriving or landing. For example, a layer with S = 12
and one output tile opens its fence soon after set 11 has landed. If the 13th
set pauses after two beats until the fence has opened, and its third beat
carries ``wgt_tlast``, WGT_LENGTH is set as well as WGT_FORMAT. The set began
before the fence opened, so all three beats are written to slot 12. If the
13th set's first beat comes only after the fence has opened, the router takes
every beat of the set up to ``wgt_tlast`` and drops it. Slot 12 keeps the
words it held, no count holds a word of the set, and WGT_LENGTH is set as well
as WGT_FORMAT.

A ``wgt_tlast`` in the dictionary part ends the packet there, with
WGT_FORMAT set. Each dictionary beat that came has written its four entries
in each of its two tiles (Snowfall-MXU interface, Weight stream), and every
entry that no beat reached keeps its value, from the last packet that wrote
it or 0 after a core reset. The packet carries no set, so its layer is short
of all of them: WGT_LENGTH is set, and every slot is read as it stands,
through the dictionaries as the cut left them. The layer takes all of its
activation vectors and gives all of its output beats, and its results follow
exactly from those words and entries. A later packet without DICT finds the
same entries.

For example, a packet that ends on dictionary beat 69 has written entries 0
to 7 of every column in every tile, and entries 8 to 11 of column 0 in every
tile and of column 1 in tiles 0 to 3. Its layer, with S = 12, reads slots 0
to 11 as the packet before it left them.

A ``wgt_tlast`` on the header ends the packet before any dictionary beat,
even with DICT set. WGT_FORMAT is set, every entry keeps its value, and the
layer is short of all of its sets, as after a cut in the dictionary part.

The router counts each tile's landed words from zero again at every header,
so a cut set leaves nothing behind in the count, and it never counts a
dictionary word as a landed word. The parser also starts again at every
header, so a DICT in the next packet writes its entries from beat 0 on. Later
packets and their layers, resident or streamed, are not affected: each set is
reported landed only once all of its words have been written, their results
are exact, and they raise no error flag.

Throughput
==========

The compute window of an output tile is its S max(P, 4) set slots, counted
from its first vector.
In it the array takes one vector a cycle whenever P is 4 or more and the
weights have landed, which is 256 MACs a cycle:

.. code-block:: text

   compute-window rate = 256 P / max(P, 4)       MACs a cycle

So P of 1, 2 and 3 give 64, 128 and 192. An output tile costs the compute
window, the drain of 32 P words through the two requantizer lanes at one word
a cycle, and the pipeline latency L. L runs from the handshake of the output
tile's last vector at the pins to its first output beat, for an output tile
of one set. It is at most 35 cycles at eight columns: 4 in the spine, 16 in
the tile, and 15 to start the drain and pass the first words through the
drain slice, the requantizer's five stages and the output packer:

.. code-block:: text

   layer-level rate = 256 S P / (S max(P, 4) + 32 P + L)     MACs a cycle

and longer while ``out_tready`` is low. The output packer holds one beat
waiting for ``out_tready`` while it assembles the next, so with
``out_tready`` high in one cycle of every three a layer still reaches the
layer-level rate. The drain adds 32 P cycles to every
output tile, because it never overlaps the next output tile's compute. At S of
32 and P of 4 or more it takes as long as the compute window. A streamed layer
carries 64 words a set at two words a beat, 32 beats a set, so it keeps full
rate only when P is 32 or more: its rate is bounded by
``256 P / max(P, 32)``. For example, K = 4,096 at P = 8 runs at about 64 MACs a
cycle.

The requantizer's five stages are elastic: an empty stage takes the word
before it even while ``out_tready`` is low, and the packer holds one waiting
beat and three pairs of the next. So a long stall at the end of an output
tile adds no gap of its own. Say ``out_tready`` falls while at most two beats
of output tile t are left, and stays low until at least L cycles after output
tile t+1's last vector was taken. Then, with ``out_tready`` high from there on,
tile t+1's first beat leaves at most 4 cycles after tile t's last beat, the
spacing of beats within a drain.

Pipeline and latencies
======================

The spine is a register tree of exactly 4 stages from the cluster's input pins
to every tile's ``sp_`` pins: the stream's input register, the sequencer's
issue register and two fan-out stages. Every tile sees each vector and its
sideband in the same cycle.

In the tile, PE(r, c) takes the vector at cycle t + 2 + r + c when the
tile's input register took it at t. The extra entry stage gives the banks a
cycle to read ahead, so every PE loads its shadow weight one cycle after its
swap. A PE registers its product and then its sum. The
even column of each pair is delayed one cycle so the pair reaches its bank
together. The bank reads the entry, adds both sums and writes the result straight
from the adder in the next cycle, 2 cycles from read to write. From the tile's
input pins to the accumulator write of the last column is 16 cycles at eight
columns (14 at six), exactly the budget, counting the edge that samples the
pins and the edge that writes. The RTL states its own count as ``TILE_LATENCY`` in ``mxu_pkg`` and
asserts it.

The column decoder reads the bank, checks parity, decodes the trim code and
looks up the dictionary in one cycle into the group register at the head of
the column. PE(r, c) loads its shadow weight from the group one cycle after
its swap.

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - period
     - what it clocks
   * - ``core_clk``
     - func
     - 1.0 ns
     - everything but the APB slave
   * - ``apb_clk``
     - func
     - 5.0 ns
     - the APB slave; asynchronous to ``core_clk``
   * - both
     - shift
     - 10 ns
     - scan shift, both driven in phase by the tester

The APB slave passes each access to ``core_clk`` by a four-phase request and
acknowledge through two-stage synchronizers, with holding registers that have
no reset and read data captured on the APB side. ``core_clk`` must run at no
less than a third of ``apb_clk``'s frequency.

Resets
======

``core_rst_n`` and ``apb_rst_n`` are asserted asynchronously and released through a two-stage synchronizer in their own domain. Every other flop that holds
control or architectural state resets synchronously. Pure data registers
(pipeline and slice data, weights, sums, the crossing's holding registers)
have no reset, because a valid, request or acknowledge that does reset always
qualifies them. The tiles get the core reset from two more synchronizers of
``core_rst_n`` in the top, one for each tile row, so they enter reset with the
pin.
Each handshake output is gated by its reset pin directly, so no port accepts
a transfer from the moment the pin falls. Every clock gate is forced on during
reset, so every flop sees the reset. With ``test_mode`` high the synchronized
resets follow the reset pins.

Each reset must be held low for at least 20 ``core_clk`` cycles and 4
``apb_clk`` cycles, which is 20 ns at the nominal clocks. That covers the
synchronizers, the tiles' synchronous resets, and the other domain's view of the
reset, which the APB crossing needs.

Core reset alone
----------------

While ``core_clk``'s logic is in reset, ``act_tready``, ``wgt_tready`` and
``out_tvalid`` are low. All core state is cleared: the layer in progress, the
registers (to their reset values), the dictionaries (to 0), the parity flags
and the router's stream position. The weight banks keep their contents, which
the next layer's stream overwrites before any reload reads them. A layer must
be started again, and both streams must restart at a packet boundary.
``wgt_tready`` rises at most 8 ``core_clk`` cycles after the pin rises, once
the tiles have left reset. ``act_tready`` stays low until a layer runs.

After ``apb_rst_n`` rises, the APB side takes no access for 4 ``apb_clk``
cycles, and an access counts from the cycle in which it is taken. An access
that the APB side takes during core reset, or one under way when the reset is
asserted, completes with ``apb_pslverr`` high, read data 0 and no effect,
unless the core had already acknowledged it. An access whose acknowledge
reached the APB side before the reset did (a window of about one
``core_clk`` cycle and two ``apb_clk`` cycles after the pin falls) completes
normally, with the value from before the reset. The APB side counts the core
as in reset from the pin's fall until it has seen the synchronized release,
up to 3 ``core_clk`` cycles plus 2 ``apb_clk`` cycles after the pin rises,
and an access that it takes in that time also gets an error.

APB reset alone
---------------

While ``apb_clk``'s logic is in reset, ``apb_pready`` is low and the core side
sees no request. The registers are in the core domain and keep their values.
An access cut short by the reset may or may not have taken effect in the core,
and the host must take it as lost. Reads have no side effects.

After ``apb_rst_n`` rises, the APB side takes no access for 4 ``apb_clk``
cycles, and an access counts from the cycle in which it is taken. It also
waits until the core has dropped its acknowledge of any cut access before it
passes a new one, so an access in the first cycle after the reset completes
normally, within 8 ``apb_clk`` cycles.

Modes and test
==============

The modes are ``func`` and ``shift``. Every flop but the reset synchronizers'
is a scan flop with a synchronous reset. The tile has 8 chains and the cluster
4. Cluster chain j runs from ``scan_in[j]`` through the top's own segment j,
then tile 0's chains 2j and 2j+1, then tile 1's, and so on to tile 7's chain
2j+1 and ``scan_out[j]``, with a lockup latch wherever it passes from one clock
or partition to the next. Each chain's entry into a tile is gated by
``scan_en``, so a tile's scan inputs are 0 in functional mode, and the layout
puts the top's own segment and the lockup latches ahead of those gates. The
lockup latches are transparent while ``core_clk`` is low (``apb_clk`` for the
one where chain 0 passes from the APB flops to the core's). Clock gates are
ICG cells with their test enable on ``scan_en``.

Floorplan
=========

The tile is a rectangle of about 1.7:1 on M1 to M6, and the outline is set
from the first synthesis. Its target is 52% utilization (standard cells and
macros over the core, measured on the routed tile), with the outline's band of
51% to 53%. The routed tile measures 50.6% in A0 and B0, which misses the band,
and 51.1% in B2 with its spares. The outline is frozen since A0. Its twelve macros
stand flush with the north edge in one row in column order (weight banks 0
and 1, accumulator bank 0, weight banks 2 and 3, accumulator bank 1, and so
on), each with a channel on its pin side. The eight-column synthesis gives
about 3,100 um2 of cells with scan and 3,745 um2 of SRAMs, and with some 15%
for the tree, repair and hold buffers that is 52% of a 156.06 x 91.80 um core
(158.22 x 93.96 um die). The twelve macros take 100 um of the core's width,
which leaves each a channel of about 4.6 um rather than the plan's 6 um. The
decoders sit under their banks and PE column c under weight bank c. Row 0 is
at the north, so weight groups enter at the top of each column, and sums leave
at the south end and turn back to their accumulator bank's pins. The port
edge is the south edge, and its pins follow the spine's bit order from west to
east (``sp_`` with the activation bits from 0 up, then ``wb_``, then ``dr_``).
Clock, reset, scan and ``ctl_`` pins are on the west edge in its southern
third, next to the port edge. The spine registers and row skew sit at the west
end of the port edge, the drain along its east part.

The cluster is a rectangle of 2:1 (669.06 x 334.53 um as placed) on M1 to M7, with
M8 and M9 for power. The tiles stand in two rows of four with plain channels
of at most 12 um, and the bottom row is mirrored about the x axis, so every
tile's port edge faces a central horizontal strip of about 147 um. The strip
holds the spine, router, drain arbiter, requantizer, sequencer and APB logic.
APB, clock, reset and scan pins are on the west edge. The stream pins are at
the middle of the south edge, and reach the strip through the channel between
bottom tiles 5 and 6 (the second and third of the south row). That channel
alone has rows, 24 of them from 36 um above the south edge, next to the
first row of VSS bumps, which hold the stream ports' first buffers. Over the
96 um from the pins to the strip the port's driver could not keep B0's 100 ps
transition otherwise. The rest of the channel stays clear
for the wires and for tile 6's control pins.

Power and IR drop
-----------------

The tile has M1 and M2 rails, M5 and M6 straps and its supply pins on M6; the
top joins them on M7 and has its own grid on M8 and M9, whose straps are sized
for about 3 W/mm2. The package feeds the
cluster at bumps on a 50 um grid for each rail, the two rails offset by half a
pitch, each bump's 16 um pad the feed area on M9. The 2% static drop is split
0.4% to the tile and 1.6% to the top, because the two drops add. For IR drop a
weight bank takes 2.5 mW and an accumulator bank 3 mW. At the top each tile
draws its power over the vias where the top's M7 straps meet its M6 pins, and
the tile's own drop is judged at its level.

Timing budgets
==============

A cycle is 1,000 ps less 30 ps of setup uncertainty and 5% on-chip variation,
which leaves about 920 ps of logic and wire. The slowest stages are the PE
multiply and add (split by the product register), the bank read through
decode into the group register (218 ps clock to output, derated 10% to
240 ps, leaves about 680 ps), and the accumulator read and add (the same
240 ps and a 28-bit add).

Hold uncertainty is 5 ps in A0 and 10 ps in B0. The systolic and spine shifts
carry no logic and need hold buffers first. The SRAMs' inputs have 50 ps of
hold.

Signals use RVT, LVT and SLVT cells (about 65% RVT at both levels), with SLVT
at most 32% of the cells at each level, and flops and the clock tree in LVT. Transitions are at most 150 ps
(100 ps in B0) and 100 ps on clock nets in both. Each spine stage spans at most
about 200 um.

Clock trees
===========

The SRAMs' clock pins hang on the register tree and are clocked a little
early, as far as their input setup allows. An early SRAM clock shortens the
hold that their inputs need (at 40 ps early, an input must be stable for 15 ps
after the launch edge, against 55 ps at equal latency) and lengthens the read
paths. A late clock would do the opposite: at 40 ps late the inputs need 95 ps,
about five hold buffers each on some 620 inputs a tile, and the frozen tree
could not be mended in B0.

Delay cells may serve as hold buffers. The SRAM inputs' hold and scan take
their share of the 8% hold-buffer area before B0 starts.

The tile's timing views are written from the routed tile, one corner a
session, from an SDC without ``set_driving_cell``, because the driving cell
would count into every arc and hide about 23 ps of hold at the top. The top's
tree starts at the west clock pin, runs along the strip to the eight tile clock
pins and the top's registers, and is balanced against the latency in those
views. In shift mode the tester drives ``apb_clk`` and ``core_clk`` in phase,
so a chain of buffers at the ``apb_clk`` pin delays the small APB tree to the
core tree's mean arrival, and paths between the two domains meet hold in that
mode. Flat timing across both levels checks the boundary paths before the top
is routed.

Revision B0
===========

A0 closes at 5 ps hold uncertainty and 150 ps maximum transition. B0 takes
10 ps and 100 ps as a scripted ECO on each routed database, tile and top, with
the clock tree, macros, pins and tile placement frozen. The ECO may add,
resize or Vt-swap cells, touching at most 5% of the instances at each level,
and hold buffers stay at most 8% of the cell area. Setup keeps zero WNS and
TNS at SS, and B0 is proved equivalent to A0's netlist.

The top's zero-logic boundary paths (spine, weight writes, drain) and long
strip nets need the most B0 changes, more than 5% of the top's instances if A0
is closed right at its limits. So A0's flow carries a 12 ps hold margin,
chosen so that a dry run of the B0 script on the A0 databases stays inside
both budgets. Both levels' constraints set 150 ps with no tighter repair
target, since that dry run found none needed. A0 still signs off at its own
limits.

Revision B1
===========

B1 fixes two faults of A0 and B0 that tests found (design review, A2 and
A4). The first is in the weight router. A set cut short by ``wgt_tlast`` leaves the weight router's count of landed words
for each tile part-way through a set, and A0 and B0 kept that count into the
next packet, so its sets could be reported landed before all of their words
were written. In B1 the router clears every tile's count of landed words and
of landed sets when it takes a packet's header. Every word of the earlier
packet has landed by then, because the router takes the next packet only
after its fence opens and its words have all landed (Fence between layers),
so the clear never loses a landing.

The counts live in the top, so the fix is made there and the tile stays as B0
has it, with its layout, views and sign-off. Completing a cut-short set in the
router, with words that the host never sent, would also have kept the counts
whole, but it needs a beat generator in the parser and writes words that
nobody asked for. The clear costs a gate for each of the 40 count registers.

The second is in the parity flags. CLEAR reaches the tiles' sticky flags two
cycles after the registers, through the top's register and the tile's own
input register, so in A0 and B0 it also cleared a parity error raised in its
own cycle or the two after (Access timing in the interface description). In B1
the 64 flag registers of the register block, which were a plain copy of the
tiles' flags, hold the flags and take CLEAR in its own cycle, with a new error
in that cycle winning. The top holds ``ctl_parity_clear`` high after reset, so
each tile's flag shows an error for one cycle and the top keeps it. The tile
is unchanged, since it clears and sets its flags in one cycle already, and no
register is added, which would have changed the clock tree.

B1 is made as a functional ECO of the routed B0 top. The changed registers'
input cones are taken from the synthesis of the patched RTL and built into
the B0 database, the cones they replace are removed, and B0's repair, route
and checks follow. The clock tree, the macros and tiles, the pins and the
outline are frozen against B0. The ECO may touch at most 5% of the top's
instances against B0. Setup keeps zero WNS and TNS at SS in both modes, hold
is met at B0's 10 ps of uncertainty, data and clock transitions stay at most
100 ps, hold buffers stay at most 8% of the cell area, and every clock net's
wiring stays as B0 has it. B1 is proved equivalent to the synthesis of the
patched RTL.

Late changes and spare cells
============================

Once a revision's base layers are ordered, a fix may change only the metal and
via layers. It can then only rewire cells that are already placed, so each
level carries spare cells from revision B2 on. A later fix is mapped onto
placed spares near the logic that it changes, and onto cells that the fix
leaves unused.

Spare groups
------------

Spares stand in groups. The mix comes from the functions that our own ECOs
used. B0's repair of the tile added 69 buffers and 69 hold buffers and resized
47 cells, 42 of them inverters. B1 added 367 cells to the top: 119 inverters,
66 AO32, 45 buffers, 45 AND2 and AND3, 21 NAND2, 14 full adders, 13 OR2, 11
NOR2, 15 AOI211 and OA211, and 18 others. ASAP7 has no multiplexer, so the
group's mux is an AO32, which is a 2:1 mux when one input of its three-input
product is joined to another, and also serves B1's AO32 cells as they are.

A gate with inputs joined, or left on its group's tie net, serves as a
smaller one, and a fix may use that:

- an AND3 as an AND2 or a buffer, and an AO32 with its B inputs low as an AND3
- an AOI21 or OAI21 with A1 and A2 joined as a NOR2 or NAND2
- a NAND2 or NOR2 with both inputs joined as an inverter
- an AND3 with inverted inputs as a NOR2, and a NAND2 with inverted inputs as
  an OR2

===========  =========  ======  ===================================  =======
Kind         Cell       Full    Serves                               Drive
===========  =========  ======  ===================================  =======
inv          INVx2      6       inverters, second stage of OR, AO21  79 um
mux          AO32x2     4       2:1 mux, AO22, AO32, AND3            76 um
buf          BUFx2      2       buffers, hold buffers, repeaters     80 um
and3         AND3x2     2       AND2, AND3, buffers; two for AND4    76 um
nor2         NOR2x2     2       NOR2, OR2 with an inverter           77 um
nand2        NAND2x2    1       NAND2, inverters                     72 um
aoi21        AOI21x1    1       AOI21, NOR2                          35 um
oai21        OAI21x1    1       OAI21, NAND2                         34 um
xor2         XOR2x2     1       XOR2, XNOR2 with an inverter         78 um
flop         SDFHx2     1       a register                           67 um
tie          TIELOx1    2       ties every input of the group low
===========  =========  ======  ===================================  =======

A full group holds the counts above, 21 spares and two tie cells. A cover
group holds one spare of each kind and one tie cell. Every spare is LVT, as
the flops are, and each kind is the strongest that the kit has up to x2, so
that it drives the reach below. Drive is the wire that a spare drives at SS
within 90 ps of transition, into the platform's signal capacitance
(0.173 fF/um) and one 1 fF pin, read from its Liberty (``make tile-b2-spares``
prints it). It leaves out the wire's resistance. AOI21 and OAI21 come no
stronger than x1, so on a wire longer than their drive they take a BUFx2.

Every name starts with ``spare_``: ``spare_<group>_<kind>_<n>`` for the
spares and ``spare_<group>_tie_<n>`` for the tie cells, with full groups named
``g<n>`` and cover groups ``c<n>``. Each tie cell drives at most 30 inputs,
none more than 10 um away. A full group's 52 inputs are split over its two
tie cells, and a cover group's 26 go to its one. Outputs are left open. Every
spare is placed FIXED, and the ECO session sets ``dont_touch`` on the spares
and their tie nets, which a later ECO session must set again, since a DEF
does not keep it.

The spare flop has its clock, data, scan input and scan enable tied low, and
it is on no scan chain. The clock tree is frozen in every revision after B0,
and a spare flop put on a clock net now would change that tree in B2 itself.
A fix that uses a spare flop connects its clock pin to the nearest leaf net of
its clock, lists the flop under the frozen clock tree's exceptions and checks
the skew at sign-off. It may stitch the flop into the nearest chain of the
same clock with metal alone, by cutting the chain net between two neighbours,
joining SI to one and QN to the other and SE to ``scan_en``. SDFHx2 has no
reset pin and only an inverted output, so a register with a synchronous reset
takes a gate on D, and one with an asynchronous clear (a reset synchronizer's)
cannot be built from the spares.

Counts and placement
--------------------

=====  ==========  ======  =========  ==================  =============
Level  Groups      Spares  Tie cells  Share of the level  Touched in B2
=====  ==========  ======  =========  ==================  =============
tile   24 full     504     48         2.13% of 23,639     2.34%
top    62 full,    1,402   134        4.43% of 31,656     4.85%
       10 cover
=====  ==========  ======  =========  ==================  =============

Each level holds at least 2% of its logic cells as spares. The tile takes
that share. The top takes the share that carries B1's patch (next section)
and still stays under the 5% of instances that an ECO may touch. Touched
counts logic instances added, removed, resized, swapped or moved, as for B0
and B1. Fill and decap cells are not logic. They give way where the spares
stand and are laid again around them, and the ECO check reports how many
changed (5,361 of the top's 318,607 on b2-eco-4) without a bound.

The full groups are spread by a weighted k-means over the level's logic
cells, with each cell of the control logic counted twelve times: the column
decoders, tile control, accumulator pairs, drain and write buffer in the tile,
and the weight router, registers, sequencer, drain arbiter and requantizer at
the top. A cell that synthesis renamed takes the module of most named cells in
its 10 um bin. Each group takes a 10 um bin of its own, which must lie wholly
outside the keep-outs and be at most 70% full before the spares go in. Cover
groups then go, one at a time, into the free bin that brings the most cells
within 45 um of a group, until every logic cell outside the keep-outs is.

The keep-outs leave the room that the specification's known risks need:

- In the tile, the macro channels and a 3 um band under each macro, where the
  SRAM paths' hold buffers stand.
- At the top, everything outside the central strip, and a 5 um band along the
  tiles' pin edges, where the channel repeaters and the hold buffers of the
  boundary paths (spine, weight writes, drain) stand.

The systolic shifts' hold buffers need room next to their flops in the PE
array, so a bin with spares must keep at least a quarter of its sites free
after them (at most 75% full).

The ECO legalizes the spares with every other cell locked, and its route
holds every routed net as it is. A spare whose M2 shapes touch a wire or a via
to M2, or whose signal pin on M1 has less than one M2 pitch left free of the
wires over it, is moved on by up to 8 um and legalized again until it is clear
(113 spares in the tile and 237 at the top on b2-eco-4).

Every logic cell outside the keep-outs has a spare of each kind within
50 um, the reach, on which the carry map below rests. The largest distance
from any logic cell, keep-outs included, is held to a looser limit:

=====  ========================  =============================  =======
Level  Outside the keep-outs     Any logic cell (b2-eco-4)      Limit
=====  ========================  =============================  =======
tile   43.8 um, half within      66.5 (mux) to 72.1 um (flop),  80 um
       7.5 to 8.9 um by kind     beside the last weight bank
top    45.7 um, half within      71.8 (inv) to 75.2 um (XOR2),  90 um
       6.5 to 7.9 um by kind     in the stream channel
=====  ========================  =============================  =======

Of the tile's 23,639 logic cells 3,846 are in the macro channels and bands,
and of the top's 31,656 cells 9,762 are in the channels and pin-edge bands. A
fix there reaches a spare beyond 50 um and takes a BUFx2 on the way, or is
made in the base layers.

Carrying B1's patch
-------------------

``make b2-spare-carry`` maps every cell that B1 added onto B2's spares, as a
metal-only B1 would have needed it. A cell first takes a cell of its own
function that B1 freed (B1 removed 186 cells of old cones, whose sites are
free in B1 and six of which spares now take, so those six are not counted).
The rest become spare kinds, each function by its first choice, and each kind
is matched as a whole to the spares within 50 um (a largest matching, in which
the stand-ins above may take a kind's place). A cell left short tries its
other choices on what is still free, and a spare beyond its own drive takes a
BUFx2. Each cell counts in the region of the nearest named cell, and stands
where B1's ECO placed it. On b2-eco-4 every cell is carried:

====================  =====  ============  ===========  ======
Region                Cells  Freed reused  Spares used  Unmet
====================  =====  ============  ===========  ======
``u_registers``       183    7             183          0
``u_weight_router``   150    77            109          0
``u_apb_crossing``    22     5             18           0
``u_apb_slave``       8      0             8            0
``u_requantizer``     3      1             2            0
``u_spine``           1      0             1            0
====================  =====  ============  ===========  ======

The farthest spare used is 49.9 um from the cell it stands for. The map takes
B1's cells as synthesis made them from the full library, one by one, not a
synthesis onto the spare kinds, which picks other functions (design review,
P3). It counts freed cells at the drive of their spare kind, and it counts
cells, not timing. A metal-only revision's own sign-off must show that its
rewired paths meet timing.

Revision B2
===========

B2 adds the spare groups as an ECO on the routed databases, the B0 tile and
the B1 top, and changes no function. The tile becomes ``mxu_tile_b2`` and the
top ``mxu_cluster_b2`` with B2's tile views. Spares go into free sites, the
fill and decap cells give way only in the gaps that the spares take, and no
other cell moves. The clock tree, macros, pins, pin order, outline, the
placement of every existing cell and the wiring of every existing net are
frozen against the revision before (B0 for the tile, B1 for the top).
Sign-off's equivalence proves B2's tile equal to B0's netlist and B2's top
equal to the synthesis of B1's patched RTL.

B2 keeps B0's constraints and targets: at most 5% of each level's instances
touched, spares and tie cells counted as added; zero setup WNS and TNS at SS
in both modes; hold at 10 ps of uncertainty; 100 ps on data and clock pins;
hold buffers at most 8% of cell area; and the tile's static IR drop within its
0.4% share. B2 changes no existing net, so its repair runs with no margin and
only mends a limit that the spares would break.

Metal-only revisions
====================

A revision after B2 that fixes a fault once the base layers are ordered
changes metal and via layers only. Its RTL and testbench changes are patches
applied after B1's, and its cells are mapped onto placed spares and onto cells
that the fix leaves unused. No cell is added, removed, resized, swapped or
moved, fillers and decap cells included, and its sign-off configuration
freezes the base layers, ports, pins, pin order, outline and clock tree
against B2. A spare flop that joins a clock net is listed under the clock
tree's exceptions, with its reason. B2's targets hold, and the revision's
record gives the spares used against the plan's count.

- A cell that the fix leaves unused keeps its input nets where they stay
  driven. An input whose driver the fix takes away goes to the nearest spare
  tie net that has room.
- Equivalence is proved against the synthesis of the patched RTL, with
  ``scan_en`` held low and unused spares left out of the comparison.
- The flow lays no metal fill, so a metal-only change leaves none to redo.
- A fix in the tile writes the tile's views again, one corner a session, and
  the top is timed against them, since its clock tree was balanced against
  the latencies of the views before.
- A late hold or transition repair has only the spare buffers: two in each
  full group and one in each cover group. A repair that needs more is made in
  the base layers.

Revision C0
===========

C0 fixes a fault that A0, B0, B1 and B2 all carry, in the weight router's
report of landed sets. When a packet with extra sets is still arriving or
landing at its layer's fence, the router hides the landings of those sets from
the sequencer, and the sequencer restarts its count of landed sets in the
cycle in which the fence opens (Packets with the wrong number of sets). Up to
B2 the router hid a landing only from the cycle after the fence opened. An
extra set whose last words landed in the fence's own cycle was therefore
reported after the restart and counted for the next layer. That layer's
preload then read slot 0 before its set 0 had landed, every later set started
one landing early, and its results were wrong.

In C0 the router hides every landing from the fence's own cycle on, whenever
the packet is still arriving or landing then. A landing always finds the
packet busy, so the new next state of the register that reports a landing is
the old one AND NOT ``fence_open``.

The fault and the fix are in the top, so C0 changes the top alone and keeps
B2's tile with its layout, views and sign-off. C0 is a metal-only ECO of the
routed B2 top. The spare AND3 nearest the landing register (2.6 um away) takes
the old next state and, on two inputs, the buffered copy of the fence
register's QN, which is ``!fence_open``, since the registers keep their
polarity and have QN alone. Its output drives the register's D pin. One of
the top's 1,402 spares is used, and two instances and four nets change. No
cell is added, removed, resized or moved, fill and decap included, and every
other net keeps its wiring. B2's targets hold, and C0 is proved equivalent to
the synthesis of the patched RTL.
