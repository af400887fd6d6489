#!/usr/bin/env python3
"""Synthesize and pack every unit alone and write its area against the requirements' estimate."""
import argparse
import json
import os
import re
import subprocess
import sys

DEVICE = ["--85k", "--package", "CABGA381", "--speed", "7"]
IMAGES = ("bridge", "switch")
FLAG_RATIO = 1.5

# Estimates for eight ports (LUTs, block RAMs)
ESTIMATES = {
    1: ("RGMII I/O and receive crossing", 2400, 8),
    2: ("Cut-through MAC, CRC, stomp, counters", 17600, 16),
    3: ("Preemption: queues, fragmenting, reassembly", 8800, 32),
    4: ("Replay engine, 16 KB ring with ECC", 9600, 64),
    5: ("Crossbar and output arbitration", 4000, 8),
    6: ("Address lookup and learning", 3200, 16),
    7: ("Host bridge, registers, statistics, MDIO", 3000, 4),
}

# (unit, module, instances, parameters per image, images that contain it)
MODULES = [
    (1, "shell_port_io", 8, {}, ("bridge", "switch")),
    (2, "mac_rx", 8, {}, ("bridge", "switch")),
    (2, "tx_path", 8, {}, ("bridge", "switch")),
    (2, "port_counters", 8, {"COUNTERS": 29}, ("bridge", "switch")),
    (3, "ingress_queues", 8, {"COPIES": {"bridge": 0, "switch": 1}}, ("bridge", "switch")),
    (4, "replay_engine", 8, {"DROP_IN_RESYNC": {"bridge": 0, "switch": 1},
                             "OUTPUT_BLOCK_RAM": {"bridge": 0, "switch": 1}}, ("bridge", "switch")),
    (5, "crossbar", 1, {}, ("switch",)),
    (6, "address_table", 1, {}, ("switch",)),
    (7, "host_bridge", 1, {"IMAGE": {"bridge": 1, "switch": 2}, "PORTS": 8, "COUNTERS": 29}, ("bridge", "switch")),
]

COLUMNS = ("lut4", "cells", "flops", "lutram", "dp16kd")

# The DDR cells of the I/O unit need pads, which an out-of-context pack has
# not got, so the unit is packed with the stand-ins of the out-of-context runs
OOC_STUBS = {"shell_port_io": "flow/ooc_io_stubs.v"}


class AreaError(Exception):
    pass


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read().strip().splitlines()[-5:]
        raise AreaError("%s failed (exit %d, log %s):\n  %s"
                        % (command[0], result.returncode, log, "\n  ".join(tail)))


def defined_modules(rtl_files):
    found = set()
    for path in rtl_files:
        with open(path) as handle:
            found.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    return found


def synth_stat(stat_path):
    with open(stat_path) as handle:
        design = json.load(handle)["design"]["num_cells_by_type"]
    return {"lut4": design.get("LUT4", 0), "dpr16x4": design.get("TRELLIS_DPR16X4", 0),
            "ccu2c": design.get("CCU2C", 0)}


def pack_counts(report_path):
    with open(report_path) as handle:
        used = {name: entry["used"] for name, entry in json.load(handle)["utilization"].items()}
    for name in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD"):
        if name not in used:
            raise AreaError("%s has no %s entry" % (report_path, name))
    return {"cells": used["TRELLIS_COMB"], "flops": used["TRELLIS_FF"], "ramw": used["TRELLIS_RAMW"],
            "dp16kd": used["DP16KD"]}


def sources_for(module, rtl_files):
    if module not in OOC_STUBS:
        return rtl_files
    stub = OOC_STUBS[module]
    replaced = defined_modules([stub])
    kept = [path for path in rtl_files if not defined_modules([path]) & replaced]
    return kept + [stub]


def measure_unit(module, parameters, rtl_files, folder):
    rtl_files = sources_for(module, rtl_files)
    json_path = os.path.join(folder, module + ".json")
    stat_path = os.path.join(folder, module + ".stat.json")
    report_path = os.path.join(folder, module + ".pack.json")
    settings = "".join("chparam -set %s %s %s; " % (name, value, module) for name, value in parameters.items())
    script = ("read_verilog -DSYNTHESIS %s; %ssynth_ecp5 -top %s -nowidelut -json %s; tee -q -o %s stat -json"
              % (" ".join(rtl_files), settings, module, json_path, stat_path))
    run(["yosys", "-q", "-p", script], os.path.join(folder, module + ".synth.log"))
    run(["nextpnr-ecp5"] + DEVICE + ["--json", json_path, "--pack-only", "--out-of-context",
                                     "--report", report_path, "-q"],
        os.path.join(folder, module + ".pack.log"))
    return combine(synth_stat(stat_path), pack_counts(report_path))


def measure_image(name, json_path, stat_path, lpf, folder):
    report_path = os.path.join(folder, name + "-image.pack.json")
    run(["nextpnr-ecp5"] + DEVICE + ["--json", json_path, "--lpf", lpf, "--pack-only",
                                     "--report", report_path, "-q"],
        os.path.join(folder, name + "-image.pack.log"))
    text = open(stat_path).read()
    counts = {}
    for cell in ("LUT4", "TRELLIS_DPR16X4", "CCU2C"):
        found = re.findall(r"^\s+(\d+)\s+%s\s*$|^\s+%s\s+(\d+)\s*$" % (cell, cell), text, re.M)
        counts[cell] = int("".join(found[-1])) if found else 0
    if not counts["LUT4"]:
        raise AreaError("no LUT4 count in %s" % stat_path)
    return combine({"lut4": counts["LUT4"], "dpr16x4": counts["TRELLIS_DPR16X4"], "ccu2c": counts["CCU2C"]},
                   pack_counts(report_path))


def combine(synth, pack):
    return {"lut4": synth["lut4"], "cells": pack["cells"], "flops": pack["flops"],
            "lutram": "%d / %d" % (pack["ramw"], synth["dpr16x4"]), "ramw": pack["ramw"],
            "dpr16x4": synth["dpr16x4"], "dp16kd": pack["dp16kd"]}


def scaled(figures, count):
    result = {key: value * count for key, value in figures.items() if isinstance(value, int)}
    result["lutram"] = "%d / %d" % (result["ramw"], result["dpr16x4"])
    return result


def ratio(measured, estimate):
    return measured / float(estimate) if estimate else 0.0


def number(value):
    return "{:,}".format(value) if isinstance(value, int) else value


def row(cells):
    return "| " + " | ".join(str(cell) for cell in cells) + " |"


def image_table(image, figures, present):
    lines = [row(["Unit", "Module", "Count", "LUT4", "Logic cells", "Flip-flops", "LUT RAM (RAMW / DPR16X4)",
                  "DP16KD", "Estimate LUTs", "Estimate RAMs", "Cells / estimate", "RAMs / estimate", "Flag"]),
             "|" + "---|" * 13]
    flagged = []
    for unit in sorted(ESTIMATES):
        label, estimate_luts, estimate_rams = ESTIMATES[unit]
        members = [entry for entry in MODULES if entry[0] == unit]
        totals = dict.fromkeys(("lut4", "cells", "flops", "ramw", "dpr16x4", "dp16kd"), 0)
        built = True
        for _, module, count, _, images in members:
            if image not in images:
                lines.append(row([unit, "`%s`" % module, "", "not in this image", "", "", "", "", "", "", "", "", ""]))
                built = False
                continue
            if module not in present:
                lines.append(row([unit, "`%s`" % module, count, "not built", "", "", "", "", "", "", "", "", ""]))
                built = False
                continue
            measured = scaled(figures[(module, image)], count)
            for key in totals:
                totals[key] += measured[key]
            lines.append(row([unit, "`%s`" % module, count] + [number(measured[key]) for key in COLUMNS]
                             + [""] * 5))
        if not built:
            lines.append(row([unit, "unit %d total" % unit, "", "", "", "", "", "", number(estimate_luts),
                              estimate_rams, "", "", "no figure"]))
            continue
        cell_ratio = ratio(totals["cells"], estimate_luts)
        ram_ratio = ratio(totals["dp16kd"], estimate_rams)
        flag = "over %.1f" % FLAG_RATIO if max(cell_ratio, ram_ratio) > FLAG_RATIO else ""
        if flag:
            flagged.append(unit)
        lines.append(row([unit, "**unit %d total**" % unit, "", number(totals["lut4"]), number(totals["cells"]),
                          number(totals["flops"]), "%d / %d" % (totals["ramw"], totals["dpr16x4"]),
                          totals["dp16kd"], number(estimate_luts), estimate_rams, "%.2f" % cell_ratio,
                          "%.2f" % ram_ratio, flag]))
    return lines, flagged


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="folder for the unit netlists and logs")
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--image", action="append", default=[], metavar="NAME:JSON:STAT",
                        help="full-image netlist and its synthesis statistics")
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--command", default="make area", help="command named in the table's first line")
    args = parser.parse_args()

    os.makedirs(args.build, exist_ok=True)
    present = defined_modules(args.rtl)
    figures = {}
    try:
        for unit, module, count, parameters, images in MODULES:
            if module not in present:
                print("area: %s not built, no module in the RTL" % module)
                continue
            done = {}
            for image in images:
                values = {name: (value[image] if isinstance(value, dict) else value)
                          for name, value in parameters.items()}
                key = tuple(sorted(values.items()))
                if key not in done:
                    folder = os.path.join(args.build, "%s-%s" % (module, image))
                    os.makedirs(folder, exist_ok=True)
                    done[key] = measure_unit(module, values, args.rtl, folder)
                    print("area: %s (%s) %d cells, %d flip-flops, %d DP16KD"
                          % (module, image, done[key]["cells"], done[key]["flops"], done[key]["dp16kd"]))
                figures[(module, image)] = done[key]
        full = {}
        for entry in args.image:
            name, json_path, stat_path = entry.split(":")
            full[name] = measure_image(name, json_path, stat_path, args.lpf, args.build)
    except (AreaError, OSError, ValueError, KeyError) as error:
        print("area: FAIL: %s" % error, file=sys.stderr)
        return 1

    revision = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--"] + args.rtl, capture_output=True,
                           text=True).stdout.strip()
    source = "commit `%s`%s" % (revision or "unknown", " with local RTL changes" if dirty else "")

    out = ["<!-- Generated by tools/area_table.py (`%s`); do not edit. -->" % args.command, "",
           "# Area of each unit", "",
           "Every unit was synthesized alone with `synth_ecp5 -nowidelut`, as in the full flow, and packed with "
           "`nextpnr-ecp5 --pack-only --out-of-context`. The RTL is %s. Counts are for all instances of a unit "
           "in the image. Logic cells are TRELLIS_COMB after packing, that is LUT4s, both halves of every carry "
           "cell and the LUT RAM read ports, and they are compared with the LUT estimate. A unit whose cells or "
           "block RAMs exceed %.1f times its estimate is flagged." % (source, FLAG_RATIO), "",
           "`shell_port_io` is packed with the DDR stand-ins of `flow/ooc_io_stubs.v`, because its IDDRX1F and "
           "ODDRX1F cells need pads. The stand-ins hold three flip-flops for each of the five inputs and one "
           "flip-flop and one LUT for each of the six outputs of a port, which the full image places in I/O "
           "cells instead.", "",
           "The estimates are those of the requirements for the switch image, per unit for eight ports. "
           "`tx_path` holds the transmit MAC of unit 2 and the transmit merge of unit 3 in one module, so it is "
           "one row, counted under unit 2, and unit 3 holds only `ingress_queues`. The last row of each table "
           "compares units 2 and 3 together with their two estimates.", ""]
    all_flagged = {}
    for image in IMAGES:
        lines, flagged = image_table(image, figures, present)
        all_flagged[image] = flagged
        both = [figures.get((module, image)) for unit, module, count, _, images in MODULES
                if unit in (2, 3) and image in images]
        out += ["## %s image" % image.capitalize(), ""] + lines
        if all(both):
            cells = sum(scaled(figures[(module, image)], count)["cells"]
                        for unit, module, count, _, images in MODULES if unit in (2, 3))
            rams = sum(scaled(figures[(module, image)], count)["dp16kd"]
                       for unit, module, count, _, images in MODULES if unit in (2, 3))
            estimate_luts = ESTIMATES[2][1] + ESTIMATES[3][1]
            estimate_rams = ESTIMATES[2][2] + ESTIMATES[3][2]
            out.append(row(["2 and 3", "**together**", "", "", number(cells), "", "", rams, number(estimate_luts),
                            estimate_rams, "%.2f" % ratio(cells, estimate_luts), "%.2f" % ratio(rams, estimate_rams),
                            "over %.1f" % FLAG_RATIO if max(ratio(cells, estimate_luts),
                                                           ratio(rams, estimate_rams)) > FLAG_RATIO else ""]))
        out.append("")
        missing = [module for unit, module, count, _, images in MODULES if image in images and module not in present]
        if missing:
            out += ["Not built yet: %s. The table gives no figure for %s, and the sum below leaves %s out."
                    % (", ".join("`%s`" % module for module in missing),
                       "these units" if len(missing) > 1 else "this unit",
                       "them" if len(missing) > 1 else "it"), ""]

        # Sum of the units against the full image
        units_total = dict.fromkeys(("lut4", "cells", "flops", "ramw", "dpr16x4", "dp16kd"), 0)
        for unit, module, count, _, images in MODULES:
            if image in images and (module, image) in figures:
                measured = scaled(figures[(module, image)], count)
                for key in units_total:
                    units_total[key] += measured[key]
        out += [row(["Total", "LUT4", "Logic cells", "Flip-flops", "LUT RAM (RAMW / DPR16X4)", "DP16KD"]),
                "|---|---|---|---|---|---|",
                row(["sum of the units above", number(units_total["lut4"]), number(units_total["cells"]),
                     number(units_total["flops"]), "%d / %d" % (units_total["ramw"], units_total["dpr16x4"]),
                     units_total["dp16kd"]])]
        if image in full:
            image_figures = full[image]
            out.append(row(["full image (`make synth-%s`, packed)" % image, number(image_figures["lut4"]),
                            number(image_figures["cells"]), number(image_figures["flops"]),
                            "%d / %d" % (image_figures["ramw"], image_figures["dpr16x4"]),
                            image_figures["dp16kd"]]))
        else:
            out.append(row(["full image", "not built", "", "", "", ""]))
        out.append("")
    out += ["Flagged units: %s." % "; ".join("%s image %s" % (image, ", ".join(str(unit) for unit in units) or "none")
                                          for image, units in all_flagged.items()), ""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print("area: wrote %s" % args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
