#!/usr/bin/env python3
"""Four-state reset check of the top's RTL"""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_flush import GATE_MODEL, CLOCK_GATE  # noqa: E402

RESET_CELLS = {"$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre", "$aldff", "$aldffe"}
SYNC_RESET_NAME = re.compile(r"rst|reset|clear")
BENCH = "tb/reset_check_tb.sv"
BENCH_SCOPE = "reset_check_tb.dut"


def say(message):
    print(f"reset-check: {message}", flush=True)


def fail(message):
    print(f"reset-check: FAIL {message}", flush=True)
    sys.exit(1)


def design():
    path = Path("design.json")
    if not path.is_file():
        fail("missing design.json")
    return json.loads(path.read_text())


# Registers with a reset

def reset_registers(files, top, out):
    """Instance paths of every register bit that a reset or set reaches, from the RTL."""
    # Memories and the kit's clock gate stay boxes, since only the RTL's own registers count.
    netlist = out / "registers.json"
    script = "; ".join([
        "read_verilog -sv -lib " + str(out / "boxes.v"),
        "read_verilog -sv " + " ".join(files),
        f"hierarchy -top {top}",
        "proc",
        "opt_dff",
        f"write_json {netlist}",
    ])
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not netlist.is_file():
        print(result.stdout[-2000:] + result.stderr[-2000:])
        fail("could not list the registers of the RTL")
    modules = json.loads(netlist.read_text())["modules"]

    def names(module):
        entry = modules[module]
        bit_names = {}
        for name, net in entry["netnames"].items():
            for position, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and (bit not in bit_names or bit_names[bit][3]):
                    bit_names[bit] = (name, position, len(net["bits"]), net.get("hide_name", 0))
        registers = set()
        for cell in entry["cells"].values():
            # A constant arm of a data mux also reads as a synchronous reset, so such a register counts
            # only where its reset signal is named as one (rst, reset or clear).
            if cell["type"].startswith("$sdff"):
                bit = cell["connections"]["SRST"][0]
                name = bit_names.get(bit, ("",))[0] if isinstance(bit, int) else ""
                if not SYNC_RESET_NAME.search(name):
                    continue
            if cell["type"] in RESET_CELLS:
                for bit in cell["connections"]["Q"]:
                    if isinstance(bit, int) and bit in bit_names:
                        name, position, width, hidden = bit_names[bit]
                        if not hidden:
                            registers.add(name)
        children = {name: cell["type"] for name, cell in entry["cells"].items() if cell["type"] in modules}
        return registers, children

    found = set()
    pending = [(top, "")]
    while pending:
        module, prefix = pending.pop()
        registers, children = names(module)
        found.update(prefix + name for name in registers)
        for instance, child in children.items():
            pending.append((child, prefix + instance + "."))
    return found


# Unknown values in the dump

def unknown_signals(vcd):
    """Full names of the signals that hold x or z in the dump's first values."""
    scopes = []
    codes = {}
    unknown = set()
    in_values = False
    with vcd.open(errors="replace") as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if not in_values:
                if words[0] == "$scope":
                    scopes.append(words[2])
                elif words[0] == "$upscope":
                    scopes.pop()
                elif words[0] == "$var":
                    name = words[4]
                    codes.setdefault(words[3], []).append(".".join(scopes + [name]))
                elif words[0] in ("$dumpvars", "$enddefinitions"):
                    in_values = words[0] == "$dumpvars"
                continue
            if words[0] == "$end":
                break
            if words[0].startswith("#"):
                continue
            if words[0][0] in "bBrR":
                value, code = words[0][1:], words[1]
            else:
                value, code = words[0][0], words[0][1:]
            if re.search(r"[xXzZ]", value):
                for name in codes.get(code, []):
                    unknown.add(name)
    if not codes:
        fail(f"{vcd} holds no signals")
    return unknown, {name for names in codes.values() for name in names}


def prepare(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    entry = design()
    missing = [name for name in entry["files"] + [BENCH] if not Path(name).is_file()]
    if missing:
        fail(f"missing {', '.join(missing)}")
    memories = sorted(Path(arguments.sram_models).glob("RM_IHPSG13_1P_*_c2_bm_bist.v"))
    used = {macro for macro in entry["macros"] if macro.startswith("RM_")}
    models = [path for path in memories if path.stem in used]
    core = Path(arguments.sram_models) / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    if len(models) != len(used) or not core.is_file():
        fail(f"missing memory models in {arguments.sram_models}")

    # Write the clock gate's model and the boxes for the register listing
    (out / "cells.v").write_text("`timescale 1ns/1ps\n" + GATE_MODEL.format(name=CLOCK_GATE))
    boxes = [f"(* blackbox *) module {CLOCK_GATE} (input CLK, input GATE, input SCE, output GCLK); endmodule\n"]
    for path in models:
        header = re.search(r"module\s+(\w+)\s*\((.*?)\);", path.read_text(), re.S)
        body = path.read_text()
        ports = []
        for name in re.findall(r"\w+", header.group(2)):
            match = re.search(rf"(input|output)\s*(\[[^\]]+\])?\s*{name}\s*[;,]", body)
            if match:
                ports.append(f"{match.group(1)} {match.group(2) or ''} {name}")
        boxes.append(f"(* blackbox *) module {header.group(1)} ({', '.join(ports)}); endmodule\n")
    (out / "boxes.v").write_text("".join(boxes))

    # List the registers that have a reset
    say("listing the RTL's registers with a reset")
    registers = reset_registers(entry["files"], entry["top"], out)
    (out / "reset_registers.txt").write_text("".join(f"{name}\n" for name in sorted(registers)))
    say(f"{len(registers)} registers with a reset")

    files = [str(out.resolve() / "cells.v"), str(core)] + [str(path) for path in models]
    files += [str(Path(name).resolve()) for name in entry["files"]] + [str(Path(BENCH).resolve())]
    (out / "files.f").write_text("".join(f"{name}\n" for name in files))


def judge(arguments):
    out = Path(arguments.out)
    log_file = Path(arguments.log)
    vcd = Path(arguments.vcd)
    registers_file = out / "reset_registers.txt"
    for path in (log_file, vcd, registers_file):
        if not path.is_file():
            fail(f"missing {path}")
    log = log_file.read_text(errors="replace")
    registers = set(registers_file.read_text().split())

    # Find every register with a reset in the dump
    unknown, dumped = unknown_signals(vcd)
    prefix = BENCH_SCOPE + "."
    unknown = {name[len(prefix):] for name in unknown if name.startswith(prefix)}
    dumped = {name[len(prefix):] for name in dumped if name.startswith(prefix)}
    count = len(dumped)
    dumped |= {re.sub(r"\[\d+\]$", "", name) for name in dumped}
    absent = sorted(registers - dumped)
    for name in absent[:10]:
        say(f"not in the dump: {name}")
    if absent:
        fail(f"{len(absent)} registers with a reset are missing from the dump")

    # Sort the unknown signals into registers with a reset and the rest
    stuck = sorted(name for name in unknown if name in registers or re.sub(r"\[\d+\]$", "", name) in registers)
    say(f"{count} signals dumped, {len(unknown)} hold x or z, {len(stuck)} of them registers with a reset")
    for name in stuck:
        say(f"unknown after reset: {name}")
    (out / "unknown.txt").write_text("".join(f"{name}\n" for name in sorted(unknown)))

    passed = "reset-check: SIMULATION PASS" in log and arguments.status == 0
    if not passed:
        fail(f"unknown controls after reset, or the simulation failed (exit {arguments.status})")
    if stuck:
        fail(f"{len(stuck)} registers with a reset are unknown after reset")
    say("PASS: every control known after reset, and every register with a reset known")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("prepare", help="list the registers with a reset and write the file list")
    step.add_argument("--sram-models", required=True)
    step.add_argument("--out", required=True)
    step = steps.add_parser("judge", help="read the log and the dump")
    step.add_argument("--out", required=True)
    step.add_argument("--log", required=True)
    step.add_argument("--vcd", required=True)
    step.add_argument("--status", type=int, required=True)
    arguments = parser.parse_args()
    if arguments.step == "prepare":
        prepare(arguments)
    else:
        judge(arguments)


if __name__ == "__main__":
    main()
