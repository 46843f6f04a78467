#!/usr/bin/env python3
"""Softmax check of the reference model.

Runs random rows through the model with the natural scale and compares the
outputs and the log-sum-exp with float64 softmax attention (natural
exponent, scale 1/sqrt(64), lse = ln(sum exp)). Exits 1 when an error is
above its tolerance.
"""

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import attn_model as model  # noqa: E402


# Output tolerance, per dimension d.
#
# The model rounds each probability p_k (relative to the block maximum) to
# E4M3, a relative error of at most 2^-4 (half an ulp of a 3-bit mantissa)
# or, for p_k below 2^-6, an absolute error of at most 2^-10. Later blocks
# scale these errors by F <= 1, so both bounds also hold relative to the
# row maximum. With p'_k = p_k + e_k, |e_k| <= delta_k = 2^-4 p_k + 2^-10,
# and l = sum p_k >= 1, the normalized output differs by
#   sum e_k (v_k - out) / sum p'_k <= sum delta_k |v_k - out| / (l - sum delta_k).
# The table exponential (D truncated to 2^-10, linear interpolation, within
# 2^-9 relative) and the score tree truncation (a few 2^-12 of a score for
# these inputs) move each probability by far less than an E4M3 half ulp; they
# are covered by raising the relative term to 2^-4 + 2^-7. The value tree
# truncates at most 8 terms of a block by one LSB, 2^(emax - 28) with
# emax <= 7 + e_v (p <= 1), so it adds at most sum over blocks of
# 2^(e_vmax - 18) / l, from the largest value exponent of each block. The FP32
# steps add a few 2^-24 |out|, and BF16 half an ulp, 2^-8 |out|.
PROBABILITY_RELATIVE = 2.0 ** -4 + 2.0 ** -7
PROBABILITY_ABSOLUTE = 2.0 ** -10
BF16_RELATIVE = 2.0 ** -8 + 2.0 ** -20

# Log-sum-exp tolerance against float64: 1e-3 relative to max(|lse|, 1),
# plus the error that E4M3 probabilities put into l, ln(1 + sum delta_k / l).
# That term belongs to the specification (l sums rounded probabilities) and
# reaches about 0.02 for short rows, so 1e-3 alone cannot hold. A wrong scale
# or base still fails by a wide margin. Against ln(2) m + ln(l) of the model's
# own m and l, which isolates the log2 table and the LN2 product, the lse
# must hold 1e-3 relative with no extra term.
LSE_RELATIVE = 1e-3


def reference(keys, values, query, limit):
    """Float64 softmax attention of the first limit keys."""
    k = model.e4m3_value(keys[:limit])
    v = model.e4m3_value(values[:limit])
    q = model.e4m3_value(query)
    logits = (k @ q) / np.sqrt(64.0)
    shift = np.max(logits)
    weights = np.exp(logits - shift)
    total = np.sum(weights)
    out = (weights @ v) / total
    lse = shift + np.log(total)
    return out, lse, weights, v


def tree_bound(values, limit):
    """Value tree truncation bound per dimension, before division by l."""
    _, _, exponent = model.e4m3_decode(values[:limit])
    padded = np.ones((-(-limit // 8) * 8, 64), dtype=np.int64)
    padded[:limit] = exponent
    block_max = padded.reshape(-1, 8, 64).max(axis=1)
    return np.sum(2.0 ** (block_max - 18), axis=0)


def bf16_value(bits):
    """Float64 value of BF16 bit patterns."""
    return (np.asarray(bits, dtype=np.uint32) << 16).view(np.float32).astype(np.float64)


def check_row(rng, scale_bits, chunks, spread):
    """Run one random row; return output and lse error ratios and errors."""
    keys, values, query = model.random_context(rng, chunks, spread)
    limit = int(rng.integers(1, 32 * chunks + 1))
    join_chunk = int(rng.integers(0, chunks))
    width = int(rng.choice(model.LANE_WIDTHS))
    trace = model.row_trace(keys, values, query, limit, scale_bits, chunks, join_chunk, width)
    result = model.unpack_result(model.result_beats(trace))
    out = bf16_value(result["out"])
    lse = float(model.f32_from_bits(result["lse"]))

    # Bound the output error
    out_ref, lse_ref, weights, v = reference(keys, values, query, limit)
    delta = PROBABILITY_RELATIVE * weights + PROBABILITY_ABSOLUTE
    l_ref = np.sum(weights)
    spread_dimension = delta @ np.abs(v - out_ref[None, :])
    tolerance = spread_dimension / (l_ref - np.sum(delta)) + BF16_RELATIVE * np.abs(out_ref)
    tolerance = tolerance + tree_bound(values, limit) / (l_ref - np.sum(delta))
    magnitude = (weights @ np.abs(v)) / l_ref + 1e-30
    out_error = np.abs(out - out_ref)

    # Bound the lse error
    lse_tolerance = LSE_RELATIVE * max(abs(lse_ref), 1.0) + np.log1p(np.sum(delta) / l_ref)
    lse_error = abs(lse - lse_ref)

    # Compare lse with ln(2) m + ln(l) of the model's own m and l
    lse_own = np.log(2.0) * float(trace["m"]) + np.log(float(trace["l"]))
    own_error = abs(lse - lse_own) / max(abs(lse_own), 1.0)
    return {
        "out_ratio": float(np.max(out_error / tolerance)),
        "out_relative": float(np.max(out_error / magnitude)),
        "lse_ratio": lse_error / lse_tolerance,
        "lse_relative": lse_error / max(abs(lse_ref), 1.0),
        "lse_own": own_error,
        "case": (limit, chunks, join_chunk, width),
    }


def main():
    parser = argparse.ArgumentParser(description="compare the model with float64 softmax")
    parser.add_argument("--rows", type=int, default=300, help="random rows to run")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--scale-bits", type=lambda text: int(text, 0),
                        default=model.NATURAL_SCALE_BITS, help="SCALE register value")
    arguments = parser.parse_args()
    rng = np.random.default_rng(arguments.seed)

    # Run random rows
    worst = {}
    for row in range(arguments.rows):
        chunks = int(rng.choice([1, 2, 3, 8, 9, 16]))
        spread = float(rng.choice([0.5, 1.0, 2.0]))
        record = check_row(rng, arguments.scale_bits, chunks, spread)
        for name in ("out_ratio", "out_relative", "lse_ratio", "lse_relative", "lse_own"):
            if record[name] > worst.get(name, (-1.0, None))[0]:
                worst[name] = (record[name], record["case"])

    # Report the largest errors
    print(f"check_softmax: {arguments.rows} rows, scale 0x{arguments.scale_bits:08X}")
    print(f"  largest output error / magnitude  {worst['out_relative'][0]:.3e}  (limit, C, c0, W) = {worst['out_relative'][1]}")
    print(f"  largest output error / tolerance  {worst['out_ratio'][0]:.3f}")
    print(f"  largest lse relative error        {worst['lse_relative'][0]:.3e}  (limit, C, c0, W) = {worst['lse_relative'][1]}")
    print(f"  largest lse error / tolerance     {worst['lse_ratio'][0]:.3f}")
    print(f"  largest lse relative error to ln(2) m + ln(l)  {worst['lse_own'][0]:.3e}")
    failed = worst["out_ratio"][0] > 1.0 or worst["lse_ratio"][0] > 1.0
    failed = failed or worst["lse_own"][0] > LSE_RELATIVE
    print("check_softmax: " + ("FAIL" if failed else "pass"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
