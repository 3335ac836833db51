ANTENNAS = 4
TERMS = 4

# entry index of (i, j), i <= j, in the stored upper triangle
ENTRY = {}
for _i in range(TERMS):
    for _j in range(_i, TERMS):
        ENTRY[(_i, _j)] = len(ENTRY)

WORD_BITS = 24
COEF_BITS = 16
DIAG_MSB = 21
VALUE_SHIFT = 23
SCALE_EXP = 22
COEF_SHIFT = 7


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def normalize(value, scale):
    # value * 2^scale rounded half up, for scale -13 to 21
    return saturate((value * (1 << (scale + 13)) + (1 << 12)) >> 13, WORD_BITS)


def rsqrt(pivot):
    # returns (mantissa, exponent) with 1/sqrt(pivot / 2^46) ~ mantissa * 2^(exponent - 22)
    exponent = max(0, (45 - (pivot.bit_length() - 1)) // 2)
    radicand = pivot << (2 * exponent)
    root = 0
    remainder = 0
    for pair in range(23, -1, -1):
        remainder = (remainder << 2) | ((radicand >> (2 * pair)) & 3)
        trial = (root << 2) | 1
        if remainder >= trial:
            remainder -= trial
            root = (root << 1) | 1
        else:
            root <<= 1
    mantissa = ((1 << 45) - 1) // root
    return mantissa, exponent


def scale(acc, mantissa, exponent):
    # the exponent is applied before the rounding so that a large reciprocal keeps its precision
    value = saturate(round_shift(acc, VALUE_SHIFT - exponent), WORD_BITS)
    return saturate(round_shift(value * mantissa, SCALE_EXP), WORD_BITS)


def cmul_conj(a, b):
    # conj(a) * b, exact
    return (a[0] * b[0] + a[1] * b[1], a[0] * b[1] - a[1] * b[0])


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def solve(cov, xcorr, diag_load):
    """cov: 10 (re, im) entries; xcorr: 4 antennas x 4 (re, im); diag_load: unsigned 32-bit.

    Returns (coefs, pivot_error), coefs as 4 antennas x 4 (re, im) in Q5.11.
    """
    zero = [[(0, 0)] * TERMS for _ in range(ANTENNAS)]

    # loaded diagonal and block scale
    diag = [wrap(cov[ENTRY[(i, i)]][0], 32) + (diag_load & 0xFFFFFFFF) for i in range(TERMS)]
    peak = max(diag)
    if peak <= 0:
        return zero, True
    block = DIAG_MSB - (peak.bit_length() - 1)

    upper = {}
    for (i, j), e in ENTRY.items():
        if i == j:
            upper[(i, j)] = (normalize(diag[i], block), 0)
        else:
            upper[(i, j)] = (normalize(wrap(cov[e][0], 32), block),
                             normalize(wrap(cov[e][1], 32), block))
    target = [[(normalize(wrap(xcorr[a][i][0], 32), block - 2),
                normalize(wrap(xcorr[a][i][1], 32), block - 2))
               for i in range(TERMS)] for a in range(ANTENNAS)]

    # factorization A = U^H U with the forward solve U^H y = p
    pivots = []
    forward = [[None] * TERMS for _ in range(ANTENNAS)]
    for j in range(TERMS):
        pivot = upper[(j, j)][0] << 24
        for k in range(j):
            u = upper[(k, j)]
            pivot -= u[0] * u[0] + u[1] * u[1]
        if pivot <= 0:
            return zero, True
        mantissa, exponent = rsqrt(pivot)
        pivots.append((mantissa, exponent))

        for i in range(j + 1, TERMS):
            re = upper[(j, i)][0] << 24
            im = upper[(j, i)][1] << 24
            for k in range(j):
                prod = cmul_conj(upper[(k, j)], upper[(k, i)])
                re -= prod[0]
                im -= prod[1]
            upper[(j, i)] = (scale(re, mantissa, exponent),
                             scale(im, mantissa, exponent))

        for a in range(ANTENNAS):
            re = target[a][j][0] << 23
            im = target[a][j][1] << 23
            for k in range(j):
                prod = cmul_conj(upper[(k, j)], forward[a][k])
                re -= prod[0]
                im -= prod[1]
            forward[a][j] = (scale(re, mantissa, exponent),
                             scale(im, mantissa, exponent))

    # back solve U c = y
    coefs = [[None] * TERMS for _ in range(ANTENNAS)]
    for a in range(ANTENNAS):
        solution = [None] * TERMS
        for i in range(TERMS - 1, -1, -1):
            mantissa, exponent = pivots[i]
            re = forward[a][i][0] << 25
            im = forward[a][i][1] << 25
            for k in range(i + 1, TERMS):
                prod = cmul(upper[(i, k)], solution[k])
                re -= prod[0]
                im -= prod[1]
            solution[i] = (scale(re, mantissa, exponent),
                           scale(im, mantissa, exponent))
            coefs[a][i] = (saturate(round_shift(solution[i][0], COEF_SHIFT), COEF_BITS),
                           saturate(round_shift(solution[i][1], COEF_SHIFT), COEF_BITS))
    return coefs, False
