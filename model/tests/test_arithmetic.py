"""Accumulation, requantizer and the output stream."""

import random
from fractions import Fraction

import numpy as np
import pytest

import model.mxu_model as mxu


def rounded(sum_value, scale, shift, relu):
    """Requantizer result by exact fractions, for comparison."""
    result = round(Fraction(sum_value * scale, 1 << shift))
    if relu:
        result = max(result, 0)
    return min(max(result, -128), 127)


# Requantizer

@pytest.mark.parametrize("sum_value, scale, shift, expected", [
    (-37, 3, 1, -56),
    (5, 1, 1, 2),
    (7, 1, 1, 4),
])
def test_specification_examples(sum_value, scale, shift, expected):
    assert mxu.requantize(sum_value, scale, shift) == expected


@pytest.mark.parametrize("shift", [1, 2, 3, 7, 12, 20, 24])
def test_ties_go_to_even(shift):
    half = 1 << (shift - 1)
    for quotient in range(-5, 5):
        tie = (quotient << shift) + half
        even = quotient if quotient % 2 == 0 else quotient + 1
        assert mxu.requantize(tie, 1, shift) == even
        if shift > 1:
            assert mxu.requantize(tie + 1, 1, shift) == quotient + 1
            assert mxu.requantize(tie - 1, 1, shift) == quotient


@pytest.mark.parametrize("shift", [16, 24, 31])
def test_ties_at_large_shifts(shift):
    scale = 1 << 15
    for quotient in range(-4, 4):
        sum_value = (2 * quotient + 1) << (shift - 16)
        even = quotient if quotient % 2 == 0 else quotient + 1
        assert mxu.requantize(sum_value, scale, shift) == even


def test_shift_zero_is_exact():
    assert mxu.requantize(-100, 1, 0) == -100
    assert mxu.requantize(63, 2, 0) == 126


def test_relu_and_clip():
    assert mxu.requantize(1000, 1, 0) == 127
    assert mxu.requantize(-1000, 1, 0) == -128
    assert mxu.requantize(-1000, 1, 0, relu=True) == 0
    assert mxu.requantize(-1, 1, 1) == 0
    assert mxu.requantize(-3, 1, 1) == -2
    assert mxu.requantize(-3, 1, 1, relu=True) == 0
    assert mxu.requantize((1 << 27) - 1, 0xFFFF, 0) == 127
    assert mxu.requantize(-(1 << 27), 0xFFFF, 31) == -128


def test_random_against_fractions():
    generator = random.Random(9)
    for _ in range(3000):
        sum_value = generator.randrange(-(1 << 27), 1 << 27) >> generator.randrange(0, 27)
        scale = generator.randrange(0, 1 << 16)
        shift = generator.randrange(0, 32)
        relu = generator.random() < 0.5
        assert mxu.requantize(sum_value, scale, shift, relu) == rounded(sum_value, scale, shift, relu)


def test_requantizer_operands_checked():
    with pytest.raises(ValueError):
        mxu.requantize(1 << 27, 1, 0)
    with pytest.raises(ValueError):
        mxu.requantize(0, 1 << 16, 0)
    with pytest.raises(ValueError):
        mxu.requantize(0, 1, 32)


# Accumulation

def test_sums_match_loops():
    generator = np.random.default_rng(10)
    activations = generator.integers(-128, 128, size=(3, 2, 4))
    weights = generator.integers(-128, 128, size=(3, 4, 64))
    sums = mxu.accumulate(activations, weights)
    for position in range(2):
        for channel in range(64):
            expected = sum(int(activations[number, position, row]) * int(weights[number, row, channel])
                           for number in range(3) for row in range(4))
            assert sums[position, channel] == expected


@pytest.mark.parametrize("activation, weight", [(-128, -128), (-128, 127), (127, -128), (127, 127)])
def test_widest_sums_fit(activation, weight):
    activations = np.full((1024, 64, 4), activation)
    weights = np.full((1024, 4, 64), weight)
    sums = mxu.accumulate(activations, weights)
    assert (sums == 4096 * activation * weight).all()
    assert mxu.fits_signed(sums, 28)
    assert mxu.fits_signed(4 * activation * weight, 18)


def test_width_limits():
    assert mxu.fits_signed((1 << 27) - 1, 28)
    assert mxu.fits_signed(-(1 << 27), 28)
    assert not mxu.fits_signed(1 << 27, 28)
    assert not mxu.fits_signed(-(1 << 27) - 1, 28)
    assert mxu.fits_signed(1 << 16, 18)
    assert not mxu.fits_signed(1 << 17, 18)


def test_widths_are_tight(monkeypatch):
    activations = np.full((1024, 2, 4), -128)
    weights = np.full((1024, 4, 64), -128)

    # One bit less than the specification on either width must overflow.
    monkeypatch.setattr(mxu, "ACCUMULATOR_BITS", 27)
    with pytest.raises(OverflowError):
        mxu.accumulate(activations, weights)
    monkeypatch.setattr(mxu, "ACCUMULATOR_BITS", 28)
    monkeypatch.setattr(mxu, "COLUMN_SUM_BITS", 17)
    with pytest.raises(OverflowError):
        mxu.accumulate(activations, weights)


def test_operands_checked():
    with pytest.raises(ValueError):
        mxu.accumulate(np.zeros((1025, 1, 4)), np.zeros((1025, 4, 64)))
    with pytest.raises(ValueError):
        mxu.accumulate(np.zeros((1, 65, 4)), np.zeros((1, 4, 64)))
    with pytest.raises(ValueError):
        mxu.accumulate(np.full((1, 1, 4), 128), np.zeros((1, 4, 64)))
    with pytest.raises(ValueError):
        mxu.accumulate(np.zeros((1, 1, 4)), np.zeros((1, 4, 48)))


# Streams at the ports

def test_activation_beats():
    activations = np.arange(2 * 2 * 3 * 4).reshape(2, 2, 3, 4) - 20
    beats = mxu.pack_activations(activations)
    assert len(beats) == 12
    assert [number for number, (_, last) in enumerate(beats) if last] == [5, 11]
    assert beats[7][0] == mxu.pack_bytes(activations[1, 0, 1])
    assert beats[0][0] == 0xEFEEEDEC


def test_output_beats():
    results = (np.arange(2 * 64).reshape(2, 64) % 256) - 128
    beats = mxu.pack_output(results)
    assert len(beats) == 16
    assert [number for number, (_, last) in enumerate(beats) if last] == [15]
    assert (beats[9][0] >> 40) & 0xFF == results[1, 13] & 0xFF
    assert beats[7][0] >> 56 == results[0, 63] & 0xFF
    assert beats[0][0] & 0xFF == 0x80
    assert np.array_equal(mxu.unpack_output(beats), results)


def test_output_last_checked():
    beats = mxu.pack_output(np.zeros((1, 64), dtype=np.int64))
    beats[2] = (beats[2][0], True)
    with pytest.raises(ValueError):
        mxu.unpack_output(beats)


def test_drain_words():
    sums = np.zeros((2, 64), dtype=np.int64)
    sums[0, 0] = -1
    sums[0, 1] = (1 << 27) - 1
    sums[0, 14] = 5
    sums[1, 63] = -(1 << 27)
    words = mxu.drain_words(sums)
    assert len(words) == 2 * 32
    assert [word[:3] for word in words[:5]] == [(0, 0, 0), (0, 0, 1), (0, 0, 2), (0, 0, 3), (0, 1, 0)]
    assert words[0][3] == 0x07FF_FFFF_FFFF_FFFF
    assert words[7] == (0, 1, 3, 5)
    assert words[-1] == (1, 7, 3, 0xF800_0000_0000_0000)


def test_layer_from_packet():
    generator = np.random.default_rng(11)
    tiles, sets, positions = 2, 3, 5
    dictionaries = generator.integers(-128, 128, size=(8, 8, 16))
    indices = generator.integers(0, 16, size=(sets, 4, 64))
    weights = np.array([[[dictionaries[channel // 8, channel % 8, indices[number, row, channel]]
                          for channel in range(64)] for row in range(4)] for number in range(sets)])
    activations = generator.integers(-128, 128, size=(tiles, sets, positions, 4))
    scales = generator.integers(0, 1 << 16, size=64)

    packet = mxu.parse_packet(mxu.build_packet(mxu.encode_layer(weights, dictionaries), dictionaries))
    decoded, flags = mxu.decode_layer(packet.sets, packet.dictionaries)
    assert not flags.any()
    results = mxu.run_layer(activations, decoded, scales, 18, relu=True)

    for tile in range(tiles):
        for position in range(positions):
            for channel in range(64):
                total = sum(int(activations[tile, number, position, row]) * int(weights[number, row, channel])
                            for number in range(sets) for row in range(4))
                expected = rounded(total, int(scales[channel]), 18, True)
                assert results[tile, position, channel] == expected
