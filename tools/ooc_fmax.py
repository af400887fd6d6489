#!/usr/bin/env python3
"""Check the final Fmax of named clocks in a nextpnr log against their targets."""
import re
import sys


def main(log_path, targets):
    text = open(log_path).read()
    if "Program finished normally" not in text:
        print("ooc_fmax: FAIL, nextpnr did not finish normally")
        return 1
    found = {}
    for name, value in re.findall(r"Max frequency for clock\s+'([^']+)':\s+([\d.]+) MHz", text):
        found[name.split("$")[-1] if "$" in name else name] = float(value)
    failed = 0
    for item in targets:
        name, target = item.split("=")
        if name not in found:
            print("ooc_fmax: FAIL, no Fmax line for %s" % name)
            failed += 1
        elif found[name] < float(target):
            print("ooc_fmax: FAIL, %s %.2f MHz below %s" % (name, found[name], target))
            failed += 1
        else:
            print("ooc_fmax: %s %.2f MHz, target %s" % (name, found[name], target))
    print("ooc_fmax: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) < 3:
        sys.exit("usage: ooc_fmax.py NEXTPNR_LOG CLOCK=MHZ...")
    sys.exit(main(sys.argv[1], sys.argv[2:]))
