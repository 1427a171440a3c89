#!/usr/bin/env python3
"""Hand-off SDC with the port delays as numbers from the clock at the port."""

import argparse
import re
import sys

HELPER_SOURCE = re.compile(r"^\s*source\s+\S*sdc\.tcl\s*$")
HELPER_CALL = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
DELAY = re.compile(r"^(\s*)(set_input_delay|set_output_delay)\b")
HELPER_DELAY = re.compile(
    r"^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+(.+)$")
LEFT_OVER = re.compile(r"^\s*source\b|at_mean_arrival|mean_clock_arrival|reference_pin")


def read_references(path):
    arrivals = {}
    outputs = {}
    calls = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "arrival":
                arrivals[words[1]] = (float(words[2]), float(words[3]))
            elif words[0] == "output":
                outputs[(words[1], words[2], words[4])] = float(words[3])
            elif words[0] == "call":
                calls.append((words[2], words[3:]))
            elif words[0] != "pin":
                sys.exit(f"handoff_sdc: {path}:{number}: unknown line: {line.strip()}")
    return arrivals, outputs, calls


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, help="the flow's SDC")
    parser.add_argument("--setup", required=True, help="references of the corner that gives the -max delays")
    parser.add_argument("--hold", required=True, help="references of the corner that gives the -min delays")
    parser.add_argument("--source", required=True, help="layout and corners named in the header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    references = {"max": read_references(args.setup), "min": read_references(args.hold)}
    calls = references["max"][2]
    if calls != references["min"][2]:
        sys.exit("handoff_sdc: the two corners' sessions saw different port delay calls")

    with open(args.sdc) as handle:
        lines = handle.read().split("\n")

    clocks = {}
    written = []
    index = 0
    for line in lines:
        if HELPER_SOURCE.match(line):
            continue
        found = HELPER_CALL.match(line)
        if found:
            clocks[found.group(1)] = found.group(2)
            continue
        if line.lstrip().startswith("#") or not DELAY.match(line):
            written.append(line)
            continue

        # Match each port delay line with the call that the timer saw
        if index >= len(calls):
            sys.exit(f"handoff_sdc: more port delay lines than calls: {line.strip()}")
        command, ports = calls[index]
        index += 1
        found = HELPER_DELAY.match(line)
        if not found:
            written.append(line)
            continue
        indent, name, variable, side, delay, objects = found.groups()
        if name != command:
            sys.exit(f"handoff_sdc: line {line.strip()} met a call of {command}")
        if variable not in clocks:
            sys.exit(f"handoff_sdc: {variable} is not set from the helper: {line.strip()}")
        clock = clocks[variable]
        check = "setup" if side == "max" else "hold"
        arrivals, outputs, _ = references[side]
        if clock not in arrivals:
            sys.exit(f"handoff_sdc: no reference arrival of {clock} at the {check} corner")
        early, late = arrivals[clock]

        # Inputs count from the reference register's clock, late for setup and early for hold
        if name == "set_input_delay":
            value = float(delay) + (late if side == "max" else early)
            written.append(f"{indent}{name} -clock {clock} -{side} {value:.4f} {objects}")
            continue

        # Outputs count from the capture clock at that register, with each port's pessimism removal
        # A port without a timed path takes the register's arrival alone.
        groups = {}
        for port in ports:
            reference = outputs.get((clock, check, port), early if side == "max" else late)
            groups.setdefault(round(float(delay) - reference, 4), []).append(port)
        if len(groups) == 1:
            value = next(iter(groups))
            written.append(f"{indent}{name} -clock {clock} -{side} {value:.4f} {objects}")
            continue
        for value, members in sorted(groups.items()):
            names = " ".join(sorted(members))
            written.append(f"{indent}{name} -clock {clock} -{side} {value:.4f} [get_ports {{{names}}}]")

    if index != len(calls):
        sys.exit(f"handoff_sdc: {len(calls)} port delay calls but {index} lines")
    for line in written:
        if not line.lstrip().startswith("#") and LEFT_OVER.search(line):
            sys.exit(f"handoff_sdc: left over from the helper: {line.strip()}")

    # Header below the title line
    header = [
        "# Hand-off constraints, written by flow/handoff_sdc.py from " + args.sdc + ".",
        "# Port delays count from the clock at the port. They are taken from " + args.source + ".",
    ]
    written[1:1] = header
    with open(args.out, "w") as handle:
        handle.write("\n".join(written))
    print(f"handoff_sdc: wrote {args.out}")


if __name__ == "__main__":
    main()
