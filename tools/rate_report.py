#!/usr/bin/env python3
"""Throughput, loss, replays and latency of one rate run, from its trace."""

import argparse
import math
import os
import re
import statistics
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PS_PER_BYTE = 8000
OVERHEAD = 28
SEQ_SPACE = 4096
LINE_RE = re.compile(r"^(-?\d+) (\w+)(.*)$")
SUMMARY_RE = re.compile(r"^llr_check: (\d+) passed, (\d+) failed$")
RULE_RE = re.compile(r"^  (\w+)\s+(\d+) passed\s+(\d+) failed$")
QUEUE_RE = re.compile(r"^queue depth ([AB]\.[0-7]) express=(\d+) bulk=(\d+)$")


class ReportError(Exception):
    pass


def fields_of(words):
    return dict(word.split("=", 1) for word in words if "=" in word)


def read_trace(path):
    if not path.exists():
        raise ReportError(f"{path} does not exist")
    events = []
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            match = LINE_RE.match(raw.rstrip("\n"))
            if not match:
                raise ReportError(f"{path.name} line {number} does not parse: {raw.strip()[:120]}")
            time, kind, rest = int(match.group(1)), match.group(2), match.group(3).split()
            events.append((time, kind, rest, number))
    if not events or events[-1][1] != "end":
        raise ReportError(f"{path.name} does not finish with an end line, so the run did not complete")
    return events


def line_share(entries, stamped_at_end):
    """Share of the line used by frames (time, length) from the first to the last.

    Send lines mark the start of a frame and deliver lines its end, so the span
    covers every frame but the last or every frame but the first.
    """
    if len(entries) < 2:
        return None
    entries = sorted(entries)
    span = entries[-1][0] - entries[0][0]
    if span <= 0:
        return None
    counted = entries[1:] if stamped_at_end else entries[:-1]
    return sum(length + OVERHEAD for _, length in counted) * PS_PER_BYTE / span


def percentile(values, share):
    ordered = sorted(values)
    index = max(0, min(len(ordered) - 1, math.ceil(share * len(ordered)) - 1))
    return ordered[index]


def rates(events):
    sent, delivered = defaultdict(list), defaultdict(list)
    for time, kind, rest, number in events:
        if kind == "send":
            fields = fields_of(rest[1:])
            sent[rest[0]].append((time, int(fields["len"])))
        elif kind == "deliver":
            fields = fields_of(rest[1:])
            delivered[rest[0]].append((time, int(fields["len"])))
    rows = []
    for port in sorted(set(sent) | set(delivered)):
        rows.append({"port": port, "sent": len(sent[port]), "offered": line_share(sent[port], False),
                     "delivered": len(delivered[port]), "throughput": line_share(delivered[port], True)})
    return rows


def replays(events):
    """Per card output: frames started again under a number it had sent, and the rewinds."""
    highest = {}
    counts = defaultdict(lambda: {"resent": 0, "rewinds": 0, "stomped": 0, "naks": 0, "flips": 0})
    last_resent = {}
    for time, kind, rest, number in events:
        if kind == "flip":
            counts[rest[0]]["flips"] += 1
        if kind != "wire":
            continue
        port, what, fields = rest[0], rest[1], fields_of(rest[2:])
        if what == "ctrl":
            if fields.get("type") == "nak":
                counts[port]["naks"] += 1
            elif fields.get("type") == "init" and "lost" in fields.get("flags", ""):
                highest = {key: value for key, value in highest.items() if key[0] != port}
            continue
        if fields.get("end") == "stomp":
            counts[port]["stomped"] += 1
        if fields.get("frag") not in ("whole", "first"):
            continue
        key, seq = (port, fields["class"]), int(fields["seq"])
        if key in highest and (seq - highest[key]) % SEQ_SPACE > SEQ_SPACE // 2 or highest.get(key) == seq:
            counts[port]["resent"] += 1
            if last_resent.get(key) != (seq - 1) % SEQ_SPACE:
                counts[port]["rewinds"] += 1
            last_resent[key] = seq
        else:
            highest[key] = seq
            last_resent.pop(key, None)
    return counts


def latencies(events):
    found = defaultdict(list)
    for time, kind, rest, number in events:
        if kind == "latency":
            found[(rest[0], rest[1])].append(float(fields_of(rest[2:])["ns"]))
    return found


def queue_depths(log):
    """Most words each ingress queue held, from the lines of a bench queue watcher."""
    if log is None or not log.exists():
        return {}
    found = {}
    for line in log.read_text().splitlines():
        match = QUEUE_RE.match(line)
        if match:
            found[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return found


def checker(stim, trace, check_file):
    """The checker's own output, from the run's file or from a fresh run."""
    if check_file:
        if not check_file.exists():
            raise ReportError(f"checker output {check_file} does not exist")
        text = check_file.read_text()
    else:
        result = subprocess.run([sys.executable, str(ROOT / "tools" / "llr_check.py"), "--stamp", "end",
                                 str(stim), str(trace)], capture_output=True, text=True,
                                env=dict(os.environ, PYTHONPATH=str(ROOT / "refmodel")))
        text = result.stdout + result.stderr
    summary = [SUMMARY_RE.match(line) for line in text.splitlines()]
    summary = [match for match in summary if match]
    if len(summary) != 1:
        raise ReportError("the checker output has no summary line, so the checker did not finish")
    rules = {m.group(1): (int(m.group(2)), int(m.group(3))) for m in map(RULE_RE.match, text.splitlines()) if m}
    failures = [line for line in text.splitlines() if line.startswith("FAIL ")]
    return int(summary[0].group(1)), int(summary[0].group(2)), rules, failures


def percent(value):
    return "n/a" if value is None else f"{100 * value:.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stim", type=Path)
    parser.add_argument("trace", type=Path)
    parser.add_argument("--check", type=Path, help="checker output of the run (default: run the checker)")
    parser.add_argument("--min-share", type=float,
                        help="fail a port whose offered load or throughput is below this share of the line")
    parser.add_argument("--log", type=Path, help="simulation log, for the queue depths that the bench prints")
    parser.add_argument("--wall", type=float, help="wall-clock seconds of the simulation, for the report")
    args = parser.parse_args()

    try:
        events = read_trace(args.trace)
        passed, failed, rules, failures = checker(args.stim, args.trace, args.check)
    except ReportError as error:
        print(f"rate_report: FAIL {error}")
        return 1

    problems = []
    simulated = events[-1][0] / 1e9
    asserts = [" ".join(rest) for _, kind, rest, _ in events if kind == "assert"]
    print(f"rate_report: {args.stim.stem}, {len(events)} trace lines, {simulated:.3f} ms simulated"
          + (f" in {args.wall:.0f} s wall" if args.wall else ""))

    # Throughput against offered load
    print()
    print("| Endpoint | Frames sent | Offered (% of line) | Frames delivered | Throughput (% of line) |")
    print("|---|---|---|---|---|")
    for row in rates(events):
        print(f"| {row['port']} | {row['sent']} | {percent(row['offered'])} | {row['delivered']} | "
              f"{percent(row['throughput'])} |")
        if row["offered"] is None or row["throughput"] is None:
            problems.append(f"{row['port']} has too few frames to measure a rate")
        elif args.min_share is not None:
            for name in ("offered", "throughput"):
                if row[name] < args.min_share:
                    problems.append(f"{row['port']} {name} {percent(row[name])}% is below "
                                    f"{100 * args.min_share:.1f}% of the line")

    # Loss and replay
    print()
    print("| Card output | Flips | Stomped mPackets | NAKs sent | Replays (rewinds) | Frames sent again |")
    print("|---|---|---|---|---|---|")
    counts = replays(events)
    for port in sorted(counts):
        c = counts[port]
        print(f"| {port} | {c['flips']} | {c['stomped']} | {c['naks']} | {c['rewinds']} | {c['resent']} |")
    totals = {name: sum(c[name] for c in counts.values()) for name in ("flips", "rewinds", "resent")}
    print(f"\nflips {totals['flips']}, replays {totals['rewinds']}, frames sent again {totals['resent']}")
    print("checker rules: " + ", ".join(f"{rule} {ok}/{ok + bad}" for rule, (ok, bad) in sorted(rules.items())))
    print(f"checker: {passed} passed, {failed} failed")
    for line in failures[:10]:
        problems.append(f"checker {line}")
    if failed and not failures:
        problems.append("checker reports failures but printed none")
    for line in asserts[:10]:
        problems.append(f"assert {line}")

    # Latency
    print()
    print("| Path | Frames | Min (ns) | Median (ns) | 99th percentile (ns) | Max (ns) |")
    print("|---|---|---|---|---|---|")
    found = latencies(events)
    every = []
    for path in sorted(found):
        values = found[path]
        every += values
        print(f"| {path[0]} to {path[1]} | {len(values)} | {min(values):.1f} | {statistics.median(values):.1f} | "
              f"{percentile(values, 0.99):.1f} | {max(values):.1f} |")
    if every:
        print(f"| all | {len(every)} | {min(every):.1f} | {statistics.median(every):.1f} | "
              f"{percentile(every, 0.99):.1f} | {max(every):.1f} |")
    else:
        problems.append("the trace has no latency lines")

    # Deepest ingress queue
    print()
    depths = queue_depths(args.log)
    if depths:
        print("| Card port | Express queue, most words | Bulk queue, most words |")
        print("|---|---|---|")
        for port in sorted(depths):
            print(f"| {port} | {depths[port][0]} | {depths[port][1]} |")
        deepest = max(depths, key=lambda port: max(depths[port]))
        print(f"deepest ingress queue: {max(depths[deepest])} words at {deepest}")
    else:
        print("deepest ingress queue: not measured, the log has no queue depth lines")

    print()
    for item in problems:
        print(f"  {item}")
    print(f"rate_report: {'FAIL' if problems else 'PASS'} {args.stim.stem}, {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
