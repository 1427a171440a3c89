#!/usr/bin/env python3
"""Supply electromigration check"""

import collections
import csv
import os
import re
import sys

BIN = 10.0
NETS = ("VDD", "VSS")


def read_limits(path):
    """{layer: (kind, mA per um of width or per cut)} from the technology LEF."""
    limits, layer, kind = {}, None, None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) > 1:
                layer, kind = words[1], None
            elif words[0] == "TYPE" and layer:
                kind = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
            elif words[:2] == ["DCCURRENTDENSITY", "AVERAGE"] and layer:
                limits[layer] = (kind, float(words[2].rstrip(";")))
    if not limits:
        raise SystemExit(f"em: FAIL no DCCURRENTDENSITY in {path}")
    return limits


def read_supplies(path):
    """Supply wires {net: {layer: [(x0, y0, x1, y1, width)]}} and vias {net: [(x, y, via)]} in um, and
    the vias' {name: (metal layers, cut layer, cuts)}."""
    wires = {net: collections.defaultdict(list) for net in NETS}
    placed = {net: [] for net in NETS}
    vias, units = {}, 1000.0
    section, net, text = None, None, []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("VIAS "):
                section = "vias"
            elif line.startswith("SPECIALNETS "):
                section = "special"
            elif line.startswith("END "):
                section = None
            elif section == "vias" and line.strip().startswith("- "):
                name = line.split()[1]
                layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
                grid = re.search(r"\+ ROWCOL (\d+) (\d+)", line)
                cuts = int(grid.group(1)) * int(grid.group(2)) if grid else 1
                if layers:
                    vias[name] = (frozenset((layers.group(1), layers.group(3))), layers.group(2), cuts)
            elif section == "special":
                text.append(line)
    for statement in "".join(text).split(";"):
        head = re.match(r"\s*- (\S+)", statement)
        if not head or head.group(1) not in NETS:
            continue
        net = head.group(1)
        for piece in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            layer = re.match(r"\s*(\S+)\s+(\d+)", piece)
            if not layer:
                continue
            width = int(layer.group(2)) / units
            points, last = [], None
            for match in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)\s*(\w+)?", piece):
                x = last[0] if match.group(1) == "*" else float(match.group(1)) / units
                y = last[1] if match.group(2) == "*" else float(match.group(2)) / units
                last = (x, y)
                points.append(last)
                if match.group(3) and match.group(3) in vias:
                    placed[net].append((x, y, match.group(3)))
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                if width > 0:
                    wires[net][layer.group(1)].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), width))
    return wires, placed, vias


def index(boxes):
    """Boxes by the bins of BIN um that they cover."""
    bins = collections.defaultdict(list)
    for box in boxes:
        half = box[4] / 2
        for column in range(int((box[0] - half) // BIN), int((box[2] + half) // BIN) + 1):
            for row in range(int((box[1] - half) // BIN), int((box[3] + half) // BIN) + 1):
                bins[column, row].append(box)
    return bins


def width_at(bins, x0, y0, x1, y1):
    """Width of the wire that carries a segment, the narrowest if several do; None if none does."""
    found = []
    middle = ((x0 + x1) / 2, (y0 + y1) / 2)
    for box in bins.get((int(middle[0] // BIN), int(middle[1] // BIN)), ()):
        half = box[4] / 2 + 0.001
        if all(box[0] - half <= x <= box[2] + half and box[1] - half <= y <= box[3] + half for x, y in ((x0, y0), (x1, y1))):
            found.append(box[4])
    return min(found) if found else None


def check_net(level, net, csv_path, limits, wires, placed, vias):
    """Failures of one net."""
    if not os.path.isfile(csv_path):
        print(f"em: FAIL {level} {net}: no currents at {csv_path} (run the whole sign-off first)")
        return 1
    bins = {layer: index(boxes) for layer, boxes in wires[net].items()}
    cuts = collections.defaultdict(lambda: collections.Counter())
    for x, y, name in placed[net]:
        metals, layer, count = vias[name]
        cuts[metals, round(x, 2), round(y, 2)][layer] += count

    # Judge each segment of the supply wires and each via
    # Segments in a cell's or a block's own pins belong to those layouts and are only counted. Where
    # most segments find no wire, the DEF is not the one that sign-off solved, and the check fails.
    worst = {}
    stubs = collections.Counter()
    rows = 0
    with open(csv_path) as handle:
        for row in csv.DictReader(handle):
            rows += 1
            layer0, layer1 = row["Node0 Layer"], row["Node1 Layer"]
            x0, y0 = float(row["Node0 X location"]), float(row["Node0 Y location"])
            x1, y1 = float(row["Node1 X location"]), float(row["Node1 Y location"])
            milliamps = abs(float(row["Current"])) * 1e3
            if layer0 == layer1:
                width = width_at(bins.get(layer0, {}), x0, y0, x1, y1)
                if width is None:
                    stubs[layer0] += 1
                    continue
                layer, capacity = layer0, limits[layer0][1] * width
            else:
                metals = frozenset((layer0, layer1))
                found = cuts.get((metals, round(x0, 2), round(y0, 2))) or cuts.get((metals, round(x1, 2), round(y1, 2)))
                if not found:
                    stubs[f"{layer0}-{layer1}"] += 1
                    continue
                layer, count = found.most_common(1)[0]
                capacity = limits[layer][1] * count
            ratio = milliamps / capacity
            if layer not in worst or ratio > worst[layer][0]:
                worst[layer] = (ratio, milliamps, capacity, (x0, y0))
    if rows == 0 or not worst:
        print(f"em: FAIL {level} {net}: {csv_path} holds no segment of the DEF's supply wires")
        return 1
    failures = 0
    for layer in sorted(worst, key=lambda name: list(limits).index(name) if name in limits else 99):
        ratio, milliamps, capacity, (x, y) = worst[layer]
        kind, limit = limits[layer]
        unit = "mA/um" if kind == "ROUTING" else "mA a cut"
        text = (f"{level} {net} {layer}: worst {milliamps:.3f} mA against {capacity:.3f} mA "
                f"({100 * ratio:.1f}% of {limit:g} {unit}) at {x:.2f} {y:.2f}")
        print(f"em: {'ok  ' if ratio <= 1 else 'FAIL'} {text}")
        failures += ratio > 1
    if stubs:
        share = sum(stubs.values()) / rows
        text = (f"{level} {net}: {sum(stubs.values())} of {rows} segments lie in cells and blocks, not judged "
                f"({', '.join(f'{name} {count}' for name, count in stubs.most_common(4))})")
        print(f"em: {'--  ' if share <= 0.5 else 'FAIL'} {text}")
        failures += share > 0.5
    return failures


def main():
    if len(sys.argv) < 5 or (len(sys.argv) - 2) % 3:
        raise SystemExit("usage: check_em.py TECH_LEF LEVEL DEF SIGNOFF_OUT [LEVEL DEF SIGNOFF_OUT ...]")
    limits = read_limits(sys.argv[1])
    failures = 0
    for level, def_path, out in zip(sys.argv[2::3], sys.argv[3::3], sys.argv[4::3]):
        if not os.path.isfile(def_path):
            print(f"em: FAIL {level}: no DEF at {def_path}")
            failures += 1
            continue
        print(f"em: {level}, {def_path}, currents from {out}/ir")
        wires, placed, vias = read_supplies(def_path)
        for net in NETS:
            failures += check_net(level, net, os.path.join(out, "ir", f"{net}.current.csv"), limits, wires, placed, vias)
    if failures:
        raise SystemExit(f"em: {failures} failures")
    print("em: passed")


if __name__ == "__main__":
    main()
