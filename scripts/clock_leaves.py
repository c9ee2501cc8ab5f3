#!/usr/bin/env python3
"""Clock leaves that gain sinks between two layouts of one level.

Reads the TSV that scripts/clock_leaves.tcl writes for each layout and
prints, for every leaf net whose sinks differ, the sinks before and after,
the net's capacitance before and after, and the change of the slow corner's
clock arrival at the sinks that both layouts share (least and most). Fails on
a line it cannot read, when no leaf differs, and when a leaf is past the bounds
below.
"""

import sys

# Bounds of the ECO notes for a leaf that gains sinks
ADDED_FF = 10.0
SHIFT_PS = 15.0


def read(path):
    caps, sinks = {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "net" and len(fields) == 3:
                    caps[fields[1]] = float(fields[2])
                    sinks.setdefault(fields[1], {})
                elif fields[0] == "sink" and len(fields) == 4:
                    sinks.setdefault(fields[1], {})[fields[2]] = float(fields[3])
                else:
                    raise ValueError
            except ValueError:
                sys.exit(f"clock_leaves: {path} line {number} cannot be read")
    if not caps:
        sys.exit(f"clock_leaves: {path} holds no leaf")
    return caps, sinks


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: clock_leaves.py BASE.tsv NEW.tsv")
    base_caps, base_sinks = read(sys.argv[1])
    new_caps, new_sinks = read(sys.argv[2])
    rows = []
    for leaf in sorted(new_sinks):
        before = base_sinks.get(leaf, {})
        after = new_sinks[leaf]
        if set(before) == set(after):
            continue
        shared = set(before) & set(after)
        changes = [after[pin] - before[pin] for pin in shared]
        rows.append((leaf, len(before), len(after), base_caps.get(leaf, 0.0), new_caps[leaf],
                     min(changes) if changes else 0.0, max(changes) if changes else 0.0))
    if not rows:
        sys.exit("clock_leaves: no leaf gains or loses a sink")
    past = [row[0] for row in rows
            if row[4] - row[3] > ADDED_FF or max(abs(row[5]), abs(row[6])) > SHIFT_PS]
    rule = "=" * 22 + " " + " ".join(["=" * 7] * 6)
    print(rule)
    print(f"{'leaf':<22} {'sinks':>7} {'after':>7} {'C fF':>7} {'after':>7} {'dt min':>7} {'dt max':>7}")
    print(rule)
    for leaf, sinks_before, sinks_after, cap_before, cap_after, low, high in rows:
        print(f"{leaf:<22} {sinks_before:>7} {sinks_after:>7} {cap_before:>7.2f} {cap_after:>7.2f} "
              f"{low:>+7.1f} {high:>+7.1f}")
    print(rule)
    print()
    if past:
        print(f"FAIL clock leaves: {', '.join(past)} past {ADDED_FF:g} fF added or {SHIFT_PS:g} ps of arrival change")
        sys.exit(1)
    print(f"PASS clock leaves: {len(rows)} leaves change, each within {ADDED_FF:g} fF added and "
          f"{SHIFT_PS:g} ps of arrival change")


if __name__ == "__main__":
    main()
