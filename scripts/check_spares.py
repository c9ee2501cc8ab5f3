#!/usr/bin/env python3
"""Spare cell groups of one level's final DEF.

Passes when every group is whole, fixed and unused (each input on its own
group's tie net, no output wired), when the spare cells are between 0.5% and
2% of the level's standard cells, and when no other standard cell lies
further from the centre of its nearest group than the level's stated
distance (spare_distance in flow/LEVEL/spares.tcl, Manhattan, in um).
Fill, decap and tap cells and hardened blocks are not standard cells here.
With --taken, the spares that a metal-only change took (its eco_cells.txt,
lines 'taken GROUP SPARE CELL FUNCTION') still count in their groups, a
taken flop under its new name, and must no longer be on a tie net.
Any line of the DEF's COMPONENTS or NETS sections that it cannot read fails.
"""
import argparse
import re
import sys

# One group's mix, as flow/lib/spares.tcl lays it: kind -> (master, count)
MIX = {"inv": ("INVx1", 2), "buf": ("BUFx2", 1), "nand2": ("NAND2x1", 2), "nor2": ("NOR2x1", 2),
       "aoi21": ("AOI21x1", 1), "oai22": ("OAI22x1", 1), "xor2": ("XOR2x2", 1),
       "sdf": ("SDFHx1", 2), "tielo": ("TIELOx1", 1)}
GROUP_SIZE = sum(count for _, count in MIX.values())
NOT_STD = re.compile(r"^(FILLER|DECAP|TAPCELL|fakeram|ahm_)")
SPARE = re.compile(r"^spare_(.+)_(inv|buf|nand2|nor2|aoi21|oai22|xor2|sdf|tielo)(\d+)$")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_def(path):
    units = None
    components = {}
    nets = {}
    section = None
    text = open(path).read()
    statements = text.split(";")
    for raw in statements:
        statement = " ".join(raw.split())
        if not statement:
            continue
        match = re.search(r"UNITS DISTANCE MICRONS (\d+)", statement)
        if match:
            units = int(match.group(1))
        # A section header may share a statement with the end of the one before
        header = re.search(r"(?:^|\s)(COMPONENTS|NETS|PINS|SPECIALNETS|VIAS|BLOCKAGES) \d+$", statement)
        if header:
            section = header.group(1)
            continue
        if statement.startswith("END "):
            section = None
            rest = statement.split(None, 2)
            if len(rest) == 3:
                header = re.match(r"(COMPONENTS|NETS|PINS|SPECIALNETS|VIAS|BLOCKAGES) \d+$", rest[2])
                if header:
                    section = header.group(1)
            continue
        if section == "COMPONENTS":
            match = re.match(r"^- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if not match:
                fail(f"{path}: component line not read: {statement[:120]}")
            name, master, status, x, y, _ = match.groups()
            components[name.replace("\\", "")] = (master, status, int(x), int(y))
        elif section == "NETS":
            match = re.match(r"^- (\S+)(.*)$", statement)
            if not match:
                fail(f"{path}: net line not read: {statement[:120]}")
            name = match.group(1).replace("\\", "")
            pins = re.findall(r"\( (\S+) (\S+) \)", match.group(2).split(" + ")[0])
            nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in pins]
    if units is None:
        fail(f"{path}: no UNITS DISTANCE MICRONS line")
    if not components:
        fail(f"{path}: no COMPONENTS section")
    if not nets:
        fail(f"{path}: no NETS section")
    return units, components, nets


def stated_distance(path):
    match = re.search(r"^set spare_distance ([0-9.]+)", open(path).read(), re.M)
    if not match:
        fail(f"{path}: no 'set spare_distance' line")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("def_file")
    parser.add_argument("--settings", help="the level's spares.tcl (default flow/LEVEL/spares.tcl)")
    parser.add_argument("--list", metavar="FILE", help="also write the groups' centres to FILE as an RST table")
    parser.add_argument("--taken", metavar="FILE", help="spares taken by a metal-only change")
    args = parser.parse_args()
    taken = {}
    if args.taken:
        for number, line in enumerate(open(args.taken), 1):
            fields = line.split()
            if len(fields) != 5 or fields[0] != "taken" or not SPARE.match(fields[2]):
                fail(f"{args.taken} line {number} cannot be read: {line.strip()}")
            taken[fields[4].replace("\\", "")] = fields[2]
        if not taken:
            fail(f"{args.taken} lists no spare taken")
    limit = stated_distance(args.settings or f"flow/{args.level}/spares.tcl")
    units, components, nets = read_def(args.def_file)

    groups = {}
    std = []
    renamed = {}
    for name, spare in taken.items():
        if spare not in components and name in components:
            renamed[name] = spare
        elif spare not in components:
            fail(f"taken spare {spare} ({name}) is not in {args.def_file}")
    for name, (master, status, x, y) in components.items():
        match = SPARE.match(renamed.get(name, name))
        if match:
            group, kind, index = match.groups()
            want = MIX[kind][0]
            if not master.startswith(want + "_ASAP7_75t_"):
                fail(f"{name} is a {master}, not a {want}")
            if status not in ("FIXED", "FIRM"):
                fail(f"{name} is {status}, not fixed")
            groups.setdefault(group, []).append((renamed.get(name, name), kind, x, y))
        elif not NOT_STD.match(master):
            std.append((name, x, y))

    if not groups:
        fail(f"{args.level}: no spare cells in {args.def_file}")
    for group, cells in sorted(groups.items()):
        kinds = {}
        for _, kind, _, _ in cells:
            kinds[kind] = kinds.get(kind, 0) + 1
        for kind, (master, count) in MIX.items():
            if kinds.get(kind, 0) != count:
                fail(f"group {group} holds {kinds.get(kind, 0)} {kind} cells, not {count}")

    # Wiring: only the group's own tie net reaches a spare cell
    tied = {}
    used = set(taken.values())
    for net, pins in nets.items():
        for inst, pin in pins:
            inst = renamed.get(inst, inst)
            match = SPARE.match(inst)
            if not match:
                continue
            if inst in used:
                if net == f"spare_{match.group(1)}_tie_lo":
                    fail(f"taken spare {inst}/{pin} is still on its group's tie net")
                continue
            group, kind, _ = match.groups()
            if net != f"spare_{group}_tie_lo":
                fail(f"{inst}/{pin} is on net {net}, not on its group's tie net")
            tied.setdefault(inst, []).append(pin)
    for group, cells in groups.items():
        for name, kind, _, _ in cells:
            if name not in tied and name not in used:
                fail(f"{name} is on no net: its inputs are not tied")

    spares = sum(len(cells) for cells in groups.values())
    share = 100.0 * spares / (len(std) + spares)
    if not 0.5 <= share <= 2.0:
        fail(f"{args.level}: {spares} spare cells are {share:.2f}% of {len(std) + spares} standard cells "
             f"(between 0.5% and 2%)")

    centres = []
    for group, cells in groups.items():
        xs = [x for _, _, x, _ in cells]
        ys = [y for _, _, _, y in cells]
        centres.append((group, sum(xs) / len(xs), sum(ys) / len(ys)))
    if args.list:
        with open(args.list, "w") as out:
            out.write(f"Spare groups of ``{args.level}``, written by scripts/check_spares.py from "
                      f"{args.def_file}: each group's name and the mean place of its 13 cells' origins, in um from "
                      f"the die's origin.\n\n")
            rule = "=" * 16 + " " + "=" * 9 + " " + "=" * 9
            out.write(f"{rule}\ngroup            x (um)    y (um)\n{rule}\n")
            for group, cx, cy in sorted(centres, key=lambda c: (c[0].startswith("grid"), c[0])):
                out.write(f"{group:<16} {cx / units:>9.2f} {cy / units:>9.2f}\n")
            out.write(f"{rule}\n")
    worst = (0.0, "", "")
    for name, x, y in std:
        distance, group = min((abs(x - cx) + abs(y - cy), g) for g, cx, cy in centres)
        if distance > worst[0]:
            worst = (distance, name, group)
    distance = worst[0] / units
    print(f"{args.level}: {len(groups)} groups, {spares} spare cells, {share:.2f}% of "
          f"{len(std) + spares} standard cells" + (f", {len(used)} of them taken by the change" if used else ""))
    verdict = "PASS" if distance <= limit else "FAIL"
    print(f"{verdict} {args.level}: furthest cell {worst[1]} lies {distance:.1f} um from group {worst[2]} "
          f"(limit {limit:.1f} um)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
