"""Weight byte coding, parity and bank words."""

import numpy as np
import pytest

import model.mxu_model as mxu


def covering_dictionaries():
    """Sixteen dictionaries that hold every INT8 value between them."""
    return [list(range(start, start + 16)) for start in range(-128, 128, 16)]


def random_layer(generator, sets):
    dictionaries = generator.integers(-128, 128, size=(8, 8, 16))
    weights = np.zeros((sets, 4, 64), dtype=np.int64)
    for tile in range(8):
        for column in range(8):
            choices = list(dictionaries[tile, column]) + [0, 1, -1]
            weights[:, :, 8 * tile + column] = generator.choice(choices, size=(sets, 4))
    return weights, dictionaries


def test_byte_layout():
    for trim in range(4):
        for index in range(16):
            byte = mxu.encode_byte(trim, index)
            assert byte & 0x3 == trim
            assert (byte >> 2) & 0xF == index
            assert byte & 0x40 == 0
            assert bin(byte).count("1") % 2 == 1


def test_trim_codes_take_precedence():
    dictionary = [0, 1, -1] + list(range(10, 23))
    assert mxu.encode_weight(0, dictionary) & 0x3 == 0b01
    assert mxu.encode_weight(1, dictionary) & 0x3 == 0b10
    assert mxu.encode_weight(-1, dictionary) & 0x3 == 0b11
    assert mxu.encode_weight(12, dictionary) == mxu.encode_byte(0b00, 5)


def test_round_trip_every_int8_value():
    for dictionary in covering_dictionaries():
        for value in dictionary + [0, 1, -1]:
            assert mxu.decode_weight(mxu.encode_weight(value, dictionary), dictionary) == (value, False)


def test_value_outside_dictionary_is_refused():
    with pytest.raises(ValueError):
        mxu.encode_weight(100, list(range(16)))


def test_parity_catches_erased_words():
    dictionary = list(range(-8, 8))
    assert mxu.decode_weight(0x00, dictionary) == (0, True)
    assert mxu.decode_weight(0xFF, dictionary) == (0, True)
    assert mxu.decode_word(0x0000_0000, dictionary) == ([0, 0, 0, 0], True)
    assert mxu.decode_word(0xFFFF_FFFF, dictionary) == ([0, 0, 0, 0], True)


def test_parity_catches_every_single_bit_error():
    dictionary = list(range(100, 116))
    for trim in range(4):
        for index in range(16):
            byte = mxu.encode_byte(trim, index)
            assert not mxu.decode_weight(byte, dictionary)[1]
            for bit in range(8):
                assert mxu.decode_weight(byte ^ 1 << bit, dictionary) == (0, True)


def test_error_exactly_on_even_parity():
    dictionary = list(range(16))
    for byte in range(256):
        assert mxu.decode_weight(byte, dictionary)[1] == (bin(byte).count("1") % 2 == 0)


def test_bit_six_with_odd_parity_decodes():
    dictionary = list(range(-60, -44))
    byte = mxu.encode_byte(mxu.TRIM_CODED, 9) ^ 0xC0
    assert byte & 0x40
    assert mxu.decode_weight(byte, dictionary) == (-51, False)
    assert mxu.decode_weight(mxu.encode_byte(mxu.TRIM_PLUS_ONE) ^ 0xC0, dictionary) == (1, False)


def test_word_byte_order():
    dictionary = list(range(20, 36))
    word = mxu.encode_word([1, 25, -1, 0], dictionary)
    assert (word >> 0) & 0xFF == mxu.encode_byte(mxu.TRIM_PLUS_ONE)
    assert (word >> 8) & 0xFF == mxu.encode_byte(mxu.TRIM_CODED, 5)
    assert (word >> 16) & 0xFF == mxu.encode_byte(mxu.TRIM_MINUS_ONE)
    assert (word >> 24) & 0xFF == mxu.encode_byte(mxu.TRIM_ZERO)
    assert mxu.decode_word(word, dictionary) == ([1, 25, -1, 0], False)


def test_layer_round_trip():
    generator = np.random.default_rng(1)
    weights, dictionaries = random_layer(generator, 40)
    words = mxu.encode_layer(weights, dictionaries)
    decoded, flags = mxu.decode_layer(words, dictionaries)
    assert np.array_equal(decoded, weights)
    assert not flags.any()

    for number, tile, column in [(0, 0, 0), (7, 3, 5), (21, 5, 7), (39, 7, 2)]:
        channel = 8 * tile + column
        expected = mxu.encode_word(weights[number, :, channel], dictionaries[tile, column])
        assert words[number, tile, column] == expected


def test_layer_parity_flags():
    generator = np.random.default_rng(2)
    weights, dictionaries = random_layer(generator, 8)
    words = mxu.encode_layer(weights, dictionaries)
    words[5, 6, 4] ^= 1 << 19
    decoded, flags = mxu.decode_layer(words, dictionaries)
    assert decoded[5, 2, 52] == 0
    assert np.argwhere(flags).tolist() == [[6, 4]]
    assert mxu.parity_registers(flags) == (0, 1 << 20)

    flags[:] = False
    flags[2, 4] = True
    assert mxu.parity_registers(flags) == (1 << 20, 0)

    flags[:] = False
    flags[3, 7] = True
    flags[4, 0] = True
    flags[7, 7] = True
    assert mxu.parity_registers(flags) == (1 << 31, 1 | 1 << 31)
