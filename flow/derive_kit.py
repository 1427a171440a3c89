#!/usr/bin/env python3
"""Late kit derivation"""

import argparse
import json
import os
import re
import sys

CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
ROUTING_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
RULE_LAYERS = 7


def scaled(value, factor):
    return "%.9g" % (float(value) * factor)


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)
    print(f"kit: wrote {path}")


def liberty_cells(text):
    """[(name, start, end)] of each cell group, end past its closing brace and line end."""
    found = []
    for match in re.finditer(r"(?m)^[ \t]*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", text):
        depth, at = 0, match.end() - 1
        while True:
            char = text[at]
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
                if depth == 0:
                    break
            at += 1
        end = text.find("\n", at)
        found.append((match.group(1), match.start(), len(text) if end < 0 else end + 1))
    return found


def drop_liberty_cells(text, banned):
    cells = liberty_cells(text)
    dropped = [name for name, _, _ in cells if name in banned]
    for name, start, end in reversed(cells):
        if name in banned:
            text = text[:start] + text[end:]
    return text, dropped


def lef_macros(text):
    """[(name, start, end)] of each MACRO block, end past its END line."""
    found = []
    for match in re.finditer(r"(?m)^MACRO\s+(\S+)\s*$", text):
        name = match.group(1)
        close = re.compile(rf"(?m)^END\s+{re.escape(name)}\s*$").search(text, match.end())
        if not close:
            raise SystemExit(f"kit: no END for MACRO {name}")
        end = text.find("\n", close.end())
        found.append((name, match.start(), len(text) if end < 0 else end + 1))
    return found


def drop_lef_macros(text, banned):
    macros = lef_macros(text)
    dropped = [name for name, _, _ in macros if name in banned]
    for name, start, end in reversed(macros):
        if name in banned:
            text = text[:start] + text[end:]
    return text, dropped


def scale_tech_lef(text, factor):
    lines, layer, routing, changed = text.split("\n"), None, False, []
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer, routing = words[1], False
        elif words[:1] == ["TYPE"] and layer:
            routing = words[1].rstrip(";") == "ROUTING"
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
            layer = None
        elif layer in ROUTING_LAYERS and routing and words[:2] == ["CAPACITANCE", "CPERSQDIST"]:
            lines[index] = re.sub(r"(CPERSQDIST\s+)(\S+)(\s*;)", lambda m: m[1] + scaled(m[2], factor) + m[3], line)
            changed.append((layer, "CAPACITANCE"))
        elif layer in ROUTING_LAYERS and routing and words[:1] == ["EDGECAPACITANCE"]:
            lines[index] = re.sub(r"(EDGECAPACITANCE\s+)(\S+)(\s*;)", lambda m: m[1] + scaled(m[2], factor) + m[3], line)
            changed.append((layer, "EDGECAPACITANCE"))
    missing = [(layer, key) for layer in ROUTING_LAYERS for key in ("CAPACITANCE", "EDGECAPACITANCE") if (layer, key) not in changed]
    if missing:
        raise SystemExit(f"kit: the technology LEF gives no {missing[0][1]} for {missing[0][0]}")
    return "\n".join(lines)


def scale_layer_rc(text, factor):
    """set_layer_rc of each metal and set_wire_rc, capacitance only; vias keep theirs."""
    out, count = [], 0
    for line in text.split("\n"):
        words = line.split()
        if words[:1] in (["set_layer_rc"], ["set_wire_rc"]) and "-capacitance" in words and "-via" not in words:
            line = re.sub(r"(-capacitance\s+)(\S+)", lambda m: m[1] + scaled(m[2], factor), line)
            count += 1
        out.append(line)
    if not count:
        raise SystemExit("kit: no capacitance in the layer RC script")
    return "\n".join(out)


def rule_section(words):
    """Kind of the table that follows a 'Metal N ...' line: capacitance tables, resistance tables or None."""
    if len(words) >= 3 and words[0] == "Metal" and words[1].isdigit():
        return "resistance" if words[2] == "RESOVER" else "capacitance"
    return None


def scale_rules(text, factor):
    """Coupling and fringe columns of every capacitance table, on every metal of the rules."""
    out, kind, metal, metals = [], None, None, set()
    for line in text.split("\n"):
        words = line.split()
        section = rule_section(words)
        if section:
            kind, metal = section, int(words[1])
        elif words[:1] == ["END"] and words[1:2] == ["DensityModel"]:
            kind = None
        elif kind == "capacitance" and len(words) == 4 and re.fullmatch(r"[-+0-9.eE]+", words[0]):
            distance, coupling, fringe, resistance = words
            line = " ".join([distance, scaled(coupling, factor), scaled(fringe, factor), resistance])
            metals.add(metal)
        out.append(line)
    if metals != set(range(1, RULE_LAYERS + 1)):
        raise SystemExit(f"kit: the extraction rules have capacitance tables for metals {sorted(metals)}, not 1 to {RULE_LAYERS}")
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--cells", required=True, help="the kit's standard-cell folder (lib/ and lef/)")
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("--ban", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    banned = set(args.ban)
    sources = {
        "sg13g2_tech.lef": os.path.join(args.platform, "lef", "sg13g2_tech.lef"),
        "sg13g2_stdcell.lef": os.path.join(args.platform, "lef", "sg13g2_stdcell.lef"),
        "setRC.tcl": os.path.join(args.platform, "setRC.tcl"),
        "IHP_rcx_patterns.rules": os.path.join(args.platform, "IHP_rcx_patterns.rules"),
    }
    for corner in CORNERS:
        sources[f"sg13g2_stdcell_{corner}.lib"] = os.path.join(args.cells, "lib", f"sg13g2_stdcell_{corner}.lib")
    for path in sources.values():
        if not os.path.isfile(path):
            raise SystemExit(f"kit: missing {path}")
    print(f"kit: capacitance factor {args.factor}, banned {' '.join(sorted(banned))}")

    # Scale the wire capacitance
    write(os.path.join(args.out, "sg13g2_tech.lef"), scale_tech_lef(read(sources["sg13g2_tech.lef"]), args.factor))
    write(os.path.join(args.out, "setRC.tcl"), scale_layer_rc(read(sources["setRC.tcl"]), args.factor))
    write(os.path.join(args.out, "IHP_rcx_patterns.rules"), scale_rules(read(sources["IHP_rcx_patterns.rules"]), args.factor))

    # Remove the banned cells
    text, dropped = drop_lef_macros(read(sources["sg13g2_stdcell.lef"]), banned)
    if set(dropped) != banned:
        raise SystemExit(f"kit: the cell LEF lacks {' '.join(sorted(banned - set(dropped)))}")
    write(os.path.join(args.out, "sg13g2_stdcell.lef"), text)
    for corner in CORNERS:
        name = f"sg13g2_stdcell_{corner}.lib"
        text, dropped = drop_liberty_cells(read(sources[name]), banned)
        if set(dropped) != banned:
            raise SystemExit(f"kit: {name} lacks {' '.join(sorted(banned - set(dropped)))}")
        write(os.path.join(args.out, name), text)

    # Record the sources
    manifest = {"factor": args.factor, "banned": sorted(banned), "sources": sources}
    write(os.path.join(args.out, "derived.json"), json.dumps(manifest, indent=2) + "\n")
    print("kit: derived")
    return 0


if __name__ == "__main__":
    sys.exit(main())
