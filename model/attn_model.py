#!/usr/bin/env python3
"""Boreray-ATTN reference model.

Bit-exact model of one row of the attention block, following the
specification step by step. Bit patterns are Python ints, vectors are
numpy arrays. FP32 arithmetic uses numpy float32, which rounds to nearest
even, and every result is checked against the ranges that the
specification promises (no subnormal, no overflow).
"""

import argparse
import sys
from fractions import Fraction
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from tables import EXP2_C0, EXP2_C1, LOG2_A0, LOG2_A1  # noqa: E402


HEAD_DIM = 64
CHUNK_KEYS = 32
BLOCK_KEYS = 8
BLOCKS_PER_CHUNK = CHUNK_KEYS // BLOCK_KEYS
RING_SLOTS = 8
LANE_WIDTHS = (4, 8, 16)
MAX_CHUNKS = 2048
GUARD_BITS = 8

LN2_BITS = 0x3F317218
MINUS_INF_BITS = 0xFF800000
NAN32_BITS = 0x7FC00000
NAN16_BITS = 0x7FC0
NATURAL_SCALE_BITS = 0x3E38AA3B

EXP2_C0_ARRAY = np.array(EXP2_C0, dtype=np.int64)
EXP2_C1_ARRAY = np.array(EXP2_C1, dtype=np.int64)
F32_MIN_NORMAL = np.float32(2.0 ** -126)


class RangeError(AssertionError):
    """An FP32 result left the range that the specification promises."""


# ---------------------------------------------------------------------------
# FP32 and BF16
# ---------------------------------------------------------------------------

def f32_from_bits(bits):
    """FP32 value of a bit pattern (int or integer array)."""
    return np.asarray(bits, dtype=np.uint32).view(np.float32)


def bits_from_f32(value):
    """Bit pattern of an FP32 value, int for a scalar."""
    bits = np.asarray(value, dtype=np.float32).view(np.uint32)
    if bits.ndim == 0:
        return int(bits)
    return bits.astype(np.int64)


def check_fp32(value, what):
    """Assert a result is zero or normal, and finite."""
    value = np.asarray(value, dtype=np.float32)
    magnitude = np.abs(value)
    if not np.all(np.isfinite(value)):
        raise RangeError(f"{what}: infinity or NaN")
    if np.any((magnitude != 0) & (magnitude < F32_MIN_NORMAL)):
        raise RangeError(f"{what}: subnormal result")
    return value


def flush_fp32(exact, rounded, zero_sign):
    """Round to 24 bits with an unbounded exponent, then flush below 2^-126."""
    if rounded != 0 and abs(rounded) >= F32_MIN_NORMAL:
        return rounded
    if exact == 0:
        return np.float32(0.0)
    magnitude = abs(exact)
    k = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** k > magnitude:
        k -= 1
    scaled = magnitude / Fraction(2) ** (k - 23)
    whole = scaled.numerator // scaled.denominator
    rest = scaled - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole & 1):
        whole += 1
    if Fraction(whole) * Fraction(2) ** (k - 23) >= Fraction(1, 2 ** 126):
        sign = -1.0 if exact < 0 else 1.0
        return np.float32(sign * 2.0 ** -126)
    return np.float32(-0.0) if zero_sign < 0 else np.float32(0.0)


def exact_value(value):
    """Exact rational of a finite FP32 value, subnormals taken as zero."""
    value = np.float32(value)
    if abs(value) < F32_MIN_NORMAL:
        return Fraction(0)
    return Fraction(float(value))


def flush_inputs(value):
    """Take subnormal inputs as zero, keeping the sign."""
    value = np.asarray(value, dtype=np.float32)
    tiny = (value != 0) & (np.abs(value) < F32_MIN_NORMAL)
    return np.where(tiny, np.copysign(np.float32(0.0), value), value).astype(np.float32)


def fp32_mul(a, b, what="fp32_mul"):
    """FP32 product, rounded to nearest even, flushed to signed zero below 2^-126."""
    a, b = np.broadcast_arrays(flush_inputs(a), flush_inputs(b))
    rounded = np.array(a * b, dtype=np.float32)
    tiny = (rounded != 0) & (np.abs(rounded) < F32_MIN_NORMAL)
    for index in zip(*np.nonzero(np.atleast_1d(tiny))):
        flat = np.atleast_1d(rounded)
        x = np.atleast_1d(a)[index]
        y = np.atleast_1d(b)[index]
        sign = -1 if (np.signbit(x) != np.signbit(y)) else 1
        flat[index] = flush_fp32(exact_value(x) * exact_value(y), flat[index], sign)
        rounded = flat.reshape(rounded.shape)
    result = rounded if rounded.ndim else np.float32(rounded)
    return check_fp32(result, what)


def fp32_add(a, b, what="fp32_add"):
    """FP32 sum, rounded to nearest even, flushed to +0 below 2^-126; a zero sum is +0."""
    a, b = np.broadcast_arrays(flush_inputs(a), flush_inputs(b))
    rounded = np.array(a + b, dtype=np.float32)
    tiny = (rounded != 0) & (np.abs(rounded) < F32_MIN_NORMAL)
    for index in zip(*np.nonzero(np.atleast_1d(tiny))):
        flat = np.atleast_1d(rounded)
        x = np.atleast_1d(a)[index]
        y = np.atleast_1d(b)[index]
        flat[index] = flush_fp32(exact_value(x) + exact_value(y), flat[index], 1)
        rounded = flat.reshape(rounded.shape)
    rounded = np.where(rounded == 0, np.float32(0.0), rounded).astype(np.float32)
    result = rounded if rounded.ndim else np.float32(rounded)
    return check_fp32(result, what)


def fp32_sub(a, b, what="fp32_sub"):
    """FP32 difference, rounded to nearest even, as fp32_add with b negated."""
    return fp32_add(a, -np.float32(b), what)


def fp32_from_fraction(value):
    """Round an exact rational to FP32, nearest even (normal range)."""
    value = Fraction(value)
    if value == 0:
        return np.float32(0.0)
    sign = -1 if value < 0 else 1
    value = abs(value)

    # Find exponent with 2^k <= value < 2^(k+1)
    k = value.numerator.bit_length() - value.denominator.bit_length()
    if Fraction(2) ** k > value:
        k -= 1
    if not -126 <= k <= 127:
        raise RangeError("fp32_from_fraction: outside the normal range")

    # Round significand to 24 bits
    scaled = value / Fraction(2) ** (k - 23)
    whole = scaled.numerator // scaled.denominator
    rest = scaled - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole & 1):
        whole += 1
    result = np.float32(sign * whole * 2.0 ** (k - 23))
    return check_fp32(result, "fp32_from_fraction")


def bf16(value):
    """BF16 bits of an FP32 value (array), rounded to nearest even."""
    x = np.asarray(bits_from_f32(value), dtype=np.int64)
    rounded = (x + 0x7FFF + ((x >> 16) & 1)) >> 16
    rounded = rounded & 0xFFFF
    if rounded.ndim == 0:
        return int(rounded)
    return rounded


# ---------------------------------------------------------------------------
# E4M3
# ---------------------------------------------------------------------------

def e4m3_decode(codes):
    """Sign, integer significand s and exponent e of E4M3 codes."""
    codes = np.asarray(codes, dtype=np.int64)
    sign = (codes >> 7) & 1
    exponent_field = (codes >> 3) & 15
    mantissa = codes & 7
    significand = np.where(exponent_field > 0, mantissa + 8, mantissa)
    exponent = np.maximum(exponent_field, 1)
    return sign, significand, exponent


def e4m3_is_nan(codes):
    """True where a code is NaN (0x7F or 0xFF)."""
    return (np.asarray(codes, dtype=np.int64) & 0x7F) == 0x7F


def e4m3_value(codes):
    """Float64 value of E4M3 codes, NaN for NaN codes."""
    sign, significand, exponent = e4m3_decode(codes)
    value = np.ldexp(significand.astype(np.float64), exponent - 10)
    value = np.where(sign == 1, -value, value)
    return np.where(e4m3_is_nan(codes), np.nan, value)


def e4m3_encode(values):
    """E4M3 codes of floats, rounded to nearest even (for building tests).

    Magnitudes above 448 saturate to 448, NaN gives 0x7F.
    """
    values = np.asarray(values, dtype=np.float64)
    magnitude = np.minimum(np.abs(np.nan_to_num(values)), 448.0)

    # Find the neighbours among the ordered positive codes
    ladder = e4m3_value(np.arange(0x7F))
    upper = np.clip(np.searchsorted(ladder, magnitude), 1, 0x7E)
    lower = upper - 1
    below = magnitude - ladder[lower]
    above = ladder[upper] - magnitude

    # Round to the nearer code, ties to the even code
    pick_upper = (above < below) | ((above == below) & (upper % 2 == 0))
    codes = np.where(pick_upper, upper, lower)
    codes = codes | np.where(np.signbit(values), 0x80, 0)
    codes = np.where(np.isnan(values), 0x7F, codes).astype(np.uint8)
    if codes.ndim == 0:
        return int(codes)
    return codes


# ---------------------------------------------------------------------------
# Score path
# ---------------------------------------------------------------------------

def products(codes_a, codes_b):
    """Exact E4M3 products: sign, significand Pi and exponent ei."""
    sign_a, significand_a, exponent_a = e4m3_decode(codes_a)
    sign_b, significand_b, exponent_b = e4m3_decode(codes_b)
    return sign_a ^ sign_b, significand_a * significand_b, exponent_a + exponent_b


def aligned_tree(sign, significand, exponent, axis=-1):
    """Align products to the largest exponent with guard bits, truncate, sum.

    Returns the exact sum S and the exponent emax; the tree value is
    S x 2^(emax - 28). Zero products take part in emax.
    """
    emax = np.max(exponent, axis=axis, keepdims=True)
    shift = emax - exponent
    term = (significand << GUARD_BITS) >> np.minimum(shift, 16)
    term = np.where(sign == 1, -term, term)
    total = np.sum(term, axis=axis)
    return total, np.squeeze(emax, axis=axis)


def score_accumulator(query, keys, width):
    """Exact accumulator A (LSB 2^-26) of the scores of keys [N, 64]."""
    keys = np.atleast_2d(np.asarray(keys, dtype=np.int64))
    query = np.asarray(query, dtype=np.int64)
    sign, significand, exponent = products(query[None, :], keys)

    # Form slices of W products
    shape = (keys.shape[0], HEAD_DIM // width, width)
    slice_sum, emax = aligned_tree(sign.reshape(shape), significand.reshape(shape),
                                   exponent.reshape(shape))

    # Accumulate slices exactly
    accumulator = np.sum(slice_sum << (emax - 2), axis=-1)
    if np.any(np.abs(accumulator) >= 2 ** 50):
        raise RangeError("score accumulator: |A| reached 2^50")
    return accumulator


def accumulator_to_fp32(accumulator):
    """A x 2^-26 rounded once to FP32 (A < 2^50 is exact in float64)."""
    exact = np.asarray(accumulator, dtype=np.int64).astype(np.float64) * 2.0 ** -26
    return check_fp32(exact.astype(np.float32), "score")


def scores(query, keys, width):
    """FP32 raw scores of keys [N, 64] against a query."""
    return accumulator_to_fp32(score_accumulator(query, keys, width))


def score(query, key, width):
    """FP32 bits of one raw score."""
    return int(bits_from_f32(scores(query, np.asarray(key)[None, :], width))[0])


def check_scale(scale_bits):
    """Assert the scale register value is one the register takes."""
    biased = (scale_bits >> 23) & 0xFF
    if scale_bits >> 31 or not 64 <= biased <= 190 or scale_bits >> 32:
        raise ValueError(f"scale 0x{scale_bits:08X} is refused by the SCALE register")


def scale_scores(raw, scale_bits, masked):
    """Scaled scores x = fp32_mul(score, scale), minus infinity where masked."""
    check_scale(scale_bits)
    scaled = fp32_mul(raw, f32_from_bits(scale_bits), "scaled score")
    return np.where(masked, np.float32(-np.inf), scaled).astype(np.float32)


def scaled_score(query, key, width, scale_bits):
    """FP32 bits of one scaled score of an unmasked key."""
    raw = scores(query, np.asarray(key)[None, :], width)
    return int(bits_from_f32(scale_scores(raw, scale_bits, np.array([False])))[0])


# ---------------------------------------------------------------------------
# Exponential and probabilities
# ---------------------------------------------------------------------------

def exp2_parts(difference):
    """Table and polynomial for exp2(-D): y, i and a zero flag (D >= 64)."""
    difference = np.asarray(difference, dtype=np.float32)
    if np.any(difference < 0) or np.any(np.isnan(difference)):
        raise RangeError("exp2: negative or NaN difference")
    zero = difference >= 64
    clipped = np.where(zero, np.float32(0.0), difference)
    quantized = np.floor(clipped.astype(np.float64) * 1024.0).astype(np.int64)

    # Split Dq into i, j and r
    integer = quantized >> 10
    fraction = quantized & 1023
    index = fraction >> 5
    remainder = fraction & 31

    # Interpolate between table entries
    y = EXP2_C0_ARRAY[index] - ((EXP2_C1_ARRAY[index] * remainder) >> 5)
    return y, integer, zero


def exp2_fp32(difference):
    """exp2(-D) as an exact FP32 number, 0 when D >= 64."""
    y, integer, zero = exp2_parts(difference)
    value = np.ldexp(y.astype(np.float64), -16 - integer)
    return np.where(zero, 0.0, value).astype(np.float32)


def e4m3_round_exp2(y, integer, zero):
    """Round y x 2^(-16-i) to E4M3, nearest even, with subnormals.

    Returns the E4M3 codes and the values in units of 2^-9.
    """
    top = np.where(y >= 65536, 16, 15)
    exponent = top - 16 - integer

    # Pick the quantum of the binade, 2^-9 below 2^-6
    quantum = np.maximum(exponent - 3, -9)
    shift = np.minimum(quantum + 16 + integer, 20)

    # Round to nearest even
    count = y >> shift
    rest = y & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    count = count + ((rest > half) | ((rest == half) & ((count & 1) == 1)))

    # Renormalize a carry out of the binade
    carry = count == 16
    count = np.where(carry, 8, count)
    quantum = np.where(carry, quantum + 1, quantum)
    count = np.where(zero, 0, count)

    # Encode normal and subnormal codes
    normal = count >= 8
    codes = np.where(normal, ((quantum + 10) << 3) | (count - 8), count)
    units = count << (quantum + 9)
    return codes.astype(np.int64), units.astype(np.int64)


def probabilities(scaled, m_new, masked):
    """E4M3 probabilities of one or more blocks and their values in 2^-9.

    scaled [.., 8] FP32, m_new [..] FP32, masked [.., 8] bool.
    """
    m_new = np.asarray(m_new, dtype=np.float32)[..., None]
    safe = np.where(masked, m_new, scaled)
    difference = fp32_sub(m_new, safe, "probability difference")
    codes, units = e4m3_round_exp2(*exp2_parts(difference))
    codes = np.where(masked, 0, codes)
    units = np.where(masked, 0, units)
    return codes, units


def block_sum(units):
    """Exact block sum of probabilities given in units of 2^-9, as FP32."""
    return (np.sum(units, axis=-1).astype(np.float64) * 2.0 ** -9).astype(np.float32)


def rescale_factor(m_new, m):
    """F = exp2(-(m_new - m)) in FP32, 0 when the difference is 64 or more."""
    return exp2_fp32(fp32_sub(m_new, m, "rescale difference"))


# ---------------------------------------------------------------------------
# Value tree
# ---------------------------------------------------------------------------

def value_tree(probability_codes, value_codes, masked):
    """Tree values t_d of blocks.

    probability_codes [B, 8], value_codes [B, 8, 64], masked [B, 8]. A masked
    key's product is forced to +0 with both operands taken as +0, so its
    exponent (2) never raises emax and its bytes have no effect.
    """
    probability_codes = np.asarray(probability_codes, dtype=np.int64)
    value_codes = np.asarray(value_codes, dtype=np.int64)
    masked = np.asarray(masked, dtype=bool)
    probability_codes = np.where(masked, 0, probability_codes)
    value_codes = np.where(masked[..., None], 0, value_codes)
    sign, significand, exponent = products(probability_codes[..., None], value_codes)
    total, emax = aligned_tree(sign, significand, exponent, axis=-2)
    return np.ldexp(total.astype(np.float64), emax - 28).astype(np.float32)


# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

def reciprocal(l_value):
    """r = 1 / l, the exact quotient rounded to nearest even in FP32."""
    return fp32_from_fraction(1 / Fraction(float(np.float32(l_value))))


def log2_table(l_value):
    """L2(l) from the log2 table and polynomial, as an exact FP32."""
    bits = bits_from_f32(np.float32(l_value))
    exponent = ((bits >> 23) & 0xFF) - 127
    g = bits & 0x7FFFFF
    index = g >> 18
    u = (g >> 8) & 1023
    fixed = (exponent << 16) + LOG2_A0[index] + ((LOG2_A1[index] * u) >> 10)
    return np.float32(fixed * 2.0 ** -16)


def log_sum_exp(m, l_value):
    """lse = fp32_mul(fp32_add(m, L2(l)), LN2)."""
    total = fp32_add(m, log2_table(l_value), "lse sum")
    return fp32_mul(total, f32_from_bits(LN2_BITS), "lse")


def outputs(o, r):
    """BF16 outputs out_d = bf16(fp32_mul(o[d], r))."""
    return bf16(fp32_mul(o, r, "output"))


# ---------------------------------------------------------------------------
# Rows
# ---------------------------------------------------------------------------

def effective_limit(limit, chunks):
    """L = min(limit, 32 C) and the clamped flag."""
    return min(limit, CHUNK_KEYS * chunks), limit > CHUNK_KEYS * chunks


def row_chunks(join_chunk, limit_effective, chunks):
    """The row's chunks in stream order, from c0 to its last chunk."""
    needed = -(-limit_effective // CHUNK_KEYS)
    if limit_effective == 0:
        last = join_chunk
    elif 0 < join_chunk < needed:
        last = join_chunk - 1
    else:
        last = needed - 1
    order = [join_chunk]
    while order[-1] != last:
        order.append((order[-1] + 1) % chunks)
    return order


def row_blocks(join_chunk, limit_effective, chunks):
    """Context indices of the first key of every block with an unmasked key,
    in the row's order."""
    starts = []
    for chunk in row_chunks(join_chunk, limit_effective, chunks):
        for block in range(BLOCKS_PER_CHUNK):
            first = chunk * CHUNK_KEYS + block * BLOCK_KEYS
            if first < limit_effective:
                starts.append(first)
    return starts


def row_has_nan(keys, values, query, limit_effective):
    """NaN in the query, an unmasked key or an unmasked key's value."""
    if limit_effective == 0:
        return False
    return bool(np.any(e4m3_is_nan(query))
                or np.any(e4m3_is_nan(keys[:limit_effective]))
                or np.any(e4m3_is_nan(values[:limit_effective])))


def check_row_arguments(keys, values, query, limit, scale_bits, chunks, join_chunk, width):
    """Assert the arguments of a row are in range."""
    assert width in LANE_WIDTHS, "width must be 4, 8 or 16"
    assert 1 <= chunks <= MAX_CHUNKS, "chunks must be 1 to 2048"
    assert 0 <= join_chunk < chunks, "join chunk must be below C"
    assert 0 <= limit <= 0xFFFF, "limit is a 16-bit field"
    assert keys.shape == (chunks * CHUNK_KEYS, HEAD_DIM), "keys must be [32 C, 64]"
    assert values.shape == (chunks * CHUNK_KEYS, HEAD_DIM), "values must be [32 C, 64]"
    assert query.shape == (HEAD_DIM,), "query must be [64]"
    check_scale(scale_bits)


def row_trace(keys, values, query, limit, scale_bits, chunks, join_chunk, width):
    """Run one row and return every intermediate value as a dict.

    Keys of the dict: limit, clamped, empty, nan, blocks (context index of
    each block's first key, in row order), scaled [B, 8], masked [B, 8],
    m_new [B], factor [B] (NaN for the first block), probabilities [B, 8]
    (E4M3 codes), block_sum [B], tree [B, 64], m, l, o [64], r, lse (FP32),
    out [64] (BF16 bits). Arrays hold numpy float32 or int64.
    """
    keys = np.asarray(keys, dtype=np.int64)
    values = np.asarray(values, dtype=np.int64)
    query = np.asarray(query, dtype=np.int64)
    check_row_arguments(keys, values, query, limit, scale_bits, chunks, join_chunk, width)
    limit_effective, clamped = effective_limit(limit, chunks)
    trace = {
        "limit": limit_effective,
        "clamped": clamped,
        "empty": limit_effective == 0,
        "nan": row_has_nan(keys, values, query, limit_effective),
        "join_chunk": join_chunk,
        "blocks": row_blocks(join_chunk, limit_effective, chunks),
    }
    if trace["empty"] or trace["nan"]:
        return trace

    # Gather the row's blocks in order
    starts = np.array(trace["blocks"], dtype=np.int64)
    index = starts[:, None] + np.arange(BLOCK_KEYS)[None, :]
    masked = index >= limit_effective
    block_keys = keys[index]
    block_values = values[index]

    # Score and scale every key
    raw = scores(query, block_keys.reshape(-1, HEAD_DIM), width).reshape(index.shape)
    raw = np.where(masked, np.float32(0.0), raw)
    scaled = scale_scores(raw, scale_bits, masked)

    # Track block and running maxima
    block_max = np.max(scaled, axis=1)
    m_new = np.maximum.accumulate(block_max)
    m_old = np.concatenate([[np.float32(-np.inf)], m_new[:-1]]).astype(np.float32)

    # Form probabilities, block sums and factors
    codes, units = probabilities(scaled, m_new, masked)
    sums = block_sum(units)
    factor = np.full(len(starts), np.float32(np.nan), dtype=np.float32)
    if len(starts) > 1:
        factor[1:] = rescale_factor(m_new[1:], m_old[1:])

    # Sum values in the trees
    tree = value_tree(codes, block_values, masked)

    # Update the running state
    l_value = sums[0]
    o = tree[0].copy()
    for block in range(1, len(starts)):
        l_value = fp32_add(fp32_mul(l_value, factor[block], "l x F"), sums[block], "l")
        o = fp32_add(fp32_mul(o, factor[block], "o x F"), tree[block], "o")

    # Form the results
    r = reciprocal(l_value)
    trace.update(scaled=scaled, masked=masked, m_new=m_new, factor=factor,
                 probabilities=codes, block_sum=sums, tree=tree,
                 m=m_new[-1], l=np.float32(l_value), o=o, r=r,
                 lse=log_sum_exp(m_new[-1], l_value), out=outputs(o, r))
    return trace


def result_beats(trace, tag=0):
    """Header and eight output beats of a row, as 128-bit ints."""
    if trace["empty"]:
        lse_bits = MINUS_INF_BITS
        out = [0] * HEAD_DIM
    elif trace["nan"]:
        lse_bits = NAN32_BITS
        out = [NAN16_BITS] * HEAD_DIM
    else:
        lse_bits = bits_from_f32(trace["lse"])
        out = [int(x) for x in trace["out"]]
    header = (tag & 0xFFFF) | (trace["join_chunk"] << 16) | (lse_bits << 32)
    header |= trace["limit"] << 64
    header |= int(trace["clamped"]) << 96
    header |= int(trace["empty"]) << 97
    header |= int(trace["nan"]) << 98
    beats = [header]
    for beat in range(8):
        word = 0
        for i in range(8):
            word |= out[8 * beat + i] << (16 * i)
        beats.append(word)
    return beats


def row_result(keys, values, query, limit, scale_bits, chunks, join_chunk, width, tag=0):
    """Nine 128-bit result beats of one row (header, then outputs 0 to 63)."""
    trace = row_trace(keys, values, query, limit, scale_bits, chunks, join_chunk, width)
    return result_beats(trace, tag)


# ---------------------------------------------------------------------------
# Beats
# ---------------------------------------------------------------------------

def pack_bytes(codes):
    """Little-endian int of a byte sequence (byte i in bits 8i + 7 to 8i)."""
    return int.from_bytes(bytes(int(c) & 0xFF for c in codes), "little")


def unpack_bytes(word, count):
    """Byte array of a little-endian int."""
    return np.frombuffer(int(word).to_bytes(count, "little"), dtype=np.uint8).copy()


def pack_fill(keys, values, chunk):
    """128 KV fill beats (256-bit ints) of one chunk of a context."""
    keys = np.asarray(keys)[chunk * CHUNK_KEYS:(chunk + 1) * CHUNK_KEYS]
    values = np.asarray(values)[chunk * CHUNK_KEYS:(chunk + 1) * CHUNK_KEYS]
    beats = []
    for key in range(CHUNK_KEYS):
        beats.append(pack_bytes(keys[key, :32]))
        beats.append(pack_bytes(keys[key, 32:]))
    for dimension in range(HEAD_DIM):
        beats.append(pack_bytes(values[:, dimension]))
    return beats


def unpack_fill(beats):
    """Keys [32, 64] and values [32, 64] of one chunk's 128 fill beats."""
    assert len(beats) == 128
    keys = np.zeros((CHUNK_KEYS, HEAD_DIM), dtype=np.uint8)
    values = np.zeros((CHUNK_KEYS, HEAD_DIM), dtype=np.uint8)
    for key in range(CHUNK_KEYS):
        keys[key, :32] = unpack_bytes(beats[2 * key], 32)
        keys[key, 32:] = unpack_bytes(beats[2 * key + 1], 32)
    for dimension in range(HEAD_DIM):
        values[:, dimension] = unpack_bytes(beats[64 + dimension], 32)
    return keys, values


def pack_row(tag, limit, query):
    """Five row input beats (128-bit ints): descriptor, then four query beats."""
    beats = [(tag & 0xFFFF) | ((limit & 0xFFFF) << 16)]
    for beat in range(4):
        beats.append(pack_bytes(np.asarray(query)[16 * beat:16 * beat + 16]))
    return beats


def unpack_row(beats):
    """Tag, limit and query [64] of five row input beats."""
    assert len(beats) == 5
    query = np.concatenate([unpack_bytes(beats[1 + beat], 16) for beat in range(4)])
    return beats[0] & 0xFFFF, (beats[0] >> 16) & 0xFFFF, query


def unpack_result(beats):
    """Fields of nine result beats as a dict (out is a list of 64 BF16 bits)."""
    assert len(beats) == 9
    header = beats[0]
    out = [(beats[1 + d // 8] >> (16 * (d % 8))) & 0xFFFF for d in range(HEAD_DIM)]
    return {
        "tag": header & 0xFFFF,
        "join_chunk": (header >> 16) & 0xFFFF,
        "lse": (header >> 32) & 0xFFFFFFFF,
        "limit": (header >> 64) & 0xFFFFFFFF,
        "clamped": (header >> 96) & 1,
        "empty": (header >> 97) & 1,
        "nan": (header >> 98) & 1,
        "reserved": header >> 99,
        "out": out,
    }


def key_beat(key, slice_index, width):
    """Lane key_data of one key (64 codes) and slice s."""
    return pack_bytes(np.asarray(key)[slice_index * width:(slice_index + 1) * width])


def value_beat(block_values, beat, width):
    """Lane value_data of value beat j of a block (block_values [8 keys, 64])."""
    block_values = np.asarray(block_values)
    if width == 4:
        first = 4 * (beat % 2)
        return pack_bytes(block_values[first:first + 4, beat // 2])
    if width == 8:
        return pack_bytes(block_values[:, beat])
    return pack_bytes(np.concatenate([block_values[:, 2 * beat], block_values[:, 2 * beat + 1]]))


# ---------------------------------------------------------------------------
# Lane-level functions (bit patterns in, bit patterns out)
# ---------------------------------------------------------------------------

def block_step(scaled_bits, m_bits, masked):
    """One softmax block step for lane tests.

    scaled_bits: 8 FP32 scaled scores, m_bits: running maximum before the
    block, masked: 8 bools. Returns a dict with update (bool), m_new,
    probabilities (8 E4M3 codes), block_sum and factor (FP32 bits; factor
    is None when m is minus infinity). Without an unmasked key only update
    and m_new (= m) are set.
    """
    masked = np.asarray(masked, dtype=bool)
    scaled = f32_from_bits(np.asarray(scaled_bits, dtype=np.int64) & 0xFFFFFFFF)
    scaled = np.where(masked, np.float32(-np.inf), scaled).astype(np.float32)
    m = f32_from_bits(m_bits)
    if np.all(masked):
        return {"update": False, "m_new": m_bits}
    m_new = np.maximum(m, np.max(scaled))
    codes, units = probabilities(scaled, m_new, masked)
    factor = None
    if np.isfinite(m):
        factor = bits_from_f32(rescale_factor(m_new, m))
    return {
        "update": True,
        "m_new": bits_from_f32(m_new),
        "probabilities": [int(c) for c in codes],
        "block_sum": bits_from_f32(block_sum(units)),
        "factor": factor,
    }


def exp2_bits(difference_bits):
    """FP32 bits of exp2(-D) for D given as FP32 bits."""
    return bits_from_f32(exp2_fp32(f32_from_bits(difference_bits)))


def probability_code(difference_bits):
    """E4M3 probability code of exp2(-D) for D given as FP32 bits."""
    codes, _ = e4m3_round_exp2(*exp2_parts(f32_from_bits(difference_bits)))
    return int(codes)


def tree_bits(probability_codes, block_values, masked):
    """FP32 bits of t_d, d = 0 to 63, for one block."""
    tree = value_tree(np.asarray(probability_codes)[None, :],
                      np.asarray(block_values)[None, :, :],
                      np.asarray(masked, dtype=bool)[None, :])
    return [int(b) for b in bits_from_f32(tree[0])]


def reciprocal_bits(l_bits):
    """FP32 bits of 1 / l."""
    return bits_from_f32(reciprocal(f32_from_bits(l_bits)))


def log2_bits(l_bits):
    """FP32 bits of L2(l)."""
    return bits_from_f32(log2_table(f32_from_bits(l_bits)))


def lse_bits(m_bits, l_bits):
    """FP32 bits of the log-sum-exp of m and l."""
    return bits_from_f32(log_sum_exp(f32_from_bits(m_bits), f32_from_bits(l_bits)))


def bf16_bits(fp32_bits):
    """BF16 bits of an FP32 bit pattern."""
    return bf16(f32_from_bits(fp32_bits))


def random_context(rng, chunks, spread=1.0):
    """Random keys and values [32 C, 64] and a query [64] as E4M3 codes,
    from a normal distribution of the given spread."""
    keys = e4m3_encode(rng.normal(0.0, spread, size=(chunks * CHUNK_KEYS, HEAD_DIM)))
    values = e4m3_encode(rng.normal(0.0, spread, size=(chunks * CHUNK_KEYS, HEAD_DIM)))
    query = e4m3_encode(rng.normal(0.0, spread, size=HEAD_DIM))
    return keys, values, query


# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------

def selftest():
    """Quick internal checks; raises on a failure."""
    rng = np.random.default_rng(1)

    # Check decode and encode
    assert float(e4m3_value(0x38)) == 1.0
    assert float(e4m3_value(0x7E)) == 448.0
    assert float(e4m3_value(0x01)) == 2.0 ** -9
    codes = np.array([c for c in range(256) if c not in (0x7F, 0xFF)])
    assert np.array_equal(e4m3_encode(e4m3_value(codes)), codes)

    # Check scores against float64 dot products
    for width in LANE_WIDTHS:
        keys, values, query = random_context(rng, 1)
        exact = e4m3_value(keys) @ e4m3_value(query)
        got = scores(query, keys, width).astype(np.float64)
        _, _, exponent = products(np.asarray(query, dtype=np.int64)[None, :], keys)
        emax = exponent.reshape(len(keys), -1, width).max(axis=-1)
        bound = np.sum(width * 2.0 ** (emax - 28), axis=-1) + np.abs(exact) * 2.0 ** -24
        assert np.all(np.abs(got - exact) <= bound), width

    # Check 1/l against float32 division
    for l_value in rng.uniform(1, 1000, 200).astype(np.float32):
        assert reciprocal(l_value) == np.float32(1.0) / l_value

    # Check a row at every width and the beat packing
    keys, values, query = random_context(rng, 3)
    results = [row_result(keys, values, query, 77, NATURAL_SCALE_BITS, 3, 2, w, tag=5) for w in LANE_WIDTHS]
    fields = unpack_result(results[1])
    assert fields["tag"] == 5 and fields["join_chunk"] == 2 and fields["limit"] == 77
    assert unpack_fill(pack_fill(keys, values, 1))[0].tobytes() == keys[32:64].tobytes()
    assert unpack_row(pack_row(5, 77, query))[2].tobytes() == np.asarray(query, dtype=np.uint8).tobytes()
    print("attn_model selftest: pass")


def main():
    parser = argparse.ArgumentParser(description="Boreray-ATTN reference model")
    parser.add_argument("--selftest", action="store_true", help="run quick internal checks")
    arguments = parser.parse_args()
    if arguments.selftest:
        selftest()
        return 0
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
