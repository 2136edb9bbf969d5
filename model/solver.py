TAPS = 8
CHANNELS = 4
SETS = 512
LAST_TAP_PRI = 510
KERNEL_ENTRIES = 256

# geometry
POSITION_FRAC = 16
DRIFT_SHIFT = 8

# kernel lookup
DISTANCE_MAX = (1 << 18) - 1
SLOPE_FRAC = 10
KERNEL_FRAC = 14

# matrix, factor and weights
FRAC = 18
MATRIX_MAX = (8 << FRAC) - 1
FACTOR_MAX = (4 << FRAC) - 1
PIVOT_MIN = 1 << (FRAC - 10)
NORMAL_BITS = FRAC + 4
MANTISSA_BITS = 16
WEIGHT_FRAC = 10
WEIGHT_MAX = (1 << 11) - 1


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, limit):
    if value > limit:
        return limit, True
    if value < -limit - 1:
        return -limit - 1, True
    return value, False


def round_shift(value, shift):
    # round half up, also for negative values
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def isqrt(value):
    root = 0
    bit = 1 << ((value.bit_length() + 1) // 2 * 2)
    while bit:
        if value >= root + bit:
            value -= root + bit
            root = (root >> 1) + bit
        else:
            root >>= 1
        bit >>= 2
    return root


# geometry

def geometry(settings, j):
    t0 = signed(settings["t0"], 32)
    spacing = signed(settings["spacing"], 32)
    position = signed(t0 + j * spacing, 32)
    result = []
    for c in range(CHANNELS):
        offset = signed(settings["offset"][c], 32)
        drift = signed(settings["drift"][c], 32)
        centre = signed(offset + ((j * drift) >> DRIFT_SHIFT), 32)
        x = position - centre
        n = x >> POSITION_FRAC
        clamped = n < 0 or n > LAST_TAP_PRI
        n = min(max(n, 0), LAST_TAP_PRI)
        result.append((n, clamped, x))
    return result


def tap_distances(channels):
    # distance from each tap to the output position, Q.16
    return [x - ((n + k) << POSITION_FRAC) for n, _, x in channels for k in range(2)]


# kernel lookup

def kernel_lookup(kernel, distance):
    magnitude = min(abs(distance), DISTANCE_MAX)
    entry = kernel[magnitude >> SLOPE_FRAC]
    fraction = magnitude & ((1 << SLOPE_FRAC) - 1)
    value = signed(entry >> 16, 16)
    slope = signed(entry, 16)
    exact = (value << SLOPE_FRAC) + slope * fraction
    return round_shift(exact, KERNEL_FRAC + SLOPE_FRAC - FRAC)


def bordered_matrix(settings, kernel, distances):
    # lower triangle of [R r; r^T .], row 8 holds r, entry (8, 8) is unused
    diagonal = signed(kernel[0] >> 16, 16) + (settings["regularization"] & 0xFFFF)
    diagonal <<= FRAC - KERNEL_FRAC
    matrix = [[0] * (TAPS + 1) for _ in range(TAPS + 1)]
    for a in range(TAPS):
        matrix[a][a] = diagonal
        for b in range(a):
            matrix[a][b] = kernel_lookup(kernel, distances[a] - distances[b])
        matrix[TAPS][a] = kernel_lookup(kernel, distances[a])
    return matrix


# pivot unit

def normalize(pivot):
    shift = 0
    while pivot << shift < 1 << (NORMAL_BITS - 2):
        shift += 2
    return (pivot << shift) >> (NORMAL_BITS - MANTISSA_BITS), shift


def square_root(mantissa):
    return isqrt(mantissa << MANTISSA_BITS)


def reciprocal(mantissa):
    return (1 << (2 * MANTISSA_BITS - 2)) // mantissa


def pivot_scale(pivot):
    """Return (inverse root in Q6.18, replaced)."""
    replaced = pivot < PIVOT_MIN
    if replaced:
        pivot = PIVOT_MIN
    mantissa, shift = normalize(pivot)
    product = round_shift(square_root(mantissa) * reciprocal(mantissa), MANTISSA_BITS - 2)
    return product << (shift // 2), replaced


def scale_value(value, scale):
    # value times an inverse root, rounded to 18 fractional bits and saturated to Q3.18
    return saturate(round_shift(value * scale, FRAC), FACTOR_MAX)[0]


# factorization and substitution

def factor(matrix):
    """Right-looking Cholesky of the bordered matrix, in place.

    Returns the factor L (lower triangle, row 8 holds y), the pivot scales
    and whether a pivot was replaced.
    """
    scales = []
    replaced = False
    for k in range(TAPS):
        scale, low = pivot_scale(matrix[k][k])
        replaced |= low
        scales.append(scale)
        for i in range(k + 1, TAPS + 1):
            matrix[i][k] = scale_value(matrix[i][k], scale)
        for m in range(k + 1, TAPS + 1):
            for i in range(m, TAPS + 1):
                if i == TAPS and m == TAPS:
                    continue
                product = round_shift(matrix[i][k] * matrix[m][k], FRAC)
                matrix[i][m] = saturate(matrix[i][m] - product, MATRIX_MAX)[0]
    return matrix, scales, replaced


def substitute(factor_matrix, scales):
    """Back substitution L^T w = y, then rounding to Q2.10."""
    solution = [0] * TAPS
    for i in reversed(range(TAPS)):
        total = factor_matrix[TAPS][i]
        for m in range(i + 1, TAPS):
            total -= round_shift(factor_matrix[m][i] * solution[m], FRAC)
        total = saturate(total, MATRIX_MAX)[0]
        solution[i] = scale_value(total, scales[i])
    weights = []
    saturated = False
    for value in solution:
        weight, clipped = saturate(round_shift(value, FRAC - WEIGHT_FRAC), WEIGHT_MAX)
        weights.append(weight)
        saturated |= clipped
    return weights, saturated


def solve_set(settings, kernel, j):
    """Weights of output j as (weights, clamp_flag, pivot_flag)."""
    channels = geometry(settings, j)
    matrix = bordered_matrix(settings, kernel, tap_distances(channels))
    factor_matrix, scales, replaced = factor(matrix)
    weights, saturated = substitute(factor_matrix, scales)
    clamped = any(c for _, c, _ in channels)
    return weights, clamped, replaced or saturated


def solve_table(settings, kernel):
    weights = []
    clamp_flag = False
    pivot_flag = False
    for j in range(SETS):
        values, clamped, pivot = solve_set(settings, kernel, j)
        weights.append(values)
        clamp_flag |= clamped
        pivot_flag |= pivot
    return weights, clamp_flag, pivot_flag


def pack_set(weights8):
    packed = 0
    for i, weight in enumerate(weights8):
        packed |= (weight & 0xFFF) << (12 * i)
    return packed
