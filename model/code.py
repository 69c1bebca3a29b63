from .gf import EXP, ORDER, clmul, minimal_polynomial, polymod

OLD_BITS = 128
PAYLOAD_BITS = 111
INFO_BITS = OLD_BITS + PAYLOAD_BITS
CHECK_BITS = 16
ROW_BITS = 128
CODEWORD_BITS = 256

M1 = minimal_polynomial(1)
M3 = minimal_polynomial(3)
GENERATOR = clmul(M1, M3)

OLD_MASK = (1 << OLD_BITS) - 1
PAYLOAD_MASK = (1 << PAYLOAD_BITS) - 1
CHECK_MASK = (1 << CHECK_BITS) - 1


def _parity_matrix():
    # row i selects the information bits that feed check bit r[i]
    columns = [polymod(1 << (CHECK_BITS + j), GENERATOR) for j in range(INFO_BITS)]
    rows = []
    for i in range(CHECK_BITS):
        rows.append(sum(1 << j for j, column in enumerate(columns) if column >> i & 1))
    return rows


PARITY_ROWS = _parity_matrix()


def parity(value):
    return value.bit_count() & 1


def information(old, payload):
    return (old & OLD_MASK) | ((payload & PAYLOAD_MASK) << OLD_BITS)


def check_bits(info):
    remainder = 0
    for i, row in enumerate(PARITY_ROWS):
        remainder |= ((info & row).bit_count() & 1) << i
    return remainder


def check_bits_by_division(info):
    return polymod(info << CHECK_BITS, GENERATOR)


def encode_row(old, payload):
    info = information(old, payload)
    remainder = check_bits(info)
    extension = parity(info) ^ parity(remainder)
    return (payload & PAYLOAD_MASK) | (remainder << PAYLOAD_BITS) | (extension << (ROW_BITS - 1))


def row_payload(row):
    return row & PAYLOAD_MASK


def codeword(old, row):
    # c[15:0] = r, c[254:16] = u, c[255] = extension
    info = information(old, row)
    remainder = (row >> PAYLOAD_BITS) & CHECK_MASK
    extension = row >> (ROW_BITS - 1) & 1
    return remainder | (info << CHECK_BITS) | (extension << ORDER)


def syndrome(word, power):
    total = 0
    for i in range(ORDER):
        if word >> i & 1:
            total ^= EXP[(power * i) % ORDER]
    return total


def codeword_ok(word):
    return syndrome(word, 1) == 0 and syndrome(word, 3) == 0 and word.bit_count() % 2 == 0

