#!/usr/bin/env python3
"""Run one two-card testbench case: build once, simulate, check the trace."""

import argparse
import hashlib
import os
import re
import subprocess
import sys
import resource
import signal
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TB = ROOT / "tb" / "top"

# The checker's windows for the address table, which every switch run must keep
sys.path.insert(0, str(ROOT / "tools"))
from llr_check import LEARN_EARLIEST, LEARN_LATEST, LOOKUP_EARLIEST, LOOKUP_LATEST    # noqa: E402
COMMON = ["tb_pkg.sv", "llr_endpoint.sv", "llr_wire.sv"]
TOPS = {"harness": "tb_harness", "cards": "tb_top"}
IMAGES = {"bridge": 1, "switch": 2}
GROUPS = ("bcast", "mcast")


def image_of(stim):
    """Images of cards A and B, from `image switch` or `image A=switch B=bridge`."""
    for raw in stim.read_text().splitlines():
        words = raw.split("#", 1)[0].split()
        if words[:1] != ["image"]:
            continue
        if len(words) == 2 and words[1] in IMAGES:
            return words[1], words[1]
        named = dict(word.split("=", 1) for word in words[1:] if "=" in word)
        if len(words) == 3 and sorted(named) == ["A", "B"] and set(named.values()) <= set(IMAGES):
            return named["A"], named["B"]
    raise SystemExit(f"run_tb: {stim} has no image statement")


def image_name(images):
    return images[0] if images[0] == images[1] else "_".join(images)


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
    name = top if top == "harness" else f"{top}_{image_name(image)}" + ("_stand_in" if stand_in else "")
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
        args += [f"-GIMAGE_A={IMAGES[image[0]]}", f"-GIMAGE_B={IMAGES[image[1]]}", "-Wno-MULTITOP"] + \
            (["+define+TB_STAND_IN"] if stand_in else [])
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


# Switch cases judged on counters that the bench reads at the end of the run,
# as (port, counter, least, most)
REQUIRED_COUNTERS = {
    "tb_sw_r6_stall_waiting": [("A.3", "stall_stomps", 1, None)],
    "tb_sw_s3_express_in_phase": [(port, "rx_refused", 0, 0) for port in ("A.0", "A.1")],
    "tb_sw_flood_rewind": [("A.4", "naks_received", 14, None)],
    "tb_sw_queue_full_refusal": [("A.0", "rx_refused", 1, None)],
    "tb_counts_express_replay": [("B.0", "tx_replayed", 2, 2), ("B.0", "replay_timeouts", 1, 1)],
    "tb_counts_rx_accepted": [("A.4", "rx_frames", 4, 4), ("A.4", "rx_bytes", 400, 400),
                              ("A.4", "rx_express_frames", 4, 4), ("A.4", "rx_express_bytes", 400, 400),
                              ("B.4", "rx_frames", 4, 4)],
    "tb_pause_source_address": [(port, "pause_sent", 1, None) for port in ("A.1", "A.5", "B.1", "B.5")],
    "tb_rx_false_carrier": [(port, name, 0, 0) for port in ("A.0", "A.4", "B.0", "B.4")
                            for name in ("rx_fcs_errors", "rx_tag_errors", "naks_sent", "tx_replayed")],
    "tb_replay_bulk_beside_drop": [("A.1", "tx_stomped", 0, 0), ("A.1", "tx_replayed", 2, 2)],
    "tb_sw_replay_bulk_beside_drop": [("A.1", "tx_stomped", 0, 0), ("A.1", "tx_replayed", 2, 2)],
}

# Port counters by index (interface, Port counters). The bench reads those
# that a case is judged on from every port of both cards.
COUNTER_NAMES = ("rx_frames", "rx_bytes", "rx_fcs_errors", "rx_tag_errors", "rx_stomped", "rx_out_of_sequence",
                 "rx_refused", "rx_runts", "tx_frames", "tx_bytes", "tx_replayed", "tx_stomped", "naks_sent",
                 "naks_received", "acks_sent", "inits_sent", "pause_sent", "pause_received", "resyncs",
                 "replay_timeouts", "ecc_corrected", "ecc_uncorrectable", "dropped_in_resync", "stall_stomps",
                 "rx_express_frames", "rx_express_bytes", "tx_express_frames", "tx_express_bytes",
                 "dropped_empty_mask")


def counter_plusargs(case):
    mask = 0
    for _, name, _, _ in REQUIRED_COUNTERS.get(case, []):
        if name not in COUNTER_NAMES:
            raise SystemExit(f"run_tb: {case} is judged on {name}, which is no port counter")
        mask |= 1 << COUNTER_NAMES.index(name)
    return [f"counters={mask:x}"] if mask else []


# Cases in which no port of a switch card may send PAUSE, because no queue
# may reach its threshold
REQUIRED_NO_PAUSE = {"tb_sw_r8_permutation"}

# Byte times that a line of the trace occupies on its wire, gap included
PREAMBLE, CHECK, GAP = 8, 4, 12


def output_load(trace_path):
    """Per card port: data frames, busy byte times and the span from the first
    to the last data mPacket, from the wire lines."""
    load = {}
    if not trace_path.exists():
        return load
    for line in trace_path.read_text().splitlines():
        words = line.split()
        if len(words) < 4 or words[1] != "wire" or not words[0].lstrip("-").isdigit() or int(words[0]) < 0:
            continue
        fields = dict(w.split("=", 1) for w in words[4:] if "=" in w)
        if words[3] == "data":
            size = PREAMBLE + (1 if fields.get("frag") in ("cont", "last") else 0) + \
                int(fields.get("bytes", 0)) + CHECK + GAP
        else:
            size = (80 if fields.get("type") == "pause" else 20) + GAP
        entry = load.setdefault(words[2], {"frames": 0, "busy": 0, "first": None, "last": None, "pause": 0})
        entry["busy"] += size
        entry["pause"] += fields.get("type") == "pause"
        if words[3] == "data":
            entry["frames"] += fields.get("frag") in ("whole", "last")
            end = int(words[0])
            entry["first"] = end - size * 8000 if entry["first"] is None else entry["first"]
            entry["last"] = end
    return load


# Plusargs that a case always runs with. The aging case scales the aging
# second to TABLE_TICK core cycles of 16 ns. The PAUSE address case writes
# MAC_LO and MAC_HI, and the false-carrier case names the card ports whose
# wires add the symbol (bit n for port code n).
CASE_PLUSARGS = {"tb_sw_aging": ["table_tick=8192", "table_age=1"],
                 "tb_pause_source_address": ["mac_lo=00000002", "mac_hi=00001000"],
                 "tb_rx_false_carrier": ["false_carrier=1111"]}


def aging(plusargs):
    """Shortest and longest time (ps) from the last learn to the removal of an
    entry: three to four ticks below an age time of 4, and one sweep of
    4,096 cycles more at the long end."""
    values = dict(arg.split("=", 1) for arg in plusargs if "=" in arg)
    if "table_tick" not in values:
        return None
    tick = int(values["table_tick"]) * 16000
    age = int(values.get("table_age", 300))
    seconds = (3, 4) if age < 4 else (3 * age // 4, age)
    return seconds[0] * tick, seconds[1] * tick + 4096 * 16000


def aging_options(plusargs):
    """The scaled aging of a run, for the checker."""
    values = dict(arg.split("=", 1) for arg in plusargs if "=" in arg)
    if "table_tick" not in values:
        return []
    return ["--table-tick", values["table_tick"], "--table-age", values.get("table_age", "300")]


# Cases that must bring this many inputs of a card to the address table
# within one round of its issue slots
REQUIRED_LOOKUPS = {"tb_sw_r7_lookup_contention": ("A", 8)}


def bench_report(log_path):
    """Counters and lookup figures that the bench prints at its end."""
    counters, lookups = {}, {}
    if log_path.exists():
        for line in log_path.read_text().splitlines():
            match = re.match(r"^counter ([AB]\.[0-7]) ([a-z_]+) (\d+)$", line)
            if match:
                counters[(match.group(1), match.group(2))] = int(match.group(3))
            match = re.match(r"^lookups ([AB]): (\d+) in one cycle, (\d+) inputs within four cycles, "
                             r"(\d+) cycles", line)
            if match:
                lookups[match.group(1)] = tuple(int(match.group(k)) for k in (2, 3, 4))
    return counters, lookups


RTL_ASSERTION = re.compile(r"\b([a-z_0-9]+) assertion: ")


def rtl_assertions(log_path):
    """Lines that the RTL's own simulation checks printed, '<module> assertion: ...'."""
    if not log_path.exists():
        return [f"simulation log {log_path.name} is missing"]
    return [line.strip() for line in log_path.read_text().splitlines() if RTL_ASSERTION.search(line)]


def table_entries(log_path):
    """Table ways that the bench read at the end: (card, endpoint) -> list of (way, low, high)."""
    entries = {}
    if log_path.exists():
        for line in log_path.read_text().splitlines():
            match = re.match(r"^entry ([AB]) ([AB]\.[0-7]) way=(\d) low=0x([0-9a-f]{8}) high=0x([0-9a-f]{8})$", line)
            if match:
                entries.setdefault((match.group(1), match.group(2)), []).append(
                    (int(match.group(3)), int(match.group(4), 16), int(match.group(5), 16)))
    return entries


def stim_words(stim):
    for raw in stim.read_text().splitlines():
        words = raw.split("#", 1)[0].split()
        if words:
            yield words


def entry_port(card, endpoint, images, disabled):
    """The port of a switch card at which the frames of an endpoint arrive."""
    if endpoint[0] == card:
        return int(endpoint[2])
    number = int(endpoint[2])
    if images["AB".index(endpoint[0])] == "bridge":
        number = number - 4 if number >= 4 else number + 4
        return number + 4 if card == "A" else number - 4
    links = [n for n in range(4) if f"A.{n + 4}" not in disabled and f"B.{n}" not in disabled]
    return links[0] + 4 if card == "A" else links[0]


def stations(stim):
    """Station address of every endpoint, as a number with the first byte most significant."""
    found = {f"{card}.{port}": 0x0200_0000_0000 | "AB".index(card) << 8 | port
             for card, ports in (("A", range(4)), ("B", range(4, 8))) for port in ports}
    for words in stim_words(stim):
        if words[0] == "address":
            found[words[1]] = int(words[2].replace(":", ""), 16)
    return found


def table_set(number):
    return (number ^ number >> 10 ^ number >> 20 ^ number >> 30 ^ number >> 40) & 0x3FF


def check_learning(stim, images, entries, trace_path, removal=None):
    """Every station whose frames reached a switch card is in its table at the
    port where its latest frames arrived, learned, or static where the
    stimulus wrote it. With scaled aging, a learned entry must be gone once its
    last frame is older than the longest removal time, and may be gone after
    the shortest. A set that more than four addresses reached is left to the
    checker, which follows its evictions."""
    problems = []
    last, sender = {}, {}
    end = 0
    station = stations(stim)
    disabled = {words[1] for words in stim_words(stim) if words[0] == "disable"}
    static = {(words[1], station[words[2]]): int(words[3].split("=")[1]) for words in stim_words(stim)
              if words[0] == "table" and words[-1] != "dynamic"}
    for line in trace_path.read_text().splitlines() if trace_path.exists() else []:
        words = line.split()
        if len(words) == 2 and words[1] == "end":
            end = int(words[0])
        if len(words) > 3 and words[1] == "deliver":
            fields = dict(w.split("=", 1) for w in words[3:] if "=" in w)
            for card in {words[2][0], fields["src"][0]}:
                last[(card, station[fields["src"]])] = int(words[0])
                sender[(card, station[fields["src"]])] = fields["src"]
    reaching = {}
    for card, number in set(last) | set(static):
        reaching.setdefault((card, table_set(number)), set()).add(number)
    crowded = {key for key, numbers in reaching.items() if len(numbers) > 4}
    judged = set()
    for (card, endpoint), ways in sorted(entries.items()):
        number = station[endpoint]
        if (card, number) in judged:
            continue
        judged.add((card, number))
        if (card, table_set(number)) in crowded:
            print(f"run_tb: set {table_set(number)} of card {card} was reached by more than four addresses; "
                  "its entries are judged by the checker's learn rule")
            continue
        address = number.to_bytes(6, "big")
        low, high_bytes = int.from_bytes(address[:4], "little"), int.from_bytes(address[4:], "little")
        held = [(way, high) for way, lo, high in ways if lo == low and (high & 0xFFFF) == high_bytes and high >> 31]
        if (card, number) in static:
            want, kind = static[(card, number)], 1
        elif (card, number) in last:
            want, kind = entry_port(card, sender[(card, number)], images, disabled), 0
        else:
            continue
        if removal and not kind and end - last[(card, number)] > removal[1]:
            if held:
                problems.append(f"table: card {card} still holds {endpoint} {(end - last[(card, number)]) // 1000000} us "
                                "after its last frame")
            continue
        if removal and not kind and end - last[(card, number)] > removal[0]:
            continue
        if len(held) != 1:
            problems.append(f"table: card {card} holds {endpoint} in {len(held)} ways, wanted one")
            continue
        way, high = held[0]
        if (high >> 16) & 7 != want or (high >> 30) & 1 != kind:
            problems.append(f"table: card {card} holds {endpoint} at port {(high >> 16) & 7}"
                            f"{' static' if (high >> 30) & 1 else ''}, wanted port {want}{' static' if kind else ''}")
    return problems


def table_timing(log_path):
    """Per switch card, the learn and lookup spans (ps) that the bench printed at its end."""
    found = {}
    if log_path.exists():
        for line in log_path.read_text().splitlines():
            match = re.match(r"^table timing ([AB]): learn request (\d+) to (\d+) ps after the last nibble, "
                             r"written (\d+) to (\d+) ps after it, lookup (\d+) to (\d+) ps", line)
            if match:
                found[match.group(1)] = tuple(int(match.group(k)) for k in range(2, 8))
    return found


def timing_problems(timing, switch_cards):
    """Every switch card that looked up a frame prints its timing, and its learns
    and lookups must fall inside the windows that the checker assumes."""
    problems = []
    for card in switch_cards:
        if card not in timing:
            problems.append(f"the bench printed no table timing of card {card}")
            continue
        spans = timing[card]
        if spans[2] <= spans[3] and (spans[2] < LEARN_EARLIEST or spans[3] > LEARN_LATEST):
            problems.append(f"requirement failed: card {card} wrote a learn {spans[2]} to {spans[3]} ps after the "
                            f"last nibble, outside the checker's {LEARN_EARLIEST} to {LEARN_LATEST} ps")
        if spans[4] < LOOKUP_EARLIEST or spans[5] > LOOKUP_LATEST:
            problems.append(f"requirement failed: card {card} asked for a lookup {spans[4]} to {spans[5]} ps after "
                            f"the first nibble, outside the checker's {LOOKUP_EARLIEST} to {LOOKUP_LATEST} ps")
    return problems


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
    """Start times (ps) of the core, PLL and configuration resets, which reset the link state of a card,
    and of the resets of one port's link state."""
    starts = []
    for raw in stim.read_text().splitlines():
        words = raw.split("#", 1)[0].split()
        values = dict(w.split("=", 1) for w in words[2:] if "=" in w)
        if words[:1] == ["reset"] and len(words) >= 3 and words[2] in ("core", "pll", "config"):
            starts.append(round(float(values["at_us"]) * 1e6))
        elif words[:1] == ["link_reset"] and "at_us" in values:
            starts.append(round(float(values["at_us"]) * 1e6))
    return starts


def own_checks(trace_path, resets=(), switched=False):
    """Rules that need no reference model: the run ended, nothing asserted, nothing lost.

    A frame sent before a link-state reset may be lost or delivered twice. Those
    are only counted here, and the checker decides whether the reset allows them.
    Through a switch card a unicast frame may go to another station's port,
    where its table sends it, so only the checker judges where it went.
    """
    problems = []
    if not trace_path.exists():
        return ["no trace file"], {}
    lines = trace_path.read_text().splitlines()
    if not lines or not re.match(r"^-?\d+ end$", lines[-1]):
        problems.append("trace does not end with an end line")
    sends, delivers = {}, {}
    stats = {"send": 0, "deliver": 0, "assert": 0, "latency_max": 0.0, "latency_count": 0, "excused": 0}
    worst = None

    def excused(key):
        sent = sends.get(key)
        return sent is not None and any(sent < start for start in resets)

    # A frame is (source, destination, class, index). A flood copy names its
    # destination with dst=, and each receiving endpoint may take a copy once.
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
            key = (fields["src"], fields.get("dst", words[2]), fields["class"], fields["index"])
            copy = key + (words[2],)
            if copy in delivers:
                if excused(key):
                    stats["excused"] += 1
                else:
                    problems.append(f"line {number}: delivered twice: {line}")
            delivers[copy] = number
            if fields.get("ok") != "1":
                problems.append(f"line {number}: bad contents: {line[:160]}")
        elif kind == "latency":
            stats["latency_count"] += 1
            if float(fields["ns"]) > stats["latency_max"]:
                stats["latency_max"] = float(fields["ns"])
                worst = f"{words[2]} to {words[3]} at {int(words[0]) / 1e6:.3f} us"
    stats["latency_worst"] = worst
    if stats["assert"] > 10:
        problems.append(f"{stats['assert'] - 10} more assert lines")
    # Unicast frames must reach their destination, and group frames some
    # endpoint. Which endpoints a flood must reach is the checker's rule once.
    reached = {copy[:4] for copy in delivers}
    at_destination = {copy[:4] for copy in delivers if copy[1] == copy[4]}
    lost = [key for key in sends if not excused(key) and
            (key not in reached if key[1] in GROUPS or switched else key not in at_destination)]
    stats["excused"] += sum(1 for key in sends if key not in reached and excused(key))
    extra = sorted({copy[:4] for copy in delivers if copy[:4] not in sends})
    for key in lost[:10]:
        problems.append("sent, never delivered: {} to {} {} index {}".format(*key))
    if len(lost) > 10:
        problems.append(f"{len(lost) - 10} more frames never delivered")
    for key in extra[:10]:
        problems.append("delivered, never sent: {} to {} {} index {}".format(*key))
    if stats["send"] == 0:
        problems.append("no frame was sent")
    return problems, stats


# The case limit is on the simulation's processor time, which does not grow
# when CI runs many cases side by side; the wall clock only catches a process
# that stops using the processor.
WALL_FACTOR = 4


def cpu_limit(seconds):
    """In the child: SIGXCPU at the limit, SIGKILL ten seconds later."""
    soft = max(1, int(seconds))
    resource.setrlimit(resource.RLIMIT_CPU, (soft, soft + 10))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stim", type=Path)
    parser.add_argument("--top", choices=sorted(TOPS), default="cards")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "tb")
    parser.add_argument("--timeout", type=float, default=300.0,
                        help="processor-time limit of the simulation in seconds; the wall-clock limit is "
                             f"{WALL_FACTOR} times this, so that a loaded machine does not fail a case")
    parser.add_argument("--checker", type=Path, default=ROOT / "tools" / "llr_check.py")
    parser.add_argument("--plusarg", action="append", default=[], help="extra +arg for the simulation")
    parser.add_argument("--stand-in", type=Path,
                        help="a stand-in mbeya_top to build the two-card bench against, without primitives or binds")
    parser.add_argument("--trace-only", type=Path, help="check an existing trace against the stimulus, no simulation")
    parser.add_argument("--build-only", action="store_true", help="build the bench for the case's image and stop")
    parser.add_argument("--binary-name", action="store_true",
                        help="print the name of the binary that the case runs on and stop")
    parser.add_argument("--no-build", action="store_true",
                        help="run the binary already built, even if a source changed since (for runs side by side)")
    parser.add_argument("--coverage", action="store_true",
                        help="build with line coverage in its own folder and write <case>.coverage.dat beside the trace")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only if the testbench's own checks fail (for planted faults)")
    parser.add_argument("--expect-rule", metavar="RULE",
                        help="pass only if the checker failed the trace under RULE (for planted faults)")
    parser.add_argument("--expect-assert", metavar="NAME", action="append", default=[],
                        help="pass only if the bench raised assertion NAME (for planted faults)")
    args = parser.parse_args()

    stim = args.stim.resolve()
    case = stim.stem
    if args.trace_only:
        problems, stats = own_checks(args.trace_only, state_resets(stim), "switch" in image_of(stim))
        check = subprocess.run([sys.executable, str(args.checker), "--stamp", "end"] +
                               aging_options(CASE_PLUSARGS.get(case, []) + args.plusarg) +
                               [str(stim), str(args.trace_only)], capture_output=True, text=True)
        for item in problems:
            print(f"  {item}")
        print("\n".join(line for line in check.stdout.splitlines() if line.startswith("FAIL"))[:2000])
        verdict = "PASS" if not problems and check.returncode == 0 else "FAIL"
        print(f"{verdict} {case}: trace {args.trace_only.name}, own checks {len(problems)} problems, "
              f"checker exit {check.returncode}")
        return 0 if verdict == "PASS" else 1
    image = image_of(stim)
    if args.binary_name:
        print(f"{args.top}_{image_name(image)}")
        return 0
    build_dir = args.build.resolve()
    build_dir.mkdir(parents=True, exist_ok=True)
    binary = build(args.top, image, build_dir, args.stand_in, reuse=args.no_build, coverage=args.coverage)
    if args.build_only:
        return 0

    # Planted runs get their own file names, so that they can run beside the clean one
    run_name = "+".join([case] + args.plusarg)
    plusargs = CASE_PLUSARGS.get(case, []) + counter_plusargs(case) + args.plusarg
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
                                    [f"+{p}" for p in plusargs] + extra,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout * WALL_FACTOR,
                                    preexec_fn=lambda: cpu_limit(args.timeout))
            if result.returncode in (-signal.SIGXCPU, -signal.SIGKILL):
                failed.append(f"simulation ran past its {args.timeout:.0f} s processor-time limit")
            elif result.returncode != 0:
                failed.append(f"simulation exited with {result.returncode}")
        except subprocess.TimeoutExpired:
            failed.append(f"simulation ran past its {args.timeout * WALL_FACTOR:.0f} s wall-clock limit")
    wall = time.time() - started
    if args.coverage and (not coverage_data.exists() or coverage_data.stat().st_size == 0):
        failed.append(f"no coverage data in {coverage_data.name}")

    problems, stats = own_checks(trace, state_resets(stim), "switch" in image)
    failed += problems

    offsets = resume_offsets(log) if args.top == "cards" else {}
    for port in sorted(offsets):
        print(f"run_tb: {case}: resume offsets at {port}: " + " ".join(str(v) for v in sorted(offsets[port])))
    if case in REQUIRED_RESUME_OFFSETS:
        port, wanted = REQUIRED_RESUME_OFFSETS[case]
        missing = sorted(wanted - offsets.get(port, set()))
        if missing:
            failed.append(f"resume offsets never reached at {port}: " + " ".join(str(v) for v in missing))

    fired = rtl_assertions(log)
    for line in fired[:5]:
        failed.append(f"RTL {line}")
    if len(fired) > 5:
        failed.append(f"{len(fired) - 5} more RTL assertion lines")

    counters, lookups = bench_report(log) if args.top == "cards" else ({}, {})
    busy = [f"{port} {name} {value}" for (port, name), value in sorted(counters.items()) if value]
    if busy:
        print(f"run_tb: {case}: counters " + ", ".join(busy))
    timing = table_timing(log) if args.top == "cards" else {}
    for card, spans in sorted(timing.items()):
        written = f"written {spans[2] / 1000:.1f} to {spans[3] / 1000:.1f} ns after it" if spans[2] <= spans[3] \
            else "none written"
        print(f"run_tb: {case}: card {card} learn request {spans[0] / 1000:.1f} to {spans[1] / 1000:.1f} ns after "
              f"the last nibble, {written}, lookup {spans[4] / 1000:.1f} to {spans[5] / 1000:.1f} ns after the "
              "first nibble")
    for card, (once, four, cycles) in sorted(lookups.items()):
        print(f"run_tb: {case}: card {card} lookups {once} in one cycle, {four} inputs within four cycles, "
              f"{cycles} cycles at most")
    switch_cards = [card for card, name in zip("AB", image) if name == "switch"] if args.top == "cards" else []
    failed += timing_problems(timing, [card for card in switch_cards if lookups.get(card, (0,))[0]])
    entries = table_entries(log) if switch_cards else {}
    if switch_cards and not entries:
        failed.append("the bench printed no table entries of the switch cards")
    failed += check_learning(stim, image, entries, trace, aging(plusargs)) if entries else []
    load = output_load(trace) if switch_cards else {}
    for port, entry in sorted(load.items()):
        if port[0] in switch_cards and entry["last"] is not None and entry["last"] > entry["first"]:
            span = (entry["last"] - entry["first"]) / 8000
            print(f"run_tb: {case}: {port} sent {entry['frames']} data frames, busy {100 * entry['busy'] / span:.1f}% "
                  f"of the {span / 125:.1f} us from its first to its last data mPacket")
    if case in REQUIRED_NO_PAUSE:
        for port, entry in sorted(load.items()):
            if port[0] in switch_cards and entry["pause"]:
                failed.append(f"requirement failed: {port} sent {entry['pause']} PAUSE frames")
    for port, name, least, most in REQUIRED_COUNTERS.get(case, []):
        value = counters.get((port, name))
        if value is None:
            failed.append(f"requirement failed: the bench printed no {name} counter of {port}")
        elif (least is not None and value < least) or (most is not None and value > most):
            failed.append(f"requirement failed: {port} {name} is {value}, wanted "
                          + (f"{least}" if least == most else f"at least {least}" if most is None
                             else f"{least} to {most}"))
    if case in REQUIRED_LOOKUPS:
        card, wanted = REQUIRED_LOOKUPS[case]
        reached = lookups.get(card, (0, 0, 0))[1]
        if reached < wanted:
            failed.append(f"requirement failed: at most {reached} inputs of card {card} asked the table "
                          f"within four cycles, wanted {wanted}")

    checker_failed = False
    if not args.checker.exists():
        failed.append(f"checker {args.checker.relative_to(ROOT)} is missing")
    else:
        check = subprocess.run([sys.executable, str(args.checker), "--stamp", "end"] + aging_options(plusargs) +
                               [str(stim), str(trace)],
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

    if args.expect_rule:
        hits = [line for line in violations if rule_of(line) == args.expect_rule] if args.checker.exists() else []
        crashed = [item for item in failed if item.startswith("simulation")]
        if hits and not crashed:
            print(f"CAUGHT {run_name}: {hits[0]}")
            return 0
        print(f"MISSED {run_name}: the checker found no {args.expect_rule} violation; " +
              ("; ".join(failed[:3]) or "no fault seen"))
        return 1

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
        summary += (f", latency max {stats['latency_max']:.1f} ns over {stats['latency_count']} frames "
                    f"({stats['latency_worst']})")
    judged = re.search(r"worst latency (\d+) ps", log.read_text()) if log.exists() else None
    if judged:
        summary += f", worst without an exemption {int(judged.group(1)) / 1000:.1f} ns"
    if failed:
        print(f"FAIL {summary}")
        for item in failed:
            print(f"  {item}")
        return 1
    print(f"PASS {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
