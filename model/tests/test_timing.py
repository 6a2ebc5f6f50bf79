"""Sizes, set slots, position spacing, rates and latencies."""

import random
from fractions import Fraction

import pytest

import model.mxu_model as mxu


def random_ready(generator, cycles):
    gap = generator.choice([0.1, 0.3, 0.6])
    return [generator.random() >= gap for _ in range(cycles)]


def timer_schedule(positions, sets, ready):
    """Sets of max(P, 4) cycles counted from their first vector, which lets a gap bring a position back early."""
    issues = []
    cycle = 0
    for number in range(sets):
        start = None
        for position in range(positions):
            while cycle < len(ready) and not ready[cycle]:
                cycle += 1
            start = cycle if start is None else start
            issues.append((cycle, number, position))
            cycle += 1
        cycle = max(cycle, start + max(positions, 4))
    return issues


# Sizes

def test_cluster_sizes():
    assert mxu.MACS_PER_CYCLE == 256
    assert mxu.CHANNELS == 64
    assert mxu.WEIGHT_BANKS == 8
    assert mxu.ACCUMULATOR_BANKS == 4
    assert mxu.TILES * mxu.SRAMS_PER_TILE == 96
    assert mxu.DRAIN_WORDS_PER_POSITION == 32
    assert mxu.BEATS_PER_POSITION == 8


def test_id_register():
    assert mxu.ID_VALUE == 0x4D58_0408


# Set slots

def test_slots_without_gaps():
    assert [cycle for cycle, _, _ in mxu.issue_schedule(1, 4)] == [0, 4, 8, 12]
    assert [cycle for cycle, _, _ in mxu.issue_schedule(3, 2)] == [0, 1, 2, 4, 5, 6]
    assert [cycle for cycle, _, _ in mxu.issue_schedule(8, 2)] == list(range(16))


def test_two_cycle_gap_after_first_vector():
    ready = [True, False, False, True]
    issues = mxu.issue_schedule(2, 3, ready)
    assert issues[:4] == [(0, 0, 0), (3, 0, 1), (6, 1, 0), (7, 1, 1)]
    assert mxu.spacing_violations(issues) == []


def test_spacing_check_catches_timed_sets():
    issues = timer_schedule(2, 3, [True, False, False, True])
    assert issues[:4] == [(0, 0, 0), (3, 0, 1), (4, 1, 0), (5, 1, 1)]
    assert mxu.spacing_violations(issues) == [(1, 3, 5)]


@pytest.mark.parametrize("positions", [1, 2, 3, 4, 5, 64])
def test_spacing_with_random_gaps(positions):
    generator = random.Random(positions)
    for _ in range(200):
        sets = generator.randrange(1, 12)
        ready = random_ready(generator, 4 * sets * max(positions, 4))
        issues = mxu.issue_schedule(positions, sets, ready)
        assert mxu.spacing_violations(issues) == []
        assert [position for _, _, position in issues] == list(range(positions)) * sets
        assert all(cycle >= len(ready) or ready[cycle] for cycle, _, _ in issues)


# Rates

@pytest.mark.parametrize("positions, rate", [(1, 64), (2, 128), (3, 192), (4, 256), (64, 256)])
def test_compute_window_rate(positions, rate):
    assert mxu.compute_window_rate(positions) == rate


@pytest.mark.parametrize("positions, sets", [(1, 7), (3, 5), (4, 9), (17, 3)])
def test_schedule_meets_compute_window_rate(positions, sets):
    issues = mxu.issue_schedule(positions, sets)
    slots = max(positions, 4)
    window = issues[-1][0] + 1 + slots - positions
    assert window == sets * slots
    assert Fraction(256 * len(issues), window) == mxu.compute_window_rate(positions)


def test_streamed_bound():
    assert mxu.streamed_rate_bound(8) == 64
    assert mxu.streamed_rate_bound(24) == 192
    assert mxu.streamed_rate_bound(32) == 256
    assert mxu.streamed_rate_bound(64) == 256


def test_layer_rate():
    assert mxu.layer_rate(32, 4, 35) == Fraction(256 * 32 * 4, 32 * 4 + 32 * 4 + 35)
    assert mxu.layer_rate(1024, 64, 0) < mxu.compute_window_rate(64)
    assert mxu.layer_rate(1, 1) == Fraction(256, 4 + 32 + 35)


@pytest.mark.parametrize("positions", [4, 17, 64])
def test_drain_as_long_as_window_at_32_sets(positions):
    assert mxu.layer_rate(32, positions, 0) == Fraction(256, 2)


# Latencies

def test_latency_constants():
    assert mxu.SPINE_STAGES == 4
    assert mxu.TILE_LATENCY == 16
    assert mxu.TILE_LATENCY <= mxu.TILE_LATENCY_BUDGET == 16
    assert mxu.PIPELINE_LATENCY_MAX == 35
    assert mxu.ACCUMULATOR_LOOP == 2
    assert mxu.ACCUMULATOR_LOOP < mxu.SLOTS_PER_SET_MIN == 4
    assert mxu.FENCE_DELAY == 16


def test_tile_latency_grows_with_columns():
    assert mxu.tile_latency(6) == 14
    assert mxu.tile_latency(8) == 16
