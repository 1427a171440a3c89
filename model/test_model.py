#!/usr/bin/env python3
# Reference model self-test

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import lut_model as model

CHECKS = []
settings = argparse.Namespace(pair_blue=85)


def check(function):
    CHECKS.append(function)
    return function


def expect(actual, expected, what):
    if actual != expected:
        raise AssertionError("%s: got %r, expected %r" % (what, actual, expected))


def identity_level(k):
    return (2 * 1023 * k + 15) // 30


def identity_point(r, g, b):
    return (identity_level(r) << 20) | (identity_level(g) << 10) | identity_level(b)


def filled_memory(point=identity_point):
    memory = model.TableMemory()
    for r in range(16):
        for g in range(16):
            for b in range(16):
                memory.write_point(model.point_address(r, g, b), point(r, g, b))
    return memory


def pixel(r, g, b):
    return (r << 32) | (g << 16) | b


def commit_lane(lane, registers):
    for address, value in registers.items():
        lane.write(False, address, value)
    lane.write(False, model.COMMIT, 0)
    while lane.queue:
        lane.cycle(None)


# Index and fraction

@check
def top_codes():
    expect(model.index_fraction(4095), (14, 256), "code 4095")
    expect(model.index_fraction(4094), (14, 255), "code 4094")
    expect(model.index_fraction(0), (0, 0), "code 0")
    expect(model.index_fraction(272), (0, 255), "code 272")
    expect(model.index_fraction(273), (1, 0), "code 273")


@check
def top_code_reaches_last_point():
    lane = model.Lane(0, filled_memory())
    result = lane.cycle(pixel(0x5C00, 0x5C00, 0x5C00), sof=True)
    expect(lane.trace.codes, (4095, 4095, 4095), "codes of 256.0")
    expect(result, (1023 << 20) | (1023 << 10) | 1023, "identity table at the top code")


# Input classes

@check
def input_classes():
    cases = {
        0x0000: 0, 0x8000: 0, 0x0001: 0, 0x03FF: 0, 0x8001: 0, 0x83FF: 0,
        0xBC00: 0, 0xFBFF: 0, 0xFC00: 0, 0x7C00: 0x7BFF, 0x7C01: 0, 0x7E00: 0,
        0xFE00: 0, 0xFFFF: 0, 0x0400: 0x0400, 0x3C00: 0x3C00, 0x7BFF: 0x7BFF,
    }
    for bits, value in cases.items():
        expect(model.reduce_input(bits), value, "input 0x%04X" % bits)


@check
def coefficient_classes():
    cases = {
        0x0000: 0, 0x8000: 0, 0x0001: 0, 0x8001: 0, 0x7E00: 0, 0xFE00: 0,
        0x7C00: 0x7BFF, 0xFC00: 0xFBFF, 0xBC00: 0xBC00, 0x3C00: 0x3C00,
    }
    for bits, value in cases.items():
        expect(model.reduce_coefficient(bits), value, "coefficient 0x%04X" % bits)


@check
def classes_through_lane():
    lane = model.Lane(1, filled_memory())
    expected = {0x0000: 0, 0x8000: 0, 0x0200: 0, 0x8200: 0, 0xC000: 0, 0xFC00: 0,
                0x7E00: 0, 0xFE01: 0, 0x7C00: 1023, 0x5C00: 1023}
    for bits, value in expected.items():
        result = lane.cycle(pixel(bits, bits, bits))
        expect(result, (value << 20) | (value << 10) | value, "pixel of 0x%04X" % bits)


# Products and sums

@check
def products():
    expect(model.multiply(0x3E00, 0x3E00), 0x4080, "1.5 x 1.5")
    expect(model.multiply(0xBC00, 0x4000), 0xC000, "-1 x 2")
    expect(model.multiply(0x0400, 0x0400), 0x0000, "underflow")
    expect(model.multiply(0x0000, 0x7BFF), 0x0000, "zero operand")
    expect(model.multiply(0x78E2, 0x4000), 0x7BFF, "40000 x 2.0")
    expect(model.multiply(0xF8E2, 0x4000), 0xFBFF, "-40000 x 2.0")


@check
def highlight_saturates():
    registers = model.reset_registers()
    registers.update({0x000: 0x4000, 0x001: 0x3C00, 0x002: 0x3E00})
    balanced, mixed = model.front_values(registers, pixel(0x78E2, 0x7753, 0x7753))
    expect(balanced, [0x7BFF, 0x7753, 0x797E], "white balance of (40000, 30000, 30000)")
    expect(mixed[0], 0x7BFF, "red after identity matrix")

    # Subtract green from red, then add all three
    registers.update({0x013: 0x3C00, 0x014: 0xBC00, 0x015: 0x0000})
    registers.update({0x016: 0x3C00, 0x017: 0x3C00, 0x018: 0x3C00})
    _, mixed = model.front_values(registers, pixel(0x78E2, 0x7753, 0x7753))
    expect(mixed[1], 0x7855, "65504 - 30000")
    expect(mixed[2], 0x7BFF, "three large terms")
    expect(model.codes_of(registers, pixel(0x78E2, 0x7753, 0x7753))[0], 4095, "red code")


@check
def products_against_float():
    rng = random.Random(7)
    for _ in range(20000):
        a = rng.randint(0x0400, 0x7BFF) | (rng.getrandbits(1) << 15)
        b = rng.randint(0x0400, 0x7BFF)
        exact = model.fp16_value(a) * model.fp16_value(b)
        expected = model.fp16_from_float(min(abs(exact), 65504.0))
        if exact < 0 and expected:
            expected |= 0x8000
        expect(model.multiply(a, b), expected, "0x%04X x 0x%04X" % (a, b))


@check
def sums_against_float():
    rng = random.Random(11)
    for _ in range(20000):
        terms = [rng.randint(0x0400, 0x7BFF) | (rng.getrandbits(1) << 15) for _ in range(3)]
        exact = sum(model.fp16_value(term) for term in terms)
        expected = model.fp16_from_float(min(abs(exact), 65504.0))
        if exact < 0 and expected:
            expected |= 0x8000
        expect(model.sum_to_fp16(sum(model.units(term) for term in terms)), expected,
               "sum of %s" % ["0x%04X" % term for term in terms])


@check
def log_level_accuracy():
    worst = 0.0
    for x in range(0x0400, 0x7C00):
        worst = max(worst, abs(model.log_level(x) - 1024 * math.log2(model.fp16_value(x))))
    if worst > 1.7:
        raise AssertionError("log level is %.3f units from log2" % worst)


@check
def cancelling_sum_is_positive_zero():
    expect(model.sum_to_fp16(model.units(0x3C00) + model.units(0xBC00)), 0x0000, "1 - 1")
    expect(model.sum_to_fp16(-model.units(0x3C00)), 0xBC00, "-1")
    expect(model.sum_to_fp16(1 << 9), 0x0000, "below the smallest normal")


# Log curve

@check
def default_curve():
    curve = model.channel_curve(model.reset_registers(), 0)
    expect(model.log_code(0x1C00, curve), 0, "2^-8")
    expect(model.log_code(0x5C00, curve), 4095, "2^8")
    expect(model.log_code(0x3C00, curve), 2048, "1.0")
    expect(model.log_code(0x3E00, curve), 2197, "1.5")
    expect(model.log_code(0x1BFF, curve), 0, "below the toe break")


@check
def toe_and_clamp():
    curve = (0x0400, 0x0800, 0x1C00, 0x0400, 100)
    expect(model.log_code(0x1400, curve), 116, "toe at 2^-10")
    expect(model.log_code(0xB800, curve), 0, "toe at -0.5")
    expect(model.log_code(0x0000, curve), 100, "toe at zero")
    expect(model.log_code(0x4000, (0xFFFF, 0x0800, 0x1C00, 0, 0)), 4095, "large slope")
    expect(model.log_code(0x3C00, (0x0400, 0xFF00, 0x1C00, 0, 0)), 0, "negative offset")


# Pair word steering

@check
def pair_word_steering():
    memory = filled_memory()
    codes = (273, 273, 342)
    expect([model.index_fraction(code) for code in codes], [(1, 0), (1, 0), (1, 64)], "cell of (1, 1, 1.25)")
    blue = model.lookup(memory, codes, (8, 8, 8)) & 1023
    expect(blue, settings.pair_blue, "blue at (1, 1, 1.25)")

    # Reach the same cell from the pixel input
    curve = model.channel_curve(model.reset_registers(), 0)
    inputs = {}
    for bits in range(0x0400, 0x7C00):
        inputs.setdefault(model.log_code(bits, curve), bits)
    lane = model.Lane(2, memory)
    result = lane.cycle(pixel(inputs[273], inputs[273], inputs[342]), sof=True)
    expect(lane.trace.codes, codes, "codes of the found pixel")
    expect(result & 1023, settings.pair_blue, "blue of the found pixel")

    # Confirm the swapped steering would be visible
    swapped = (((identity_level(2) * 192 + identity_level(1) * 64) >> 4) + 8) >> 4
    expect(swapped, 119, "blue with swapped corners")


@check
def corners_match_points():
    def point(r, g, b):
        return (r * 7919 + g * 104729 + b * 1299709) & 0x3FFFFFFF

    memory = filled_memory(point)
    for index_r in range(15):
        for index_g in range(15):
            for index_b in range(15):
                corner = memory.corners(index_r, index_g, index_b)
                for dr in (0, 1):
                    for dg in (0, 1):
                        for db in (0, 1):
                            expect(corner[dr][dg][db], point(index_r + dr, index_g + dg, index_b + db),
                                   "corner of cell (%d, %d, %d)" % (index_r, index_g, index_b))


# Table writes in idle slots

@check
def pair_write_halves():
    lane = model.Lane(0, filled_memory())
    new = 0x12345678 & 0x3FFFFFFF
    lane.write(True, model.point_address(1, 1, 5), new)
    for _ in range(5):
        lane.cycle(pixel(0x3C00, 0x3C00, 0x3C00))
    expect(lane.memory.corners(1, 1, 5)[0][0][0], identity_point(1, 1, 5), "no slot yet")

    lane.cycle(None)
    expect(lane.memory.corners(1, 1, 5)[0][0][0], new, "lower copy after one slot")
    expect(lane.memory.corners(1, 1, 4)[0][0][1], identity_point(1, 1, 5), "upper copy after one slot")

    lane.cycle(None)
    expect(lane.memory.corners(1, 1, 4)[0][0][1], new, "upper copy after two slots")
    expect(len(lane.queue), 0, "queue after the pair write")


@check
def pair_edges_take_one_slot():
    lane = model.Lane(0, filled_memory())
    lane.write(True, model.point_address(3, 5, 0), 111)
    lane.write(True, model.point_address(3, 5, 15), 222)
    lane.cycle(None)
    expect(len(lane.queue), 1, "queue after point at b = 0")
    lane.cycle(None)
    expect(len(lane.queue), 0, "queue after point at b = 15")
    expect(lane.memory.corners(3, 5, 0)[0][0][0], 111, "point (3, 5, 0)")
    expect(lane.memory.corners(3, 5, 14)[0][0][1], 222, "point (3, 5, 15)")


@check
def pair_neighbours_both_kept():
    lane = model.Lane(0, filled_memory())
    lane.write(True, model.point_address(3, 3, 6), 333)
    lane.write(True, model.point_address(3, 3, 7), 444)
    for _ in range(4):
        lane.cycle(None)
    expect(lane.memory.corners(3, 3, 6)[0][0], [333, 444], "pair word of (3, 3, 6)")


@check
def table_write_blocks_queue():
    lane = model.Lane(0, filled_memory())
    lane.write(True, model.point_address(0, 0, 0), 0)
    lane.write(False, 0x000, 0x4000)
    for _ in range(10):
        lane.cycle(pixel(0x3C00, 0x3C00, 0x3C00))
    expect(lane.shadow[0x000], 0x3C00, "register write behind a waiting table write")
    lane.cycle(None)
    lane.cycle(None)
    expect(lane.shadow[0x000], 0x4000, "register write after the slot")


@check
def configuration_beats():
    lane = model.Lane(0)
    first = model.cfg_beats(False, model.register_address("GAIN_R"), 0x4000)
    second = model.cfg_beats(True, model.point_address(15, 0, 1), 0x2ABCDEF0)
    expect(second, [(1, 0x1F01), (0, 0x2ABC), (0, 0xDEF0)], "beats of a table write")
    for start, data in first[:2] + second:
        lane.cfg_beat(start, data)
    expect(list(lane.queue), [model.ConfigWrite(True, 0xF01, 0x2ABCDEF0)], "queue after a dropped write")


# Commit

@check
def commit_at_frame_start():
    lane = model.Lane(0, filled_memory())
    lane.write(False, 0x000, 0x4000)
    lane.write(False, model.COMMIT, 0)
    lane.write(False, 0x000, 0x4400)
    for _ in range(4):
        lane.cycle(None)
    expect(lane.shadow[0x000], 0x4000, "shadow while the commit is armed")

    lane.cycle(pixel(0x3C00, 0, 0))
    expect(lane.trace.balanced[0], 0x3C00, "pixel before the frame start")
    lane.cycle(pixel(0x3C00, 0, 0), sof=True)
    expect(lane.trace.balanced[0], 0x4000, "first pixel of the frame")

    for _ in range(model.COMMIT_TRAVEL + 1):
        lane.cycle(pixel(0x3C00, 0, 0))
    expect(lane.shadow[0x000], 0x4400, "shadow after the commit has travelled")
    lane.cycle(pixel(0x3C00, 0, 0), sof=True)
    expect(lane.trace.balanced[0], 0x4000, "next frame without a commit")

    lane.write(False, model.COMMIT, 0)
    lane.cycle(None)
    lane.cycle(pixel(0x3C00, 0, 0))
    expect(lane.trace.balanced[0], 0x4000, "armed, inside the frame")
    lane.cycle(pixel(0x3C00, 0, 0), sof=True)
    expect(lane.trace.balanced[0], 0x4400, "second commit")


@check
def undefined_register_ignored():
    lane = model.Lane(0)
    before = dict(lane.shadow)
    lane.write(False, 0x003, 0x1234)
    lane.write(False, 0x025, 0x1234)
    lane.write(False, model.DITHER, 0xFFFE)
    for _ in range(4):
        lane.cycle(None)
    expect(lane.shadow, before, "shadow after undefined writes and DITHER bits 15:1")


# Dither

@check
def dither_sequences():
    hand = {0: [0x2ACE, 0x559D, 0xAB3A, 0x5674], 3: [0xEACE, 0xD59C, 0xAB39, 0x5672]}
    for lane_id, states in hand.items():
        expected = [model.dither_values(state, True) for state in states + states[:1]]

        # Step on pixels only, and restart at the next frame
        lane = model.Lane(lane_id, filled_memory())
        commit_lane(lane, {model.DITHER: 1})
        dithers = []
        for step in range(4):
            lane.cycle(pixel(0x3C00, 0x3C00, 0x3C00), sof=(step == 0))
            dithers.append(lane.trace.dither)
            lane.cycle(None)
        lane.cycle(pixel(0x3C00, 0x3C00, 0x3C00), sof=True)
        dithers.append(lane.trace.dither)
        expect(dithers, expected, "dither of lane %d" % lane_id)


@check
def dither_first_pixel_after_reset():
    lane = model.Lane(3, filled_memory())
    lane.cycle(pixel(0x3C00, 0x3C00, 0x3C00))
    expect(lane.trace.state, 0xEACE, "state of the first pixel without tuser")
    lane.cycle(pixel(0x3C00, 0x3C00, 0x3C00))
    expect(lane.trace.state, 0xD59C, "state of the second pixel with dither off")


@check
def dither_reaches_output():
    lane = model.Lane(0, filled_memory())
    commit_lane(lane, {model.DITHER: 1})
    lane.cycle(pixel(0x3C00, 0x3C00, 0x3C00), sof=True)
    result = lane.cycle(pixel(0x3C00, 0x3C00, 0x3C00))

    # Code 2048 is cell 7 at fraction 128, so Y = 8 x (477 + 546) = 8184 in every channel
    expect(lane.trace.cells, [(7, 128)] * 3, "cells of 1.0")
    expect(lane.trace.dither, (0xD, 0x9, 0x5), "dither of the second pixel")
    expect(result, (512 << 20) | (512 << 10) | 511, "dithered output")


# Ring packets

@check
def packet_round_trip():
    for fields in [(0x01, 1, 0, 0x2ABC, 0), (0xFF, 2, 3, 0xFFFF, 3), (0x00, 0, 1, 0x0000, 1)]:
        node, op, status, address, reserved = fields
        word = model.encode_header(node, op, status, address, reserved)
        expect(tuple(model.decode_header(word)), (node, op, status, reserved, address), "header 0x%08X" % word)
    expect(model.write_packet(0x1000, 0x3C00), [0x01101000, 0x00003C00], "register write packet")
    expect(model.point_packet(15, 0, 1, 0x3FFFFFFF), [0x01102F01, 0x3FFFFFFF], "table write packet")


@check
def node_outcomes():
    top = model.LutTop()

    def send(words):
        out = top.ring_words(words)
        return model.decode_header(out[0]).status, out[1]

    expect(send(model.read_packet(model.RING_ID)), (1, 0x4C550104), "read ID")
    expect(send(model.read_packet(model.RING_STATUS)), (1, 0x00000017), "first STATUS read")
    expect(send(model.read_packet(model.RING_STATUS)), (1, 0x00000014), "second STATUS read")
    expect(send(model.write_packet(model.RING_SCRATCH, 0xDEADBEEF)), (1, 0xDEADBEEF), "write SCRATCH")
    expect(send(model.read_packet(model.RING_SCRATCH)), (1, 0xDEADBEEF), "read SCRATCH")
    expect(send(model.write_packet(model.RING_ID, 5)), (2, 5), "write ID")
    expect(send(model.register_packet(0x001, 0x4000)), (1, 0x4000), "write GAIN_G")
    expect(send(model.read_packet(0x1001)), (1, 0x4000), "read GAIN_G copy")
    expect(send(model.read_packet(0x10FF)), (2, 0), "read COMMIT")
    expect(send(model.read_packet(0x1003)), (2, 0), "read undefined register")
    expect(send(model.read_packet(0x2000)), (2, 0), "read table point")
    expect(send(model.read_packet(0x3000)), (2, 0), "read undefined address")

    # Forward unchanged what this node does not perform
    for words in [model.read_packet(model.RING_ID, node=0x02),
                  [model.encode_header(0x01, 3, 0, 0x0002), 7],
                  [model.encode_header(0x01, 2, 1, 0x0002), 7]]:
        expect(top.ring_words(words), words, "forwarded packet")


@check
def fifo_full_refuses():
    top = model.LutTop()
    for index in range(model.FIFO_DEPTH):
        expect(model.decode_header(top.ring_words(model.register_packet(0x000, index))[0]).status, 1, "write %d" % index)
    out = top.ring_words(model.register_packet(0x000, 0x7777))
    expect(model.decode_header(out[0]).status, 2, "write into a full FIFO")
    expect(top.copy[0x000], model.FIFO_DEPTH - 1, "copy after the refused write")
    expect(top.status() >> 16, model.FIFO_DEPTH, "FIFO_LEVEL")


@check
def resets():
    top = model.LutTop()
    top.ring_words(model.read_packet(model.RING_STATUS))
    top.ring_words(model.register_packet(0x000, 0x4000) + model.write_packet(model.RING_SCRATCH, 9))
    top.drain()
    expect(top.lanes[0].shadow[0x000], 0x4000, "lane after the write")

    top.ring_reset()
    expect((top.copy[0x000], top.scratch, top.status() & 3), (0x3C00, 0, 2), "copy, SCRATCH and flags after a ring reset")
    expect(top.lanes[3].shadow[0x000], 0x4000, "lane after a ring reset")

    top.ring_words(model.read_packet(model.RING_STATUS))
    top.lanes[1].memory.write_point(0x123, 0x155)
    top.ring_words(model.register_packet(0x001, 0x4000))
    top.pix_reset()
    expect((top.copy[0x001], top.status() & 0x1F), (0x3C00, 0x15), "copy and status after a pixel reset")
    expect((top.lanes[1].shadow[0x000], len(top.lanes[1].queue)), (0x3C00, 0), "lane after a pixel reset")
    expect(top.lanes[1].memory.banks[model.bank_of(1, 2, 3)][model.bank_word(1, 2, 3)], 0x155, "table after a pixel reset")


@check
def ring_reset_in_burst():
    # Data words that are write requests for this node, so a misaligned node writes
    point = model.RING_TABLE_BASE + model.point_address(3, 12, 7)
    false_point = model.RING_TABLE_BASE + model.point_address(9, 5, 11)
    request = lambda address: model.encode_header(0x01, model.OP_WRITE, model.STATUS_REQUEST, address)
    burst = [request(model.RING_SCRATCH), request(model.RING_SCRATCH),
             request(model.RING_LANE_BASE), request(model.RING_LANE_BASE + 1),
             request(point), request(false_point),
             request(model.RING_LANE_BASE + 2), request(model.RING_SCRATCH)]
    after = model.write_packet(model.RING_SCRATCH, 0x600D)

    # The node leaves reset at burst word position, the third edge after release.
    for position in range(-2, len(burst) + 1):
        top = model.LutTop()
        top.ring_reset()
        start = max(0, 2 - position)
        sent = top.ring_edges([None] * start + burst[max(0, position - 2):] + [None])[start:-1]
        if position <= 0:
            expect([model.decode_header(word).status for word in sent[0::2]], [1] * 4,
                   "position %d: burst after a gap in the last reset cycle" % position)
            expect((top.scratch, top.copy[0x000], top.copy[0x001], len(top.fifo)), (burst[1], 0x1001, 0x3C00, 3),
                   "position %d: writes of the burst" % position)
        else:
            expect(sent, [None] * len(sent), "position %d: words of the interrupted burst" % position)
            expect((top.copy[0x000], top.copy[0x001], len(top.fifo)), (0x3C00, 0x3C00, 0),
                   "position %d: copy and FIFO" % position)
        out = top.ring_edges(after + [None])
        expect(model.decode_header(out[0]).status, 1, "position %d: packet after the gap" % position)
        expect(top.scratch, 0x600D, "position %d: SCRATCH" % position)

    # Words at the first two edges after release are not taken, even after a gap.
    top = model.LutTop()
    top.ring_reset()
    expect(top.ring_edges([None] + after + [None]), [None] * 4, "packet at the second edge after release")
    top.ring_reset()
    out = top.ring_edges([0xDEAD, None] + after + [None])
    expect((model.decode_header(out[2]).status, top.scratch), (1, 0x600D), "packet at the third edge after a gap")

    # What leaves the node is whole packets, each burst starting with a header.
    top = model.LutTop()
    top.ring_reset()
    out = top.ring_edges(burst[3:] + [None] + burst + [None])
    expect(out[:5], [None] * 5, "burst through the end of the reset")
    expect([model.decode_header(word).status for word in out[6:14:2]], [1] * 4, "burst after the gap")


@check
def top_end_to_end():
    top = model.LutTop()
    words = model.register_packet(model.DITHER, 0) + model.register_packet(model.COMMIT, 0)
    for r in range(16):
        for g in range(16):
            for b in range(16):
                words += model.point_packet(r, g, b, identity_point(r, g, b))
    for index in range(0, len(words), 2 * model.FIFO_DEPTH):
        out = top.ring_words(words[index:index + 2 * model.FIFO_DEPTH])
        expect(all(model.decode_header(word).status == 1 for word in out[0::2]), True, "ring writes done")
        top.drain()
    top_pixel = (0x5C00 << 32) | (0x5C00 << 16) | 0x5C00
    tdata = sum(top_pixel << (48 * k) for k in range(4))
    out = model.run_stream(top, [(tdata, 1, 0), None, (tdata, 0, 1)])
    full = (1023 << 20) | (1023 << 10) | 1023
    expect(out, [(model.merge_results([full] * 4), 1, 0), (model.merge_results([full] * 4), 0, 1)], "top results")

    timeline = model.delayed_outputs([(tdata, 1, 0), None], out[:1])
    expect(timeline[model.LATENCY][:3], (1, 1, 0), "result at edge n + 23")
    expect(timeline[model.LATENCY + 1][:3], (0, 0, 0), "no result after a gap")


@check
def two_lanes():
    top = model.LutTop(lanes=2)
    for lane in top.lanes:
        lane.memory = filled_memory()
    tdata = sum(((0x5C00 << 32) | (0x5C00 << 16) | 0x5C00) << (48 * k) for k in range(4))
    (result, _, _), = model.run_stream(top, [(tdata, 1, 1)])
    expect(result >> 60, 0, "fields of the dropped lanes")
    expect(result & ((1 << 60) - 1), model.merge_results([0x3FFFFFFF] * 2), "fields of lanes 0 and 1")


def main():
    passed = 0
    failed = 0
    for function in CHECKS:
        try:
            function()
        except Exception as error:
            failed += 1
            print("FAIL %s: %s" % (function.__name__, error), flush=True)
        else:
            passed += 1
            print("pass %s" % function.__name__, flush=True)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--pair-blue", type=int, default=85,
                        help="expected blue at (1, 1, 1.25) with an identity table")
    settings = parser.parse_args()
    sys.exit(main())
