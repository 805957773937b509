import functools

import numpy as np

FRACTION_BITS = 15
ONE = 1 << FRACTION_BITS
VALUE_MAX = (1 << 23) - 1
VALUE_MIN = -(1 << 23)
ACC_MAX = (1 << 39) - 1
ACC_MIN = -(1 << 39)
MARKER = 0x800000
RECIP_MAX = 0x7FFFFF
PIVOT_MIN = 128

SEED = [(((1 << 25) // (129 + 2 * i)) + 1) >> 1 for i in range(64)]


# VALUES

def to_fixed(x):
    value = int(np.floor(x * ONE + 0.5))
    return min(max(value, VALUE_MIN), VALUE_MAX)


def to_float(value):
    return value / ONE


def to_unsigned(value, bits=24):
    return value & ((1 << bits) - 1)


def to_signed(word, bits=24):
    word &= (1 << bits) - 1
    if word >> (bits - 1):
        return word - (1 << bits)
    return word


def saturate(value, low, high):
    if value > high:
        return high, True
    if value < low:
        return low, True
    return value, False


# MULTIPLY-ACCUMULATE

def term(a, b, negate=False):
    product_term = (a * b) >> 8
    if negate:
        return -product_term
    return product_term


def accumulate(acc, product_term, first):
    if first:
        return saturate(product_term, ACC_MIN, ACC_MAX)
    return saturate(acc + product_term, ACC_MIN, ACC_MAX)


def writeback(acc):
    return saturate((acc + 64) >> 7, VALUE_MIN, VALUE_MAX)


def dot(terms):
    """Terms are (a, b, negate) in issue order; returns (value, saturated)."""
    acc = 0
    saturated = False
    for index, (a, b, negate) in enumerate(terms):
        acc, clipped = accumulate(acc, term(a, b, negate), index == 0)
        saturated |= clipped
    value, clipped = writeback(acc)
    return value, saturated or clipped


# PIVOT RECIPROCAL

def reciprocal(pivot):
    """Returns (R, pivot_flag) for a Q8.15 pivot, as the reciprocal unit computes it."""
    if pivot < PIVOT_MIN:
        return RECIP_MAX, True
    leading_zeros = 22 - (pivot.bit_length() - 1)
    mantissa = pivot << leading_zeros
    r = SEED[(mantissa >> 16) & 63] << 6
    for _ in range(2):
        e = (mantissa * r) >> 23
        f = (1 << 23) - e
        r = (r * f) >> 22
    if leading_zeros == 15:
        return min(r, RECIP_MAX), False
    shift = 15 - leading_zeros
    return min((r + (1 << (shift - 1))) >> shift, RECIP_MAX), False


@functools.lru_cache(maxsize=1)
def reciprocal_all():
    """Reciprocal of every pivot from PIVOT_MIN to VALUE_MAX, vectorized."""
    pivot = np.arange(PIVOT_MIN, VALUE_MAX + 1, dtype=np.int64)
    leading_zeros = np.full(pivot.shape, 15, dtype=np.int64)
    for bit in range(8, 23):
        leading_zeros -= pivot >= (1 << bit)
    mantissa = pivot << leading_zeros
    seed = np.array(SEED, dtype=np.int64)
    r = seed[(mantissa >> 16) & 63] << 6
    for _ in range(2):
        e = (mantissa * r) >> 23
        f = (1 << 23) - e
        r = (r * f) >> 22
    shift = 15 - leading_zeros
    rounding = np.where(shift > 0, np.left_shift(1, np.maximum(shift - 1, 0)), 0)
    result = np.minimum((r + rounding) >> shift, RECIP_MAX)
    return pivot, result


def reciprocal_error():
    """Largest distance in LSB from the rounded quotient 2^30 / D (limited to RECIP_MAX)."""
    pivot, result = reciprocal_all()
    quotient = np.minimum(((1 << 31) // pivot + 1) >> 1, RECIP_MAX)
    error = np.abs(result - quotient)
    worst = int(np.argmax(error))
    return int(error[worst]), int(pivot[worst])


# TRANSFORM BUILDER

def build_rotation(cos_q, sin_q, tree):
    """Rows E[0], E[1] from a 3x3 tree block; row 2 is copied. Returns (rows, saturated)."""
    rows = [[0] * 3 for _ in range(3)]
    saturated = False
    for k in range(3):
        rows[0][k], clipped0 = dot([(cos_q, tree[0][k], False), (sin_q, tree[1][k], False)])
        rows[1][k], clipped1 = dot([(cos_q, tree[1][k], False), (sin_q, tree[0][k], True)])
        rows[2][k] = tree[2][k]
        saturated |= clipped0 or clipped1
    return rows, saturated


def build_transform(cos_q, sin_q, tree_rotation, tree_translation):
    """X_j = [E 0; B E] as a 6x6 list from E = E_J E_T and B = E_J B_T."""
    rotation, saturated_e = build_rotation(cos_q, sin_q, tree_rotation)
    translation, saturated_b = build_rotation(cos_q, sin_q, tree_translation)
    transform = [[0] * 6 for _ in range(6)]
    for row in range(3):
        for column in range(3):
            transform[row][column] = rotation[row][column]
            transform[row + 3][column] = translation[row][column]
            transform[row + 3][column + 3] = rotation[row][column]
    return transform, saturated_e or saturated_b
