#!/usr/bin/env python3
# Test-case generator

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import lut_model as model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

SEEDS = {"workload": 1101, "classes": 2202, "cells": 3303, "curve": 4404, "matrix_low": 5505, "matrix_high": 6606}

CLASS_EXAMPLES = {
    "zero": [0x0000],
    "-zero": [0x8000],
    "subnormal": [0x0001, 0x0155, 0x03FF],
    "-subnormal": [0x8001, 0x82AA, 0x83FF],
    "-normal": [0x8400, 0xBC00, 0xF8E2, 0xFBFF],
    "+inf": [0x7C00],
    "-inf": [0xFC00],
    "nan": [0x7C01, 0x7E00, 0x7FFF, 0xFC01, 0xFE00, 0xFFFF],
}


def fp16(value):
    bits = model.fp16_from_float(abs(value))
    return bits | 0x8000 if value < 0 and bits else bits


def rgb(r, g, b):
    return (r << 32) | (g << 16) | b


def beat_data(pixels):
    return sum(pixel << (48 * k) for k, pixel in enumerate(pixels))


def clamp10(value):
    return min(max(int(round(value)), 0), 1023)


def pack_point(red, green, blue):
    return (clamp10(red) << 20) | (clamp10(green) << 10) | clamp10(blue)


def identity_level(k):
    return (2 * 1023 * k + 15) // 30


# Tables

def random_table(rng):
    return {(r, g, b): rng.getrandbits(30) & 0x3FFFFFFF
            for r in range(16) for g in range(16) for b in range(16)}


def smooth_table(rng):
    phases = [[rng.uniform(0, 2 * math.pi) for _ in range(3)] for _ in range(3)]
    weights = [rng.uniform(0.02, 0.06) for _ in range(3)]
    contrast = rng.uniform(0.8, 1.2)
    table = {}
    for r in range(16):
        for g in range(16):
            for b in range(16):
                axes = (r / 15, g / 15, b / 15)
                luma = 0.25 * axes[0] + 0.6 * axes[1] + 0.15 * axes[2]
                values = []
                for channel in range(3):
                    mixed = 0.85 * axes[channel] + 0.15 * luma
                    shaped = mixed + contrast * 0.08 * math.sin(2 * math.pi * mixed)
                    ripple = weights[channel] * math.sin(3 * axes[0] + phases[channel][0]) \
                        * math.sin(3 * axes[1] + phases[channel][1]) * math.sin(3 * axes[2] + phases[channel][2])
                    values.append(1023 * (shaped + ripple))
                table[(r, g, b)] = pack_point(*values)
    return table


def noisy_identity_table(rng, spread):
    table = {}
    for r in range(16):
        for g in range(16):
            for b in range(16):
                levels = [identity_level(axis) + rng.randint(-spread, spread) for axis in (r, g, b)]
                table[(r, g, b)] = pack_point(*levels)

    # Keep the last point apart from its neighbour on its own axis
    for g in range(16):
        for b in range(16):
            for channel, shift in enumerate((20, 10, 0)):
                last = [(15, g, b), (g, 15, b), (g, b, 15)][channel]
                before = [(14, g, b), (g, 14, b), (g, b, 14)][channel]
                if (table[last] >> shift) & 1023 == (table[before] >> shift) & 1023:
                    table[last] ^= 1 << shift
    return table


# Streams

def framed_stream(pixel_beats, line_beats, frame_lines, idle=None):
    """Beats with tlast every line_beats and tuser every frame; idle(n) gives gaps before beat n."""
    cycles = []
    for n, pixels in enumerate(pixel_beats):
        if idle is not None:
            cycles.extend([None] * idle(n))
        tuser = int(n % (line_beats * frame_lines) == 0)
        tlast = int(n % line_beats == line_beats - 1)
        cycles.append((beat_data(pixels), tuser, tlast))
    return cycles


def named(values):
    return {model.register_address(name): value for name, value in values.items()}


def curve(channel, log_slope, log_offset, toe_break, toe_slope, toe_offset):
    values = (log_slope, log_offset & 0xFFFF, toe_break, toe_slope, toe_offset & 0xFFFF)
    return {model.register_address(name, channel): value for name, value in zip(model.CURVE_NAMES, values)}


def workload_case(rng):
    registers = named({
        "GAIN_R": fp16(1.85), "GAIN_G": fp16(1.0), "GAIN_B": fp16(1.45),
        "M_RR": fp16(1.62), "M_RG": fp16(-0.47), "M_RB": fp16(-0.15),
        "M_GR": fp16(-0.24), "M_GG": fp16(1.43), "M_GB": fp16(-0.19),
        "M_BR": fp16(0.04), "M_BG": fp16(-0.52), "M_BB": fp16(1.48),
        "DITHER": 1,
    })

    # Draw a lit scene with soft gradients and sensor noise
    beats = []
    for n in range(2000):
        line = n // 100
        pixels = []
        for k in range(4):
            column = 4 * (n % 100) + k
            light = 2.0 ** (-6 + 11 * (column / 400) + 1.5 * math.sin(line / 3.0))
            tint = [1.0, 0.8 + 0.2 * math.sin(column / 37.0), 0.6 + 0.3 * math.cos(line / 5.0)]
            pixels.append(rgb(*[fp16(light * t * rng.uniform(0.9, 1.1)) for t in tint]))
        beats.append(pixels)
    return registers, smooth_table(rng), framed_stream(beats, 100, 10)


def classes_case(rng):
    registers = named({
        "GAIN_R": fp16(2.0), "GAIN_G": fp16(1.0), "GAIN_B": fp16(1.5),
        "M_RR": fp16(1.5), "M_RG": fp16(1.0), "M_RB": fp16(1.0),
        "M_GR": fp16(1.0), "M_GG": fp16(-1.0), "M_GB": 0x7E01,
        "M_BR": 0xFC00, "M_BG": 0x7C00, "M_BB": 0x0200,
    })

    # Show negative values in the toe
    for channel in range(3):
        registers.update(curve(channel, 0x0400, 0x0800, 0x1C00, 0x0800, 0x0200))

    # Rotate every class through every channel and lane, then mix at random
    names = sorted(CLASS_EXAMPLES) + ["normal", "large"]

    def value_of(name):
        if name == "normal":
            return fp16(2.0 ** rng.uniform(-14, 15.9))
        if name == "large":
            return fp16(rng.uniform(20000, 65504))
        return rng.choice(CLASS_EXAMPLES[name])

    beats = []
    for n in range(len(names) * 3):
        beats.append([rgb(*[value_of(names[(n + k + 3 * c) % len(names)]) for c in range(3)]) for k in range(4)])
    beats.append([rgb(0x78E2, 0x7753, 0x7753)] * 4)
    for n in range(300):
        beats.append([rgb(*[value_of(rng.choice(names)) for _ in range(3)]) for _ in range(4)])
    return registers, random_table(rng), framed_stream(beats, 64, 4)


def code_inputs(registers):
    """FP16 patterns per channel and code, found through the front end."""
    found = [{}, {}, {}]
    for channel in range(3):
        for bits in range(0, 0x7C00):
            channels = [0, 0, 0]
            channels[channel] = bits
            code = model.codes_of(registers, rgb(*channels))[channel]
            found[channel].setdefault(code, bits)
    return found


def cells_case(rng):
    registers = {}
    inputs = code_inputs(model.reset_registers())
    missing = [code for code in range(4096) if any(code not in found for found in inputs)]
    if missing:
        raise RuntimeError("codes not reachable with the reset curve: %s" % missing[:8])

    def cell_code(index):
        top = 273 if index == 14 else 272
        return 273 * index + rng.randint(0, top)

    # Special codes on every axis, parity classes and the edge cells
    specials = [0, 1, 272, 273, 4094, 4095]
    triples = []
    for axis in range(3):
        for code in specials:
            for _ in range(4):
                triple = [rng.randint(0, 4095) for _ in range(3)]
                triple[axis] = code
                triples.append(triple)
        for index in (0, 14):
            for _ in range(8):
                triple = [rng.randint(0, 4095) for _ in range(3)]
                triple[axis] = cell_code(index)
                triples.append(triple)
    for parity in range(8):
        for _ in range(24):
            bits = [(parity >> 2) & 1, (parity >> 1) & 1, parity & 1]
            triples.append([cell_code(2 * rng.randint(0, 6) + 1 if bit else 2 * rng.randint(0, 7)) for bit in bits])
    for code in specials:
        triples.append([code, code, code])
    while len(triples) % 4 or len(triples) < 1200:
        triples.append([rng.randint(0, 4095) for _ in range(3)])
    rng.shuffle(triples)

    pixels = [rgb(*[inputs[c][triple[c]] for c in range(3)]) for triple in triples]
    beats = [pixels[i:i + 4] for i in range(0, len(pixels), 4)]
    return registers, noisy_identity_table(rng, 48), framed_stream(beats, 50, 6)


def curve_case(rng):
    registers = named({
        "M_RG": fp16(-0.25), "M_GB": fp16(-0.125), "M_BR": fp16(-0.0625),
    })
    registers.update(curve(0, 0x0400, 0x0800, fp16(2.0 ** -6), 0x0600, 0x0080))
    registers.update(curve(1, 0x0C00, -0x0300, fp16(1.0), 0x0100, -0x0040))
    registers.update(curve(2, 0xFFFF, 0x0800, fp16(2.0 ** -14), 0xFFFF, 0x7FFF))

    def value():
        choice = rng.random()
        if choice < 0.05:
            return 0
        if choice < 0.25:
            return fp16(2.0 ** rng.uniform(-0.2, 0.2))
        if choice < 0.4:
            return fp16(2.0 ** rng.uniform(-12, -4))
        return fp16(2.0 ** rng.uniform(-14, 9))

    beats = [[rgb(value(), value(), value()) for _ in range(4)] for _ in range(900)]

    # Scatter idle cycles, single and in bursts
    def idle(n):
        if n == 0:
            return 0
        draw = rng.random()
        if draw < 0.15:
            return 1
        if draw < 0.2:
            return rng.randint(2, 40)
        return 0

    return registers, random_table(rng), framed_stream(beats, 64, 5, idle)


# Matrix sweeps, one register set per segment

LOW_EXPONENTS = [1, 2, 4, 8, 3, 5, 9, 16]
HIGH_EXPONENTS = [30, 29, 27, 23, 15, 16, 31, 28]
GAIN_EXPONENTS = [1, 2, 4, 8, 16, 30, 29, 27, 23, 15]

# Three curve families: a fine toe for tiny values of both signs, a wide log up to 65504, and a log of
# every positive value with a toe that resolves small negative values.
CURVE_FAMILIES = [
    (0x0400, 0x0900, 0x1800, 0xFFFF, 0x0800),
    (0x0200, 0x0700, 0x0400, 0x0010, 0x0F00),
    (0x0100, 0x0400, 0x0000, 0x0400, 0x0C00),
]


def sweep_coefficient(rng, exponents, segment, position):
    exponent = exponents[(segment + position) % len(exponents)]
    sign = (segment // len(exponents) + segment + position) % 2
    mantissa = 0 if exponent == 31 else rng.getrandbits(10)
    return (sign << 15) | (exponent << 10) | mantissa


def sweep_gains(rng, segment):
    if segment % 2 == 0:
        return [0x3C00] * 3
    return [(GAIN_EXPONENTS[(segment // 2 + channel) % len(GAIN_EXPONENTS)] << 10) | rng.getrandbits(10)
            for channel in range(3)]


def sweep_registers(gains, coefficients, segment):
    values = {"GAIN_" + name: gain for name, gain in zip("RGB", gains)}
    values.update(zip(model.MATRIX_NAMES, coefficients))
    registers = named(values)
    for channel in range(3):
        registers.update(curve(channel, *CURVE_FAMILIES[(segment + channel) % len(CURVE_FAMILIES)]))
    return registers


def sweep_pixels(rng):
    """Every channel exponent in every channel alone, equal and nearly equal channels, and mixes."""
    pixels = []
    for exponent in range(1, 31):
        for channel in range(3):
            channels = [0, 0, 0]
            channels[channel] = (exponent << 10) | rng.getrandbits(10)
            pixels.append(rgb(*channels))
    for exponent in range(1, 31, 2):
        value = (exponent << 10) | rng.getrandbits(10)
        pixels.append(rgb(value, value, value))
        pixels.append(rgb(value, value + 1, value))
    for _ in range(20):
        pixels.append(rgb(*[(rng.randint(1, 30) << 10) | rng.getrandbits(10) for _ in range(3)]))
    return pixels


def lane_rotation(pixels):
    """Beats in which every lane sees every pixel, each lane shifted by a quarter of the list."""
    shift = len(pixels) // 4
    return [[pixels[(n + k * shift) % len(pixels)] for k in range(4)] for n in range(len(pixels))]


def cancel_coefficients(a, b, c):
    """Rows that sum to zero when all three channels are equal."""
    return [a, a ^ 0x8000, c, b, c ^ 0x8000, c, b ^ 0x8000, a, b]


def matrix_case(rng, exponents, cancels):
    segments = []
    for segment in range(2 * len(exponents)):
        coefficients = [sweep_coefficient(rng, exponents, segment, position) for position in range(9)]
        registers = sweep_registers(sweep_gains(rng, segment), coefficients, segment)
        segments.append((registers, framed_stream(lane_rotation(sweep_pixels(rng)), 50, 1000)))
    for index, (a, b, c) in enumerate(cancels):
        registers = sweep_registers([0x3C00] * 3, cancel_coefficients(a, b, c), index)
        segments.append((registers, framed_stream(lane_rotation(sweep_pixels(rng)), 50, 1000)))
    return segments, random_table(rng)


def matrix_low_case(rng):
    return matrix_case(rng, LOW_EXPONENTS, [(0x0C55, 0x1111, 0x0A0F), (0x2D03, 0x0511, 0x3E21)])


def matrix_high_case(rng):
    return matrix_case(rng, HIGH_EXPONENTS, [(0x7A10, 0x7BFF, 0x5A5A), (0x7C00, 0x6D03, 0x79AB)])


CASES = {"workload": workload_case, "classes": classes_case, "cells": cells_case, "curve": curve_case,
         "matrix_low": matrix_low_case, "matrix_high": matrix_high_case}
SEGMENTED = {"matrix_low", "matrix_high"}


# Ring words, expected output and files

def ring_words(registers, table=None):
    values = model.reset_registers()
    values.update(registers)
    words = []
    for address in model.REGISTER_ADDRESSES:
        words += model.register_packet(address, values[address])
    words += model.register_packet(model.COMMIT, 0)
    if table is None:
        return words
    for r in range(16):
        for g in range(16):
            for b in range(16):
                words += model.point_packet(r, g, b, table[(r, g, b)])
    return words


def load(top, words):
    for start in range(0, len(words), 2 * model.FIFO_DEPTH):
        out = top.ring_words(words[start:start + 2 * model.FIFO_DEPTH])
        for header in out[0::2]:
            if model.decode_header(header).status != model.STATUS_DONE:
                raise RuntimeError("ring write refused: 0x%08X" % header)
        top.drain()


def product_exponent(a, b):
    """Exponent of a product before it is flushed or held, with the carry of the significands."""
    _, exponent_a, mantissa_a = model.fields(a)
    _, exponent_b, mantissa_b = model.fields(b)
    carry = (1024 + mantissa_a) * (1024 + mantissa_b) >= 1 << 21
    return exponent_a + exponent_b - 15, exponent_a + exponent_b - 15 + carry


def note_products(registers, pixel, seen):
    """Record which product and sum events the white balance and matrix saw."""
    channels = [(pixel >> (32 - 16 * channel)) & 0xFFFF for channel in range(3)]
    for channel in range(3):
        value = model.reduce_input(channels[channel])
        gain = model.reduce_input(registers[channel])
        if value and gain:
            _, exponent = product_exponent(value, gain)
            seen["gain under" if exponent <= 0 else "gain over" if exponent >= 31 else "gain normal"].add(channel)
    balanced, _ = model.front_values(registers, pixel)
    for row in range(3):
        total = 0
        terms = 0
        for column in range(3):
            position = 3 * row + column
            raw = registers[0x010 + position]
            coefficient = model.reduce_coefficient(raw)
            seen["patterns"].add((position, (raw >> 10) & 31))
            if not coefficient or not balanced[column]:
                continue
            terms += 1
            total += model.units(model.multiply(coefficient, balanced[column]))
            exponent_sum, exponent = product_exponent(coefficient, balanced[column])
            for event, happened in (("under", exponent <= 0), ("one", exponent == 1), ("over", exponent >= 31),
                                    ("sum 32", exponent_sum >= 32)):
                if happened:
                    seen[event].add(position)
        if terms >= 2 and total == 0:
            seen["cancel"].add(row)
        if total and abs(total).bit_length() - 10 >= 31:
            seen["saturate"].add(row)


def simulate(segments):
    """Run (ring words, cycles) segments, each after the writes before it have drained."""
    top = model.LutTop()
    results = []
    seen = {"codes": [set(), set(), set()], "classes": set(), "parities": set(), "indices": [set(), set(), set()]}
    for key in ("gain under", "gain normal", "gain over", "patterns", "under", "one", "over", "sum 32", "cancel",
                "saturate"):
        seen[key] = set()
    for words, cycles in segments:
        load(top, words)
        for beat in cycles:
            out = top.cycle(beat)
            if out is None:
                continue
            results.append(out)
            for k, lane in enumerate(top.lanes):
                pixel = model.split_beat(beat[0])[k]
                for channel in range(3):
                    seen["classes"].add(model.fp16_class((pixel >> (32 - 16 * channel)) & 0xFFFF))
                    seen["codes"][channel].add(lane.trace.codes[channel])
                    seen["indices"][channel].add(lane.trace.cells[channel][0])
                seen["parities"].add(tuple(cell[0] & 1 for cell in lane.trace.cells))
                if k == 0:
                    note_products(lane.active, pixel, seen)
    return results, seen


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def write_case(directory, name, segments, results):
    words = []
    inputs = []
    ends = []
    for segment_words, cycles in segments:
        words += segment_words
        for beat in cycles:
            if beat is None:
                inputs.append(0)
            else:
                tdata, tuser, tlast = beat
                inputs.append((tlast << 194) | (tuser << 193) | (1 << 192) | tdata)
        ends += [len(words), len(inputs)]
    outputs = [(tlast << 121) | (tuser << 120) | tdata for tdata, tuser, tlast in results]
    lengths = [len(words), len(inputs), len(outputs)]
    if len(segments) > 1:
        lengths += [len(segments)] + ends
    write_hex(os.path.join(directory, name + ".ring.hex"), words, 8)
    write_hex(os.path.join(directory, name + ".in.hex"), inputs, 52)
    write_hex(os.path.join(directory, name + ".out.hex"), outputs, 32)
    write_hex(os.path.join(directory, name + ".len.hex"), lengths, 8)


def summary(name, segments, results, seen):
    cycles = [beat for _, segment_cycles in segments for beat in segment_cycles]
    valid = sum(beat is not None for beat in cycles)
    special = (0, 1, 272, 273, 4094, 4095)
    codes = " ".join("%s:%d,%s" % (axis, len(found), "".join("x" if code in found else "-" for code in special))
                     for axis, found in zip("RGB", seen["codes"]))
    edges = "".join("x" if index in found else "-" for found in seen["indices"] for index in (0, 14))
    text = "%s: %d cycles, %d beats, %d output beats, codes %s, index 0/14 %s, %d cell parities, classes %s" % (
        name, len(cycles), valid, len(results), codes, edges, len(seen["parities"]),
        ",".join(sorted(seen["classes"])))
    if len(segments) > 1:
        patterns = " ".join("%d:%d" % (exponent, sum((position, exponent) in seen["patterns"] for position in range(9)))
                            for exponent in (1, 2, 4, 8, 16, 30))
        events = " ".join("%s %d" % (event, len(seen[event])) for event in ("under", "one", "over", "sum 32"))
        text += "\n  %d segments; products in 9 terms: %s; rows: cancel %d, saturate %d; " \
                "gains in 3 channels: under %d, over %d; exponents in 9 terms %s" % (
                    len(segments), events, len(seen["cancel"]), len(seen["saturate"]), len(seen["gain under"]),
                    len(seen["gain over"]), patterns)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", default=list(CASES))
    parser.add_argument("--out", default=os.path.join(REPOSITORY, "tests", "cases"))
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    for name in arguments.names:
        print("generating %s" % name, flush=True)
        made = CASES[name](random.Random(SEEDS[name]))
        if name in SEGMENTED:
            register_sets, table = made
        else:
            registers, table, cycles = made
            register_sets = [(registers, cycles)]

        # The table goes with the first segment only
        segments = [(ring_words(registers, table if index == 0 else None), cycles)
                    for index, (registers, cycles) in enumerate(register_sets)]
        results, seen = simulate(segments)
        if len(results) != sum(beat is not None for _, cycles in segments for beat in cycles):
            raise RuntimeError("%s: output beats do not match input beats" % name)
        write_case(arguments.out, name, segments, results)
        print(summary(name, segments, results, seen), flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
