"""Model and checker over the pair stimuli, and the checker against its bad traces."""
import os

from .checker import Checker
from .files import load_stim, load_trace, StimError
from .sim import simulate, ModelError
from .__main__ import summary


def regress(stims, bad_traces, known_misses, build):
    failures = 0
    seen_misses = set()
    for stim_path in stims:
        name = os.path.basename(stim_path)[:-len(".stim")]
        trace_path = os.path.join(build, name + ".trace")
        try:
            stim = load_stim(stim_path)
            prediction = simulate(stim)
        except (StimError, ModelError, OSError) as error:
            print(f"FAIL {name}: model could not run: {error}")
            failures += 1
            continue
        prediction.write_trace(trace_path)
        checker = Checker(stim, load_trace(trace_path), stamp="start").run()
        with open(os.path.join(build, name + ".log"), "w") as log:
            log.write(summary(prediction) + "\n")
            log.write("\n".join(checker.violations + checker.notes) + "\n")
        problems = prediction.problems
        violations = checker.violations
        if name in known_misses:
            seen_misses.add(name)
            resync_losses = {(loss.src, loss.dst, loss.cls, loss.index) for loss in prediction.losses
                             if "in resync" in loss.reason}
            expected = (not problems and violations and len(resync_losses) == len(prediction.losses)
                        and all(violation.rule == "once" for violation in violations)
                        and len(violations) == len(resync_losses))
            if expected:
                print(f"known miss {name}: {len(violations)} frames dropped at the fabric in resync "
                      "and never delivered")
            else:
                print(f"FAIL {name}: listed as a known miss but it failed otherwise or passed")
                for line in problems + violations[:20]:
                    print(f"    {line}")
                failures += 1
            continue
        if problems or violations:
            print(f"FAIL {name}: {len(problems)} model rules and {len(violations)} checker rules broken")
            for line in problems + violations[:20]:
                print(f"    {line}")
            failures += 1
        else:
            passed = sum(checker.passes.values())
            print(f"pass {name}: {len(prediction.deliveries)} delivered, {prediction.sent_again} sent "
                  f"again, {passed} checks passed")
    for name in set(known_misses) - seen_misses:
        print(f"FAIL known miss {name} has no stimulus")
        failures += 1
    for trace_path in bad_traces:
        stim_path = trace_path[:-len(".trace")] + ".stim"
        name = os.path.basename(trace_path)
        try:
            checker = Checker(load_stim(stim_path), load_trace(trace_path), stamp="start").run()
        except (StimError, OSError) as error:
            print(f"FAIL {name}: cannot run the checker: {error}")
            failures += 1
            continue
        if checker.violations:
            print(f"pass {name} rejected: {checker.violations[0]}")
        else:
            print(f"FAIL {name}: the checker accepted a trace with a planted fault")
            failures += 1
    print(f"refmodel: {failures} failures")
    return 1 if failures else 0
