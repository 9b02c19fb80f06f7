"""GF(2^8) arithmetic and the shortened RS(240,232) code of the ring frames.

The field polynomial is x^8+x^4+x^3+x^2+1 with alpha = 2. The code is
RS(255,247) shortened to 240 symbols, with generator roots alpha^0 to alpha^7.
The byte at offset o of a codeword is the coefficient of x^(239-o), so the
parity bytes sit at offsets 232 to 239.
"""

FIELD_POLY = 0x11D
N = 240
K = 232
PARITY = N - K
T = PARITY // 2

# field tables
EXP = [0] * 510
LOG = [0] * 256
_value = 1
for _power in range(255):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= FIELD_POLY
for _power in range(255, 510):
    EXP[_power] = EXP[_power - 255]

# multiplication rows, MUL[a][b] = a * b
MUL = [[0] * 256 for _ in range(256)]
for _a in range(1, 256):
    for _b in range(1, 256):
        MUL[_a][_b] = EXP[LOG[_a] + LOG[_b]]


def gf_mul(a, b):
    return MUL[a][b]


def gf_inv(a):
    if a == 0:
        raise ZeroDivisionError("inverse of zero in GF(2^8)")
    return EXP[255 - LOG[a]]


def gf_pow(a, n):
    if a == 0:
        return 0 if n else 1
    return EXP[(LOG[a] * n) % 255]


def poly_eval(coefficients, x):
    """Evaluate a polynomial given lowest order first."""
    result = 0
    row = MUL[x]
    for coefficient in reversed(coefficients):
        result = row[result] ^ coefficient
    return result


def _generator():
    poly = [1]
    for root in range(PARITY):
        factor = EXP[root]
        product = [0] * (len(poly) + 1)
        for i, coefficient in enumerate(poly):
            product[i] ^= MUL[coefficient][factor]
            product[i + 1] ^= coefficient
        poly = product
    return poly


# generator, lowest order first, monic
GENERATOR = _generator()
_FEEDBACK_ROWS = [MUL[GENERATOR[PARITY - 1 - i]] for i in range(PARITY)]


def parity_bytes(data):
    """Parity bytes (offsets 232 to 239) of 232 data bytes."""
    if len(data) != K:
        raise ValueError("expected %d data bytes" % K)
    register = [0] * PARITY
    rows = _FEEDBACK_ROWS
    for byte in data:
        feedback = byte ^ register[0]
        if feedback:
            register = [register[i + 1] ^ rows[i][feedback] for i in range(PARITY - 1)] + [rows[PARITY - 1][feedback]]
        else:
            register = register[1:] + [0]
    return register


def encode(data):
    """Systematic codeword of 240 bytes."""
    return list(data) + parity_bytes(data)


_SYNDROME_ROWS = [MUL[EXP[j]] for j in range(PARITY)]


def syndromes(codeword):
    """S_j = c(alpha^j) for j = 0 to 7."""
    if len(codeword) != N:
        raise ValueError("expected %d bytes" % N)
    result = []
    for row in _SYNDROME_ROWS:
        value = 0
        for byte in codeword:
            value = row[value] ^ byte
        result.append(value)
    return result


def berlekamp_massey(syndrome):
    """Error locator (lowest order first) and its register length L."""
    locator = [1] + [0] * PARITY
    previous = [1] + [0] * PARITY
    length = 0
    shift = 1
    previous_discrepancy = 1
    for step in range(PARITY):
        discrepancy = syndrome[step]
        for i in range(1, length + 1):
            discrepancy ^= MUL[locator[i]][syndrome[step - i]]
        if discrepancy == 0:
            shift += 1
            continue
        scale = MUL[discrepancy][gf_inv(previous_discrepancy)]
        updated = list(locator)
        for i in range(PARITY + 1 - shift):
            updated[i + shift] ^= MUL[scale][previous[i]]
        if 2 * length <= step:
            previous = locator
            length = step + 1 - length
            previous_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        locator = updated
    return locator[:length + 1] + [0] * (PARITY - length), length


def chien_search(locator, length):
    """Offsets o (0 to 239) whose position X = alpha^(239-o) has locator(1/X) = 0."""
    coefficients = locator[:length + 1]
    found = []
    for offset in range(N):
        exponent = N - 1 - offset
        if poly_eval(coefficients, EXP[(255 - exponent) % 255]) == 0:
            found.append(offset)
    return found


def forney(syndrome, locator, length, offsets):
    """Error values for the given offsets, first generator root alpha^0."""
    evaluator = [0] * PARITY
    for i in range(PARITY):
        if syndrome[i] == 0:
            continue
        for j in range(min(length, PARITY - 1 - i) + 1):
            evaluator[i + j] ^= MUL[syndrome[i]][locator[j]]
    derivative = [locator[i] if i % 2 == 1 else 0 for i in range(1, length + 1)]
    values = []
    for offset in offsets:
        exponent = N - 1 - offset
        position = EXP[exponent]
        inverse = EXP[(255 - exponent) % 255]
        numerator = MUL[position][poly_eval(evaluator, inverse)]
        denominator = poly_eval(derivative, inverse)
        values.append(MUL[numerator][gf_inv(denominator)])
    return values


def decode(codeword):
    """Return (corrected bytes, corrected symbol count, failed).

    A lane fails when the locator degree L exceeds 4 or the number of roots
    among the 240 valid positions differs from L. A failed lane is returned
    uncorrected with a count of zero.
    """
    received = list(codeword)
    syndrome = syndromes(received)
    if not any(syndrome):
        return received, 0, False
    locator, length = berlekamp_massey(syndrome)
    if length > T:
        return received, 0, True
    offsets = chien_search(locator, length)
    if len(offsets) != length:
        return received, 0, True
    values = forney(syndrome, locator, length, offsets)
    for offset, value in zip(offsets, values):
        received[offset] ^= value
    return received, length, False


# Parity poison, XORed onto the eight recomputed parity bytes (offsets 232 to
# 239) of a lane that failed, so that the next node fails the lane again
# instead of taking the uncorrected data with valid parity. Its locator has no
# root in the field, so it is at least five symbols from every codeword.
# Every nonzero multiple of it decodes alike (0xFF bytes too), and 0x01 bytes
# need one XOR per parity byte.
PARITY_POISON = (0x01,) * PARITY
PARITY_POISON_WORD = int.from_bytes(bytes(PARITY_POISON), "big")


def poison(codeword):
    """Codeword with PARITY_POISON applied to its parity bytes."""
    return list(codeword[:K]) + [byte ^ mask for byte, mask in zip(codeword[K:], PARITY_POISON)]
