#!/usr/bin/env python3
"""Run the test stages of make test side by side, a few at a time.

Each stage is one make target that writes its output to its own log. Stages
start in the order given, at most --lanes at once; a stage named in --after
waits until the stage it follows has ended. The log of a stage is printed
whole when it ends, between '=== NAME' and '=== NAME took N s'. Every stage
runs even when another fails, and the exit status is 1 when any stage failed
or did not run.
"""
import argparse
import os
import subprocess
import sys
import time


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logs", required=True, help="folder for the stage logs")
    parser.add_argument("--lanes", type=int, default=4, help="stages at once")
    parser.add_argument("--after", action="append", default=[],
                        help="LATER:EARLIER, LATER starts only after EARLIER has ended")
    parser.add_argument("--make", default=os.environ.get("MAKE", "make"))
    parser.add_argument("stages", nargs="+")
    args = parser.parse_args()

    if args.lanes < 1:
        sys.exit("run_stages: --lanes must be at least 1")
    waits = {}
    for pair in args.after:
        later, _, earlier = pair.partition(":")
        if later not in args.stages or earlier not in args.stages:
            sys.exit(f"run_stages: --after {pair} names a stage that is not run")
        waits.setdefault(later, set()).add(earlier)
    if len(set(args.stages)) != len(args.stages):
        sys.exit("run_stages: a stage is named twice")

    os.makedirs(args.logs, exist_ok=True)
    pending = list(args.stages)
    running = {}
    ended = {}
    while pending or running:
        for stage in list(pending):
            if len(running) >= args.lanes:
                break
            if waits.get(stage, set()) - set(ended):
                continue
            log = open(os.path.join(args.logs, stage + ".log"), "w")
            process = subprocess.Popen([args.make, "--no-print-directory", stage],
                                       stdout=log, stderr=subprocess.STDOUT)
            running[stage] = (process, log, time.time())
            pending.remove(stage)
        if not running:
            sys.exit("run_stages: stages wait on each other: " + " ".join(pending))
        time.sleep(1)
        for stage, (process, log, started) in list(running.items()):
            if process.poll() is None:
                continue
            log.close()
            del running[stage]
            ended[stage] = (process.returncode, time.time() - started)
            print(f"=== {stage}")
            with open(os.path.join(args.logs, stage + ".log"), errors="replace") as handle:
                sys.stdout.write(handle.read())
            print(f"=== {stage} took {ended[stage][1]:.0f} s, exit {process.returncode}", flush=True)

    failed = [stage for stage in args.stages if ended.get(stage, (1, 0))[0] != 0]
    passed = len(args.stages) - len(failed)
    for stage in args.stages:
        print(f"stage {stage:28s} {'passed' if stage not in failed else 'FAILED':6s} {ended[stage][1]:6.0f} s")
    if failed:
        print("failed stages: " + " ".join(failed))
    print(f"stages: {passed} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
