#!/usr/bin/env python3
"""Line coverage of rtl/ per module and in total, from Verilator coverage data."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HEADER = "# SystemC::Coverage-3"
RECORD = re.compile(r"^C '((?:\x01[^\x01\x02]+\x02[^\x01]*)+)' (\d+)$")
SPAN = re.compile(r"^(\d+)(?:-(\d+))?$")
PROCEDURAL = re.compile(r"\b(always\w*|initial|function|task)\b")


class Unreadable(Exception):
    pass


def read_points(path):
    """Every coverage point of one data file as (keys, count). Anything unexpected is an error."""
    if not path.exists():
        raise Unreadable(f"{path}: missing")
    text = path.read_text(errors="replace")
    if not text.strip():
        raise Unreadable(f"{path}: empty")
    lines = text.splitlines()
    if lines[0] != HEADER:
        raise Unreadable(f"{path}: first line is not '{HEADER}'")
    if not text.endswith("\n"):
        raise Unreadable(f"{path}: last line is not terminated, the file looks truncated")
    points = []
    for number, line in enumerate(lines[1:], 2):
        match = RECORD.match(line)
        if not match:
            raise Unreadable(f"{path} line {number} does not parse: {line[:120]!r}")
        keys = dict(item.split("\x02", 1) for item in match.group(1).split("\x01")[1:])
        for key in ("f", "l", "t", "page"):
            if key not in keys:
                raise Unreadable(f"{path} line {number} has no '{key}' key")
        points.append((keys, int(match.group(2))))
    if not points:
        raise Unreadable(f"{path}: no coverage points")
    return points


def lines_of(keys):
    """Source lines a point stands for: its own line (l) and its span list (S).

    The line of an if counts as reached when only its else was taken, as in
    verilator_coverage's lcov output.
    """
    numbers = [int(keys["l"])]
    spans = keys.get("S")
    for span in spans.split(",") if spans else []:
        match = SPAN.match(span)
        if not match:
            raise Unreadable(f"span {spans!r} does not parse")
        first = int(match.group(1))
        numbers += range(first, int(match.group(2) or first) + 1)
    return numbers


def rtl_file(keys, rtl):
    path = Path(keys["f"]).resolve()
    return path.relative_to(rtl.parent) if path.is_relative_to(rtl) else None


def line_counts(points, rtl):
    """Highest count seen on each (file, module, line) of rtl/, over line and branch points."""
    counts = {}
    for keys, count in points:
        if keys["t"] not in ("line", "branch"):
            continue
        source = rtl_file(keys, rtl)
        if source is None:
            continue
        # Parameterized copies (tx_path__Pz3, stream_slice__W24) count as their module
        module = keys["page"].split("/", 1)[-1].split("__", 1)[0]
        for line in lines_of(keys):
            slot = (source, module, line)
            counts[slot] = max(count, counts.get(slot, 0))
    return counts


def read_info(path, rtl):
    """Lines found and hit per rtl/ file in verilator_coverage's lcov output."""
    if not path.exists() or not path.read_text().strip():
        raise Unreadable(f"{path}: missing or empty")
    files, current = {}, None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        tag, _, value = line.partition(":")
        if tag == "SF":
            current = Path(value).resolve()
            files.setdefault(current, [0, 0])
        elif tag == "DA" and current is not None and re.match(r"^\d+,\d+$", value):
            files[current][0] += 1
            files[current][1] += int(value.split(",")[1]) > 0
        elif tag in ("TN", "BRDA", "BRF", "BRH", "LF", "LH", "FN", "FNDA", "FNF", "FNH") or line == "end_of_record":
            continue
        else:
            raise Unreadable(f"{path} line {number} does not parse: {line[:120]!r}")
    return {p.relative_to(rtl.parent): v for p, v in files.items() if p.is_relative_to(rtl)}


def strip_comments(text):
    """Blank out comments and keep the line numbering."""
    return re.sub(r"//[^\n]*|/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.S)


def elaboration_lines(path):
    """Lines of functions that are called only in parameter declarations.

    Verilator places points in them, but they run while the design is
    elaborated, so no simulation can reach them.
    """
    lines = strip_comments(path.read_text()).splitlines()
    # A list, because two modules of one file may each have a function of the same name
    bodies, start = [], None
    for number, line in enumerate(lines, 1):
        match = re.match(r"\s*function\b.*?(\w+)\s*[;(]", line)
        if match:
            start = number
            name = match.group(1)
        elif re.match(r"\s*endfunction\b", line) and start:
            bodies.append((name, range(start, number + 1)))
            start = None
    found = set()
    for name, body in bodies:
        calls = [number for number, line in enumerate(lines, 1)
                 if not any(number in other for _, other in bodies) and re.search(rf"\b{name}\s*\(", line)]
        if calls and all(re.match(r"\s*(localparam|parameter)\b", lines[number - 1]) for number in calls):
            found.update(body)
    return found


def ranges(numbers):
    numbers = sorted(numbers)
    parts, start = [], None
    for index, number in enumerate(numbers):
        if start is None:
            start = number
        if index + 1 == len(numbers) or numbers[index + 1] != number + 1:
            parts.append(str(start) if start == number else f"{start}-{number}")
            start = None
    return ",".join(parts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("merged", type=Path, help="coverage data merged by verilator_coverage --write")
    parser.add_argument("--info", type=Path, required=True, help="lcov output of verilator_coverage --write-info")
    parser.add_argument("--case", type=Path, action="append", default=[], help="per-case data file that must be sound")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl")
    parser.add_argument("--target", type=float, default=90.0, help="line coverage required, in percent")
    parser.add_argument("--uncovered", action="store_true", help="list the lines never reached, per module")
    args = parser.parse_args()
    rtl = args.rtl.resolve()

    # Every run of one binary writes every point, so a case file that was cut
    # at a line end shows up as a short point count
    try:
        merged = read_points(args.merged)
        for path in args.case:
            points = read_points(path)
            if not any(rtl_file(keys, rtl) for keys, _ in points):
                raise Unreadable(f"{path}: no point in {rtl}")
            if len(points) != len(merged):
                raise Unreadable(f"{path}: {len(points)} points, the merged data has {len(merged)}")
        counts = line_counts(merged, rtl)
        info = read_info(args.info, rtl)
    except (Unreadable, ValueError, OSError) as error:
        print(f"coverage_summary: FAIL {error}")
        return 1
    if not counts:
        print(f"coverage_summary: FAIL no line point of {rtl} in {args.merged}")
        return 1

    # Per module and per file
    modules = defaultdict(lambda: [0, 0, []])
    files = defaultdict(lambda: [0, 0])
    for (source, module, line), count in counts.items():
        modules[(module, source)][0] += 1
        files[source][0] += 1
        if count:
            modules[(module, source)][1] += 1
            files[source][1] += 1
        else:
            modules[(module, source)][2].append(line)

    # Our own count must agree with verilator_coverage's, file by file
    problems = []
    for source in sorted(set(files) | set(info)):
        ours, theirs = files.get(source, [0, 0]), info.get(source, [0, 0])
        if ours != theirs:
            problems.append(f"{source}: {ours[1]} of {ours[0]} lines here, {theirs[1]} of {theirs[0]} in {args.info.name}")

    # A file without points must be structural only, or it was not built
    structural = []
    for path in sorted(rtl.glob("**/*.v")):
        source = path.relative_to(rtl.parent)
        if source in files:
            continue
        if PROCEDURAL.search(strip_comments(path.read_text())):
            problems.append(f"{source} has procedural code but no coverage point")
        else:
            structural.append(str(source))
    if problems:
        for item in problems:
            print(f"coverage_summary: FAIL {item}")
        return 1

    print(f"{'module':<16} {'file':<30} {'lines':>6} {'hit':>6} {'line %':>7}")
    for (module, source), (found, hit, _) in sorted(modules.items(), key=lambda item: (str(item[0][1]), item[0][0])):
        print(f"{module:<16} {str(source):<30} {found:>6} {hit:>6} {100.0 * hit / found:>7.1f}")
    for source in structural:
        print(f"{'-':<16} {source:<30} no line points (instances and assigns only)")

    if args.uncovered:
        print()
        for (module, source), (found, hit, missed) in sorted(modules.items()):
            if missed:
                print(f"{module} ({source}) not reached: {ranges(missed)}")

    found = sum(value[0] for value in files.values())
    hit = sum(value[1] for value in files.values())
    total = 100.0 * hit / found
    verdict = "met" if total >= args.target else "MISSED"

    # Shown beside the total, never in its place
    excluded = {source: elaboration_lines(rtl.parent / source) for source in files}
    elaboration = [(source, line, count) for (source, module, line), count in counts.items()
                   if line in excluded[source]]
    if elaboration:
        unreached = sum(1 for *_, count in elaboration if not count)
        print(f"\n{len(elaboration)} lines ({unreached} not reached) are in functions called only in parameter "
              f"declarations: {', '.join(sorted({str(item[0]) for item in elaboration}))}. "
              f"Without them {100.0 * (hit - len(elaboration) + unreached) / (found - len(elaboration)):.1f}%.")
    print(f"\ntotal: {hit} of {found} rtl lines, {total:.1f}% line coverage, "
          f"target {args.target:.0f}% {verdict} ({len(args.case)} cases merged)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
