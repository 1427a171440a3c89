#!/usr/bin/env python3
"""Derived kit against the installed kit"""

import argparse
import os
import re
import sys

CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
ROUTING_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
TOLERANCE = 1e-6
NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?")


class Report:
    def __init__(self):
        self.failures = 0

    def verdict(self, ok, text):
        print(f"kit check: {'ok  ' if ok else 'FAIL'} {text}")
        if not ok:
            self.failures += 1
        return ok


def lines_of(path):
    with open(path) as handle:
        return handle.read().split("\n")


def ratio_ok(installed, derived, factor):
    installed, derived = float(installed), float(derived)
    if installed == 0:
        return derived == 0
    return abs(derived / installed - factor) <= TOLERANCE * factor


def compare_lines(report, name, installed, derived, scaled_fields, factor):
    """Lines must match, except the fields that scaled_fields(context, words) names, which must be scaled by factor.
    Returns the set of contexts in which a scaled field was seen."""
    if len(installed) != len(derived):
        report.verdict(False, f"{name}: {len(derived)} lines against {len(installed)} installed")
        return set()
    seen, wrong, changed = set(), [], []
    state = {}
    for number, (old, new) in enumerate(zip(installed, derived), 1):
        context, fields = scaled_fields(state, old.split())
        if fields:
            old_words, new_words = old.split(), new.split()
            same_rest = len(old_words) == len(new_words) and all(
                a == b for index, (a, b) in enumerate(zip(old_words, new_words)) if index not in fields)
            if not same_rest:
                wrong.append(f"line {number} changed outside its capacitance")
                continue
            for index in fields:
                a, b = old_words[index].rstrip(";"), new_words[index].rstrip(";")
                if not (NUMBER.fullmatch(a) and NUMBER.fullmatch(b)) or not ratio_ok(a, b, factor):
                    wrong.append(f"line {number} ({context}): {a} became {b}")
            seen.add(context)
        elif old != new:
            changed.append(number)
    report.verdict(not changed, f"{name}: {len(changed)} lines changed outside the capacitance"
                   + (f" (first at line {changed[0]})" if changed else ""))
    report.verdict(not wrong, f"{name}: capacitance scaled by {factor}" + (f", but {wrong[0]} and {len(wrong) - 1} more" if wrong else ""))
    return seen


def tech_fields(state, words):
    if words[:1] == ["LAYER"] and len(words) == 2:
        state.update(layer=words[1], routing=False)
    elif words[:1] == ["TYPE"] and state.get("layer"):
        state["routing"] = words[1].rstrip(";") == "ROUTING"
    elif words[:1] == ["END"] and words[1:] == [state.get("layer")]:
        state["layer"] = None
    elif state.get("routing") and words[:2] == ["CAPACITANCE", "CPERSQDIST"]:
        return f"{state['layer']} CAPACITANCE", [2]
    elif state.get("routing") and words[:1] == ["EDGECAPACITANCE"]:
        return f"{state['layer']} EDGECAPACITANCE", [1]
    return None, []


def layer_rc_fields(state, words):
    if words[:1] in (["set_layer_rc"], ["set_wire_rc"]) and "-capacitance" in words and "-via" not in words:
        target = words[words.index("-layer") + 1] if "-layer" in words else words[1]
        return f"{words[0]} {target}", [words.index("-capacitance") + 1]
    return None, []


def rules_fields(state, words):
    if len(words) >= 3 and words[0] == "Metal" and words[1].isdigit():
        state.update(metal=int(words[1]), table=words[2])
    elif words[:2] == ["END", "DensityModel"]:
        state["metal"] = None
    elif state.get("metal") and state["table"] != "RESOVER" and len(words) == 4 and all(NUMBER.fullmatch(word) for word in words):
        return state["metal"], [1, 2]
    return None, []


def blocks(text, opening, closing):
    """{name: text} of each block, and the text outside them."""
    found, outside, at = {}, [], 0
    for match in opening.finditer(text):
        if match.start() < at:
            continue
        end = closing(text, match)
        outside.append(text[at:match.start()])
        found[match.group(1)] = text[match.start():end]
        at = end
    outside.append(text[at:])
    return found, "".join(outside)


def lef_end(text, match):
    close = re.compile(rf"(?m)^END\s+{re.escape(match.group(1))}\s*$").search(text, match.end())
    return close.end() if close else len(text)


def liberty_end(text, match):
    depth = 0
    for at in range(match.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[at], 0)
        if depth == 0:
            return at + 1
    return len(text)


LEF_MACRO = re.compile(r"(?m)^MACRO\s+(\S+)\s*$")
LIBERTY_CELL = re.compile(r"(?m)^[ \t]*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{")


def compare_cells(report, name, installed_path, derived_path, opening, closing, banned):
    with open(installed_path) as handle:
        installed, installed_rest = blocks(handle.read(), opening, closing)
    with open(derived_path) as handle:
        derived, derived_rest = blocks(handle.read(), opening, closing)
    if not report.verdict(len(installed) > 0, f"{name}: {len(installed)} cells installed"):
        return
    removed, added = set(installed) - set(derived), set(derived) - set(installed)
    report.verdict(removed == banned and not added,
                   f"{name}: removed {' '.join(sorted(removed)) or 'nothing'}"
                   + (f", added {' '.join(sorted(added))}" if added else "")
                   + ("" if removed == banned else f", where the ban is {' '.join(sorted(banned))}"))
    altered = [cell for cell in derived if cell in installed and derived[cell] != installed[cell]]
    report.verdict(not altered, f"{name}: {len(derived)} kept cells unchanged" + (f", but {altered[0]} differs" if altered else ""))
    # Removing a block leaves its line's indentation and newline in the text around it.
    report.verdict(re.sub(r"\s+", " ", installed_rest) == re.sub(r"\s+", " ", derived_rest), f"{name}: text outside the cells unchanged")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("--ban", nargs="+", required=True)
    parser.add_argument("--derived", required=True)
    args = parser.parse_args()
    report, banned = Report(), set(args.ban)
    print(f"kit check: {args.derived} against {args.platform} and {args.cells}, factor {args.factor}, ban {' '.join(sorted(banned))}")

    pairs = {
        "sg13g2_tech.lef": os.path.join(args.platform, "lef", "sg13g2_tech.lef"),
        "setRC.tcl": os.path.join(args.platform, "setRC.tcl"),
        "IHP_rcx_patterns.rules": os.path.join(args.platform, "IHP_rcx_patterns.rules"),
        "sg13g2_stdcell.lef": os.path.join(args.platform, "lef", "sg13g2_stdcell.lef"),
    }
    for corner in CORNERS:
        pairs[f"sg13g2_stdcell_{corner}.lib"] = os.path.join(args.cells, "lib", f"sg13g2_stdcell_{corner}.lib")
    missing = [path for name, installed in pairs.items() for path in (installed, os.path.join(args.derived, name)) if not os.path.isfile(path)]
    if missing:
        report.verdict(False, f"missing {', '.join(missing)}")
        print("kit check: FAILED")
        return 1
    derived = {name: os.path.join(args.derived, name) for name in pairs}

    # Technology LEF
    seen = compare_lines(report, "technology LEF", lines_of(pairs["sg13g2_tech.lef"]), lines_of(derived["sg13g2_tech.lef"]), tech_fields, args.factor)
    wanted = {f"{layer} {key}" for layer in ROUTING_LAYERS for key in ("CAPACITANCE", "EDGECAPACITANCE")}
    report.verdict(seen == wanted, f"technology LEF: area and edge capacitance of {len(seen & wanted)} of {len(wanted)} routing-layer entries"
                   + (f", missing {' '.join(sorted(wanted - seen))}" if wanted - seen else "")
                   + (f", also {' '.join(sorted(seen - wanted))}" if seen - wanted else ""))

    # Layer RC of the estimates
    seen = compare_lines(report, "layer RC", lines_of(pairs["setRC.tcl"]), lines_of(derived["setRC.tcl"]), layer_rc_fields, args.factor)
    metals = [name for name in seen if name.startswith("set_layer_rc")]
    report.verdict(len(metals) >= 5 and any(name.startswith("set_wire_rc") for name in seen),
                   f"layer RC: capacitance of {len(metals)} layers and {len(seen) - len(metals)} wire estimates")

    # Extraction rules
    seen = compare_lines(report, "extraction rules", lines_of(pairs["IHP_rcx_patterns.rules"]), lines_of(derived["IHP_rcx_patterns.rules"]),
                         rules_fields, args.factor)
    report.verdict(seen == set(range(1, len(ROUTING_LAYERS) + 1)),
                   f"extraction rules: capacitance tables of metals {' '.join(map(str, sorted(seen)))} (Metal1 to TopMetal2 are 1 to {len(ROUTING_LAYERS)})")

    # Cells
    compare_cells(report, "cell LEF", pairs["sg13g2_stdcell.lef"], derived["sg13g2_stdcell.lef"], LEF_MACRO, lef_end, banned)
    for corner in CORNERS:
        name = f"sg13g2_stdcell_{corner}.lib"
        compare_cells(report, f"Liberty {corner}", pairs[name], derived[name], LIBERTY_CELL, liberty_end, banned)

    if report.failures:
        print(f"kit check: FAILED, {report.failures} failures")
        return 1
    print("kit check: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
