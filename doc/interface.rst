==========================
Snowfall-MXU interface
==========================

The cluster has three AXI4-Stream ports (activations in, weights in, results
out), an APB4 slave for its registers, and clock, reset and scan pins. Every
stream is clocked by ``core_clk``, the APB slave by ``apb_clk``. Data and
arithmetic are defined in the Snowfall-MXU specification (Arithmetic, Weight
decoding).

Cluster ports
=============

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - core clock, 1.0 GHz
   * - ``apb_clk``
     - in
     - 1
     - APB clock, 200 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``apb_rst_n``
     - in
     - 1
     - APB reset, active low, asynchronous assertion
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - APB4 control
   * - ``apb_paddr``
     - in
     - 12
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_pstrb``
     - in
     - 4
     - byte strobes, honoured on every writable byte
   * - ``apb_pprot``
     - in
     - 3
     - ignored
   * - ``apb_prdata``
     - out
     - 32
     - read data, 0 on an error
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - APB4 response
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable (also the clock gates' test enable) and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains
   * - ``act_tdata``
     - in
     - 32
     - activation vector, byte r for PE row r
   * - ``act_tvalid``, ``act_tready``
     - in, out
     - 1
     - handshake
   * - ``act_tlast``
     - in
     - 1
     - last vector of an output tile
   * - ``wgt_tdata``
     - in
     - 64
     - weight stream beat
   * - ``wgt_tvalid``, ``wgt_tready``
     - in, out
     - 1
     - handshake
   * - ``wgt_tlast``
     - in
     - 1
     - last beat of a layer's weight stream
   * - ``out_tdata``
     - out
     - 64
     - eight INT8 results, byte i in bits 8i+7 to 8i
   * - ``out_tvalid``, ``out_tready``
     - out, in
     - 1
     - handshake
   * - ``out_tlast``
     - out
     - 1
     - last beat of an output tile

A transfer happens in a cycle where valid and ready are both high. The
cluster's ``tready`` outputs depend on its state and on the core reset pin,
never on the same cycle's ``tvalid``. ``out_tvalid`` never waits for
``out_tready``, and once high it stays high with stable data and ``out_tlast``
until the transfer, unless ``core_rst_n`` falls, which drops it at once.

Activation stream
-----------------

For each output tile, for each weight set s = 0..S-1, the host sends the P
vectors of positions 0..P-1 in order: S P vectors an output tile, T S P a
layer. ``act_tlast`` marks the last vector of each output tile. A vector with
``act_tlast`` in the wrong place, or a missing one, sets ``ACT_FRAMING`` in
STATUS and changes nothing else. The cluster takes vectors only while a layer
is running and its weights have landed.

``act_tready`` is low from the cycle after an output tile's last vector (its
S P-th) is taken until the first cycle in which the next output tile's first
vector can be issued, that is, once every tile has drained the previous output
tile, or for a layer's first output tile once the preload has been issued and
set 1 has landed (set 0 in a one-set layer). So the first vector of an output
tile is issued in the cycle after its handshake, and within an output tile the
stream still takes one vector a cycle when P is 4 or more.

Weight stream
-------------

A layer's weight stream is one packet, ended by ``wgt_tlast`` on its last
beat. Beat 0 is a header. Bit 0 of the header (``DICT``) says that 128
dictionary beats follow; the other bits are reserved and must be 0. Then come
the weight sets, 32 beats each: S sets for a resident layer (S up to 256),
T S sets in the order of use for a streamed layer (see the specification,
Resident and streamed layers).

Each beat carries two 32-bit words for two different tiles of one tile pair
j (tiles 2j and 2j+1): the low word goes to tile 2j and the high word to tile
2j+1.

.. list-table::
   :header-rows: 1

   * - beats
     - beat b within the part
     - low word (tile 2j) and high word (tile 2j+1)
   * - weight set, 32 beats
     - pair j = b mod 4, column c = b div 4
     - the bank word of column c for this set
   * - dictionary, 128 beats
     - pair j = b mod 4, column c = (b div 4) mod 8, group g = b div 32
     - entries 4g to 4g+3 of column c's dictionary, byte i is entry 4g+i

A ``wgt_tlast`` anywhere but on the last beat of a set, or a header with a
reserved bit set, sets ``WGT_FORMAT`` in STATUS. The router takes a
``wgt_tlast`` where it comes as the end of the layer's stream, and a set cut
short by it counts as missing (Snowfall-MXU specification, Sets cut short).
A packet with more or fewer sets than its layer reads sets ``WGT_LENGTH`` in
STATUS, and the cluster goes on with the next layer (Snowfall-MXU
specification, Packets with the wrong number of sets).

The host gives STARTs in the same order as the layers' weight streams. The
weight stream of a streamed layer stalls at the ring until the layer runs, so
its START must not wait for the stream to finish. The three streams must be
served independently of each other.

Each tile's ``wb_`` port takes at most one word a cycle into a two-entry
buffer, and the router sends a word only with a credit in hand, so a beat
waits when either of its tiles is full.

Output stream
-------------

Each output tile gives 64 P INT8 results: for each position p in order, the
64 channels in order, eight a beat, 8 P beats. Beat m (0 to 7) of a position
carries channels 8m to 8m+7, byte i channel 8m+i. ``out_tlast`` marks the last beat of the output
tile.

Registers
=========

The registers are 32 bits wide, in the core domain, reached through the APB
crossing. Reads have no side effects. An address not in the table, or a write
to a read-only register, completes with ``apb_pslverr`` high and changes
nothing; so does any access that the APB side takes while the core is in
reset.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x4D58_0408
     - [31:16] 0x4D58, [15:8] rows 4, [7:0] columns 8
   * - 0x004
     - CTRL
     - WO, reads 0
     - 0
     - [0] START: queue the staged layer; [1] CLEAR: clear the sticky errors
   * - 0x008
     - STATUS
     - RO
     - 0
     - [0] BUSY, [1] PENDING, [2] PARITY, [3] ACT_FRAMING, [4] WGT_FORMAT,
       [5] WGT_LENGTH, [31:16] LAYERS_DONE
   * - 0x010
     - SHAPE
     - RW
     - 0
     - [5:0] POSITIONS_M1 (P-1), [25:16] SETS_M1 (S-1)
   * - 0x014
     - TILES
     - RW
     - 0
     - [15:0] TILES_M1 (T-1)
   * - 0x018
     - REQUANT
     - RW
     - 0
     - [4:0] SHIFT (k), [8] RELU
   * - 0x020
     - PARITY_LO
     - RO
     - 0
     - bit 8t+c: parity flag of tile t (0 to 3), column c
   * - 0x024
     - PARITY_HI
     - RO
     - 0
     - bit 8(t-4)+c: parity flag of tile t (4 to 7), column c
   * - 0x100 + 4n
     - SCALE[n]
     - RW
     - 0
     - [15:0] scale m of channel n (0 to 63)

Unused bits read 0 and ignore writes.

BUSY is high from a layer's launch until its last result has left the output
stream. PENDING is high from START until the layer is launched. A layer is
launched 2 cycles after the later of its START's cycle and the previous
layer's end, and BUSY reads high in the launch cycle. BUSY's last cycle is the
second after the transfer of the layer's last result. These are core cycles,
timed as under Access timing.

A START while PENDING is high completes with an error, and the whole write is
dropped, CLEAR included. START and CLEAR act only with ``apb_pstrb[0]`` set.
A write of CTRL without ``apb_pstrb[0]`` does nothing and completes without
an error.

LAYERS_DONE counts finished layers modulo 2^16, so the 65,536th layer after a
core reset brings it back to 0. PARITY is the OR of the 64 flags. CLEAR
clears PARITY, ACT_FRAMING, WGT_FORMAT, WGT_LENGTH and every tile's flags.
Every flag that a layer raises reads set by the last cycle in which that
layer's BUSY reads high, except WGT_FORMAT of a beat that comes in the
layer's last 64 cycles or later, which reads set within 64 cycles of that
beat.

SHAPE, TILES, REQUANT and SCALE are staging registers: a layer uses the values
they held when it was launched, so writing them while a layer runs affects only
the next launch.

Access timing
-------------

Each APB access reaches the registers in one ``core_clk`` cycle. A read
returns the registers as they stand in that cycle, and a write changes them
from the next one. Reads and writes take the same path through the crossing,
so two accesses with the same timing against ``apb_clk`` reach the same core
cycle. Which cycle that is depends on the phase of ``core_clk`` against
``apb_clk``, because the request passes two synchronizer stages.

An access takes at most 8 ``apb_clk`` cycles from its setup phase to
``apb_pready`` at the nominal clocks, and at most 8 ``apb_clk`` cycles plus
6 ``core_clk`` cycles at other ratios.

The events that an access can meet are timed by what a STATUS read would show:

.. list-table::
   :header-rows: 1

   * - event
     - its core cycle
   * - a layer is launched
     - the last cycle in which PENDING reads high
   * - a layer ends
     - the last cycle in which BUSY reads high
   * - an error is raised
     - the cycle before the first one in which its STATUS flag reads set

For example, a CLEAR meets a WGT_FORMAT error when it reaches the registers in
the last cycle in which a read would still find WGT_FORMAT clear. The outcome
of each such meeting is given under Requests that meet.

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a reload read and a router write on one weight bank in one cycle
     - the read wins; the write waits in the tile's two-entry buffer and
       lands in a later cycle; its credit returns when it lands
   * - a reload read and a write of the same slot
     - cannot meet: the router writes a slot only after the reload of the
       set it held (ring rule), and the fence keeps a later layer out
   * - the drain and the read-add-write loop on an accumulator bank's read
     - cannot meet: the drain starts after the last set's writes have landed,
       and the next output tile waits until every tile has drained
   * - two accesses of one accumulator entry
     - at least 4 cycles apart (set slots), against a loop of 2
   * - a dictionary write and a reload through the same decoder
     - cannot meet in a correct stream: the fence holds the next layer's
       dictionary until the last reload has passed; were they to meet, a
       lookup in the write's cycle sees the old entry
   * - an APB access and core reset
     - error response, no effect (see the specification, Resets)
   * - an APB access and APB reset
     - the access is cut and may or may not have taken effect
   * - a START and the end of the running layer in one cycle
     - the START is taken, the layer ends, then the new one launches
   * - a START and the end of the running layer in one cycle, with
       another layer pending
     - the START is refused, as in every cycle in which PENDING reads high;
       the pending layer launches, and a START is taken from the cycle after
       that launch
   * - an APB write of a staging register and a launch in one cycle
     - the launch copies the old value; the write lands in staging
   * - CLEAR and a new parity, framing, format or length error in one cycle
     - the flag ends set (from revision B1 for a parity error, which A0 and
       B0 clear; Snowfall-MXU specification, Revision B1)
   * - out_tready low
     - the requantizer and the drain stall, and the next output tile waits
       until the drain has finished; the requantizer's empty stages still take
       drain words (see the specification, Throughput)

Tile ports
==========

Each tile is a hardened partition. These ports face the cluster's strip. The
sideband on ``sp_`` travels with the vector.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - clock, and a synchronous registered reset from the top
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - scan chains
   * - ``ctl_parity_clear``
     - in
     - 1
     - clear the sticky parity flags; from revision B1 the top holds it high
       after reset, so each flag shows an error for one cycle
   * - ``ctl_parity_error``
     - out
     - 8
     - sticky parity flag of each column
   * - ``sp_act``
     - in
     - 32
     - activation vector
   * - ``sp_valid``
     - in
     - 1
     - ``sp_act`` holds a vector
   * - ``sp_swap``
     - in
     - 1
     - first vector of a set: swap shadow into active weights
   * - ``sp_reload``, ``sp_slot``
     - in
     - 1, 8
     - reload from bank address ``sp_slot`` into the shadow weights
   * - ``sp_pos``
     - in
     - 6
     - position; with ``sp_drain``, the position count less one
   * - ``sp_first``
     - in
     - 1
     - vector of the first weight set, which writes the accumulator instead
       of adding to it
   * - ``sp_drain``
     - in
     - 1
     - drain the accumulators once the last set's writes have landed
   * - ``wb_valid``, ``wb_dict``
     - in
     - 1
     - a word; 1 for a dictionary group, 0 for a bank word
   * - ``wb_column``, ``wb_addr``
     - in
     - 3, 8
     - column, and bank address or (bits 1:0) dictionary group
   * - ``wb_data``
     - in
     - 32
     - the word
   * - ``wb_credit``
     - out
     - 1
     - one word has landed in a bank or dictionary
   * - ``dr_data``
     - out
     - 64
     - drain word: bits 31:0 the even column's sum, bits 63:32 the odd
       column's, each sign-extended from 28 bits
   * - ``dr_valid``, ``dr_ready``
     - out, in
     - 1
     - handshake
