"""hold_check must pass the small PLL design and fail it with a late phase, a delayed clock or bad inputs."""

import json
import os
import subprocess
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
BUILD = os.environ.get("HOLD_PLL_BUILD", os.path.join(ROOT, "build", "hold-pll"))
DESIGN = os.path.join(ROOT, "tests", "cases", "hold_pll.v")
LPF = os.path.join(ROOT, "tests", "cases", "hold_pll.lpf")
DEVICE = ["--85k", "--package", "CABGA381", "--speed", "7"]
CASES = {"clean": (4, 0), "late_phase": (5, 0), "delayed": (4, 1)}


def build(name):
    phase, skew = CASES[name]
    stem = os.path.join(BUILD, name)
    script = ("read_verilog %s; chparam -set TX_CPHASE %d -set SKEW %d hold_pll; synth_ecp5 -top hold_pll -json %s.json"
              % (DESIGN, phase, skew, stem))
    subprocess.run(["yosys", "-q", "-p", script], check=True, env=dict(os.environ, TMPDIR="/tmp"))
    subprocess.run(["nextpnr-ecp5"] + DEVICE + ["--json", stem + ".json", "--lpf", LPF, "--sdf", stem + ".sdf",
                                                "--write", stem + ".routed.json", "--report", stem + ".report.json",
                                                "--detailed-timing-report", "--log", stem + ".log", "-q"],
                   check=True, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    return {"sdf": stem + ".sdf", "netlist": stem + ".routed.json", "report": stem + ".report.json"}


@pytest.fixture(scope="module")
def runs():
    os.makedirs(BUILD, exist_ok=True)
    return {name: build(name) for name in CASES}


def hold(sdf, netlist, lpf=LPF, pair="core_clk,tx_clk", extra=()):
    result = subprocess.run([sys.executable, os.path.join(HERE, "hold_check.py"), "--sdf", sdf, "--netlist", netlist,
                             "--lpf", lpf, "--hold", pair] + list(extra), capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_clean_design_passes(runs):
    code, text = hold(runs["clean"]["sdf"], runs["clean"]["netlist"])
    assert code == 0, text
    assert text.count("hold path") == 2 and "VIOLATED" not in text, text


def test_late_phase_fails(runs):
    code, text = hold(runs["late_phase"]["sdf"], runs["late_phase"]["netlist"])
    assert code != 0 and "hold violated core_clk -> tx_clk" in text, text
    assert "phase +1.600 ns" in text, text


def test_delayed_clock_fails(runs):
    code, text = hold(runs["delayed"]["sdf"], runs["delayed"]["netlist"])
    assert code != 0 and "hold violated core_clk -> tx_clk" in text, text


def test_crossing_check_carries_the_verdict(runs):
    for name, passes in (("clean", True), ("late_phase", False)):
        run = runs[name]
        result = subprocess.run([sys.executable, os.path.join(HERE, "check_crossings.py"), "--report", run["report"],
                                 "--related", "core_clk,tx_clk", "--hold", "core_clk,tx_clk", "--sdf", run["sdf"],
                                 "--netlist", run["netlist"], "--lpf", LPF], capture_output=True, text=True)
        text = result.stdout + result.stderr
        assert (result.returncode == 0) == passes, text
        assert passes or "hold violated" in text, text


def test_endpoint_without_check_fails(runs, tmp_path):
    sdf = tmp_path / "no_check.sdf"
    lines = open(runs["clean"]["sdf"]).read().splitlines(True)
    cell = None
    kept = []
    for line in lines:
        if "(INSTANCE" in line:
            cell = line
        if "SETUPHOLD" in line and "q_tx_first" in (cell or ""):
            continue
        kept.append(line)
    sdf.write_text("".join(kept))
    code, text = hold(str(sdf), runs["clean"]["netlist"])
    assert code != 0 and "cannot evaluate" in text and "q_tx_first" in text, text


def test_missing_pll_phase_fails(runs, tmp_path):
    netlist = json.load(open(runs["clean"]["netlist"]))
    for module in netlist["modules"].values():
        for cell in module["cells"].values():
            if cell["type"] == "EHXPLLL":
                del cell["parameters"]["CLKOP_CPHASE"]
    path = tmp_path / "routed.json"
    path.write_text(json.dumps(netlist))
    code, text = hold(runs["clean"]["sdf"], str(path))
    assert code != 0 and "phases are unknown" in text, text


def test_reference_without_frequency_fails(runs, tmp_path):
    lpf = tmp_path / "no_frequency.lpf"
    lpf.write_text("".join(line for line in open(LPF) if "FREQUENCY" not in line))
    code, text = hold(runs["clean"]["sdf"], runs["clean"]["netlist"], lpf=str(lpf))
    assert code != 0 and "no FREQUENCY" in text, text


def test_truncated_sdf_fails(runs, tmp_path):
    sdf = tmp_path / "truncated.sdf"
    sdf.write_text("".join(open(runs["clean"]["sdf"]).read().splitlines(True)[:12]))
    code, text = hold(str(sdf), runs["clean"]["netlist"])
    assert code != 0 and "no INTERCONNECT" in text, text


def test_unknown_clock_fails(runs):
    code, text = hold(runs["clean"]["sdf"], runs["clean"]["netlist"], pair="core_clk,rx_clk")
    assert code != 0 and "rx_clk is not a PLL output" in text, text


def test_false_write_rule_without_match_fails(runs):
    code, text = hold(runs["clean"]["sdf"], runs["clean"]["netlist"],
                      extra=["--false-write", r"u_rgmii_tx\.store\.=serializer store"])
    assert code != 0 and "matched no LUT RAM write path" in text, text


def test_false_write_rule_needs_reason(runs):
    code, text = hold(runs["clean"]["sdf"], runs["clean"]["netlist"], extra=["--false-write", "store"])
    assert code != 0 and "PATTERN=REASON" in text, text
