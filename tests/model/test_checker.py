import pytest

import make_bad_traces
import tracefile
from conftest import BUILD, CASES
from test_link import CASES as GOOD_CASES


def violations(model, stim_path, trace_path):
    return model.check(stim_path, trace_path)


# The model's own traces

@pytest.mark.parametrize("name", GOOD_CASES)
def test_checker_accepts_model_trace(model, run_case, name):
    run = run_case(name)
    found = violations(model, run.stim_path, run.trace_path)
    assert found == [], "\n".join(str(v) for v in found[:20])


# Committed bad traces

@pytest.mark.parametrize("bad_name", sorted(make_bad_traces.MUTATIONS))
def test_checker_rejects_committed_bad_trace(model, bad_name):
    good_name = make_bad_traces.MUTATIONS[bad_name][0]
    trace_path = CASES / f"{bad_name}.trace"
    assert trace_path.is_file(), f"missing {trace_path}"
    found = violations(model, CASES / f"{good_name}.stim", trace_path)
    assert found, f"checker passed {bad_name}.trace"


# The same faults planted in this run's traces

@pytest.mark.parametrize("bad_name", sorted(make_bad_traces.MUTATIONS))
def test_checker_rejects_fresh_bad_trace(model, run_case, bad_name):
    good_name, mutate = make_bad_traces.MUTATIONS[bad_name]
    run = run_case(good_name)
    bad_lines, what = mutate(run.trace_path.read_text().splitlines())
    bad_path = BUILD / f"{bad_name}.fresh.trace"
    bad_path.write_text("\n".join(bad_lines) + "\n")
    found = violations(model, run.stim_path, bad_path)
    assert found, f"checker passed the trace with {what}"


def test_mutations_break_our_own_rules(run_case):
    # The planted faults must be real faults by the rules in tracefile, too
    checks = {
        "modeltest_bad_swap": tracefile.delivery_problems,
        "modeltest_bad_late_replay": tracefile.sequence_problems,
        "modeltest_bad_short_fragment": tracefile.fragment_problems,
    }
    for bad_name, (good_name, mutate) in make_bad_traces.MUTATIONS.items():
        run = run_case(good_name)
        bad_lines, what = mutate(run.trace_path.read_text().splitlines())
        bad_run = tracefile.Run(bad_name, run.stim_path, None, run.stim, tracefile.parse(bad_lines))
        assert checks[bad_name](bad_run), f"{bad_name}: {what} breaks no rule"


# Wire time stamp given to the checker

@pytest.mark.parametrize("stamp", ["end", None, "middle"])
def test_checker_refuses_wrong_stamp(model, run_case, stamp):
    run = run_case("pair_reset_core")
    stim = model.load_stim(str(run.stim_path))
    trace = model.load_trace(str(run.trace_path))
    found = list(model.check_trace(stim, trace, stamp))
    assert [violation.rule for violation in found] == ["time"], "\n".join(found[:5])


def test_checker_takes_model_stamp(model, run_case):
    run = run_case("pair_reset_core")
    stim = model.load_stim(str(run.stim_path))
    trace = model.load_trace(str(run.trace_path))
    assert list(model.check_trace(stim, trace, "start")) == []
