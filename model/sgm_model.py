# Balaton-SGM reference model

import os
from collections import namedtuple

# Window width, 12 for the base. The case generator reloads the model with
# SGM_WINDOW set to the width it is asked for, so that every function that
# takes a width defaults to it.
DISPARITIES = int(os.environ.get("SGM_WINDOW", "12"))
COST_MAX = 24
P2_MAX = 103
CONFIDENCE_MAX = 255
PENALTY_RESET = 0x00002008
UNIQUENESS_RESET = 0x00000004

# path name, neighbor offset in x and y
PATHS = (
    ("left", -1, 0),
    ("upper_left", -1, -1),
    ("up", 0, -1),
    ("upper_right", 1, -1),
)

Beat = namedtuple("Beat", "tdata tlast tuser")


# register writes

def penalty_write(word):
    p2 = min((word >> 8) & 0x7F, P2_MAX)
    p1 = min(word & 0x7F, p2)
    return p1, p2


def uniqueness_write(word):
    return word & 0xFF


# census and cost

def census_code(image, x, y):
    center = image[y][x]
    code = 0
    bit = 0
    for dy in range(-2, 3):
        for dx in range(-2, 3):
            if dx == 0 and dy == 0:
                continue
            if image[y + dy][x + dx] < center:
                code |= 1 << bit
            bit += 1
    return code


def census_codes(image, width, height):
    codes = [[None] * width for _ in range(height)]
    for y in range(2, height - 2):
        for x in range(2, width - 2):
            codes[y][x] = census_code(image, x, y)
    return codes


def pixel_costs(left_codes, right_codes, x, base, disparities=DISPARITIES):
    costs = []
    for i in range(disparities):
        d = base + i
        if x - d < 2:
            costs.append(COST_MAX)
        else:
            costs.append((left_codes[x] ^ right_codes[x - d]).bit_count())
    return costs


# window placement

def base_max(disparities=DISPARITIES):
    return (128 - disparities) // 4 * 4


def window_start(prediction, disparities=DISPARITIES):
    """Window base before the clamp. A window of 8 rounds from p + 2, so that
    p lands at positions 2 to 5 rather than on the upper end."""
    lead = 2 if disparities == 8 else 0
    return 4 * ((prediction + lead) // 4) - 4


def window_base(prediction, disparities=DISPARITIES):
    return min(max(window_start(prediction, disparities), 0), base_max(disparities))


def block_bases(predictions, width, height, late_rows, disparities=DISPARITIES):
    columns = (width + 7) // 8
    rows = (height + 7) // 8
    bases = []
    for k in range(rows):
        given = predictions[k] if k < len(predictions) else []
        row = []
        for column in range(columns):
            if k in late_rows or column >= len(given):
                row.append(0)
            else:
                row.append(window_base(given[column], disparities))
        bases.append(row)
    return bases


def offset_label(offset, disparities=DISPARITIES):
    if abs(offset) >= disparities:
        return "none"
    return "%+d" % (offset // 4) if offset else "0"


# path recursion and winner

def path_step(costs, neighbor, offset, p1, p2):
    """One step of a path; offset is the neighbor's base less the pixel's own."""
    disparities = len(costs)
    m = min(neighbor)
    result = []
    for i in range(disparities):
        j = i - offset
        term = m + p2
        if 0 <= j < disparities:
            term = min(term, neighbor[j])
            if j >= 1:
                term = min(term, neighbor[j - 1] + p1)
            if j + 1 < disparities:
                term = min(term, neighbor[j + 1] + p1)
        result.append(costs[i] + term - m)
    return result


def winner(sums):
    best = 0
    for i in range(1, len(sums)):
        if sums[i] < sums[best]:
            best = i
    second = min(s for i, s in enumerate(sums) if abs(i - best) >= 2)
    return best, sums[best], second


# whole stripe

def run_stripe(width, height, left, right, predictions, late_rows, p1, p2, uniqueness,
               frame=False, disparities=DISPARITIES, events=None):
    """Output beats of one stripe in raster order.

    left and right are height x width lists of luma, predictions a list of
    block rows, late_rows the block rows that arrived late. Pass a
    collections.Counter as events to count the cases that occur.
    """
    left_codes = census_codes(left, width, height)
    right_codes = census_codes(right, width, height)
    bases = block_bases(predictions, width, height, late_rows, disparities)
    last = width - 3
    paths = {name: [[None] * width for _ in range(height)] for name, _, _ in PATHS}
    beats = []

    for y in range(2, height - 2):
        row_valid = (y // 8) not in late_rows
        up_valid = ((y - 1) // 8) not in late_rows
        for x in range(2, last + 1):
            base = bases[y // 8][x // 8]
            costs = pixel_costs(left_codes[y], right_codes[y], x, base, disparities)
            if events is not None and x - base < 2:
                events["left_edge_cost"] += 1

            # path costs
            sums = [0] * disparities
            for name, dx, dy in PATHS:
                nx = x + dx
                ny = y + dy
                fresh = nx < 2 or nx > last or ny < 2 or (dy != 0 and not up_valid)
                if fresh:
                    values = costs
                else:
                    offset = bases[ny // 8][nx // 8] - base
                    values = path_step(costs, paths[name][ny][nx], offset, p1, p2)
                    if events is not None:
                        events["offset", name, offset_label(offset, disparities)] += 1
                paths[name][y][x] = values
                for i in range(disparities):
                    sums[i] += values[i]

            # winner and uniqueness
            best, lowest, second = winner(sums)
            confidence = min(second - lowest, CONFIDENCE_MAX)
            invalid = not row_valid or confidence < uniqueness
            if events is not None:
                events["tie"] += sums.count(lowest) > 1
                events["confidence_clamp"] += second - lowest > CONFIDENCE_MAX
                events["invalid_row"] += not row_valid
                events["invalid_margin"] += row_valid and confidence < uniqueness

            tdata = (base + best) | (invalid << 7) | (confidence << 8)
            tuser = (1 | (bool(frame) << 1)) if (x, y) == (2, 2) else 0
            beats.append(Beat(tdata, x == last, tuser))

    return beats
