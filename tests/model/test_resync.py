import pytest

import tracefile
from conftest import BUILD, CASES

US = 1_000_000
BYTE_TIME = 8000

# One way of the specification's 250 byte times of PHY and wire delay
FLIGHT = 125 * BYTE_TIME

# A frame that the transmitter had already taken on when a NAK or INIT was
# asked for may still start this long after the request
DECISION_SLACK = 500_000


def resync_window(run, port, from_us):
    """First and last INIT with resync set that the port sent after from_us.

    The port is in resync for the whole of this window, because it leaves only
    on an answer and enters again only on a new cause, which would change its epoch.
    """
    inits = [e for e in run.controls(port, "init") if e.us >= from_us and "resync" in e.flags]
    assert len(inits) >= 2, f"{port} sent {len(inits)} INITs with resync after {from_us} us"
    assert len({e.seq for e in inits}) == 1, [e.line for e in inits]
    return inits[0].time, inits[-1].time


def wire_bytes(event):
    """Byte times of a data mPacket on the wire: preamble and SMD, its bytes, check bytes."""
    return 8 + event.int("bytes") + 4


def arrivals_inside(run, sender, start, end):
    """Data frames of the sender that reached its peer whole inside [start, end]."""
    frames = []
    for event in run.frame_starts(sender, 0) + run.frame_starts(sender, 1):
        arrived = event.time + FLIGHT + wire_bytes(event) * BYTE_TIME
        if event.time + FLIGHT >= start and arrived <= end:
            frames.append(event)
    return sorted(frames, key=lambda e: e.time)


# Receive side in resync

def test_resync_port_takes_no_data_frame(run_case):
    run = run_case("modeltest_clock_stop_busy")
    stop_us, length_us = run.stim.clock_stops[0][1:]
    start, end = resync_window(run, "B.0", stop_us)

    # Frames from A.4 that reach B.0 after its clock is back and before it leaves resync
    dropped = arrivals_inside(run, "A.4", (stop_us + length_us) * US, end)
    assert dropped, "no data frame reached B.0 while it was in resync, so the case shows nothing"

    # B.0 acks none of them, so the ack fields of its INITs stay where they were
    acks = {(e.int("ack_e"), e.int("ack_b")) for e in run.controls("B.0", "init") if start <= e.time <= end}
    assert len(acks) == 1, sorted(acks)

    # and each one is sent again after B.0 has left resync
    for frame in dropped:
        again = [e for e in run.frame_starts("A.4", frame.cls) if e.time > end and e.seq == frame.seq]
        assert again, f"dropped in resync and never sent again: {frame.line}"


def test_resync_port_asks_for_no_nak(run_case):
    run = run_case("modeltest_clock_stop_busy")
    start, end = resync_window(run, "B.0", run.stim.clock_stops[0][1])
    naks = tracefile.between_times(run.controls("B.0", "nak"), start, end)
    assert not naks, [e.line for e in naks]


def test_resync_port_sends_no_data_frame(run_case):
    run = run_case("modeltest_clock_stop_busy")
    start, end = resync_window(run, "B.0", run.stim.clock_stops[0][1])
    started = [e for e in run.of("wire", "B.0", "data")
               if start <= e.time <= end and e.get("frag") in ("whole", "first")]
    assert not started, [e.line for e in started]


# Acks outside the transmit window
#
# In normal operation no ack falls outside [tx_acked, tx_next], which
# test_acks_never_fall_back checks on every case. Outside acks arrive only
# around a reset.

def test_stale_acks_after_a_reset_are_ignored(run_case):
    # Card A is reset twice, so B.0 still acks in the numbering from before the
    # second reset. A.4 must ignore those acks and free nothing on them, so every
    # frame sent after the second reset arrives once and in order.
    run = run_case("model_stale_ack_in_resync")
    last_reset_end_us = max(at + length for _, _, at, length in run.stim.resets)
    problems = tracefile.delivery_problems_after(run, last_reset_end_us)
    assert not problems, "\n".join(problems[:20])


# Control frames ahead of data

def test_init_answer_goes_out_before_data(run_case):
    run = run_case("modeltest_clock_stop_busy")
    stop_us = run.stim.clock_stops[0][1]
    asked = [e for e in run.controls("B.0", "init") if e.us >= stop_us and "resync" in e.flags]
    assert asked
    for init in asked:
        heard = init.time + FLIGHT + 20 * BYTE_TIME
        answers = [e for e in run.controls("A.4", "init") if e.time >= heard and "resync" not in e.flags]
        assert answers, f"A.4 never answered {init.line}"
        early = [e for e in run.frame_starts("A.4", 0) + run.frame_starts("A.4", 1)
                 if heard + DECISION_SLACK < e.time < answers[0].time]
        assert not early, f"data ahead of the answer to {init.line}: {[e.line for e in early]}"


def test_nak_goes_out_before_data(run_case):
    # B.0 fails frame 2 of A.4 and must NAK it before it starts another data
    # frame of its own
    run = run_case("modeltest_preempt")
    flips = run.of("flip", "B.0")
    assert flips
    failed = [e for e in run.frame_starts("B.0", 0) if e.time <= flips[0].time and e.seq == flips[0].seq]
    assert failed
    frame = failed[-1]
    ends = [e for e in run.of("wire", "B.0", "data") if e.time >= frame.time and e.seq == frame.seq
            and e.cls == 0 and e.get("end") != "mcrc"]
    assert ends
    heard = ends[0].time + FLIGHT + wire_bytes(ends[0]) * BYTE_TIME
    naks = [e for e in run.controls("A.4", "nak") if e.time >= heard and e.cls == 0]
    assert naks, "A.4 never NAKed the failed frame"
    early = [e for e in run.frame_starts("A.4", 0) + run.frame_starts("A.4", 1)
             if heard + DECISION_SLACK < e.time < naks[0].time]
    assert not early, [e.line for e in early]


# Frames for a bridge port in resync

def test_bridge_loses_no_frame_for_a_port_in_resync(run_case):
    # Frames from B.4 for B.0 wait in B.4's ingress queue while B.0 is in resync
    run = run_case("modeltest_clock_stop_busy")
    problems = tracefile.delivery_problems(run)
    assert not problems, "\n".join(problems[:20])
    assert not run.prediction.losses, run.prediction.losses[:5]


def test_bridge_holds_frames_offered_during_resync(run_case):
    run = run_case("modeltest_clock_stop_busy")
    start, end = resync_window(run, "B.0", run.stim.clock_stops[0][1])
    offered = [e for e in run.of("send", "B.4") if start <= e.time <= end]
    assert offered, "B.4 offered nothing while B.0 was in resync, so the case shows nothing"
    delivered = {e.int("index") for e in run.of("deliver", "A.0") if e.cls == 1}
    missing = [e.line for e in offered if e.int("index") not in delivered]
    assert not missing, missing


# Configuration of one card
#
# The stimulus format has no configuration statement yet, so these tests take
# a core reset case and turn its reset into a configuration of the same card.

_configured = {}


def configured_run(model, name, label="config"):
    if (name, label) not in _configured:
        stim_path = CASES / f"{name}.stim"
        stim = model.load_stim(str(stim_path))
        for reset in stim.resets:
            reset.domain = "config"
        prediction = model.simulate(stim)
        BUILD.mkdir(parents=True, exist_ok=True)
        trace_path = BUILD / f"{name}_{label}.trace"
        prediction.write_trace(str(trace_path))
        events = tracefile.parse(trace_path.read_text().splitlines())
        text = stim_path.read_text().replace(" core ", " config ")
        _configured[(name, label)] = tracefile.Run(f"{name}_{label}", stim_path, trace_path,
                                                   tracefile.parse_stim(text.splitlines()), events,
                                                   prediction)
    return _configured[(name, label)]


def configuration_inits(run):
    card, _, at_us, length_us = run.stim.resets[0]
    port = "A.4" if card == "A" else "B.0"
    inits = [e for e in run.controls(port, "init") if e.us >= at_us]
    return port, tracefile.peer_of(port), at_us + length_us, inits


def test_configured_card_starts_without_an_epoch(model):
    run = configured_run(model, "pair_reset_core")
    port, peer, _, inits = configuration_inits(run)
    assert inits, f"{port} sent no INIT after its configuration"
    assert inits[0].seq == 0 and {"lost", "resync"} <= inits[0].flags, inits[0].line


def test_configured_card_takes_an_epoch_the_peer_does_not_hold(model):
    run = configured_run(model, "pair_reset_core")
    port, peer, _, inits = configuration_inits(run)
    settled = [e for e in inits if e.seq != 0]
    assert settled, f"{port} never took an epoch"
    first = settled[0]
    assert "lost" in first.flags, first.line

    # The peer holds the epoch of our last INIT before the configuration, or
    # epoch 1 from the bring-up. The trace does not show the echo itself.
    _, _, at_us, _ = run.stim.resets[0]
    earlier = [e.seq for e in run.controls(port, "init") if e.us < at_us and e.seq != 0]
    held = earlier[-1] if earlier else 1
    assert first.seq != held, first.line
    assert first.seq == (held % 255) + 1, first.line


def test_configured_card_loses_only_its_own_frames(model):
    run = configured_run(model, "pair_reset_core")
    _, _, end_us, _ = configuration_inits(run)
    problems = tracefile.delivery_problems_after(run, end_us)
    assert not problems, "\n".join(problems[:20])


def test_reused_epoch_after_configuration_is_caught(model, monkeypatch):
    # The rule before epoch 0: configuration stepped the epoch register from
    # its configuration value to 1, which the peer still held. The peer takes
    # the INIT with lost as a duplicate and never renumbers, and the delivery
    # check must see it.
    original = model.llr.sim.PairModel.card_configure

    def reuse_epoch(self, card, until):
        original(self, card, until)
        for port in self.ports.values():
            if port.name[0] == card and port.link:
                port.epoch = 1

    monkeypatch.setattr(model.llr.sim.PairModel, "card_configure", reuse_epoch)
    run = configured_run(model, "pair_reset_core", "reused_epoch")
    _, _, end_us, _ = configuration_inits(run)
    problems = tracefile.delivery_problems_after(run, end_us)
    assert problems, "a configured card that reuses the peer's recorded epoch went unnoticed"


# A second core reset while lost is set

def test_second_core_reset_keeps_the_epoch(run_case):
    run = run_case("model_epoch_repeated_causes")
    first_us = run.stim.resets[0][2]
    second_us = run.stim.resets[1][2]
    inits = [e for e in run.controls("A.4", "init") if e.us >= first_us and "lost" in e.flags]
    before = [e for e in inits if e.us < second_us]
    after = [e for e in inits if e.us >= second_us]
    assert before and after, "A.4 left resync between the two resets, so the case shows nothing"
    assert {e.seq for e in inits} == {before[0].seq}, [e.line for e in inits]
