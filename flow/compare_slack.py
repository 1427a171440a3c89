#!/usr/bin/env python3
"""Slack of the hand-off SDCs against the flow's SDCs on the same layout."""

import argparse
import sys


def read_slacks(path):
    worst = {}
    ports = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) == 3 and words[0] == "worst":
                worst[words[1]] = float(words[2])
            elif len(words) == 4 and words[0] == "port":
                ports[(words[1], words[2])] = float(words[3])
            else:
                sys.exit(f"compare_slack: {path}:{number}: unparsed line: {line.strip()}")
    if set(worst) != {"setup", "hold"}:
        sys.exit(f"compare_slack: {path} lacks a worst setup or hold slack")
    return worst, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tolerance", type=float, default=0.005, help="ns")
    parser.add_argument("--out", required=True)
    parser.add_argument("sessions", nargs="+", help="NAME:CORNER:JUDGED:FLOW_SLACKS:HANDOFF_SLACKS, JUDGED setup, hold or both")
    args = parser.parse_args()

    rows = []
    failed = 0
    for session in args.sessions:
        name, corner, judged_checks, flow_path, handoff_path = session.split(":")
        flow_worst, flow_ports = read_slacks(flow_path)
        handoff_worst, handoff_ports = read_slacks(handoff_path)
        if set(flow_ports) != set(handoff_ports):
            missing = sorted(set(flow_ports) ^ set(handoff_ports))[:5]
            print(f"compare_slack: {name} {corner}: the two SDCs time different ports, such as {missing}")
            failed += 1
            continue
        for check in ("setup", "hold"):
            worst_gap = handoff_worst[check] - flow_worst[check]
            gaps = [handoff_ports[key] - flow_ports[key] for key in flow_ports if key[1] == check]
            port_gap = max(gaps, key=abs) if gaps else 0.0
            judged = judged_checks in (check, "both")
            verdict = "-"
            if judged:
                verdict = "ok" if max(abs(worst_gap), abs(port_gap)) <= args.tolerance else "MISS"
                failed += verdict == "MISS"
            rows.append((name, corner, check, flow_worst[check], handoff_worst[check], worst_gap, port_gap, verdict))

    lines = [f"{'views':<24} {'corner':<6} {'check':<6} {'flow SDC':>9} {'hand-off':>9} {'gap':>8} {'port gap':>9}  judged"]
    for name, corner, check, flow, handoff, gap, port_gap, verdict in rows:
        lines.append(f"{name:<24} {corner:<6} {check:<6} {flow:9.4f} {handoff:9.4f} {gap:8.4f} {port_gap:9.4f}  {verdict}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failed:
        sys.exit(f"compare_slack: {failed} comparisons over {args.tolerance} ns or unmatched")
    print(f"compare_slack: every judged slack within {args.tolerance} ns")


if __name__ == "__main__":
    main()
