#!/usr/bin/env python3
"""Run one two-card testbench case: build once, simulate, check the trace."""

import argparse
import hashlib
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TB = ROOT / "tb" / "top"
COMMON = ["tb_pkg.sv", "llr_endpoint.sv", "llr_wire.sv"]
TOPS = {"harness": "tb_harness", "cards": "tb_top"}
IMAGES = {"bridge": 1, "switch": 2}


def image_of(stim):
    for raw in stim.read_text().splitlines():
        words = raw.split("#", 1)[0].split()
        if words[:1] == ["image"] and len(words) == 2 and words[1] in IMAGES:
            return words[1]
    raise SystemExit(f"run_tb: {stim} has no image statement")


def card_sources(stand_in):
    if stand_in:
        return [], [stand_in.resolve()]
    top = ROOT / "rtl" / "top" / "mbeya_top.v"
    if not top.exists():
        raise SystemExit("run_tb: rtl/top/mbeya_top.v does not exist, so the two-card test cannot run")
    primitives = ROOT / "tb" / "primitives"
    if not primitives.is_dir() or not any(primitives.glob("*.v")):
        raise SystemExit("run_tb: tb/primitives/ holds no models of EHXPLLL, IDDRX1F and ODDRX1F")
    files = sorted((ROOT / "rtl").glob("*/*.v")) + sorted(primitives.glob("*.v")) + [TB / "tb_binds.sv"]
    return [], files


def build(top, image, build_dir, stand_in=None, reuse=False, coverage=False):
    """Verilate the chosen top into its own folder unless the binary is current."""
    name = top if top == "harness" else f"{top}_{image}" + ("_stand_in" if stand_in else "")
    name += "_coverage" if coverage else ""
    obj = build_dir / f"obj_{name}"
    binary = obj / f"V{name}"
    if reuse:
        if not binary.exists() or not (obj / "sources.sha256").exists():
            raise SystemExit(f"run_tb: no finished build of {name} in {obj}")
        return binary
    sources = [TB / f for f in COMMON]
    args = []
    if top == "cards":
        dirs, files = card_sources(stand_in)
        sources += [TB / "usb_host.sv", TB / "tb_top.sv"] + files
        args += [f"-GIMAGE={IMAGES[image]}", "-Wno-MULTITOP"] + (["+define+TB_STAND_IN"] if stand_in else [])
        inputs = sources + [TB / "tb_hooks.svh"]
    else:
        sources += [TB / "tb_harness.sv"]
        inputs = sources
    if coverage:
        args += ["--coverage-line"]
    command = ["verilator", "--binary", "--timing", "-j", "0", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--timescale", "1ps/1fs", "--top-module", TOPS[top],
               "-I" + str(TB), "--Mdir", str(obj), "-o", f"V{name}"] + args + [str(s) for s in sources]

    # The digest is taken before Verilator reads the sources, so a file edited
    # during a build makes the next run build again. File times cannot tell that.
    digest = hashlib.sha256(" ".join(command).encode())
    for path in inputs:
        digest.update(path.read_bytes())
    stamp = obj / "sources.sha256"
    if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        return binary
    obj.mkdir(parents=True, exist_ok=True)
    if stamp.exists():
        stamp.unlink()
    log = build_dir / f"build_{name}.log"
    started = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0 or not binary.exists():
        print(log.read_text()[-4000:])
        raise SystemExit(f"run_tb: Verilator build of {name} failed, see {log}")
    stamp.write_text(digest.hexdigest())
    print(f"run_tb: built {name} in {time.time() - started:.0f} s")
    return binary


# Cases that must show these resume offsets (bytes between a cut of the card
# output and the next cut of the same frame on the link into that card)
REQUIRED_RESUME_OFFSETS = {"tb_r1_short_resume": ("A.0", set(range(0, 121, 4)))}


def resume_offsets(log_path):
    """Resume offsets per card output, from the lines that the bench prints at its end."""
    found = {}
    if log_path.exists():
        for line in log_path.read_text().splitlines():
            match = re.match(r"^resume offsets ([AB]\.[0-7]):((?: \d+)+)$", line)
            if match:
                found[match.group(1)] = {int(v) for v in match.group(2).split()}
    return found


# The stand-in joins two endpoints directly, so the checker's rule that a card
# stomps a frame corrupted on its way in cannot hold there.
HARNESS_WAIVED = {"stomp"}


def rule_of(line):
    match = re.match(r"^FAIL (?:line \d+: )?([a-z_]+):", line)
    return match.group(1) if match else None


def state_resets(stim):
    """Start times (ps) of the core, PLL and configuration resets, which reset the link state of a card."""
    starts = []
    for raw in stim.read_text().splitlines():
        words = raw.split("#", 1)[0].split()
        if words[:1] == ["reset"] and len(words) >= 3 and words[2] in ("core", "pll", "config"):
            values = dict(w.split("=", 1) for w in words[3:] if "=" in w)
            starts.append(round(float(values["at_us"]) * 1e6))
    return starts


def own_checks(trace_path, resets=()):
    """Rules that need no reference model: the run ended, nothing asserted, nothing lost.

    A frame sent before a link-state reset may be lost or delivered twice. Those
    are only counted here, and the checker decides whether the reset allows them.
    """
    problems = []
    if not trace_path.exists():
        return ["no trace file"], {}
    lines = trace_path.read_text().splitlines()
    if not lines or not re.match(r"^-?\d+ end$", lines[-1]):
        problems.append("trace does not end with an end line")
    sends, delivers = {}, {}
    stats = {"send": 0, "deliver": 0, "assert": 0, "latency_max": 0.0, "latency_count": 0, "excused": 0}

    def excused(key):
        sent = sends.get(key)
        return sent is not None and any(sent < start for start in resets)

    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) < 2 or not re.match(r"^-?\d+$", words[0]):
            problems.append(f"line {number} does not parse: {line}")
            continue
        kind = words[1]
        fields = dict(w.split("=", 1) for w in words[3:] if "=" in w)
        needed = {"send": ("dst", "class", "index"), "deliver": ("src", "class", "index", "ok"),
                  "latency": ("ns",)}.get(kind, ())
        if any(key not in fields for key in needed) or (needed and len(words) < 3):
            problems.append(f"line {number} does not parse: {line[:160]}")
            continue
        if kind == "assert":
            stats["assert"] += 1
            if stats["assert"] <= 10:
                problems.append(f"line {number}: {line}")
        elif kind == "send":
            stats["send"] += 1
            sends[(words[2], fields["dst"], fields["class"], fields["index"])] = int(words[0])
        elif kind == "deliver":
            stats["deliver"] += 1
            key = (fields["src"], words[2], fields["class"], fields["index"])
            if key in delivers:
                if excused(key):
                    stats["excused"] += 1
                else:
                    problems.append(f"line {number}: delivered twice: {line}")
            delivers[key] = number
            if fields.get("ok") != "1":
                problems.append(f"line {number}: bad contents: {line[:160]}")
        elif kind == "latency":
            stats["latency_count"] += 1
            stats["latency_max"] = max(stats["latency_max"], float(fields["ns"]))
    if stats["assert"] > 10:
        problems.append(f"{stats['assert'] - 10} more assert lines")
    lost = [key for key in sends if key not in delivers and not excused(key)]
    stats["excused"] += sum(1 for key in sends if key not in delivers and excused(key))
    extra = [key for key in delivers if key not in sends]
    for key in lost[:10]:
        problems.append("sent, never delivered: {} to {} {} index {}".format(*key))
    if len(lost) > 10:
        problems.append(f"{len(lost) - 10} more frames never delivered")
    for key in extra[:10]:
        problems.append("delivered, never sent: {} to {} {} index {}".format(*key))
    if stats["send"] == 0:
        problems.append("no frame was sent")
    return problems, stats


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stim", type=Path)
    parser.add_argument("--top", choices=sorted(TOPS), default="cards")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "tb")
    parser.add_argument("--timeout", type=float, default=300.0, help="wall-clock limit in seconds")
    parser.add_argument("--checker", type=Path, default=ROOT / "tools" / "llr_check.py")
    parser.add_argument("--plusarg", action="append", default=[], help="extra +arg for the simulation")
    parser.add_argument("--stand-in", type=Path,
                        help="a stand-in mbeya_top to build the two-card bench against, without primitives or binds")
    parser.add_argument("--trace-only", type=Path, help="check an existing trace against the stimulus, no simulation")
    parser.add_argument("--build-only", action="store_true", help="build the bench for the case's image and stop")
    parser.add_argument("--no-build", action="store_true",
                        help="run the binary already built, even if a source changed since (for runs side by side)")
    parser.add_argument("--coverage", action="store_true",
                        help="build with line coverage in its own folder and write <case>.coverage.dat beside the trace")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only if the testbench's own checks fail (for planted faults)")
    parser.add_argument("--expect-assert", metavar="NAME", action="append", default=[],
                        help="pass only if the bench raised assertion NAME (for planted faults)")
    args = parser.parse_args()

    stim = args.stim.resolve()
    case = stim.stem
    if args.trace_only:
        problems, stats = own_checks(args.trace_only, state_resets(stim))
        check = subprocess.run([sys.executable, str(args.checker), "--stamp", "end", str(stim), str(args.trace_only)],
                               capture_output=True, text=True)
        for item in problems:
            print(f"  {item}")
        print("\n".join(line for line in check.stdout.splitlines() if line.startswith("FAIL"))[:2000])
        verdict = "PASS" if not problems and check.returncode == 0 else "FAIL"
        print(f"{verdict} {case}: trace {args.trace_only.name}, own checks {len(problems)} problems, "
              f"checker exit {check.returncode}")
        return 0 if verdict == "PASS" else 1
    build_dir = args.build.resolve()
    build_dir.mkdir(parents=True, exist_ok=True)
    image = image_of(stim)
    binary = build(args.top, image, build_dir, args.stand_in, reuse=args.no_build, coverage=args.coverage)
    if args.build_only:
        return 0

    # Planted runs get their own file names, so that they can run beside the clean one
    run_name = "+".join([case] + args.plusarg)
    commands = build_dir / f"{run_name}.cmd"
    trace = build_dir / f"{run_name}.trace"
    log = build_dir / f"{run_name}.log"
    convert = subprocess.run([sys.executable, str(ROOT / "tools" / "stim2cmd.py"), str(stim), str(commands)])
    if convert.returncode != 0:
        raise SystemExit(f"run_tb: {case}: the stimulus does not convert")
    if trace.exists():
        trace.unlink()
    extra = []
    if args.coverage:
        coverage_data = build_dir / f"{run_name}.coverage.dat"
        if coverage_data.exists():
            coverage_data.unlink()
        extra = [f"+verilator+coverage+file+{coverage_data}"]

    started = time.time()
    failed = []
    with open(log, "w") as handle:
        try:
            result = subprocess.run([str(binary), f"+cmd={commands}", f"+trace={trace}"] +
                                    [f"+{p}" for p in args.plusarg] + extra,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
            if result.returncode != 0:
                failed.append(f"simulation exited with {result.returncode}")
        except subprocess.TimeoutExpired:
            failed.append(f"simulation ran past its {args.timeout:.0f} s wall-clock limit")
    wall = time.time() - started
    if args.coverage and (not coverage_data.exists() or coverage_data.stat().st_size == 0):
        failed.append(f"no coverage data in {coverage_data.name}")

    problems, stats = own_checks(trace, state_resets(stim))
    failed += problems

    offsets = resume_offsets(log) if args.top == "cards" else {}
    for port in sorted(offsets):
        print(f"run_tb: {case}: resume offsets at {port}: " + " ".join(str(v) for v in sorted(offsets[port])))
    if case in REQUIRED_RESUME_OFFSETS:
        port, wanted = REQUIRED_RESUME_OFFSETS[case]
        missing = sorted(wanted - offsets.get(port, set()))
        if missing:
            failed.append(f"resume offsets never reached at {port}: " + " ".join(str(v) for v in missing))

    checker_failed = False
    if not args.checker.exists():
        failed.append(f"checker {args.checker.relative_to(ROOT)} is missing")
    else:
        check = subprocess.run([sys.executable, str(args.checker), "--stamp", "end", str(stim), str(trace)],
                               capture_output=True, text=True, env=dict(os.environ, PYTHONPATH=str(ROOT / "refmodel")))
        (build_dir / f"{run_name}.check").write_text(check.stdout + check.stderr)
        violations = [line for line in check.stdout.splitlines() if line.startswith("FAIL ")]
        waived = [line for line in violations if args.top == "harness" and rule_of(line) in HARNESS_WAIVED]
        if check.returncode != 0 and (len(waived) < len(violations) or not violations):
            checker_failed = True
            kept = [line for line in violations if line not in waived] or \
                (check.stdout + check.stderr).strip().splitlines()[:8]
            failed.append(f"checker exit {check.returncode}: " + " | ".join(kept[:8]))
        elif waived:
            print(f"run_tb: {case}: {len(waived)} checker violations of rule stomp waived, "
                  "because the stand-in has no card to stomp a frame flipped on its way in")

    # A planted fault counts as caught only by the assertion aimed at it
    if args.expect_assert:
        lines = trace.read_text().splitlines() if trace.exists() else []
        missing = []
        for name in args.expect_assert:
            hits = [line for line in lines if line.split()[1:3] == ["assert", name]]
            if hits:
                print(f"CAUGHT {run_name}: {hits[0]}")
            else:
                missing.append(name)
        for name in missing:
            print(f"MISSED {run_name}: no assert {name} line in the trace; " + ("; ".join(failed[:3]) or "no fault seen"))
        crashed = [item for item in failed if item.startswith("simulation")]
        for item in crashed:
            print(f"FAIL {run_name}: {item}")
        return 1 if missing or crashed else 0

    if args.expect_fail:
        caught = bool(problems) or checker_failed or any("simulation" in item for item in failed)
        verdict = "CAUGHT" if caught else "MISSED"
        print(f"{verdict} {case}: planted fault " + ("; ".join(failed[:3]) if caught else "not detected"))
        return 0 if caught else 1

    summary = (f"{case}: {args.top} {wall:.1f} s wall, {stats.get('send', 0)} sent, "
               f"{stats.get('deliver', 0)} delivered, {stats.get('assert', 0)} asserts")
    if stats.get("excused"):
        summary += f", {stats['excused']} lost or repeated across a reset"
    if stats.get("latency_count"):
        summary += f", latency max {stats['latency_max']:.1f} ns over {stats['latency_count']} frames"
    if failed:
        print(f"FAIL {summary}")
        for item in failed:
            print(f"  {item}")
        return 1
    print(f"PASS {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
