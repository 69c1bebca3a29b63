LANES = 4
ROWS_PER_LANE = 2
ROWS_PER_SET = LANES * ROWS_PER_LANE
GROUPS = 4
GROUP_BITS = 32
GROUP_MASK = (1 << GROUP_BITS) - 1
SMALLEST_DELAY = 8
DELAY_STEP = 7


def delay(source_lane, group):
    return SMALLEST_DELAY + DELAY_STEP * (LANES * group + source_lane)


def source_of(set_index, row, old_bit):
    # where old bit old_bit of row `row` in set set_index comes from: (set, row, bit)
    group, half = divmod(row, ROWS_PER_LANE)
    source_lane, bit = divmod(old_bit, GROUP_BITS)
    return (set_index - delay(source_lane, group),
            ROWS_PER_LANE * source_lane + half,
            GROUP_BITS * group + bit)


def old_half(set_index, row, history):
    """Old bits O[127:0] of a row; history maps a set index to its eight rows.

    Sets before the last restart have negative indices here, so they read as zero.
    """
    group, half = divmod(row, ROWS_PER_LANE)
    old = 0
    for source_lane in range(LANES):
        source_set = set_index - delay(source_lane, group)
        if source_set < 0:
            continue
        source_row = history[source_set][ROWS_PER_LANE * source_lane + half]
        old |= ((source_row >> (GROUP_BITS * group)) & GROUP_MASK) << (GROUP_BITS * source_lane)
    return old
