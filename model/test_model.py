# Balaton-SGM reference model tests

import importlib.util
import os
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sgm_model as model


def flat_patch(value=100):
    return [[value] * 5 for _ in range(5)]


def noise_image(width, height, seed):
    state = seed
    image = []
    for _ in range(height):
        row = []
        for _ in range(width):
            state = (state * 1103515245 + 12345) % (1 << 31)
            row.append(state >> 23)
        image.append(row)
    return image


# census

def test_census_bit_order():
    # one darker neighbor at (row, column) of the 5x5 window sets one bit
    expected = {(0, 0): 0, (0, 4): 4, (1, 0): 5, (2, 1): 11, (2, 3): 12, (3, 2): 16, (4, 4): 23}
    for (row, column), bit in expected.items():
        patch = flat_patch()
        patch[row][column] = 99
        assert model.census_code(patch, 2, 2) == 1 << bit, (row, column)


def test_census_compare_is_strict():
    patch = flat_patch()
    patch[0][0] = 101
    assert model.census_code(patch, 2, 2) == 0
    patch = flat_patch(99)
    patch[2][2] = 100
    assert model.census_code(patch, 2, 2) == 0xFFFFFF


# cost

def test_cost_at_left_edge():
    left = [0] * 12
    right = [0b1111, 0b1111, 0, 0b0001, 0b1111, 0xFFFFFF] + [0] * 6

    # x = 4, base 0: disparities 0 to 2 reach columns 4 to 2, the rest lie left of column 2
    left[4] = 0b1111
    assert model.pixel_costs(left, right, 4, 0) == [0, 3, 4] + [24] * 9

    # x = 9, base 4: disparities 4 to 7 reach columns 5 to 2
    left[9] = 0xFFFFFF
    right[2] = 0xFFFFFE
    assert model.pixel_costs(left, right, 9, 4) == [0, 20, 23, 1] + [24] * 8


# window placement

def test_window_base():
    expected = {0: 0, 3: 0, 4: 0, 7: 0, 8: 4, 11: 4, 12: 8, 119: 112, 120: 116,
                127: 116, 128: 116, 200: 116, 255: 116}
    for prediction, base in expected.items():
        assert model.window_base(prediction) == base, prediction


def test_window_base_narrow_window():
    assert model.base_max(8) == 120
    assert model.base_max(11) == 116
    assert model.window_base(127, 8) == 120
    assert model.window_base(255, 8) == 120
    assert model.window_base(121, 8) == 116
    assert model.window_base(122, 8) == 120


def test_window_base_of_eight():
    expected = {0: 0, 1: 0, 2: 0, 5: 0, 6: 4, 9: 4, 10: 8, 42: 40, 43: 40, 45: 40, 46: 44,
                117: 112, 118: 116, 121: 116, 122: 120, 126: 120, 127: 120, 200: 120, 255: 120}
    for prediction, base in expected.items():
        assert model.window_base(prediction, 8) == base, prediction


def test_prediction_place_in_window():
    # a window of 8 takes p at positions 2 to 5, the base's window of 12 at 4 to 7
    for prediction in range(2, 123):
        assert 2 <= prediction - model.window_base(prediction, 8) <= 5, prediction
    for prediction in range(4, 120):
        assert 4 <= prediction - model.window_base(prediction) <= 7, prediction

    # the base's rule would put a prediction of 43 on the upper end of an 8-wide window
    assert model.window_start(43) == 36
    assert model.window_start(43, 8) == 40


def test_plane_of_eight_predicted_exactly():
    # disparity 43 predicted exactly wins at position 3 of the window 40 to 47
    width, height = 64, 8
    left = noise_image(width, height, 13)
    right = [row[43:] + row[:43] for row in noise_image(width, height, 13)]
    beats = model.run_stripe(width, height, left, right, [[43] * 8], set(), 8, 32, 0, disparities=8)
    columns = width - 4
    inside = [beat for index, beat in enumerate(beats) if index % columns + 2 >= 40 + 7 + 2]
    assert inside and all(beat.tdata & 0xFF == 43 for beat in inside)


def test_window_from_environment():
    # a second copy of the model, loaded with SGM_WINDOW set, takes 8 as its default
    spec = importlib.util.spec_from_file_location("sgm_model_eight", model.__file__)
    narrow = importlib.util.module_from_spec(spec)
    saved = os.environ.get("SGM_WINDOW")
    os.environ["SGM_WINDOW"] = "8"
    try:
        spec.loader.exec_module(narrow)
    finally:
        if saved is None:
            del os.environ["SGM_WINDOW"]
        else:
            os.environ["SGM_WINDOW"] = saved
    assert narrow.DISPARITIES == 8
    assert narrow.base_max() == 120 and narrow.window_base(43) == 40
    assert narrow.block_bases([[43, 122]], 16, 8, set()) == [[40, 120]]
    assert model.DISPARITIES == 12 and model.window_base(43) == 36


def test_late_and_missing_blocks_use_base_zero():
    bases = model.block_bases([[20, 20, 20], [20, 20], [20, 20, 20]], 24, 24, {2})
    assert bases == [[16, 16, 16], [16, 16, 0], [0, 0, 0]]


# path recursion

NEIGHBOR = [6, 2, 9, 9, 4, 20, 20, 20, 5, 14, 7, 30]
COSTS = list(range(12))


def test_path_step_aligned():
    assert model.path_step(COSTS, NEIGHBOR, 0, 3, 10) == [3, 1, 5, 8, 6, 10, 16, 13, 11, 15, 15, 19]


def test_path_step_neighbor_above():
    # neighbor base 4 above: own positions 0 to 3 are absent
    assert model.path_step(COSTS, NEIGHBOR, 4, 3, 10) == [10, 11, 12, 13, 7, 5, 9, 12, 10, 14, 20, 17]


def test_path_step_neighbor_below():
    # neighbor base 4 below: own positions 8 to 11 are absent, and m = 2 lies outside the overlap
    assert model.path_step(COSTS, NEIGHBOR, -4, 3, 10) == [2, 6, 12, 9, 7, 11, 11, 15, 18, 19, 20, 21]


def test_path_step_no_overlap():
    for offset in (12, -12, 40):
        assert model.path_step(COSTS, NEIGHBOR, offset, 3, 10) == [c + 10 for c in COSTS], offset


# winner

def test_winner_tie_and_second():
    sums = [45, 40, 40, 41, 70, 70, 70, 70, 70, 70, 70, 43]
    assert model.winner(sums) == (1, 40, 41)


def test_winner_confidence_clamp():
    assert model.winner([0] + [300] * 11) == (0, 0, 300)

    # identical images and the largest penalties push S2 - S1 past 255
    image = noise_image(24, 8, 3)
    events = Counter()
    beats = model.run_stripe(24, 8, image, image, [[0] * 3], set(), 103, 103, 0, events=events)
    assert events["confidence_clamp"] > 0
    assert max(beat.tdata >> 8 for beat in beats) == 255


# register writes

def test_penalty_clamp():
    assert model.penalty_write(0x00002008) == (8, 32)
    assert model.penalty_write(0xFFFF7F7F) == (103, 103)
    assert model.penalty_write(0x00003C64) == (60, 60)
    assert model.penalty_write(0x00006450) == (80, 100)
    assert model.penalty_write(0x000020FF) == (32, 32)
    assert model.penalty_write(0x00000000) == (0, 0)


def test_uniqueness_write():
    assert model.uniqueness_write(0x12345678) == 0x78
    assert model.uniqueness_write(0x000000FF) == 255


# stripe

def test_beat_framing():
    width, height = 20, 9
    image = noise_image(width, height, 7)
    beats = model.run_stripe(width, height, image, image, [[4] * 3] * 2, set(), 8, 32, 4, frame=True)
    assert len(beats) == (width - 4) * (height - 4)
    assert [beat.tuser for beat in beats[:2]] == [3, 0]
    assert [i for i, beat in enumerate(beats) if beat.tlast] == [15, 31, 47, 63, 79]


def test_invalid_block_row():
    width, height = 16, 24
    left = noise_image(width, height, 11)
    right = noise_image(width, height, 11)
    right = [row[3:] + row[:3] for row in right]
    predictions = [[12, 12]] * 3
    valid = model.run_stripe(width, height, left, right, predictions, set(), 8, 32, 0)
    late = model.run_stripe(width, height, left, right, predictions, {1}, 8, 32, 0)
    columns = width - 4

    # rows above the late block row are unchanged, rows in it are invalid with base 0
    assert late[:6 * columns] == valid[:6 * columns]
    for beat in late[6 * columns:14 * columns]:
        assert beat.tdata & 0x80
        assert beat.tdata & 0x7F < 12
    for beat in late[14 * columns:]:
        assert not beat.tdata & 0x80

    # upper paths below it start afresh, as in a stripe whose first output row is 16
    cropped = model.run_stripe(width, 10, left[14:], right[14:], [[12, 12]] * 2, set(), 8, 32, 0)
    assert [beat.tdata for beat in late[14 * columns:]] == [beat.tdata for beat in cropped]


def test_narrow_window_runs():
    width, height = 24, 8
    image = noise_image(width, height, 5)
    beats = model.run_stripe(width, height, image, image, [[255] * 3], set(), 8, 32, 0, disparities=8)
    assert all(120 <= beat.tdata & 0x7F <= 127 for beat in beats)
