PRIMITIVE = 0x11D
FIELD_SIZE = 256
ORDER = 255


def _build_tables():
    exp = [0] * (2 * ORDER)
    log = [0] * FIELD_SIZE
    value = 1
    for power in range(ORDER):
        exp[power] = value
        log[value] = power
        value <<= 1
        if value & 0x100:
            value ^= PRIMITIVE
    for power in range(ORDER, 2 * ORDER):
        exp[power] = exp[power - ORDER]
    return exp, log


EXP, LOG = _build_tables()


def alpha_power(power):
    return EXP[power % ORDER]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


# polynomials over GF(2) as ints, bit i holds the coefficient of x^i

def degree(poly):
    return poly.bit_length() - 1


def clmul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        b >>= 1
    return product


def polymod(dividend, divisor):
    divisor_degree = degree(divisor)
    while dividend and degree(dividend) >= divisor_degree:
        dividend ^= divisor << (degree(dividend) - divisor_degree)
    return dividend


def conjugates(power):
    members = []
    current = power % ORDER
    while current not in members:
        members.append(current)
        current = (current * 2) % ORDER
    return members


def minimal_polynomial(power):
    # product of (x + alpha^c) over the cyclotomic coset, coefficients in GF(2^8)
    coefficients = [1]
    for member in conjugates(power):
        root = alpha_power(member)
        shifted = [0] + coefficients
        for index, coefficient in enumerate(coefficients):
            shifted[index] ^= gf_mul(coefficient, root)
        coefficients = shifted

    if any(c not in (0, 1) for c in coefficients):
        raise ArithmeticError(f"minimal polynomial of alpha^{power} is not binary")
    return sum(c << index for index, c in enumerate(coefficients))


def evaluate_binary(poly, point):
    # poly over GF(2) evaluated at a field element
    total = 0
    power_value = 1
    while poly:
        if poly & 1:
            total ^= power_value
        power_value = gf_mul(power_value, point)
        poly >>= 1
    return total
