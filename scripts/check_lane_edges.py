# Kit rules across the edges of the placed blocks
#
#   check_lane_edges.py OUT TOP.gds TOP_CELL BLOCK_CELL BLOCK.lef [--band UM] [--guard UM] [--jobs N]
#                       [--timeout S] [--first-west]
#   check_lane_edges.py plant TOP.gds TOP_CELL BLOCK_CELL BLOCK.lef FILL_CELL FAULT.gds
#
# Sign-off's DRC of the top takes a block whose own DRC and LVS passed as a black box: it checks the
# top's shapes against the block's metal only, so a rule between the top's cells and the block's
# cells (select, wells, diffusion) goes unchecked. This check cuts a band around each edge of each
# placed block out of the merged GDS, runs the kit's main deck and its extra rules
# (sg13g2_maximal.drc) on the bands, and fails on any marker that lies at least the guard inside a
# band, since the cut itself breaks shapes at the band's edge, and drops those within the guard.
# By default a band reaches 6 um either side of an edge and the guard is 2 um, so markers count
# within 4 um of an edge, over twice the widest spacing between the layers of cells and wires in the
# kit's rules (1.8 um, NW.b1). Rules of a longer reach, such as the latch-up tie distance, see only
# what lies within the band. Each deck runs on each band in a process of its own.
#
# 'plant' writes a copy of the GDS without the one-site fill cells that the top puts against the
# blocks' west edges, which brings back the p-select gaps (pSD.b) that they close; the check of the
# west band of the south-west block (--first-west) must fail on it.

import argparse
import os
import re
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

DECKS = "ihp-sg13g2/libs.tech/klayout/tech/drc"
PSD = (14, 0)
BOUNDARY = (189, 4)


def fail(text):
    print(f"lane edges: FAIL {text}")
    sys.exit(1)


def block_outlines(layout, top_name, block_name, lef):
    """Outline of every copy of the block in the top, in um"""
    if not layout.has_cell(top_name) or not layout.has_cell(block_name):
        fail(f"the GDS lacks cell {top_name} or {block_name}")
    with open(lef) as handle:
        text = handle.read()
    found = re.search(rf"MACRO {re.escape(block_name)}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not found:
        fail(f"{lef} gives no SIZE of {block_name}")
    outline = db.DBox(0, 0, float(found.group(1)), float(found.group(2)))
    top = layout.cell(top_name)
    block_index = layout.cell(block_name).cell_index()
    outlines = []
    for inst in top.each_inst():
        if inst.cell_index != block_index:
            continue
        if inst.is_regular_array():
            fail(f"{block_name} is placed as an array")
        outlines.append(outline.transformed(inst.dcplx_trans))
    if not outlines:
        fail(f"{top_name} places no {block_name}")
    return outlines


def bands(outlines, band):
    """A window across each edge of each outline, reaching the band past it on either side"""
    windows = []
    for box in outlines:
        windows.append(("west", db.DBox(box.left - band, box.bottom - band, box.left + band, box.top + band)))
        windows.append(("east", db.DBox(box.right - band, box.bottom - band, box.right + band, box.top + band)))
        windows.append(("south", db.DBox(box.left - band, box.bottom - band, box.right + band, box.bottom + band)))
        windows.append(("north", db.DBox(box.left - band, box.top - band, box.right + band, box.top + band)))
    return windows


def run_deck(deck, band, gds, out, switches):
    """Start one deck on one band's GDS"""
    report = os.path.join(out, f"{band}.lyrdb")
    log = os.path.join(out, f"{band}.log")
    for path in (report, log):
        if os.path.exists(path):
            os.remove(path)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", "topcell=band",
               "-rd", f"report={report}", "-rd", f"log={log}", "-rd", "threads=1", "-rd", "run_mode=deep"]
    for key, value in switches.items():
        command += ["-rd", f"{key}={value}"]
    handle = open(os.path.join(out, f"{band}.out"), "w")
    return subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT), report, handle


def placements(database, cell_id, cache):
    """Every transformation of a report cell into the top cell of its band"""
    if cell_id not in cache:
        references = list(database.cell_by_id(cell_id).each_reference())
        if not references:
            cache[cell_id] = [db.DCplxTrans()]
        else:
            cache[cell_id] = [parent * reference.trans for reference in references
                              for parent in placements(database, reference.parent_cell_id, cache)]
    return cache[cell_id]


def markers(report):
    """Rule and box in the band's coordinates of every marker of a report"""
    database = rdb.ReportDatabase("")
    database.load(report)
    found = []
    cache = {}
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        box = db.DBox()
        for value in item.each_value():
            for kind in ("box", "polygon", "edge_pair", "edge", "path"):
                if getattr(value, f"is_{kind}")():
                    box += getattr(value, kind)().bbox()
        if box.empty():
            fail(f"a marker of {rule} in {report} has no shape")
        for trans in placements(database, item.cell_id(), cache):
            found.append((rule, box.transformed(trans)))
    return found


def run(args):
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    decks = os.path.join(pdk, DECKS)
    main_deck = os.path.join(decks, "ihp-sg13g2.drc")
    extra_deck = os.path.join(decks, "rule_decks", "sg13g2_maximal.drc")
    json_default = os.path.join(decks, "rule_decks", "sg13g2_tech_default.json")
    json_kit = os.path.join(pdk, "ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json")
    for path in (main_deck, extra_deck, json_default, json_kit, args.gds, args.lef):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    os.makedirs(args.out, exist_ok=True)
    out = os.path.abspath(args.out)

    layout = db.Layout()
    layout.read(args.gds)
    outlines = block_outlines(layout, args.top, args.block, args.lef)
    windows = bands(outlines, args.band)
    if args.first_west:
        first = min(range(len(outlines)), key=lambda index: (outlines[index].left, outlines[index].bottom))
        windows = [windows[4 * first]]
    print(f"lane edges: {len(outlines)} copies of {args.block}, {len(windows)} bands of "
          f"{2 * args.band:g} um, markers counted from {args.guard:g} um inside each band")

    # Each band in a GDS of its own, as it lies in the top
    top = layout.cell(args.top)
    files = []
    for number, (side, box) in enumerate(windows):
        index = layout.clip(top.cell_index(), box.to_itype(layout.dbu))
        layout.cell(index).name = "band"
        if not any(True for _ in layout.cell(index).begin_shapes_rec(layout.layer(*PSD))):
            fail(f"the {side} band {box} holds no p-select")
        options = db.SaveLayoutOptions()
        options.select_cell(index)
        gds = os.path.join(out, f"band{number}.gds")
        layout.write(gds, options)
        layout.cell(index).name = f"band{number}"
        files.append(gds)

    # Both decks on every band, a process a core
    main_switches = {"drc_json_default": json_default, "drc_json": json_kit, "precheck_drc": "false",
                     "disable_extra_rules": "true", "no_feol": "false", "no_beol": "false",
                     "no_offgrid": "false", "no_angle": "false", "density_sanity": "false",
                     "density": "false", "no_forbidden": "false", "no_pin": "false",
                     "no_recommended": "false", "tables": "main"}
    tasks = []
    for number, gds in enumerate(files):
        tasks.append((f"band{number}_main", main_deck, gds, main_switches, number))
        tasks.append((f"band{number}_extra", extra_deck, gds, {}, number))
    start = time.time()
    running = []
    reports = []
    while tasks or running:
        while tasks and len(running) < args.jobs:
            name, deck, gds, switches, number = tasks.pop(0)
            process, report, handle = run_deck(deck, name, gds, out, switches)
            running.append((name, process, report, handle, number))
        time.sleep(2)
        for entry in list(running):
            name, process, report, handle, number = entry
            status = process.poll()
            if status is None:
                if time.time() - start > args.timeout:
                    for _, other, _, _, _ in running:
                        other.kill()
                    fail(f"the decks ran over {args.timeout} s")
                continue
            handle.close()
            running.remove(entry)
            if status != 0:
                for _, other, _, _, _ in running:
                    other.kill()
                fail(f"{name} ended with exit {status}, see {out}/{name}.out")
            if not os.path.isfile(report):
                fail(f"{name} wrote no {report}")
            reports.append((report, number))
    print(f"lane edges: {len(reports)} deck runs took {time.time() - start:.0f} s on {args.jobs} cores")

    counted = {}
    dropped = 0
    total = 0
    for report, number in reports:
        inner = windows[number][1].enlarged(-args.guard, -args.guard)
        for rule, box in markers(report):
            total += 1
            if inner.contains(box.p1) and inner.contains(box.p2):
                # A deck can report one place twice, and bands overlap at the lanes' corners
                counted.setdefault(rule, {})[str(box)] = box
            else:
                dropped += 1
    print(f"lane edges: {total} markers, {dropped} within {args.guard:g} um of a band's cut")
    for rule, found in sorted(counted.items()):
        boxes = sorted(found.values(), key=lambda box: (box.center().x, box.center().y))
        places = ", ".join(f"({box.center().x:.3f}, {box.center().y:.3f})" for box in boxes[:5])
        print(f"lane edges: {rule}: {len(boxes)} places, at {places}{' ...' if len(boxes) > 5 else ''}")
    count = sum(len(boxes) for boxes in counted.values())
    if count:
        fail(f"markers at {count} places, of {len(counted)} rules, across the edges of {args.block}")
    print(f"lane edges: PASS no marker in {len(windows)} bands across the edges of {args.block}")


def plant(args):
    layout = db.Layout()
    layout.read(args.gds)
    outlines = block_outlines(layout, args.top, args.block, args.lef)
    top = layout.cell(args.top)
    fill = layout.cell(args.fill)
    if fill is None:
        fail(f"the GDS lacks cell {args.fill}")
    width = fill.dbbox_per_layer(layout.layer(*BOUNDARY)).width()
    if width <= 0:
        fail(f"{args.fill} draws no boundary")
    removed = []
    for inst in list(top.each_inst()):
        if inst.cell_index != fill.cell_index():
            continue
        x = inst.dcplx_trans.disp.x
        y = inst.dcplx_trans.disp.y
        for box in outlines:
            if min(abs(x + width - box.left), abs(x - box.left)) < 1e-3 and box.bottom <= y <= box.top:
                removed.append(inst)
                break
    if not removed:
        fail(f"no {args.fill} abuts a west edge of {args.block}")
    for inst in removed:
        inst.delete()
    layout.write(args.fault)
    print(f"lane edges: {len(removed)} {args.fill} cells at the west edges of {args.block} taken out of {args.fault}")


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "plant":
        parser = argparse.ArgumentParser(prog="check_lane_edges.py plant")
        parser.add_argument("mode")
        for name in ("gds", "top", "block", "lef", "fill", "fault"):
            parser.add_argument(name)
        plant(parser.parse_args())
        return
    parser = argparse.ArgumentParser(prog="check_lane_edges.py")
    for name in ("out", "gds", "top", "block", "lef"):
        parser.add_argument(name)
    parser.add_argument("--band", type=float, default=6.0)
    parser.add_argument("--guard", type=float, default=2.0)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=7200.0)
    parser.add_argument("--first-west", action="store_true", help="the first copy's west band alone")
    run(parser.parse_args())


if __name__ == "__main__":
    main()
