#!/usr/bin/env python3
"""Layer by layer XOR of two GDS files of one level, for a metal-only revision."""

import argparse
import collections
import hashlib
import os
import re
import signal
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PLATFORM_DIR = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
TILE_UM = 50.0
TEXT_KEY = 1


def fail(message):
    print(f"FAIL gds layers: {message}", flush=True)
    sys.exit(1)


# Layer names of the kit, read at run time
def kit_layer_names():
    names = {}
    layer_file = os.path.join(PLATFORM_DIR, "KLayout", "asap7.lyp")
    technology_file = os.path.join(PLATFORM_DIR, "KLayout", "asap7.lyt")
    for path in (layer_file, technology_file):
        if not os.path.isfile(path):
            fail(f"no layer names: {path} is missing")
    try:
        for entry in ElementTree.parse(layer_file).getroot().iter("properties"):
            source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
            name = re.sub(r"^\d+\s*/\s*\d+\s*", "", " ".join((entry.findtext("name") or "").split()))
            if source and name:
                names[(int(source.group(1)), int(source.group(2)))] = name
        mapping = ElementTree.parse(technology_file).getroot().findtext("reader-options/lefdef/layer-map") or ""
    except ElementTree.ParseError as error:
        fail(f"cannot read the kit's layer files: {error}")

    # The LEF/DEF map of the technology names the die area, which the layer list leaves blank
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", mapping):
        names.setdefault((int(layer), int(datatype)), name)
    if not names:
        fail(f"no layer names found in {layer_file}")
    return names


# Place in the stack: 0 below V0, then V0, M1, V1, M2 and so on upward
def stack_level(name):
    if name is None:
        return None
    word = name.split()[0]
    found = re.fullmatch(r"([MV])(\d+)", word)
    if not found:
        return 0
    number = int(found.group(2))
    return 2 * number + (1 if found.group(1) == "V" else 0)


# A bound metal Mn freezes every layer under it except V(n-1): a route on Mn
# reaches the pins below through that via. V0 lies inside the cells, so M1
# as a bound freezes it too.
def frozen(level, bound):
    if level is None:
        return None
    return level < 2 * bound and not (bound >= 2 and level == 2 * bound - 1)


def read_gds(path, top_name):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {str(error).strip()}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            fail(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{path} has {len(tops)} top cells ({', '.join(cell.name for cell in tops[:5])}), give --top")
        top = tops[0]
    return layout, top


# Flat shape count per layer, from each cell's own shapes times its placements under the top
def flat_counts(layout, top):
    weight = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = weight.get(index, 0)
        if count == 0:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            weight[child] = weight.get(child, 0) + count * instance.size()
    counts = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        counts[(info.layer, info.datatype)] = sum(count * layout.cell(index).shapes(layer).size()
                                                  for index, count in weight.items())
    return counts


def holds_texts(layout, top, key):
    layer = layout.find_layer(*key)
    if layer is None:
        return False
    for index in [top.cell_index()] + list(top.called_cells()):
        for _ in layout.cell(index).shapes(layer).each(db.Shapes.STexts):
            return True
    return False


# Content digest of every cell, bottom up, from its own shapes and its placements
def cell_digests(layout):
    keys = {index: key_of(layout, index) for index in layout.layer_indexes()}
    digests = {}
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        content = hashlib.sha256()
        for layer in sorted(layout.layer_indexes(), key=keys.get):
            shapes = sorted(shape.to_s() for shape in cell.shapes(layer).each())
            if shapes:
                content.update(repr((keys[layer], shapes)).encode())
        placements = sorted(instance_key(instance) + (digests[instance.cell_index],) for instance in cell.each_inst())
        content.update(repr(placements).encode())
        digests[index] = content.digest()
    return digests


def key_of(layout, layer):
    info = layout.get_info(layer)
    return info.layer, info.datatype


def instance_key(instance):
    array = (str(instance.a), str(instance.b), instance.na, instance.nb) if instance.is_regular_array() else ()
    return (str(instance.cplx_trans),) + array


# Walks both hierarchies together and keeps the boxes, per layer and in top
# coordinates, of whatever is not the same placement of the same content.
# Outside these boxes both files hold the same shapes, so the XOR needs only
# the area inside them.
class Changes:
    def __init__(self, base, new):
        self.sides = (base, new)
        self.digests = [cell_digests(layout) for layout, _ in self.sides]
        self.boxes = {}

    def add(self, key, box, trans):
        if not box.empty():
            self.boxes.setdefault(key, []).append((trans * box).enlarged(1, 1))

    def own_shapes(self, cells, trans):
        for side, ((layout, _), cell) in enumerate(zip(self.sides, cells)):
            other_layout, other_cell = self.sides[1 - side][0], cells[1 - side]
            for layer in layout.layer_indexes():
                key = key_of(layout, layer)
                other_layer = other_layout.find_layer(*key)
                other = collections.Counter()
                if other_layer is not None:
                    other.update(shape.to_s() for shape in other_cell.shapes(other_layer).each())
                for shape in cell.shapes(layer).each():
                    text = shape.to_s()
                    if other[text] > 0:
                        other[text] -= 1
                    else:
                        self.add(key, shape.bbox(), trans)

    def placement(self, side, instance, trans):
        layout = self.sides[side][0]
        for layer in layout.layer_indexes():
            self.add(key_of(layout, layer), instance.bbox(layer), trans)

    def walk(self, cells, trans):
        self.own_shapes(cells, trans)
        groups = [collections.defaultdict(list), collections.defaultdict(list)]
        for side, cell in enumerate(cells):
            for instance in cell.each_inst():
                groups[side][instance_key(instance)].append(instance)

        # Same placement: equal content is shared, other content is walked into
        for key in set(groups[0]) | set(groups[1]):
            pending = [[], []]
            by_digest = collections.defaultdict(list)
            for instance in groups[1].get(key, []):
                by_digest[self.digests[1][instance.cell_index]].append(instance)
            for instance in groups[0].get(key, []):
                same = by_digest.get(self.digests[0][instance.cell_index])
                if same:
                    same.pop()
                else:
                    pending[0].append(instance)
            pending[1] = [instance for instances in by_digest.values() for instance in instances]
            for first, second in zip(pending[0], pending[1]):
                if instance_key(first)[1:] == ():
                    self.walk([first.cell, second.cell], trans * first.cplx_trans)
                else:
                    self.placement(0, first, trans)
                    self.placement(1, second, trans)
            for side in (0, 1):
                for instance in pending[side][len(pending[1 - side]):]:
                    self.placement(side, instance, trans)

    def regions(self):
        self.walk([top for _, top in self.sides], db.ICplxTrans())
        return {key: db.Region(boxes).merged() for key, boxes in self.boxes.items()}


def confined(layout, top, key, area):
    layer = layout.find_layer(*key)
    if layer is None:
        return db.RecursiveShapeIterator(layout, top, [])
    shapes = top.begin_shapes_rec(layer)
    shapes.region = area
    return shapes


# Texts as small boxes that carry their string, so that a moved or renamed label shows
def text_difference(base, new, key, area):
    regions = [db.Texts(confined(layout, top, key, area)).polygons(1, TEXT_KEY) for layout, top in (base, new)]
    same = db.PropertyConstraint.SamePropertiesConstraint
    return regions[0].not_(regions[1], same).count() + regions[1].not_(regions[0], same).count()


def compare(base, new, areas, threads):
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.tile_size(TILE_UM, TILE_UM)
    processor.dbu = base[0].dbu
    results = {}
    for number, (key, area) in enumerate(areas.items()):
        for side, (layout, top) in zip("ab", (base, new)):
            processor.input(f"{side}{number}", confined(layout, top, key, area))
        processor.input(f"m{number}", area)
        results[key] = db.Region()
        processor.output(f"x{number}", results[key])
        processor.queue(f"_output(x{number}, (a{number} ^ b{number}) & m{number})")
    if results:
        processor.execute("GDS layer XOR")

    # Tiles cut a difference that spans them, so it is merged before it is counted
    for key, region in results.items():
        merged = region.merged()
        results[key] = (merged.count(), merged.area() * base[0].dbu ** 2)
    return results


def layer_keys(layout):
    return {(info.layer, info.datatype) for info in (layout.get_info(index) for index in layout.layer_indexes())}


def rst_table(rows, header):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


# The comparison runs in a child process, so that a run past the time-out can
# be stopped and reported rather than left to the caller.
def supervise(timeout):
    sys.stdout.flush()
    child = os.fork()
    if child == 0:
        return

    def stop(number, frame):
        os.kill(child, signal.SIGKILL)
        os.waitpid(child, 0)
        fail(f"stopped by signal {number}")
    signal.signal(signal.SIGTERM, stop)
    signal.signal(signal.SIGINT, stop)

    deadline = time.time() + timeout
    while True:
        done, status = os.waitpid(child, os.WNOHANG)
        if done:
            code = os.waitstatus_to_exitcode(status)
            if code < 0:
                fail(f"the comparison ended on signal {-code}")
            sys.exit(code)
        if time.time() > deadline:
            os.kill(child, signal.SIGKILL)
            os.waitpid(child, 0)
            fail(f"no result within the time-out of {timeout} s")
        time.sleep(0.2)


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer by XOR of the flat top cell.")
    parser.add_argument("base")
    parser.add_argument("new")
    parser.add_argument("--top", help="top cell, by default the single top cell of each file")
    parser.add_argument("--must-equal-below", metavar="LAYER", help="routing metal (M1 to M9) under which nothing may differ")
    parser.add_argument("--expect-differ", metavar="LAYERS", help="comma-separated layers (M3 or 30/0) that alone may differ")
    parser.add_argument("--out", help="reStructuredText table of the layers")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds, 0 for none")
    options = parser.parse_args()

    bound = None
    if options.must_equal_below:
        found = re.fullmatch(r"M([1-9])", options.must_equal_below)
        if not found:
            fail(f"--must-equal-below takes a routing metal M1 to M9, not {options.must_equal_below}")
        bound = int(found.group(1))

    if options.timeout > 0:
        supervise(options.timeout)
    try:
        run(options, bound)
    except Exception as error:
        fail(f"{type(error).__name__}: {str(error).strip()}")


def run(options, bound):
    started = time.time()
    names = kit_layer_names()
    base = read_gds(options.base, options.top)
    new = read_gds(options.new, options.top)
    if base[0].dbu != new[0].dbu:
        fail(f"database units differ: {base[0].dbu} and {new[0].dbu} um")

    keys = sorted(layer_keys(base[0]) | layer_keys(new[0]))
    counts = [flat_counts(layout, top) for layout, top in (base, new)]
    if not any(counts[0].values()) and not any(counts[1].values()):
        fail(f"top cells {base[1].name} and {new[1].name} hold no shapes")

    # Expected layers by name (all its purposes) or by layer/datatype
    expected = None
    if options.expect_differ:
        expected = set()
        for item in filter(None, (part.strip() for part in options.expect_differ.split(","))):
            number = re.fullmatch(r"(\d+)/(\d+)", item)
            if number:
                expected.add((int(number.group(1)), int(number.group(2))))
                continue
            matches = {key for key, name in names.items() if name.split()[0] == item}
            if not matches:
                fail(f"--expect-differ names {item}, which is no layer of the kit")
            expected |= matches

    areas = Changes(base, new).regions()
    polygons = compare(base, new, areas, options.threads)
    rows = []
    differing = []
    for key in keys:
        base_count = counts[0].get(key, 0)
        new_count = counts[1].get(key, 0)
        xor_count, area = polygons.get(key, (0, 0.0))
        text_count = None
        if any(holds_texts(layout, top, key) for layout, top in (base, new)):
            text_count = text_difference(base, new, key, areas[key]) if key in areas else 0
        differs = xor_count > 0 or bool(text_count)
        name = names.get(key)
        if differs:
            differing.append(key)
        rows.append([f"{key[0]}/{key[1]}", name or "-", base_count, new_count, xor_count, f"{area:.3f}",
                     "-" if text_count is None else text_count, "differs" if differs else "same"])
    elapsed = time.time() - started

    header = ["layer", "name", "base", "new", "XOR", "XOR um2", "texts", "result"]
    for line in rst_table(rows, header):
        print(line)
    label = lambda key: f"{key[0]}/{key[1]} {names.get(key, 'unnamed')}"
    if differing:
        summary = f"{len(differing)} of {len(keys)} layers differ: " + ", ".join(label(key) for key in differing)
    else:
        summary = f"no layer of {len(keys)} differs"
    print(f"gds layers: {summary} ({elapsed:.0f} s, {options.threads} threads)")

    # Bounds
    faults = []
    if bound is not None:
        unplaced = [key for key in differing if frozen(stack_level(names.get(key)), bound) is None]
        if unplaced:
            faults.append(f"cannot place {', '.join(label(key) for key in unplaced)} in the stack against M{bound}")
        below = [key for key in differing if frozen(stack_level(names.get(key)), bound)]
        if below:
            faults.append(f"{len(below)} layers below M{bound} differ: " + ", ".join(label(key) for key in below))
    if expected is not None:
        outside = [key for key in differing if key not in expected]
        if outside:
            faults.append("layers outside --expect-differ differ: " + ", ".join(label(key) for key in outside))

    if options.out:
        document = [f"``{options.base}`` against ``{options.new}``, top cell {base[1].name}.", ""]
        document += rst_table(rows, header) + ["", summary[0].upper() + summary[1:] + "."]
        with open(options.out, "w") as output:
            output.write("\n".join(document) + "\n")

    for fault in faults:
        print(f"FAIL gds layers: {fault}")
    if faults:
        sys.exit(1)
    if bound is not None:
        print(f"PASS gds layers: no layer below M{bound} differs")
    if expected is not None:
        print("PASS gds layers: only expected layers differ")


if __name__ == "__main__":
    main()
