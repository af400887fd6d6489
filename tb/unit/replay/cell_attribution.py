#!/usr/bin/env python3
"""Logic cells of replay_engine per module and per function, from a -noflatten Yosys netlist.

A cell counts as one logic cell per LUT4, two per CCU2C and two per
TRELLIS_DPR16X4. Each LUT or carry cell is charged to the registers, RAM
inputs and module outputs that its output reaches first, split evenly when
it reaches several, and a register name maps to a function by the first
pattern of FUNCTIONS that matches it.
"""
import argparse
import collections
import json
import re
import sys

COST = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 2}
OUTPUTS = {"LUT4": ["Z"], "CCU2C": ["S0", "S1", "COUT"], "PFUMX": ["Z"], "L6MUX21": ["Z"]}

FUNCTIONS = [
    ("output FIFO and push", r"^(fifo_|push|port:tx_|TRELLIS_DPR16X4)"),
    ("SECDED check bits", r"^ring_write_check"),
    ("replay read and frame boundary", r"^(r_|r\d_|replay_seq|mode|boundary|replaying|port:table_read)"),
    ("ring address and admission", r"^(free_words|header_fits|header_need|wp|reserve_end|ap|ap_|released|release_|cur_|"
                                   r"half|fab_ready|ring_write|pack_low|port:fab_ready|replay_ring|DP16KD)"),
    ("acks, NAKs and replay timer", r"^(tx_next|tx_acked|base|c3_|c4_|rewind_|timer|timeout_|noroom_seen|in_resync|port:timeout)"),
    ("table write", r"^(held_|write_held|table_write|port:table_write)"),
    ("counters", r"^(inc_|port:inc_)"),
]


def module_named(netlist, pattern):
    for name, module in netlist["modules"].items():
        if re.search(pattern, name):
            return name, module
    sys.exit("cell_attribution: no module matches %s" % pattern)


def attribute(module):
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in names or names[bit].startswith("$")):
                names[bit] = name
    readers = collections.defaultdict(list)
    for cell_name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                for bit in bits:
                    if isinstance(bit, int):
                        readers[bit].append(cell_name)
    for port_name, port in module["ports"].items():
        if port["direction"] == "output":
            for bit in port["bits"]:
                if isinstance(bit, int):
                    readers[bit].append("port:" + port_name)

    def sink_name(reader):
        if reader.startswith("port:"):
            return reader
        cell = module["cells"][reader]
        if cell["type"] == "TRELLIS_FF":
            return re.sub(r"\[\d+\]$", "", names.get(cell["connections"]["Q"][0], reader))
        return cell["type"] + ":" + reader

    charged = collections.Counter()
    for cell_name, cell in module["cells"].items():
        if cell["type"] not in COST:
            continue
        outputs = [port for port, direction in cell["port_directions"].items() if direction == "output"]
        frontier = [bit for port in outputs for bit in cell["connections"][port] if isinstance(bit, int)]
        seen, sinks = set(), set()
        while frontier:
            bit = frontier.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for reader in readers[bit]:
                other = module["cells"].get(reader)
                if other is not None and other["type"] in OUTPUTS:
                    frontier += [b for port in OUTPUTS[other["type"]] for b in other["connections"][port]
                                 if isinstance(b, int)]
                else:
                    sinks.add(sink_name(reader))
        if cell["type"] == "TRELLIS_DPR16X4":
            sinks = {"TRELLIS_DPR16X4"}
        for sink in sinks or {"(no sink)"}:
            charged[sink] += COST[cell["type"]] / len(sinks or {1})
    return charged


def function_of(sink):
    for function, pattern in FUNCTIONS:
        if re.search(pattern, sink):
            return function
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="Yosys JSON written after synth_ecp5 -noflatten")
    parser.add_argument("--module", default=r"replay_class", help="regular expression for the module to split")
    args = parser.parse_args()
    netlist = json.load(open(args.netlist))

    print("| Module | LUT4 | CCU2C | DPR16X4 | DP16KD | Logic cells |")
    print("|---|---|---|---|---|---|")
    for name, module in sorted(netlist["modules"].items()):
        if module.get("attributes", {}).get("blackbox") or not re.search(r"replay|secded", name):
            continue
        count = collections.Counter(cell["type"] for cell in module["cells"].values())
        cells = sum(COST[kind] * count[kind] for kind in COST)
        short = re.sub(r"^\$paramod\$\w+\\", "", name)
        if "replay_class" in name:
            short += " (EXPRESS=%s)" % int(module.get("parameter_default_values", {}).get("EXPRESS", "0"), 2)
        print("| %s | %d | %d | %d | %d | %d |" % (short, count["LUT4"], count["CCU2C"],
                                                   count["TRELLIS_DPR16X4"], count["DP16KD"], cells))

    name, module = module_named(netlist, args.module)
    charged = attribute(module)
    by_function = collections.Counter()
    for sink, value in charged.items():
        by_function[function_of(sink)] += value
    print()
    label = re.sub(r"^\$paramod\$\w+\\", "", name)
    if "EXPRESS" in module.get("parameter_default_values", {}):
        label += " (EXPRESS=%s)" % int(module["parameter_default_values"]["EXPRESS"], 2)
    print("| Function in %s | Logic cells |" % label)
    print("|---|---|")
    for function, value in sorted(by_function.items(), key=lambda item: -item[1]):
        print("| %s | %.0f |" % (function, value))
    print("| total | %.0f |" % sum(by_function.values()))
    others = sorted((sink for sink in charged if function_of(sink) == "other"), key=lambda s: -charged[s])
    if others:
        print()
        print("not mapped to a function: " + ", ".join("%s %.1f" % (s, charged[s]) for s in others[:12]))


if __name__ == "__main__":
    main()
