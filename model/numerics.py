"""Bit-exact arithmetic of one attention row.

Every function works on plain Python integers. BF16 and FP32 values are
passed as their bit patterns (16 and 32 bits), INT8 values as signed
integers in -128..127.
"""

HEAD_DIM = 64

EXP2_TABLE = (
    65536, 62757, 60097, 57549, 55109, 52773, 50535, 48393, 46341,
    44376, 42495, 40693, 38968, 37316, 35734, 34219, 32768,
)

DIFF_LIMIT = 16383


def round_shift(value, shift):
    """value / 2^shift rounded to nearest, ties to even (value may be negative)."""
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def score(query, key):
    return sum(q * k for q, k in zip(query, key))


def bf16_from_int(value):
    if value == 0:
        return 0x0000
    sign = 1 if value < 0 else 0
    magnitude = -value if sign else value
    exponent = magnitude.bit_length() - 1
    if exponent <= 7:
        fraction = (magnitude << (7 - exponent)) & 0x7F
    else:
        mantissa = round_shift(magnitude, exponent - 7)
        if mantissa == 256:
            mantissa = 128
            exponent += 1
        fraction = mantissa & 0x7F
    return (sign << 15) | ((exponent + 127) << 7) | fraction


def bf16_fields(value):
    return (value >> 15) & 1, (value >> 7) & 0xFF, value & 0x7F


def bf16_mul(a, b):
    """Product of two BF16 values, as the score scaling does it."""
    if a & 0x7FFF == 0 or b & 0x7FFF == 0:
        return 0x0000
    sign_a, exp_a, frac_a = bf16_fields(a)
    _, exp_b, frac_b = bf16_fields(b)
    product = (128 | frac_a) * (128 | frac_b)
    if product >= 1 << 15:
        shift = 8
        exponent = exp_a + exp_b - 127 + 1
    else:
        shift = 7
        exponent = exp_a + exp_b - 127
    mantissa = round_shift(product, shift)
    if mantissa == 256:
        mantissa = 128
        exponent += 1
    return (sign_a << 15) | ((exponent & 0xFF) << 7) | (mantissa & 0x7F)


def bf16_order(value):
    """Integer with the same order as the BF16 value (exact for exponents >= 100)."""
    sign, exponent, fraction = bf16_fields(value)
    if exponent == 0:
        return 0
    magnitude = (128 | fraction) << (exponent - 100)
    return -magnitude if sign else magnitude


def bf16_max(values):
    best = values[0]
    for value in values[1:]:
        if bf16_order(value) > bf16_order(best):
            best = value
    return best


def fx(value):
    """floor(x * 2^10) of a BF16 value x."""
    sign, exponent, fraction = bf16_fields(value)
    if exponent == 0:
        return 0
    mantissa = 128 | fraction
    if exponent >= 124:
        magnitude = mantissa << (exponent - 124)
        return -magnitude if sign else magnitude
    shift = 124 - exponent
    if sign:
        return -((mantissa + (1 << shift) - 1) >> shift)
    return mantissa >> shift


def prob_from_diff(diff):
    """UINT8 probability for a fixed-point distance diff = fx(max) - fx(s) >= 0."""
    clipped = min(diff, DIFF_LIMIT)
    integer = clipped >> 10
    fraction = clipped & 1023
    index = fraction >> 6
    step = fraction & 63
    interpolated = EXP2_TABLE[index] - (((EXP2_TABLE[index] - EXP2_TABLE[index + 1]) * step) >> 6)
    return min(255, interpolated >> (8 + integer))


def prob(row_max, scaled):
    """UINT8 probability of one scaled score against the row max (both BF16)."""
    return prob_from_diff(fx(row_max) - fx(scaled))


def row_sum(probs):
    """FP32 row sum in key order. Every partial sum is an integer below 2^24, so it is exact."""
    total = 0
    for p in probs:
        total += p
    assert total < 1 << 24
    return total


def pv_accumulate(probs, values):
    return [sum(p * value[i] for p, value in zip(probs, values)) for i in range(HEAD_DIM)]


def factor(total, out_scale):
    """Row factor and right shift: out = rne(acc * factor, shift)."""
    left = 15 - (total.bit_length() - 1)
    normalized = total << left
    reciprocal = (1 << 31) // normalized
    exponent = (out_scale >> 23) & 0xFF
    mantissa = (1 << 23) | (out_scale & 0x7FFFFF)
    return (reciprocal * mantissa) >> 16, 165 - exponent - left


def sat8(value):
    return max(-128, min(127, value))


def requant(acc, row_factor, shift):
    return sat8(round_shift(acc * row_factor, shift))


def attend_row_detail(query, keys, values, score_scale, out_scale):
    """attend_row with every intermediate value, for unit-level comparison."""
    scores = [score(query, key) for key in keys]
    scaled = [bf16_mul(bf16_from_int(s), score_scale) for s in scores]
    row_max = bf16_max(scaled)
    probs = [prob(row_max, s) for s in scaled]
    total = row_sum(probs)
    acc = pv_accumulate(probs, values)
    row_factor, shift = factor(total, out_scale)
    out = [requant(a, row_factor, shift) for a in acc]
    return {
        "scores": scores,
        "bf16": [bf16_from_int(s) for s in scores],
        "scaled": scaled,
        "row_max": row_max,
        "probs": probs,
        "row_sum": total,
        "acc": acc,
        "factor": row_factor,
        "shift": shift,
        "out": out,
    }


def attend_row(query, keys, values, score_scale, out_scale):
    """64 INT8 outputs of one query row against len(keys) keys and values."""
    return attend_row_detail(query, keys, values, score_scale, out_scale)["out"]


def _self_check():
    assert bf16_from_int(1) == 0x3F80
    assert bf16_from_int(-1) == 0xBF80
    assert bf16_from_int(255) == 0x437F
    assert bf16_from_int(257) == 0x4380
    assert bf16_from_int(259) == 0x4382
    assert bf16_from_int(511) == 0x4400
    assert bf16_from_int(1 << 20) == (147 << 7)
    assert bf16_mul(0x3F80, 0x3F80) == 0x3F80
    assert bf16_mul(0x3FC0, 0x3FC0) == 0x4010
    assert bf16_mul(0xBF80, 0x3F00) == 0xBF00
    assert fx(0x3F80) == 1024
    assert fx(0xBF80) == -1024
    assert fx(0x3A00) == 0
    assert fx(0xBA00) == -1
    assert prob_from_diff(0) == 255
    assert prob_from_diff(1024) == 128
    assert prob_from_diff(8 * 1024) == 1
    assert prob_from_diff(9 * 1024) == 0
    assert round_shift(5, 1) == 2 and round_shift(7, 1) == 4 and round_shift(-5, 1) == -2
    assert factor(255, 127 << 23) == (4210688, 30)
    flat = attend_row([0] * 64, [[1] * 64] * 4, [[10] * 64] * 4, 0x3F80, 0x3F800000)
    assert flat == [10] * 64


if __name__ == "__main__":
    _self_check()
    print("numerics self-check passed")
