#!/usr/bin/env python3
"""Reference model self-checks"""

import os
import pathlib
import sys
import tempfile

# Keep BLAS to one thread
for name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(name, "1")

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import numpy as np

import ccic_arith as arith
import ccic_cases as cases
from ccic_accuracy import FloatCanceller, to_complex
from ccic_model import GROUPS, MAX_INDEX, Canceller, ConfigSet, group_of
from ccic_stimulus import Stimulus

FRESH_CASES = ("short", "boundary", "errors", "reinit", "race")


def carrier_of(stimulus, n, k):
    return stimulus.symbol(n).carrier(k)


def test_group_formula():
    expected = {0: 0, 1: 1, 2: 0, 22: 0, 23: 1, 24: 2, 25: 3, 47: 3, 48: 4, 5615: 467, 5616: 468}
    for k, g in expected.items():
        assert group_of(k) == g, f"carrier {k} in group {group_of(k)}, expected {g}"
    sizes = np.bincount([group_of(k) for k in range(MAX_INDEX + 1)])
    assert len(sizes) == GROUPS
    assert all(sizes[:-1] == 12) and sizes[-1] == 1


def test_state_follows_group():
    stimulus = Stimulus(21, 30.0)
    canceller = Canceller()
    initial = canceller.state_word(0)

    # touch carriers 2 and 25, which belong to groups 0 and 3
    canceller.process(2, False, *carrier_of(stimulus, 0, 2))
    canceller.process(25, False, *carrier_of(stimulus, 0, 25))
    changed = [g for g in range(GROUPS) if canceller.state_word(g) != initial]
    assert changed == [0, 3], f"groups {changed} changed"


def test_error_carriers():
    stimulus = Stimulus(22, 30.0)
    canceller = Canceller()
    before = [canceller.state_word(g) for g in range(GROUPS)]
    for index in (MAX_INDEX + 1, 6000, 8191):
        output = canceller.process(index, True, *carrier_of(stimulus, 0, 7))
        assert output.carrier == (0, 0) and output.weight == 0
        assert output.index == index and output.first
    assert canceller.errors == 3
    assert [canceller.state_word(g) for g in range(GROUPS)] == before

    # 5616 is the last real carrier
    output = canceller.process(MAX_INDEX, False, *carrier_of(stimulus, 0, MAX_INDEX))
    assert output.weight != 0 and canceller.errors == 3


def test_counters_saturate():
    stimulus = Stimulus(23, 30.0)
    canceller = Canceller(ConfigSet(lambda_code=0))
    canceller.errors = 0xFFFE
    for _ in range(3):
        canceller.process(8000, False, *carrier_of(stimulus, 0, 0))
    assert canceller.errors == 0xFFFF

    # idle diagonals just below the top code enter it on every branch
    canceller.states[0]["d"] = [0xFFF0] * 4
    canceller.clamps = 0xFFFD
    _, h = carrier_of(stimulus, 0, 0)
    canceller.process(0, False, [(0, 0)] * 4, h)
    assert canceller.clamps == 0xFFFF
    assert canceller.states[0]["d"] == [0xFFFF] * 4

    # off-diagonal saturations saturate the same way
    case = cases.limits_factor_range()
    canceller = Canceller(case.set_a)
    canceller.saturations = 0xFFFE
    for carrier in case.carriers:
        canceller.process(*carrier)
    assert canceller.saturations == 0xFFFF


def test_clamp_counts_entry():
    # a diagonal counts when it enters a bound, not while it stays there
    config = arith.make_config(0x6000, 0, 11)
    _, h = carrier_of(Stimulus(27, 30.0), 0, 0)
    state = {"u": [(0, 0)] * 6, "d": [0xFFF0, 0xFFFF, 0x9000, 0x0000]}
    state, _, _, clamps, _ = arith.carrier([(0, 0)] * 4, h, state, config)
    assert state["d"][:2] == [0xFFFF, 0xFFFF] and clamps == 1, f"{clamps} clamps, codes {state['d']}"
    state, _, _, clamps, _ = arith.carrier([(0, 0)] * 4, h, state, config)
    assert state["d"][:2] == [0xFFFF, 0xFFFF] and clamps == 0, f"{clamps} clamps at the bound"


def test_clamp_counts_rounded_entry():
    # at 0x7EB8 an idle diagonal of 0xFFEB rounds onto 0xFFFF without a clamp
    config = arith.make_config(0x7EB8, 0, 11)
    _, h = carrier_of(Stimulus(27, 30.0), 0, 0)
    state = {"u": [(0, 0)] * 6, "d": [0xFFEB, 0xFFEB, 0xFFFF, 0x9000]}
    flags = []
    plain = arith.c_to_d

    def recording(value):
        result = plain(value)
        flags.append(result)
        return result

    arith.c_to_d = recording
    try:
        state, _, _, clamps, _ = arith.carrier([(0, 0)] * 4, h, state, config)
    finally:
        arith.c_to_d = plain
    assert flags[:2] == [(0xFFFF, False)] * 2, f"codes {flags[:4]}"
    assert clamps == 2, f"{clamps} clamps, codes {state['d']}"

    # the next update clamps both and counts neither
    state, _, _, clamps, _ = arith.carrier([(0, 0)] * 4, h, state, config)
    assert state["d"][:3] == [0xFFFF] * 3 and clamps == 0, f"{clamps} clamps at the bound"


def test_factor_saturations():
    # h = (10, 10j) against an interferer 20 and 40 dB over the noise drives u_01 to about -5, which
    # fits, and with 46 dB on branch 1 to about -10 and +10, which saturate
    case = cases.limits_factor_range()
    canceller = Canceller(case.set_a)
    by_group = [0] * 4
    held = set()
    for carrier in case.carriers:
        before = canceller.saturations
        canceller.process(*carrier)
        group = group_of(carrier[0])
        by_group[group] += canceller.saturations - before
        held.add(canceller.states[group]["u"][0][0])
    assert by_group[0] == 0 and by_group[2] == 0, f"saturations by group {by_group}"
    assert by_group[1] > 20 and by_group[3] > 20, f"saturations by group {by_group}"
    assert -32768 in held and 32767 in held

    # independent branches never reach the bound
    canceller = Canceller()
    stimulus = Stimulus(28, 30.0)
    for n in range(4):
        for k in range(48):
            canceller.process(k, k == 0, *carrier_of(stimulus, n, k))
    assert canceller.saturations == 0


def growth_factors(lambda_code):
    """Every rho that an idle branch can see, over all denominator mantissas."""
    inv = arith.recip(arith.lambda_to_c(lambda_code))
    factors = set()
    for mantissa in range(0x4000, 0x8000):
        alpha = (mantissa, 0, -15)
        scaled = arith.cmul(arith.recip(alpha), inv, real_out=True)
        factors.add(arith.cmul(alpha, scaled, real_out=True))
    return factors


def stuck_codes(lambda_code):
    """Diagonal codes below the top that one idle update leaves unchanged."""
    stuck = 0
    for rho in growth_factors(lambda_code):
        for code in range(0xFFFF):
            grown, _ = arith.c_to_d(arith.cmul(arith.d_to_c(code), rho, real_out=True))
            stuck += int(grown == code)
    return stuck


def test_lambda_top():
    # LAMBDA_MAX is the highest code at which every diagonal still grows
    assert stuck_codes(arith.LAMBDA_MAX) == 0
    assert stuck_codes(arith.LAMBDA_MAX + 1) > 0
    assert arith.clamp_lambda(0x7FFF) == arith.LAMBDA_MAX
    assert arith.clamp_lambda(0xFFFF) == arith.LAMBDA_MAX
    assert arith.clamp_lambda(arith.LAMBDA_MAX) == arith.LAMBDA_MAX
    assert arith.clamp_lambda(arith.LAMBDA_MAX - 1) == arith.LAMBDA_MAX - 1


def test_set_b_at_first():
    stimulus = Stimulus(24, 30.0)
    set_b = ConfigSet(out_shift=9)
    reference = Canceller()
    canceller = Canceller()
    canceller.commit(set_b)
    for k in range(10):
        assert canceller.process(k, False, *carrier_of(stimulus, 0, k)) == \
            reference.process(k, False, *carrier_of(stimulus, 0, k))

    # the next in_first carrier takes set B and keeps the state
    expected = Canceller(set_b)
    expected.states = [dict(state) for state in reference.states]
    x, h = carrier_of(stimulus, 1, 0)
    assert canceller.process(0, True, x, h) == expected.process(0, True, x, h)
    assert canceller.config == set_b


def test_reinitialise():
    stimulus = Stimulus(25, 30.0)
    set_b = ConfigSet(lambda_code=0x7000, init_diag=0x8800)
    canceller = Canceller()
    for k in range(48):
        canceller.process(k, k == 0, *carrier_of(stimulus, 0, k))
    canceller.commit(set_b, reinitialise=True)

    # outputs after the in_first carrier equal a fresh start with set B
    fresh = Canceller(set_b)
    for k in range(48):
        carrier = carrier_of(stimulus, 1, k)
        assert canceller.process(k, k == 0, *carrier) == fresh.process(k, k == 0, *carrier), f"carrier {k}"


def test_close_to_float():
    stimulus = Stimulus(26, 30.0)
    config = ConfigSet()
    canceller = Canceller(config)
    reference = FloatCanceller(config, GROUPS)
    fixed, floating = [], []
    for n in range(3):
        for k in range(240):
            x, h = carrier_of(stimulus, n, k)
            output = canceller.process(k, k == 0, x, h)
            fixed.append(complex(*output.carrier) / 2 ** config.out_shift)
            floating.append(reference.step([group_of(k)], to_complex([x]), to_complex([h]))[0])
    fixed = np.array(fixed)
    floating = np.array(floating)
    ratio = np.mean(np.abs(fixed - floating) ** 2) / np.mean(np.abs(floating) ** 2)
    assert 10 * np.log10(ratio) < -30, f"fixed point {10 * np.log10(ratio):.1f} dB from float"


def test_code_rounds():
    # (mantissa, exponent) of a positive real against its code and clamp
    expected = [
        ((0x4007, -40), (0x5800, False)),
        ((0x4008, -40), (0x5801, False)),
        ((0x7FF7, -40), (0x5BFF, False)),
        ((0x7FF8, -40), (0x5C00, False)),
        ((0x7FF8, 1), (0xFFFF, True)),
        ((0x7FF7, 1), (0xFFFF, False)),
        ((0x7FF8, -63), (0x0000, False)),
        ((0x7FF7, -63), (0x0000, True)),
        ((-0x4000, -40), (0x0000, True)),
    ]
    for (mantissa, exp), code in expected:
        assert arith.c_to_d((mantissa, 0, exp)) == code, f"code of {mantissa:#x} at {exp}"
    assert arith.c_to_d((0, 0, arith.EXP_ZERO)) == (0x0000, True)


def test_hex_fields():
    x = [(-2048, 2047), (1, -1), (0, 5), (-7, 0)]
    h = [(3, 4), (-5, 6), (2047, -2048), (0, 0)]
    word = cases.input_word(5616, True, x, h)
    assert len(f"{word:052X}") == 52
    assert (word >> 205) & 1 == 1 and (word >> 192) & 0x1FFF == 5616
    assert word & 0xFFF == 0x800 and (word >> 12) & 0xFFF == 0x7FF
    assert (word >> (96 + 48)) & 0xFFF == 0x7FF

    output = Canceller().process(8191, True, x, h)
    assert f"{cases.output_word(output):015X}" == "3FFF00000000000"


def test_case_files_current():
    with tempfile.TemporaryDirectory() as folder:
        root = pathlib.Path(folder)
        for name in FRESH_CASES:
            cases.write_case(cases.CASES[name](), root)
            for file in ("config.hex", "in.hex", "out.hex", "counts.hex"):
                fresh = (root / name / file).read_bytes()
                kept = (cases.CASES_DIR / name / file).read_bytes()
                assert fresh.startswith(b"// generated by model/ccic_cases.py\n")
                assert fresh == kept, f"tests/cases/{name}/{file} differs from the model"


def main():
    tests = [(name, test) for name, test in globals().items() if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}", flush=True)
        else:
            print(f"PASS {name}", flush=True)
    print(f"{len(tests) - failed} of {len(tests)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
