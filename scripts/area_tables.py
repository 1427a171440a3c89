#!/usr/bin/env python3
"""Lane area by unit and growth from synthesis to routing"""

import argparse
import re
import sys
from collections import defaultdict

FLOP = re.compile(r"^sg13g2_s?df")
FILL = re.compile(r"^sg13g2_(fill|decap)")
INSTANCE = re.compile(r"^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}

# Units of the lane, most specific first; a pattern takes the instance and all below it
UNITS = [
    ("White balance", "u_front_end/g_balance[*].u_balance"),
    ("Matrix rows", "u_front_end/g_matrix[*].u_row"),
    ("Log curves", "u_front_end/g_curve[*].u_curve"),
    ("Front-end sidebands", "u_front_end"),
    ("Index", "u_lookup/g_axis[*].u_index"),
    ("Bank addressing", "u_lookup/u_bank_address"),
    ("Table write", "u_lookup/u_table_write"),
    ("Steering", "u_lookup/u_corner_steer"),
    ("Interpolators (21)", "u_lookup/u_interpolate"),
    ("Dither", "u_lookup/u_dither"),
    ("Memory wrappers", "u_lookup/g_bank[*].u_sram"),
    ("Memory wrappers", "u_lookup/u_pair_sram"),
    ("Look-up registers and fractions", "u_lookup"),
    ("Write queue", "u_config/u_queue"),
    ("Configuration", "u_config"),
    ("Lane ports and gates", ""),
]


def fail(text):
    print(f"area: FAIL {text}", file=sys.stderr)
    sys.exit(1)


def clean(name):
    return name.replace("\\", "").strip()


def read_lef(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    if not sizes:
        fail(f"no cell sizes in {' '.join(paths)}")
    return sizes


def read_verilog(path):
    """Instances of each module, as (master, name) pairs, and the modules in order"""
    modules = {}
    current = None
    with open(path) as file:
        for line in file:
            if line.startswith("module "):
                current = re.match(r"module\s+(\S+?)\s*\(", line)
                if not current:
                    fail(f"unparsed module line in {path}: {line.strip()}")
                current = current.group(1)
                modules[current] = []
                continue
            if line.startswith("endmodule"):
                current = None
                continue
            match = INSTANCE.match(line)
            if current and match and match.group(1) not in KEYWORDS:
                modules[current].append((match.group(1), clean(match.group(2))))
    if not modules:
        fail(f"no modules in {path}")
    return modules


def flatten(modules, top, sizes):
    """Leaf cells of the top as (path of the parent instance, name, master)"""
    if top not in modules:
        fail(f"no module {top}")
    cells = []
    stack = [(top, "")]
    while stack:
        module, path = stack.pop()
        for master, name in modules[module]:
            if master in modules:
                stack.append((master, f"{path}/{name}" if path else name))
            elif master in sizes:
                cells.append((path, name, master))
            else:
                fail(f"no size for {master} ({path}/{name})")
    return cells


def glob_regex(pattern):
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "(/|$)")


def register_group(name):
    name = name.split("$")[0]
    return re.sub(r"(\[\d+\])+$", "", name)


def units_command(args):
    sizes = read_lef(args.lef)
    cells = flatten(read_verilog(args.units), args.top, sizes)
    flat = flatten(read_verilog(args.flat), args.top, sizes)
    patterns = [(unit, glob_regex(pattern) if pattern else None) for unit, pattern in UNITS]

    # Sort the cells into units
    totals = defaultdict(lambda: [0, 0, 0.0])
    groups = defaultdict(lambda: [0, 0.0])
    matched = set()
    macros = 0
    for path, name, master in cells:
        if master.startswith("RM_"):
            macros += 1
            continue
        for unit, regex in patterns:
            if regex is None or regex.match(path):
                break
        matched.add(unit)
        entry = totals[unit]
        entry[0] += 1
        entry[2] += sizes[master]
        if FLOP.match(master):
            entry[1] += 1
            group = groups[(unit, f"{path}/{register_group(name)}" if path else register_group(name))]
            group[0] += 1
            group[1] += sizes[master]
    missing = [unit for unit, _ in UNITS if unit not in matched]
    if missing:
        fail(f"no cells in {', '.join(missing)}")

    # Unit table
    area = sum(entry[2] for entry in totals.values())
    order = list(dict.fromkeys(unit for unit, _ in UNITS))
    print(f"units: {args.units}, {macros} macros left out")
    print(f"{'Unit':34} {'Cells':>8} {'Flops':>7} {'Area um2':>11} {'Share':>7}")
    for unit in order:
        count, flops, unit_area = totals[unit]
        print(f"{unit:34} {count:8,} {flops:7,} {unit_area:11,.0f} {100 * unit_area / area:6.1f}%")
    count = sum(entry[0] for entry in totals.values())
    flops = sum(entry[1] for entry in totals.values())
    print(f"{'Sum of units':34} {count:8,} {flops:7,} {area:11,.0f}")

    # Flat build for comparison
    flat_cells = [master for _, _, master in flat if not master.startswith("RM_")]
    flat_area = sum(sizes[master] for master in flat_cells)
    flat_flops = sum(1 for master in flat_cells if FLOP.match(master))
    print(f"{'Flat synthesis':34} {len(flat_cells):8,} {flat_flops:7,} {flat_area:11,.0f}")
    print(f"{'Units less flat':34} {count - len(flat_cells):+8,} {flops - flat_flops:+7,} {area - flat_area:+11,.0f} "
          f"{100 * (area - flat_area) / flat_area:+6.2f}%")

    # Largest register groups
    print(f"units: the {args.groups} largest register groups")
    print(f"{'Register':56} {'Unit':26} {'Flops':>6} {'Area um2':>9}")
    largest = sorted(groups.items(), key=lambda item: -item[1][0])[:args.groups]
    for (unit, name), (count, group_area) in largest:
        print(f"{name:56} {unit:26} {count:6,} {group_area:9,.0f}")


def read_def(path):
    cells = {}
    inside = False
    pending = ""
    with open(path) as file:
        for line in file:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                inside = False
                continue
            if not inside:
                continue
            pending += line
            if ";" not in line:
                continue
            words = pending.split()
            pending = ""
            if len(words) < 3 or words[0] != "-":
                fail(f"unparsed component in {path}: {' '.join(words)}")
            cells[clean(words[1])] = words[2]
    if not cells:
        fail(f"no components in {path}")
    return cells


# Cells that layout adds, by instance name or master
ADDED = [
    ("Hold cells", r"^hold"),
    ("Clock tree buffers", r"^clkbuf"),
    ("Port buffers", r"^(input|output)\d+$"),
    ("Port diodes", r"^port_diode_"),
    ("Antenna diodes", r"^ANTENNA"),
    ("Timing buffers", r"^rebuffer"),
    ("Design-rule buffers", r"^(fanout|load_slew|max_cap|split|wire)\d+"),
    ("Rebuilt logic", r"^remap"),
]


def twin_of(master, sizes):
    twin = master.replace("sg13g2_df", "sg13g2_sdf", 1)
    if twin not in sizes:
        fail(f"no scan twin for {master}")
    return twin


def growth_command(args):
    sizes = read_lef(args.lef)
    synthesized = {name: master for _, name, master in
                   flatten(read_verilog(args.synth), args.top, sizes) if not master.startswith("RM_")}
    routed = {name: master for name, master in read_def(args.routed).items()
              if not master.startswith("RM_") and not FILL.match(master)}
    for master in routed.values():
        if master not in sizes:
            fail(f"no size for {master}")

    rows = defaultdict(lambda: [0, 0.0])
    synth_area = sum(sizes[master] for master in synthesized.values())
    resized_up = resized_down = 0
    for name, master in synthesized.items():
        if name not in routed:
            kind = "buffers" if re.match(r"^sg13g2_(buf|inv)_", master) else \
                "ties" if master.startswith("sg13g2_tie") else "logic"
            rows[f"Synthesized {kind} removed"][0] -= 1
            rows[f"Synthesized {kind} removed"][1] -= sizes[master]
            continue
        reference = master
        if FLOP.match(master) and not master.startswith("sg13g2_sdf"):
            reference = twin_of(master, sizes)
            rows["Scan flip-flops (twin less plain)"][0] += 1
            rows["Scan flip-flops (twin less plain)"][1] += sizes[reference] - sizes[master]
        final = routed[name]
        if final != reference:
            change = sizes[final] - sizes[reference]
            resized_up += change > 0
            resized_down += change < 0
            rows["Sizing of synthesized cells"][0] += 1
            rows["Sizing of synthesized cells"][1] += change

    others = defaultdict(int)
    for name, master in routed.items():
        if name in synthesized:
            continue
        for label, pattern in ADDED:
            if re.match(pattern, name):
                break
        else:
            label = "Tie cells" if master.startswith("sg13g2_tie") else "Other added cells"
            if label.startswith("Other"):
                others[re.sub(r"\d+$", "", name)] += 1
        rows[label][0] += 1
        rows[label][1] += sizes[master]

    routed_area = sum(sizes[master] for master in routed.values())
    order = ["Scan flip-flops (twin less plain)", "Timing buffers", "Design-rule buffers", "Port buffers",
             "Clock tree buffers", "Hold cells", "Tie cells", "Port diodes", "Antenna diodes", "Rebuilt logic",
             "Sizing of synthesized cells", "Synthesized buffers removed", "Synthesized ties removed",
             "Synthesized logic removed", "Other added cells"]
    for label in rows:
        if label not in order:
            fail(f"unsorted row {label}")
    print(f"growth: {args.synth} to {args.routed}")
    print(f"{'Step':36} {'Cells':>8} {'Area um2':>11} {'Share':>7}")
    print(f"{'Synthesized standard cells':36} {len(synthesized):8,} {synth_area:11,.0f}")
    total = synth_area
    for label in order:
        if label in rows:
            count, area = rows[label]
            total += area
            print(f"{label:36} {count:+8,} {area:+11,.0f} {100 * area / synth_area:+6.1f}%")
    print(f"{'Routed standard cells':36} {len(routed):8,} {routed_area:11,.0f} "
          f"{100 * (routed_area - synth_area) / synth_area:+6.1f}%")
    print(f"growth: {resized_up} cells sized up, {resized_down} sized down")
    if others:
        print(f"growth: other added cells by name: {dict(others)}")
    if abs(total - routed_area) > 0.5:
        fail(f"the rows add up to {total:,.1f} um2, not {routed_area:,.1f} um2")
    print(f"growth: the rows add up to the routed area")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    units = commands.add_parser("units", help="cells, flops and area by unit of a build with its units kept")
    units.add_argument("--units", required=True, help="netlist with the units kept")
    units.add_argument("--flat", required=True, help="flat netlist of the same RTL")
    units.add_argument("--groups", type=int, default=15)
    growth = commands.add_parser("growth", help="area added between the synthesized and the routed netlist")
    growth.add_argument("--synth", required=True, help="flat synthesized netlist")
    growth.add_argument("--routed", required=True, help="routed DEF")
    for command in (units, growth):
        command.add_argument("--top", default="lut_lane")
        command.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    if args.command == "units":
        units_command(args)
    else:
        growth_command(args)


if __name__ == "__main__":
    main()
