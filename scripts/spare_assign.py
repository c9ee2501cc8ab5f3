#!/usr/bin/env python3
"""Choice of spare cells for a metal-only change.

Reads the change's gates and registers, the free spares with their places,
and the places of the fixed cells that the change joins, and picks one spare
of the right kind for each gate and register. The picks minimise the latest
arrival at the registers' data inputs and at the fixed loads, estimated from
each net's bounding box with x1 drive strengths, by simulated annealing from
a fixed seed, so that the same input always gives the same picks.

Input lines (distances in um, times in ps):
    spare NAME KIND GROUP X Y
    gate OUTPUT KIND GROUPS INPUT...     GROUPS: comma list, or - for any
    register NAME DATA OUTPUT GROUPS
    source SIGNAL X Y ARRIVAL KIND       a signal of the base: its driver, the
                                         time at the driver's input and its kind
    choice SIGNAL PIN X Y ARRIVAL        a pin of a base net that can carry
                                         SIGNAL, where a new load would join it,
                                         and the time there
    sink SIGNAL X Y                      a fixed load of a signal
    fix NAME SPARE                       a gate or register already placed
Output lines: assign NAME SPARE, pick SIGNAL PIN, then a line with the estimate.
"""

import math
import multiprocessing
import os
import random
import sys

# Cells of the spare mix at the slow corner, fitted to the router's first
# metal-only layout: delay = intrinsic + slope * load + share of the input
# slew, and output slew = edge * load
INTRINSIC = {"inv": 5, "buf": 20, "nand2": 9, "nor2": 6, "aoi21": 0, "oai22": 10, "xor2": 25, "sdf": 96}
SLOPE = {"inv": 5.5, "buf": 3, "nand2": 6, "nor2": 4.7, "aoi21": 5, "oai22": 6, "xor2": 3, "sdf": 6.4}
EDGE = {"inv": 16.5, "buf": 7, "nand2": 17, "nor2": 12, "aoi21": 25, "oai22": 25, "xor2": 8, "sdf": 15}
# A branch of a base net from beside one of its pins, which a buffer of x4
# or more drives
INTRINSIC["net"], SLOPE["net"], EDGE["net"] = 0, 1.5, 4
SLEW_SHARE = 0.4
WIRE_FF_PER_UM = 0.26
PIN_FF = 0.6
SETUP_PS = 45
WIRE_WEIGHT = 0.05
STEPS = 300000
SEEDS = tuple(range(1, 33))
SPREAD_PS = 25.0
# Slew above this costs half as much as the same delay, to keep
# every new net inside the slew limit (320 ps) with room for the estimate
SLEW_LIMIT_PS = 290.0
# Annealing starts this hot, in ps of cost
START_TEMPERATURE = 200.0
SLEW_WEIGHT = 0.5
_anneal = None


def _run_anneal(seed):
    # A worker that exits would leave the pool waiting for it forever
    try:
        return _anneal(seed)
    except SystemExit as stop:
        raise RuntimeError(str(stop)) from None


def fail(message):
    sys.exit(f"spare_assign: {message}")


def read(path):
    spares, gates, registers, sources, sinks, choices, fixed = {}, [], [], {}, {}, {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            try:
                kind = fields[0]
                if kind == "spare":
                    name, cell_kind, group, x, y = fields[1:6]
                    spares[name] = (cell_kind, group, float(x), float(y))
                elif kind == "gate":
                    output, cell_kind, groups = fields[1:4]
                    gates.append((output, cell_kind, None if groups == "-" else groups.split(","), fields[4:]))
                elif kind == "register":
                    name, data, output, groups = fields[1:5]
                    registers.append((name, data, output, None if groups == "-" else groups.split(",")))
                elif kind == "source":
                    if fields[5] not in INTRINSIC:
                        raise ValueError(fields[5])
                    sources[fields[1]] = (float(fields[2]), float(fields[3]), float(fields[4]), fields[5])
                elif kind == "choice":
                    choices.setdefault(fields[1], []).append(
                        (fields[2], float(fields[3]), float(fields[4]), float(fields[5]), "net"))
                elif kind == "fix":
                    fixed[fields[1]] = fields[2]
                elif kind == "sink":
                    sinks.setdefault(fields[1], []).append((float(fields[2]), float(fields[3])))
                else:
                    raise ValueError(kind)
            except (ValueError, IndexError):
                fail(f"{path} line {number} cannot be read: {line.strip()}")
    return spares, gates, registers, sources, sinks, choices, fixed


def main():
    if len(sys.argv) != 3:
        fail("usage: spare_assign.py PROBLEM ASSIGNMENT")
    spares, gates, registers, sources, sinks, choices, fixed = read(sys.argv[1])
    for signal in choices:
        if signal in sources:
            fail(f"{signal} is both a source and a choice")
    chosen = sorted(choices)
    if not gates and not registers:
        fail("no gates and no registers")

    # Items to place: registers first, then gates in the given order
    items = [(name, "sdf", groups, []) for name, _, _, groups in registers] + gates
    driver = {}
    for index, (name, data, output, _) in enumerate(registers):
        driver[output] = index
    for index, (output, _, _, _) in enumerate(gates, len(registers)):
        driver[output] = index
    loads = {}
    for index, (_, _, _, inputs) in enumerate(items):
        for signal in inputs:
            if signal not in driver and signal not in sources and signal not in choices:
                fail(f"{items[index][0]} reads {signal}, which nothing drives")
            loads.setdefault(signal, []).append(index)
    data_of = {}
    for index, (name, data, output, _) in enumerate(registers):
        if data not in driver and data not in sources and data not in choices:
            fail(f"register {name} reads {data}, which nothing drives")
        data_of.setdefault(data, []).append(index)
    for signal in sinks:
        if signal not in driver and signal not in sources and signal not in choices:
            fail(f"a fixed load reads {signal}, which nothing drives")

    # Candidates of each item
    candidates = []
    for name, kind, groups, _ in items:
        names = sorted(spare for spare, (spare_kind, group, _, _) in spares.items()
                       if spare_kind == kind and (groups is None or group in groups))
        if name in fixed:
            if fixed[name] not in names:
                fail(f"{name} is fixed on {fixed[name]}, which is no free {kind} spare of its groups")
            names = [fixed[name]]
        if not names:
            fail(f"no free {kind} spare for {name}")
        candidates.append(names)

    # A signal with several base pins is one more item, whose candidates are
    # those pins; any number of signals may share a pin
    picked = {}
    choice_table = {}
    for signal in chosen:
        picked[signal] = len(candidates)
        names = []
        for net, x, y, time, kind in choices[signal]:
            choice_table[f"{signal}|{net}"] = (x, y, time, kind)
            names.append(f"{signal}|{net}")
        candidates.append(sorted(names))

    def base_source(signal, place):
        if signal in picked:
            return choice_table[place[picked[signal]]]
        return sources[signal]

    def signal_arrival_and_load(signal, place, arrival):
        points = []
        if signal in driver:
            points.append(spares[place[driver[signal]]][2:4])
        else:
            points.append(base_source(signal, place)[0:2])
        pins = 0
        for index in loads.get(signal, []):
            points.append(spares[place[index]][2:4])
            pins += 1
        for index in data_of.get(signal, []):
            points.append(spares[place[index]][2:4])
            pins += 1
        for point in sinks.get(signal, []):
            points.append(point)
            pins += 1
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        length = max(xs) - min(xs) + max(ys) - min(ys)
        return length * WIRE_FF_PER_UM + pins * PIN_FF, length

    order = list(range(len(items)))

    def evaluate(place):
        arrival = {}
        slew = {}
        wire = 0.0
        # register outputs start the paths, base signals arrive when given
        for signal in list(sources) + chosen:
            _, _, time, kind = base_source(signal, place)
            load, length = signal_arrival_and_load(signal, place, arrival)
            wire += length
            arrival[signal] = time + INTRINSIC[kind] + SLOPE[kind] * load
            slew[signal] = 20 + EDGE[kind] * load
        for index, (name, data, output, _) in enumerate(registers):
            load, length = signal_arrival_and_load(output, place, arrival)
            wire += length
            arrival[output] = INTRINSIC["sdf"] + SLOPE["sdf"] * load
            slew[output] = 20 + EDGE["sdf"] * load
        for index in order[len(registers):]:
            output, kind, _, inputs = items[index]
            start = max(arrival[signal] + SLEW_SHARE * slew[signal] for signal in inputs)
            load, length = signal_arrival_and_load(output, place, arrival)
            wire += length
            arrival[output] = start + INTRINSIC[kind] + SLOPE[kind] * load
            slew[output] = 20 + EDGE[kind] * load
        ends = [arrival[data] + SLEW_SHARE * slew[data] + SETUP_PS for _, data, _, _ in registers]
        ends += [arrival[signal] for signal in sinks]
        worst = max(ends)
        # A smooth maximum, so that paths near the worst count as well
        smooth = worst + SPREAD_PS * math.log(sum(math.exp((end - worst) / SPREAD_PS) for end in ends))
        excess = sum(max(0.0, value - SLEW_LIMIT_PS) for value in slew.values())
        return smooth + WIRE_WEIGHT * wire + SLEW_WEIGHT * excess, worst, wire

    def move(place, taken, index, choice):
        """Put item INDEX on CHOICE, swapping with its holder; None if not allowed."""
        if choice == place[index]:
            return None
        other = taken.get(choice)
        if other is not None and place[index] not in candidates[other]:
            return None
        old = place[index]
        place[index] = choice
        if other is not None:
            place[other] = old
        return other, old

    def undo(place, index, choice, undone):
        other, old = undone
        place[index] = old
        if other is not None:
            place[other] = choice

    def anneal(seed):
        random.seed(seed)
        taken = {}
        place = [None] * len(candidates)
        # Fixed items first, so that no other item takes their spare
        for index in sorted(range(len(candidates)), key=lambda index: items[index][0] not in fixed
                            if index < len(items) else True):
            free = [name for name in candidates[index] if name not in taken]
            if not free:
                fail(f"too few {items[index][1] if index < len(items) else 'base'} spares for the change")
            place[index] = random.choice(free)
            taken[place[index]] = index
        cost, _, _ = evaluate(place)
        temperature = START_TEMPERATURE
        cooling = math.exp(math.log(0.5 / temperature) / STEPS)
        best = (cost, list(place))
        for _ in range(STEPS):
            index = random.randrange(len(candidates))
            choice = random.choice(candidates[index])
            undone = move(place, taken, index, choice)
            if undone is None:
                continue
            new_cost, _, _ = evaluate(place)
            if new_cost <= cost or random.random() < math.exp((cost - new_cost) / temperature):
                cost = new_cost
                taken = {spare: item for item, spare in enumerate(place)}
                if cost < best[0]:
                    best = (cost, list(place))
            else:
                undo(place, index, choice, undone)
            temperature *= cooling

        # Then each item in turn to its best spare, until no move helps
        cost, place = best[0], list(best[1])
        improved = True
        while improved:
            improved = False
            for index in range(len(candidates)):
                taken = {spare: item for item, spare in enumerate(place)}
                for choice in candidates[index]:
                    undone = move(place, taken, index, choice)
                    if undone is None:
                        continue
                    new_cost, _, _ = evaluate(place)
                    if new_cost < cost - 1e-9:
                        cost = new_cost
                        taken = {spare: item for item, spare in enumerate(place)}
                        improved = True
                    else:
                        undo(place, index, choice, undone)
        return (cost, place)

    # Several runs from fixed seeds, one a process; the cheapest wins
    global _anneal
    _anneal = anneal
    processes = int(os.environ.get("THREADS", "8"))
    try:
        with multiprocessing.get_context("fork").Pool(processes) as pool:
            results = pool.map(_run_anneal, SEEDS)
    except RuntimeError as error:
        fail(str(error).removeprefix("spare_assign: "))
    best = min(zip(results, SEEDS), key=lambda entry: (entry[0][0], entry[1]))[0]
    place = best[1]
    cost, worst, wire = evaluate(place)
    with open(sys.argv[2], "w") as out:
        for index, (name, _, _, _) in enumerate(items):
            out.write(f"assign {name} {place[index]}\n")
        for signal in chosen:
            out.write(f"pick {signal} {place[picked[signal]].split('|', 1)[1]}\n")
        out.write(f"# estimate: latest arrival {worst:.0f} ps, wire {wire:.0f} um\n")
    print(f"spare_assign: {len(items)} spares and {len(chosen)} base nets chosen, latest arrival {worst:.0f} ps (estimate), wire {wire:.0f} um")


if __name__ == "__main__":
    main()
