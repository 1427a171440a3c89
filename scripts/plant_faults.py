#!/usr/bin/env python3
"""Faults for the own checks"""

import csv
import os
import sys

import klayout.db as db


def topmetal2(folder):
    """Two TopMetal2 lines 4 um apart over 60 um, one of them 6 um wide."""
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("topmetal2_fault")
    layer = layout.layer(134, 0)
    cell.shapes(layer).insert(db.Box(0, 0, 6000, 60000))
    cell.shapes(layer).insert(db.Box(10000, 0, 12000, 60000))
    path = os.path.join(folder, "topmetal2.gds")
    layout.write(path)
    print(f"faults: {path} holds TopMetal2 lines that break TM2.bR")


def tight_slew(folder, sdc):
    """The functional SDC with a clock-path slew limit that the trees cannot meet."""
    path = os.path.join(folder, "tight_slew.sdc")
    with open(sdc) as source, open(path, "w") as target:
        target.write(source.read())
        target.write("\n# Planted fault\nset_max_transition 0.02 -clock_path [all_clocks]\n")
    print(f"faults: {path} limits clock-path slew to 20 ps")


def heavy_currents(folder, signoff_out):
    """Sign-off's supply currents, a hundred times larger."""
    target_folder = os.path.join(folder, "em", "ir")
    os.makedirs(target_folder, exist_ok=True)
    for net in ("VDD", "VSS"):
        source = os.path.join(signoff_out, "ir", f"{net}.current.csv")
        if not os.path.isfile(source):
            raise SystemExit(f"faults: no currents at {source}; run the whole sign-off first")
        with open(source) as handle:
            rows = list(csv.DictReader(handle))
        with open(os.path.join(target_folder, f"{net}.current.csv"), "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=list(rows[0].keys()))
            writer.writeheader()
            for row in rows:
                row["Current"] = f"{float(row['Current']) * 100:.6e}"
                writer.writerow(row)
    print(f"faults: {target_folder} holds the currents of {signoff_out} times 100")


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: plant_faults.py FOLDER SDC SIGNOFF_OUT")
    folder, sdc, signoff_out = sys.argv[1:]
    os.makedirs(folder, exist_ok=True)
    topmetal2(folder)
    tight_slew(folder, sdc)
    heavy_currents(folder, signoff_out)


if __name__ == "__main__":
    main()
