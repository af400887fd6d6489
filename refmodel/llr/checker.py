"""Rule checker of two-card testbench traces.

We judge a trace against its stimulus without predicting timing. Delivered
bytes are taken from the deliver lines' ok flag, order is kept per flow, and
every wire line is checked against the sequence, ack, replay, fragment and
stomp rules of the link protocol.
"""
from collections import Counter, defaultdict
from dataclasses import dataclass

from .files import (Stimulus, Trace, load_stim, load_trace, bridge_peer, bridge_partner,
                    BYTES_PER_US, PS_PER_BYTE)
from .frames import MIN_FRAGMENT, SPLIT_ALIGN
from .tag import BULK, EXPRESS, CLASS_NAMES

SEQ_MOD = 4096
HALF = 2048
PS_PER_US = BYTES_PER_US * PS_PER_BYTE
CLOCK_STOP_MARGIN_US = 13  # one maximum frame and the wire, ahead of a clock stop
INIT_FLIGHT_US = 2         # an INIT on the wire and the wire delay, with margin
RESET_INIT_US = 2          # reset release, PLL relock and the first INIT with lost
CUT_SLACK_BYTES = 8        # a cut mPacket ends within a word of the reset start
NAK_FOLLOW_US = 15         # worst replay turnaround, 14.4 us
RING_REGION_BYTES = 8192
QUEUE_BYTES = 6144
MAX_FRAME_BYTES = 1522
CONTROL_WIRE_BYTES = {"ack": 20, "nak": 20, "init": 20, "pause": 80}
STAMPS = ("start", "end")
ENDPOINT_PORTS = ("A.0", "A.1", "A.2", "A.3", "B.4", "B.5", "B.6", "B.7")


class Violation(str):
    """One broken rule; a str with the rule name and trace line attached."""

    def __new__(cls, rule, text, line=None):
        where = f"line {line}: " if line else ""
        value = super().__new__(cls, f"{where}{rule}: {text}")
        value.rule = rule
        value.line = line
        return value


def _ahead(value, reference):
    """True when value lies 1 to 2047 numbers after reference."""
    return 0 < (value - reference) % SEQ_MOD < HALF


def _behind(value, reference):
    return (value - reference) % SEQ_MOD >= HALF


@dataclass
class _Reset:
    card: str
    begin: int
    end: int
    line: int
    domain: str = "core"
    confirmed: bool = False


@dataclass
class _Renumber:
    port: str
    first: int         # end of the first INIT with lost from the peer that could be taken
    answer: int        # start of the port's answer, or when it must have taken an answer
    line: int
    answered: bool = True


@dataclass
class _Start:
    event: object
    port: str
    cls: int
    seq: int
    length: int
    lines: list
    flips: list
    final_end: str = None
    refused: bool = False


class Checker:
    """Runs every rule once; results are in violations, notes and passes."""

    def __init__(self, stim: Stimulus, trace: Trace, stamp="start"):
        self.stim = stim
        self.trace = trace
        self.stamp = stamp
        self.violations = []
        self.notes = []
        self.passes = Counter()
        self.failures = Counter()

    def fail(self, rule, text, line=None):
        self.violations.append(Violation(rule, text, line))
        self.failures[rule] += 1

    def ok(self, rule):
        self.passes[rule] += 1

    def run(self):
        self.check_structure()
        if self.stim.image != "bridge":
            self.fail("topology", "the checker knows the bridge topology only, so the switch "
                      "image cannot be judged")
            return self
        self.events = [event for event in self.trace.events if event.kind != "end"]
        self.resets = self.card_resets()
        if not self.line_times():
            return self
        self.check_sends()
        self.confirm_resets()
        self.check_wire()
        self.check_deliveries()
        self.check_stomps()
        return self

    # structure
    def check_structure(self):
        for line, message in self.trace.errors:
            self.fail("parse", message, line)
        events = self.trace.events
        if not events or events[-1].kind != "end":
            self.fail("end", "the trace does not finish with an end line")
        elif sum(event.kind == "end" for event in events) > 1:
            self.fail("end", "more than one end line")
        else:
            self.ok("end")
        last = None
        for event in events:
            if event.kind == "assert":
                self.fail("assert", f"{event.fields['name']} {event.text}".strip(), event.line)
            if last is not None and event.time < last:
                self.fail("time", f"time {event.time} runs back from {last}", event.line)
            last = event.time

    def card_resets(self):
        """Resets of the link state of every port of a card (core and PLL)."""
        resets = []
        for reset in self.stim.resets:
            if reset.domain in ("core", "pll"):
                begin = round(reset.at_us * PS_PER_US)
                resets.append(_Reset(reset.card, begin,
                                     begin + round(reset.for_us * PS_PER_US), reset.line, reset.domain))
        return sorted(resets, key=lambda reset: reset.begin)


    # line times
    def duration(self, event):
        if event.kind == "ctrl":
            return CONTROL_WIRE_BYTES[event.fields["type"]] * PS_PER_BYTE
        size = event.fields.get("bytes")
        if size is None:
            size = 8 + event.fields["len"] - 4
        return (8 + size + 4) * PS_PER_BYTE

    def line_times(self):
        """Start and finish of every wire line.

        The model stamps a line with the start of its mPacket and the testbench with
        its end, and the caller says which. A deliver line follows the end of the
        frame's last mPacket within a few cycles, so every delivery that matches one
        line should agree with the stamp given. A stamp that most of them contradict,
        or that none can confirm, stops the check.
        """
        if self.stamp not in STAMPS:
            self.fail("time", f"wire times are stamped at {self.stamp!r}, which is neither "
                      "start nor end of the mPacket")
            return False
        agree = []
        against = []
        lines = defaultdict(list)
        for event in self.events:
            if event.kind == "wire" and event.fields["frag"] in ("whole", "last"):
                key = (event.fields["class"], event.fields["len"])
                lines[(event.port,) + key].append(event)
                lines[(None,) + key].append(event)
            elif event.kind == "deliver":
                key = (event.fields["class"], event.fields["len"])
                found = lines.get((event.port,) + key) or lines.get((None,) + key) or []
                window = self.duration(found[-1]) + INIT_FLIGHT_US * PS_PER_US if found else 0
                near = [line for line in found if event.time - line.time <= window]
                # two frames of one length back to back fit either reading, so skip them
                if len(near) != 1:
                    continue
                soon = event.time - near[0].time < self.duration(near[0]) / 2
                (agree if soon == (self.stamp == "end") else against).append(event)
        if not agree and not against:
            self.fail("time", "no delivery can be matched to a single wire line, so the "
                      f"stamp at the {self.stamp} of each mPacket is not confirmed")
            return False
        if len(against) >= len(agree):
            self.fail("time", f"wire times are given as stamped at the {self.stamp} of each "
                      f"mPacket, but {len(against)} of {len(agree) + len(against)} deliveries "
                      "fit the other reading", against[0].line)
            return False
        if against:
            self.notes.append(f"line {against[0].line}: {len(against)} of "
                              f"{len(agree) + len(against)} deliveries do not fit wire times "
                              f"stamped at the {self.stamp} of each mPacket")
        self.ok("time")
        self.stamped_at_end = self.stamp == "end"
        self.start = {}
        self.finish = {}
        for event in self.events:
            if event.kind in ("wire", "ctrl"):
                duration = self.duration(event)
                if self.stamped_at_end:
                    self.start[id(event)], self.finish[id(event)] = event.time - duration, event.time
                else:
                    self.start[id(event)], self.finish[id(event)] = event.time, event.time + duration
            else:
                self.start[id(event)] = self.finish[id(event)] = event.time
        return True

    def confirm_resets(self):
        """A reset counts only when every linked port of its card on the trace then
        sends an INIT with lost."""
        active = {event.port for event in self.events
                  if event.kind in ("wire", "ctrl") and bridge_peer(event.port)}
        for reset in self.resets:
            limit = reset.end + RESET_INIT_US * PS_PER_US
            silent = []
            for port in sorted(port for port in active if port[0] == reset.card):
                if not any(event.kind == "ctrl" and event.port == port and
                           event.fields["type"] == "init" and "lost" in event.fields["flags"] and
                           self.start[id(event)] >= reset.begin and self.finish[id(event)] <= limit
                           for event in self.events):
                    silent.append(port)
            if silent:
                self.fail("reset", f"card {reset.card} reset at stimulus line {reset.line}, but "
                          f"{', '.join(silent)} sent no INIT with lost within {RESET_INIT_US} us "
                          "of its end, so no loss, repeat or renumbering is allowed for it")
            else:
                reset.confirmed = True
                self.ok("reset")
        self.resets = [reset for reset in self.resets if reset.confirmed]
        self.find_cut_lines()

    def find_cut_lines(self):
        """The mPacket of each port on the wire when its card's reset began.

        TX_CTL drops at the next tx_clk edge, so the mPacket ends short within a word
        of the reset start. A PLL reset stops tx_clk too, so the wire sees that end
        only once the clock runs again, and then the line's own start is unknown.
        """
        self.cut = {}
        slack = CUT_SLACK_BYTES * PS_PER_BYTE
        for reset in self.resets:
            if reset.domain == "pll":
                limit = reset.end + RESET_INIT_US * PS_PER_US
            else:
                limit = reset.begin + slack
            seen = set()
            for event in self.events:
                if event.kind not in ("wire", "ctrl") or event.port[0] != reset.card:
                    continue
                finish = self.finish[id(event)]
                if finish < reset.begin or event.port in seen:
                    continue
                seen.add(event.port)
                if event.fields["end"] in ("bad", "cut") and finish <= limit and \
                        (reset.domain == "pll" or self.start[id(event)] < reset.begin):
                    self.cut[id(event)] = reset
                    self.start[id(event)] = min(self.start[id(event)], reset.begin - 1)

    # sends and deliveries
    def check_sends(self):
        self.offers = {(offer.src, offer.dst, offer.cls, offer.index): offer
                       for offer in self.stim.offers()}
        self.sends = {}
        self.send_rank = {}
        sends = [event for event in self.events if event.kind == "send"]
        if not sends:
            self.fail("send", "the trace has no send lines")
        rank = Counter()
        for event in sends:
            fields = event.fields
            key = (event.port, fields["dst"], fields["class"], fields["index"])
            offer = self.offers.get(key)
            if offer is None:
                self.fail("send", f"{_key_text(key)} is not in the stimulus", event.line)
                continue
            if offer.length != fields["len"]:
                self.fail("send", f"{_key_text(key)} sent with len={fields['len']}, "
                          f"stimulus says {offer.length}", event.line)
            if key in self.sends:
                self.fail("send", f"{_key_text(key)} sent twice", event.line)
                continue
            flow = key[:3]
            self.sends[key] = event
            self.send_rank[key] = rank[flow]
            rank[flow] += 1
            self.ok("send")
        for key in self.offers:
            if key not in self.sends and sends:
                self.fail("send", f"{_key_text(key)} was never offered")

    def check_deliveries(self):
        seen = set()
        last_rank = {}
        delivered_flows = Counter()
        self.first_delivery = {}
        self.repeats = defaultdict(dict)     # flow -> reset index -> open block of ranks
        self.rank_key = {}
        for key, rank in self.send_rank.items():
            self.rank_key[(key[:3], rank)] = key
        for event in self.events:
            if event.kind != "deliver":
                continue
            fields = event.fields
            key = (fields["src"], event.port, fields["class"], fields["index"])
            if fields["ok"] != 1:
                self.fail("bytes", f"{_key_text(key)} delivered with wrong bytes "
                          f"{fields.get('hex', '')}".strip(), event.line)
                continue
            offer = self.offers.get(key)
            if offer is None:
                self.fail("deliver", f"{_key_text(key)} is not a frame of the stimulus", event.line)
                continue
            if offer.length != fields["len"]:
                self.fail("deliver", f"{_key_text(key)} has len={fields['len']}, "
                          f"stimulus says {offer.length}", event.line)
                continue
            send = self.sends.get(key)
            flow = key[:3]
            if key in seen:
                if self.repeat_allowed(flow, key, event, seen):
                    self.notes.append(f"line {event.line}: {_key_text(key)} delivered again "
                                      "after a reset of the link state, allowed")
                    self.ok("reset")
                else:
                    self.fail("once", f"{_key_text(key)} delivered twice", event.line)
                continue
            if any(block for block in self.repeats[flow].values()):
                self.fail("reset", f"{_key_text(key)} delivered while frames repeated after a "
                          "reset are still due", event.line)
            seen.add(key)
            self.first_delivery[key] = event.time
            delivered_flows[key[:3]] += 1
            if send is None:
                self.fail("deliver", f"{_key_text(key)} delivered without a send line", event.line)
                continue
            if send.time > event.time:
                self.fail("deliver", f"{_key_text(key)} delivered before it was sent", event.line)
            flow = key[:3]
            rank = self.send_rank[key]
            if flow in last_rank and rank < last_rank[flow]:
                self.fail("order", f"{_key_text(key)} delivered after a later frame of its flow",
                          event.line)
            else:
                self.ok("order")
            last_rank[flow] = max(rank, last_rank.get(flow, -1))
            self.ok("deliver")
        for flow, blocks in self.repeats.items():
            for index, block in blocks.items():
                if block:
                    self.fail("reset", f"{_key_text(self.rank_key[(flow, block[0])])} and the "
                              f"frames after it were delivered again after the reset at stimulus "
                              f"line {self.resets[index].line}, but not all of them")
        self.check_losses(seen)
        for flow in self.stim.flow_keys():
            if delivered_flows[flow] == 0:
                self.fail("flow", f"flow {flow[0]} to {flow[1]} {CLASS_NAMES[flow[2]]} "
                          "delivered nothing")
            else:
                self.ok("flow")

    def repeat_allowed(self, flow, key, event, seen):
        """A reset may deliver again, once and in order, the frames of a flow from
        some frame up to the newest one delivered before the repeat began."""
        blocks = self.repeats[flow]
        rank = self.send_rank[key]
        for index, block in blocks.items():
            if block:
                if block[0] != rank:
                    return False
                block.pop(0)
                return True
        block = sorted(self.send_rank[other] for other in seen
                       if other[:3] == flow and self.send_rank[other] >= rank)
        for index, reset in enumerate(self.resets):
            if index in blocks or reset.begin > event.time:
                continue
            if len(block) > self.repeat_budget.get((flow, index), 0):
                continue
            if rank < self.repeat_floor.get((flow, index), 0):
                continue
            blocks[index] = block[1:]
            return True
        return False

    def check_losses(self, seen):
        """Frames never delivered must be one run per flow and reset, all taken in
        before the reset began, with nothing later delivered before it."""
        lost = defaultdict(list)
        for key in self.offers:
            if key not in seen and key in self.sends:
                lost[key[:3]].append(self.send_rank[key])
        for flow, ranks in lost.items():
            runs = []
            for rank in sorted(ranks):
                if runs and runs[-1][-1] == rank - 1:
                    runs[-1].append(rank)
                else:
                    runs.append([rank])
            used = set()
            for run in runs:
                keys = [self.rank_key[(flow, rank)] for rank in run]
                latest_send = max(self.sends[key].time for key in keys)
                after = self.rank_key.get((flow, run[-1] + 1))
                resumed = self.first_delivery.get(after)
                held = sum(self.offers[key].length for key in keys)
                match = None
                for index, reset in enumerate(self.resets):
                    if index in used or latest_send >= reset.begin:
                        continue
                    if held > RING_REGION_BYTES + QUEUE_BYTES + MAX_FRAME_BYTES:
                        continue
                    if resumed is not None and resumed < reset.begin:
                        continue
                    match = index
                    break
                if match is None:
                    for key in keys:
                        self.fail("once", f"{_key_text(key)} was sent but never delivered")
                    continue
                used.add(match)
                self.ok("reset")
                self.notes.append(f"{len(keys)} frames from {_key_text(keys[0])} on lost at the "
                                  f"reset of stimulus line {self.resets[match].line}, allowed")

    # wire lines
    def check_wire(self):
        self.tx_next = defaultdict(lambda: [None, None])
        self.last_start = defaultdict(lambda: [None, None])
        self.last_ack = defaultdict(lambda: [None, None])
        self.naks = defaultdict(list)            # (sender port, cls) -> [(time, seq, line)]
        self.acks_sent = defaultdict(lambda: {0})  # (port, cls) -> ack values sent, 0 from the start
        self.ack_history = defaultdict(list)     # (port, cls) -> [(finish, value)]
        self.flipped = defaultdict(set)          # (port, cls) -> flipped seqs
        self.failed_sent = defaultdict(set)      # (port, cls) -> seqs sent with a bad check code
        self.endpoint_sends = Counter()
        self.endpoint_base = Counter()           # (port, cls) -> sends acked before the last renumbering
        self.open_bulk = {}
        self.starts = []
        self.start_of = {}
        self.restarts = defaultdict(list)        # port -> times its numbering began again
        self.stale_acks = {}                     # port -> frames its peer had sent before its reset
        self.unsent_unknown = set()              # endpoint ports whose offered count is unknown
        self.sent_data = set()                   # ports that started a data frame since their reset
        self.answer_owed = {}                    # port -> renumbering still waiting for its answer
        self.renumber_open = {}                  # port -> renumbering that can happen at any tag now
        self.repeat_budget = {}                  # (flow, reset index) -> frames that may repeat
        self.repeat_floor = {}                   # (flow, reset index) -> first rank not yet acked
        self.seq_base = Counter()                # (port, cls) -> frames acked in earlier numberings
        self.base_counted = set()                # ports whose acks are in seq_base until they renumber
        self.resync_since = {}                   # port -> (time resync began, our epoch known to the peer)
        self.resync_spans = defaultdict(list)    # port -> [(begin, end)]
        self.control_flips = defaultdict(list)
        self.data_flips = defaultdict(list)
        for event in self.events:
            if event.kind == "flip" and event.fields["class"] is None:
                self.control_flips[event.port].append(event.time)
            elif event.kind == "flip":
                self.data_flips[(event.port, event.fields["class"], event.fields["seq"])].append(event)
        self.clears = self.record_clears()

        actions = [(reset.begin, 0, index, reset) for index, reset in enumerate(self.resets)]
        for index, plan in enumerate(self.plan_renumbers()):
            actions += [(plan.first, 1, index, plan), (plan.answer, 2, index, plan)]
        actions.sort(key=lambda action: action[:3])
        ordered = sorted(self.events, key=lambda event: (self.start[id(event)], event.line))
        nak_checks = []
        for event in ordered:
            while actions and actions[0][0] <= self.start[id(event)]:
                _, kind, index, action = actions.pop(0)
                if kind == 0:
                    self.card_reset(action, index)
                elif kind == 1:
                    self.renumber_open[action.port] = action
                elif self.renumber_open.get(action.port) is action:
                    self.renumber(action, action.answer)
            if event.kind == "send":
                self.endpoint_sends[(event.port, event.fields["class"])] += 1
            elif event.kind == "flip":
                if event.fields["class"] is not None:
                    self.flipped[(event.port, event.fields["class"])].add(event.fields["seq"])
            elif event.kind == "wire":
                if event.fields["frag"] in ("whole", "first"):
                    self.check_acks(event)
                    self.check_resync_data(event)
                    self.sent_data.add(event.port)
                self.check_data_line(event)
            elif event.kind == "ctrl":
                if event.fields["type"] == "init":
                    self.follow_init(event)
                self.check_acks(event)
                self.check_ctrl_line(event, nak_checks)
        for port, (begin, _) in self.resync_since.items():
            self.resync_spans[port].append((begin, None))
        for port, start in self.open_bulk.items():
            self.fail("fragment", f"{port} left bulk frame seq={start.seq} open at the end",
                      start.event.line)
        self.check_replays_follow(nak_checks)

    # resets, renumbering and resync
    def card_reset(self, reset, index):
        """Every port of the card starts its numbering again and enters resync."""
        self.note_repeat_budget(reset, index)
        for port in sorted(set(self.tx_next) | set(self.last_ack) | set(ENDPOINT_PORTS)):
            if port[0] != reset.card:
                continue
            peer = bridge_peer(port)
            # A peer that already renumbered for an earlier reset, with nothing sent
            # since, holds the same empty state and has nothing to renumber.
            if peer is not None and any(count is not None for count in self.tx_next[port]):
                self.stale_acks.setdefault(peer, list(self.tx_next[port]))
            # the peer's acks stay in our old numbering until it renumbers, so count them once
            if peer is not None:
                for cls in (EXPRESS, BULK):
                    self.seq_base[(peer, cls)] += self.last_ack[port][cls] or 0
                    if peer not in self.base_counted:
                        self.seq_base[(port, cls)] += self.last_ack[peer][cls] or 0
                self.base_counted.add(peer)
            self.restart(port, reset.begin)
            self.open_bulk.pop(port, None)
            self.sent_data.discard(port)
            self.answer_owed.pop(port, None)
            if peer is None:
                self.unsent_unknown.add(port)
                continue
            self.resync_since[port] = (self.resync_since.get(port, (reset.begin, None))[0], None)

    def note_repeat_budget(self, reset, index):
        """Frames of each flow that the reset card had taken but not yet acked.

        Only these may be delivered a second time. The taker is the card's port that
        receives the flow, and its last ack before the reset marks what it had acked.
        A bridge link class carries one flow, so the frames acked on it over every
        numbering give the rank of the first frame not yet acked.
        """
        for flow in self.stim.flow_keys():
            src, dst, cls = flow
            if src[0] == reset.card:
                acked = self.endpoint_base[(src, cls)] + (self.last_ack[src][cls] or 0)
                unacked = self.endpoint_sends[(src, cls)] - acked
                self.endpoint_base[(src, cls)] = acked
                floor = acked
            elif dst[0] == reset.card:
                taker = bridge_partner(dst)
                sender = bridge_peer(taker)
                counts = self.stale_acks.get(taker, self.tx_next[sender])
                unacked = ((counts[cls] or 0) - (self.last_ack[taker][cls] or 0)) % SEQ_MOD
                floor = self.seq_base[(sender, cls)] + (self.last_ack[taker][cls] or 0)
            else:
                continue
            self.repeat_budget[(flow, index)] = max(0, unacked)
            self.repeat_floor[(flow, index)] = floor

    def restart(self, port, time):
        """The port numbers its frames from zero again and its receiver expects zero.
        What its peer acked or NAKed before refers to the old numbers."""
        self.tx_next[port] = [None, None]
        self.last_start[port] = [None, None]
        self.base_counted.discard(port)
        self.last_ack[port] = [None, None]
        for cls in (EXPRESS, BULK):
            self.failed_sent[(port, cls)] = set()
        peer = bridge_peer(port)
        if peer is not None:
            for cls in (EXPRESS, BULK):
                self.acks_sent[(peer, cls)] = {0}
                self.ack_history[(peer, cls)] = []
                self.naks[(peer, cls)] = []
        self.restarts[port].append(time)

    def plan_renumbers(self):
        """Where each port took a new epoch with lost from its peer.

        The port answers the INIT at once, so it took the last INIT with lost and
        resync from its peer that ended before its answer began. Its record of the
        peer's epoch is cleared by its own reset and by a stopped receive clock.
        """
        plans = []
        # The first INIT can be missed while the port's receive side recovers, and a
        # second one can come before the answer, so the port renumbers between them.
        for port in sorted({event.port for event in self.events
                            if event.kind in ("wire", "ctrl") and bridge_peer(event.port)}):
            peer = bridge_peer(port)
            recorded = None
            heard = []
            forget = sorted([reset.begin for reset in self.resets if reset.card == port[0]] +
                            [round(stop.at_us * PS_PER_US) for stop in self.stim.clock_stops
                             if stop.port == port])
            for event in self.events:
                if event.kind != "ctrl" or event.fields["type"] != "init":
                    continue
                while forget and forget[0] <= self.start[id(event)]:
                    forget.pop(0)
                    recorded = None
                    heard = []
                flags = event.fields["flags"]
                usable = event.port == peer and "lost" in flags and event.fields["end"] == "fcs" \
                    and self.reaches(event, port)
                if usable and "resync" in flags:
                    heard.append(event)
                elif usable and event.fields["seq"] != recorded:
                    # an answer with lost is not answered, so it is taken within its flight
                    recorded = event.fields["seq"]
                    finish = self.finish[id(event)]
                    plans.append(_Renumber(port, finish, finish + INIT_FLIGHT_US * PS_PER_US,
                                           event.line, False))
                elif event.port == port and "resync" not in flags:
                    answer = self.start[id(event)]
                    taken = [init for init in heard if self.finish[id(init)] <= answer]
                    heard = [init for init in heard if self.finish[id(init)] > answer]
                    taken = [init for init in taken if init.fields["seq"] == taken[-1].fields["seq"]]
                    if taken and taken[-1].fields["seq"] != recorded:
                        recorded = taken[-1].fields["seq"]
                        plans.append(_Renumber(port, self.finish[id(taken[0])], answer, event.line))
        return plans

    def renumber(self, plan, time):
        self.renumber_open.pop(plan.port, None)
        self.restart(plan.port, time)
        self.stale_acks.pop(plan.port, None)
        self.answer_owed[plan.port] = (time, plan)

    def record_clears(self):
        """Spans in which a port's record of its peer's epoch is lost: its own card's
        reset, its stopped receive clock, and its peer card's reset, which stops it."""
        clears = defaultdict(list)
        for reset in self.resets:
            for number in range(8):
                port = f"{reset.card}.{number}"
                clears[port].append((reset.begin, reset.end))
                peer = bridge_peer(port)
                if peer is not None:
                    clears[peer].append((reset.begin, reset.end))
        for stop in self.stim.clock_stops:
            begin = round(stop.at_us * PS_PER_US)
            clears[stop.port].append((begin, begin + round(stop.for_us * PS_PER_US)))
        return clears

    def cleared_until(self, port, time):
        return max((end for begin, end in self.clears[port] if begin <= time), default=None)

    def follow_init(self, event):
        port, fields = event.port, event.fields
        peer = bridge_peer(port)
        start, finish = self.start[id(event)], self.finish[id(event)]

        # an INIT with lost needs a reset of our own card that we have not yet left
        if "lost" in fields["flags"] and port in self.sent_data:
            self.fail("reset", f"{port} sends INIT with lost, but its card has had no reset "
                      "since it last sent data", event.line)
        if peer is None:
            return

        # resync of this port, and when the peer can know our current epoch
        if "resync" in fields["flags"] and port not in self.resync_since:
            self.resync_since[port] = (start, None)
        since = self.resync_since.get(port)
        if since is not None and fields["end"] == "fcs" and start >= since[0] and \
                self.reaches(event, peer):
            cleared = self.cleared_until(peer, finish)
            if (cleared is None or cleared <= start) and \
                    (since[1] is None or (cleared is not None and since[1] <= cleared)):
                self.resync_since[port] = (since[0], finish)

        # an INIT from this port ends the resync of its peer once it can echo the peer's epoch
        since = self.resync_since.get(peer)
        if since is not None and since[1] is not None and fields["end"] == "fcs" and \
                start >= since[1] and self.reaches(event, peer):
            cleared = self.cleared_until(port, start)
            if cleared is None or cleared < since[1]:
                self.resync_spans[peer].append((since[0], finish))
                del self.resync_since[peer]

    def reaches(self, event, receiver):
        """False when a control frame was flipped or its receiver's clock was stopped."""
        flight = INIT_FLIGHT_US * PS_PER_US
        start, finish = self.start[id(event)], self.finish[id(event)]
        if any(start <= time <= finish for time in self.control_flips[event.port]):
            return False
        for stop in self.stim.clock_stops:
            begin = stop.at_us * PS_PER_US
            if stop.port == receiver and begin - flight <= event.time <= begin + stop.for_us * PS_PER_US:
                return False
        return True

    def check_resync_data(self, event):
        port = event.port
        start = self.start[id(event)]
        taken, plan = self.answer_owed.get(port, (None, None))
        if plan is not None and plan.answered and taken <= start < plan.answer:
            self.fail("resync", f"{port} starts {CLASS_NAMES[event.fields['class']]} "
                      f"seq={event.fields['seq']} after taking an INIT with lost and before its "
                      f"answer at line {plan.line}", event.line)
            return
        since = self.resync_since.get(port)
        if since is None or bridge_peer(port) is None or start < since[0]:
            self.ok("resync")
            return
        self.fail("resync", f"{port} starts {CLASS_NAMES[event.fields['class']]} "
                  f"seq={event.fields['seq']} while in resync, before an INIT from "
                  f"{bridge_peer(port)} could end it", event.line)

    def in_resync(self, port, time):
        return any(begin <= time and (end is None or time < end)
                   for begin, end in self.resync_spans[port])

    def check_acks(self, event):
        port = event.port
        fields = event.fields
        peer = bridge_peer(port)
        plan = self.renumber_open.get(port)
        if plan is not None and any(self.last_ack[port][cls] is not None and
                                    _behind(fields[key], self.last_ack[port][cls])
                                    for cls, key in ((EXPRESS, "ack_e"), (BULK, "ack_b"))):
            self.renumber(plan, self.start[id(event)])
        for cls, key in ((EXPRESS, "ack_e"), (BULK, "ack_b")):
            value = fields[key]
            previous = self.last_ack[port][cls]
            if previous is not None and _behind(value, previous):
                self.fail("ack", f"{port} {key}={value} falls back from {previous}", event.line)
            else:
                self.ok("ack")
            self.last_ack[port][cls] = value
            self.acks_sent[(port, cls)].add(value)
            if self.tag_arrives(event):
                self.ack_history[(port, cls)].append((self.finish[id(event)], value))
            if port in self.unsent_unknown:
                continue
            if port in self.stale_acks:
                sent = self.stale_acks[port][cls] or 0
            elif peer is not None:
                sent = self.tx_next[peer][cls] or 0
            else:
                sent = (self.endpoint_sends[(port, cls)] - self.endpoint_base[(port, cls)]) % SEQ_MOD
            if _ahead(value, sent):
                self.fail("ack", f"{port} {key}={value} passes the {sent} frames "
                          f"sent the other way", event.line)
            else:
                self.ok("ack")

    def tag_arrives(self, event):
        if event.kind == "ctrl":
            return event.fields["end"] == "fcs" and self.reaches(event, bridge_peer(event.port))
        return not any(self.start[id(event)] <= flip.time <= self.finish[id(event)]
                       for flip in self.data_flips[(event.port, event.fields["class"], event.fields["seq"])])

    def check_data_line(self, event):
        port = event.port
        fields = event.fields
        cls, seq, frag, end = fields["class"], fields["seq"], fields["frag"], fields["end"]
        cut = self.cut_by_reset(event)
        if end == "bad":
            if cut:
                self.ok("check")
            else:
                self.fail("check", f"{port} sent a data mPacket with a bad check code", event.line)
                if frag in ("whole", "last"):
                    self.failed_sent[(port, cls)].add(seq)
        if cls == EXPRESS and frag != "whole":
            self.fail("fragment", f"{port} fragmented an express frame", event.line)
            return
        if frag in ("whole", "first"):
            if cls == BULK and port in self.open_bulk:
                self.fail("fragment", f"{port} starts bulk seq={seq} while seq="
                          f"{self.open_bulk[port].seq} is open", event.line)
                del self.open_bulk[port]
            start = _Start(event, port, cls, seq, fields["len"], [event], [])
            self.starts.append(start)
            self.start_of[id(event)] = start
            self.check_sequence(start)
            if frag == "first":
                start.offset = 0
                self.open_bulk[port] = start
        else:
            start = self.open_bulk.get(port)
            if start is None or start.seq != seq or start.length != fields["len"]:
                self.fail("fragment", f"{port} continuation seq={seq} has no open frame", event.line)
                return
            start.lines.append(event)
        if cut:
            start.final_end = "bad"
            self.open_bulk.pop(port, None)
            return
        self.check_fragment(start, event)
        if frag in ("whole", "last"):
            start.final_end = end
            if frag == "last":
                del self.open_bulk[port]

    def check_fragment(self, start, event):
        fields = event.fields
        frag, end, size = fields["frag"], fields["end"], fields.get("bytes")
        total = 8 + start.length - 4
        if frag == "whole":
            if end not in ("fcs", "stomp", "bad"):
                self.fail("fragment", f"unfragmented frame ends with {end}", event.line)
            elif size is not None and size != total and end == "fcs":
                self.fail("fragment", f"bytes={size} does not match len={start.length}", event.line)
            else:
                self.ok("fragment")
            return
        closing = frag == "last"
        if closing and end not in ("fcs", "stomp", "bad"):
            self.fail("fragment", f"last fragment ends with {end}", event.line)
            return
        if closing and end == "bad":
            return
        if not closing and end != "mcrc":
            if end == "stomp":
                start.final_end = "stomp"
                self.open_bulk.pop(start.port, None)
                return
            self.fail("fragment", f"{frag} fragment ends with {end}, not mcrc", event.line)
            return
        if size is None:
            self.fail("fragment", f"{frag} fragment of seq={start.seq} has no bytes= field, "
                      "so its size cannot be checked", event.line)
            return
        start.offset += size
        if end == "stomp":
            self.ok("fragment")
            return
        if size < MIN_FRAGMENT:
            self.fail("fragment", f"{frag} fragment of seq={start.seq} carries {size} bytes, "
                      f"under {MIN_FRAGMENT} (mPacket under 64 bytes)", event.line)
        elif not closing and start.offset % SPLIT_ALIGN:
            self.fail("fragment", f"split of seq={start.seq} at {start.offset} is not a "
                      f"multiple of {SPLIT_ALIGN}", event.line)
        elif closing and start.offset != total:
            self.fail("fragment", f"fragments of seq={start.seq} carry {start.offset} bytes, "
                      f"len={start.length} needs {total}", event.line)
        else:
            self.ok("fragment")

    def check_sequence(self, start):
        port, cls, seq, line = start.port, start.cls, start.seq, start.event.line
        expected = self.tx_next[port][cls]
        previous = self.last_start[port][cls]
        self.last_start[port][cls] = seq
        if expected is None:
            if seq != 0:
                self.fail("sequence", f"{port} first {CLASS_NAMES[cls]} frame has seq={seq}, not 0",
                          line)
            else:
                self.ok("sequence")
            self.tx_next[port][cls] = (seq + 1) % SEQ_MOD
            return
        if seq == expected:
            self.tx_next[port][cls] = (seq + 1) % SEQ_MOD
            self.ok("sequence")
            return
        if _ahead(seq, expected):
            self.fail("sequence", f"{port} {CLASS_NAMES[cls]} seq={seq} skips ahead of {expected}",
                      line)
            return
        if previous is not None and seq == (previous + 1) % SEQ_MOD:
            self.ok("replay")
            return
        if self.rewind_justified(port, cls, seq, self.start[id(start.event)]):
            self.ok("replay")
        else:
            self.fail("replay", f"{port} {CLASS_NAMES[cls]} replay starts at seq={seq}, which "
                      "was neither NAKed nor acked by the peer", line)

    def rewind_justified(self, port, cls, seq, time):
        """A rewind goes to a NAKed number or to an ack of the peer, and never below an
        ack that had reached us by the time the replay started."""
        peer = bridge_peer(port)
        if peer is None:
            # the endpoint's NAKs are not in the trace, but a failed copy always draws one
            return seq in self.flipped[(port, cls)] or seq in self.failed_sent[(port, cls)]
        flight = INIT_FLIGHT_US * PS_PER_US
        arrived = [value for finish, value in self.ack_history[(peer, cls)] if finish <= time - flight]
        if arrived and _behind(seq, arrived[-1]):
            return False
        if any(nak_seq == seq for nak_time, nak_seq, _ in self.naks[(peer, cls)] if nak_time < time):
            return True
        return seq in self.acks_sent[(peer, cls)]

    def cut_by_reset(self, event):
        """A reset drops TX_CTL, so the mPacket on the wire at that moment ends short."""
        return id(event) in self.cut

    def check_ctrl_line(self, event, nak_checks):
        fields = event.fields
        port = event.port
        if fields["end"] == "bad" and not self.cut_by_reset(event):
            self.fail("check", f"{port} sent a control frame with a bad check code", event.line)
        kind = fields["type"]
        if kind == "nak":
            self.naks[(port, fields["class"])].append((event.time, fields["seq"], event.line))
            peer = bridge_peer(port)
            if peer is not None and fields["end"] == "fcs":
                sent = self.tx_next[peer][fields["class"]]
                if sent is not None and fields["seq"] != sent and not _ahead(fields["seq"], sent):
                    nak_checks.append((event, peer))
        if kind == "init":
            self.acks_sent[(port, EXPRESS)].add(fields["ack_e"])
            self.acks_sent[(port, BULK)].add(fields["ack_b"])

    def check_replays_follow(self, nak_checks):
        starts = defaultdict(list)
        for start in self.starts:
            starts[(start.port, start.cls, start.seq)].append(start.event.time)
        window = NAK_FOLLOW_US * PS_PER_US
        for event, sender in nak_checks:
            key = (sender, event.fields["class"], event.fields["seq"])
            if any(event.time < time <= event.time + window
                   for time in self.restarts[sender] + self.restarts[event.port]):
                self.notes.append(f"line {event.line}: NAK from {event.port} not followed, "
                                  f"because {sender} or {event.port} numbered its frames again "
                                  "before the replay was due")
                continue
            if any(time > event.time for time in starts[key]):
                self.ok("replay")
            else:
                self.fail("replay", f"NAK from {event.port} for {CLASS_NAMES[key[1]]} "
                          f"seq={key[2]} is never followed by a replay from {sender}", event.line)

    # stomps downstream of flips
    def check_stomps(self):
        by_port = defaultdict(list)
        for start in self.starts:
            by_port[(start.port, start.cls, start.seq)].append(start)
        for event in self.events:
            if event.kind != "flip" or event.fields["class"] is None:
                continue
            candidates = [start for start in by_port[(event.port, event.fields["class"],
                                                      event.fields["seq"])]
                          if start.event.time <= event.time]
            if not candidates:
                self.fail("flip", f"flip on {event.port} seq={event.fields['seq']} matches no "
                          "frame sent before it", event.line)
                continue
            candidates[-1].flips.append(event)

        self.mark_refusals()
        stops = []
        for stop in self.stim.clock_stops:
            begin = (stop.at_us - CLOCK_STOP_MARGIN_US) * PS_PER_US
            stops.append((stop.port, begin, (stop.at_us + stop.for_us) * PS_PER_US))

        # a receive-domain reset loses frames on the wire like a stopped clock
        for reset in self.stim.resets:
            if reset.domain.startswith("rx"):
                begin = (reset.at_us - CLOCK_STOP_MARGIN_US) * PS_PER_US
                stops.append((f"{reset.card}.{reset.domain[2:]}", begin,
                              (reset.at_us + reset.for_us) * PS_PER_US))

        needed = []
        receivers = {}
        for event in self.events:
            if event.kind == "ctrl" and bridge_peer(event.port) is not None:
                state = receivers.setdefault(event.port, _Receiver())
                if event.fields["type"] == "nak":
                    state.anchor(event.fields["class"], event.fields["seq"], event.time)
                elif event.fields["type"] == "init":
                    state.anchor(EXPRESS, event.fields["ack_e"], event.time)
                    state.anchor(BULK, event.fields["ack_b"], event.time)
                    if "lost" in event.fields["flags"]:
                        state.expected = [0, 0]
                continue
            if event.kind != "wire" or event.fields["frag"] not in ("whole", "first"):
                continue
            peer = bridge_peer(event.port)
            if peer is None:
                continue
            start = self.start_of[id(event)]
            state = receivers.setdefault(peer, _Receiver())
            restarts = [time for time in self.restarts[peer] if state.since < time <= event.time]
            if restarts:
                state.expected = [0, 0]
            state.since = event.time
            if self.in_resync(peer, event.time):
                continue
            for port, begin, finish in stops:
                if port == peer and begin <= event.time <= finish:
                    state.unknown = [True, True]
                    state.unknown_until = max(state.unknown_until, finish)
            verdict = state.judge(start)
            if verdict == "unknown":
                if start.flips:
                    self.notes.append(f"line {start.event.line}: flip in {start.port} seq="
                                      f"{start.seq} not judged, receiver state unknown after a "
                                      "clock stop")
            elif verdict in ("failed", "stomped"):
                needed.append((start, verdict))
            elif start.flips:
                self.ok("stomp")
        self.match_stomps(needed)

    def mark_refusals(self):
        # A frame refused for room is answered by a noroom NAK for its number, which can
        # leave after later frames have started, so we look ahead to the next NAK.
        pending = defaultdict(list)
        for event in self.events:
            if event.kind == "wire" and event.fields["frag"] in ("whole", "first"):
                start = self.start_of[id(event)]
                pending[(bridge_peer(event.port), start.cls)].append(start)
            elif event.kind == "ctrl" and event.fields["type"] == "nak":
                key = (event.port, event.fields["class"])
                for start in pending.pop(key, []):
                    if "noroom" in event.fields["flags"] and start.seq == event.fields["seq"]:
                        start.refused = True

    def match_stomps(self, needed):
        finals = defaultdict(list)
        for start in self.starts:
            # a copy cut short by a reset downstream is as good as a stomp
            if start.final_end in ("stomp", "bad"):
                finals[(start.port, start.cls, start.length)].append(start)
        used = set()
        for start, verdict in sorted(needed, key=lambda item: item[0].event.time):
            downstream = bridge_partner(bridge_peer(start.port))
            match = None
            for candidate in finals[(downstream, start.cls, start.length)]:
                if id(candidate) not in used and candidate.event.time >= start.event.time:
                    match = candidate
                    break
            if match is None:
                cause = "flipped" if verdict == "failed" else "stomped"
                self.fail("stomp", f"{start.port} {CLASS_NAMES[start.cls]} seq={start.seq} "
                          f"len={start.length} was {cause} after admission, but {downstream} "
                          "never stomps a frame of that length", start.event.line)
            else:
                used.add(id(match))
                self.ok("stomp")


class _Receiver:
    """What the receiving port expects next, rebuilt from the lines we can see."""

    def __init__(self):
        self.expected = [0, 0]
        self.unknown = [False, False]
        self.unknown_until = 0
        self.since = -1

    def anchor(self, cls, seq, time):
        if self.unknown[cls] and time < self.unknown_until:
            return
        self.expected[cls] = seq
        self.unknown[cls] = False

    def judge(self, start):
        cls = start.cls
        if self.unknown[cls]:
            return "unknown"
        if any(flip.fields["byte"] < 8 for flip in start.flips):
            return "dropped"
        if start.seq != self.expected[cls] or start.refused:
            return "dropped"
        if start.final_end == "bad":
            # cut short by a reset of the sender
            if start.lines[0].fields.get("bytes", 0) < 8:
                return "dropped"
            return "failed"
        self.expected[cls] = (start.seq + 1) % SEQ_MOD
        if start.flips:
            self.expected[cls] = start.seq
            return "failed"
        if start.final_end == "stomp":
            return "stomped"
        return "admitted"


def _key_text(key):
    src, dst, cls, index = key
    return f"frame {index} of {src} to {dst} {CLASS_NAMES.get(cls, cls)}"


def check(stim, trace, stamp="start") -> list:
    """Violations of the trace against the stimulus; empty when the run passes."""
    if not isinstance(stim, Stimulus):
        stim = load_stim(stim)
    if not isinstance(trace, Trace):
        trace = load_trace(trace)
    return Checker(stim, trace, stamp).run().violations
