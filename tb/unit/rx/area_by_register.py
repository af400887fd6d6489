#!/usr/bin/env python3
"""Logic cells of a synthesized ECP5 netlist, shared out over the registers that they feed."""

import argparse
import json
import re
import sys
from collections import defaultdict

# Each LUT is charged to the functions whose registers or output ports it
# reaches through other LUTs, split evenly when it reaches more than one. A
# CCU2C counts as two LUTs, as it does in TRELLIS_COMB.
COMBINATIONAL = {"LUT4": 1, "CCU2C": 2, "PFUMX": 0, "L6MUX21": 0}
SEQUENTIAL = {"TRELLIS_FF", "TRELLIS_DPR16X4"}
IGNORED = {"$scopeinfo"}

FUNCTIONS = {
    "mac_rx": [
        ("CRC-32 register and residue", r"crc_active|crc_bulk_saved|event_residue|event_count"),
        ("tag CRC-8 and tag decode", r"crc_low|tag_low|rx_tag$|tag$|tag_type_bad|tag_data_ok|tag_control_ok"),
        ("bulk fragment save and restore", r"word_bulk_saved|words_left_bulk_saved|at_last_bulk_saved|"
         r"past_last_bulk_saved|bulk_frame_number|bulk_frag_next|bulk_open|express_open|length_bulk|length_express"),
        ("word position", r"word_active|words_left|phase|at_last|past_last|length_low_active"),
        ("control and PAUSE decode", r"control|pause_fields_ok|pause_time|pause_quanta|pause_valid|rx_ctrl_valid"),
        ("packet state and events", r"in_packet|mode|event_"),
        ("held last words", r"hold_"),
        ("stream outputs", r"rx_express_|rx_bulk_|rx_tag_valid"),
        ("verdict and counter pulses", r"rx_end_|rx_.*_inc"),
        ("FIFO read", r"rx_fifo_read"),
    ],
    "tx_path": [
        ("CRC-32 registers and tail", r"crc_active|crc_saved|crc_express|crc_bulk|tail_"),
        ("output word and its flags", r"out_|ser_"),
        ("byte credit", r"credit"),
        ("sequencer state", r"state|packet|gap_left|after_cut|nak_cut_before|express_at_start|bulk_at_start|"
         r"check_bad|pause_index"),
        ("tag fields and acks", r"tag_low|frame_length|frame_seq|express_length|express_seq|bulk_length|bulk_seq|"
         r"sent_ack|tag_ack|ack_forced"),
        ("fragment bookkeeping", r"bulk_left|bulk_fragment_bytes|bulk_frame_count|bulk_frag_count|bulk_open|"
         r"bulk_flush|express_flush|bulk_input_open"),
        ("bulk buffer", r"buffer|TRELLIS_DPR16X4"),
        ("PAUSE timers", r"xoff_seen|pause_|paused"),
        ("counter pulses and handshakes", r"count_|nak_sent|init_sent|waiting_for_last"),
        ("input ready", r"tx_express_ready|tx_bulk_ready"),
    ],
}


def bit_names(module):
    # Prefer the RTL name of a net over the names of instance ports and of
    # nets that synthesis made up.
    def rank(item):
        name, net = item
        made_up = bool(net.get("hide_name")) or "$" in name
        derived = bool(re.search(r"_(LUT4|TRELLIS|CCU2C|PFUMX)", name))
        return (made_up, derived, "." in name, len(name))

    names = {}
    for name, net in sorted(module["netnames"].items(), key=rank):
        for bit in net["bits"]:
            if isinstance(bit, int) and bit not in names:
                names[bit] = name
    return names


def base_name(name):
    name = name.lstrip("\\")
    name = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"_TRELLIS_FF_Q.*$", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("top")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    if args.top not in design["modules"]:
        sys.exit("area_by_register: no module %s in %s" % (args.top, args.netlist))
    if args.top not in FUNCTIONS:
        sys.exit("area_by_register: no function table for %s" % args.top)
    module = design["modules"][args.top]
    names = bit_names(module)

    sinks = defaultdict(list)
    for cell_name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                for bit in bits:
                    if isinstance(bit, int):
                        sinks[bit].append(cell_name)
    output_bits = {}
    for port_name, port in module["ports"].items():
        if port["direction"] == "output":
            for bit in port["bits"]:
                if isinstance(bit, int):
                    output_bits[bit] = port_name

    unknown = sorted({cell["type"] for cell in module["cells"].values()} - set(COMBINATIONAL) - SEQUENTIAL - IGNORED)
    if unknown:
        sys.exit("area_by_register: cell types not handled: %s" % ", ".join(unknown))

    def register(cell):
        if cell["type"] == "TRELLIS_FF":
            return base_name(names.get(cell["connections"]["Q"][0], "?"))
        return "TRELLIS_DPR16X4"

    reached = {}

    def destinations(cell_name):
        if cell_name in reached:
            return reached[cell_name]
        reached[cell_name] = set()
        found = set()
        cell = module["cells"][cell_name]
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "output":
                continue
            for bit in bits:
                if bit in output_bits:
                    found.add(output_bits[bit])
                for sink in sinks.get(bit, []):
                    sink_cell = module["cells"][sink]
                    if sink_cell["type"] in SEQUENTIAL:
                        found.add(register(sink_cell))
                    else:
                        found |= destinations(sink)
        reached[cell_name] = found
        return found

    table = FUNCTIONS[args.top]

    def function_of(register_name):
        for function, pattern in table:
            if re.match(r"(%s)" % pattern, register_name):
                return function
        return "other"

    luts = defaultdict(float)
    shared = defaultdict(float)
    flops = defaultdict(int)
    memories = defaultdict(int)
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        if kind == "TRELLIS_FF":
            flops[function_of(register(cell))] += 1
        elif kind == "TRELLIS_DPR16X4":
            memories[function_of("TRELLIS_DPR16X4")] += 1
        elif COMBINATIONAL.get(kind):
            functions = {function_of(name) for name in destinations(cell_name)} or {"unloaded"}
            for function in functions:
                luts[function] += COMBINATIONAL[kind] / len(functions)
                if len(functions) > 1:
                    shared[function] += COMBINATIONAL[kind] / len(functions)

    order = [function for function, _ in table] + ["other", "unloaded"]
    print("| Function | LUT | of which shared | FF | DPR16X4 |")
    print("|---|---|---|---|---|")
    for function in order:
        if luts[function] or flops[function] or memories[function]:
            print("| %s | %.0f | %.0f | %d | %d |" % (function, luts[function], shared[function],
                                                   flops[function], memories[function]))
    print("| total | %.0f | %.0f | %d | %d |" % (sum(luts.values()), sum(shared.values()),
                                               sum(flops.values()), sum(memories.values())))
    others = sorted({name for cell in module["cells"].values() if cell["type"] == "TRELLIS_FF"
                     for name in [register(cell)] if function_of(name) == "other"})
    if others:
        print("registers in other: %s" % ", ".join(others))
    return 0


if __name__ == "__main__":
    sys.exit(main())
