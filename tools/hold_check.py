#!/usr/bin/env python3
"""Hold check between two clocks of one PLL, from nextpnr's routed SDF and netlist."""
import argparse
import heapq
import json
import re
import sys

CLOCK_PINS = re.compile(r"^(CLK|CLKA|CLKB|WCK)$")
INTERCONNECT = re.compile(r"^\s*\(INTERCONNECT (\S+) (\S+) \(([-\d.]+):[-\d.]+:([-\d.]+)\) \(([-\d.]+):[-\d.]+:([-\d.]+)\)\)")
IOPATH = re.compile(r"^\s*\(IOPATH (\S+) (\S+) \(([-\d.]+):[-\d.]+:([-\d.]+)\) \(([-\d.]+):[-\d.]+:([-\d.]+)\)\)")
SETUPHOLD = re.compile(r"^\s*\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \((posedge|negedge) (\S+)\) "
                       r"\([-\d.]+:[-\d.]+:[-\d.]+\) \(([-\d.]+):[-\d.]+:([-\d.]+)\)\)")
CELLTYPE = re.compile(r'^\s*\(CELLTYPE "([^"]+)"\)')
INSTANCE = re.compile(r"^\s*\(INSTANCE ?(.*)\)\s*$")
TIMESCALE = re.compile(r"^\s*\(TIMESCALE 1ps\)")
LPF_FREQUENCY = re.compile(r'^\s*FREQUENCY\s+(?:PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s*MHZ\s*;', re.I)

# Cells whose inputs end a data path without a check of their own
UNTIMED_SINKS = {"TRELLIS_IO", "EHXPLLL"}


class HoldError(Exception):
    pass


def unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def split_pin(text):
    # The last unescaped '/' divides instance and pin
    index = max(i for i, char in enumerate(text) if char == "/" and (i == 0 or text[i - 1] != "\\"))
    return unescape(text[:index]), text[index + 1:]


class Timing:
    def __init__(self, sdf_path):
        self.cell_type = {}
        self.driver = {}
        self.fanout = {}
        self.arcs_from = {}
        self.arcs_to = {}
        self.launch = {}
        self.checks = {}
        self.read(sdf_path)
        self.driving_cells = {cell for cell, _ in self.fanout}

        # nextpnr has no arc from the write clock of a LUT RAM to its read
        # data, so a write launches with an assumed delay of zero, the
        # earliest it can be for hold
        self.assumed = set()
        for (cell, pin), (clock, _) in list(self.checks.items()):
            if clock == "WCK" and (cell, "F") in self.arcs_to and (cell, "F") not in self.assumed:
                self.launch.setdefault(cell, []).append(("WCK", "F", 0.0, 0.0))
                self.assumed.add((cell, "F"))

    def read(self, path):
        instance = None
        kind = None
        scale_seen = False
        with open(path) as handle:
            for line in handle:
                match = INTERCONNECT.match(line)
                if match:
                    source, sink = split_pin(match.group(1)), split_pin(match.group(2))
                    low = min(float(match.group(3)), float(match.group(5))) / 1000.0
                    high = max(float(match.group(4)), float(match.group(6))) / 1000.0
                    if sink in self.driver:
                        raise HoldError("pin %s.%s has two drivers in the SDF" % sink)
                    self.driver[sink] = (source, low, high)
                    self.fanout.setdefault(source, []).append((sink, low, high))
                    continue
                match = IOPATH.match(line)
                if match:
                    if instance is None:
                        raise HoldError("IOPATH outside a cell: %s" % line.strip())
                    start, end = match.group(1), match.group(2)
                    low = min(float(match.group(3)), float(match.group(5))) / 1000.0
                    high = max(float(match.group(4)), float(match.group(6))) / 1000.0
                    if start.startswith("("):
                        raise HoldError("edge-qualified IOPATH not understood: %s" % line.strip())
                    if CLOCK_PINS.match(start) and kind != "DCCA":
                        self.launch.setdefault(instance, []).append((start, end, low, high))
                    else:
                        self.arcs_from.setdefault((instance, start), []).append(((instance, end), low, high))
                        self.arcs_to.setdefault((instance, end), []).append(((instance, start), low, high))
                    continue
                match = SETUPHOLD.match(line)
                if match:
                    data, edge, clock = match.group(1), match.group(2), match.group(3)
                    if edge != "posedge":
                        raise HoldError("check against a falling clock edge in %s: %s" % (instance, line.strip()))
                    hold = float(match.group(5)) / 1000.0
                    previous = self.checks.get((instance, data))
                    if previous and previous[0] != clock:
                        raise HoldError("pin %s.%s is checked against two clocks" % (instance, data))
                    self.checks[(instance, data)] = (clock, max(hold, previous[1] if previous else hold))
                    continue
                match = CELLTYPE.match(line)
                if match:
                    kind = match.group(1)
                    continue
                match = INSTANCE.match(line)
                if match:
                    instance = unescape(match.group(1).strip())
                    self.cell_type[instance] = kind
                    continue
                if TIMESCALE.match(line):
                    scale_seen = True
                elif "(INTERCONNECT" in line or "(IOPATH" in line or "(SETUPHOLD" in line:
                    raise HoldError("SDF line not understood: %s" % line.strip())
        if not scale_seen:
            raise HoldError("%s has no TIMESCALE 1ps line" % path)
        if not self.driver:
            raise HoldError("%s has no INTERCONNECT delays" % path)


class Clocks:
    """PLL outputs, their names, periods and phases, and the arrival of each clock pin."""

    def __init__(self, timing, netlist_path, lpf_path):
        self.timing = timing
        self.memo = {}
        with open(netlist_path) as handle:
            modules = json.load(handle)["modules"]
        tops = [module for module in modules.values() if "top" in module.get("attributes", {})]
        if len(tops) != 1:
            raise HoldError("%s has %d top modules" % (netlist_path, len(tops)))
        top = tops[0]
        names = {}
        for name, net in top["netnames"].items():
            for bit in net["bits"]:
                names.setdefault(bit, []).append(name)
        frequencies = {}
        with open(lpf_path) as handle:
            for line in handle:
                match = LPF_FREQUENCY.match(line)
                if match:
                    frequencies[match.group(1)] = float(match.group(2))
        self.outputs = {}
        self.inverted = set()
        for cell_name, cell in top["cells"].items():
            parameters = {key: value for key, value in cell.get("parameters", {}).items()}
            for key, value in parameters.items():
                if key.endswith("MUX") and "CLK" in key or key == "WCKMUX":
                    if str(value).strip() == "INV":
                        self.inverted.add(cell_name)
            if cell["type"] != "EHXPLLL":
                continue
            self.add_pll(cell_name, cell, names, frequencies)
        if not self.outputs:
            raise HoldError("no EHXPLLL in %s" % netlist_path)

        # A global buffer's output net names its clock as well
        by_bit = {}
        for key, output in self.outputs.items():
            by_bit[output["bit"]] = output
        for cell in top["cells"].values():
            if cell["type"] == "DCCA" and cell["connections"].get("CLKI", [None])[0] in by_bit:
                output = by_bit[cell["connections"]["CLKI"][0]]
                for name in names.get(cell["connections"].get("CLKO", [None])[0], []):
                    if name.replace("$glbnet$", "") not in output["aliases"]:
                        output["aliases"].append(name.replace("$glbnet$", ""))

    def add_pll(self, cell_name, cell, names, frequencies):
        def integer(key):
            if key not in cell["parameters"]:
                raise HoldError("PLL %s has no %s parameter, so its phases are unknown" % (cell_name, key))
            value = str(cell["parameters"][key]).strip()
            return int(value, 2) if set(value) <= {"0", "1"} and len(value) > 1 else int(value)

        references = [name.replace("$TRELLIS_IO_IN", "") for name in names.get(cell["connections"]["CLKI"][0], [])]
        known = [name for name in references if name in frequencies]
        if not known:
            raise HoldError("PLL reference %s has no FREQUENCY in the LPF" % " or ".join(references or ["net"]))
        port = known[0]
        feedback = str(cell["parameters"].get("FEEDBK_PATH", "")).strip()
        feedback_output = {"CLKOP": "CLKOP", "INT_OP": "CLKOP", "CLKOS": "CLKOS", "INT_OS": "CLKOS",
                           "CLKOS2": "CLKOS2", "INT_OS2": "CLKOS2", "CLKOS3": "CLKOS3",
                           "INT_OS3": "CLKOS3"}.get(feedback)
        if feedback_output is None:
            raise HoldError("PLL %s feedback path '%s' not understood" % (cell_name, feedback))
        vco = (1000.0 / frequencies[port]) * integer("CLKI_DIV") / (integer("CLKFB_DIV")
                                                                    * integer(feedback_output + "_DIV"))
        for output in ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3"):
            bits = cell["connections"].get(output, [])
            if not bits or not isinstance(bits[0], int) or bits[0] not in names:
                continue
            divider = integer(output + "_DIV")
            steps = integer(output + "_CPHASE") - (divider - 1) + integer(output + "_FPHASE") / 8.0
            aliases = sorted(names[bits[0]], key=lambda name: (name.startswith("$"), len(name), name))
            self.outputs[(cell_name, output)] = {"name": aliases[0], "aliases": aliases, "bit": bits[0],
                                                 "period": vco * divider,
                                                 "phase": steps * vco, "vco": vco}

    def by_name(self, name):
        found = [key for key, output in self.outputs.items() if name in output["aliases"]]
        if not found:
            known = ", ".join(sorted(output["name"] for output in self.outputs.values()))
            raise HoldError("clock %s is not a PLL output (PLL outputs: %s)" % (name, known))
        return found[0]

    def roots(self, pin):
        """Every clock source behind a pin, with the least and greatest delay from it."""
        if pin in self.memo:
            return self.memo[pin]
        self.memo[pin] = {}
        found = {}
        driver = self.timing.driver.get(pin)
        if driver is not None:
            source, low, high = driver
            source_type = self.timing.cell_type.get(source[0])
            if source_type == "EHXPLLL":
                found[source] = (low, high)
            elif source_type == "TRELLIS_IO":
                found[source] = (low, high)
            else:
                for start, arc_low, arc_high in self.timing.arcs_to.get(source, []):
                    for root, (root_low, root_high) in self.roots(start).items():
                        total = (root_low + arc_low + low, root_high + arc_high + high)
                        if root in found:
                            total = (min(found[root][0], total[0]), max(found[root][1], total[1]))
                        found[root] = total
        self.memo[pin] = found
        return found

    def arrival(self, pin):
        """(clock key, least delay, greatest delay) of a clock pin, or an error if it has no single PLL source."""
        found = self.roots(pin)
        if len(found) != 1:
            raise HoldError("clock pin %s.%s has %s" % (pin[0], pin[1], "no clock source" if not found else
                            "several clock sources: " + ", ".join("%s.%s" % root for root in found)))
        root, (low, high) = next(iter(found.items()))
        return root, low, high


def cell_clocks(timing, clocks, cell):
    found = set()
    for pin in [(cell, port) for port in ("CLK", "CLKA", "CLKB", "WCK")]:
        if pin in timing.driver:
            found.update(clocks.roots(pin))
    return found


def check_pair(timing, clocks, launch_name, capture_name, uncertainty):
    """Every path from launch to capture: the least data arrival against the latest capture edge plus hold."""
    launch_key = clocks.by_name(launch_name)
    capture_key = clocks.by_name(capture_name)
    launch_clock = clocks.outputs[launch_key]
    capture_clock = clocks.outputs[capture_key]
    longer, shorter = sorted((launch_clock["period"], capture_clock["period"]), reverse=True)
    if abs(longer / shorter - round(longer / shorter)) > 1e-6:
        raise HoldError("%s and %s are not whole multiples, so they share no edge" % (launch_name, capture_name))
    if abs(launch_clock["phase"] - capture_clock["phase"]) >= shorter / 2:
        raise HoldError("%s and %s are %.3f ns apart in phase, so no edge pair is the hold edge"
                        % (launch_name, capture_name, abs(launch_clock["phase"] - capture_clock["phase"])))

    # Launch points and their earliest data
    queue = []
    best = {}
    previous = {}
    problems = []
    for cell, arcs in timing.launch.items():
        for clock_pin, output, low, _ in arcs:
            try:
                root, clock_low, _ = clocks.arrival((cell, clock_pin))
            except HoldError:
                continue
            if root != launch_key:
                continue
            if cell in clocks.inverted:
                problems.append("launch cell %s uses an inverted clock" % cell)
                continue
            start = launch_clock["phase"] + clock_low + low
            pin = (cell, output)
            if start < best.get(pin, float("inf")):
                best[pin] = start
                previous[pin] = None
                heapq.heappush(queue, (start, pin))

    # Earliest arrival at every pin reached
    while queue:
        time, pin = heapq.heappop(queue)
        if time > best.get(pin, float("inf")):
            continue
        steps = [(sink, low) for sink, low, _ in timing.fanout.get(pin, [])]
        steps += [(sink, low) for sink, low, _ in timing.arcs_from.get(pin, [])]
        for sink, low in steps:
            if time + low < best.get(sink, float("inf")):
                best[sink] = time + low
                previous[sink] = pin
                heapq.heappush(queue, (time + low, sink))

    # Endpoints
    paths = []
    untimed = 0
    for pin, time in best.items():
        if previous.get(pin) is None:
            continue
        cell, port = pin
        kind = timing.cell_type.get(cell)
        if pin in timing.checks:
            clock_pin, hold = timing.checks[pin]
            try:
                root, _, clock_high = clocks.arrival((cell, clock_pin))
            except HoldError as error:
                problems.append("endpoint %s.%s: %s" % (cell, port, error))
                continue
            if root != capture_key:
                continue
            if cell in clocks.inverted:
                problems.append("capture cell %s uses an inverted clock" % cell)
                continue
            required = capture_clock["phase"] + clock_high + hold + uncertainty
            start = pin
            while previous.get(start) is not None:
                start = previous[start]
            paths.append({"start": "%s.%s" % start, "end": "%s.%s" % pin, "arrival": time,
                          "assumed": start in timing.assumed,
                          "capture_clock": capture_clock["phase"] + clock_high, "hold": hold,
                          "slack": time - required})
        elif pin in timing.arcs_from or pin in timing.fanout or pin not in timing.driver:
            continue
        elif CLOCK_PINS.match(port) or kind == "DCCA":
            problems.append("data from %s reaches the clock pin %s.%s" % (launch_name, cell, port))
        elif kind in UNTIMED_SINKS:
            untimed += 1
        elif cell not in timing.driving_cells:
            continue
        elif capture_key in cell_clocks(timing, clocks, cell) or not cell_clocks(timing, clocks, cell):
            problems.append("pin %s.%s (%s) is reached from %s but has neither a check nor a path onwards"
                            % (cell, port, kind, launch_name))
    paths.sort(key=lambda path: path["slack"])
    return {"launch": launch_name, "capture": capture_name, "paths": paths, "problems": problems,
            "untimed": untimed, "launch_phase": launch_clock["phase"], "capture_phase": capture_clock["phase"]}


def parse_false_writes(items):
    """'PATTERN=REASON' items: LUT RAM writes whose cell matches PATTERN launch no hold path."""
    result = []
    for item in items or []:
        pattern, separator, reason = item.partition("=")
        if not separator or not pattern or not reason:
            raise HoldError("--false-write takes PATTERN=REASON, got %r" % item)
        result.append((re.compile(pattern), reason))
    return result


def evaluate(sdf_path, netlist_path, lpf_path, pairs, uncertainty=0.0, false_writes=()):
    """Lines to print, and errors, for every ordered pair of each clock pair."""
    timing = Timing(sdf_path)
    clocks = Clocks(timing, netlist_path, lpf_path)
    lines = ["hold: minimum delays of nextpnr's routed SDF (clock-to-Q, cells and routed nets, least of each "
             "min:typ:max), capture clock on its greatest delay, hold time the greatest of the SDF",
             "hold: assumed: PLL phases ideal from the PLL parameters, no jitter; clock uncertainty %.3f ns; "
             "nextpnr models every global clock net with no delay; a LUT RAM write reaches its read data "
             "with no delay" % uncertainty]
    for key, output in sorted(clocks.outputs.items()):
        lines.append("hold: %s.%s (%s) period %.3f ns, phase %+.3f ns"
                     % (key[0], key[1], ", ".join(output["aliases"]), output["period"], output["phase"]))
    errors = []
    false_used = [0] * len(false_writes)
    for first, second in pairs:
        found = 0
        for launch, capture in ((first, second), (second, first)):
            result = check_pair(timing, clocks, launch, capture, uncertainty)
            paths = result["paths"]
            found += len(paths)
            for problem in result["problems"]:
                errors.append("%s -> %s: cannot evaluate: %s" % (launch, capture, problem))
            false_count = 0
            for path in paths:
                verdict = "ok" if path["slack"] >= 0 else "VIOLATED"
                if path["assumed"]:
                    verdict += " (LUT RAM write, 0 ns assumed)"
                    for index, (pattern, reason) in enumerate(false_writes):
                        if pattern.search(path["start"]):
                            false_used[index] += 1
                            path["false"] = reason
                            verdict = "false path (%s)" % reason
                            break
                lines.append("hold path %-10s -> %-10s slack %6.3f ns  data %6.3f ns  clock %6.3f ns  hold %5.3f ns"
                             "  %s -> %s  %s" % (launch, capture, path["slack"], path["arrival"],
                                                 path["capture_clock"], path["hold"], path["start"], path["end"],
                                                 verdict))
                if path.get("false"):
                    false_count += 1
                elif path["slack"] < 0:
                    errors.append("hold violated %s -> %s by %.3f ns at %s (from %s)"
                                  % (launch, capture, -path["slack"], path["end"], path["start"]))
            timed = [path for path in paths if not path.get("false")]
            worst = ("worst slack %.3f ns at %s" % (timed[0]["slack"], timed[0]["end"])) if timed else "no path"
            lines.append("hold: %s -> %s: %d paths (%d from a LUT RAM write, %d of them false), %s, %d data ends "
                         "at pads or the PLL not counted"
                         % (launch, capture, len(paths), sum(path["assumed"] for path in paths), false_count,
                            worst, result["untimed"]))
        if not found:
            errors.append("no path between %s and %s, so nothing was checked" % (first, second))
    # A false-path rule that matches nothing is stale, so it fails
    for (pattern, reason), used in zip(false_writes, false_used):
        if not used:
            errors.append("false-path rule %s (%s) matched no LUT RAM write path" % (pattern.pattern, reason))
    return lines, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdf", required=True, help="nextpnr --sdf of the routed design")
    parser.add_argument("--netlist", required=True, help="nextpnr --write of the same run")
    parser.add_argument("--lpf", required=True, help="LPF with the PLL reference frequency")
    parser.add_argument("--hold", action="append", required=True, metavar="CLOCK,CLOCK",
                        help="two PLL outputs that rise together; both directions are checked")
    parser.add_argument("--uncertainty", type=float, default=0.0, help="added to every hold requirement, ns")
    parser.add_argument("--false-write", action="append", default=[], metavar="PATTERN=REASON",
                        help="LUT RAM cells whose write never meets the entry being read, by a named assertion")
    args = parser.parse_args()

    try:
        pairs = [tuple(pair.split(",")) for pair in args.hold]
        if any(len(pair) != 2 for pair in pairs):
            raise HoldError("--hold takes two clock names separated by a comma")
        lines, errors = evaluate(args.sdf, args.netlist, args.lpf, pairs, args.uncertainty,
                                 parse_false_writes(args.false_write))
    except (HoldError, OSError, ValueError, KeyError) as error:
        lines, errors = [], ["%s" % error]
    for line in lines:
        print(line)
    for error in errors:
        print("hold_check: FAIL: %s" % error, file=sys.stderr)
    if errors:
        return 1
    print("hold_check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
