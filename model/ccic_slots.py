#!/usr/bin/env python3
"""Engine slot table generator."""

import argparse
import itertools
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Unit latencies: cycles from issue to the first cycle a result can be read
LANE_LATENCY = 3
BSUM_LATENCY = 3
RECIP_LATENCY = 4
SCALE_LATENCY = 5
INPUT_LATENCY = 1
# State writes: cycles from issue of the product to the cycle the new value is visible
U_WRITE_LATENCY = LANE_LATENCY + 1
D_WRITE_LATENCY = LANE_LATENCY
# Result capture: cycles from issue of y to the cycle hph is read
RESULT_READ = LANE_LATENCY - 1

BSUM_TERMS = [5, 5]
# Cycles between the last state write becoming visible and the next issue on the register
MARGIN = [0]
ANNEAL_STEPS = [3000]
PAIRS = [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]


def shown(path):
    """Path relative to the repository where possible."""
    try:
        return str(path.resolve().relative_to(ROOT))
    except ValueError:
        return str(path)


class Op:
    def __init__(self, name, unit, sources, outputs, conj=False, real=False, write=None):
        self.name = name
        self.unit = unit
        self.sources = sources
        self.outputs = outputs
        self.conj = conj
        self.real = real
        self.write = write
        self.offset = None
        self.resource = None


def build_graph():
    """Operation graph of one carrier, in the order of ccic_arith.carrier."""
    ops = []
    ops.append(Op("input", "input", [], [f"x{i}" for i in range(4)] + [f"h{i}" for i in range(4)]))

    # projections onto the factor
    for j in range(1, 4):
        for i in range(j):
            ops.append(Op(f"fp{i}{j}", "lane", [f"u{i}{j}", f"x{i}"], [f"fp{i}{j}"], conj=True))
            ops.append(Op(f"gp{i}{j}", "lane", [f"u{i}{j}", f"h{i}"], [f"gp{i}{j}"], conj=True))
        ops.append(Op(f"f{j}", "bsum", [f"x{j}"] + [f"fp{i}{j}" for i in range(j)], [f"f{j}"]))
        ops.append(Op(f"g{j}", "bsum", [f"h{j}"] + [f"gp{i}{j}" for i in range(j)], [f"g{j}"]))

    def f_value(i):
        return "x0" if i == 0 else f"f{i}"

    def g_value(i):
        return "h0" if i == 0 else f"g{i}"

    # diagonal scaling
    for i in range(4):
        ops.append(Op(f"v{i}", "lane", [f"d{i}", f_value(i)], [f"v{i}"]))
        ops.append(Op(f"q{i}", "lane", [f"d{i}", g_value(i)], [f"q{i}"]))
        ops.append(Op(f"t{i}", "lane", [f_value(i), f"v{i}"], [f"t{i}"], conj=True, real=True))
        ops.append(Op(f"s{i}", "lane", [g_value(i), f"q{i}"], [f"s{i}"], conj=True, real=True))

    # denominators and reciprocals
    for j in range(1, 5):
        ops.append(Op(f"alpha{j}", "bsum", ["lam"] + [f"t{i}" for i in range(j)], [f"alpha{j}"]))
        ops.append(Op(f"r{j}", "recip", [f"alpha{j}"], [f"r{j}", f"rs{j}"]))
    for j in range(4):
        ops.append(Op(f"rho{j}", "lane", ["lam" if j == 0 else f"alpha{j}", f"rs{j + 1}"], [f"rho{j}"], real=True))
        ops.append(Op(f"dn{j}", "lane", [f"d{j}", f"rho{j}"], [], real=True, write=f"d{j}"))

    # new factor
    for j in range(1, 4):
        ops.append(Op(f"p{j}", "lane", [f_value(j), f"r{j}"], [f"p{j}"], conj=True))
    ops.append(Op("w01", "lane", ["u01", "v1"], ["w01"]))
    ops.append(Op("w02", "lane", ["u02", "v2"], ["w02"]))
    ops.append(Op("w12", "lane", ["u12", "v2"], ["w12"]))
    ops.append(Op("b02", "bsum", ["v0", "w01"], ["b02"]))
    ops.append(Op("b03", "bsum", ["v0", "w01", "w02"], ["b03"]))
    ops.append(Op("b13", "bsum", ["v1", "w12"], ["b13"]))
    b_value = {(0, 1): "v0", (0, 2): "b02", (0, 3): "b03", (1, 2): "v1", (1, 3): "b13", (2, 3): "v2"}
    for i, j in PAIRS:
        ops.append(Op(f"bp{i}{j}", "lane", [b_value[(i, j)], f"p{j}"], [], write=f"u{i}{j}"))

    # combiner inputs
    ops.append(Op("hph", "bsum", [f"s{i}" for i in range(4)], ["hph"]))
    for i in range(4):
        ops.append(Op(f"hx{i}", "lane", [g_value(i), f"v{i}"], [f"hx{i}"], conj=True))
    ops.append(Op("hpx", "bsum", [f"hx{i}" for i in range(4)], ["hpx"]))
    ops.append(Op("rh", "recip", ["hph"], ["rh"]))
    ops.append(Op("y", "lane", ["hpx", "rh"], ["y"], write="result"))
    return ops


STATE_FIELDS = [f"u{i}{j}" for i, j in PAIRS] + [f"d{j}" for j in range(4)]
CONSTANTS = ["lam", "inv_lam"]
REAL_VALUES = {"lam", "inv_lam", "hph", "rh"} | {f"{p}{i}" for p in ("t", "s", "rho") for i in range(4)} | {
    f"{p}{j}" for p in ("alpha", "r", "rs") for j in range(1, 5)}


class Schedule:
    def __init__(self, lanes, slot):
        self.lanes = lanes
        self.slot = slot
        self.loop = 2 * slot
        self.ops = build_graph()
        self.by_output = {}
        for op in self.ops:
            for value in op.outputs:
                self.by_output[value] = op
        self.consumers = {}
        for op in self.ops:
            for value in op.sources:
                self.consumers.setdefault(value, []).append(op)

    def latency(self, op, value):
        if op.unit == "input":
            return INPUT_LATENCY
        if op.unit == "lane":
            return LANE_LATENCY
        if op.unit == "bsum":
            return BSUM_LATENCY
        if op.unit == "recip":
            return SCALE_LATENCY if value.startswith("rs") else RECIP_LATENCY
        raise ValueError(op.unit)

    def ready(self, value, reader=None):
        """First offset at which value can be read."""
        if value in STATE_FIELDS or value in CONSTANTS:
            return 0
        op = self.by_output[value]
        if op.offset is None:
            return None
        # a product may take x and h from the issue port in the issue cycle
        if op.unit == "input" and reader is not None and reader.unit == "lane":
            return 0
        return op.offset + self.latency(op, value)

    def deadline(self, op):
        last = self.loop - 1
        if op.write == "result":
            return min(last, self.loop - 1 - RESULT_READ)
        if op.write is not None and op.write.startswith("u"):
            return self.loop - MARGIN[0] - U_WRITE_LATENCY
        if op.write is not None and op.write.startswith("d"):
            return self.loop - MARGIN[0] - D_WRITE_LATENCY
        return last

    def latest_starts(self):
        latest = {}
        for op in reversed(self.ops):
            bound = self.deadline(op)
            for value in op.outputs:
                for consumer in self.consumers.get(value, []):
                    bound = min(bound, latest[consumer.name] - self.latency(op, value))
            latest[op.name] = bound
        return latest

    def capacity(self, unit):
        if unit == "lane":
            return self.lanes
        if unit == "bsum":
            return len(BSUM_TERMS)
        return 1

    def edges(self):
        result = []
        for op in self.ops:
            for value in op.sources:
                if value not in self.by_output:
                    continue
                producer = self.by_output[value]
                latency = self.latency(producer, value)
                if producer.unit == "input" and op.unit == "lane":
                    latency = 0
                result.append((producer.name, op.name, latency))
        return result

    def run(self, rng, noise, budget=20000):
        """Search over offsets with bound propagation, narrowest window first."""
        for op in self.ops:
            op.offset = None
            op.resource = None
        edges = self.edges()
        by_name = {op.name: op for op in self.ops}
        latest = self.latest_starts()
        earliest = {op.name: 0 for op in self.ops}
        tie = {op.name: rng.random() * noise for op in self.ops}
        busy = {}
        nodes = [0]

        def propagate(low, high):
            changed = True
            while changed:
                changed = False
                for producer, consumer, latency in edges:
                    if low[consumer] < low[producer] + latency:
                        low[consumer] = low[producer] + latency
                        changed = True
                    if high[producer] > high[consumer] - latency:
                        high[producer] = high[consumer] - latency
                        changed = True
            return all(low[name] <= high[name] for name in low)

        def units_for(op):
            units = list(range(self.capacity(op.unit)))
            if op.unit == "bsum":
                units = [k for k in units if BSUM_TERMS[k] >= len(op.sources)]
            return units

        def free_offsets(op, low, high):
            result = []
            for offset in range(low[op.name], high[op.name] + 1):
                for unit in units_for(op):
                    if (op.unit, unit, offset % self.slot) not in busy:
                        result.append((offset, unit))
                        break
            return result

        def search(low, high, unplaced):
            if not unplaced:
                return True
            nodes[0] += 1
            if nodes[0] > budget:
                return False
            best = None
            for name in unplaced:
                op = by_name[name]
                if op.unit == "input":
                    choices = [(0, 0)]
                else:
                    choices = free_offsets(op, low, high)
                if not choices:
                    return False
                key = (len(choices), high[name] - low[name], tie[name])
                if best is None or key < best[0]:
                    best = (key, name, choices)
            _, name, choices = best
            op = by_name[name]
            for offset, unit in choices:
                key = (op.unit, unit, offset % self.slot)
                if op.unit != "input":
                    busy[key] = name
                new_low = dict(low)
                new_high = dict(high)
                new_low[name] = offset
                new_high[name] = offset
                if propagate(new_low, new_high):
                    op.offset = offset
                    op.resource = unit
                    if search(new_low, new_high, unplaced - {name}):
                        return True
                    op.offset = None
                    op.resource = None
                if op.unit != "input":
                    del busy[key]
            return False

        low = dict(earliest)
        high = dict(latest)
        if not propagate(low, high):
            return None
        sys.setrecursionlimit(10000)
        if not search(low, high, {op.name for op in self.ops}):
            return None
        return {op.name: (op.offset, op.resource) for op in self.ops}

    def apply(self, placement):
        for op in self.ops:
            op.offset, op.resource = placement[op.name]

    def write_times(self):
        """Offset at which each state field's new value is visible."""
        times = {}
        for op in self.ops:
            if op.write is None or op.write == "result":
                continue
            if op.write.startswith("u"):
                times[op.write] = op.offset + U_WRITE_LATENCY
            else:
                times[op.write] = op.offset + D_WRITE_LATENCY
        return times

    def read_times(self):
        """Offsets at which each state field is read by the carrier."""
        reads = {}
        for op in self.ops:
            for value in op.sources:
                if value in STATE_FIELDS:
                    reads.setdefault(value, []).append(op.offset)
        # the factor update reads the old u in its update stage
        for op in self.ops:
            if op.write is not None and op.write.startswith("u"):
                reads.setdefault(op.write, []).append(op.offset + LANE_LATENCY)
        return reads

    def score(self):
        writes = self.write_times()
        late = max(writes.values())
        result = self.by_output["y"].offset
        return (max(0, late - self.loop), late, result)


def loop_bound(schedule):
    """Offset at which the last state write is visible with unlimited units."""
    earliest = {}
    for op in schedule.ops:
        start = 0
        for value in op.sources:
            if value in schedule.by_output:
                producer = schedule.by_output[value]
                latency = schedule.latency(producer, value)
                if producer.unit == "input" and op.unit == "lane":
                    latency = 0
                start = max(start, earliest[producer.name] + latency)
        earliest[op.name] = start
    bound = 0
    for op in schedule.ops:
        if op.write is not None and op.write != "result":
            latency = U_WRITE_LATENCY if op.write.startswith("u") else D_WRITE_LATENCY
            bound = max(bound, earliest[op.name] + latency)
    return bound


def find_schedule(lanes, slot, trials, seed, budget):
    rng = random.Random(seed)
    schedule = Schedule(lanes, slot)
    best = None
    best_score = None
    failures = 0
    for trial in range(trials):
        placement = schedule.run(rng, noise=0 if trial == 0 else 4, budget=budget)
        if placement is None:
            failures += 1
            continue
        schedule.apply(placement)
        score = schedule.score() + (hardware_cost(schedule),)
        if best_score is None or score < best_score:
            best = placement
            best_score = score
        if (trial + 1) % 10 == 0:
            print(f"slots: trial {trial + 1}, best last write {best_score[1] - 1 if best_score else None}, "
                  f"cost {best_score[3] if best_score else None} cells")
    print(f"slots: {trials} trials, {failures} without a place for every operation")
    if best is None:
        return schedule, False
    schedule.apply(best)
    improve_lanes(schedule, ANNEAL_STEPS[0])
    return schedule, True


def hardware_cost(schedule):
    """Rough cells: a register of 40 flops, a 40-bit operand source, a state update unit."""
    registers = allocate(schedule, quiet=True)
    sources = Network(schedule, registers).build()
    factor_lanes = {op.resource for op in schedule.ops if op.unit == "lane" and op.write and op.write[0] == "u"}
    diagonal_lanes = {op.resource for op in schedule.ops if op.unit == "lane" and op.write and op.write[0] == "d"}
    return 50 * registers.count + 20 * sources + 300 * len(factor_lanes) + 60 * len(diagonal_lanes)


def improve_lanes(schedule, steps):
    """Reassigns lanes row by row while the hardware cost falls."""
    cost = hardware_cost(schedule)
    start = cost
    lane_ops = [op for op in schedule.ops if op.unit == "lane"]
    improved = True
    while improved:
        improved = False
        for row in range(schedule.slot):
            ops = [op for op in lane_ops if op.offset % schedule.slot == row]
            original = [op.resource for op in ops]
            best = (cost, original)
            for lanes in itertools.permutations(range(schedule.lanes), len(ops)):
                for op, lane in zip(ops, lanes):
                    op.resource = lane
                trial = hardware_cost(schedule)
                if trial < best[0]:
                    best = (trial, list(lanes))
            for op, lane in zip(ops, best[1]):
                op.resource = lane
            if best[0] < cost:
                cost = best[0]
                improved = True
    # anneal from the local optimum with random row permutations
    rng = random.Random(2)
    best_cost = cost
    best_lanes = {op.name: op.resource for op in lane_ops}
    temperature = 60.0
    for step in range(steps):
        row = rng.randrange(schedule.slot)
        ops = [op for op in lane_ops if op.offset % schedule.slot == row]
        original = [op.resource for op in ops]
        lanes = rng.sample(range(schedule.lanes), len(ops))
        for op, lane in zip(ops, lanes):
            op.resource = lane
        trial = hardware_cost(schedule)
        if trial <= cost or rng.random() < pow(2.718, (cost - trial) / temperature):
            cost = trial
            if cost < best_cost:
                best_cost = cost
                best_lanes = {op.name: op.resource for op in lane_ops}
        else:
            for op, lane in zip(ops, original):
                op.resource = lane
        temperature *= 0.999
        if (step + 1) % 1000 == 0:
            print(f"lanes: annealing step {step + 1}, cost {best_cost} cells")
    for op in lane_ops:
        op.resource = best_lanes[op.name]
    print(f"lanes: reassigned, cost {start} -> {best_cost} cells")


class Registers:
    def __init__(self):
        self.count = 0
        self.real = []
        self.bank = []
        self.home = {}
        self.spans = {}


def value_span(schedule, value):
    op = schedule.by_output[value]
    start = op.offset + schedule.latency(op, value)
    end = start
    for consumer in schedule.consumers.get(value, []):
        end = max(end, consumer.offset)
    if value == "hph":
        end = max(end, schedule.by_output["y"].offset + RESULT_READ)
    return start, end


def allocate(schedule, quiet=False):
    """Registers by producing unit, shared on the circle of the loop."""
    loop = schedule.loop
    registers = Registers()
    occupied = {}
    values = []
    for op in schedule.ops:
        for value in op.outputs:
            if not schedule.consumers.get(value) and value != "hph":
                continue
            if value == "y":
                continue
            start, end = value_span(schedule, value)
            registers.spans[value] = (start, end)
            bank = (op.unit, op.resource if op.unit != "recip" else value.startswith("rs"))
            values.append((start, end, value, bank))
    values.sort()
    for start, end, value, bank in values:
        real = value in REAL_VALUES
        for phase in (0, 1):
            cycles = {(cycle + phase * schedule.slot) % loop for cycle in range(start, end + 1)}
            if end - start + 1 > loop:
                raise ValueError(f"{value} lives longer than the loop")
            chosen = None
            # try the register of the other phase first to keep the operand networks small
            other = registers.home.get((value, 1 - phase))
            candidates = list(range(registers.count))
            if other is not None:
                candidates.remove(other)
                candidates.insert(0, other)
            for index in candidates:
                if registers.bank[index] != bank or registers.real[index] != real:
                    continue
                if occupied[index] & cycles:
                    continue
                chosen = index
                break
            if chosen is None:
                chosen = registers.count
                registers.count += 1
                registers.bank.append(bank)
                registers.real.append(real)
                occupied[chosen] = set()
            occupied[chosen] |= cycles
            registers.home[(value, phase)] = chosen
    if not quiet:
        complex_count = registers.real.count(False)
        print(f"registers: {registers.count} ({complex_count} complex, {registers.count - complex_count} real)")
    return registers


def check(schedule, registers):
    ok = True
    slot = schedule.slot
    loop = schedule.loop

    def fail(message):
        nonlocal ok
        ok = False
        print(f"FAIL {message}")

    # every operation has a slot inside the carrier's window
    for op in schedule.ops:
        if op.offset is None or not 0 <= op.offset < loop:
            fail(f"{op.name} has no slot")
    print(f"check: {len(schedule.ops)} operations placed, "
          f"{sum(op.unit == 'lane' for op in schedule.ops)} lane products, "
          f"{sum(op.unit == 'bsum' for op in schedule.ops)} block sums, "
          f"{sum(op.unit == 'recip' for op in schedule.ops)} reciprocals")

    # dependencies
    for op in schedule.ops:
        for value in op.sources:
            ready = schedule.ready(value, op)
            if ready is None or op.offset < ready:
                fail(f"{op.name} reads {value} before it is ready")

    # capacity of every unit, both carriers in flight
    usage = {}
    for op in schedule.ops:
        if op.unit == "input":
            continue
        key = (op.unit, op.resource, op.offset % slot)
        usage.setdefault(key, []).append(op.name)
        if op.unit == "bsum" and len(op.sources) > BSUM_TERMS[op.resource]:
            fail(f"{op.name} has more terms than block-sum unit {op.resource}")
    for key, names in usage.items():
        if len(names) > 1:
            fail(f"unit {key[0]} {key[1]} row {key[2]} over capacity: {names}")
    lane_rows = {}
    for op in schedule.ops:
        if op.unit == "lane":
            lane_rows.setdefault(op.offset % slot, []).append(op.name)
    worst = max(len(names) for names in lane_rows.values())
    if worst > schedule.lanes:
        fail(f"a row needs {worst} lanes")
    print(f"check: at most one complex product per lane and cycle, "
          f"{sum(op.unit == 'lane' for op in schedule.ops)} of {schedule.lanes * slot} lane slots used")
    bsum_use = sum(op.unit == "bsum" for op in schedule.ops)
    print(f"check: block-sum units {bsum_use} of {len(BSUM_TERMS) * slot}, "
          f"reciprocal unit {sum(op.unit == 'recip' for op in schedule.ops)} of {slot}")

    # state reads before the carrier's own write
    writes = schedule.write_times()
    reads = schedule.read_times()
    for field in STATE_FIELDS:
        last_read = max(reads[field])
        # a write lands at the end of the cycle before it is visible
        if last_read >= writes[field]:
            fail(f"{field} is read at {last_read} after its own write at {writes[field] - 1}")
    print("check: every state read comes before the carrier's own write")

    # the same group issued one loop later
    worst_margin = None
    lines = []
    for field in STATE_FIELDS:
        first_read = min(reads[field])
        margin = loop + first_read - writes[field]
        busy_margin = loop - writes[field]
        lines.append(f"  {field}: written at {writes[field] - 1}, read again at {loop + first_read}, "
                     f"margin {margin}, to the next issue {busy_margin}")
        if margin < 0:
            fail(f"{field} is read by the next carrier of the group before it is written")
        if busy_margin < 0:
            fail(f"{field} lands after the next carrier of the group can issue")
        worst_margin = busy_margin if worst_margin is None else min(worst_margin, busy_margin)
    print("check: loop margins (cycles)")
    for line in lines:
        print(line)
    print(f"check: last state write visible at offset {max(writes.values())}, "
          f"loop {loop}, margin {worst_margin}")

    # registers
    for value, (start, end) in registers.spans.items():
        if end - start + 1 > loop:
            fail(f"{value} lives longer than the loop")
    y = schedule.by_output["y"]
    if y.offset + RESULT_READ >= loop:
        fail("the result is captured after the carrier's window")
    return ok, worst_margin


class Network:
    """Operand sources of every consumer port."""

    def __init__(self, schedule, registers):
        self.schedule = schedule
        self.registers = registers
        self.sources = ["zero"] + [f"r{index}" for index in range(registers.count)]
        self.sources += [f"state_{field}_{phase}" for phase in (0, 1) for field in STATE_FIELDS]
        self.sources += [f"issue_x{i}" for i in range(4)] + [f"issue_h{i}" for i in range(4)]
        self.sources += CONSTANTS
        self.code = {name: index for index, name in enumerate(self.sources)}
        self.ports = {}

    def source(self, op, value, phase):
        if value in STATE_FIELDS:
            return f"state_{value}_{phase}"
        if value in CONSTANTS:
            return value
        producer = self.schedule.by_output[value]
        if producer.unit == "input" and op.offset == 0:
            return f"issue_{value}"
        return f"r{self.registers.home[(value, phase)]}"

    def build(self):
        """Fills the port source lists in table order and returns their total size."""
        self.orient()
        for phase in (0, 1):
            for op in self.schedule.ops:
                if op.unit == "lane":
                    a, b = op.sources[::-1] if op.swap else op.sources
                    self.select(("lane", op.resource, 0), self.source(op, a, phase))
                    self.select(("lane", op.resource, 1), self.source(op, b, phase))
                elif op.unit == "bsum":
                    for term, value in enumerate(op.sources):
                        self.select(("bsum", op.resource, term), self.source(op, value, phase))
                elif op.unit == "recip":
                    self.select(("recip",), self.source(op, op.sources[0], phase))
        return sum(len(sources) - 1 for sources in self.ports.values())

    def port_list(self, port):
        return self.ports.setdefault(port, ["zero"])

    def select(self, port, name):
        sources = self.port_list(port)
        if name not in sources:
            sources.append(name)
        return sources.index(name)

    def orient(self):
        """Puts the operands of commutative products on the ports that need fewer sources."""
        lane_ops = [op for op in self.schedule.ops if op.unit == "lane"]
        for op in lane_ops:
            op.swap = False
        for _ in range(4):
            port_sets = {}
            for op in lane_ops:
                a, b = op.sources[::-1] if op.swap else op.sources
                for phase in (0, 1):
                    port_sets.setdefault((op.resource, 0), set()).add(self.source(op, a, phase))
                    port_sets.setdefault((op.resource, 1), set()).add(self.source(op, b, phase))
            for op in lane_ops:
                if op.conj:
                    continue
                a, b = op.sources
                cost = []
                for order in ((a, b), (b, a)):
                    new = 0
                    for phase in (0, 1):
                        new += self.source(op, order[0], phase) not in port_sets[(op.resource, 0)]
                        new += self.source(op, order[1], phase) not in port_sets[(op.resource, 1)]
                    cost.append(new)
                if cost[1] < cost[0]:
                    op.swap = not op.swap


def state_index(field):
    if field.startswith("u"):
        return PAIRS.index((int(field[1]), int(field[2])))
    return int(field[1])


def emit_package(schedule, registers, path, argv):
    slot = schedule.slot
    loop = schedule.loop
    network = Network(schedule, registers)
    network.build()
    lanes = schedule.lanes
    units = len(BSUM_TERMS)
    terms = max(BSUM_TERMS)

    lane_valid = [[0] * lanes for _ in range(loop)]
    lane_context = [[0] * lanes for _ in range(loop)]
    lane_select = [[[0, 0] for _ in range(lanes)] for _ in range(loop)]
    lane_conj = [[0] * lanes for _ in range(loop)]
    lane_real = [[0] * lanes for _ in range(loop)]
    lane_kind = [[0] * lanes for _ in range(loop)]
    lane_dest = [[0] * lanes for _ in range(loop)]
    bsum_valid = [[0] * units for _ in range(loop)]
    bsum_context = [[0] * units for _ in range(loop)]
    bsum_select = [[[0] * terms for _ in range(units)] for _ in range(loop)]
    bsum_dest = [[0] * units for _ in range(loop)]
    recip_valid = [0] * loop
    recip_context = [0] * loop
    recip_select = [0] * loop
    recip_dest = [0] * loop
    recip_write = [0] * loop
    scale_valid = [0] * loop
    scale_dest = [0] * loop
    input_dest = [[0] * 8 for _ in range(2)]
    input_used = [[0] * 8 for _ in range(2)]
    hph_register = [0, 0]

    for phase in (0, 1):
        for op in schedule.ops:
            row = (op.offset + phase * slot) % loop
            if op.unit == "input":
                for index, value in enumerate(op.outputs):
                    if (value, phase) in registers.home:
                        input_dest[phase][index] = registers.home[(value, phase)]
                        input_used[phase][index] = 1
            elif op.unit == "lane":
                k = op.resource
                lane_valid[row][k] = 1
                lane_context[row][k] = phase
                a, b = op.sources[::-1] if op.swap else op.sources
                lane_select[row][k][0] = network.select(("lane", k, 0), network.source(op, a, phase))
                lane_select[row][k][1] = network.select(("lane", k, 1), network.source(op, b, phase))
                lane_conj[row][k] = int(op.conj)
                lane_real[row][k] = int(op.real)
                if op.write == "result":
                    lane_kind[row][k] = 4
                elif op.write is not None and op.write.startswith("u"):
                    lane_kind[row][k] = 2
                    lane_dest[row][k] = state_index(op.write)
                elif op.write is not None:
                    lane_kind[row][k] = 3
                    lane_dest[row][k] = state_index(op.write)
                else:
                    lane_kind[row][k] = 1
                    lane_dest[row][k] = registers.home[(op.outputs[0], phase)]
            elif op.unit == "bsum":
                k = op.resource
                bsum_valid[row][k] = 1
                bsum_context[row][k] = phase
                for term, value in enumerate(op.sources):
                    bsum_select[row][k][term] = network.select(("bsum", k, term), network.source(op, value, phase))
                bsum_dest[row][k] = registers.home[(op.outputs[0], phase)]
            elif op.unit == "recip":
                recip_valid[row] = 1
                recip_context[row] = phase
                recip_select[row] = network.select(("recip",), network.source(op, op.sources[0], phase))
                if (op.outputs[0], phase) in registers.home:
                    recip_write[row] = 1
                    recip_dest[row] = registers.home[(op.outputs[0], phase)]
                if len(op.outputs) > 1 and (op.outputs[1], phase) in registers.home:
                    scale_valid[row] = 1
                    scale_dest[row] = registers.home[(op.outputs[1], phase)]
        hph_register[phase] = registers.home[("hph", phase)]

    def port(key):
        return [network.code[name] for name in network.port_list(key)]

    lane_ports = [[port(("lane", k, side)) for side in (0, 1)] for k in range(lanes)]
    bsum_ports = [[port(("bsum", k, term)) for term in range(terms)] for k in range(units)]
    recip_port = port(("recip",))
    width = max(len(sources) for sides in lane_ports for sources in sides)
    width = max([width] + [len(sources) for unit in bsum_ports for sources in unit] + [len(recip_port)])

    def pad(values):
        return values + [0] * (width - len(values))

    def flatten(values):
        if isinstance(values, list):
            return [item for value in values for item in flatten(value)]
        return [int(values)]

    def flat(name, dims, values, bits):
        """A table as one packed vector, element i at [i*bits +: bits], first index outermost."""
        items = flatten(values)
        total = len(items) * bits
        word = 0
        for index, item in enumerate(items):
            if item < 0 or item >= 1 << bits:
                raise ValueError(f"{name} element {item} does not fit {bits} bits")
            word |= item << (index * bits)
        size = "*".join(dims + [str(bits)])
        add(f"  localparam logic [{size}-1:0] {name} = {total}'h{word:0{(total + 3) // 4}X};")

    writes = schedule.write_times()
    last_write = max(writes.values())
    result_offset = schedule.by_output["y"].offset + RESULT_READ
    port_sizes = [len(sources) for sides in lane_ports for sources in sides]
    port_sizes += [len(sources) for unit in bsum_ports for sources in unit] + [len(recip_port)]
    select_bits = max(1, (width - 1).bit_length())
    if registers.count > 64 or len(network.sources) > 256:
        raise ValueError("register or source codes do not fit the table fields")

    lines = []
    add = lines.append
    add(f"// Generated by {' '.join(argv)}; do not edit.")
    add("")
    add("package ccic_slot_pkg;")
    add("")
    add("  // sizes")
    add(f"  localparam int TABLE_LANES = {lanes};")
    add(f"  localparam int TABLE_SLOT = {slot};")
    add(f"  localparam int TABLE_ROWS = {loop};")
    add(f"  localparam int BSUM_UNITS = {units};")
    add(f"  localparam int BSUM_TERMS = {terms};")
    add(f"  localparam int REGISTERS = {registers.count};")
    add(f"  localparam int SOURCES = {len(network.sources)};")
    add(f"  localparam int PORT_SOURCES = {width};")
    add("")
    add("  // field widths of the tables")
    add("  localparam int CODE_BITS = 8;")
    add(f"  localparam int SELECT_BITS = {select_bits};")
    add("  localparam int DEST_BITS = 6;")
    add("")
    add("  // timing in cycles after issue")
    add(f"  localparam int LAST_WRITE = {last_write - 1};")
    add(f"  localparam int RESULT_OFFSET = {result_offset};")
    # the last cycle in which any unit of the carrier writes a result
    tail = max(op.offset + max(schedule.latency(op, value) for value in op.outputs or ["y"]) - 1
               for op in schedule.ops if op.unit != "input")
    add(f"  localparam int FLIGHT_CYCLES = {max(last_write, result_offset + 1, tail + 1)};")
    add("")
    add("  // source codes")
    add("  localparam int SOURCE_REGISTER = 1;")
    add(f"  localparam int SOURCE_STATE = {network.code['state_u01_0']};")
    add(f"  localparam int SOURCE_ISSUE = {network.code['issue_x0']};")
    add(f"  localparam int SOURCE_LAMBDA = {network.code['lam']};")
    add(f"  localparam int SOURCE_INV_LAMBDA = {network.code['inv_lam']};")
    add("")
    add("  // lane destination kinds")
    add("  localparam int KIND_NONE = 0;")
    add("  localparam int KIND_REGISTER = 1;")
    add("  localparam int KIND_FACTOR = 2;")
    add("  localparam int KIND_DIAGONAL = 3;")
    add("  localparam int KIND_RESULT = 4;")
    add("")
    add("  // units: 0 input, 1 to TABLE_LANES lanes, then block-sum units, reciprocal, scaled reciprocal")
    unit_codes = []
    for unit, resource in registers.bank:
        if unit == "input":
            unit_codes.append(0)
        elif unit == "lane":
            unit_codes.append(1 + resource)
        elif unit == "bsum":
            unit_codes.append(1 + lanes + resource)
        else:
            unit_codes.append(1 + lanes + units + int(bool(resource)))
    add(f"  localparam int UNIT_RECIP = {1 + lanes + units};")
    add(f"  localparam int UNIT_SCALE = {2 + lanes + units};")
    flat("REGISTER_UNIT", ["REGISTERS"], unit_codes, 4)
    bits = "".join(str(int(real)) for real in reversed(registers.real))
    add(f"  localparam logic [REGISTERS-1:0] REGISTER_REAL = {registers.count}'b{bits};")
    flat("BSUM_UNIT_TERMS", ["BSUM_UNITS"], BSUM_TERMS, 4)
    add("")
    add("  // state fields written by each lane, and the lane of y")
    factor_lanes = [0] * lanes
    diagonal_lanes = [0] * lanes
    for op in schedule.ops:
        if op.unit == "lane" and op.write is not None and op.write.startswith("u"):
            factor_lanes[op.resource] |= 1 << state_index(op.write)
        if op.unit == "lane" and op.write is not None and op.write.startswith("d"):
            diagonal_lanes[op.resource] |= 1 << state_index(op.write)
    flat("LANE_FACTOR_FIELDS", ["TABLE_LANES"], factor_lanes, 6)
    flat("LANE_DIAGONAL_FIELDS", ["TABLE_LANES"], diagonal_lanes, 4)
    add(f"  localparam int RESULT_LANE = {schedule.by_output['y'].resource};")
    add("")
    add("  // operand sources of every port, as source codes")
    flat("LANE_SOURCE", ["TABLE_LANES", "2", "PORT_SOURCES"],
         [[pad(sources) for sources in sides] for sides in lane_ports], 8)
    flat("LANE_SOURCE_COUNT", ["TABLE_LANES", "2"], [[len(sources) for sources in sides] for sides in lane_ports], 8)
    flat("BSUM_SOURCE", ["BSUM_UNITS", "BSUM_TERMS", "PORT_SOURCES"],
         [[pad(sources) for sources in unit] for unit in bsum_ports], 8)
    flat("BSUM_SOURCE_COUNT", ["BSUM_UNITS", "BSUM_TERMS"],
         [[len(sources) for sources in unit] for unit in bsum_ports], 8)
    flat("RECIP_SOURCE", ["PORT_SOURCES"], pad(recip_port), 8)
    add(f"  localparam int RECIP_SOURCE_COUNT = {len(recip_port)};")
    add("")
    add("  // input normalisation at issue, by phase")
    flat("INPUT_DEST", ["2", "8"], input_dest, 6)
    flat("INPUT_USED", ["2", "8"], input_used, 1)
    flat("HPH_REGISTER", ["2"], hph_register, 6)
    add("")
    add("  // slot table, row = offset of the phase-0 carrier")
    flat("LANE_VALID", ["TABLE_ROWS", "TABLE_LANES"], lane_valid, 1)
    flat("LANE_PHASE", ["TABLE_ROWS", "TABLE_LANES"], lane_context, 1)
    flat("LANE_SELECT", ["TABLE_ROWS", "TABLE_LANES", "2"], lane_select, select_bits)
    flat("LANE_CONJ", ["TABLE_ROWS", "TABLE_LANES"], lane_conj, 1)
    flat("LANE_REAL", ["TABLE_ROWS", "TABLE_LANES"], lane_real, 1)
    flat("LANE_KIND", ["TABLE_ROWS", "TABLE_LANES"], lane_kind, 3)
    flat("LANE_DEST", ["TABLE_ROWS", "TABLE_LANES"], lane_dest, 6)
    flat("BSUM_VALID", ["TABLE_ROWS", "BSUM_UNITS"], bsum_valid, 1)
    flat("BSUM_PHASE", ["TABLE_ROWS", "BSUM_UNITS"], bsum_context, 1)
    flat("BSUM_SELECT", ["TABLE_ROWS", "BSUM_UNITS", "BSUM_TERMS"], bsum_select, select_bits)
    flat("BSUM_DEST", ["TABLE_ROWS", "BSUM_UNITS"], bsum_dest, 6)
    flat("RECIP_VALID", ["TABLE_ROWS"], recip_valid, 1)
    flat("RECIP_PHASE", ["TABLE_ROWS"], recip_context, 1)
    flat("RECIP_SELECT", ["TABLE_ROWS"], recip_select, select_bits)
    flat("RECIP_WRITE", ["TABLE_ROWS"], recip_write, 1)
    flat("RECIP_DEST", ["TABLE_ROWS"], recip_dest, 6)
    flat("SCALE_VALID", ["TABLE_ROWS"], scale_valid, 1)
    flat("SCALE_DEST", ["TABLE_ROWS"], scale_dest, 6)
    add("")
    add("endpackage")
    path.write_text("\n".join(lines) + "\n")
    print(f"operand network: {len(port_sizes)} ports, {sum(port_sizes)} sources, widest {max(port_sizes)}")
    print(f"wrote {shown(path)}")
    return network


def emit_table(schedule, path, margin):
    """Cycle-by-cycle table of both carriers into the engine page."""
    slot = schedule.slot
    loop = schedule.loop
    rows = []
    for row in range(loop):
        cells = []
        lane_cells = ["" for _ in range(schedule.lanes)]
        bsum_cells = ["" for _ in BSUM_TERMS]
        recip_cell = ""
        write_cells = []
        for phase, tag in ((0, "A"), (1, "B")):
            offset = (row - phase * slot) % loop
            if phase == 1 and row < slot:
                tag = "B'"
            for op in schedule.ops:
                if op.offset != offset:
                    continue
                label = f"{tag} {op.name}"
                if op.unit == "lane":
                    lane_cells[op.resource] = label
                elif op.unit == "bsum":
                    bsum_cells[op.resource] = label
                elif op.unit == "recip":
                    recip_cell = label
            # state writes in the cycle in which they are made
            for op in schedule.ops:
                if op.write is None or op.write == "result":
                    continue
                latency = U_WRITE_LATENCY if op.write.startswith("u") else D_WRITE_LATENCY
                if (op.offset + latency - 1) % loop == offset:
                    write_cells.append(f"{tag} {op.write}")
        cells = [str(row)] + lane_cells + bsum_cells + [recip_cell, " ".join(write_cells)]
        rows.append(cells)
    header = ["Row"] + [f"Lane {k}" for k in range(schedule.lanes)] + [f"Sum {k}" for k in range(len(BSUM_TERMS))]
    header += ["Recip", "Writes"]
    table = list_table([header] + rows)

    writes = schedule.write_times()
    reads = schedule.read_times()
    margin_rows = [["Field", "Last write", "Next read", "Margin to read", "Margin to issue"]]
    for field in STATE_FIELDS:
        first_read = min(reads[field])
        margin_rows.append([field, str(writes[field] - 1), str(loop + first_read),
                            str(loop + first_read - writes[field]), str(loop - writes[field])])
    margins = list_table(margin_rows)

    if not path.exists():
        print(f"{shown(path)} missing, tables not written")
        return
    page = path.read_text()
    for name, text in (("slot table", table), ("margin table", margins)):
        begin = f".. {name} begin"
        end = f".. {name} end"
        if begin not in page or end not in page:
            print(f"{shown(path)} has no {name} markers, {name} not written")
            continue
        head, rest = page.split(begin, 1)
        _, tail = rest.split(end, 1)
        page = head + begin + "\n\n" + text + "\n\n" + end + tail
    path.write_text(page)
    print(f"wrote the slot and margin tables into {shown(path)}")


def list_table(rows):
    text = [".. list-table::", "   :header-rows: 1", ""]
    for cells in rows:
        text.append(f"   * - {cells[0]}")
        for cell in cells[1:]:
            text.append(f"     - {cell}" if cell else "     -")
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description="Schedules one carrier on the engine and writes the slot table.")
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--slot", type=int, default=None, help="cycles per carrier (default 14 at 4 lanes, 12 at 5)")
    parser.add_argument("--trials", type=int, default=30)
    parser.add_argument("--budget", type=int, default=20000, help="search nodes per trial")
    parser.add_argument("--margin", type=int, default=0, help="cycles from the last write to the next issue")
    parser.add_argument("--bsum", default="5,3", help="terms of each block-sum unit")
    parser.add_argument("--anneal", type=int, default=3000, help="steps of the lane reassignment")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--package", default=str(ROOT / "rtl" / "ccic_slot_pkg.sv"))
    parser.add_argument("--doc", default=str(ROOT / "doc" / "engine.rst"))
    parser.add_argument("--check-only", action="store_true", help="check without writing files")
    args = parser.parse_args()
    slot = args.slot or {4: 14, 5: 12}.get(args.lanes, 14)
    BSUM_TERMS[:] = [int(terms) for terms in args.bsum.split(",")]
    MARGIN[0] = args.margin
    ANNEAL_STEPS[0] = args.anneal
    print(f"slots: {args.lanes} lanes, {slot}-cycle slots, {2 * slot}-cycle loop")

    graph = build_graph()
    products = sum(op.unit == "lane" for op in graph)
    print(f"graph: {len(graph)} operations, {products} lane products")
    if products > args.lanes * slot:
        print(f"FAIL {products} lane products do not fit in {args.lanes * slot} lane slots")
        return 1

    bound = loop_bound(Schedule(args.lanes, slot))
    print(f"graph: without resource limits the last state write is visible at offset {bound}")
    if bound > 2 * slot - MARGIN[0]:
        print(f"FAIL the update chain needs {bound} cycles, the loop has {2 * slot}")
        return 1
    schedule, placed = find_schedule(args.lanes, slot, args.trials, args.seed, args.budget)
    if not placed:
        print("FAIL no schedule places every operation inside the loop")
        return 1
    registers = allocate(schedule)
    ok, margin = check(schedule, registers)
    if not ok:
        print("slots: FAILED")
        return 1
    if not args.check_only:
        emit_package(schedule, registers, Path(args.package), ["model/ccic_slots.py"] + sys.argv[1:])
        emit_table(schedule, Path(args.doc), margin)
    print("slots: PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
