#!/usr/bin/env python3
"""Partition port budgets against the flat timing of a top."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

MODES = ("func", "shift")
CHECKS = {"SS": "setup", "FF": "hold"}
HEADER = ["instance", "level", "pin", "direction", "mode", "corner", "check", "figure_ps", "status", "note"]
CLOCK_LINE = re.compile(r"# clock (\S+) late (-?[0-9.]+) early (-?[0-9.]+) registers (\d+)$")


class Failure(Exception):
    pass


def read_figures(path, mode, corner, means):
    rows = {}
    if not path.is_file():
        raise Failure(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise Failure(f"{path} has no header line")
    for number, line in enumerate(lines[1:], 2):
        clock = CLOCK_LINE.match(line)
        if clock:
            instance, late, early, registers = clock.groups()
            means[instance, mode, corner] = (float(late), float(early), int(registers))
            continue
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise Failure(f"{path} line {number} cannot be read")
        row = dict(zip(HEADER, fields))
        try:
            figure = None if row["figure_ps"] == "-" else float(row["figure_ps"])
        except ValueError:
            raise Failure(f"{path} line {number} has no number in figure_ps")
        if (row["mode"], row["corner"], row["check"]) != (mode, corner, CHECKS[corner]) \
                or row["direction"] not in ("input", "output") \
                or row["status"] not in ("timed", "untimed", "none") \
                or (figure is None) != (row["status"] != "timed") \
                or not row["pin"].startswith(row["instance"] + "/"):
            raise Failure(f"{path} line {number} cannot be read")
        row["figure"] = figure
        rows[row["instance"], row["pin"]] = row
    if not rows:
        raise Failure(f"{path} holds no pin")
    return rows


def glob_pattern(name):
    # Brackets in a port name are the bus index, not a character class
    text = re.escape(name).replace(r"\*", ".*").replace(r"\?", ".")
    return re.compile(text + "$")


def port_entries(signoff, level, cache):
    if level in cache:
        return cache[level]
    path = signoff / f"{level}.toml"
    if not path.is_file():
        raise Failure(f"{path} is missing")
    with path.open("rb") as handle:
        config = tomllib.load(handle)
    entries = []
    if "include" in config:
        include = Path(config["include"])
        if not include.is_file():
            raise Failure(f"{include}, included by {path}, is missing")
        with include.open("rb") as handle:
            entries += tomllib.load(handle).get("timing", {}).get("port", [])
    entries += config.get("timing", {}).get("port", [])
    cache[level] = (path, entries)
    return cache[level]


def budget(signoff, level, port, direction, mode, cache):
    # Window of the outside delay in ps: the first "*" entry of the mode, then
    # named entries, which can only widen it
    path, entries = port_entries(signoff, level, cache)
    key = f"{direction}_ns"
    window = None
    for entry in entries:
        if key not in entry or mode not in entry.get("modes", MODES):
            continue
        low, high = (1000.0 * value for value in entry[key])
        if window is None:
            if entry.get("name") == "*":
                window = [low, high]
        elif entry.get("name") != "*" and glob_pattern(entry["name"]).match(port):
            window = [min(window[0], low), max(window[1], high)]
    if window is None:
        raise Failure(f"{path} gives no {key} for {mode}")
    return window


def split_bus(port):
    match = re.match(r"(.*)\[(\d+)\]$", port)
    return (match.group(1), int(match.group(2))) if match else (port, None)


def ranges(indices):
    indices = sorted(indices)
    spans = []
    for index in indices:
        if spans and index == spans[-1][1] + 1:
            spans[-1][1] = index
        else:
            spans.append([index, index])
    return ",".join(str(low) if low == high else f"{low}-{high}" for low, high in spans)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top", help="level of the top, as in the reports")
    parser.add_argument("reports", type=Path, help="flat timing reports of the top, one folder per mode and corner")
    parser.add_argument("--signoff", type=Path, default=Path("signoff"), help="folder of the partitions' LEVEL.toml")
    parser.add_argument("--out", type=Path, required=True, help="reStructuredText table")
    options = parser.parse_args()
    name = f"boundary budgets of {options.top}"

    try:
        means = {}
        figures = {}
        for mode in MODES:
            for corner in CHECKS:
                figures[mode, corner] = read_figures(options.reports / mode / corner / "boundary.tsv", mode, corner, means)
        pins = set(figures[MODES[0], "SS"])
        for key, rows in figures.items():
            if set(rows) != pins:
                raise Failure(f"{options.reports}/{key[0]}/{key[1]}/boundary.tsv lists other pins than "
                              f"{options.reports}/{MODES[0]}/SS/boundary.tsv")
            for instance in {instance for instance, pin in rows}:
                if (instance, *key) not in means:
                    raise Failure(f"{options.reports}/{key[0]}/{key[1]}/boundary.tsv gives no clock arrival of {instance}")

        cache = {}
        groups = {}
        missing = []
        past = {}
        for mode in MODES:
            for corner, check in CHECKS.items():
                for (instance, pin), row in figures[mode, corner].items():
                    port = pin[len(instance) + 1:]
                    bus, index = split_bus(port)
                    group = groups.setdefault((instance, bus, mode), {"pins": set(), "setup": None, "hold": None,
                                                                      "untimed": set()})
                    group["pins"].add(pin)
                    if row["status"] == "none":
                        missing.append(f"{pin} ({mode} {check} at {corner}: {row['note']})")
                        continue
                    if row["status"] == "untimed":
                        group["untimed"].add(row["note"])
                        continue
                    low, high = budget(options.signoff, row["level"], port, row["direction"], mode, cache)
                    figure = row["figure"]
                    limit, margin = (high, high - figure) if check == "setup" else (low, figure - low)
                    if group[check] is None or margin < group[check][3]:
                        group[check] = (figure, port, limit, margin)
                    if margin < 0:
                        past.setdefault((instance, bus, mode, check), []).append((margin, index, pin, figure, limit))
    except (Failure, tomllib.TOMLDecodeError, OSError) as error:
        print(f"FAIL {name}: {error}")
        sys.exit(1)

    # Clock reference
    lines = [f"Boundary budgets of {options.top}", "=" * len(f"Boundary budgets of {options.top}"), ""]
    lines.append("Mean clock arrival of clk at each partition's registers (ps), late and early.")
    lines.append("")
    rows = []
    for instance in sorted({key[0] for key in means}):
        for mode in MODES:
            cells = [instance, mode]
            for corner in CHECKS:
                late, early, registers = means.get((instance, mode, corner), (None, None, 0))
                cells += ["-", "-"] if late is None else [f"{late:.1f}", f"{early:.1f}"]
            cells.append(str(registers))
            rows.append(cells)
    lines += [table(["instance", "mode", "SS late", "SS early", "FF late", "FF early", "registers"], rows), ""]

    # Ports by bus
    lines.append("Outside delay at each port (ps): setup at SS, hold at FF, against the partition's budget.")
    lines.append("")
    rows = []
    for (instance, bus, mode), group in sorted(groups.items()):
        cells = [instance, bus, str(len(group["pins"])), mode]
        for check in ("setup", "hold"):
            if group[check] is None:
                cells += ["-", "untimed", "-"]
            else:
                figure, port, limit, margin = group[check]
                cells += [f"{figure:.1f}", port, f"{limit:.1f}"]
        margins = [group[check][3] for check in ("setup", "hold") if group[check] is not None]
        cells.append(f"{min(margins):.1f}" if margins else ", ".join(sorted(group["untimed"])))
        rows.append(cells)
    lines.append(table(["instance", "bus", "width", "mode", "setup", "pin", "budget", "hold", "pin", "budget",
                        "margin"], rows))
    options.out.parent.mkdir(parents=True, exist_ok=True)
    options.out.write_text("\n".join(lines) + "\n")

    count = sum(row["status"] == "timed" for rows in figures.values() for row in rows.values())
    for pin in missing:
        print(f"FAIL {name}: no figure at {pin}")
    for (instance, bus, mode, check), bits in sorted(past.items()):
        margin, index, pin, figure, limit = min(bits, key=lambda bit: bit[0])
        where = instance + "/" + (f"{bus}[{ranges(bit[1] for bit in bits)}]" if index is not None else bus)
        relation = ">" if check == "setup" else "<"
        print(f"FAIL {name}: {where} {mode} {check} past {limit:.1f} ps, worst {pin} at {figure:.1f} ps "
              f"({relation} budget)")
    failed = sum(len(bits) for bits in past.values())
    if missing or failed:
        print(f"FAIL {name}: {failed} pin checks past their budget, {len(missing)} without a figure, "
              f"table in {options.out}")
        sys.exit(1)
    worst = min(((group[check][3], group[check][1], instance, mode, check)
                 for (instance, bus, mode), group in groups.items() for check in ("setup", "hold")
                 if group[check] is not None), default=None)
    detail = f", least margin {worst[0]:.1f} ps at {worst[2]}/{worst[1]} ({worst[3]} {worst[4]})" if worst else ""
    print(f"PASS {name}: {count} pin checks within budget{detail}, table in {options.out}")


if __name__ == "__main__":
    main()
