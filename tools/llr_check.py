#!/usr/bin/env python3
"""Judge a two-card testbench trace against its stimulus by the link protocol's rules."""
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "refmodel"))

from llr.checker import Checker, STAMPS    # noqa: E402
from llr.files import load_stim, load_trace, StimError   # noqa: E402


def main(argv):
    parser = argparse.ArgumentParser(prog="llr_check.py")
    parser.add_argument("--stamp", required=True, choices=STAMPS,
                        help="wire times mark the start (model) or the end (testbench) of each mPacket")
    parser.add_argument("stim")
    parser.add_argument("trace")
    args = parser.parse_args(argv[1:])
    try:
        stim = load_stim(args.stim)
        trace = load_trace(args.trace)
    except (StimError, OSError) as error:
        print(f"llr_check: {error}", file=sys.stderr)
        return 2
    checker = Checker(stim, trace, args.stamp).run()
    for violation in checker.violations:
        print(f"FAIL {violation}")
    for note in checker.notes:
        print(f"note {note}")
    rules = sorted(set(checker.passes) | set(checker.failures))
    for rule in rules:
        print(f"  {rule:10s} {checker.passes[rule]:6d} passed {checker.failures[rule]:4d} failed")
    passed = sum(checker.passes.values())
    failed = len(checker.violations)
    print(f"llr_check: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
