#!/usr/bin/env python3
"""Limit conditions of the test cases"""

import argparse
import collections
import os
import pathlib
import sys

# Keep BLAS to one thread
for name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(name, "1")

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import ccic_arith as arith
import ccic_cases as cases
from ccic_model import Canceller, ConfigSet, group_of
from ccic_stimulus import Stimulus

TOP = 0xFFFF
CONDITIONS = (
    "diag_top_entry", "diag_top_entry_carry", "diag_top_held", "diag_bottom", "diag_carry_62", "diag_carry_63",
    "uclamp", "weight_top", "weight_top_diag_inside", "weight_carry", "weight_bottom", "weight_zero_h",
    "weight_below_min", "out_saturated", "underflow",
)


# limits_zero_x before commit dba910d
def earlier_zero_x():
    def zero_x(x, h):
        return cases.ZERO, h

    case = cases.Case("limits_zero_x_0x6000", ConfigSet(lambda_code=0x6000))
    stimulus = Stimulus(9, 30.0)
    for n in range(20):
        case.add_symbol(stimulus, n, cases.LOW_BAND, zero_x if n < 10 else None)
    return case


def read_hex(path):
    if not path.is_file():
        raise SystemExit(f"FAIL missing {path}")
    words = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("//") or not line.strip():
            continue
        try:
            words.append(int(line, 16))
        except ValueError:
            raise SystemExit(f"FAIL {path} line {number}: cannot parse {line!r}")
    return words


def pairs_of(word):
    def signed12(value):
        return value - 0x1000 if value & 0x800 else value

    fields = [(word >> (24 * b)) & 0xFFFFFF for b in range(4)]
    return [(signed12(field & 0xFFF), signed12(field >> 12)) for field in fields]


def load_case(folder):
    config = read_hex(folder / "config.hex")
    inputs = read_hex(folder / "in.hex")
    if len(config) < 10 or not inputs:
        raise SystemExit(f"FAIL {folder}: config.hex or in.hex is short")
    case = cases.Case(folder.name, ConfigSet(*config[0:4]))
    if config[8] != cases.NO_SET:
        case.set_b = ConfigSet(*config[4:8])
        case.position = config[8]
        case.reinitialise = bool(config[9])
    for word in inputs:
        case.add((word >> 192) & 0x1FFF, (word >> 205) & 1, pairs_of(word), pairs_of(word >> 96))
    return case, read_hex(folder / "out.hex"), read_hex(folder / "counts.hex")


def analyse(case):
    codes = []
    seen = collections.Counter()
    first = {}
    last = {}
    symbol = -1

    def note(condition, count=1):
        if count:
            seen[condition] += count
            first.setdefault(condition, symbol)
            last[condition] = symbol

    # record each code() with its rounding carry
    def recording_c_to_d(value):
        code, clamped = plain_c_to_d(value)
        carry = value[2] != arith.EXP_ZERO and value[0] > 0 and (value[0] + 8) >> 4 >= 1 << 11
        codes.append((code, clamped, carry, value[2] + 62 + int(carry)))
        return code, clamped

    def recording_saturate(value, bits):
        result = plain_saturate(value, bits)
        if bits == 14 and result != value:
            note("out_saturated")
        return result

    def recording_norm(re, im, exp):
        result = plain_norm(re, im, exp)
        if (re or im) and result[2] == arith.EXP_ZERO:
            note("underflow")
        return result

    # The model's own functions are swapped for the recording ones while the case runs,
    # so that the model itself stays as it is.
    plain_c_to_d, plain_saturate, plain_norm = arith.c_to_d, arith.saturate, arith.norm
    arith.c_to_d, arith.saturate, arith.norm = recording_c_to_d, recording_saturate, recording_norm
    try:
        canceller = Canceller(case.set_a)
        outputs = []
        for position, (index, in_first, x, h) in enumerate(case.carriers):
            if position == case.position:
                canceller.commit(case.set_b, case.reinitialise)
            if in_first or position == 0:
                symbol += 1
            group = group_of(index) if index <= arith.MAX_INDEX else None
            old = canceller.states[group]["d"] if group is not None else None
            before = canceller.saturations
            codes.clear()
            outputs.append(canceller.process(index, in_first, x, h))
            if group is None:
                continue

            # diagonals
            for j, (code, clamped, carry, stored) in enumerate(codes[:4]):
                note("diag_top_entry", code == TOP and old[j] != TOP and not carry)
                note("diag_top_entry_carry", code == TOP and old[j] != TOP and carry)
                note("diag_top_held", code == TOP and old[j] == TOP)
                note("diag_bottom", code == 0)
                note("diag_carry_62", carry and not clamped and stored == 62)
                note("diag_carry_63", carry and not clamped and stored == 63)
            note("uclamp", canceller.saturations - before)

            # weight
            if len(codes) == 5:
                code, clamped, carry, stored = codes[4]
                note("weight_top", code == TOP)
                note("weight_top_diag_inside", code == TOP and TOP not in old)
                note("weight_carry", carry and not clamped)
                note("weight_bottom", code == 0)
            elif all(value == (0, 0) for value in h):
                note("weight_zero_h")
            else:
                note("weight_below_min")
    finally:
        arith.c_to_d, arith.saturate, arith.norm = plain_c_to_d, plain_saturate, plain_norm
    return outputs, canceller, seen, first, last


def report(name, canceller, seen, first, last):
    cells = [f"{seen[c]}@{first[c]}-{last[c]}" if seen[c] else "0" for c in CONDITIONS]
    print(name, *cells, f"CLAMPS={canceller.clamps}", f"UCLAMPS={canceller.saturations}",
          f"LAMBDA=0x{arith.clamp_lambda(canceller.config.lambda_code):04X}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="case folders under tests/cases (default: all)")
    args = parser.parse_args()

    folders = [cases.CASES_DIR / name for name in args.cases] or sorted(cases.CASES_DIR.iterdir())
    print("case", *CONDITIONS, "(count@first-last symbol)", flush=True)

    # earlier stimulus, from the model alone
    outputs, *figures = analyse(earlier_zero_x())
    report("limits_zero_x_0x6000", *figures)

    # cases as the testbench reads them, checked against their expected files
    failed = 0
    for folder in folders:
        case, expected, counts = load_case(folder)
        outputs, canceller, *figures = analyse(case)
        words = [cases.output_word(output) for output in outputs]
        if words != expected or counts[:3] != [canceller.errors, canceller.clamps, canceller.saturations]:
            print(f"FAIL {folder.name}: the model does not give out.hex and counts.hex", flush=True)
            failed += 1
        report(folder.name, canceller, *figures)

    print(f"{len(folders) + 1} stimuli analysed, {failed} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
