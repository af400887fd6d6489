#!/usr/bin/env python3
"""Judge the log of the tx_path unit testbench against the wire rules."""

import sys
import zlib
from bisect import bisect_right
from collections import defaultdict

PREAMBLE = 0x55
SMD_E = 0xD5
SMD_S = [0xE6, 0x4C, 0x7F, 0xB3]
SMD_C = [0x61, 0x52, 0x9E, 0x2A]
FRAG = [0xE6, 0x4C, 0x7F, 0xB3]
TYPES = {0: "data", 1: "ack", 2: "nak", 3: "init", 4: "pause"}
PAUSE_DA = bytes([0x01, 0x80, 0xC2, 0x00, 0x00, 0x01])


def crc8(data):
    crc = 0xFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ 0xE0 if crc & 1 else crc >> 1
    return crc


def fcs(data):
    return zlib.crc32(bytes(data)).to_bytes(4, "little")


def mcrc(data):
    value = int.from_bytes(fcs(data), "little") ^ 0x0000FFFF
    return value.to_bytes(4, "little")


def stomp(data):
    return bytes(b ^ 0xFF for b in fcs(data))


def content(class_bit, seq, length):
    return bytes((seq * 7 + k * 13 + class_bit * 101 + 3) & 255 for k in range(length - 4))


class Packet:
    """One mPacket on the wire: its bytes, the cycle of each word and the gap before it."""

    def __init__(self, gap_before):
        self.data = bytearray()
        self.words = []
        self.gap_before = gap_before
        self.kind = None
        self.tag = None
        self.end = None
        self.gap_done = None
        self.after = None

    @property
    def start(self):
        return self.words[0][0]

    @property
    def last(self):
        return self.words[-1][0]


class Log:
    def __init__(self, lines):
        self.test = None
        self.params = {}
        self.failures_in_log = []
        self.resets = []
        self.clear()
        for number, line in enumerate(lines, 1):
            self.parse(number, line)

    def clear(self):
        """Forget the traffic so far; a reset of the port starts the checks afresh."""
        self.words = []
        self.offers = []
        self.headers = []
        self.data_words = []
        self.acks = [(0, 0, 0)]
        self.nak_requests = []
        self.init_requests = []
        self.nak_sent = []
        self.init_sent = []
        self.xoff = []
        self.pause_received = []
        self.coming = []
        self.waits = []
        self.underruns = []
        self.counters = defaultdict(list)
        self.expect = defaultdict(list)
        self.end = None

    def parse(self, number, line):
        fields = line.split()
        if not fields:
            return
        key, rest = fields[0], fields[1:]
        try:
            if key == "T":
                self.test = rest[0]
            elif key == "P":
                self.params = dict(item.split("=") for item in rest)
            elif key == "W":
                self.words.append((int(rest[0]), int(rest[1]), int(rest[2]), int(rest[3], 16)))
            elif key == "O":
                self.offers.append((int(rest[0]), int(rest[1]), int(rest[2])))
            elif key == "H":
                self.headers.append(tuple(int(x) for x in rest[:4]))
            elif key == "D":
                self.data_words.append(tuple(int(x) for x in rest[:5]))
            elif key == "A":
                self.acks.append(tuple(int(x) for x in rest[:3]))
            elif key == "NR":
                self.nak_requests.append(tuple(int(x) for x in rest[:4]))
            elif key == "IR":
                self.init_requests.append(tuple(int(x) for x in rest[:5]))
            elif key == "NS":
                self.nak_sent.append(int(rest[0]))
            elif key == "IS":
                self.init_sent.append(int(rest[0]))
            elif key == "X":
                self.xoff.append((int(rest[0]), int(rest[1])))
            elif key == "PR":
                self.pause_received.append((int(rest[0]), int(rest[1])))
            elif key == "FC":
                self.coming.append(int(rest[0]))
            elif key == "Q":
                self.waits.append(int(rest[0]))
            elif key == "U":
                self.underruns.append(int(rest[0]))
            elif key == "C":
                self.counters[rest[1]].append((int(rest[0]), int(rest[2])))
            elif key == "E":
                self.expect[rest[0]].append(tuple(int(x) for x in rest[1:]))
            elif key in ("F", "R"):
                self.failures_in_log.append(line.strip())
            elif key == "RS":
                expect = self.expect
                self.clear()
                self.expect = expect
                self.resets.append((int(rest[0]), int(rest[1])))
            elif key == "END":
                self.end = int(rest[0])
            else:
                raise ValueError("unknown record")
        except (ValueError, IndexError) as error:
            raise SystemExit(f"check_wire: line {number} not understood ({error}): {line.rstrip()}")


class Checker:
    def __init__(self, log):
        self.log = log
        self.failures = []
        self.notes = []
        self.stats = defaultdict(int)
        self.repeat = int(log.params.get("repeat", 0))
        self.quantum = int(log.params.get("quantum", 0))
        self.port = int(log.params.get("port", 0))
        self.mac = int(log.params.get("mac", "0"), 16).to_bytes(6, "little")
        self.quanta = int(log.params.get("quanta", 256))
        self.ack_cycles = [a[0] for a in log.acks]
        self.pause_windows = self._pause_windows()

    def fail(self, check, message):
        self.failures.append((check, message))

    # helpers over the log
    def acks_at(self, cycle):
        index = bisect_right(self.ack_cycles, cycle) - 1
        return self.log.acks[index][1:]

    def _pause_windows(self):
        windows = []
        for cycle, quanta in self.log.pause_received:
            if windows and windows[-1][1] > cycle:
                windows[-1] = (windows[-1][0], cycle)
            if quanta:
                windows.append((cycle + 1, cycle + quanta * self.quantum))
        return windows

    def xoff_at(self, cycle):
        level = 0
        for changed, value in self.log.xoff:
            if changed > cycle:
                break
            level = value
        return level

    def paused(self, cycle):
        return any(first <= cycle <= last for first, last in self.pause_windows)

    def request_pending(self, requests, sent, cycle):
        """A request raised at or before cycle and not yet answered by its pulse."""
        for raised in (r[0] for r in requests):
            if raised > cycle:
                continue
            answered = [s for s in sent if s >= raised]
            if not answered or answered[0] > cycle:
                return True
        return False

    # byte stream to mPackets
    def packets(self):
        packets, current, idle = [], None, 0
        previous_cycle = None
        for cycle, kind, count, data in self.log.words:
            if previous_cycle is not None and cycle <= previous_cycle:
                self.fail("log", f"words out of order at cycle {cycle}")
            previous_cycle = cycle
            nbytes = count + 1
            if kind == 0:
                if current is not None:
                    current.after = cycle
                    packets.append(current)
                    current = None
                idle += nbytes
                if packets and packets[-1].gap_done is None and idle >= 12:
                    packets[-1].gap_done = cycle
                continue
            if current is None:
                current = Packet(idle if packets else None)
                idle = 0
            current.words.append((cycle, len(current.data), nbytes))
            current.data.extend(data.to_bytes(4, "little")[:nbytes])
        if current is not None:
            self.fail("complete", f"mPacket starting at cycle {current.start} never ended")
        return packets

    def run(self):
        log = self.log
        for line in log.failures_in_log:
            self.fail("testbench", line)
        if log.end is None:
            self.fail("testbench", "log has no END record, the simulation did not finish")
        if not log.words:
            self.fail("testbench", "no serializer words in the log")
            return
        packets = self.packets()
        self.decode(packets)
        self.check_frames(packets)
        self.check_control(packets)
        self.check_gaps(packets)
        self.check_latency(packets)
        self.check_preemption(packets)
        self.check_continuations(packets)
        self.check_cuts(packets)
        self.check_coming(packets)
        self.check_pause(packets)
        self.check_counters(packets)
        self.check_waits()
        specific = getattr(self, "test_" + (log.test or ""), None)
        if specific is None:
            self.fail("testbench", f"no checks known for test {log.test}")
        else:
            specific(packets)

    # decode each mPacket
    def decode(self, packets):
        for packet in packets:
            data = packet.data
            if len(data) >= 8 and data[:6] == bytes([PREAMBLE] * 6) and data[6] in SMD_C and data[7] in FRAG:
                packet.kind = "cont"
                packet.frame_count = SMD_C.index(data[6])
                packet.frag_count = FRAG.index(data[7])
                packet.body = bytes(data[8:-4])
                packet.check = bytes(data[-4:])
                if len(data) < 12:
                    self.fail("format", f"continuation at cycle {packet.start} has {len(data)} bytes")
                continue
            preamble_length = min(len(data), 7)
            if data[:preamble_length] != bytes([PREAMBLE] * preamble_length):
                self.fail("format", f"mPacket at cycle {packet.start} has a bad preamble {data[:8].hex()}")
                packet.kind = "junk"
                continue
            if len(data) < 16:
                packet.kind = "short"
                if len(data) >= 8 and data[7] != SMD_E:
                    self.fail("format", f"short mPacket at cycle {packet.start} has SMD {data[7]:02x}")
                continue
            smd = data[7]
            tag = bytes(data[8:16])
            packet.tag = tag
            if crc8(tag[:7]) != tag[7]:
                self.fail("tag", f"tag CRC wrong at cycle {packet.start}: {tag.hex()}")
            low = int.from_bytes(tag[:4], "little")
            high = int.from_bytes(tag[4:], "little")
            packet.type = TYPES.get(low & 7)
            packet.class_bit = (low >> 3) & 1
            packet.seq = (low >> 4) & 0xFFF
            packet.length = (low >> 16) & 0x7FF
            packet.resume = (low >> 30) & 1
            low &= ~(1 << 30)
            packet.low = low
            packet.ack_express = high & 0xFFF
            packet.ack_bulk = (high >> 12) & 0xFFF
            packet.body = bytes(data[16:-4])
            packet.check = bytes(data[-4:])
            if packet.type is None:
                self.fail("tag", f"tag type {low & 7} at cycle {packet.start}")
                packet.kind = "junk"
            elif packet.type == "data":
                if smd == SMD_E:
                    packet.kind = "express"
                    if packet.class_bit != 1:
                        self.fail("tag", f"express SMD with bulk class at cycle {packet.start}")
                elif smd in SMD_S:
                    packet.kind = "first"
                    packet.frame_count = SMD_S.index(smd)
                    if packet.class_bit != 0:
                        self.fail("tag", f"SMD-S with express class at cycle {packet.start}")
                else:
                    self.fail("format", f"data frame with SMD {smd:02x} at cycle {packet.start}")
                    packet.kind = "junk"
            else:
                packet.kind = packet.type
                if smd != SMD_E:
                    self.fail("format", f"{packet.type} frame with SMD {smd:02x} at cycle {packet.start}")
            # acks in the tag are those offered when the second tag word was loaded
            if len(packet.words) >= 4:
                loaded = packet.words[3][0] - 1
                window = range(packet.words[2][0] - 1, loaded + 1)
                if (packet.ack_express, packet.ack_bulk) not in {self.acks_at(c) for c in window}:
                    self.fail("acks", f"tag at cycle {packet.start} carries acks "
                              f"{packet.ack_express}/{packet.ack_bulk}, offered {self.acks_at(loaded)}")
                self.stats["tags"] += 1
            # resume follows the threshold state when the first tag word was formed; PAUSE has it clear
            if len(packet.words) >= 3:
                formed = range(packet.words[2][0] - 3, packet.words[2][0])
                if packet.type == "pause":
                    allowed = {0}
                else:
                    allowed = {1 - self.xoff_at(c) for c in formed}
                if packet.resume not in allowed:
                    self.fail("resume", f"tag at cycle {packet.start} has resume {packet.resume}, "
                              f"xoff was {self.xoff_at(formed[-1])}")

    # data frames against the frames that were offered
    def expected_frames(self):
        frames = {0: [], 1: []}
        headers = {0: [], 1: []}
        for cycle, class_bit, seq, length in self.log.headers:
            frames[class_bit].append({"seq": seq, "length": length, "bad": False, "header": cycle,
                                      "words": [], "closed": False})
            headers[class_bit].append(cycle)
        # data words belong to the frame whose header came last in their class
        for cycle, class_bit, last, nbytes, bad in self.log.data_words:
            index = bisect_right(headers[class_bit], cycle) - 1
            frame = frames[class_bit][index]
            if index < 0 or frame["closed"]:
                self.fail("source", f"class {class_bit} data word at cycle {cycle} outside a frame")
                continue
            frame["words"].append(cycle)
            if last:
                frame["bad"] = bool(bad)
                frame["closed"] = True
        return frames

    def check_frames(self, packets):
        expected = self.expected_frames()
        self.frames = expected
        stall_stomps = {(c, s) for c, s in self.log.expect.get("stall_stomp", [])}
        sent = {0: [], 1: []}
        bulk = None
        last_frame_count = None
        for packet in packets:
            if packet.kind == "express":
                frame = {"packet": packet, "seq": packet.seq, "length": packet.length,
                         "data": packet.body, "fragments": [packet]}
                covered = packet.tag + packet.body
                self.close_frame(frame, covered, packet, 1)
                sent[1].append(frame)
            elif packet.kind == "first":
                if bulk is not None:
                    self.fail("fragments", f"bulk frame started at cycle {packet.start} while another is open")
                if last_frame_count is not None and packet.frame_count != (last_frame_count + 1) % 4:
                    self.fail("fragments", f"frame count {packet.frame_count} after {last_frame_count} "
                              f"at cycle {packet.start}")
                last_frame_count = packet.frame_count
                bulk = {"packet": packet, "seq": packet.seq, "length": packet.length,
                        "data": bytearray(packet.body), "covered": bytearray(packet.tag + packet.body),
                        "fragments": [packet], "frame_count": packet.frame_count, "next_frag": 0}
                packet.fragment_bytes = 8 + len(packet.body)
                packet.offset = 0
                bulk = self.end_fragment(bulk, packet, sent)
            elif packet.kind == "cont":
                if bulk is None:
                    self.fail("fragments", f"continuation at cycle {packet.start} with no open bulk frame")
                    continue
                if packet.frame_count != bulk["frame_count"]:
                    self.fail("fragments", f"SMD-C frame count {packet.frame_count} for frame "
                              f"{bulk['frame_count']} at cycle {packet.start}")
                if packet.frag_count != bulk["next_frag"] % 4:
                    self.fail("fragments", f"frag count {packet.frag_count}, expected {bulk['next_frag'] % 4} "
                              f"at cycle {packet.start}")
                bulk["next_frag"] += 1
                packet.offset = len(bulk["data"])
                bulk["data"].extend(packet.body)
                bulk["covered"].extend(packet.body)
                bulk["fragments"].append(packet)
                packet.fragment_bytes = len(packet.body)
                bulk = self.end_fragment(bulk, packet, sent)
        if bulk is not None:
            self.fail("complete", f"bulk frame {bulk['seq']} still open at the end")

        for class_bit in (0, 1):
            name = "express" if class_bit else "bulk"
            offered, wire = expected[class_bit], sent[class_bit]
            if len(offered) != len(wire):
                self.fail("complete", f"{len(offered)} {name} frames accepted, {len(wire)} sent")
            for want, got in zip(offered, wire):
                if (want["seq"], want["length"]) != (got["seq"], got["length"]):
                    self.fail("order", f"{name} frame sent as seq {got['seq']} length {got['length']}, "
                              f"expected seq {want['seq']} length {want['length']}")
                    continue
                reference = content(class_bit, want["seq"], want["length"])
                stall = (class_bit, want["seq"]) in stall_stomps
                if got["end"] == "stomp" and not want["bad"] and not stall:
                    self.fail("stomp", f"{name} frame {want['seq']} stomped without cause")
                if got["end"] == "fcs" and (want["bad"] or stall):
                    self.fail("stomp", f"{name} frame {want['seq']} should have been stomped")
                if got["end"] == "stomp" and stall:
                    if bytes(got["data"]) != reference[:len(got["data"])]:
                        self.fail("content", f"{name} frame {want['seq']} stomped with wrong bytes")
                    self.stats["stall stomps"] += 1
                elif bytes(got["data"]) != reference:
                    self.fail("content", f"{name} frame {want['seq']} length {want['length']} has wrong bytes")
                self.stats[f"{name} frames"] += 1
                self.stats["fragments"] += len(got["fragments"])
        self.sent = sent

    def close_frame(self, frame, covered, packet, class_bit):
        if packet.check == fcs(covered):
            frame["end"] = "fcs"
        elif packet.check == stomp(covered):
            frame["end"] = "stomp"
            self.stats["stomps"] += 1
        elif class_bit == 1 and packet.check == mcrc(covered):
            self.fail("fragments", f"express frame at cycle {packet.start} ended with an mCRC")
            frame["end"] = "mcrc"
        else:
            self.fail("check", f"{'express' if class_bit else 'bulk'} frame at cycle {packet.start} "
                      f"ends with {packet.check.hex()}, no FCS, mCRC or stomp")
            frame["end"] = "bad"
        packet.end = frame["end"]
        expected_length = frame["length"] - 4
        if frame["end"] == "fcs" and len(frame["data"]) != expected_length:
            self.fail("length", f"frame at cycle {packet.start} carries {len(frame['data'])} bytes, "
                      f"tag says {frame['length']}")

    def end_fragment(self, bulk, packet, sent):
        covered = bytes(bulk["covered"])
        position = len(covered)
        if packet.check == mcrc(covered):
            packet.end = "mcrc"
            remaining = bulk["length"] - len(bulk["data"])
            if packet.fragment_bytes < 60:
                self.fail("fragments", f"fragment at cycle {packet.start} has {packet.fragment_bytes} bytes "
                          "before its mCRC")
            if remaining < 64:
                self.fail("fragments", f"fragment at cycle {packet.start} leaves {remaining} bytes")
            if position % 4:
                self.fail("fragments", f"split at cycle {packet.last} is {position} bytes from the tag")
            self.stats["preemptions"] += 1
            return bulk
        frame = bulk
        self.close_frame(frame, covered, packet, 0)
        if packet.kind == "cont" and frame["end"] == "fcs" and packet.fragment_bytes + 4 < 64:
            self.fail("fragments", f"final fragment at cycle {packet.start} has {packet.fragment_bytes + 4} bytes")
        sent[0].append(frame)
        return None

    # control frames
    def check_control(self, packets):
        for packet in packets:
            if packet.kind in ("ack", "nak", "init"):
                complete = len(packet.data) == 20 and packet.check == fcs(packet.tag)
                packet.end = "fcs" if complete else "cut"
                if not complete and len(packet.data) >= 20:
                    self.fail("check", f"{packet.kind} at cycle {packet.start} has bad FCS or length")
                low = packet.low
                if packet.kind == "ack" and low != 1:
                    self.fail("tag", f"ACK tag word {low:08x} at cycle {packet.start}")
                if packet.kind == "nak":
                    requests = [r for r in self.log.nak_requests if r[0] < packet.start]
                    if not requests:
                        self.fail("control", f"NAK at cycle {packet.start} was never asked for")
                    else:
                        _, class_bit, seq, noroom = requests[-1]
                        want = 2 | class_bit << 3 | seq << 4 | noroom << 27
                        if low != want:
                            self.fail("tag", f"NAK tag {low:08x}, expected {want:08x}")
                if packet.kind == "init":
                    requests = [r for r in self.log.init_requests if r[0] < packet.start]
                    if not requests:
                        self.fail("control", f"INIT at cycle {packet.start} was never asked for")
                    else:
                        _, epoch, echo, lost, resync = requests[-1]
                        want = 3 | epoch << 4 | echo << 16 | lost << 28 | resync << 29
                        if low != want:
                            self.fail("tag", f"INIT tag {low:08x}, expected {want:08x}")
                self.stats[f"{packet.kind} {packet.end}"] += 1
            elif packet.kind == "pause":
                packet.end = "fcs"
                body = packet.body
                source = bytearray(self.mac)
                source[5] = (source[5] + self.port) & 255
                if len(packet.data) != 80:
                    self.fail("pause", f"PAUSE at cycle {packet.start} is {len(packet.data)} bytes")
                    continue
                if packet.low != (4 | 64 << 16):
                    self.fail("tag", f"PAUSE tag {packet.low:08x}")
                if packet.check != fcs(packet.tag + body):
                    self.fail("check", f"PAUSE at cycle {packet.start} has a bad FCS")
                packet.quanta = int.from_bytes(body[16:18], "big")
                if (body[:6] != PAUSE_DA or body[6:12] != bytes(source) or body[12:16] != bytes([0x88, 0x08, 0, 1])
                        or any(body[18:])):
                    self.fail("pause", f"PAUSE body at cycle {packet.start} is {body.hex()}")
                self.stats["pause frames"] += 1

        # nak_sent and init_sent come once per complete frame, after its last word
        for kind, pulses in (("nak", self.log.nak_sent), ("init", self.log.init_sent)):
            whole = [p for p in packets if p.kind == kind and p.end == "fcs"]
            if len(whole) != len(pulses):
                self.fail("control", f"{len(whole)} whole {kind} frames, {len(pulses)} {kind}_sent pulses")
            for packet, pulse in zip(whole, pulses):
                if not packet.last <= pulse <= packet.last + 2:
                    self.fail("control", f"{kind}_sent at cycle {pulse} for a frame ending at {packet.last}")

    def data_start(self, packet):
        return packet.kind in ("express", "first")

    # inter-frame gap
    def check_gaps(self, packets):
        offers = self.offer_cycles()
        for previous, packet in zip(packets, packets[1:]):
            gap = packet.gap_before
            if gap < 12:
                self.fail("gap", f"{gap} idle bytes before the mPacket at cycle {packet.start}")
            waiting = self.data_start(packet) and offers.get(self.key(packet), packet.start) <= previous.last
            paused = any(self.paused(c) for c in range(previous.last, packet.start))
            if waiting and gap != 12 and not paused:
                self.fail("gap", f"{gap} idle bytes before a frame that was waiting at cycle {packet.start}")
            self.stats["gaps"] += 1

    def key(self, packet):
        return (packet.class_bit, packet.seq)

    def offer_cycles(self):
        return {(class_bit, seq): cycle for cycle, class_bit, seq in reversed(self.log.offers)}

    # start of a frame on an idle transmitter
    def check_latency(self, packets):
        offers = self.offer_cycles()
        self.latency = defaultdict(int)
        for previous, packet in zip([None] + packets, packets):
            if not self.data_start(packet):
                continue
            offered = offers.get(self.key(packet))
            if offered is None:
                self.fail("latency", f"no offer logged for frame at cycle {packet.start}")
                continue
            idle_from = (previous.gap_done or previous.last) if previous else 0
            if offered < idle_from or previous and previous.kind in ("ack", "nak", "init") \
                    or any(first <= offered + 2 and offered - 2 <= last for first, last in self.pause_windows):
                continue
            delay = packet.start - offered
            self.latency[delay] += 1
            if delay > 2:
                self.fail("latency", f"frame offered at cycle {offered} on an idle transmitter "
                          f"started at cycle {packet.start}")

    # preemption only at legal points, and at the first one
    def bulk_words(self):
        """Cycles at which bulk data words entered tx_path, per frame in order."""
        return self.frames[0]

    def preempting(self, cycle):
        offers = self.offer_cycles()
        starts = {(p.class_bit, p.seq): p.start - 1 for p in self.packets_cache if p.kind == "express"}
        for key, offered in offers.items():
            if key[0] == 1 and offered <= cycle < starts.get(key, 1 << 40) and not self.paused(cycle):
                return "express"
        if self.request_pending(self.log.nak_requests, self.log.nak_sent, cycle):
            return "nak"
        if self.request_pending(self.log.init_requests, self.log.init_sent, cycle):
            return "init"
        return None

    def buffered(self, frame, emitted, cycle):
        """Bulk words of frame inside tx_path when it decided in cycle."""
        arrived = sum(1 for c in frame["words"] if c < cycle)
        left = sum(1 for c in emitted if c <= cycle)
        return arrived - left

    def check_preemption(self, packets):
        self.packets_cache = packets
        for frame, wire in zip(self.frames[0], self.sent[0]):
            emitted = []
            for packet in wire["fragments"]:
                first_data = 4 if packet.kind == "first" else 2
                emitted.extend(cycle for cycle, _, _ in packet.words[first_data:-1])
            frame["emitted"] = emitted
            consumed = 0
            for packet in wire["fragments"]:
                first_data = 4 if packet.kind == "first" else 2
                data_words = packet.words[first_data:-1]
                tag_bytes = 8 if packet.kind == "first" else 0
                for index, (cycle, _, nbytes) in enumerate(data_words):
                    consumed += nbytes
                    fragment_bytes = tag_bytes + 4 * (index + 1)
                    remaining = wire["length"] - consumed
                    if fragment_bytes < 60 or remaining < 64:
                        continue
                    # the next word was chosen in this cycle instead of an mCRC
                    decided = (data_words[index + 1][0] if index + 1 < len(data_words) else packet.last) - 1
                    if index + 1 == len(data_words) and packet.end == "mcrc":
                        reason = self.preempting(decided)
                        if reason is None and self.buffered(frame, emitted, decided) > 0:
                            self.fail("preemption", f"bulk {wire['seq']} closed at cycle {packet.last} "
                                      "with data in hand and nothing waiting")
                        self.stats["cut for " + (reason or "dry")] += 1
                        continue
                    reason = self.preempting(decided)
                    if reason:
                        self.fail("preemption", f"bulk {wire['seq']} passed a legal point at cycle {decided} "
                                  f"with {reason} waiting")

    # continuations start with min(60 bytes, rest of frame) buffered
    def check_continuations(self, packets):
        for frame, wire in zip(self.frames[0], self.sent[0]):
            sent_bytes = 0
            for packet in wire["fragments"]:
                if packet.kind == "cont":
                    decided = packet.start - 1
                    held = self.buffered(frame, frame["emitted"], decided)
                    rest_words = -(-(wire["length"] - 4 - sent_bytes) // 4)
                    if held < min(15, rest_words):
                        self.fail("continuation", f"bulk {wire['seq']} continued at cycle {packet.start} "
                                  f"with {held} words buffered and {rest_words} to go")
                    self.stats["continuations"] += 1
                sent_bytes += len(packet.body)

    def startable_offers(self, packets):
        """Offers of data frames that could start where they were offered."""
        open_bulk = []
        for wire in self.sent[0]:
            open_bulk.append((wire["fragments"][0].start - 1, wire["fragments"][-1].last))
        offers = []
        for cycle, class_bit, seq in self.log.offers:
            if self.paused(cycle):
                continue
            if class_bit == 0 and any(first <= cycle <= last for first, last in open_bulk):
                continue
            offers.append((cycle, class_bit, seq))
        return offers

    def pulses(self):
        """frame_coming pulses that the transmitter must act on."""
        return [cycle for cycle in self.log.coming if not self.paused(cycle)]

    def control_kind(self, packet):
        """A frame cut before its tag was a NAK if one was asked for when it started, since
        a NAK goes ahead of an ACK and an INIT is never cut."""
        if packet.kind != "short":
            return packet.kind
        asked = self.request_pending(self.log.nak_requests, self.log.nak_sent, packet.start - 1)
        return "nak" if asked else "ack"

    # A standalone control frame gives way to a data frame that appears during it, or to a
    # frame_coming pulse at its next slot. A NAK cut by a data frame is not cut again.
    def check_cuts(self, packets):
        offers = self.startable_offers(packets)
        pulses = self.pulses()
        nak_spent = False
        for packet in packets:
            if packet.kind not in ("ack", "nak", "init", "short"):
                continue
            started = packet.start - 1
            kind = self.control_kind(packet)
            if kind == "init":
                if packet.end != "fcs":
                    self.fail("cut", f"init at cycle {packet.start} was cut")
                continue
            spent = kind == "nak" and nak_spent
            arrivals = [cycle for cycle, _, _ in offers if started < cycle <= packet.last - 1]
            announced = [cycle for cycle in pulses if started - 1 <= cycle < packet.last - 1]
            if packet.end == "fcs" and not spent and arrivals:
                self.fail("cut", f"{packet.kind} at cycle {packet.start} went on after a data frame "
                          f"appeared at cycle {arrivals[0]}")
            if packet.end == "fcs" and not spent and announced:
                self.fail("cut", f"{packet.kind} at cycle {packet.start} went on after a frame_coming "
                          f"pulse at cycle {announced[0]}")
            if packet.end != "fcs":
                causes = [cycle for cycle, _, _ in offers if started < cycle < packet.after]
                pulsed = [cycle for cycle in pulses if started - 1 <= cycle < packet.after]
                by_frame = bool(causes) and packet.last <= causes[0]
                by_pulse = bool(pulsed) and packet.last <= pulsed[0] + 1
                if spent:
                    self.fail("cut", f"nak at cycle {packet.start} cut again after a data frame cut it")
                elif not by_frame and not by_pulse:
                    self.fail("cut", f"{packet.kind} at cycle {packet.start} cut without a data frame "
                              "or pulse, or after its next slot")
                self.stats["cuts"] += 1
                if by_pulse and not by_frame:
                    self.stats["cuts by pulse"] += 1
                if kind == "nak" and by_frame:
                    nak_spent = True
            elif kind == "nak":
                nak_spent = False

    # after a pulse no ACK or NAK starts for 16 cycles
    def check_coming(self, packets):
        for pulse in self.pulses():
            for packet in packets:
                if packet.kind in ("ack", "nak", "short") and pulse < packet.start - 1 <= pulse + 16:
                    self.fail("coming", f"{self.control_kind(packet)} started at cycle {packet.start}, "
                              f"within 16 cycles of the pulse at cycle {pulse}")

    # PAUSE received: no new data frame while paused
    def check_pause(self, packets):
        for packet in packets:
            if self.data_start(packet) and self.paused(packet.start - 1):
                self.fail("pause", f"{packet.kind} frame started at cycle {packet.start} while paused")

    def check_counters(self, packets):
        counters = self.log.counters
        starts = [p for p in packets if self.data_start(p)]
        pairs = [
            ("tx_frames", len(starts)),
            ("tx_stomped", sum(1 for p in packets if p.end == "stomp")),
            ("pause_sent", sum(1 for p in packets if p.kind == "pause")),
            ("pause_received", sum(1 for _, quanta in self.log.pause_received if quanta)),
            ("stall_stomps", len(self.log.expect.get("stall_stomp", []))
             + len(self.log.expect.get("engine_stall_stomp", []))),
        ]
        for name, want in pairs:
            if len(counters[name]) != want:
                self.fail("counters", f"{name} pulsed {len(counters[name])} times, wire shows {want}")
        # frames cut before their tag cannot be told apart on the wire
        shorts = sum(1 for p in packets if p.kind == "short")
        control = 0
        for name, kind in (("naks_sent", "nak"), ("acks_sent", "ack"), ("inits_sent", "init")):
            seen = sum(1 for p in packets if p.kind == kind)
            control += len(counters[name])
            if not seen <= len(counters[name]) <= seen + shorts:
                self.fail("counters", f"{name} pulsed {len(counters[name])} times, wire shows {seen} "
                          f"and {shorts} frames cut before their tag")
        if control != shorts + sum(1 for p in packets if p.kind in ("ack", "nak", "init")):
            self.fail("counters", f"{control} control frames counted, wire shows a different number")
        total = sum(amount for _, amount in counters["tx_frames"])
        if total != sum(p.length for p in starts):
            self.fail("counters", f"tx_bytes adds {total}, wire shows {sum(p.length for p in starts)}")
        self.stats["short cut frames"] = shorts

    def check_waits(self):
        allowed = "allow_wait" in self.log.expect
        if self.log.waits and not allowed:
            self.fail("waiting", f"waiting_for_last asserted {len(self.log.waits)} times, first at cycle "
                      f"{self.log.waits[0]}")
        if self.log.underruns:
            self.fail("underrun", f"serializer ran empty inside a frame at cycle {self.log.underruns[0]}")
        self.stats["waits"] = len(self.log.waits)

    # test-specific expectations
    def sequence(self, packets):
        names = []
        for packet in packets:
            if packet.kind == "pause":
                names.append(f"pause{packet.quanta}")
            elif packet.kind in ("express", "first", "cont"):
                names.append(f"{packet.kind}:{packet.end}")
            else:
                names.append(f"{packet.kind}:{packet.end}")
        return names

    def test_sizes(self, packets):
        if self.stats["preemptions"]:
            self.fail("sizes", "frames were preempted although they never overlapped")
        if self.stats["express frames"] < 30 or self.stats["bulk frames"] < 30:
            self.fail("sizes", "fewer frames than the test offers")
        if not self.latency:
            self.fail("latency", "no frame started on an idle transmitter")

    def test_gap(self, packets):
        for packet in packets[1:]:
            if packet.kind not in ("ack", "short") and packet.gap_before != 12:
                self.fail("gap", f"{packet.gap_before} idle bytes before cycle {packet.start} in back-to-back traffic")
        if self.stats["preemptions"] < 10:
            self.fail("gap", "too few preemptions to exercise the gap around them")

    def test_preempt(self, packets):
        starts = {(p.class_bit, p.seq): p for p in packets if p.kind == "express"}
        offers = self.offer_cycles()
        self.sweep = []
        for wire in self.sent[0]:
            first = wire["fragments"][0]
            tag_cycle = first.start + 4
            express_seq = (wire["seq"] - 4000) % 4096 + 100
            offered = offers.get((1, express_seq))
            if offered is None:
                self.fail("preempt", f"no express frame paired with bulk {wire['seq']}")
                continue
            arrival = 2 * (offered - tag_cycle)
            cut = len(first.body) + 8 if first.end == "mcrc" else None
            self.sweep.append((wire["length"], arrival, cut))
        arrivals = {a for _, a, _ in self.sweep}
        if not all(any(abs(a - b) <= 1 for a in arrivals) for b in range(0, 121, 2)):
            self.fail("preempt", "the sweep does not cover every arrival from 0 to 120 bytes")
        if not any(c for _, _, c in self.sweep):
            self.fail("preempt", "no bulk frame was ever preempted")

    def test_continuation(self, packets):
        frag_counts = [p.frag_count for p in packets if p.kind == "cont"]
        if frag_counts[-5:] != [0, 1, 2, 3, 0]:
            self.fail("continuation", f"frag counts {frag_counts[-5:]} for the frame preempted five times")
        if self.stats["continuations"] < 4:
            self.fail("continuation", f"only {self.stats['continuations']} continuations")
        # the first continuation had to wait for its buffer after the express frame
        conts = [p for p in packets if p.kind == "cont"]
        if conts:
            index = packets.index(conts[0])
            if packets[index].gap_before <= 12:
                self.fail("continuation", "the first continuation did not wait for its 60 bytes")

    def test_dry(self, packets):
        if self.stats["cut for dry"] < 1:
            self.fail("dry", "no fragment was closed where its data ran dry")
        stalled = set(self.log.expect.get("stall_stomp", []))
        if self.stats["stall stomps"] != len(stalled):
            self.fail("dry", f"{self.stats['stall stomps']} stall stomps, expected {len(stalled)}")
        # waiting_for_last rises in exactly the frames whose data stalled where no cut was legal
        for class_bit in (0, 1):
            for frame in self.sent[class_bit]:
                first, last = frame["fragments"][0].start, frame["fragments"][-1].last
                waited = any(first <= cycle <= last for cycle in self.log.waits)
                if waited != ((class_bit, frame["seq"]) in stalled):
                    self.fail("dry", f"class {class_bit} frame {frame['seq']}: waiting_for_last "
                              f"{'rose' if waited else 'stayed low'}")

    def test_stomp(self, packets):
        if self.stats["stomps"] != 5:
            self.fail("stomp", f"{self.stats['stomps']} stomped frames, expected 5")

    def test_control(self, packets):
        want = ["express:fcs", "nak:fcs", "init:fcs", "pause256", "express:fcs", "first:fcs", "ack:fcs", "ack:fcs",
                "first:mcrc", "nak:fcs", "cont:fcs", "express:fcs", "nak:fcs", "first:fcs", "pause256", "ack:fcs",
                "first:mcrc", "init:fcs", "cont:fcs", "ack:fcs"]
        got = self.sequence(packets)
        if got != want:
            self.fail("priority", f"sequence {got}, expected {want}")

    def test_cut(self, packets):
        if self.stats["cuts"] < 8:
            self.fail("cut", f"only {self.stats['cuts']} cut control frames")
        for previous, packet in zip(packets, packets[1:]):
            was_cut = previous.end == "cut" or previous.kind == "short"
            # an INIT asked for goes ahead of the data frame that made the cut
            if was_cut and packet.kind == "init" and packet.end == "fcs":
                continue
            if was_cut and (packet.gap_before != 12 or not self.data_start(packet)):
                self.fail("cut", f"cut frame at cycle {previous.start} not followed by a data frame after 12 bytes")
        starts = len(self.log.counters["naks_sent"])
        if starts < 2 or self.stats["nak fcs"] != 1:
            self.fail("cut", f"nak: {starts} started and {self.stats['nak fcs']} whole, "
                      "expected one cut and one whole")
        # an INIT is never cut, the data frame that turns up during it waits
        starts = len(self.log.counters["inits_sent"])
        if starts != 2 or self.stats["init fcs"] != 2:
            self.fail("cut", f"init: {starts} started and {self.stats['init fcs']} whole, expected two whole")
        ahead = [i for i in range(1, len(packets) - 1)
                 if (packets[i - 1].end == "cut" or packets[i - 1].kind == "short")
                 and packets[i].kind == "init" and self.data_start(packets[i + 1])]
        if len(ahead) != 1:
            self.fail("cut", f"{len(ahead)} INITs sent between a cut control frame and its data frame, expected 1")

    def test_coming(self, packets):
        want = ["short:None", "express:fcs", "short:None", "short:None", "express:fcs", "nak:fcs", "express:fcs",
                "ack:fcs", "nak:fcs"]
        got = self.sequence(packets)
        if got != want:
            self.fail("coming", f"sequence {got}, expected {want}")
        if len(self.log.coming) != 3 or len(self.pulses()) != 2:
            self.fail("coming", f"{len(self.log.coming)} pulses, {len(self.pulses())} outside PAUSE, "
                      "expected 3 and 2")
        if self.stats["cuts by pulse"] != 2:
            self.fail("coming", f"{self.stats['cuts by pulse']} cuts by a pulse, expected 2")
        # the NAK cut by the pulse starts again as soon as the hold ends
        restarts = [p.start - 1 - pulse for pulse in self.pulses()[1:2] for p in packets
                    if p.kind in ("nak", "short") and pulse < p.start - 1 <= pulse + 40]
        if restarts[:1] != [17]:
            self.fail("coming", f"NAK started again {restarts[:1]} cycles after the pulse, expected 17")

    def test_pause_tx(self, packets):
        pauses = [p for p in packets if p.kind == "pause"]
        quanta = [p.quanta for p in pauses]
        if quanta != [self.quanta] * 5:
            self.fail("pause", f"PAUSE quanta {quanta}")
        # no PAUSE with zero quanta: the idle port pays the resume owed with a whole ACK
        falls = [c for c, v in self.log.xoff if not v]
        for fall in falls:
            following = [p for p in packets if p.start > fall and p.kind != "pause"]
            if not following or following[0].kind != "ack" or following[0].end != "fcs" or not following[0].resume:
                self.fail("pause", f"no ACK with resume after xoff fell at cycle {fall}")
        for first, second in zip(pauses[:3], pauses[1:4]):
            interval = second.start - first.start
            if not self.repeat <= interval <= self.repeat + 800:
                self.fail("pause", f"PAUSE repeated after {interval} cycles")
        rises = [c for c, v in self.log.xoff if v]
        for rise in rises:
            following = [p for p in pauses if p.start > rise]
            if not following or following[0].quanta != self.quanta:
                self.fail("pause", f"no PAUSE after xoff rose at cycle {rise}")

    def test_pause_rx(self, packets):
        during = [p for p in packets if p.kind == "cont" and self.paused(p.start - 1)]
        if not during:
            self.fail("pause", "the open bulk frame was not finished while paused")
        if len(self.log.pause_received) != 4:
            self.fail("pause", "the test did not deliver its four PAUSE frames")

    def test_reset(self, packets):
        if len(self.log.resets) != 1:
            self.fail("reset", "the test did not reset the port once")
            return
        released = self.log.resets[0][1]
        first = [p for p in packets if p.kind == "express"][:1]
        if not first or self.offer_cycles().get((1, first[0].seq)) != released or first[0].start != released + 1:
            self.fail("reset", f"no express frame offered at cycle {released}, the first after reset, "
                      "and started in the next")
        if not any(p.kind == "nak" for p in packets) or not any(p.kind == "pause" for p in packets):
            self.fail("reset", "NAK and PAUSE were not sent after the reset")

    def report(self):
        lines = [f"test {self.log.test}: {len(self.failures)} failures"]
        for name in sorted(self.stats):
            lines.append(f"  {name}: {self.stats[name]}")
        if getattr(self, "latency", None):
            lines.append("  idle-start latency (cycles: frames): "
                         + ", ".join(f"{k}: {v}" for k, v in sorted(self.latency.items())))
        for check, message in self.failures[:40]:
            lines.append(f"  FAIL [{check}] {message}")
        if len(self.failures) > 40:
            lines.append(f"  ... {len(self.failures) - 40} more")
        return "\n".join(lines)


def check_file(path):
    with open(path) as handle:
        checker = Checker(Log(handle.readlines()))
    checker.run()
    return checker


def main(argv):
    if len(argv) < 2:
        raise SystemExit("usage: check_wire.py LOG...")
    failed = 0
    for path in argv[1:]:
        checker = check_file(path)
        print(checker.report())
        failed += bool(checker.failures)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
