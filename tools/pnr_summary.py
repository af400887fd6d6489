#!/usr/bin/env python3
"""Summarize a routed nextpnr run: utilization, every clock's frequency, the
cross-clock maximum delays, and the run's verdict, as Markdown for runs/."""
import argparse
import json
import re
import sys

KEY_CELLS = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "DCCA", "EHXPLLL", "TRELLIS_IO", "IOLOGIC", "MULT18X18D")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="nextpnr --report JSON")
    parser.add_argument("--log", required=True, help="nextpnr log")
    parser.add_argument("--title", required=True)
    args = parser.parse_args()

    report = json.load(open(args.report))
    log = open(args.log).read()
    problems = []

    if "Program finished normally" not in log:
        problems.append("nextpnr did not finish normally")

    print(f"### {args.title}\n")
    print("| Resource | Used | Available |\n|---|---|---|")
    utilization = report.get("utilization")
    if not utilization:
        problems.append("report has no utilization section")
    else:
        for name in KEY_CELLS:
            if name in utilization:
                entry = utilization[name]
                print(f"| {name} | {entry['used']} | {entry['available']} |")

    print("\n| Clock | Constraint (MHz) | Achieved (MHz) | Result |\n|---|---|---|---|")
    fmax = report.get("fmax")
    if not fmax:
        problems.append("report has no fmax section")
    else:
        for clock, entry in sorted(fmax.items()):
            met = entry["achieved"] >= entry["constraint"]
            if not met:
                problems.append(f"{clock} at {entry['achieved']:.2f} MHz misses {entry['constraint']} MHz")
            print(f"| {clock} | {entry['constraint']:.2f} | {entry['achieved']:.2f} | {'met' if met else 'MISSED'} |")

    # the final timing section of the log, after routing
    final = log.rsplit("Info: Routing complete", 1)[-1] if "Routing complete" in log else ""
    if not final:
        problems.append("log has no routed timing section")
    # Worst path of each clock and its share of routing, and the wirelength
    worst = re.findall(r"Info: Critical path report for clock '([^']+)' \(posedge -> posedge\):\n(?:.*\n)*?"
                       r"Info: ([\d.]+) ns logic, ([\d.]+) ns routing", final)
    if worst:
        print("\n| Clock | Worst path logic (ns) | Routing (ns) | Routing share |\n|---|---|---|---|")
        for clock, logic, routing in sorted(worst):
            share = float(routing) / (float(logic) + float(routing))
            print(f"| {clock.replace('$glbnet$', '').replace('$TRELLIS_IO_IN', '')} | {logic} | {routing} | {share:.0%} |")
    elif final:
        problems.append("log has no critical path report per clock")
    estimate = re.findall(r"timing cost = \d+, wirelen = (\d+)", log)
    wires = re.findall(r"iter=\d+ wires=(\d+) overused=0 ", log)
    if estimate and wires:
        print(f"\nWirelength: {int(estimate[-1]):,} after placement (the placer's estimate), "
              f"{int(wires[-1]):,} routed wires.")

    cross = re.findall(r"Info: Max delay (posedge \S+\s*-> posedge \S+)\s*: ([\d.]+) ns", final)
    if cross:
        print("\n| Cross-clock path (routed, not checked by nextpnr) | Max delay (ns) |\n|---|---|")
        for pair, delay in cross:
            print(f"| {' '.join(pair.split())} | {delay} |")

    # nextpnr prints its hold analysis only when it finds a violation
    hold = re.findall(r"Info: (\d+) Hold/min time violations", final)
    hold_paths = re.findall(r"Hold/min time violation for (?:clock|path) '([^']+)'(?: -> '([^']+)')?", final)
    if hold or hold_paths:
        count = hold[-1] if hold else str(len(hold_paths))
        problems.append(f"nextpnr reports {count} hold violations")
        print(f"\nHold: {count} violations reported by nextpnr, for example "
              + ", ".join(" -> ".join(p for p in pair if p) for pair in hold_paths[:3]))
    elif final:
        print("\nHold: nextpnr's hold analysis reported no violation within any clock or between related clocks.")

    print()
    for problem in problems:
        print(f"- FAIL: {problem}")
    print(f"\n{len(problems)} failed" if problems else "\n0 failed")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
