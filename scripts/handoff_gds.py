"""Hand-off GDS of one level: one top cell of the level's name, the size of its LEF, partitions merged in."""

import re
import sys

import klayout.db as db

# Die outline layer of the kit's GDS
BOUNDARY = (235, 0)


def lef_size(path, macro):
    text = open(path).read()
    found = re.search(r"^MACRO\s+" + re.escape(macro) + r"\b.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S)
    if not found:
        raise SystemExit(f"FAIL gds: {path} has no SIZE for macro {macro}")
    return float(found.group(1)), float(found.group(2))


def outline(layout, cell):
    layer = layout.find_layer(*BOUNDARY)
    if layer is None:
        return None
    return cell.dbbox_per_layer(layer)


def main():
    gds, lef, name = sys.argv[1:4]
    partitions = sys.argv[4:]
    faults = []

    layout = db.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [name]:
        faults.append(f"top cells are {tops}, not [{name!r}]")
    top = layout.cell(name)

    width, height = lef_size(lef, name)
    tolerance = layout.dbu
    if top is not None:
        box = outline(layout, top)
        if box is None or box.empty():
            faults.append(f"{name} has no outline on {BOUNDARY[0]}/{BOUNDARY[1]}")
        elif abs(box.left) > tolerance or abs(box.bottom) > tolerance or \
                abs(box.width() - width) > tolerance or abs(box.height() - height) > tolerance:
            faults.append(f"outline {box} differs from the LEF's {width} by {height} um")

    # Each partition in the top is the partition's own final layout
    for path in partitions:
        own = db.Layout()
        own.read(path)
        own_top = own.top_cells()[0]
        merged = layout.cell(own_top.name)
        if merged is None:
            faults.append(f"partition {own_top.name} is not in the GDS")
            continue
        if merged.is_empty() or merged.child_instances() != own_top.child_instances() or \
                merged.bbox() != own_top.bbox():
            faults.append(f"partition {own_top.name} holds {merged.child_instances()} instances in {merged.dbbox()}, "
                          f"its own GDS {own_top.child_instances()} in {own_top.dbbox()}")
        else:
            print(f"partition {own_top.name}: {merged.child_instances()} instances, {merged.dbbox()}")

    summary = f"{gds}: top cell {tops}, {width} by {height} um, {layout.cells()} cells"
    if faults:
        for fault in faults:
            print(f"FAIL gds {name}: {fault}")
        print(f"FAIL gds {name}: {summary}")
        sys.exit(1)
    print(f"PASS gds {name}: {summary}")


if __name__ == "__main__":
    main()
