"""Bit-exact reference model of the Snowfall-MXU cluster."""

import random
from dataclasses import dataclass
from fractions import Fraction

import numpy as np

# Sizes
ROWS = 4
COLUMNS = 8
TILES = 8
PAIRS = TILES // 2
CHANNELS = TILES * COLUMNS
MACS_PER_CYCLE = ROWS * COLUMNS * TILES
WEIGHT_BANKS = COLUMNS
ACCUMULATOR_BANKS = COLUMNS // 2
SRAMS_PER_TILE = WEIGHT_BANKS + ACCUMULATOR_BANKS
DICTIONARY_ENTRIES = 16
BANK_DEPTH = 256
POSITIONS_MAX = 64
SETS_MAX = 1024
COLUMN_SUM_BITS = 18
ACCUMULATOR_BITS = 28
SCALE_BITS = 16
SHIFT_MAX = 31

# Stream formats
HEADER_DICT = 0x1
WORD_MASK = 0xFFFF_FFFF
BEATS_PER_SET = PAIRS * COLUMNS
DICTIONARY_GROUPS = DICTIONARY_ENTRIES // ROWS
DICTIONARY_BEATS = DICTIONARY_GROUPS * BEATS_PER_SET
RESULTS_PER_BEAT = 8
BEATS_PER_POSITION = CHANNELS // RESULTS_PER_BEAT
DRAIN_WORDS_PER_POSITION = TILES * ACCUMULATOR_BANKS

# Registers
ID_VALUE = 0x4D58 << 16 | ROWS << 8 | COLUMNS

# Latencies in core_clk cycles
SPINE_STAGES = 4
ARRAY_ENTRY = 2
PE_STAGES = 2
ACCUMULATOR_LOOP = 2
SLOTS_PER_SET_MIN = 4
DRAIN_START_DELAY = 3
FENCE_DELAY = 16


def tile_latency(columns):
    """Edges from the one that samples the tile pins to the one that writes the last column's sum, both counted."""
    # The write comes one edge after the sum register of the last PE.
    return 1 + ARRAY_ENTRY + (ROWS - 1) + (columns - 1) + PE_STAGES + 1


TILE_LATENCY = tile_latency(COLUMNS)
TILE_LATENCY_BUDGET = 16

# Drain start, drain slice, five requantizer stages and the output packer
DRAIN_TO_OUTPUT = 15
PIPELINE_LATENCY_MAX = SPINE_STAGES + TILE_LATENCY + DRAIN_TO_OUTPUT

# Trim codes
TRIM_CODED = 0b00
TRIM_ZERO = 0b01
TRIM_PLUS_ONE = 0b10
TRIM_MINUS_ONE = 0b11
TRIM_VALUES = {TRIM_ZERO: 0, TRIM_PLUS_ONE: 1, TRIM_MINUS_ONE: -1}


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def fits_signed(values, bits):
    """True when every value is in the two's complement range of the width."""
    values = np.asarray(values, dtype=np.int64)
    return bool(np.all((values >= -(1 << (bits - 1))) & (values < 1 << (bits - 1))))


def check_int8(values, name):
    if not fits_signed(values, 8):
        raise ValueError(f"{name} must be INT8")


def check_shape(sets, positions=1, tiles=1):
    if not 1 <= sets <= SETS_MAX:
        raise ValueError(f"S = {sets} is outside 1 to {SETS_MAX}")
    if not 1 <= positions <= POSITIONS_MAX:
        raise ValueError(f"P = {positions} is outside 1 to {POSITIONS_MAX}")
    if not 1 <= tiles <= 1 << 16:
        raise ValueError(f"T = {tiles} is outside 1 to {1 << 16}")


def pack_bytes(values):
    return sum((int(value) & 0xFF) << 8 * i for i, value in enumerate(values))


def unpack_bytes(data, count):
    return [to_signed(data >> 8 * i, 8) for i in range(count)]


# Weight coding

def odd_parity(byte):
    return bin(byte & 0xFF).count("1") % 2 == 1


def encode_byte(trim, index=0):
    """Weight byte with bit 6 clear and the parity bit set for odd parity."""
    if trim not in (TRIM_CODED, TRIM_ZERO, TRIM_PLUS_ONE, TRIM_MINUS_ONE):
        raise ValueError(f"trim code {trim} is not two bits")
    if not 0 <= index < DICTIONARY_ENTRIES:
        raise ValueError(f"dictionary index {index} is not four bits")
    low = trim | index << 2
    return low if odd_parity(low) else low | 0x80


def encode_weight(value, dictionary):
    """Byte of an INT8 weight, by trim code where one fits, else by dictionary index."""
    for trim, trimmed in TRIM_VALUES.items():
        if value == trimmed:
            return encode_byte(trim)

    entries = [int(entry) for entry in dictionary]
    if value not in entries:
        raise ValueError(f"weight {value} is not in the dictionary")
    return encode_byte(TRIM_CODED, entries.index(value))


def decode_weight(byte, dictionary):
    """Weight and parity error of one byte."""
    if not odd_parity(byte):
        return 0, True

    trim = byte & 0b11
    if trim == TRIM_CODED:
        return int(dictionary[(byte >> 2) & 0xF]), False
    return TRIM_VALUES[trim], False


def encode_word(weights, dictionary):
    """Bank word of one set in one column, byte r for row r."""
    return sum(encode_weight(weight, dictionary) << 8 * row for row, weight in enumerate(weights))


def decode_word(word, dictionary):
    """Weights of rows 0 to 3, and whether any byte failed parity."""
    decoded = [decode_weight((word >> 8 * row) & 0xFF, dictionary) for row in range(ROWS)]
    return [weight for weight, _ in decoded], any(error for _, error in decoded)


def encoding_table(dictionary):
    """Byte of every INT8 value at index value + 128, or -1 where it has no code."""
    table = np.full(256, -1, dtype=np.int64)
    for value in {int(entry) for entry in dictionary} | set(TRIM_VALUES.values()):
        table[value + 128] = encode_weight(value, dictionary)
    return table


def decoding_table(dictionary):
    """Weight and parity error of every byte value."""
    decoded = [decode_weight(byte, dictionary) for byte in range(256)]
    weights = np.array([weight for weight, _ in decoded], dtype=np.int64)
    errors = np.array([error for _, error in decoded], dtype=bool)
    return weights, errors


def encode_layer(weights, dictionaries):
    """Bank words [set][tile][column] of the weights w[set][row][channel]."""
    weights = np.asarray(weights, dtype=np.int64)
    check_int8(weights, "weights")
    check_int8(dictionaries, "dictionary entries")
    words = np.zeros((len(weights), TILES, COLUMNS), dtype=np.int64)
    for tile in range(TILES):
        for column in range(COLUMNS):
            channel = COLUMNS * tile + column
            codes = encoding_table(dictionaries[tile][column])[weights[:, :, channel] + 128]
            if (codes < 0).any():
                raise ValueError(f"a weight of channel {channel} is not in its dictionary")
            for row in range(ROWS):
                words[:, tile, column] |= codes[:, row] << 8 * row
    return words


def decode_layer(words, dictionaries):
    """Weights w[set][row][channel] and sticky parity flags [tile][column] of bank words."""
    words = np.asarray(words, dtype=np.int64)
    weights = np.zeros((len(words), ROWS, CHANNELS), dtype=np.int64)
    flags = np.zeros((TILES, COLUMNS), dtype=bool)
    for tile in range(TILES):
        for column in range(COLUMNS):
            values, errors = decoding_table(dictionaries[tile][column])
            for row in range(ROWS):
                byte = (words[:, tile, column] >> 8 * row) & 0xFF
                weights[:, row, COLUMNS * tile + column] = values[byte]
                flags[tile, column] |= errors[byte].any()
    return weights, flags


def parity_registers(flags):
    """PARITY_LO and PARITY_HI for the flags [tile][column]."""
    bits = np.asarray(flags, dtype=bool).reshape(2, TILES // 2 * COLUMNS)
    return tuple(sum(1 << int(bit) for bit in np.flatnonzero(half)) for half in bits)


# Weight stream

def is_streamed(sets):
    return sets > BANK_DEPTH


def stream_sets(sets, tiles):
    """Layer set number carried by each stream set, in stream order."""
    if is_streamed(sets):
        return [number for _ in range(tiles) for number in range(sets)]
    return list(range(sets))


def stream_set_of(sets, output_tile, set_number):
    """Stream set that the sequencer reads for a set of an output tile."""
    if is_streamed(sets):
        return output_tile * sets + set_number
    return set_number


def stream_slot(stream_set):
    return stream_set % BANK_DEPTH


def dictionary_beats(dictionaries):
    entries = np.asarray(dictionaries, dtype=np.int64)
    beats = []
    for beat in range(DICTIONARY_BEATS):
        pair = beat % PAIRS
        column = (beat // PAIRS) % COLUMNS
        group = beat // BEATS_PER_SET
        span = slice(ROWS * group, ROWS * group + ROWS)
        low = pack_bytes(entries[2 * pair, column, span])
        high = pack_bytes(entries[2 * pair + 1, column, span])
        beats.append(low | high << 32)
    return beats


def set_beats(words):
    """Beat data of bank words [set][tile][column], BEATS_PER_SET beats a set."""
    words = np.asarray(words, dtype=np.int64).astype(np.uint64)
    low = words[:, 0::2, :]
    high = words[:, 1::2, :]

    # Beat b = 4 c + j carries column c of pair j.
    beats = (low | high << np.uint64(32)).transpose(0, 2, 1).reshape(-1)
    return beats.tolist()


def build_packet(words, dictionaries=None, tiles=1):
    """Beats (data, last) of a layer's weight stream, with a dictionary part when given."""
    words = np.asarray(words, dtype=np.int64)
    check_shape(len(words), tiles=tiles)

    data = [HEADER_DICT if dictionaries is not None else 0]
    if dictionaries is not None:
        check_int8(dictionaries, "dictionary entries")
        data += dictionary_beats(dictionaries)
    data += set_beats(words[stream_sets(len(words), tiles)])
    return [(value, number == len(data) - 1) for number, value in enumerate(data)]


class LandingCount:
    """Each tile's count of landed bank words, which tells when a set has landed in every tile."""

    def __init__(self):
        self.words = np.zeros(TILES, dtype=np.int64)
        self.reported = 0

    def header(self):
        self.words[:] = 0
        self.reported = 0

    def land(self, tile):
        """Count one word of the tile, and return True where that completes a set in every tile."""
        self.words[tile] += 1
        if self.words.min() // COLUMNS > self.reported:
            self.reported += 1
            return True
        return False


@dataclass
class WeightPacket:
    """A layer's weight stream as the router takes it apart."""

    dictionaries: np.ndarray | None
    dictionary_written: np.ndarray | None
    sets: np.ndarray
    format_error: bool
    partial_set: np.ndarray | None
    beat_count: int
    landed_at: list
    dropped_sets: int = 0


def parse_packet(beats, count=None, fence=None):
    """Dictionaries and bank words of each stream set of the packet at the head of beats.

    Words land in stream order, one beat a step, and landed_at gives the beat
    of the packet on which count reports each set landed in every tile. fence
    is the number of the packet's first beat taken after its layer's fence has
    opened: a set that begins there or later is taken and dropped, cut or not.
    """
    count = count or LandingCount()
    dictionaries = None
    written = None
    dictionary_end = 1
    sets = []
    current = None
    format_error = False
    landed_at = []
    dropping = False
    dropped = 0

    for number, (data, last) in enumerate(beats):
        if number == 0:
            count.header()
            format_error = (data & ~HEADER_DICT) != 0
            if data & HEADER_DICT:
                dictionaries = np.zeros((TILES, COLUMNS, DICTIONARY_ENTRIES), dtype=np.int64)
                written = np.zeros((TILES, COLUMNS, DICTIONARY_ENTRIES), dtype=bool)
                dictionary_end += DICTIONARY_BEATS

        elif number < dictionary_end:
            beat = number - 1
            pair = beat % PAIRS
            column = (beat // PAIRS) % COLUMNS
            group = beat // BEATS_PER_SET
            span = slice(ROWS * group, ROWS * group + ROWS)
            for half in range(2):
                dictionaries[2 * pair + half, column, span] = unpack_bytes(data >> 32 * half, ROWS)
                written[2 * pair + half, column, span] = True

        else:
            beat = (number - dictionary_end) % BEATS_PER_SET
            if beat == 0:
                current = np.full((TILES, COLUMNS), -1, dtype=np.int64)
                dropping = fence is not None and number >= fence
            pair = beat % PAIRS
            column = beat // PAIRS
            if not dropping:
                current[2 * pair, column] = data & WORD_MASK
                current[2 * pair + 1, column] = (data >> 32) & WORD_MASK
                if count.land(2 * pair) | count.land(2 * pair + 1):
                    landed_at.append(number)
            if beat == BEATS_PER_SET - 1:
                if dropping:
                    dropped += 1
                else:
                    sets.append(current)
                current = None

        # A wgt_tlast ends the packet wherever it comes.
        if last:
            cut_short = number < dictionary_end or current is not None
            return WeightPacket(
                dictionaries=dictionaries,
                dictionary_written=written,
                sets=np.array(sets, dtype=np.int64).reshape(-1, TILES, COLUMNS),
                format_error=format_error or cut_short,
                partial_set=None if dropping else current,
                beat_count=number + 1,
                landed_at=landed_at,
                dropped_sets=dropped + int(dropping and current is not None),
            )

    raise ValueError("packet ends without wgt_tlast")


def bank_image(packet, banks=None):
    """Bank contents [tile][column][slot] once every word of the packet has been written over banks.

    Without banks the packet is written over unwritten slots, -1.
    """
    if banks is None:
        banks = np.full((TILES, COLUMNS, BANK_DEPTH), -1, dtype=np.int64)
    banks = banks.copy()
    for stream_set, words in enumerate(packet.sets):
        banks[:, :, stream_slot(stream_set)] = words

    # The words of a cut set that came are written like any other.
    if packet.partial_set is not None:
        slot = stream_slot(len(packet.sets))
        came = packet.partial_set >= 0
        banks[:, :, slot][came] = packet.partial_set[came]
    return banks


def dictionary_image(packet, dictionaries=None):
    """Dictionary entries [tile][column][entry] once the packet's dictionary beats have been written.

    Without dictionaries the packet is written over the entries of a core reset, 0.
    An entry that no beat of the packet reached keeps its earlier value.
    """
    if dictionaries is None:
        dictionaries = np.zeros((TILES, COLUMNS, DICTIONARY_ENTRIES), dtype=np.int64)
    image = np.array(dictionaries, dtype=np.int64)
    if packet.dictionaries is not None:
        image[packet.dictionary_written] = packet.dictionaries[packet.dictionary_written]
    return image


def words_read(sets, tiles, packet, banks=None):
    """Bank words [output tile][set][tile][column] that a layer's reloads find.

    A set that the packet carries is read as written, because the ring rule
    keeps it in place until its reload. A missing set is read from its slot as
    the whole packet left it over banks.
    """
    check_shape(sets, tiles=tiles)
    after = bank_image(packet, banks)
    words = np.zeros((tiles, sets, TILES, COLUMNS), dtype=np.int64)
    for tile, number in np.ndindex(tiles, sets):
        stream_set = stream_set_of(sets, tile, number)
        if stream_set < len(packet.sets):
            words[tile, number] = packet.sets[stream_set]
        else:
            words[tile, number] = after[:, :, stream_slot(stream_set)]
    return words


# Ring of weight slots

class WeightRing:
    """The weight bank slots of all tiles, with the ring rule checked on every access."""

    def __init__(self):
        self.occupant = {}
        self.contents = {}
        self.unread = set()
        self.violations = []

    def write(self, stream_set, words=None):
        slot = stream_slot(stream_set)
        if slot in self.unread:
            self.violations.append(
                f"set {stream_set} overwrites set {self.occupant[slot]} in slot {slot} before it was read")
        self.occupant[slot] = stream_set
        self.contents[slot] = words
        self.unread.add(slot)

    def read(self, stream_set):
        slot = stream_slot(stream_set)
        found = self.occupant.get(slot)
        if found != stream_set:
            held = "nothing" if found is None else f"set {found}"
            self.violations.append(f"reload of set {stream_set} finds {held} in slot {slot}")
        self.unread.discard(slot)
        return self.contents.get(slot)


def length_error(sets, tiles, carried):
    """WGT_LENGTH: the packet carries another number of sets than the layer reads."""
    return carried != len(stream_sets(sets, tiles))


def weight_schedule(sets, tiles, seed=0, router_share=0.5, carried=None):
    """Writes, set starts and reloads of one layer in an order that the router and sequencer allow.

    Whenever both may go on, the router takes the step with probability router_share,
    so different seeds and shares cover different stream and vector timing. carried is
    the number of sets in the packet, by default the number the layer reads. A packet's
    sets after the layer's last start are dropped, and a short packet leaves the
    reloads of its missing sets to read their slots as they stand.
    """
    check_shape(sets, tiles=tiles)
    generator = random.Random(seed)
    uses = [(tile, number) for tile in range(tiles) for number in range(sets)]
    reads = [stream_set_of(sets, tile, number) for tile, number in uses]
    stream_count = len(stream_sets(sets, tiles)) if carried is None else carried
    events = []
    written = 0
    read_sets = set()

    # Step 0 is the preload. Step k starts use k-1 and reloads use k, the set after it.
    # Only a streamed layer frees slots, because a resident one reads them again.
    step = 0
    while written < stream_count or step <= len(uses):
        if step > len(uses):
            events.append(("drop", written))
            written += 1
            continue

        router_ready = written < stream_count and (
            written < BANK_DEPTH or (is_streamed(sets) and written - BANK_DEPTH in read_sets))
        packet_ended = written == stream_count
        sequencer_ready = step == len(uses) or reads[step] < written or packet_ended
        if not router_ready and not sequencer_ready:
            raise RuntimeError(f"deadlock at step {step} with {written} sets written")

        if router_ready and (not sequencer_ready or generator.random() < router_share):
            events.append(("write", written))
            written += 1
            continue

        if step > 0:
            events.append(("start", *uses[step - 1]))
        if step < len(uses):
            events.append(("read", reads[step]))
            read_sets.add(reads[step])
        step += 1

    return events


def check_ring(events):
    """Ring rule violations in a list of write and read events."""
    ring = WeightRing()
    for kind, *arguments in events:
        if kind == "write":
            ring.write(arguments[0])
        elif kind == "read":
            ring.read(arguments[0])
    return ring.violations


# Array and accumulation

def accumulate(activations, weights):
    """Sums acc[p][n] of one output tile from x[s][p][r] and w[s][r][n], widths checked."""
    activations = np.asarray(activations, dtype=np.int64)
    weights = np.asarray(weights, dtype=np.int64)
    sets, positions, rows = activations.shape
    check_shape(sets, positions)
    if rows != ROWS or weights.shape != (sets, ROWS, CHANNELS):
        raise ValueError(f"activations must be [S][P][{ROWS}] and weights [S][{ROWS}][{CHANNELS}]")
    check_int8(activations, "activations")
    check_int8(weights, "weights")

    column_sums = np.einsum("spr,srn->spn", activations, weights)
    if not fits_signed(column_sums, COLUMN_SUM_BITS):
        raise OverflowError(f"a column sum leaves {COLUMN_SUM_BITS} bits")

    running = np.cumsum(column_sums, axis=0)
    if not fits_signed(running, ACCUMULATOR_BITS):
        raise OverflowError(f"an accumulator leaves {ACCUMULATOR_BITS} bits")
    return running[-1]


def drain_words(sums):
    """Drain words of one output tile as (position, tile, bank, word), in arbiter order."""
    sums = np.asarray(sums, dtype=np.int64)
    words = []
    for position in range(len(sums)):
        for tile in range(TILES):
            for bank in range(ACCUMULATOR_BANKS):
                even, odd = sums[position, COLUMNS * tile + 2 * bank:COLUMNS * tile + 2 * bank + 2]
                words.append((position, tile, bank, (int(even) & WORD_MASK) | (int(odd) & WORD_MASK) << 32))
    return words


# Requantizer

def requantize(sum_value, scale, shift, relu=False):
    """INT8 result of one sum with its channel's scale and the layer's shift."""
    if not fits_signed(sum_value, ACCUMULATOR_BITS):
        raise ValueError(f"sum {sum_value} leaves {ACCUMULATOR_BITS} bits")
    if not 0 <= scale < 1 << SCALE_BITS:
        raise ValueError(f"scale {scale} is not 16 bits unsigned")
    if not 0 <= shift <= SHIFT_MAX:
        raise ValueError(f"shift {shift} is outside 0 to {SHIFT_MAX}")

    product = int(sum_value) * int(scale)
    result = product >> shift
    if shift > 0:
        remainder = product - (result << shift)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and result & 1):
            result += 1

    if relu and result < 0:
        result = 0
    return min(max(result, -128), 127)


def requantize_tile(sums, scales, shift, relu=False):
    """Results [p][n] of one output tile."""
    sums = np.asarray(sums, dtype=np.int64)
    results = np.zeros(sums.shape, dtype=np.int64)
    for position, channel in np.ndindex(sums.shape):
        results[position, channel] = requantize(sums[position, channel], scales[channel], shift, relu)
    return results


def run_layer(activations, weights, scales, shift, relu=False):
    """Results [t][p][n] of a layer from x[t][s][p][r] and w[s][r][n]."""
    return np.array([requantize_tile(accumulate(tile_activations, weights), scales, shift, relu)
                     for tile_activations in np.asarray(activations)])


# Streams at the ports

def pack_activations(activations):
    """Activation beats (data, last) of a layer from x[t][s][p][r]."""
    activations = np.asarray(activations, dtype=np.int64)
    check_int8(activations, "activations")
    beats = []
    for tile_activations in activations:
        vectors = tile_activations.reshape(-1, ROWS)
        for number, vector in enumerate(vectors):
            beats.append((pack_bytes(vector), number == len(vectors) - 1))
    return beats


def pack_output(results):
    """Output beats (data, last) of one output tile from its results [p][n]."""
    results = np.asarray(results, dtype=np.int64)
    check_int8(results, "results")
    groups = results.reshape(-1, RESULTS_PER_BEAT)
    return [(pack_bytes(group), number == len(groups) - 1) for number, group in enumerate(groups)]


def unpack_output(beats):
    """Results [p][n] of one output tile from its output beats."""
    if len(beats) % BEATS_PER_POSITION:
        raise ValueError(f"{len(beats)} beats is not a whole number of positions")
    for number, (_, last) in enumerate(beats):
        if last != (number == len(beats) - 1):
            raise ValueError(f"out_tlast is wrong on beat {number}")
    values = [value for data, _ in beats for value in unpack_bytes(data, RESULTS_PER_BEAT)]
    return np.array(values, dtype=np.int64).reshape(-1, CHANNELS)


# Set slots and rates

def issue_schedule(positions, sets, ready=()):
    """(cycle, set, position) of every vector issued in one output tile.

    ready[i] tells whether a vector can issue in cycle i (act_tvalid high and the
    set's weights landed). Cycles past the end of ready are taken as ready.
    """
    check_shape(sets, positions)
    slots = max(positions, SLOTS_PER_SET_MIN)
    issues = []
    cycle = 0
    for number in range(sets):
        for slot in range(slots):
            if slot < positions:
                while cycle < len(ready) and not ready[cycle]:
                    cycle += 1
                issues.append((cycle, number, slot))
            cycle += 1
    return issues


def spacing_violations(issues, minimum=SLOTS_PER_SET_MIN):
    """Issues of one position fewer than minimum cycles after its previous one."""
    previous = {}
    violations = []
    for cycle, _, position in sorted(issues):
        if position in previous and cycle - previous[position] < minimum:
            violations.append((position, previous[position], cycle))
        previous[position] = cycle
    return violations


def compute_window_rate(positions):
    return Fraction(MACS_PER_CYCLE * positions, max(positions, SLOTS_PER_SET_MIN))


def layer_rate(sets, positions, latency=PIPELINE_LATENCY_MAX):
    cycles = sets * max(positions, SLOTS_PER_SET_MIN) + DRAIN_WORDS_PER_POSITION * positions + latency
    return Fraction(MACS_PER_CYCLE * sets * positions, cycles)


def streamed_rate_bound(positions):
    return Fraction(MACS_PER_CYCLE * positions, max(positions, BEATS_PER_SET))
