#!/usr/bin/env python3
"""Engine unit test vectors."""

import argparse
import random
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import ccic_arith as arith  # noqa: E402

STIMULUS_BITS = 512
EXPECT_BITS = 512


def pack_c(value):
    re, im, exp = value
    return ((exp & 0xFF) << 32) | ((im & 0xFFFF) << 16) | (re & 0xFFFF)


def pack_samples(samples):
    word = 0
    for k, (re, im) in enumerate(samples):
        word |= ((re & 0xFFF) | ((im & 0xFFF) << 12)) << (24 * k)
    return word


def combiner_inputs(x, h, state):
    """h^H P h and y as the engine hands them to the combiner."""
    pairs = [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]
    u = {pair: arith.u_to_c(state["u"][k]) for k, pair in enumerate(pairs)}
    dc = [arith.d_to_c(code) for code in state["d"]]
    xc = [arith.from_int(*value) for value in x]
    hc = [arith.from_int(*value) for value in h]
    f = [xc[0]]
    g = [hc[0]]
    for j in range(1, 4):
        f.append(arith.bsum([xc[j]] + [arith.cmul(u[(i, j)], xc[i], conj_a=True) for i in range(j)]))
        g.append(arith.bsum([hc[j]] + [arith.cmul(u[(i, j)], hc[i], conj_a=True) for i in range(j)]))
    v = [arith.cmul(dc[i], f[i]) for i in range(4)]
    q = [arith.cmul(dc[i], g[i]) for i in range(4)]
    s = [arith.cmul(g[i], q[i], conj_a=True, real_out=True) for i in range(4)]
    hph = arith.bsum(s)
    hpx = arith.bsum([arith.cmul(g[i], v[i], conj_a=True) for i in range(4)])
    if arith.is_zero(hph):
        return hph, None
    return hph, arith.cmul(hpx, arith.recip(hph))


def factor_sums(x, state, config):
    """Lane sums of the six factor products b p, each with E, the operand exponents plus 17."""
    pairs = [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]
    u = {pair: arith.u_to_c(state["u"][k]) for k, pair in enumerate(pairs)}
    dc = [arith.d_to_c(code) for code in state["d"]]
    xc = [arith.from_int(*value) for value in x]
    f = [xc[0]]
    for j in range(1, 4):
        f.append(arith.bsum([xc[j]] + [arith.cmul(u[(i, j)], xc[i], conj_a=True) for i in range(j)]))
    v = [arith.cmul(dc[i], f[i]) for i in range(4)]
    t = [arith.cmul(f[i], v[i], conj_a=True, real_out=True) for i in range(4)]
    alpha = [arith.bsum([config["lam"]] + t[: j + 1]) for j in range(3)]
    p = {j: arith.cmul(f[j], arith.recip(alpha[j - 1]), conj_a=True) for j in range(1, 4)}
    w = {(0, 1): arith.cmul(u[(0, 1)], v[1]), (0, 2): arith.cmul(u[(0, 2)], v[2]),
         (1, 2): arith.cmul(u[(1, 2)], v[2])}
    b = {
        (0, 1): v[0],
        (0, 2): arith.bsum([v[0], w[(0, 1)]]),
        (0, 3): arith.bsum([v[0], w[(0, 1)], w[(0, 2)]]),
        (1, 2): v[1],
        (1, 3): arith.bsum([v[1], w[(1, 2)]]),
        (2, 3): v[2],
    }
    sums = []
    for k, (i, j) in enumerate(pairs):
        first, second = b[(i, j)], p[j]
        if arith.is_zero(first) or arith.is_zero(second):
            continue
        real = first[0] * second[0] - first[1] * second[1]
        imag = first[0] * second[1] + first[1] * second[0]
        sums.append((k, first[2] + second[2] + 17, real, imag))
    return sums


def factor_lanes():
    """Lane of each state field u, from the slot table package."""
    text = (ROOT / "rtl" / "ccic_slot_pkg.sv").read_text()
    match = re.search(r"LANE_FACTOR_FIELDS = \d+'h([0-9A-Fa-f]+);", text)
    if match is None:
        sys.exit("vectors: LANE_FACTOR_FIELDS not found in rtl/ccic_slot_pkg.sv")
    fields = int(match.group(1), 16)
    return {field: lane for lane in range(4) for field in range(6) if fields >> (6 * lane + field) & 1}


def bit15_steps(x, state, config):
    """Factor steps that saturate on bit 15 of a lane sum alone, as (lane, field, part, sum)."""
    lanes = factor_lanes()
    found = []
    for field, exponent_sum, real, imag in factor_sums(x, state, config):
        for part, value, other in (("real", real, imag), ("imag", imag, real)):
            if (exponent_sum == 7 and (1 << 15 <= value < 1 << 16 or -(1 << 16) <= value < -(1 << 15))
                    and arith.signed_bits(other) <= 31):
                found.append((lanes[field], field, part, value))
    return found


def diagonal_codes(x, h, state, config):
    """New diagonal codes of a carrier, each with the clamp flag of code()."""
    recorded = []
    plain = arith.c_to_d

    def recording(value):
        result = plain(value)
        recorded.append(result)
        return result

    arith.c_to_d = recording
    try:
        arith.carrier(x, h, state, config)
    finally:
        arith.c_to_d = plain
    return recorded[:4]


def top_entries(x, h, state, config):
    """Diagonals that round onto the top code without a clamp, and those that stay there."""
    rounded = 0
    held = 0
    for old, (code, clamped) in zip(state["d"], diagonal_codes(x, h, state, config)):
        rounded += int(code == 0xFFFF and not clamped and old != 0xFFFF)
        held += int(code == 0xFFFF and old == 0xFFFF)
    return rounded, held


def bottom_holds(x, h, state, config):
    """Diagonals that code() keeps on the bottom code without a clamp."""
    held = 0
    for old, (code, clamped) in zip(state["d"], diagonal_codes(x, h, state, config)):
        held += int(old == 0x0000 and code == 0x0000 and not clamped)
    return held


def config_words(lambda_code, weight_min, out_shift):
    lam = arith.clamp_lambda(lambda_code)
    inv = ((1 << 30) // lam) >> 1
    config = arith.make_config(lambda_code, weight_min, out_shift)
    assert config["inv_lam"] == (inv, 0, -14)
    return config, (lam << 48) | (inv << 32) | (weight_min << 16) | (out_shift & 0x1F)


class Writer:
    def __init__(self):
        self.configs = []
        self.stimulus = []
        self.expect = []
        self.rejected = 0

    def add_config(self, lambda_code, weight_min, out_shift):
        config, word = config_words(lambda_code, weight_min, out_shift)
        self.configs.append(word)
        return len(self.configs) - 1, config

    def carrier(self, config_id, config, slot, state, x, h, load, error=False, index=None, first=False):
        """Returns the new state, or None when the model rejects the carrier."""
        if index is None:
            index = random.randrange(arith.CARRIERS) if not error else random.randrange(arith.CARRIERS, 8192)
        try:
            new_state, out, weight, clamps, saturations = arith.carrier(x, h, state, config)
            hph, y = combiner_inputs(x, h, state)
        except (OverflowError, ValueError):
            self.rejected += 1
            return None
        if error:
            new_state = state
            out, weight, clamps, saturations = (0, 0), 0, 0, 0
            hph, y = (0, 0, arith.EXP_ZERO), None
        flags = int(load) | (int(error) << 1) | (int(first) << 2)
        stimulus = (config_id << 504) | (flags << 496) | (slot << 488) | (index << 472)
        stimulus |= arith.pack_state(state) << 216
        stimulus |= pack_samples(x) << 120
        stimulus |= pack_samples(h) << 24
        carrier_word = (out[0] & 0x3FFF) | ((out[1] & 0x3FFF) << 14)
        check_y = int(y is not None)
        expect = arith.pack_state(new_state) << 256
        expect |= pack_c(y if y is not None else (0, 0, arith.EXP_ZERO)) << 216
        expect |= pack_c(hph) << 176
        expect |= check_y << 168
        expect |= clamps << 160
        expect |= saturations << 164
        expect |= carrier_word << 128
        expect |= weight << 112
        self.stimulus.append(stimulus)
        self.expect.append(expect)
        return new_state

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "config.hex").write_text("".join(f"{word:016X}\n" for word in self.configs))
        (folder / "stimulus.hex").write_text("".join(f"{word:0128X}\n" for word in self.stimulus))
        (folder / "expect.hex").write_text("".join(f"{word:0128X}\n" for word in self.expect))
        (folder / "count.hex").write_text(f"{len(self.stimulus):08X}\n{len(self.configs):08X}\n")


def random_sample(scale=2047):
    return (random.randint(-scale - 1, scale), random.randint(-scale - 1, scale))


def random_state(rng_mode):
    if rng_mode == "small":
        u = [(random.randint(-3000, 3000), random.randint(-3000, 3000)) for _ in range(6)]
    else:
        u = [(random.randint(-32768, 32767), random.randint(-32768, 32767)) for _ in range(6)]
    d = [(random.randint(20, 50) << 10) | random.randint(0, 1023) for _ in range(4)]
    return {"u": u, "d": d}


def main():
    parser = argparse.ArgumentParser(description="Writes the engine unit test vectors.")
    parser.add_argument("--out", default=str(ROOT / "build" / "engine"))
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--random", type=int, default=1200, help="carriers with random states")
    parser.add_argument("--chains", type=int, default=16, help="chains of carriers on two registers")
    args = parser.parse_args()
    random.seed(args.seed)
    writer = Writer()

    # random states on all four registers, several configurations
    print("vectors: random carriers")
    per_config = 100
    made = 0
    while made < args.random:
        lambda_code = random.choice([24576, 32767, 0x7EB8, random.randint(24576, 32767), random.randint(0, 0x7FFF)])
        weight_min = random.choice([0, 0, random.randint(0x8000, 0xC000), random.randint(0, 0xFFFF)])
        config_id, config = writer.add_config(lambda_code, weight_min, random.randint(0, 31))
        count = 0
        while count < per_config and made < args.random:
            state = random_state(random.choice(["small", "wide"]))
            x = [random_sample(random.choice([2047, 2047, 100, 3])) for _ in range(4)]
            h = [random_sample(random.choice([2047, 2047, 100, 3])) for _ in range(4)]
            error = random.random() < 0.03
            if writer.carrier(config_id, config, count % 4, state, x, h, load=True, error=error) is None:
                continue
            count += 1
            made += 1

    # chains: consecutive carriers alternate between two registers and carry their state
    print("vectors: chains on two registers")
    for chain in range(args.chains):
        lambda_code = random.choice([0x7EB8, 24576, 32767, random.randint(24576, 32767)])
        config_id, config = writer.add_config(lambda_code, random.choice([0, 0x9000]), 11)
        init_diag = random.choice([0x9000, 0x8000, 0xA000, random.randint(0x7000, 0xB000)])
        states = [arith.initial_state(init_diag), arith.initial_state(init_diag)]
        loads = [True, True]
        length = 40
        position = 0
        while position < length:
            slot = position % 2
            x = [random_sample() for _ in range(4)]
            h = [random_sample() for _ in range(4)]
            error = random.random() < 0.05
            new_state = writer.carrier(config_id, config, slot, states[slot], x, h, load=loads[slot], error=error,
                                       first=position == 0)
            if new_state is None:
                continue
            if not error:
                loads[slot] = False
            states[slot] = new_state
            position += 1

    # idle chains on two registers: the diagonals climb to the top code, enter it once and stay
    print("vectors: idle chains at lambda 0.75")
    for start in (0xF400, 0xF800):
        # a configuration of its own, so that the engine is empty before the loads
        config_id, config = writer.add_config(24576, 0, 11)
        states = [arith.initial_state(start), arith.initial_state(start)]
        h = [random_sample() for _ in range(4)]
        for position in range(24):
            slot = position % 2
            states[slot] = writer.carrier(config_id, config, slot, states[slot], [(0, 0)] * 4, h,
                                          load=position < 2, first=position == 0)

    # directed carriers at the limits
    print("vectors: directed limits")
    directed = []
    base = {"u": [(1234, -2345), (-4000, 300), (32767, -32768), (0, 0), (-1, 1), (8191, 8191)],
            "d": [0x9000, 0xA123, 0x8F00, 0xB3FF]}
    x_random = [random_sample() for _ in range(4)]
    h_random = [random_sample() for _ in range(4)]
    directed.append(("zero x", 0x7EB8, 0, 11, base, [(0, 0)] * 4, h_random))
    directed.append(("zero h", 0x7EB8, 0, 11, base, x_random, [(0, 0)] * 4))
    directed.append(("zero x and h", 0x7EB8, 0, 11, base, [(0, 0)] * 4, [(0, 0)] * 4))
    saturated = {"u": [(32767, 32767), (-32768, -32768), (32767, -32768), (-32768, 32767), (32767, 0), (0, -32768)],
                 "d": [0xC000, 0xC000, 0xC000, 0xC000]}
    directed.append(("saturated u", 0x7EB8, 0, 11, saturated, x_random, h_random))
    directed.append(("largest d", 0x7EB8, 0, 11, {"u": base["u"], "d": [0xFFFF] * 4}, x_random, h_random))
    directed.append(("smallest d", 0x7EB8, 0, 11, {"u": base["u"], "d": [0x0000] * 4}, x_random, h_random))
    directed.append(("mixed d", 0x7EB8, 0, 11, {"u": base["u"], "d": [0xFFFF, 0, 0x9000, 0xFC00]}, x_random, h_random))
    directed.append(("lambda low clamp", 0, 0, 11, base, x_random, h_random))
    directed.append(("lambda low", 24576, 0, 11, base, x_random, h_random))
    directed.append(("lambda high", 32767, 0, 11, base, x_random, h_random))
    directed.append(("lambda high clamp", 0xFFFF, 0, 11, base, x_random, h_random))
    directed.append(("lambda at the top", arith.LAMBDA_MAX, 0, 11, base, x_random, h_random))
    directed.append(("lambda above the top", arith.LAMBDA_MAX + 1, 0, 11, base, x_random, h_random))
    directed.append(("weight_min high", 0x7EB8, 0xFFFF, 11, base, x_random, h_random))
    directed.append(("weight_min low", 0x7EB8, 0x0001, 11, base, x_random, h_random))
    directed.append(("out_shift 0", 0x7EB8, 0, 0, base, x_random, h_random))
    directed.append(("out_shift 31", 0x7EB8, 0, 31, base, x_random, h_random))
    directed.append(("largest samples", 0x7EB8, 0, 11, base, [(-2048, -2048), (2047, 2047), (-2048, 2047), (2047, -2048)],
                     [(-2048, -2048)] * 4))
    directed.append(("smallest samples", 0x7EB8, 0, 11, base, [(1, 0), (0, -1), (-1, -1), (1, 1)], [(0, 1)] * 4))

    # raw samples of one LSB against u of one LSB leave lane products of -1, normalised by 32 bits
    unit_u = {"u": [(-1, 0), (0, 0), (0, 1), (0, 0), (0, 1), (0, 0)], "d": base["d"]}
    directed.append(("unit products", 0x7EB8, 0, 11, unit_u, [(1, 0), (0, -1), (1, 0), (0, 0)], h_random))

    # code() rounding that carries into the exponent, below and at the top of the code range
    zero_u = [(0, 0)] * 6
    carry_d = {"u": zero_u, "d": [0xFE00, 0xFA00, 0x9000, 0xFA00]}
    directed.append(("diagonal carry", 24576, 0, 11, carry_d, [(0, 0)] * 4, h_random))

    # an idle diagonal that enters the top code counts, one that stays there does not
    directed.append(("diagonal enters the top", 24576, 0, 11, {"u": zero_u, "d": [0xFFF0, 0xFFFF, 0xFC00, 0xFFFF]},
                     [(0, 0)] * 4, h_random))
    directed.append(("diagonal stays at the top", 24576, 0, 11, {"u": zero_u, "d": [0xFFFF] * 4},
                     [(0, 0)] * 4, h_random))
    directed.append(("diagonal rounds onto the top", 0x7EB8, 0, 11, {"u": zero_u, "d": [0xFFEB] * 4},
                     [(0, 0)] * 4, h_random))
    directed.append(("diagonal rounds onto the top beside one held there", 0x7EB8, 0, 11,
                     {"u": zero_u, "d": [0xFFFF, 0xFFEB, 0xFFD7, 0xFFEB]}, [(0, 0)] * 4, h_random))

    # A diagonal that code() keeps on 0x0000 without a clamp must not count. At
    # the highest lambda the first diagonal (0x5C07) leaves the guard bits of
    # alpha 8/32 LSB short of a carry, and the t of the last branch, with u and
    # x at the corners, adds 18/32. That step of one LSB in alpha keeps the last
    # diagonal on 0x0000 while the middle two leave it.
    # No update moves a diagonal onto 0x0000 from another code, so no vector
    # can. |f|^2 stays below 2^33.3, so for a code below 0x0400 alpha steps by
    # at most four LSB and rho is at least 1 + 2^-14, and from 0x0400 up d rho
    # stays above 2^-48.
    corner_u = [(0, 0), (0, 0), (32767, 32767), (0, 0), (32767, 32767), (32767, 32767)]
    directed.append(("diagonal stays at the bottom", arith.LAMBDA_MAX, 0, 11,
                     {"u": corner_u, "d": [0x5C07, 0x0000, 0x0000, 0x0000]},
                     [(-2048, 2047), (-2048, 2047), (-2048, 2047), (0, 2047)], h_random))

    weight_h = [(3, 3), (0, 0), (0, 0), (0, 0)]
    for name, code in (("weight carry", (58 << 10) | 796), ("weight carry at the top", (59 << 10) | 796)):
        state = {"u": zero_u, "d": [code, 0x9000, 0x9000, 0x9000]}
        directed.append((name, 0x7EB8, 0, 11, state, [(5, 5)] * 4, weight_h))

    # At E = 7 a factor step saturates from bit 15 of the lane sum up, and a part
    # in [2^15, 2^16) or [-2^16, -2^15) differs from its sign in bit 15 alone. It
    # shows only while the normalising shift keeps bit 15, so the other part may
    # need at most 31 bits. A large d1 with an f1 that nearly cancels takes b p of
    # u13 and u23 to E = 7, and the small part of x2 sets the small part of the
    # sum. Every lane that writes u gets such a step in each part.
    bit15 = [
        ("bit 15 step, u23 imaginary", 24576, [(1985, 0), (-1, 0), (1529, -2), (1862, -8)],
         {"u": [(2, 0), (28037, 0), (8777, 0), (-8874, 0), (-12991, 0), (31746, 0)],
          "d": [7301, 63939, 64027, 59093]}),
        ("bit 15 step, u23 real", 24576, [(1763, 0), (6, 0), (-1, 1527), (-8, -1349)],
         {"u": [(-14, 0), (0, -25288), (0, 14183), (0, -14428), (0, 21622), (0, 16391)],
          "d": [8541, 65080, 37466, 9579]}),
        ("bit 15 step, u13 imaginary", 32767, [(356, 0), (1450, 0), (-1814, -1), (1352, -8)],
         {"u": [(-16682, 0), (14010, 0), (-30687, 0), (-24605, 0), (16003, 0), (-24414, 0)],
          "d": [22509, 58828, 46717, 54033]}),
        ("bit 15 step, u13 real", 32767, [(-242, 0), (1924, 0), (-2, -1454), (-8, -2040)],
         {"u": [(32568, 0), (0, -8242), (0, -22741), (0, 29169), (0, -28022), (0, -28611)],
          "d": [3535, 53671, 33787, 48421]}),
    ]
    field_names = ["u12", "u13", "u14", "u23", "u24", "u34"]
    reached = set()
    for name, lambda_code, x, state in bit15:
        for lane, field, part, value in bit15_steps(x, state, arith.make_config(lambda_code, 0, 11)):
            print(f"vectors: {name}: lane {lane}, {field_names[field]} {part} sum {value} at E = 7")
            reached.add((lane, part))
        directed.append((name, lambda_code, 0, 11, state, x, h_random))
    for lane in sorted(set(factor_lanes().values())):
        for part in ("real", "imag"):
            if (lane, part) not in reached:
                sys.exit(f"vectors: no bit 15 step in the {part} part of lane {lane}")

    for name, lambda_code, weight_min, out_shift, state, x, h in directed:
        config_id, config = writer.add_config(lambda_code, weight_min, out_shift)
        if name.startswith("diagonal rounds onto the top"):
            entered, _ = top_entries(x, h, state, config)
            print(f"vectors: {name}: {entered} diagonals rounded onto the top code")
            if entered == 0:
                sys.exit(f"vectors: {name} does not round a diagonal onto the top code")
        if name == "diagonal stays at the bottom":
            held = bottom_holds(x, h, state, config)
            print(f"vectors: {name}: {held} diagonals kept on the bottom code without a clamp")
            if held == 0:
                sys.exit(f"vectors: {name} does not keep a diagonal on the bottom code")
        if writer.carrier(config_id, config, 0, state, x, h, load=True) is None:
            print(f"vectors: {name} rejected by the model")
            continue
        # weight_min exactly at h^H P h
        if name == "weight_min low":
            hph, _ = combiner_inputs(x, h, state)
            code, _ = arith.c_to_d(hph)
            for probe in (code, code + 1):
                config_id, config = writer.add_config(lambda_code, probe & 0xFFFF, out_shift)
                writer.carrier(config_id, config, 1, state, x, h, load=True)

    # At 0x7EB8 an idle diagonal rises from 0xFFEB exactly onto 0xFFFF, with no
    # clamp, and is counted then. The later updates clamp it and must not count.
    print("vectors: idle chains rounding onto the top code")
    rounded = 0
    held = 0
    for starts in ((0xFFAF, 0xFFC3), (0xFFD7, 0xFFEB)):
        config_id, config = writer.add_config(0x7EB8, 0, 11)
        states = [arith.initial_state(start) for start in starts]
        h = [random_sample() for _ in range(4)]
        for position in range(16):
            slot = position % 2
            entered, stayed = top_entries([(0, 0)] * 4, h, states[slot], config)
            rounded += entered
            held += stayed
            states[slot] = writer.carrier(config_id, config, slot, states[slot], [(0, 0)] * 4, h,
                                          load=position < 2, first=position == 0)
    print(f"vectors: {rounded} diagonals rounded onto the top code, {held} diagonal updates at the top code")
    if rounded != 16 or held == 0:
        sys.exit("vectors: the idle chains do not round every diagonal onto the top code once")

    writer.write(Path(args.out))
    print(f"vectors: {len(writer.stimulus)} carriers, {len(writer.configs)} configurations, "
          f"{writer.rejected} rejected by the model, written to {args.out}")


if __name__ == "__main__":
    main()
