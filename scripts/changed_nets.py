#!/usr/bin/env python3
"""Nets whose routing differs between two DEF files of one level, with their
routed length and extent, longest first.

Usage: changed_nets.py BASE.def NEW.def [--top N]
"""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def fail(message):
    sys.exit(f"FAIL changed nets: {message}")


def read(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not units or not section:
        fail(f"{path} has no units or no NETS section")
    scale = float(units.group(1))
    nets = {}
    for block in section.group(1).split(";"):
        block = block.strip()
        if not block.startswith("-"):
            continue
        name = block.split()[1]
        routing = block.find("+ ROUTED")
        nets[name] = (block[routing:] if routing >= 0 else "", scale)
    if not nets:
        fail(f"{path} holds no net")
    return nets


def measure(routing, scale):
    length = 0.0
    xs, ys = [], []
    for segment in re.split(r"\bNEW\b|\+ ROUTED", routing):
        x = y = None
        for match in POINT.finditer(segment):
            new_x = x if match.group(1) == "*" else int(match.group(1))
            new_y = y if match.group(2) == "*" else int(match.group(2))
            if x is not None:
                length += abs(new_x - x) + abs(new_y - y)
            x, y = new_x, new_y
            xs.append(x)
            ys.append(y)
    if not xs:
        return 0.0, (0.0, 0.0, 0.0, 0.0)
    box = (min(xs) / scale, min(ys) / scale, max(xs) / scale, max(ys) / scale)
    return length / scale, box


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("new")
    parser.add_argument("--top", type=int, default=5)
    args = parser.parse_args()
    base = read(args.base)
    new = read(args.new)
    changed = sorted(name for name in new if name not in base or base[name][0] != new[name][0])
    removed = sorted(name for name in base if name not in new)
    rows = []
    for name in changed:
        length, box = measure(*new[name])
        rows.append((length, name, box))
    rows.sort(reverse=True)
    print(f"changed nets: {len(changed)} routed again or new, {len(removed)} gone")
    print(f"{'net':<40} {'length um':>10} {'x0':>7} {'y0':>7} {'x1':>7} {'y1':>7}")
    for length, name, box in rows[:args.top]:
        print(f"{name:<40} {length:>10.1f} " + " ".join(f"{value:>7.1f}" for value in box))


if __name__ == "__main__":
    main()
