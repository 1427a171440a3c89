#!/usr/bin/env python3
"""Scan chain flush of a routed level"""

import argparse
import json
import random
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq_\d+$")
CLOCK_GATE = "sg13g2_slgcp_1"
BLOCK = "lut_lane"
PERIOD_NS = 40
CLOCK_PORTS = ("clk_pix", "clk_ring")
HIGH_PORTS = ("rst_pix_n", "rst_ring_n", "scan_en", "test_mode")
LANE_CHAINS = 6


def say(message):
    print(f"scan-flush: {message}", flush=True)


def fail(message):
    print(f"scan-flush: FAIL {message}", flush=True)
    sys.exit(1)


# Netlist reading

def clean_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def expand_bits(text, widths):
    """Bits of a connection, most significant first."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        bits = []
        for part in split_top(text[1:-1]):
            bits.extend(expand_bits(part, widths))
        return bits
    if re.match(r"^\d+'[bB][01xzXZ]+$", text):
        digits = text.split("'")[1][1:]
        return [f"1'b{digit.lower()}" for digit in digits]
    if not text.startswith("\\"):
        slice_match = re.match(r"^(\w+)\[(\d+):(\d+)\]$", text)
        if slice_match:
            name, high, low = slice_match.group(1), int(slice_match.group(2)), int(slice_match.group(3))
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        if text in widths:
            high, low = widths[text]
            step = -1 if high >= low else 1
            return [f"{text}[{index}]" for index in range(high, low + step, step)]
    return [clean_name(text)]


def split_top(text):
    parts = []
    depth = 0
    current = []
    escaped = False
    for char in text:
        if escaped:
            current.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append("".join(current))
            current = []
            continue
        current.append(char)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


def statements(text):
    """Split a netlist on semicolons outside escaped names."""
    current = []
    escaped = False
    for char in text:
        if escaped:
            current.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
        if char == ";":
            yield "".join(current).strip()
            current = []
            continue
        current.append(char)


def read_netlist(path):
    """Ports and instances of the single module in a flat netlist."""
    text = re.sub(r"//[^\n]*", "", path.read_text())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = None
    ports = []
    widths = {}
    instances = {}
    for statement in statements(text):
        words = statement.split(None, 1)
        if not words:
            continue
        keyword = words[0]
        if keyword == "module":
            module = re.match(r"module\s+(\S+)", statement).group(1)
            continue
        if keyword in ("input", "output", "inout", "wire"):
            match = re.match(r"(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            names = [clean_name(name) for name in match.group(4).split(",")]
            for name in names:
                if match.group(2) is not None:
                    widths[name] = (int(match.group(2)), int(match.group(3)))
                if keyword != "wire":
                    ports.append((name, keyword, widths.get(name)))
            continue
        if keyword in ("endmodule", "assign"):
            if keyword == "assign":
                fail(f"{path}: assign statements are not supported: {statement[:80]}")
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        cell, name, body = match.group(1), clean_name(match.group(2)), match.group(3)
        pins = {}
        for pin_match in re.finditer(r"\.(\w+)\s*\(", body):
            start = pin_match.end()
            depth = 1
            index = start
            escaped = False
            while depth:
                char = body[index]
                if escaped:
                    escaped = not char.isspace()
                elif char == "\\":
                    escaped = True
                elif char == "(":
                    depth += 1
                elif char == ")":
                    depth -= 1
                index += 1
            pins[pin_match.group(1)] = expand_bits(body[start:index - 1], widths)
        instances[name] = (cell, pins)
    if module is None:
        fail(f"{path}: no module")
    return module, ports, widths, instances


# Chain tracing

class Netlist:
    def __init__(self, path, block_ports=None):
        self.module, self.ports, self.widths, self.instances = read_netlist(path)
        self.block_ports = block_ports or {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            for pin, bits in pins.items():
                if self.is_input(cell, pin):
                    for position, net in enumerate(bits):
                        self.loads.setdefault(net, []).append((name, pin, len(bits) - 1 - position))

    def is_input(self, cell, pin):
        if SCAN_FLOP.match(cell):
            return pin != "Q"
        if cell.startswith("sg13g2_buf_") or cell.startswith("sg13g2_dlygate"):
            return pin == "A"
        if cell.startswith("sg13g2_inv_"):
            return pin == "A"
        if cell == BLOCK:
            return self.block_ports.get(pin) == "input"
        return False

    def pin_net(self, instance, pin, bit=0):
        bits = self.instances[instance][1].get(pin)
        if not bits:
            return None
        return bits[len(bits) - 1 - bit]

    def next_stops(self, net):
        """Scan inputs, block pins and output ports that a net reaches through buffers and inverters."""
        stops = []
        pending = [(net, False)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.match(r"^scan_out\[\d+\]$", net):
                stops.append(("port", net, None, inverted))
            for instance, pin, bit in self.loads.get(net, []):
                cell = self.instances[instance][0]
                if SCAN_FLOP.match(cell) and pin == "SCD":
                    stops.append(("flop", instance, None, inverted))
                elif cell.startswith("sg13g2_buf_") or cell.startswith("sg13g2_dlygate"):
                    pending.append((self.pin_net(instance, "X"), inverted))
                elif cell.startswith("sg13g2_inv_"):
                    pending.append((self.pin_net(instance, "Y"), not inverted))
                elif cell == BLOCK and pin == "scan_in":
                    stops.append(("block", instance, bit, inverted))
        return stops

    def trace(self, chain, block_lengths):
        """Walk one chain from its scan input, returning its flops, blocks and inversion."""
        net = f"scan_in[{chain}]"
        flops = []
        blocks = []
        inverted = False
        on_chain = set()
        while True:
            stops = self.next_stops(net)
            if not stops:
                raise ValueError(f"chain {chain} ends at net {net} after {len(flops)} flops")
            if len(stops) > 1:
                names = ", ".join(stop[1] for stop in stops[:4])
                raise ValueError(f"chain {chain} forks at net {net} into {names}")
            kind, name, bit, flipped = stops[0]
            inverted ^= flipped
            if kind == "port":
                return {"chain": chain, "scan_out": name, "flops": flops, "blocks": blocks,
                        "inverted": inverted,
                        "length": len(flops) + sum(block_lengths[bit] for _, bit in blocks)}
            if kind == "flop":
                if name in on_chain:
                    raise ValueError(f"chain {chain} loops at {name}")
                on_chain.add(name)
                flops.append(name)
                net = self.pin_net(name, "Q")
            else:
                if bit not in block_lengths:
                    raise ValueError(f"chain {chain} enters {name} at scan_in[{bit}], which has no length")
                blocks.append((name, bit))
                net = self.pin_net(name, "scan_out", bit)
            if net is None:
                raise ValueError(f"chain {chain} has no net behind {name}")

    def scan_flops(self):
        return {name for name, (cell, _) in self.instances.items() if SCAN_FLOP.match(cell)}


# Cell models

def read_liberty(path):
    """Pins, directions and output functions of each cell."""
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = None
    for line in path.read_text().splitlines():
        line = line.split("/*")[0]
        cell_match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", line)
        pin_match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", line)
        if cell_match:
            cell = cell_match.group(1)
            cells[cell] = {"pins": [], "functions": {}, "sequential": False}
            cell_depth = depth
        elif pin_match and cell is not None:
            pin = pin_match.group(1)
            cells[cell]["pins"].append([pin, None])
            pin_depth = depth
        elif cell is not None and re.match(r"\s*(ff|latch|statetable)\s*\(", line):
            cells[cell]["sequential"] = True
        elif pin is not None:
            direction = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            function = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if direction:
                cells[cell]["pins"][-1][1] = direction.group(1)
            if function:
                cells[cell]["functions"][pin] = function.group(1)
        depth += line.count("{") - line.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
        if cell is not None and depth <= cell_depth:
            cell = None
    return cells


def verilog_function(function, inputs):
    expression = function.strip()
    if expression in ("0", "1"):
        return f"1'b{expression}"
    for name in re.findall(r"[A-Za-z_]\w*", expression):
        if name not in inputs:
            raise ValueError(f"function '{function}' names {name}, which is no input")
    return expression.replace("!", "~").replace("*", " & ").replace("+", " | ")


FLOP_MODEL = """module {name} (Q, CLK, D, RESET_B, SCD, SCE);
  output reg Q;
  input CLK, D, RESET_B, SCD, SCE;
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      Q <= #1 1'b0;
    else
      Q <= #1 SCE ? SCD : D;
endmodule
"""

GATE_MODEL = """module {name} (GCLK, CLK, GATE, SCE);
  output GCLK;
  input CLK, GATE, SCE;
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""


def cell_models(used, liberty, netlists):
    """Models of the cells in use: flops and the clock gate by hand, the rest from Liberty."""
    text = ["`timescale 1ns/10ps\n"]
    for cell in sorted(used):
        if SCAN_FLOP.match(cell):
            text.append(FLOP_MODEL.format(name=cell))
            continue
        if cell == CLOCK_GATE:
            text.append(GATE_MODEL.format(name=cell))
            continue
        if cell in liberty:
            entry = liberty[cell]
            if entry["sequential"]:
                fail(f"no model for the sequential cell {cell}")
            inputs = [pin for pin, direction in entry["pins"] if direction == "input"]
            outputs = [pin for pin, direction in entry["pins"] if direction == "output"]
            lines = [f"module {cell} ({', '.join(outputs + inputs)});"]
            if outputs:
                lines.append(f"  output {', '.join(outputs)};")
            if inputs:
                lines.append(f"  input {', '.join(inputs)};")
            for output in outputs:
                if output not in entry["functions"]:
                    fail(f"{cell}/{output} has no function")
                lines.append(f"  assign {output} = {verilog_function(entry['functions'][output], inputs)};")
            lines.append("endmodule\n")
            text.append("\n".join(lines))
            continue
        # A macro outside the chains gets an empty box whose outputs float, which shift never reads.
        widths = {}
        for netlist in netlists:
            for _, (instance_cell, pins) in netlist.instances.items():
                if instance_cell == cell:
                    for pin, bits in pins.items():
                        widths[pin] = max(widths.get(pin, 1), len(bits))
        declarations = [f"  input [{width - 1}:0] {pin};" for pin, width in sorted(widths.items())]
        text.append(f"module {cell} ({', '.join(sorted(widths))});\n" + "\n".join(declarations) + "\nendmodule\n")
    return "\n".join(text)


def block_model(ports, lengths):
    """The lane as shift registers of its measured chain lengths."""
    names = [name for name, _, _ in ports]
    lines = ["`timescale 1ns/10ps", f"module {BLOCK} ({', '.join(names)});"]
    for name, direction, width in ports:
        vector = f"[{width[0]}:{width[1]}] " if width else ""
        lines.append(f"  {direction} {vector}{name};")
    for chain, length in sorted(lengths.items()):
        lines.append(f"  reg [{length - 1}:0] chain_{chain};")
        lines.append(f"  always @(posedge clk_pix)")
        lines.append(f"    if (scan_en)")
        shifted = f"{{chain_{chain}[{length - 2}:0], scan_in[{chain}]}}" if length > 1 else f"scan_in[{chain}]"
        lines.append(f"      chain_{chain} <= #1 {shifted};")
        lines.append(f"  assign scan_out[{chain}] = chain_{chain}[{length - 1}];")
    lines.append("endmodule\n")
    return "\n".join(lines)


# Testbench

def patterns(chains, longest):
    """Bits to shift in, one row a cycle: a run of ones, a run of zeros, a walking one, then noise."""
    run = longest + 2
    rows = []
    noise = [random.Random(1000 + chain["chain"]) for chain in chains]
    for cycle in range(4 * run):
        row = []
        for position, chain in enumerate(chains):
            if cycle < run:
                bit = 1
            elif cycle < 2 * run:
                bit = 0
            elif cycle < 3 * run:
                bit = 1 if cycle == 2 * run + 1 + chain["chain"] % 8 else 0
            else:
                bit = noise[position].getrandbits(1)
            row.append(bit)
        rows.append(row)
    return run, rows


def testbench(module, ports, chains, run, rows, pattern_file):
    count = len(chains)
    longest = max(chain["length"] for chain in chains)
    cycles = len(rows) + longest + 2
    lines = ["`timescale 1ns/10ps", "module scan_flush_tb;"]
    lines.append(f"  localparam integer CHAINS = {count};")
    lines.append(f"  localparam integer ROWS = {len(rows)};")
    lines.append(f"  localparam integer RUN = {run};")
    lines.append(f"  localparam integer CYCLES = {cycles};")
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inversions = ", ".join(str(int(chain["inverted"])) for chain in chains)
    numbers = ", ".join(str(chain["chain"]) for chain in chains)
    lines.append(f"  localparam integer LENGTH [0:CHAINS-1] = '{{{lengths}}};")
    lines.append(f"  localparam integer INVERTED [0:CHAINS-1] = '{{{inversions}}};")
    lines.append(f"  localparam integer NUMBER [0:CHAINS-1] = '{{{numbers}}};")
    lines.append("")
    lines.append("  reg clock = 1'b0;")
    lines.append("  reg high = 1'bx;")
    lines.append("  reg [CHAINS-1:0] pattern [0:ROWS-1];")
    lines.append("  reg [CHAINS-1:0] chain_in = {CHAINS{1'b0}};")
    lines.append("  wire [CHAINS-1:0] chain_out;")
    lines.append("  integer errors [0:CHAINS-1];")
    lines.append("  integer measured [0:CHAINS-1];")
    lines.append("  integer cycle;")
    lines.append("  integer chain;")
    lines.append("  integer failed;")
    lines.append("  reg expected;")
    lines.append("")

    connections = []
    for name, direction, width in ports:
        if name in CLOCK_PORTS:
            connections.append(f".{name}(clock)")
        elif name in HIGH_PORTS:
            connections.append(f".{name}(high)")
        elif name == "scan_in":
            bits = ", ".join(f"chain_in[{position}]" for position in reversed(range(count)))
            connections.append(f".scan_in({{{bits}}})")
        elif name == "scan_out":
            wires = [f"chain_out[{position}]" for position in reversed(range(count))]
            connections.append(f".scan_out({{{', '.join(wires)}}})")
        elif direction == "input":
            size = width[0] - width[1] + 1 if width else 1
            connections.append(f".{name}({size}'d0)")
        else:
            connections.append(f".{name}()")
    lines.append(f"  {module} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines.append("")
    lines.append(f"  always #{PERIOD_NS // 2} clock = ~clock;")
    lines.append("")
    lines.append("  initial begin")
    lines.append(f"    $readmemb(\"{pattern_file}\", pattern);")
    lines.append("    for (chain = 0; chain < CHAINS; chain = chain + 1) begin")
    lines.append("      errors[chain] = 0;")
    lines.append("      measured[chain] = -1;")
    lines.append("    end")
    lines.append("    #1 high = 1'b1;")
    lines.append("    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin")
    lines.append("      @(negedge clock);")
    lines.append("      for (chain = 0; chain < CHAINS; chain = chain + 1) begin")
    lines.append("        if (cycle >= LENGTH[chain] && cycle - LENGTH[chain] < ROWS) begin")
    lines.append("          expected = pattern[cycle - LENGTH[chain]][chain] ^ INVERTED[chain];")
    lines.append("          if (chain_out[chain] !== expected) begin")
    lines.append("            if (errors[chain] < 3)")
    lines.append("              $display(\"scan-flush: chain %0d cycle %0d scan_out %b, expected %b\", NUMBER[chain], cycle, chain_out[chain], expected);")
    lines.append("            errors[chain] = errors[chain] + 1;")
    lines.append("          end")
    lines.append("        end")
    lines.append("        if (measured[chain] < 0 && cycle > RUN && (chain_out[chain] ^ INVERTED[chain]) === 1'b0)")
    lines.append("          measured[chain] = cycle - RUN;")
    lines.append("      end")
    lines.append("      chain_in = cycle < ROWS ? pattern[cycle] : {CHAINS{1'b0}};")
    lines.append("      if (cycle % 500 == 0)")
    lines.append("        $display(\"scan-flush: cycle %0d of %0d\", cycle, CYCLES);")
    lines.append("    end")
    lines.append("    failed = 0;")
    lines.append("    for (chain = 0; chain < CHAINS; chain = chain + 1) begin")
    lines.append("      if (errors[chain] != 0 || measured[chain] != LENGTH[chain])")
    lines.append("        failed = failed + 1;")
    lines.append("      $display(\"scan-flush: chain %0d length %0d, flushed %0d, %0d bits wrong: %s\", NUMBER[chain], LENGTH[chain],")
    lines.append("               measured[chain], errors[chain], (errors[chain] == 0 && measured[chain] == LENGTH[chain]) ? \"ok\" : \"WRONG\");")
    lines.append("    end")
    lines.append("    if (failed != 0)")
    lines.append("      $error(\"scan-flush: SIMULATION FAIL, %0d chains wrong\", failed);")
    lines.append("    else")
    lines.append("      $display(\"scan-flush: SIMULATION PASS\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule\n")
    return "\n".join(lines)


# Steps

def prepare(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    netlist_path = Path(arguments.netlist)
    if not netlist_path.is_file():
        fail(f"missing netlist {netlist_path}")
    for library in arguments.liberty:
        if not Path(library).is_file():
            fail(f"missing Liberty {library}")

    # Read the block's chain lengths and ports
    block_lengths = {}
    block_ports = []
    if arguments.block:
        block_file = Path(arguments.block)
        if not block_file.is_file():
            fail(f"missing block chains {block_file}, flush the lane first")
        block = json.loads(block_file.read_text())
        block_lengths = {chain["chain"]: chain["length"] for chain in block["chains"]}
        block_ports = [(name, direction, tuple(width) if width else None) for name, direction, width in block["ports"]]

    # Trace every chain
    say(f"reading {netlist_path}")
    netlist = Netlist(netlist_path, {name: direction for name, direction, _ in block_ports})
    say(f"{netlist.module}: {len(netlist.instances)} instances, {len(netlist.scan_flops())} scan flops")
    if "scan_in" not in netlist.widths or "scan_out" not in netlist.widths:
        fail(f"{netlist.module} has no scan_in and scan_out vectors")
    high, low = netlist.widths["scan_in"]
    chain_numbers = range(low, high + 1)
    chains = []
    problems = []
    for chain in chain_numbers:
        try:
            result = netlist.trace(chain, block_lengths)
        except ValueError as error:
            problems.append(str(error))
            continue
        if result["scan_out"] != f"scan_out[{chain}]":
            problems.append(f"chain {chain} leaves at {result['scan_out']}")
        for instance, bit in result["blocks"]:
            lane = re.search(r"u_lane(\d+)$", instance)
            if len(result["blocks"]) != 1 or lane is None or int(lane.group(1)) * LANE_CHAINS + bit != chain:
                problems.append(f"chain {chain} runs through {instance} scan_in[{bit}]")
        if result["inverted"]:
            say(f"chain {chain} is inverted")
        through = ", ".join(f"{instance} chain {bit}" for instance, bit in result["blocks"])
        say(f"chain {chain}: {len(result['flops'])} own flops"
            + (f" and {through}" if through else "") + f", length {result['length']}")
        chains.append(result)
    if chains:
        stitched = set().union(*(set(chain["flops"]) for chain in chains))
        loose = netlist.scan_flops() - stitched
        if loose:
            problems.append(f"{len(loose)} scan flops are on no chain, such as {sorted(loose)[0]}")
    for chain in chains:
        if chain["length"] > arguments.limit:
            problems.append(f"chain {chain['chain']} holds {chain['length']} flops, over {arguments.limit}")
    for problem in problems:
        say(problem)
    if problems:
        fail(f"{len(problems)} faults in the chains of {netlist_path}")

    # Write the chains for the level above
    summary = {"module": netlist.module, "netlist": str(netlist_path),
               "ports": [[name, direction, list(width) if width else None] for name, direction, width in netlist.ports],
               "chains": [{"chain": chain["chain"], "length": chain["length"], "inverted": chain["inverted"],
                           "first": chain["flops"][0] if chain["flops"] else None,
                           "last": chain["flops"][-1] if chain["flops"] else None} for chain in chains]}
    (out / "chains.json").write_text(json.dumps(summary, indent=1) + "\n")

    # Write models, patterns and the testbench
    liberty = {}
    for library in arguments.liberty:
        liberty.update(read_liberty(Path(library)))
    used = {cell for cell, _ in netlist.instances.values() if cell != BLOCK}
    (out / "cells.v").write_text(cell_models(used, liberty, [netlist]))
    files = ["cells.v"]
    if block_lengths:
        (out / "block.v").write_text(block_model(block_ports, block_lengths))
        files.append("block.v")
    longest = max(chain["length"] for chain in chains)
    run, rows = patterns(chains, longest)
    (out / "patterns.mem").write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in rows))
    (out / "scan_flush_tb.v").write_text(
        testbench(netlist.module, netlist.ports, chains, run, rows, str((out / "patterns.mem").resolve())))
    files += [str(netlist_path.resolve()), "scan_flush_tb.v"]
    (out / "files.f").write_text("".join(f"{Path(name) if Path(name).is_absolute() else (out / name).resolve()}\n"
                                         for name in files))
    say(f"{len(chains)} chains traced, {len(rows) + longest + 2} shift cycles to simulate")


def judge(arguments):
    out = Path(arguments.out)
    summary_file = out / "chains.json"
    log_file = Path(arguments.log)
    if not summary_file.is_file() or not log_file.is_file():
        fail(f"missing {summary_file} or {log_file}")
    summary = json.loads(summary_file.read_text())
    log = log_file.read_text(errors="replace")
    wrong = 0
    for chain in summary["chains"]:
        pattern = rf"scan-flush: chain {chain['chain']} length {chain['length']}, flushed (-?\d+), (\d+) bits wrong: ok$"
        if not re.search(pattern, log, re.M):
            say(f"chain {chain['chain']} did not flush at length {chain['length']}")
            wrong += 1
    if arguments.status == 124:
        fail(f"{summary['module']}: the simulation timed out")
    if wrong or "scan-flush: SIMULATION PASS" not in log or arguments.status != 0:
        fail(f"{summary['module']}: {wrong} of {len(summary['chains'])} chains wrong, simulation exit {arguments.status}")
    lengths = ", ".join(f"{chain['chain']}:{chain['length']}" for chain in summary["chains"])
    say(f"PASS {summary['module']}, chains {lengths}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("prepare", help="trace the chains and write the testbench")
    step.add_argument("--netlist", required=True)
    step.add_argument("--liberty", action="append", required=True)
    step.add_argument("--block", help="chains.json of the lane, for the top")
    step.add_argument("--limit", type=int, default=1000)
    step.add_argument("--out", required=True)
    step = steps.add_parser("judge", help="read the simulation log")
    step.add_argument("--out", required=True)
    step.add_argument("--log", required=True)
    step.add_argument("--status", type=int, required=True)
    arguments = parser.parse_args()
    if arguments.step == "prepare":
        prepare(arguments)
    else:
        judge(arguments)


if __name__ == "__main__":
    main()
