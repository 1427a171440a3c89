#!/usr/bin/env python3
"""Combine a level's merged and drawn abstracts into the abstract that the level above reads.

    abstract_lef.py MERGED DRAWN OUT [--reach UM]

MERGED is the abstract written with a bloat factor of 1, DRAWN the one written with a bloat factor
of 0, both from the same routed database. OUT keeps MERGED's text, with these changes:

- Near the signal pins, the obstructions are the drawn shapes. Within REACH of every signal pin's
  shape, on Metal1 to Metal5, the merged obstructions are cut away and the drawn shapes, cut to
  the same windows, take their place. A merged shape spans wires, gaps and other nets' vias; joined
  to a pin, it let the level above land a via where the level has no metal. Away from the pins the
  merged shapes stay, since the drawn shapes of the whole level are too many for the sign-off
  routing check of the level above.
- Drawn shapes on a pin's layer that touch the pin, one after another inside the windows, join the
  pin's shapes. As obstructions right against the pin they would break the spacing rule of the
  wire that the level above brings to the pin.
- TopMetal1 obstructions that repeat a supply pin's strap are dropped, so the level above can run
  its own straps over the level's straps.
- Obstructions of 0.39 um width or more on Metal2 to Metal5 grow by 0.03 um on every side: the
  router keeps only the minimum spacing of 0.21 um from an obstruction, where the kit asks 0.24 um
  beside a wire that wide over a run of 1 um.

The script fails where a drawn shape touches two pins, where a file has no macro, pins or
obstructions, or where a rectangle line cannot be read.
"""

import argparse
import collections
import re
import sys

RECT = re.compile(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")
WINDOW_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
WIDE_LAYERS = {"Metal2", "Metal3", "Metal4", "Metal5"}
WIDE_WIDTH = 0.39
WIDE_EXTRA = 0.03
STRAP_LAYER = "TopMetal1"
GRID = 20.0


def fail(message):
    print(f"abstract_lef: {message}", file=sys.stderr)
    sys.exit(1)


def parse(lines, name):
    """Sections of an abstract: pins with use and shapes, obstruction shapes with line numbers."""
    pins = {}
    obstructions = []
    section = None
    pin = None
    layer = None
    for number, line in enumerate(lines):
        match = re.match(r"^\s*PIN\s+(\S+)", line)
        if match:
            section, pin = "pin", match.group(1)
            pins[pin] = {"use": None, "shapes": []}
            continue
        if re.match(r"^\s*OBS\b", line):
            section = "obs"
            continue
        if section == "pin" and re.match(rf"^\s*END\s+{re.escape(pin)}\s*$", line):
            section = None
            continue
        if section == "obs" and re.match(r"^\s*END\s*$", line):
            section = None
            continue
        match = re.match(r"^\s*LAYER\s+(\S+)", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"^\s*USE\s+(\S+)\s*;", line)
        if match and section == "pin":
            pins[pin]["use"] = match.group(1)
            continue
        if re.match(r"^\s*RECT\b", line):
            match = RECT.match(line)
            if not match:
                fail(f"{name}: line {number + 1} cannot be read: {line.strip()}")
            box = tuple(float(value) for value in match.groups())
            if section == "pin":
                pins[pin]["shapes"].append((layer, box))
            elif section == "obs":
                obstructions.append((number, layer, box))
            else:
                fail(f"{name}: line {number + 1} is a rectangle outside a pin or obstruction")
    if not pins:
        fail(f"{name}: no pins")
    if not obstructions:
        fail(f"{name}: no obstructions")
    return pins, obstructions


def overlaps(a, b):
    """True where two boxes share area."""
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def touches(a, b):
    """True where two boxes share area, an edge or a corner."""
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def subtract(box, cut):
    """The parts of box outside cut, as boxes."""
    if not overlaps(box, cut):
        return [box]
    x0, y0, x1, y1 = box
    parts = []
    if x0 < cut[0]:
        parts.append((x0, y0, cut[0], y1))
    if cut[2] < x1:
        parts.append((cut[2], y0, x1, y1))
    middle_x0, middle_x1 = max(x0, cut[0]), min(x1, cut[2])
    if y0 < cut[1]:
        parts.append((middle_x0, y0, middle_x1, cut[1]))
    if cut[3] < y1:
        parts.append((middle_x0, cut[3], middle_x1, y1))
    return parts


def clip(box, window):
    return (max(box[0], window[0]), max(box[1], window[1]), min(box[2], window[2]), min(box[3], window[3]))


def grow(box, extra):
    return (box[0] - extra, box[1] - extra, box[2] + extra, box[3] + extra)


def wide(layer, box):
    return layer in WIDE_LAYERS and min(box[2] - box[0], box[3] - box[1]) >= WIDE_WIDTH - 1e-9


class Index:
    """Boxes on a coarse grid, for the lookup of boxes near another."""

    def __init__(self):
        self.cells = collections.defaultdict(list)
        self.items = []

    def add(self, box, value):
        number = len(self.items)
        self.items.append((box, value))
        for gx in range(int(box[0] // GRID), int(box[2] // GRID) + 1):
            for gy in range(int(box[1] // GRID), int(box[3] // GRID) + 1):
                self.cells[gx, gy].append(number)

    def near(self, box):
        found = set()
        for gx in range(int(box[0] // GRID), int(box[2] // GRID) + 1):
            for gy in range(int(box[1] // GRID), int(box[3] // GRID) + 1):
                found.update(self.cells.get((gx, gy), ()))
        return [self.items[number] for number in sorted(found)]


def rect_line(box):
    return "      RECT %.3f %.3f %.3f %.3f ;" % box


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("merged")
    parser.add_argument("drawn")
    parser.add_argument("out")
    parser.add_argument("--reach", type=float, default=10.0, help="window around each signal pin's shape, um")
    args = parser.parse_args()

    with open(args.merged) as handle:
        lines = handle.read().split("\n")
    with open(args.drawn) as handle:
        drawn_lines = handle.read().split("\n")
    if not any(re.match(r"^\s*MACRO\s", line) for line in lines):
        fail(f"{args.merged}: no macro")
    pins, obstructions = parse(lines, args.merged)
    drawn_pins, drawn_obstructions = parse(drawn_lines, args.drawn)
    if set(pins) != set(drawn_pins):
        fail("the two abstracts have different pins")

    # Windows around the signal pins, and the straps of the supply pins
    windows = Index()
    pin_shapes = collections.defaultdict(list)
    straps = set()
    for pin, record in pins.items():
        if record["use"] in ("POWER", "GROUND"):
            straps.update(box for layer, box in record["shapes"] if layer == STRAP_LAYER)
            continue
        for layer, box in record["shapes"]:
            windows.add(grow(box, args.reach), pin)
            pin_shapes[layer].append((pin, box))
    if not windows.items:
        fail("no signal pins")

    # Merged obstructions: straps dropped, wide ones grown, windows cut away
    replaced = {}
    dropped = grown = cut = 0
    for number, layer, box in obstructions:
        if layer == STRAP_LAYER and box in straps:
            replaced[number] = []
            dropped += 1
            continue
        if wide(layer, box):
            box = grow(box, WIDE_EXTRA)
            grown += 1
        parts = [box]
        if layer in WINDOW_LAYERS:
            for window, _ in windows.near(box):
                if overlaps(box, window):
                    parts = [piece for part in parts for piece in subtract(part, window)]
            if parts != [box]:
                cut += 1
        replaced[number] = [rect_line(part) for part in parts]

    # Drawn obstructions inside the windows
    pieces = {}
    for _, layer, box in drawn_obstructions:
        if layer not in WINDOW_LAYERS:
            continue
        for window, _ in windows.near(box):
            if overlaps(box, window):
                pieces.setdefault((layer, clip(box, window)), wide(layer, box))

    # Join drawn shapes to the pins they touch, one after another
    owner = {}
    frontier = collections.defaultdict(list)
    for layer, shapes in pin_shapes.items():
        frontier[layer] = list(shapes)
    by_layer = collections.defaultdict(Index)
    for layer, box in pieces:
        by_layer[layer].add(box, (layer, box))
    while any(frontier.values()):
        next_frontier = collections.defaultdict(list)
        for layer, shapes in frontier.items():
            if layer not in by_layer:
                continue
            for pin, shape in shapes:
                for box, key in by_layer[layer].near(grow(shape, 0.001)):
                    if not touches(box, shape):
                        continue
                    if key in owner:
                        if owner[key] != pin:
                            fail(f"a drawn {layer} shape at {box} touches pins {owner[key]} and {pin}")
                        continue
                    owner[key] = pin
                    next_frontier[layer].append((pin, box))
        frontier = next_frontier

    joined = collections.defaultdict(list)
    obstruction_lines = collections.defaultdict(list)
    for (layer, box), is_wide in sorted(pieces.items()):
        if (layer, box) in owner:
            joined[owner[layer, box], layer].append(rect_line(box))
        else:
            obstruction_lines[layer].append(rect_line(grow(box, WIDE_EXTRA) if is_wide else box))

    # Write the merged abstract with those changes
    out = []
    section = None
    pin = None
    layer = None
    obs_layers_done = set()
    for number, line in enumerate(lines):
        match = re.match(r"^\s*PIN\s+(\S+)", line)
        if match:
            section, pin = "pin", match.group(1)
        elif re.match(r"^\s*OBS\b", line):
            section = "obs"
        elif section == "obs" and re.match(r"^\s*END\s*$", line):
            # Drawn shapes on layers that the merged obstructions do not list
            for extra_layer in sorted(set(obstruction_lines) - obs_layers_done):
                out.append(f"    LAYER {extra_layer} ;")
                out.extend(obstruction_lines[extra_layer])
            obs_layers_done.update(obstruction_lines)
            section = None
        if number in replaced:
            out.extend(replaced[number])
            continue
        out.append(line)
        match = re.match(r"^\s*LAYER\s+(\S+)", line)
        if match:
            layer = match.group(1)
            if section == "pin" and (pin, layer) in joined:
                out.extend(joined.pop((pin, layer)))
            elif section == "obs" and layer in obstruction_lines and layer not in obs_layers_done:
                out.extend(obstruction_lines[layer])
                obs_layers_done.add(layer)
    if joined:
        fail(f"joined shapes without their pin's layer: {sorted(joined)[:5]}")
    if set(obstruction_lines) - obs_layers_done:
        fail("drawn obstructions were not written")

    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    count = sum(1 for line in out if RECT.match(line))
    print(
        f"abstract: {dropped} supply strap obstructions dropped, {grown} wide obstructions grown, "
        f"{cut} merged obstructions cut at {len(windows.items)} pin windows of {args.reach} um, "
        f"{len(pieces)} drawn shapes in the windows, {len(owner)} joined to pins, {count} rectangles"
    )


if __name__ == "__main__":
    main()
