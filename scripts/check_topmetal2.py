#!/usr/bin/env python3
"""TopMetal2 check"""

import json
import os
import sys

import klayout.db as db

TOP_METAL2 = 134
TOP_VIA2 = 133
INDUCTOR = (27, 0)


def kit_rules():
    path = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json")
    with open(path) as handle:
        rules = json.load(handle)
    found = {}

    def search(node):
        if isinstance(node, dict):
            for key, value in node.items():
                if key in ("TM2_bR", "TM2_bR_w", "TM2_bR_cr") and isinstance(value, (int, float)):
                    found[key] = float(value)
                search(value)

    search(rules)
    missing = {"TM2_bR", "TM2_bR_w", "TM2_bR_cr"} - found.keys()
    if missing:
        raise SystemExit(f"topmetal2: the kit's rule file has no {', '.join(sorted(missing))}")
    return found


def layer_region(layout, cell, number, datatype=None):
    region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number and (datatype is None or info.datatype == datatype):
            region.insert(cell.begin_shapes_rec(index))
    return region


def main():
    if len(sys.argv) < 3 or len(sys.argv) % 2 == 0:
        raise SystemExit("usage: check_topmetal2.py LEVEL GDS [LEVEL GDS ...]")
    rules = kit_rules()
    failures = 0
    for level, path in zip(sys.argv[1::2], sys.argv[2::2]):
        if not os.path.isfile(path):
            print(f"topmetal2: FAIL {level}: no GDS at {path}")
            failures += 1
            continue

        # Read the layout flat, every datatype of the two layers
        layout = db.Layout()
        layout.read(path)
        cell = layout.top_cell()
        metal = layer_region(layout, cell, TOP_METAL2)
        vias = layer_region(layout, cell, TOP_VIA2)
        print(f"topmetal2: {level}, {path}, top cell {cell.name}")

        # TopMetal2 belongs to the chip
        used = metal.count() + vias.count()
        text = f"{level}: {metal.count()} TopMetal2 and {vias.count()} TopVia2 shapes"
        print(f"topmetal2: {'ok  ' if used == 0 else 'FAIL'} {text}")
        failures += used > 0

        # Measure TM2.bR as the kit's deck states it
        # Lines wider than the rule's width keep their full outline after an undersize and oversize
        # by half that width, and the spacing is taken only where they run parallel over the
        # rule's length.
        dbu = layout.dbu
        drawn = layer_region(layout, cell, TOP_METAL2, 0) - layer_region(layout, cell, *INDUCTOR)
        half = round(rules["TM2_bR_w"] / 2 / dbu)
        wide = drawn.sized(-half).sized(half)
        markers = drawn.separation_check(wide, round(rules["TM2_bR"] / dbu), False, db.Metrics.Euclidian,
                                         None, round((rules["TM2_bR_cr"] + 0.001) / dbu), None)
        text = (f"{level}: TM2.bR ({rules['TM2_bR']:g} um beside lines over {rules['TM2_bR_w']:g} um wide"
                f" that run {rules['TM2_bR_cr']:g} um side by side) {markers.count()} markers")
        print(f"topmetal2: {'ok  ' if markers.count() == 0 else 'FAIL'} {text}")
        for pair in list(markers.each())[:5]:
            box = pair.bbox()
            print(f"topmetal2:      at {box.left * dbu:.2f} {box.bottom * dbu:.2f} {box.right * dbu:.2f} {box.top * dbu:.2f} um")
        failures += markers.count() > 0

    if failures:
        raise SystemExit(f"topmetal2: {failures} failures")
    print("topmetal2: passed")


if __name__ == "__main__":
    main()
