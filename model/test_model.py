#!/usr/bin/env python3
"""Unit tests of the reference model.

Plain asserts, run with python3 model/test_model.py. Hand-made cases check
the specification's formats and roundings, and independent scalar versions
of the trees check the vectorized model.
"""

import subprocess
import sys
import tempfile
import traceback
from fractions import Fraction
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
import attn_model as model  # noqa: E402
import tables  # noqa: E402

SCALE = model.NATURAL_SCALE_BITS
ONE = 0x38
TESTS = []


def test(function):
    TESTS.append(function)
    return function


def code(value):
    return model.e4m3_encode(value)


def f32(bits):
    return float(model.f32_from_bits(bits))


def bits(value):
    return model.bits_from_f32(np.float32(value))


def empty_context(chunks=1):
    keys = np.zeros((32 * chunks, 64), dtype=np.uint8)
    values = np.zeros((32 * chunks, 64), dtype=np.uint8)
    query = np.zeros(64, dtype=np.uint8)
    return keys, values, query


def exact_score(query, key, width):
    """Scalar score from the specification, with Fractions."""
    total = Fraction(0)
    for first in range(0, 64, width):
        terms = []
        for d in range(first, first + width):
            sign_q, s_q, e_q = (int(x) for x in model.e4m3_decode(int(query[d])))
            sign_k, s_k, e_k = (int(x) for x in model.e4m3_decode(int(key[d])))
            terms.append((sign_q ^ sign_k, s_q * s_k, e_q + e_k))
        emax = max(e for _, _, e in terms)
        slice_sum = 0
        for sign, p, e in terms:
            t = (p * 256) // 2 ** (emax - e)
            slice_sum += -t if sign else t
        total += Fraction(slice_sum) * Fraction(2) ** (emax - 28)
    return total


# ---------------------------------------------------------------------------

@test
def tables_match_specification():
    # Check the exp2 table
    assert tables.EXP2_C0[0] == 65536 and tables.EXP2_C0[32] == 32768
    assert tables.EXP2_C0[16] == 46341
    for j in range(32):
        expected = int(np.floor(65536 * 2.0 ** (-j / 32) + 0.5))
        assert tables.EXP2_C0[j] == expected
        assert tables.EXP2_C1[j] == tables.EXP2_C0[j] - tables.EXP2_C0[j + 1]

    # Check the log2 table
    assert tables.LOG2_A0[0] == 0 and tables.LOG2_A0[32] == 65536
    assert tables.LOG2_A0[16] == 38336
    for j in range(32):
        assert tables.LOG2_A1[j] == tables.LOG2_A0[j + 1] - tables.LOG2_A0[j]


@test
def tables_verilog_unchanged():
    # Regenerate the Verilog and compare with rtl/
    with tempfile.TemporaryDirectory() as scratch:
        subprocess.run([sys.executable, str(HERE / "tables.py"), scratch], check=True,
                       capture_output=True)
        for name in ("exp2_table.v", "log2_table.v"):
            generated = (Path(scratch) / name).read_text()
            committed = (HERE.parent / "rtl" / name).read_text()
            assert generated == committed, name


@test
def e4m3_edge_values():
    # Check subnormals, the normal boundary and the largest value
    assert float(model.e4m3_value(0x01)) == 2.0 ** -9
    assert float(model.e4m3_value(0x07)) == 7 * 2.0 ** -9
    assert float(model.e4m3_value(0x08)) == 2.0 ** -6
    assert float(model.e4m3_value(0x38)) == 1.0
    assert float(model.e4m3_value(0x7E)) == 448.0
    assert float(model.e4m3_value(0xFE)) == -448.0
    assert float(model.e4m3_value(0x80)) == 0.0 and np.signbit(model.e4m3_value(0x80))

    # Check NaN codes
    assert np.isnan(model.e4m3_value(0x7F)) and np.isnan(model.e4m3_value(0xFF))
    assert model.e4m3_is_nan(0x7F) and model.e4m3_is_nan(0xFF) and not model.e4m3_is_nan(0x7E)

    # Check significand and exponent form
    sign, significand, exponent = (int(x) for x in model.e4m3_decode(0x03))
    assert (sign, significand, exponent) == (0, 3, 1)
    sign, significand, exponent = (int(x) for x in model.e4m3_decode(0xFE))
    assert (sign, significand, exponent) == (1, 14, 15)

    # Check encoding round trip and ties to even
    codes = np.array([c for c in range(256) if c not in (0x7F, 0xFF)])
    assert np.array_equal(model.e4m3_encode(model.e4m3_value(codes)), codes)
    assert code(0.5 * 2.0 ** -9) == 0x00
    assert code(1.5 * 2.0 ** -9) == 0x02
    assert code(1.0625) == 0x38
    assert code(1.1875) == 0x3A


@test
def tree_truncation():
    keys, _, query = empty_context()
    key = keys[0]

    # Truncate a negative term towards zero: 65536 - 450 becomes 65536 - 448
    query[0] = (15 << 3) | 0
    key[0] = (15 << 3) | 0
    query[1] = (10 << 3) | 7
    key[1] = 0x80 | (11 << 3) | 7
    for width in model.LANE_WIDTHS:
        assert f32(model.score(query, key, width)) == 65088.0

    # Keep the term exact when it sits in another slice (W = 4 only)
    query[1], key[1] = 0, 0
    query[4] = (10 << 3) | 7
    key[4] = 0x80 | (11 << 3) | 7
    assert f32(model.score(query, key, 4)) == 65086.0
    assert f32(model.score(query, key, 8)) == 65088.0

    # Drop a term shifted by 16 or more
    query[:], key[:] = 0, 0
    query[0], key[0] = 0x7E, 0x7E
    query[3], key[3] = 0x01, 0x01
    assert f32(model.score(query, key, 4)) == 448.0 * 448.0


@test
def zero_products_take_part_in_emax():
    keys, _, query = empty_context()
    key = keys[0]

    # Raise emax with a zero product, 1.0 x 2^-9 loses nothing at shift 9
    query[0], key[0] = ONE, 0x01
    query[1], key[1] = 0x78, 0x00
    assert f32(model.score(query, key, 4)) == 2.0 ** -9

    # Truncate an odd significand behind a zero product
    query[0], key[0] = 0x07, 0x07
    query[1], key[1] = 0x7E, 0x00
    expected = float(exact_score(query, key, 4))
    assert expected == (49 * 256 >> 14) * 2.0 ** (16 - 28)
    assert f32(model.score(query, key, 4)) == expected
    assert f32(model.score(query, key, 4)) != 49 * 2.0 ** -18


@test
def accumulator_exact_and_rounded_once():
    keys, _, query = empty_context()
    key = keys[0]

    # Place 8 x 8 and tiny products in separate W = 4 slices
    query[0], key[0] = 0x50, 0x50
    for d in (4, 8, 12):
        query[d], key[d] = 0x01, 0x01
    accumulator = int(model.score_accumulator(query, key[None, :], 4)[0])
    assert accumulator == 64 * 2 ** 26 + 3 * 2 ** 8

    # Round 64 + 3 x 2^-18 to even, up to 64 + 2^-16
    assert f32(model.score(query, key, 4)) == 64.0 + 2.0 ** -16

    # Round the tie 64 + 2^-18 down to 64
    query[8], key[8], query[12], key[12] = 0, 0, 0, 0
    assert int(model.score_accumulator(query, key[None, :], 4)[0]) == 64 * 2 ** 26 + 2 ** 8
    assert f32(model.score(query, key, 4)) == 64.0

    # Lose the tiny product inside one W = 16 slice
    assert f32(model.score(query, key, 16)) == 64.0


@test
def scores_match_scalar_specification():
    rng = np.random.default_rng(11)
    for width in model.LANE_WIDTHS:
        for spread in (0.01, 1.0, 60.0):
            keys, _, query = model.random_context(rng, 1, spread)
            got = model.scores(query, keys, width)
            for k in range(0, 32, 3):
                exact = exact_score(query, keys[k], width)
                assert got[k] == model.fp32_from_fraction(exact), (width, spread, k)


@test
def accumulator_extremes():
    keys, _, query = empty_context()

    # Reach the largest score, 64 x 448^2
    query[:] = 0x7E
    keys[0, :] = 0x7E
    keys[1, :] = 0xFE
    accumulator = model.score_accumulator(query, keys[:2], 16)
    assert int(accumulator[0]) == 64 * 200704 * 2 ** 26 and abs(int(accumulator[0])) < 2 ** 50
    assert int(accumulator[1]) == -int(accumulator[0])

    # Reach the smallest score, 2^-18 and the accumulator LSB
    query[:], keys[0, :] = 0, 0
    query[0], keys[0, 0] = 0x01, 0x01
    assert f32(model.score(query, keys[0], 8)) == 2.0 ** -18


@test
def exp2_all_quantized_differences():
    # Compare every Dq below 64 x 2^10 with independent rounding
    quantized = np.arange(64 * 1024)
    difference = (quantized / 1024.0).astype(np.float32)
    y, integer, zero = model.exp2_parts(difference)
    assert not np.any(zero)
    assert y.min() >= 32769 and y.max() == 65536
    value = np.ldexp(y.astype(np.float64), -16 - integer)
    codes, units = model.e4m3_round_exp2(y, integer, zero)
    assert np.array_equal(codes, model.e4m3_encode(value))
    assert np.array_equal(units * 2.0 ** -9, model.e4m3_value(codes))
    assert codes.max() == ONE

    # Check exp2 FP32 values and the zero above 64
    assert np.array_equal(model.exp2_fp32(difference), value.astype(np.float32))
    assert float(model.exp2_fp32(np.float32(64.0))) == 0.0
    assert float(model.exp2_fp32(np.float32(1e30))) == 0.0
    assert float(model.exp2_fp32(np.float32(63.999))) > 0.0


@test
def exp2_rounding_near_two_to_minus_ten():
    # Round exactly 2^-10 to +0 (tie to even)
    assert model.probability_code(bits(10.0)) == 0x00

    # Round just above 2^-10 up to the smallest subnormal
    assert model.probability_code(bits(10.0 - 2.0 ** -10)) == 0x01
    assert model.probability_code(bits(9.0)) == 0x01

    # Round below 2^-10 to +0
    assert model.probability_code(bits(10.5)) == 0x00
    assert model.probability_code(bits(63.0)) == 0x00

    # Check the subnormal to normal boundary and 1.0
    assert model.probability_code(bits(6.0)) == 0x08
    assert model.probability_code(bits(2.0 ** -10)) == ONE
    assert model.probability_code(bits(0.0)) == ONE

    # Round the tie 31/32 up to 1.0 (Dq = 47 gives y = 63488)
    y, integer, _ = model.exp2_parts(np.float32(47 / 1024))
    assert int(y) == 63488 and int(integer) == 0
    assert model.probability_code(bits(47 / 1024)) == ONE

    # Drop D below 2^-10 in the quantization
    assert model.exp2_bits(bits(2.0 ** -11)) == bits(1.0)


@test
def bf16_ties():
    assert model.bf16_bits(0x3F808000) == 0x3F80
    assert model.bf16_bits(0x3F818000) == 0x3F82
    assert model.bf16_bits(0x3F808001) == 0x3F81
    assert model.bf16_bits(0x3F807FFF) == 0x3F80
    assert model.bf16_bits(0xBF818000) == 0xBF82
    assert model.bf16_bits(0x3FFF8000) == 0x4000
    assert model.bf16_bits(0x00000000) == 0x0000


@test
def reciprocal_exact():
    rng = np.random.default_rng(3)
    samples = list(rng.uniform(1, 70000, 300).astype(np.float32))
    samples += [np.float32(x) for x in (1.0, 2.0, 3.0, 1.0019531, 65536.0, 8.0)]
    for l_value in samples:
        r = model.reciprocal(l_value)
        assert r == model.fp32_from_fraction(1 / Fraction(float(l_value)))
        assert r == np.float32(1.0) / l_value
    assert model.reciprocal_bits(bits(3.0)) == 0x3EAAAAAB


@test
def log2_table_and_lse():
    # Check table points
    assert float(model.log2_table(np.float32(1.0))) == 0.0
    assert float(model.log2_table(np.float32(2.0))) == 1.0
    assert float(model.log2_table(np.float32(1.5))) == 38336 / 65536
    assert float(model.log2_table(np.float32(12.0))) == 3 + 38336 / 65536

    # Check the error: interpolation 1.8e-4, dropped bits of g and floor 6e-5
    for l_value in np.linspace(1, 5000, 997).astype(np.float32):
        assert abs(float(model.log2_table(l_value)) - np.log2(float(l_value))) < 2.5e-4

    # Form lse from m and l
    m = np.float32(3.25)
    expected = np.float32(np.float32(m + model.log2_table(np.float32(12.0))) * model.f32_from_bits(model.LN2_BITS))
    assert model.lse_bits(bits(3.25), bits(12.0)) == bits(expected)


@test
def block_step_states():
    # Start a row: F unused
    scaled = [bits(0.5)] * 8
    step = model.block_step(scaled, model.MINUS_INF_BITS, [False] * 8)
    assert step["update"] and step["m_new"] == bits(0.5) and step["factor"] is None
    assert step["probabilities"] == [ONE] * 8 and step["block_sum"] == bits(8.0)

    # Keep the maximum: F = 1.0
    step = model.block_step(scaled, bits(2.5), [False] * 7 + [True])
    assert step["factor"] == bits(1.0) and step["m_new"] == bits(2.5)
    assert step["probabilities"] == [model.probability_code(bits(2.0))] * 7 + [0]
    assert step["block_sum"] == bits(7 * 0.25)

    # Move the maximum by 64 or more: F = 0
    step = model.block_step([bits(70.0)] + [bits(0.0)] * 7, bits(6.0), [False] * 8)
    assert step["factor"] == bits(0.0)
    assert step["probabilities"] == [ONE] + [0] * 7

    # Skip a fully masked block
    step = model.block_step(scaled, bits(2.5), [True] * 8)
    assert not step["update"] and step["m_new"] == bits(2.5)


@test
def value_tree_masks_and_zero_products():
    rng = np.random.default_rng(5)
    _, values, _ = model.random_context(rng, 1, 4.0)
    block = values[:8]
    probabilities = [ONE, 0x30, 0x01, 0x00, ONE, 0x28, 0x37, 0x08]

    # Compare with a scalar tree of eight products
    masked = [False] * 6 + [True] * 2
    got = model.tree_bits(probabilities, block, masked)
    for d in range(64):
        terms = []
        for k in range(8):
            p, v = (0, 0) if masked[k] else (probabilities[k], int(block[k, d]))
            sign_p, s_p, e_p = (int(x) for x in model.e4m3_decode(p))
            sign_v, s_v, e_v = (int(x) for x in model.e4m3_decode(v))
            terms.append((sign_p ^ sign_v, s_p * s_v, e_p + e_v))
        emax = max(e for _, _, e in terms)
        total = sum((-1 if sign else 1) * ((p * 256) >> (emax - e)) for sign, p, e in terms)
        assert f32(got[d]) == total * 2.0 ** (emax - 28)

    # Ignore a masked key's bytes, NaN included
    changed = block.copy()
    changed[6:, :] = 0x7E
    changed[7, 3] = 0x7F
    assert model.tree_bits(probabilities, changed, masked) == got


@test
def limit_zero():
    rng = np.random.default_rng(7)
    keys, values, query = model.random_context(rng, 2)
    query[5] = 0x7F
    beats = model.row_result(keys, values, query, 0, SCALE, 2, 1, 8, tag=0x1234)
    fields = model.unpack_result(beats)
    assert fields["lse"] == 0xFF800000 and fields["empty"] == 1
    assert fields["nan"] == 0 and fields["clamped"] == 0 and fields["limit"] == 0
    assert fields["out"] == [0] * 64
    assert fields["tag"] == 0x1234 and fields["join_chunk"] == 1


@test
def nan_in_masked_and_unmasked_keys():
    rng = np.random.default_rng(8)
    keys, values, query = model.random_context(rng, 2)
    limit = 45
    clean = model.row_result(keys, values, query, limit, SCALE, 2, 0, 8)
    assert model.unpack_result(clean)["nan"] == 0

    # Change masked keys and values, NaN included: no effect
    for index, array in ((limit, keys), (63, keys), (limit, values), (50, values)):
        changed = array.copy()
        changed[index, 7] = 0xFF
        changed[index, 9] = 0x7E
        arguments = (changed, values) if array is keys else (keys, changed)
        assert model.row_result(*arguments, query, limit, SCALE, 2, 0, 8) == clean

    # Put a NaN in an unmasked key, value or the query
    nan_beats = None
    for where in ("key", "value", "query"):
        k, v, q = keys.copy(), values.copy(), query.copy()
        if where == "key":
            k[limit - 1, 0] = 0x7F
        elif where == "value":
            v[0, 63] = 0xFF
        else:
            q[10] = 0x7F
        beats = model.row_result(k, v, q, limit, SCALE, 2, 0, 8)
        fields = model.unpack_result(beats)
        assert fields["nan"] == 1 and fields["lse"] == 0x7FC00000
        assert fields["out"] == [0x7FC0] * 64
        assert fields["limit"] == limit and fields["empty"] == 0
        nan_beats = nan_beats or beats
        assert beats == nan_beats


@test
def limit_clamped():
    rng = np.random.default_rng(9)
    keys, values, query = model.random_context(rng, 2)
    plain = model.unpack_result(model.row_result(keys, values, query, 64, SCALE, 2, 1, 16))
    clamped = model.unpack_result(model.row_result(keys, values, query, 0xFFFF, SCALE, 2, 1, 16))
    assert plain["clamped"] == 0 and clamped["clamped"] == 1
    assert clamped["limit"] == 64
    assert clamped["out"] == plain["out"] and clamped["lse"] == plain["lse"]
    at_limit = model.unpack_result(model.row_result(keys, values, query, 65, SCALE, 2, 1, 16))
    assert at_limit["clamped"] == 1


@test
def row_chunk_order():
    assert model.row_chunks(0, 64, 4) == [0, 1]
    assert model.row_chunks(1, 64, 4) == [1, 2, 3, 0]
    assert model.row_chunks(3, 64, 4) == [3, 0, 1]
    assert model.row_chunks(2, 0, 4) == [2]
    assert model.row_chunks(0, 1, 1) == [0]
    assert model.row_chunks(5, 33, 9) == [5, 6, 7, 8, 0, 1]
    assert model.row_chunks(1, 33, 9) == [1, 2, 3, 4, 5, 6, 7, 8, 0]

    # Skip fully masked blocks, keep a partly masked one
    assert model.row_blocks(1, 41, 2) == [32, 40, 0, 8, 16, 24]
    assert model.row_blocks(0, 41, 3) == [0, 8, 16, 24, 32, 40]


def assert_within_rounding(traces, values):
    """Assert traces of one row agree with its exact softmax within E4M3 steps.

    The exact weights come from the first trace's scaled scores. Each
    probability may be off by one E4M3 step (2^-3 relative, or 2^-9 below
    2^-6) plus the table exponential and score differences (2^-6), the value
    tree by one LSB per term, and the output by two BF16 steps.
    """
    first = traces[0]
    index = np.array(first["blocks"])[:, None] + np.arange(8)
    v = model.e4m3_value(np.asarray(values)[index]).reshape(-1, 64)
    x = first["scaled"].astype(np.float64).ravel()
    unmasked = ~first["masked"].ravel()
    w = np.where(unmasked, np.exp2(np.where(unmasked, x - np.max(x), 0.0)), 0.0)
    l_exact = w.sum()
    out = (w @ v) / l_exact
    lse = np.log(2.0) * np.max(x) + np.log(l_exact)
    step = np.where(unmasked, (2.0 ** -3 + 2.0 ** -6) * w + 2.0 ** -9, 0.0)
    tree = len(first["blocks"]) * 2.0 ** -9 * np.max(np.abs(v), axis=0)
    bound = (step @ np.abs(v - out[None, :]) + tree) / (l_exact - step.sum())
    bound = bound + 2.0 ** -7 * np.abs(out) + 1e-9
    lse_bound = np.log1p(step.sum() / l_exact) + 1e-4 * abs(lse) + 1e-6
    for trace in traces:
        got = (np.asarray(trace["out"], dtype=np.uint32) << 16).view(np.float32)
        assert np.all(np.abs(got.astype(np.float64) - out) <= bound)
        assert abs(float(trace["lse"]) - lse) <= lse_bound


@test
def join_chunk_changes_only_rounding():
    rng = np.random.default_rng(10)
    for trial in range(10):
        keys, values, query = model.random_context(rng, 4, float(rng.choice([0.5, 1.0, 2.0])))
        limit = int(rng.integers(1, 129))
        traces = [model.row_trace(keys, values, query, limit, SCALE, 4, c0, 8) for c0 in range(4)]
        assert_within_rounding(traces, values)


@test
def single_key_row():
    keys, values, query = empty_context()
    query[0], keys[0, 0] = code(2.0), code(3.0)
    values[0, :] = code(-1.5)
    fields = model.unpack_result(model.row_result(keys, values, query, 1, SCALE, 1, 0, 4))
    m = np.float32(np.float32(6.0) * model.f32_from_bits(SCALE))
    assert fields["lse"] == bits(np.float32(m * model.f32_from_bits(model.LN2_BITS)))
    assert fields["out"] == [0xBFC0] * 64


@test
def value_tree_independent_of_width():
    rng = np.random.default_rng(12)
    for trial in range(5):
        # Build keys whose scores are exact at every width
        keys = np.zeros((64, 64), dtype=np.uint8)
        for k in range(64):
            keys[k, rng.integers(0, 64)] = code(rng.choice([-1, 1]) * rng.uniform(0.1, 6))
        query = np.full(64, ONE, dtype=np.uint8)
        _, values, _ = model.random_context(rng, 2, 3.0)
        limit = int(rng.integers(1, 65))
        results = [model.row_result(keys, values, query, limit, SCALE, 2, trial % 2, w)
                   for w in model.LANE_WIDTHS]
        assert results[0] == results[1] == results[2]


@test
def widths_agree_within_rounding():
    rng = np.random.default_rng(13)
    for trial in range(40):
        chunks = int(rng.choice([1, 2, 5]))
        keys, values, query = model.random_context(rng, chunks, float(rng.choice([0.5, 1.0, 2.0])))
        limit = int(rng.integers(1, 32 * chunks + 1))
        c0 = int(rng.integers(0, chunks))
        traces = [model.row_trace(keys, values, query, limit, SCALE, chunks, c0, w)
                  for w in model.LANE_WIDTHS]
        assert_within_rounding(traces, values)


@test
def beats_round_trip():
    rng = np.random.default_rng(14)
    keys, values, query = model.random_context(rng, 3)

    # Pack and unpack fill beats
    beats = model.pack_fill(keys, values, 2)
    assert len(beats) == 128 and all(0 <= b < 2 ** 256 for b in beats)
    assert beats[3] & 0xFF == int(keys[64 + 1, 32])
    assert (beats[64 + 5] >> 8) & 0xFF == int(values[64 + 1, 5])
    chunk_keys, chunk_values = model.unpack_fill(beats)
    assert np.array_equal(chunk_keys, keys[64:96]) and np.array_equal(chunk_values, values[64:96])

    # Pack and unpack row beats
    row = model.pack_row(0xBEEF, 1234, query)
    assert row[0] == 0xBEEF | (1234 << 16)
    assert (row[2] >> 8) & 0xFF == int(query[17])
    tag, limit, unpacked = model.unpack_row(row)
    assert (tag, limit) == (0xBEEF, 1234) and np.array_equal(unpacked, query)

    # Check the result header layout
    result = model.row_result(keys, values, query, 80, SCALE, 3, 2, 8, tag=0xBEEF)
    assert len(result) == 9 and all(0 <= b < 2 ** 128 for b in result)
    fields = model.unpack_result(result)
    assert fields["tag"] == 0xBEEF and fields["join_chunk"] == 2 and fields["limit"] == 80
    assert fields["reserved"] == 0
    trace = model.row_trace(keys, values, query, 80, SCALE, 3, 2, 8)
    assert fields["lse"] == model.bits_from_f32(trace["lse"])
    assert (result[2] >> 16) & 0xFFFF == int(trace["out"][9])


@test
def lane_beats():
    block = np.arange(512, dtype=np.int64).reshape(8, 64) & 0xFF
    assert model.value_beat(block, 3, 4) == model.pack_bytes(block[4:8, 1])
    assert model.value_beat(block, 5, 8) == model.pack_bytes(block[:, 5])
    word = model.value_beat(block, 2, 16)
    assert word & (2 ** 64 - 1) == model.pack_bytes(block[:, 4])
    assert word >> 64 == model.pack_bytes(block[:, 5])
    assert model.key_beat(block[2], 3, 8) == model.pack_bytes(block[2, 24:32])


@test
def subnormal_o_flushes_to_zero():
    # A legal row whose o[0] decays below 2^-126 after two jumps of m
    keys, values, query = empty_context()
    query[0] = code(2.0)
    keys[8, 0], keys[16, 0] = code(176.0), code(352.0)
    values[0, 0] = 0x01
    trace = model.row_trace(keys, values, query, 17, SCALE, 1, 0, 8)
    assert float(trace["o"][0]) == 0.0, trace["o"][0]
    assert not np.signbit(trace["o"][0])

    # Check the flush rules of both operations
    tiny = np.float32(2.0 ** -70)
    assert model.fp32_mul(tiny, -tiny) == 0 and np.signbit(model.fp32_mul(tiny, -tiny))
    assert model.fp32_add(np.float32(-0.0), np.float32(-0.0)) == 0
    assert not np.signbit(model.fp32_add(np.float32(-0.0), np.float32(-0.0)))
    edge = np.float32(2.0 ** -63) * np.float32(1.0 - 2.0 ** -24)
    product = model.fp32_mul(edge, np.float32(2.0 ** -63))
    assert product == np.float32(2.0 ** -126), product


@test
def scale_register_range():
    keys, values, query = empty_context()
    for refused in (0x00000000, 0xBE38AA3B, 0x1F800000, 0x5F800000, 0x7F800000):
        try:
            model.row_result(keys, values, query, 1, refused, 1, 0, 8)
        except ValueError:
            continue
        raise AssertionError(hex(refused))
    for taken in (0x20000000, 0x5F7FFFFF):
        model.row_result(keys, values, query, 1, taken, 1, 0, 8)


def main():
    passed = 0
    failed = 0
    for function in TESTS:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {function.__name__}")
            traceback.print_exc()
            continue
        passed += 1
        print(f"pass {function.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
