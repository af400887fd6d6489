import importlib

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


# Switch topologies

SWITCH_STIMS = ["checker_bad_switch_swap", "checker_bad_switch_route"]


def fabric_lines(model, name, seed):
    return importlib.import_module("llr.badcases").fabric_trace(str(CASES / f"{name}.stim"), seed)


def check_lines(model, name, lines, tag):
    path = BUILD / f"{name}.{tag}.trace"
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")
    stim = model.load_stim(str(CASES / f"{name}.stim"))
    return list(model.check_trace(stim, model.load_trace(str(path)), "end"))


@pytest.mark.parametrize("name", SWITCH_STIMS)
@pytest.mark.parametrize("seed", range(4))
def test_checker_accepts_any_order_across_inputs(model, name, seed):
    found = check_lines(model, name, fabric_lines(model, name, seed), f"seed{seed}")
    assert found == [], "\n".join(found[:10])


@pytest.mark.parametrize("name", SWITCH_STIMS)
def test_seeds_change_the_order_across_inputs(model, name):
    def arrivals(seed):
        return [line.split()[2:4] for line in fabric_lines(model, name, seed) if " deliver " in line]
    assert len({tuple(map(tuple, arrivals(seed))) for seed in range(4)}) > 1


def test_flood_reaches_every_endpoint_but_the_source(model):
    lines = fabric_lines(model, "checker_bad_switch_route", 0)
    receivers = {line.split()[2] for line in lines if " deliver " in line and " dst=bcast " in line}
    assert receivers == {"A.0", "A.1", "A.3", "B.4", "B.5", "B.6", "B.7"}


def test_checker_rejects_extra_flood_of_a_known_address(model):
    lines = fabric_lines(model, "checker_bad_switch_swap", 0)
    number = next(n for n, line in enumerate(lines) if " deliver B.5 src=A.1 " in line)
    time, rest = lines[number].split(" ", 1)
    lines.insert(number + 1, f"{int(time) + 8000} " +
                 rest.replace("deliver B.5 src=A.1 ", "deliver B.7 src=A.1 dst=B.5 "))
    found = check_lines(model, "checker_bad_switch_swap", lines, "extra")
    assert [violation.rule for violation in found] == ["route"], "\n".join(found)


def test_checker_refuses_a_switch_loop(model, tmp_path):
    text = (CASES / "checker_bad_switch_swap.stim").read_text()
    text = text.replace("disable A.5\n", "").replace("disable B.1\n", "")
    stim_path = tmp_path / "loop.stim"
    stim_path.write_text(text)
    trace = BUILD / "checker_bad_switch_swap.seed0.trace"
    trace.write_text("\n".join(fabric_lines(model, "checker_bad_switch_swap", 0)) + "\n")
    found = list(model.check_trace(model.load_stim(str(stim_path)), model.load_trace(str(trace)), "end"))
    assert [violation.rule for violation in found] == ["topology"], "\n".join(found)
