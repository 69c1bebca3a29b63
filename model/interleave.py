LANES = 4
ROWS_PER_LANE = 2
ROWS_PER_SET = LANES * ROWS_PER_LANE
ROW_BITS = 128
BANKS = 4
PIECES = 4
BANK_BITS = 32
PIECE_BITS = 8
SMALLEST_DELAY = 8
DELAY_STEP = 7

PIECE_MASKS = [(1 << PIECE_BITS) - 1 << BANK_BITS * bank + PIECE_BITS * piece
               for bank in range(BANKS) for piece in range(PIECES)]
LOW_BITS = {4: 0x0F, 2: 0x33, 1: 0x55}


def delay(source_lane, bank):
    return SMALLEST_DELAY + DELAY_STEP * (LANES * bank + source_lane)


def split_column(column):
    # a column and an old-bit index share one layout: 32 bank + 8 piece + 2 lane + half
    bank, rest = divmod(column, BANK_BITS)
    piece, rest = divmod(rest, PIECE_BITS)
    lane, half = divmod(rest, ROWS_PER_LANE)
    return bank, piece, lane, half


def join_column(bank, piece, lane, half):
    return BANK_BITS * bank + PIECE_BITS * piece + ROWS_PER_LANE * lane + half


def source_of(set_index, row, old_bit):
    """(set, row, column) that old bit O[old_bit] of a row reads."""
    lane, half = divmod(row, ROWS_PER_LANE)
    bank, piece, source_lane, source_half = split_column(old_bit)
    return (set_index - delay(source_lane, bank) - piece,
            ROWS_PER_LANE * source_lane + source_half,
            join_column(bank, piece, lane, half))


def reader_of(set_index, row, column):
    """(set, row, old bit) that reads a stored bit."""
    source_lane, source_half = divmod(row, ROWS_PER_LANE)
    bank, piece, lane, half = split_column(column)
    return (set_index + delay(source_lane, bank) + piece,
            ROWS_PER_LANE * lane + half,
            join_column(bank, piece, source_lane, source_half))


def old_halves(set_index, history):
    """Old bits O[127:0] of the eight rows of a set; history maps a set index to its eight rows.

    A piece whose source set is below 0 (before the last restart) reads as zero.
    """
    # word i: every piece as source row i holds it in its source set
    words = []
    for source_row in range(ROWS_PER_SET):
        source_lane = source_row // ROWS_PER_LANE
        word = 0
        for bank in range(BANKS):
            for piece in range(PIECES):
                source_set = set_index - delay(source_lane, bank) - piece
                if source_set >= 0:
                    word |= history[source_set][source_row] & PIECE_MASKS[PIECES * bank + piece]
        words.append(word)

    # Each 8-bit piece position of the eight words is an 8 x 8 bit matrix (source row by destination
    # row). Transposing all sixteen at once in three swap stages turns word i into the old half of row i.
    for step in (4, 2, 1):
        low = LOW_BITS[step] * ((1 << ROW_BITS) - 1) // 0xFF
        high = low << step
        for row in range(ROWS_PER_SET):
            if row & step:
                continue
            first, second = words[row], words[row + step]
            words[row] = (first & low) | (second << step & high)
            words[row + step] = (first >> step & low) | (second & high)
    return words
