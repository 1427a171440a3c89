#!/usr/bin/env python3
"""ECO change count"""

import argparse
import random
import sys

# Fill and decap cells (class CORE SPACER) and well taps are left out of both layouts, since every
# route places its fill afresh and the kit's rows need no taps. Antenna diodes count like any other
# cell. Blocks (memories, lanes) are left out, and the ECO stage keeps them in place.
LEFT_OUT = ("CORE_SPACER", "CORE_WELLTAP", "BLOCK", "BLOCK_BLACKBOX", "BLOCK_SOFT", "PAD", "ENDCAP")


def read_listing(path):
    cells = {}
    with open(path) as handle:
        lines = handle.read().split("\n")
    if not lines or not lines[0].startswith("# "):
        raise SystemExit(f"changes: FAIL {path} is no cell listing")
    for number, line in enumerate(lines[1:], 2):
        if not line:
            continue
        fields = line.split("\t")
        if len(fields) != 7:
            raise SystemExit(f"changes: FAIL {path} line {number} is not understood: {line!r}")
        name, master, kind, status, x, y, orient = fields
        if kind in LEFT_OUT or kind.startswith("BLOCK") or kind.startswith("PAD"):
            continue
        cells[name] = (master, (x, y, orient))
    if not cells:
        raise SystemExit(f"changes: FAIL {path} lists no standard cell")
    return cells


def compare(frozen, eco):
    added = sorted(set(eco) - set(frozen))
    removed = sorted(set(frozen) - set(eco))
    kept = set(frozen) & set(eco)
    resized = sorted(name for name in kept if frozen[name][0] != eco[name][0])
    moved = sorted(name for name in kept if frozen[name][0] == eco[name][0] and frozen[name][1] != eco[name][1])
    return added, removed, resized, moved


def plant(frozen_path, eco_path, out_path, limit_pct):
    """The ECO listing with enough unchanged cells resized to pass the limit by one cell."""
    frozen, eco = read_listing(frozen_path), read_listing(eco_path)
    added, removed, resized, _ = compare(frozen, eco)
    allowed = int(len(frozen) * limit_pct / 100)
    unchanged = sorted(name for name in set(frozen) & set(eco) if name not in resized)
    chosen = set(random.Random(1).sample(unchanged, allowed + 1 - len(added) - len(removed) - len(resized)))
    with open(eco_path) as handle:
        lines = handle.read().split("\n")
    out = [lines[0]]
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) == 7 and fields[0] in chosen:
            fields[1] += "_planted"
        out.append("\t".join(fields))
    with open(out_path, "w") as handle:
        handle.write("\n".join(out))
    print(f"changes: planted {len(chosen)} resized cells in {out_path}, one change more than {limit_pct:g}% allows")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--plant", help="write a listing with an excess of changes here instead of judging")
    parser.add_argument("frozen")
    parser.add_argument("eco")
    args = parser.parse_args()
    if args.plant:
        plant(args.frozen, args.eco, args.plant, args.limit_pct)
        return 0

    frozen, eco = read_listing(args.frozen), read_listing(args.eco)
    added, removed, resized, moved = compare(frozen, eco)
    changed = len(added) + len(removed) + len(resized)
    share = 100.0 * changed / len(frozen)
    print(f"changes: {args.level}: {len(frozen)} standard cells frozen, {len(eco)} after the ECO")
    print(f"changes: {args.level}: added {len(added)}, removed {len(removed)}, resized {len(resized)}, "
          f"unchanged cells moved {len(moved)}")
    for title, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        for name in names[:5]:
            before = frozen.get(name, ("-",))[0]
            after = eco.get(name, ("-",))[0]
            print(f"changes:   {title} {name} {before} -> {after}")
    ok = share <= args.limit_pct
    print(f"changes: {args.level}: {'ok  ' if ok else 'FAIL'} {changed} changed, {share:.3f}% of the frozen "
          f"standard cells (limit {args.limit_pct:g}%)")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
