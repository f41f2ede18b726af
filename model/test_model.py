# rbd model tests

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rbd_model as model


def make_context(width=16, rows=16, pair=0, **fields):
    registers = model.Registers({"width": width, "rows": rows, **fields})
    return model.MapContext(registers, pair)


def ring_with(rows_of_residuals):
    ring = model.StripRing()
    for y, residual in enumerate(rows_of_residuals):
        ring.write(y, np.array(residual, dtype=np.int64))
    return ring


def one_hot(width, column, value):
    row = [0] * width
    row[column] = value
    return row


# DP tie order and penalty
def test_dp_all_equal_takes_straight():
    cost, decision = model.dp_row(np.full(5, 100), np.full(5, 5), 5, 0)
    assert list(decision) == [2, 2, 2, 2, 2]
    assert list(cost) == [100, 100, 100, 100, 100]


def test_dp_left_wins_tie_against_right():
    previous = np.array([9, 3, 9, 3, 9])
    cost, decision = model.dp_row(np.full(5, 100), previous, 3, 0)
    assert list(decision) == [3, 2, 1, 2, 1]
    assert list(cost) == [100, 100, 100, 100, 100]


def test_dp_far_left_wins_tie_against_far_right():
    previous = np.array([0, 9, 9, 9, 0])
    cost, decision = model.dp_row(np.full(5, 50), previous, 0, 1)
    assert decision[2] == 0
    assert cost[2] == 52


def test_dp_penalty_breaks_tie_for_straight():
    previous = np.array([4, 4, 5, 4, 4])
    cost, decision = model.dp_row(np.full(5, 10), previous, 4, 1)
    assert decision[2] == 2
    assert cost[2] == 11


def test_dp_edge_columns_ignore_outside():
    previous = np.array([7, 7, 1, 7, 7])
    cost, decision = model.dp_row(np.array([0, 0, 0, 0, 0]), previous, 1, 0)
    assert list(decision) == [4, 3, 2, 1, 0]
    assert list(cost) == [0, 0, 0, 0, 0]


def test_first_row_keeps_score():
    cost, decision = model.dp_row(np.array([3, 1, 2]), None, 0, 9)
    assert list(cost) == [3, 1, 2]
    assert list(decision) == [2, 2, 2]


# saturation of cost and score
def test_path_cost_saturates():
    cost, _ = model.dp_row(np.array([65535, 65530, 100]), np.array([10, 10, 10]), 5, 0)
    assert list(cost) == [65535, 65535, 105]


def test_score_saturates_both_ways():
    context = make_context(width=16, shift=[0] * 16)
    ring = ring_with([[32767] * 8 + [0] * 8])
    score = model.score_row(ring, 0, context)
    assert score[0] == 65535
    assert score[8] == 0


def test_row_minimum_takes_lowest_column():
    assert model.row_minimum(np.array([9, 4, 7, 4, 4])) == (4, 1)


# scorer windows at row and beat edges
def test_window_at_left_edge():
    context = make_context(width=16, shift=[0] * 16)
    score = model.score_row(ring_with([one_hot(16, 0, 16)]), 0, context)
    assert list(score) == [32784] + [32752] * 8 + [32768] * 7


def test_window_at_right_edge():
    context = make_context(width=16, shift=[0] * 16)
    score = model.score_row(ring_with([one_hot(16, 15, 16)]), 0, context)
    assert list(score) == [32768] * 8 + [32784] * 8


def test_window_across_beats():
    context = make_context(width=32, shift=[0] * 16)
    score = model.score_row(ring_with([one_hot(32, 15, 16)]), 0, context)
    assert list(score) == [32768] * 8 + [32784] * 8 + [32752] * 8 + [32768] * 8


def test_shift_floors_and_polarity_flips():
    context = make_context(width=16, shift=[2] + [0] * 15)
    score = model.score_row(ring_with([one_hot(16, 0, 3)]), 0, context)
    assert score[0] == 32769
    assert score[1] == 32768
    flipped = make_context(width=16, shift=[2] + [0] * 15, polarity=0b0010, pair=1)
    score = model.score_row(ring_with([one_hot(16, 0, 3)]), 0, flipped)
    assert score[0] == 32768
    assert score[1] == 32769


def test_shift_band_follows_row():
    context = make_context(width=16, rows=128, shift=[0, 3] + [0] * 14)
    ring = model.StripRing()
    ring.write(64, np.array(one_hot(16, 0, 16)))
    score = model.score_row(ring, 64, context)
    assert score[1] == 32768 - 2


# zero rows at a map's start
def test_first_rows_sum_only_own_rows():
    context = make_context(width=16, shift=[0] * 16)
    ring = ring_with([one_hot(16, 0, 16), one_hot(16, 0, 32)])
    assert model.score_row(ring, 1, context)[0] == 32816


def test_previous_map_does_not_leak():
    context = make_context(width=16, rows=16, shift=[0] * 16)
    ring = model.StripRing()
    for y in range(16):
        ring.write(y, np.full(16, 1000))
    ring.write(0, np.array(one_hot(16, 0, 16)))
    assert model.score_row(ring, 0, context)[0] == 32784


# traceback emission and flush order
def test_traceback_flush_order():
    decisions = np.full((17, 32), 3)
    assert model.traceback(decisions, 15, 2, 17) == []
    emitted = model.traceback(decisions, 16, 2, 17)
    assert emitted[0] == (0, 18, False)
    assert emitted[1:] == [(row, 18 - row, True) for row in range(1, 17)]


def test_traceback_sixteen_row_map():
    decisions = np.full((16, 16), 2)
    decisions[15][5] = 1
    decisions[14][4] = 4
    emitted = model.traceback(decisions, 15, 5, 16)
    columns = [column for _, column, _ in emitted]
    assert [row for row, _, _ in emitted] == list(range(16))
    assert columns == [6] * 14 + [4, 5]
    assert all(flush for _, _, flush in emitted)


def test_traceback_normal_row():
    decisions = np.full((40, 16), 2)
    decisions[30][7] = 0
    emitted = model.traceback(decisions, 30, 7, 40)
    assert emitted == [(14, 5, False)]


def test_constant_map_beats():
    context = make_context(width=16, rows=17, fit_dmin=0)
    output = model.run_map(context, np.zeros((17, 16), dtype=np.int64), with_fit=False)
    rows = [(beat >> 26) & 0x3FF for beat in output.beats]
    flushes = [(beat >> 39) & 1 for beat in output.beats]
    assert rows == list(range(17))
    assert flushes == [0] + [1] * 16
    assert output.lasts == [False] * 16 + [True]
    assert all(beat & 0xFFFF == 32768 for beat in output.beats)
    assert all((beat >> 16) & 0x3FF == 0 for beat in output.beats)


# framing error bits and their masks
def test_framing_errors_in_beats():
    context = make_context(width=32, rows=20, fit_dmin=0)
    framing = [{"row": 0, "beat": 0, "tuser": 0}, {"row": 18, "beat": 0, "tlast": 1}]
    output = model.run_map(context, np.full((20, 32), 16), framing, with_fit=False)
    assert output.errors == model.TUSER_MISSING | model.TLAST_EARLY
    first, flushed = output.beats[0], output.beats[-1]
    assert (first >> 40) & 0xF == model.TUSER_MISSING
    assert (output.masks[0] >> 40) & 0xF == 0xF & ~model.TLAST_EARLY
    assert (output.beats[2] >> 40) & 0xF == model.TUSER_MISSING | model.TLAST_EARLY
    assert (flushed >> 40) & 0xF == model.TUSER_MISSING | model.TLAST_EARLY
    assert output.masks[-1] == (1 << 64) - 1


# boundary beat fields
def test_beat_fields():
    assert model.pack_beat(0x1234, 1023, 5, 3, True, True, 0xA) == 0xAF017FF1234
    assert model.pack_beat(0, 0, 1023, 0, False, False, 0) == 0xFFC000000


def test_horizon_rule():
    assert model.horizon_flag(0, 0)
    assert model.horizon_flag(-5, 0)
    assert model.horizon_flag(15, 16)
    assert not model.horizon_flag(16, 16)


# road profile against the polynomial
def test_profile_hand_values():
    assert list(model.road_profile(1 << 16, 0, 0, 2)) == [16, 16]
    assert list(model.road_profile(0, 1 << 24, 0, 4)) == [0, 16, 32, 48]
    assert list(model.road_profile(0, 0, 1 << 28, 4)) == [0, 1, 4, 9]
    assert model.road_profile(0x800, 0, 0, 1)[0] == 1
    assert model.road_profile(-0x800, 0, 0, 1)[0] == 0
    assert model.road_profile(-0x801, 0, 0, 1)[0] == -1
    assert model.road_profile(0x7FFFFFFF, 0, 0, 1)[0] == 131071
    assert model.road_profile(-0x80000000, 0, 0, 1)[0] == -131072


def polynomial(a0, a1, a2, y):
    exact = a0 * 2**16 + a1 * 2**8 * y + a2 * y * y
    return min(max((exact + 2**27) // 2**28, -131072), 131071)


def test_profile_matches_polynomial():
    rng = np.random.default_rng(7)
    extremes = [-(1 << 31), (1 << 31) - 1, 0, 1, -1]
    cases = [(a, b, c) for a in extremes for b in extremes for c in extremes]
    cases += [tuple(int(v) for v in rng.integers(-(1 << 31), 1 << 31, 3)) for _ in range(40)]
    cases += [tuple(int(v) for v in rng.integers(-(1 << 20), 1 << 20, 3)) for _ in range(40)]
    for a0, a1, a2 in cases:
        road = model.road_profile(a0, a1, a2, 1024)
        for y in range(1024):
            assert road[y] == polynomial(a0, a1, a2, y), (a0, a1, a2, y)


def test_residual_invalid_and_saturation():
    residual = model.residual_row([0xFFFF, 0xFFFE, 0, 100], 200)
    assert list(residual) == [0, 32767, -200, -100]
    assert list(model.residual_row([0], 40000)) == [-32768]


if __name__ == "__main__":
    failures = 0
    tests = [(name, test) for name, test in sorted(globals().items()) if name.startswith("test_")]
    for name, test in tests:
        try:
            test()
            print(f"pass {name}", flush=True)
        except AssertionError as error:
            failures += 1
            print(f"FAIL {name}: {error}", flush=True)
    print(f"{len(tests) - failures} of {len(tests)} passed", flush=True)
    sys.exit(1 if failures else 0)
