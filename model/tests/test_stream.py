"""Weight stream packets, slots and the ring rule."""

import numpy as np
import pytest

import model.mxu_model as mxu

MASK = 0xFFFF_FFFF


def random_words(sets, seed):
    generator = np.random.default_rng(seed)
    return generator.integers(0, 1 << 32, size=(sets, 8, 8), dtype=np.int64)


def random_dictionaries(seed):
    generator = np.random.default_rng(seed)
    return generator.integers(-128, 128, size=(8, 8, 16))


# Beat layout

@pytest.mark.parametrize("beat, pair, column, group", [
    (0, 0, 0, 0),
    (5, 1, 1, 0),
    (24, 0, 6, 0),
    (31, 3, 7, 0),
    (32, 0, 0, 1),
    (37, 1, 1, 1),
    (98, 2, 0, 3),
    (127, 3, 7, 3),
])
def test_dictionary_beat_layout(beat, pair, column, group):
    dictionaries = random_dictionaries(3)
    packet = mxu.build_packet(random_words(1, 4), dictionaries)
    data = packet[1 + beat][0]
    entries = slice(4 * group, 4 * group + 4)
    assert data & MASK == mxu.pack_bytes(dictionaries[2 * pair, column, entries])
    assert data >> 32 == mxu.pack_bytes(dictionaries[2 * pair + 1, column, entries])


def test_dictionary_byte_order():
    dictionaries = np.zeros((8, 8, 16), dtype=np.int64)
    dictionaries[1, 0, 4:8] = [-1, 2, -128, 127]
    data = mxu.build_packet(random_words(1, 5), dictionaries)[1 + 32][0]
    assert data >> 32 == 0x7F80_02FF


@pytest.mark.parametrize("beat, pair, column", [(0, 0, 0), (3, 3, 0), (13, 1, 3), (26, 2, 6), (31, 3, 7)])
def test_set_beat_layout(beat, pair, column):
    words = random_words(3, 6)
    packet = mxu.build_packet(words)
    data = packet[1 + 2 * 32 + beat][0]
    assert data & MASK == words[2, 2 * pair, column]
    assert data >> 32 == words[2, 2 * pair + 1, column]


# Packet round trip

@pytest.mark.parametrize("sets, tiles", [(1, 1), (1, 3), (100, 2), (256, 3)])
def test_resident_round_trip(sets, tiles):
    words = random_words(sets, sets)
    dictionaries = random_dictionaries(sets)
    beats = mxu.build_packet(words, dictionaries, tiles)
    assert len(beats) == 1 + 128 + 32 * sets
    assert [number for number, (_, last) in enumerate(beats) if last] == [len(beats) - 1]

    packet = mxu.parse_packet(beats)
    assert not packet.format_error
    assert packet.beat_count == len(beats)
    assert np.array_equal(packet.dictionaries, dictionaries)
    assert np.array_equal(packet.sets, words)

    banks = mxu.bank_image(packet)
    for number in range(sets):
        assert np.array_equal(banks[:, :, number], words[number])
    assert (banks[:, :, sets:] == -1).all()


def test_packet_without_dictionary():
    words = random_words(5, 7)
    beats = mxu.build_packet(words)
    assert beats[0] == (0, False)
    assert len(beats) == 1 + 32 * 5
    packet = mxu.parse_packet(beats)
    assert packet.dictionaries is None
    assert np.array_equal(packet.sets, words)


@pytest.mark.parametrize("depth, tiles", [(1028, 2), (1152, 2), (4096, 2)])
def test_streamed_round_trip(depth, tiles):
    sets = depth // 4
    words = random_words(sets, depth)
    dictionaries = random_dictionaries(depth)
    beats = mxu.build_packet(words, dictionaries, tiles)
    assert len(beats) == 1 + 128 + 32 * tiles * sets

    packet = mxu.parse_packet(beats)
    assert not packet.format_error
    assert np.array_equal(packet.dictionaries, dictionaries)
    assert len(packet.sets) == tiles * sets
    for stream_set in range(tiles * sets):
        assert np.array_equal(packet.sets[stream_set], words[stream_set % sets])


def test_packets_back_to_back():
    first = mxu.build_packet(random_words(3, 8), random_dictionaries(8))
    second = mxu.build_packet(random_words(2, 9))
    packet = mxu.parse_packet(first + second)
    assert packet.beat_count == len(first)
    assert mxu.parse_packet((first + second)[packet.beat_count:]).dictionaries is None


# Format errors

def test_reserved_header_bit():
    beats = mxu.build_packet(random_words(2, 10))
    beats[0] = (beats[0][0] | 1 << 7, False)
    assert mxu.parse_packet(beats).format_error


def test_last_inside_a_set():
    words = random_words(4, 11)
    beats = mxu.build_packet(words)[:1 + 32 * 2 + 9]
    beats[-1] = (beats[-1][0], True)
    packet = mxu.parse_packet(beats)
    assert packet.format_error
    assert np.array_equal(packet.sets, words[:2])
    assert packet.partial_set[2, 1] == words[2, 2, 1]
    assert packet.partial_set[1, 2] == words[2, 1, 2]
    assert packet.partial_set[3, 2] == -1


def test_last_inside_dictionary():
    beats = mxu.build_packet(random_words(1, 12), random_dictionaries(12))[:120]
    beats[-1] = (beats[-1][0], True)
    packet = mxu.parse_packet(beats)
    assert packet.format_error
    assert len(packet.sets) == 0


def test_last_on_header():
    assert mxu.parse_packet([(0, True)]).format_error


def test_last_on_header_with_dictionary():
    old = random_dictionaries(14)
    fresh = random_dictionaries(15)
    following = random_words(4, 15)
    beats = [(mxu.HEADER_DICT, True)] + mxu.build_packet(following, fresh)

    # No entry is written, and the layer is short of every set.
    count = mxu.LandingCount()
    packet = mxu.parse_packet(beats, count)
    assert packet.format_error
    assert packet.beat_count == 1
    assert len(packet.sets) == 0 and packet.partial_set is None
    assert mxu.length_error(12, 2, 0)
    assert np.array_equal(mxu.dictionary_image(packet, old), old)

    # The next packet's DICT writes its entries from beat 0, and its sets land on their own last beats.
    after = mxu.parse_packet(beats[1:], count)
    assert not after.format_error
    assert np.array_equal(mxu.dictionary_image(after, old), fresh)
    assert after.landed_at == [128 + 32 * number + 32 for number in range(4)]


def test_missing_last():
    beats = [(data, False) for data, _ in mxu.build_packet(random_words(2, 13))]
    with pytest.raises(ValueError):
        mxu.parse_packet(beats)


# Slots

def test_streamed_slots():
    sets = 1152 // 4
    tile_zero = [mxu.stream_slot(mxu.stream_set_of(sets, 0, number)) for number in range(sets)]
    assert tile_zero == list(range(256)) + list(range(32))
    assert mxu.stream_set_of(sets, 1, 0) == 288
    assert mxu.stream_slot(288) == 32


def test_resident_slots():
    for tile in range(4):
        slots = [mxu.stream_slot(mxu.stream_set_of(200, tile, number)) for number in range(200)]
        assert slots == list(range(200))


# Ring rule

LAYERS = [(1, 3), (4, 2), (200, 2), (256, 2), (257, 2), (288, 2), (1024, 2)]


@pytest.mark.parametrize("sets, tiles", LAYERS)
@pytest.mark.parametrize("router_share", [0.1, 0.5, 0.95])
def test_ring_rule_holds(sets, tiles, router_share):
    for seed in range(3):
        events = mxu.weight_schedule(sets, tiles, seed, router_share)
        assert mxu.check_ring(events) == []

        starts = [event[1:] for event in events if event[0] == "start"]
        assert starts == [(tile, number) for tile in range(tiles) for number in range(sets)]


@pytest.mark.parametrize("sets, tiles", LAYERS)
def test_read_ahead_rides_with_the_set(sets, tiles):
    events = mxu.weight_schedule(sets, tiles, seed=5)
    uses = [mxu.stream_set_of(sets, tile, number) for tile in range(tiles) for number in range(sets)]
    landed = set()
    use = 0
    for number, event in enumerate(events):
        if event[0] == "write":
            landed.add(event[1])
        elif event[0] == "start":
            if use + 1 < len(uses):
                assert uses[use + 1] in landed
                assert events[number + 1] == ("read", uses[use + 1])
            else:
                assert number == len(events) - 1
            use += 1

    reads = [event[1] for event in events if event[0] == "read"]
    assert reads == uses


@pytest.mark.parametrize("sets, tiles", [(257, 2), (1024, 2)])
def test_reloads_return_the_streamed_words(sets, tiles):
    words = random_words(sets, 14)
    packet = mxu.parse_packet(mxu.build_packet(words, tiles=tiles))
    ring = mxu.WeightRing()
    uses = iter([(tile, number) for tile in range(tiles) for number in range(sets)])
    for event in mxu.weight_schedule(sets, tiles, seed=6, router_share=0.9):
        if event[0] == "write":
            ring.write(event[1], packet.sets[event[1]])
        elif event[0] == "read":
            _, number = next(uses)
            assert np.array_equal(ring.read(event[1]), words[number])
    assert ring.violations == []


def test_ring_check_catches_early_write():
    events = mxu.weight_schedule(288, 2, seed=7, router_share=0.95)
    write = events.index(("write", 256))
    read = events.index(("read", 0))
    assert read < write
    events.insert(read, events.pop(write))
    violations = mxu.check_ring(events)
    assert any("overwrites set 0" in violation for violation in violations)


def test_ring_check_catches_early_read():
    events = mxu.weight_schedule(288, 2, seed=8, router_share=0.05)
    write = events.index(("write", 300))
    read = events.index(("read", 300))
    assert write < read
    events.insert(write, events.pop(read))
    assert "reload of set 300 finds set 44 in slot 44" in mxu.check_ring(events)


# Packets with too many or too few sets

def replay(events, packet_sets, ring=None):
    """Ring after the events, and the words that each reload found."""
    ring = ring or mxu.WeightRing()
    found = []
    for kind, *arguments in events:
        if kind == "write":
            ring.write(arguments[0], packet_sets[arguments[0]])
        elif kind == "read":
            found.append(ring.read(arguments[0]))
    return ring, found


@pytest.mark.parametrize("router_share", [0.1, 0.5, 0.95])
def test_packet_with_extra_sets(router_share):
    sets, tiles, carried = 200, 2, 280
    words = random_words(carried, 15)
    packet = mxu.parse_packet(mxu.build_packet(words))
    assert len(packet.sets) == carried
    assert not packet.format_error
    assert mxu.length_error(sets, tiles, carried)

    events = mxu.weight_schedule(sets, tiles, seed=16, router_share=router_share, carried=carried)
    ring, found = replay(events, packet.sets)
    assert ring.violations == []
    uses = [number for _ in range(tiles) for number in range(sets)]
    assert all(np.array_equal(words_found, words[number]) for words_found, number in zip(found, uses))

    # Extras take only free slots above the layer's sets, and what is left when the layer ends is dropped.
    written = [event[1] for event in events if event[0] == "write"]
    dropped = [event[1] for event in events if event[0] == "drop"]
    assert written + dropped == list(range(carried))
    assert sets <= len(written) <= mxu.BANK_DEPTH
    assert len(dropped) >= carried - mxu.BANK_DEPTH


def test_streamed_packet_with_extra_sets():
    sets, tiles, carried = 288, 1, 300
    words = random_words(carried, 20)
    packet = mxu.parse_packet(mxu.build_packet(words))
    events = mxu.weight_schedule(sets, tiles, seed=21, router_share=0.95, carried=carried)
    ring, found = replay(events, packet.sets)
    assert ring.violations == []
    assert all(np.array_equal(words_found, words[number]) for number, words_found in enumerate(found))
    assert mxu.length_error(sets, tiles, carried)


def test_ring_check_catches_refilled_resident_slot():
    events = mxu.weight_schedule(200, 2, seed=16, carried=280)
    first_read = events.index(("read", 0))
    events.insert(first_read + 1, ("write", 256))
    assert "reload of set 0 finds set 256 in slot 0" in mxu.check_ring(events)


def test_packet_with_missing_sets():
    sets, tiles, carried = 30, 1, 20
    earlier = random_words(40, 17)
    words = random_words(carried, 18)
    packet = mxu.parse_packet(mxu.build_packet(words))
    assert not packet.format_error
    assert mxu.length_error(sets, tiles, carried)

    ring = mxu.WeightRing()
    for number, set_words in enumerate(earlier):
        ring.write(number, set_words)
        ring.read(number)

    events = mxu.weight_schedule(sets, tiles, seed=19, carried=carried)
    assert [event[1] for event in events if event[0] == "write"] == list(range(carried))
    assert [event[1] for event in events if event[0] == "read"] == list(range(sets))
    starts = [event[1:] for event in events if event[0] == "start"]
    assert starts == [(0, number) for number in range(sets)]

    # The missing sets are read from their slots as an earlier packet left them.
    _, found = replay(events, packet.sets, ring)
    expected = list(words) + list(earlier[carried:sets])
    assert all(np.array_equal(words_found, want) for words_found, want in zip(found, expected))


@pytest.mark.parametrize("sets, tiles, carried", [(288, 2, 400), (200, 3, 0), (1, 1, 0)])
def test_short_packet_never_deadlocks(sets, tiles, carried):
    events = mxu.weight_schedule(sets, tiles, seed=22, carried=carried)
    uses = [mxu.stream_set_of(sets, tile, number) for tile in range(tiles) for number in range(sets)]
    assert [event[1] for event in events if event[0] == "read"] == uses
    assert len([event for event in events if event[0] == "write"]) == carried


# Sets cut short by wgt_tlast

def cut_packet(words, cut, dictionaries=None, tiles=1):
    """The packet of words with its last set ending after cut beats, wgt_tlast on the last of them."""
    beats = mxu.build_packet(words, dictionaries, tiles)
    beats = beats[:len(beats) - 32 + cut]
    beats[-1] = (beats[-1][0], True)
    return beats


def cut_words(new, old, cut):
    """Bank words [tile][column] of a slot where the first cut beats of new were written over old."""
    mixed = old.copy()
    for tile in range(8):
        for column in range(8):
            if 4 * column + tile // 2 < cut:
                mixed[tile, column] = new[tile, column]
    return mixed


CUTS = [1, 2, 3, 4, 9, 27, 28, 29, 30, 31]


@pytest.mark.parametrize("cut", CUTS)
def test_cut_set_counts_as_missing(cut):
    earlier = random_words(16, 30)
    words = random_words(12, 31 + cut)
    first = mxu.parse_packet(mxu.build_packet(earlier))
    banks = mxu.bank_image(first)

    packet = mxu.parse_packet(cut_packet(words, cut))
    assert packet.format_error
    assert len(packet.sets) == 11
    assert mxu.length_error(12, 2, len(packet.sets))
    assert len(packet.landed_at) == 11

    # Both output tiles read slot 11 as the cut left it.
    found = mxu.words_read(12, 2, packet, banks)
    mixed = cut_words(words[11], earlier[11], cut)
    for tile in range(2):
        assert np.array_equal(found[tile, :11], words[:11])
        assert np.array_equal(found[tile, 11], mixed)
    assert (mixed != earlier[11]).sum() == 2 * cut
    assert mxu.bank_image(packet, banks)[:, :, 12:16].tolist() == banks[:, :, 12:16].tolist()


def test_cut_set_of_a_streamed_layer():
    sets, cut = 257, 30
    words = random_words(sets, 32)
    packet = mxu.parse_packet(cut_packet(words, cut))
    assert packet.format_error
    assert mxu.length_error(sets, 1, len(packet.sets))

    # Set 256 goes to slot 0, which still holds set 0 where the cut set did not reach.
    found = mxu.words_read(sets, 1, packet)
    assert np.array_equal(found[0, :256], words[:256])
    assert np.array_equal(found[0, 256], cut_words(words[256], words[0], cut))


@pytest.mark.parametrize("cut", [1, 4, 30])
def test_cut_set_of_a_streamed_layer_with_two_tiles(cut):
    sets = 257
    words = random_words(sets, 35)
    packet = mxu.parse_packet(cut_packet(words, cut, tiles=2))
    assert len(packet.sets) == 2 * sets - 1
    assert mxu.length_error(sets, 2, len(packet.sets))

    # Stream set 513 goes to slot 1, which output tile 1 alone reads. Where the cut did not reach it
    # still holds stream set 257, output tile 1's set 0. Output tile 0 read set 256 whole from slot 0.
    found = mxu.words_read(sets, 2, packet)
    assert np.array_equal(found[0], words)
    assert np.array_equal(found[1, :256], words[:256])
    assert np.array_equal(found[1, 256], cut_words(words[256], words[0], cut))
    assert mxu.stream_slot(mxu.stream_set_of(sets, 1, 256)) == 1


@pytest.mark.parametrize("cut", [3, 30])
def test_extra_cut_set(cut):
    earlier = random_words(16, 38)
    words = random_words(13, 39)
    banks = mxu.bank_image(mxu.parse_packet(mxu.build_packet(earlier)))

    # The layer reads 12 whole sets, and the 13th, cut, lands in slot 12 over the earlier words.
    packet = mxu.parse_packet(cut_packet(words, cut))
    assert packet.format_error
    assert not mxu.length_error(12, 2, len(packet.sets))
    found = mxu.words_read(12, 2, packet, banks)
    assert all(np.array_equal(found[tile], words[:12]) for tile in range(2))
    assert np.array_equal(mxu.bank_image(packet, banks)[:, :, 12], cut_words(words[12], earlier[12], cut))


@pytest.mark.parametrize("cut", CUTS)
def test_packet_after_a_cut_set(cut):
    earlier = random_words(12, 33)
    following = random_words(20, 34)
    beats = cut_packet(earlier, cut) + mxu.build_packet(following, random_dictionaries(34))

    count = mxu.LandingCount()
    packet = mxu.parse_packet(beats, count)
    banks = mxu.bank_image(packet)
    after = mxu.parse_packet(beats[packet.beat_count:], count)

    # The next packet starts at stream set 0, and each set lands on its own last beat.
    assert not after.format_error
    assert not mxu.length_error(20, 2, len(after.sets))
    assert after.landed_at == [128 + 32 * number + 32 for number in range(20)]
    found = mxu.words_read(20, 2, after, banks)
    assert all(np.array_equal(found[tile], following) for tile in range(2))


class CarriedCount(mxu.LandingCount):
    """A count that runs on across a header, as the release-1.0 router's does."""

    def header(self):
        pass


@pytest.mark.parametrize("cut", range(1, 32))
def test_carried_count_reports_early_after_four_beats(cut):
    # Without the clear, a cut of four beats or more leaves a part-way count in
    # every tile, or a whole column ahead, and the next packet's sets are
    # reported before their last beat. Under four beats, tiles 6 and 7 have no
    # word of the cut set, and they decide every report.
    earlier = random_words(3, 36)
    following = random_words(6, 37)
    beats = cut_packet(earlier, cut) + mxu.build_packet(following)
    count = CarriedCount()
    packet = mxu.parse_packet(beats, count)
    after = mxu.parse_packet(beats[packet.beat_count:], count)

    on_time = [32 * number + 32 for number in range(6)]
    assert len(after.landed_at) == 6
    assert (after.landed_at != on_time) == (cut >= 4)
    if cut >= 4:
        assert after.landed_at[0] <= 32 - 4 * min(cut // 4, 7)


@pytest.mark.parametrize("cut", [3, 4, 30])
def test_packet_after_an_extra_cut_set(cut):
    # The fence of a one-tile layer with S = 12 may open while the 13th set still
    # arrives. Its words land over slot 12 all the same, and the count decides
    # the next packet as it does after a cut last set.
    earlier = random_words(16, 40)
    words = random_words(13, 41)
    following = random_words(16, 42)
    beats = cut_packet(words, cut) + mxu.build_packet(following, random_dictionaries(42))
    banks = mxu.bank_image(mxu.parse_packet(mxu.build_packet(earlier)))

    count = mxu.LandingCount()
    packet = mxu.parse_packet(beats, count)
    assert packet.format_error
    assert len(packet.sets) == 12
    assert np.array_equal(mxu.words_read(12, 1, packet, banks)[0], words[:12])
    assert np.array_equal(mxu.bank_image(packet, banks)[:, :, 12], cut_words(words[12], earlier[12], cut))

    on_time = [128 + 32 * number + 32 for number in range(16)]
    assert mxu.parse_packet(beats[packet.beat_count:], count).landed_at == on_time
    carried = CarriedCount()
    mxu.parse_packet(beats, carried)
    assert (mxu.parse_packet(beats[packet.beat_count:], carried).landed_at != on_time) == (cut >= 4)


@pytest.mark.parametrize("cut", [1, 3, 30])
@pytest.mark.parametrize("count_type", [mxu.LandingCount, CarriedCount])
def test_extra_cut_set_after_the_fence(cut, count_type):
    # The 13th set's first beat comes after the fence has opened, so its beats are taken and dropped.
    # Slot 12 keeps the earlier packet's words, and no count holds a word of the set.
    earlier = random_words(16, 43)
    words = random_words(13, 44)
    following = random_words(16, 45)
    beats = cut_packet(words, cut) + mxu.build_packet(following, random_dictionaries(45))
    banks = mxu.bank_image(mxu.parse_packet(mxu.build_packet(earlier)))

    count = count_type()
    packet = mxu.parse_packet(beats, count, fence=1 + 12 * 32)
    assert packet.format_error
    assert len(packet.sets) == 12
    assert packet.partial_set is None and packet.dropped_sets == 1
    assert np.array_equal(mxu.bank_image(packet, banks)[:, :, 12:16], banks[:, :, 12:16])
    assert mxu.parse_packet(beats[packet.beat_count:], count).landed_at == [128 + 32 * number + 32
                                                                          for number in range(16)]

    # A fence inside the set drops nothing, since the set had begun.
    begun = mxu.parse_packet(beats, fence=1 + 12 * 32 + 1)
    assert begun.dropped_sets == 0
    assert np.array_equal(mxu.bank_image(begun, banks)[:, :, 12], cut_words(words[12], earlier[12], cut))


# Dictionary cut short by wgt_tlast

def cut_dictionary_packet(words, dictionaries, cut):
    """A packet whose wgt_tlast comes on dictionary beat cut - 1, so that it carries no set."""
    beats = mxu.build_packet(words, dictionaries)[:1 + cut]
    beats[-1] = (beats[-1][0], True)
    return beats


def reached_entries(cut):
    """Entries [tile][column][entry] that the first cut dictionary beats write."""
    reached = np.zeros((8, 8, 16), dtype=bool)
    for tile, column, entry in np.ndindex(reached.shape):
        reached[tile, column, entry] = 32 * (entry // 4) + 4 * column + tile // 2 < cut
    return reached


DICTIONARY_CUTS = [1, 4, 31, 32, 69, 70, 127, 128]


@pytest.mark.parametrize("cut", DICTIONARY_CUTS)
def test_cut_dictionary_counts_every_set_missing(cut):
    earlier = random_words(16, 50)
    old = random_dictionaries(50)
    new = random_dictionaries(51)
    first = mxu.parse_packet(mxu.build_packet(earlier, old))
    banks = mxu.bank_image(first)

    packet = mxu.parse_packet(cut_dictionary_packet(random_words(12, 52), new, cut))
    assert packet.format_error
    assert len(packet.sets) == 0
    assert packet.partial_set is None
    assert mxu.length_error(12, 2, 0)

    # The beats that came wrote their entries, and the layer reads every slot as the earlier packet left it.
    reached = reached_entries(cut)
    assert reached.sum() == 8 * cut
    assert np.array_equal(mxu.dictionary_image(packet, mxu.dictionary_image(first)), np.where(reached, new, old))
    found = mxu.words_read(12, 2, packet, banks)
    assert all(np.array_equal(found[tile], earlier[:12]) for tile in range(2))


def test_cut_dictionary_example():
    # Beat 69 is the last: entries 0 to 7 everywhere, 8 to 11 of column 0 and of column 1 in tiles 0 to 3.
    written = reached_entries(70)
    assert written[:, :, :8].all()
    assert written[:, 0, 8:12].all()
    assert written[:4, 1, 8:12].all() and not written[4:, 1, 8:12].any()
    assert not written[:, 2:, 8:].any() and not written[:, :, 12:].any()


@pytest.mark.parametrize("cut", DICTIONARY_CUTS)
@pytest.mark.parametrize("count_type", [mxu.LandingCount, CarriedCount])
def test_packets_after_a_cut_dictionary(cut, count_type):
    old = random_dictionaries(53)
    new = random_dictionaries(54)
    fresh = random_dictionaries(55)
    first = random_words(16, 56)
    second = random_words(16, 57)
    beats = (cut_dictionary_packet(random_words(12, 58), new, cut) + mxu.build_packet(first, fresh)
             + mxu.build_packet(second))

    # Dictionary beats never reach the landed-word count, so even a count kept across headers
    # reports the next packet's sets on their own last beats.
    count = count_type()
    packet = mxu.parse_packet(beats, count)
    mixed = mxu.dictionary_image(packet, old)
    after = mxu.parse_packet(beats[packet.beat_count:], count)
    assert not after.format_error
    assert after.landed_at == [128 + 32 * number + 32 for number in range(16)]
    assert np.array_equal(mxu.dictionary_image(after, mixed), fresh)

    # A packet without DICT keeps the entries as they stand, and a cut one's mix is kept the same way.
    last = mxu.parse_packet(beats[packet.beat_count + after.beat_count:], count)
    assert last.landed_at == [32 * number + 32 for number in range(16)]
    assert np.array_equal(mxu.dictionary_image(last, fresh), fresh)
    assert np.array_equal(mxu.dictionary_image(last, mixed), np.where(reached_entries(cut), new, old))


@pytest.mark.parametrize("cut", [1, 70, 128])
@pytest.mark.parametrize("count_type", [mxu.LandingCount, CarriedCount])
def test_streamed_packet_after_a_cut_dictionary(cut, count_type):
    sets = 257
    streamed = random_words(sets, 59)
    fresh = random_dictionaries(60)
    beats = (cut_dictionary_packet(random_words(12, 61), random_dictionaries(62), cut)
             + mxu.build_packet(streamed, fresh))

    # Every stream set of the streamed packet lands on its own last beat and is read as sent.
    count = count_type()
    packet = mxu.parse_packet(beats, count)
    after = mxu.parse_packet(beats[packet.beat_count:], count)
    assert not after.format_error
    assert after.landed_at == [128 + 32 * number + 32 for number in range(sets)]
    assert np.array_equal(mxu.words_read(sets, 1, after)[0], streamed)
    assert np.array_equal(mxu.dictionary_image(after, mxu.dictionary_image(packet)), fresh)
