#!/usr/bin/env python3
"""Check that every hand-off view is there and that the SDCs stand alone."""

import argparse
import os
import re
import sys

LEVELS = {"lane": "lut_lane", "top": "lut_top"}
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
# A hand-off SDC must not load a file or call the sign-off's port budget helper.
FORBIDDEN = re.compile(r"\bsource\b|at_mean_arrival|mean_clock_arrival|reference_pin|/opt/signoff")
# Every port delay names its clock and gives its value as a number.
PORT_DELAY = re.compile(r"^\s*set_(input|output)_delay\b")
PLAIN_DELAY = re.compile(r"^\s*set_(input|output)_delay -clock \w+ -(max|min) -?\d+(\.\d+)? \S")


def expected(design):
    names = [f"{design}.gds", f"{design}.lef", f"{design}.v", f"{design}_pins.csv"]
    names += [f"{design}_{corner}.lib" for corner in CORNERS]
    names += [f"{design}_{corner}.spef" for corner in CORNERS]
    names += [f"{design}_{mode}.sdc" for mode in MODES]
    names += [f"{design}_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", help="folder with one subfolder per version")
    parser.add_argument("--versions", nargs="+", default=["frozen", "eco"])
    args = parser.parse_args()

    faults = []
    checked = 0
    for version in args.versions:
        for level, design in LEVELS.items():
            folder = os.path.join(args.views, version, level)
            for name in expected(design):
                path = os.path.join(folder, name)
                checked += 1
                if not os.path.isfile(path):
                    faults.append(f"{path}: missing")
                    continue
                if os.path.getsize(path) == 0:
                    faults.append(f"{path}: empty")
                    continue
                if not name.endswith(".sdc"):
                    continue
                with open(path) as handle:
                    for number, line in enumerate(handle, 1):
                        code = line.split("#", 1)[0]
                        if FORBIDDEN.search(code):
                            faults.append(f"{path}:{number}: {line.strip()}")
                        elif PORT_DELAY.match(code) and not PLAIN_DELAY.match(code):
                            faults.append(f"{path}:{number}: delay not a plain number: {line.strip()}")
            print(f"views: {version} {level} checked")

    for fault in faults:
        print(f"views: {fault[:200]}")
    if faults:
        sys.exit(f"views: {len(faults)} faults in {checked} views")
    print(f"views: {checked} views present, every SDC stands alone")


if __name__ == "__main__":
    main()
