#!/usr/bin/env python3
"""Faults for the own checks"""

import csv
import os
import re
import shutil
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


def stuck_scan_enable(folder, netlist):
    """The lane's routed netlist with the scan enable of its first scan flip-flop tied low."""
    with open(netlist) as handle:
        text = handle.read()
    text, count = re.subn(r"\.SCE\([^()]*\)", ".SCE(1'b0)", text, count=1)
    if count != 1:
        raise SystemExit(f"faults: no scan enable pin in {netlist}")
    path = os.path.join(folder, "lane_scan.v")
    with open(path, "w") as handle:
        handle.write(text)
    print(f"faults: {path} has one scan flip-flop that never shifts")


def check_settings(folder):
    """Settings that each layout check must fail on."""
    faults = {
        "cells.tcl": "set hold_cell_pattern *\n",
        "clock.tcl": "set clock_spread_limit 0.001\n",
        "floorplan.tcl": "set utilization_key no_such_key\nset utilization_limit 0.10\n",
        "scan_order.tcl": "set scan_clock_order {early normal late}\n",
    }
    for name, text in faults.items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write("# Planted fault\n" + text)
    print(f"faults: {folder} holds settings that count every cell as a hold cell, allow 1 ps of "
          "clock spread and 10% utilization, and "
          "expect early-clocked scan flops at the start of each chain")


def unknown_register(folder, reset_out):
    """The reset check's dump with the first register that has a reset unknown after reset."""
    registers = open(os.path.join(reset_out, "reset_registers.txt")).read().split()
    target = os.path.join(folder, "reset")
    os.makedirs(target, exist_ok=True)
    shutil.copy(os.path.join(reset_out, "reset_registers.txt"), target)
    shutil.copy(os.path.join(reset_out, "simulation.log"), target)
    scopes = []
    codes = {}
    planted = None
    lines = open(os.path.join(reset_out, "reset_check.vcd"), errors="replace").read().split("\n")
    in_values = False
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if not in_values:
            if words[0] == "$scope":
                scopes.append(words[2])
            elif words[0] == "$upscope":
                scopes.pop()
            elif words[0] == "$var":
                name = ".".join(scopes[2:] + [words[4]])
                if name in registers and planted is None:
                    planted = (words[3], name)
            elif words[0] == "$dumpvars":
                in_values = True
            continue
        if words[0] == "$end":
            break
        code = words[1] if words[0][0] in "bB" else words[0][1:]
        if planted and code == planted[0]:
            lines[index] = ("bx " + code) if words[0][0] in "bB" else ("x" + code)
            break
    else:
        raise SystemExit("faults: no register with a reset in the reset check's first values")
    with open(os.path.join(target, "reset_check.vcd"), "w") as handle:
        handle.write("\n".join(lines))
    print(f"faults: {target} holds the reset check's dump with {planted[1]} unknown")


def main():
    if len(sys.argv) != 6:
        raise SystemExit("usage: plant_faults.py FOLDER SDC SIGNOFF_OUT LANE_NETLIST RESET_OUT")
    folder, sdc, signoff_out, netlist, reset_out = sys.argv[1:]
    os.makedirs(folder, exist_ok=True)
    topmetal2(folder)
    tight_slew(folder, sdc)
    heavy_currents(folder, signoff_out)
    stuck_scan_enable(folder, netlist)
    check_settings(folder)
    unknown_register(folder, reset_out)


if __name__ == "__main__":
    main()
