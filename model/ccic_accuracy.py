#!/usr/bin/env python3
"""Canceller accuracy against floating point"""

import argparse
import os
import sys

# Keep BLAS to one thread, because the run already uses two processes.
for name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(name, "1")

from multiprocessing import Pool

import numpy as np

import ccic_arith as arith
from ccic_model import CARRIERS, GROUPS, Canceller, ConfigSet, group_of
from ccic_stimulus import Stimulus

SEED = 5
SYMBOLS = 20
LEVELS = (0, 20, 30, 40)
LIMIT_DB = 0.5
STABILITY_SYMBOLS = 100
STABILITY_CARRIER = 900
LONG_UPDATES = 30000
LONG_LAMBDAS = (0x7FFF, 0x7FC0)
WORKERS = 2


def to_complex(pairs):
    pairs = np.asarray(pairs, dtype=float)
    return pairs[..., 0] + 1j * pairs[..., 1]


def lambda_value(config):
    return arith.clamp_lambda(config.lambda_code) / 32768.0


def d_value(code):
    re, _, exp = arith.d_to_c(code)
    return re * 2.0 ** exp


def init_value(config):
    return d_value(config.init_diag)


def group_members():
    members = [[] for _ in range(GROUPS)]
    for k in range(CARRIERS):
        members[group_of(k)].append(k)
    return members


class FloatCanceller:
    """MVDR with a conventional RLS inverse covariance, one P per group."""

    def __init__(self, config, groups):
        self.lam = lambda_value(config)
        self.p = np.tile(np.eye(4, dtype=complex) * init_value(config), (groups, 1, 1))

    def step(self, select, x, h):
        p = self.p[select]
        px = np.einsum("gij,gj->gi", p, x)
        ph = np.einsum("gij,gj->gi", p, h)
        hpx = np.einsum("gi,gi->g", h.conj(), px)
        hph = np.einsum("gi,gi->g", h.conj(), ph).real
        xpx = np.einsum("gi,gi->g", x.conj(), px).real
        with np.errstate(invalid="ignore", divide="ignore"):
            y = hpx / hph
        gain = np.einsum("gi,gj->gij", px, px.conj()) / (self.lam + xpx)[:, None, None]
        self.p[select] = (p - gain) / self.lam
        return y


def run_float(stimulus, config, symbols):
    """Float outputs of every carrier, in carrier order per group."""
    members = group_members()
    table = np.full((GROUPS, 12), -1)
    for g, carriers in enumerate(members):
        table[g, : len(carriers)] = carriers
    canceller = FloatCanceller(config, GROUPS)
    out = np.zeros((symbols, CARRIERS), dtype=complex)
    for n in range(symbols):
        symbol = stimulus.symbol(n)
        x = to_complex(symbol.branch)
        h = to_complex(symbol.estimate)
        for position in range(12):
            select = np.nonzero(table[:, position] >= 0)[0]
            carriers = table[select, position]
            out[n, carriers] = canceller.step(select, x[carriers], h[carriers])
    return out


def run_fixed_part(job):
    """Fixed-point outputs of the carriers of one worker's groups."""
    seed, level, config, symbols, part = job
    stimulus = Stimulus(seed, level)
    carriers = [k for k in range(CARRIERS) if group_of(k) % WORKERS == part]
    canceller = Canceller(config)
    scale = 2.0 ** -config.out_shift
    out = np.zeros((symbols, CARRIERS), dtype=complex)
    for n in range(symbols):
        symbol = stimulus.symbol(n)
        for k in carriers:
            x, h = symbol.carrier(k)
            result = canceller.process(k, k == 0, x, h)
            out[n, k] = complex(*result.carrier) * scale
    return out, canceller.clamps


def combine_mrc(symbol):
    x = to_complex(symbol.branch)
    h = to_complex(symbol.estimate)
    with np.errstate(invalid="ignore", divide="ignore"):
        return np.nan_to_num(np.sum(h.conj() * x, axis=1) / np.sum(np.abs(h) ** 2, axis=1))


def error_db(output, data):
    return 10 * np.log10(np.mean(np.abs(output - data) ** 2) / np.mean(np.abs(data) ** 2))


def accuracy(pool, seed, symbols):
    config = ConfigSet()
    rows = []
    for level in LEVELS:
        print(f"interferer {level} dB: {symbols} symbols of {CARRIERS} carriers", flush=True)
        stimulus = Stimulus(seed, level)
        jobs = [(seed, level, config, symbols, part) for part in range(WORKERS)]
        parts = pool.map(run_fixed_part, jobs)
        fixed = sum(part[0] for part in parts)
        clamps = sum(part[1] for part in parts)
        floating = run_float(stimulus, config, symbols)

        # score the second half, on every carrier and on the affected ones
        half = slice(symbols // 2, symbols)
        data = np.array([stimulus.symbol(n).data for n in range(half.start, half.stop)])
        mrc = np.array([combine_mrc(stimulus.symbol(n)) for n in range(half.start, half.stop)])
        affected = stimulus.affected()
        row = {
            "level": level,
            "fixed": error_db(fixed[half], data),
            "float": error_db(floating[half], data),
            "mrc": error_db(mrc, data),
            "clamps": clamps,
        }
        if affected.any():
            row["fixed_affected"] = error_db(fixed[half][:, affected], data[:, affected])
            row["float_affected"] = error_db(floating[half][:, affected], data[:, affected])
            row["mrc_affected"] = error_db(mrc[:, affected], data[:, affected])
        rows.append(row)
    return rows


def stability_run(job):
    name, seed, level, config, change = job
    stimulus = Stimulus(seed, level)
    carriers = [k for k in range(CARRIERS) if group_of(k) == group_of(STABILITY_CARRIER)]
    canceller = Canceller(config)
    reference = FloatCanceller(config, 1)
    group = group_of(STABILITY_CARRIER)
    scale = 2.0 ** -config.out_shift
    fixed, floating, data = [], [], []
    zeroed = 0
    defined = True
    d_codes = []
    u_largest = 0
    for n in range(STABILITY_SYMBOLS):
        symbol = stimulus.symbol(n)
        for k in carriers:
            x, h = symbol.carrier(k)
            x, h = change(x, h)
            result = canceller.process(k, False, x, h)
            re, im = result.carrier
            defined &= -8192 <= re < 8192 and -8192 <= im < 8192 and 0 <= result.weight <= 0xFFFF
            zeroed += result.weight == 0
            fixed.append(complex(re, im) * scale)
            floating.append(reference.step([0], to_complex([x]), to_complex([h]))[0])
            data.append(symbol.data[k])
            state = canceller.states[group]
            d_codes.extend(state["d"])
            u_largest = max(u_largest, max(max(abs(re), abs(im)) for re, im in state["u"]))
    half = len(fixed) // 2
    fixed = np.array(fixed[half:])
    floating = np.array(floating[half:])
    data = np.array(data[half:])
    final = canceller.states[group]["d"]
    return {
        "name": name,
        "updates": STABILITY_SYMBOLS * len(carriers),
        "clamps": canceller.clamps,
        "d_low": np.log2(d_value(min(d_codes))),
        "d_high": np.log2(d_value(max(d_codes))),
        "finite": all(0 < code < 0xFFFF for code in final),
        "u_largest": u_largest / 2.0 ** arith.U_FRAC,
        "zeroed": zeroed,
        "defined": defined,
        "fixed": error_db(fixed, data),
        "float": error_db(floating, data) if np.all(np.isfinite(floating)) else None,
    }


def unchanged(x, h):
    return x, h


def zero_branch(x, h):
    return [(0, 0)] * 4, h


def zero_estimate(x, h):
    return x, [(0, 0)] * 4


def dead_branch(x, h):
    return x[:3] + [(0, 0)], h[:3] + [(0, 0)]


def stability(pool, seed):
    default = ConfigSet()
    jobs = [
        ("interferer 30 dB", seed, 30, default, unchanged),
        ("interferer 40 dB", seed, 40, default, unchanged),
        ("x = 0", seed, 30, default, zero_branch),
        ("h = 0", seed, 30, default, zero_estimate),
        ("dead branch 3", seed, 30, default, dead_branch),
        ("LAMBDA written as 0", seed, 30, ConfigSet(lambda_code=0), unchanged),
    ]
    print(f"stability: group {group_of(STABILITY_CARRIER)} over {STABILITY_SYMBOLS} symbols", flush=True)
    return pool.map(stability_run, jobs)


def truncating_code(a):
    """code() with the fraction truncated, for comparison."""
    re, _, exp = a
    if arith.is_zero(a) or re <= 0:
        return (0, True)
    stored = exp + 14 + arith.D_BIAS
    if stored > arith.D_EXP_MAX:
        return ((arith.D_EXP_MAX << 10) | arith.D_MANT_MAX, True)
    if stored < 0:
        return (0, True)
    return ((stored << 10) | ((re >> 4) & 0x3FF), False)


CODE_RULES = {"round": arith.c_to_d, "truncate": truncating_code}


def long_run(job):
    seed, level, lambda_code, rule = job
    stimulus = Stimulus(seed, level)
    group = group_of(STABILITY_CARRIER)
    carriers = [k for k in range(CARRIERS) if group_of(k) == group]
    config = ConfigSet(lambda_code=lambda_code)
    reference = FloatCanceller(config, 1)
    scale = 2.0 ** -config.out_shift
    fixed, floating, data = [], [], []
    d_codes = []

    # Swap code() in this worker only, and restore it for the next job.
    arith.c_to_d = CODE_RULES[rule]
    try:
        canceller = Canceller(config)
        for n in range(LONG_UPDATES // len(carriers)):
            symbol = stimulus.symbol(n)
            for k in carriers:
                x, h = symbol.carrier(k)
                result = canceller.process(k, False, x, h)
                fixed.append(complex(*result.carrier) * scale)
                floating.append(reference.step([0], to_complex([x]), to_complex([h]))[0])
                data.append(symbol.data[k])
                d_codes.extend(canceller.states[group]["d"])
    finally:
        arith.c_to_d = CODE_RULES["round"]

    half = len(fixed) // 2
    return {
        "lambda": lambda_code,
        "rule": rule,
        "updates": len(fixed),
        "clamps": canceller.clamps,
        "d_low": np.log2(d_value(min(d_codes))),
        "d_high": np.log2(d_value(max(d_codes))),
        "fixed": error_db(np.array(fixed[half:]), np.array(data[half:])),
        "float": error_db(np.array(floating[half:]), np.array(data[half:])),
    }


def long_lambda(pool, seed):
    jobs = [(seed, 30, code, rule) for code in LONG_LAMBDAS for rule in ("truncate", "round")]
    print(f"long runs: group {group_of(STABILITY_CARRIER)} over {LONG_UPDATES} updates", flush=True)
    return pool.map(long_run, jobs)


def print_accuracy(rows, seed, symbols):
    print()
    print(f"Output error power relative to the data, seed {seed}, symbols {symbols // 2} to {symbols - 1}")
    print(f"{'interferer':>10} {'fixed':>8} {'float':>8} {'diff':>6} {'mrc':>8} "
          f"{'fixed*':>8} {'float*':>8} {'diff*':>6} {'mrc*':>8} {'clamps':>6}")
    failed = False
    for row in rows:
        diff = row["fixed"] - row["float"]
        line = f"{row['level']:>7} dB {row['fixed']:>8.2f} {row['float']:>8.2f} {diff:>6.2f} {row['mrc']:>8.2f}"
        worst = abs(diff)
        if "fixed_affected" in row:
            diff_affected = row["fixed_affected"] - row["float_affected"]
            line += (f" {row['fixed_affected']:>8.2f} {row['float_affected']:>8.2f} {diff_affected:>6.2f}"
                     f" {row['mrc_affected']:>8.2f}")
            worst = max(worst, abs(diff_affected))
        else:
            line += f" {'-':>8} {'-':>8} {'-':>6} {'-':>8}"
        line += f" {row['clamps']:>6}"
        if worst > LIMIT_DB:
            line += "  over the limit"
            failed = True
        print(line)
    print("(mrc: maximal-ratio combining with the same estimates, for comparison)")
    print("(* only the carriers where the interferer is above the noise)")
    return failed


def print_stability(rows):
    print()
    print("Stability of one group (finite: every diagonal of the final state inside the code range)")
    print(f"{'run':<20} {'updates':>7} {'clamps':>6} {'d range (log2)':>16} {'max |u|':>7} "
          f"{'finite':>6} {'zeroed':>6} {'defined':>7} {'fixed':>7} {'float':>7}")
    failed = False
    for row in rows:
        floating = f"{row['float']:>7.2f}" if row["float"] is not None else f"{'-':>7}"
        print(f"{row['name']:<20} {row['updates']:>7} {row['clamps']:>6} "
              f"{row['d_low']:>7.1f} to {row['d_high']:>5.1f} {row['u_largest']:>7.3f} "
              f"{'yes' if row['finite'] else 'no':>6} {row['zeroed']:>6} {'yes' if row['defined'] else 'no':>7} "
              f"{row['fixed']:>7.2f} {floating}")
        failed |= not (row["defined"] and row["finite"])
    return failed


def print_long(rows):
    print()
    print("Long runs near lambda 1, interferer 30 dB (truncate: code() before rounding, for comparison)")
    print(f"{'LAMBDA':>6} {'code()':>8} {'updates':>7} {'clamps':>6} {'d range (log2)':>16} "
          f"{'fixed':>7} {'float':>7} {'diff':>6}")
    failed = False
    for row in rows:
        diff = row["fixed"] - row["float"]
        line = (f"{row['lambda']:>#6x} {row['rule']:>8} {row['updates']:>7} {row['clamps']:>6} "
                f"{row['d_low']:>7.1f} to {row['d_high']:>5.1f} {row['fixed']:>7.2f} {row['float']:>7.2f} {diff:>6.2f}")
        if row["rule"] == "round" and (row["clamps"] or abs(diff) > LIMIT_DB):
            line += "  over the limit"
            failed = True
        print(line)
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--symbols", type=int, default=SYMBOLS)
    args = parser.parse_args()

    with Pool(WORKERS) as pool:
        rows = accuracy(pool, args.seed, args.symbols)
        stable = stability(pool, args.seed)
        long_rows = long_lambda(pool, args.seed)
    failed = print_accuracy(rows, args.seed, args.symbols)
    failed |= print_stability(stable)
    failed |= print_long(long_rows)
    print()
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
