#!/usr/bin/env python3
"""Receive MAC unit cases: writes FIFO word streams with their expected results,
and checks a testbench log against them."""

import json
import random
import sys
import zlib
from pathlib import Path

SMD_E = 0xD5
SMD_S = [0xE6, 0x4C, 0x7F, 0xB3]
SMD_C = [0x61, 0x52, 0x9E, 0x2A]
FRAG = [0xE6, 0x4C, 0x7F, 0xB3]
MCRC_MASK = 0x0000FFFF

KIND_DATA, KIND_START, KIND_END, KIND_ABORT = 0, 1, 2, 3
DATA, ACK, NAK, INIT, PAUSE = 0, 1, 2, 3, 4
SOURCE_PORT = 5
DEST_MASK = 0x10


def crc8(data):
    reg = 0xFF
    for byte in data:
        reg ^= byte
        for _ in range(8):
            reg = (reg >> 1) ^ (0xE0 if reg & 1 else 0)
    return reg


def fcs(data):
    return zlib.crc32(data).to_bytes(4, "little")


def mcrc(data):
    return (zlib.crc32(data) ^ MCRC_MASK).to_bytes(4, "little")


def stomp(data):
    return (zlib.crc32(data) ^ 0xFFFFFFFF).to_bytes(4, "little")


def tag_value(kind, cls=0, seq=0, length=0, ack_e=0, ack_b=0, flags=0):
    value = (kind & 7) | (cls & 1) << 3 | (seq & 0xFFF) << 4 | (length & 0x7FF) << 16
    value |= (flags & 7) << 27 | (ack_e & 0xFFF) << 32 | (ack_b & 0xFFF) << 44
    low = value.to_bytes(8, "little")[:7]
    return value | crc8(low) << 56


def tag_bytes(value):
    return value.to_bytes(8, "little")


def body(length, seed):
    """DA to end of payload of a frame of `length` bytes (DA to FCS)."""
    rng = random.Random(seed)
    head = bytes([0x02, 0, 0, 0, 1, 4, 0x02, 0, 0, 0, 0, 1, 0x88, 0xB5])
    return head + bytes(rng.randrange(256) for _ in range(length - 4 - len(head)))


def pause_body(quanta, opcode=1):
    frame = bytes([0x01, 0x80, 0xC2, 0, 0, 0x01, 0x02, 0, 0, 0, 0, 0x07, 0x88, 0x08])
    frame += opcode.to_bytes(2, "big") + quanta.to_bytes(2, "big")
    return frame + bytes(60 - len(frame))


def header_word(cls, length):
    return length | cls << 11 | DEST_MASK << 16 | SOURCE_PORT << 24


def payload_words(data):
    words = []
    for offset in range(0, len(data), 4):
        chunk = data[offset:offset + 4]
        words.append([int.from_bytes(chunk.ljust(4, b"\0"), "little"), len(chunk) - 1])
    return words


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.words = []
        self.frames = []
        self.ctrl = []
        self.pause = []
        self.counters = dict(frames=0, bytes=0, fcs=0, tag=0, stomped=0, runts=0)
        self.gap_choice = (0, 1, 1, 2)

    def word(self, kind, count, data, gap=None):
        if gap is None:
            gap = self.rng.choice(self.gap_choice)
        self.words.append((gap, kind << 34 | count << 32 | data))
        return len(self.words) - 1

    def mpacket(self, smd, payload, frag=None, end="end"):
        """Start word, then the payload bytes; returns the indices of the
        second tag word (if any) and of the closing word."""
        if frag is None:
            self.word(KIND_START, 0, smd)
        else:
            self.word(KIND_START, 1, smd | frag << 8)
        first = len(self.words)
        chunks = [payload[i:i + 4] for i in range(0, len(payload), 4)]
        for number, chunk in enumerate(chunks):
            last = number == len(chunks) - 1
            kind = KIND_END if last and end == "end" else KIND_DATA
            # the MAC must ignore the lanes of an end word beyond its count
            fill = b"\xa5" if kind == KIND_END else b"\0"
            self.word(kind, len(chunk) - 1, int.from_bytes(chunk.ljust(4, fill), "little"))
        if end == "abort":
            self.word(KIND_ABORT, 3, 0)
        return first + 1, len(self.words) - 1

    def expect_frame(self, cls, length, data, status, tag, tag_index, verdict_index):
        self.frames.append(dict(cls=cls, status=status, tag=tag, header=header_word(cls, length),
                                words=payload_words(data), tag_index=tag_index,
                                verdict_index=verdict_index))
        if status == 0:
            self.counters["frames"] += 1
            self.counters["bytes"] += length
        elif status == 1:
            self.counters["stomped"] += 1

    # Whole frames
    def data_frame(self, cls, length, seq=0, check="fcs", status=None, frame_number=0, seed=None):
        tag = tag_value(DATA, cls, seq, length, ack_e=seq + 1, ack_b=seq + 2)
        data = body(length, seed if seed is not None else self.rng.randrange(1 << 30))
        wire = tag_bytes(tag) + data
        check_bytes = {"fcs": fcs, "stomp": stomp, "bad": lambda d: bytes(b ^ 0x01 for b in fcs(d))}[check](wire)
        smd = SMD_E if cls else SMD_S[frame_number]
        tag_index, end_index = self.mpacket(smd, wire + check_bytes)
        if status is None:
            status = {"fcs": 0, "stomp": 1, "bad": 2}[check]
        if status == 2:
            self.counters["fcs"] += 1
        self.expect_frame(cls, length, data, status, tag, tag_index, end_index)
        return tag

    def fragments(self, length, splits, seq=0, frame_number=0, frag_start=0, last_check="fcs"):
        """Open a bulk frame split at the given offsets from the first tag byte.
        Returns the frame and a list of emitters, one per fragment, so that a case
        can place express traffic between them."""
        tag = tag_value(DATA, 0, seq, length, ack_e=3, ack_b=4)
        data = body(length, self.rng.randrange(1 << 30))
        wire = tag_bytes(tag) + data
        points = [0] + list(splits) + [len(wire)]
        emitters = []
        for number in range(len(points) - 1):
            start, stop = points[number], points[number + 1]
            final = number == len(points) - 2
            if final:
                check = {"fcs": fcs, "stomp": stomp}[last_check](wire)
            else:
                check = mcrc(wire[:stop])

            def emit(start=start, stop=stop, number=number, check=check, **options):
                piece = (wire[start:stop] + options.get("check", check))[:options.get("cut")]
                if number == 0:
                    return self.mpacket(SMD_S[frame_number], piece, end=options.get("end", "end"))
                frag = options.get("frag", (frag_start + number - 1) % 4)
                smd = SMD_C[options.get("frame_number", frame_number)]
                return self.mpacket(smd, piece, frag=FRAG[frag], end=options.get("end", "end"))
            emitters.append(emit)
        return dict(tag=tag, data=data, length=length, wire=wire), emitters

    def control(self, kind, ack_e=7, ack_b=9, cls=0, seq=0, length=0, cut=None, bad_fcs=False,
                opcode=1, quanta=0x1234, expect="ctrl"):
        tag = tag_value(kind, cls, seq, length, ack_e, ack_b)
        wire = tag_bytes(tag)
        if kind == PAUSE:
            wire += pause_body(quanta, opcode)[:60]
        check = fcs(wire)
        if bad_fcs:
            check = bytes([check[0] ^ 0x80]) + check[1:]
        packet = wire + check
        if cut is not None:
            packet = packet[:cut]
        self.mpacket(SMD_E, packet)
        if expect == "ctrl":
            self.ctrl.append(tag)
            if kind == PAUSE and opcode == 1:
                self.pause.append(quanta)
        elif expect == "runt":
            self.counters["runts"] += 1
        return tag

    def write(self, directory):
        with open(directory / f"{self.name}.in", "w") as stream:
            stream.write(f"# generated by tb/unit/rx/rx_cases.py: case {self.name}\n")
            for gap, value in self.words:
                stream.write(f"{gap} {value:09x}\n")
        expected = dict(frames=self.frames, ctrl=self.ctrl, pause=self.pause, counters=self.counters)
        with open(directory / f"{self.name}.json", "w") as stream:
            json.dump(expected, stream, indent=1)


def build_cases():
    cases = []

    case = Case("express_whole", 1)
    for number, length in enumerate((64, 65, 66, 67, 68, 200, 1522)):
        case.data_frame(1, length, seq=number)
    cases.append(case)

    case = Case("bulk_whole", 2)
    for number, length in enumerate((64, 67, 301, 1522, 90)):
        case.data_frame(0, length, seq=number, frame_number=number % 4)
    cases.append(case)

    case = Case("back_to_back", 3)
    case.gap_choice = (0,)
    for number in range(6):
        case.data_frame(number % 2, 64 + 13 * number, seq=number, frame_number=(number // 2) % 4)
    case.control(ACK)
    case.data_frame(1, 64, seq=9)
    cases.append(case)

    # bulk frame in three fragments with express frames in between
    case = Case("fragments", 4)
    frame, emit = case.fragments(400, [120, 240])
    tag_index, _ = emit[0]()
    express = case.data_frame(1, 80, seq=1)
    emit[1]()
    case.control(NAK, cls=1, seq=3)
    _, end_index = emit[2]()
    case.frames.insert(0, dict(cls=0, status=0, tag=frame["tag"], header=header_word(0, 400),
                               words=payload_words(frame["data"]), tag_index=tag_index,
                               verdict_index=end_index))
    case.counters["frames"] += 1
    case.counters["bytes"] += 400
    # the express frame's tag came after the bulk tag, so keep tag order
    assert case.frames[1]["tag"] == express
    cases.append(case)

    # fragments of five pieces, frag count wrapping past 3
    case = Case("fragments_wrap", 5)
    frame, emit = case.fragments(700, [100, 200, 300, 400, 500, 600], frame_number=2)
    tag_index, _ = emit[0]()
    for number in range(1, 6):
        emit[number]()
        if number == 3:
            case.data_frame(1, 64, seq=4)
    _, end_index = emit[6]()
    case.frames.insert(0, dict(cls=0, status=0, tag=frame["tag"], header=header_word(0, 700),
                               words=payload_words(frame["data"]), tag_index=tag_index,
                               verdict_index=end_index))
    case.counters["frames"] += 1
    case.counters["bytes"] += 700
    cases.append(case)

    # tag failures: each dropped and counted, then a good frame
    case = Case("tag_errors", 6)
    good_tag = tag_value(DATA, 1, 5, 64)
    bad_crc = good_tag ^ (1 << 60)
    case.mpacket(SMD_E, tag_bytes(bad_crc) + body(64, 1) + fcs(tag_bytes(bad_crc) + body(64, 1)))
    bad_type = tag_value(5, 1, 0, 64)
    case.mpacket(SMD_E, tag_bytes(bad_type) + body(64, 2) + fcs(tag_bytes(bad_type) + body(64, 2)))
    wrong_class = tag_value(DATA, 0, 0, 64)
    case.mpacket(SMD_E, tag_bytes(wrong_class) + body(64, 3) + fcs(tag_bytes(wrong_class) + body(64, 3)))
    wrong_class_bulk = tag_value(DATA, 1, 0, 64)
    case.mpacket(SMD_S[0], tag_bytes(wrong_class_bulk) + body(64, 4) + fcs(tag_bytes(wrong_class_bulk) + body(64, 4)))
    case.counters["tag"] += 4
    case.data_frame(1, 64, seq=6)
    cases.append(case)

    case = Case("fcs_error", 7)
    case.data_frame(1, 100, check="bad")
    case.data_frame(0, 101, check="bad")
    case.data_frame(1, 64)
    cases.append(case)

    case = Case("stomp", 8)
    case.data_frame(1, 130, check="stomp")
    case.data_frame(0, 131, check="stomp")
    case.data_frame(0, 64, frame_number=1)
    cases.append(case)

    # bad mCRC on the first fragment fails the frame; its continuation is dropped
    case = Case("mcrc_error", 9)
    frame, emit = case.fragments(300, [100])
    tag_index, end_index = emit[0](check=b"\x00\x11\x22\x33")
    case.frames.append(dict(cls=0, status=2, tag=frame["tag"], header=header_word(0, 300),
                            words=payload_words(frame["data"]), tag_index=tag_index,
                            verdict_index=end_index))
    case.counters["fcs"] += 1
    emit[1]()
    case.data_frame(0, 64, frame_number=1)
    cases.append(case)

    # split 2 bytes off a multiple of 4
    case = Case("misaligned_split", 10)
    frame, emit = case.fragments(300, [102])
    tag_index, end_index = emit[0]()
    case.frames.append(dict(cls=0, status=2, tag=frame["tag"], header=header_word(0, 300),
                            words=payload_words(frame["data"]), tag_index=tag_index,
                            verdict_index=end_index, prefix=(102 - 8) // 4))
    case.counters["fcs"] += 1
    emit[1]()
    cases.append(case)

    # frag count 1 where 0 is due, then a frame count that does not match
    case = Case("frag_order", 11)
    frame, emit = case.fragments(300, [100, 200])
    tag_index, _ = emit[0]()
    start_index = len(case.words)
    emit[1](frag=1)
    case.frames.append(dict(cls=0, status=2, tag=frame["tag"], header=header_word(0, 300),
                            words=payload_words(frame["data"]), tag_index=tag_index,
                            verdict_index=start_index))
    emit[2]()
    frame, emit = case.fragments(300, [100], frame_number=1)
    tag_index, _ = emit[0]()
    start_index = len(case.words)
    emit[1](frame_number=2)
    case.frames.append(dict(cls=0, status=2, tag=frame["tag"], header=header_word(0, 300),
                            words=payload_words(frame["data"]), tag_index=tag_index,
                            verdict_index=start_index))
    case.data_frame(1, 64)
    cases.append(case)

    # a second SMD-S while a bulk frame is open fails the open one
    case = Case("restart_open_bulk", 12)
    frame, emit = case.fragments(300, [100], frame_number=0)
    tag_index, _ = emit[0]()
    start_index = len(case.words)
    case.frames.append(dict(cls=0, status=2, tag=frame["tag"], header=header_word(0, 300),
                            words=payload_words(frame["data"]), tag_index=tag_index,
                            verdict_index=start_index))
    case.data_frame(0, 200, frame_number=1)
    cases.append(case)

    # aborted express frame and aborted bulk continuation
    case = Case("abort", 13)
    tag = tag_value(DATA, 1, 0, 200)
    data = body(200, 77)
    tag_index, abort_index = case.mpacket(SMD_E, (tag_bytes(tag) + data)[:60], end="abort")
    case.frames.append(dict(cls=1, status=2, tag=tag, header=header_word(1, 200),
                            words=payload_words(data), tag_index=tag_index, verdict_index=abort_index))
    frame, emit = case.fragments(300, [100])
    tag_index, _ = emit[0]()
    _, abort_index = emit[1](end="abort", cut=40)
    case.frames.append(dict(cls=0, status=2, tag=frame["tag"], header=header_word(0, 300),
                            words=payload_words(frame["data"]), tag_index=tag_index,
                            verdict_index=abort_index))
    case.data_frame(1, 64)
    cases.append(case)

    # aborted in the word after the tag, so the bad last word meets the admit;
    # the receive path test admits the first and third and refuses the second
    case = Case("abort_after_tag", 18)
    for number in range(3):
        tag = tag_value(DATA, 1, number, 64)
        case.word(KIND_START, 0, SMD_E)
        case.word(KIND_DATA, 3, tag & 0xFFFFFFFF)
        tag_index = case.word(KIND_DATA, 3, tag >> 32, gap=0)
        abort_index = case.word(KIND_ABORT, 3, 0, gap=0)
        case.frames.append(dict(cls=1, status=2, tag=tag, header=header_word(1, 64),
                                words=payload_words(body(64, 0)), tag_index=tag_index,
                                verdict_index=abort_index))
    case.data_frame(1, 64, seq=3)
    cases.append(case)

    # a frame ends before its tag length says: the check bytes are not where due
    case = Case("short_frame", 14)
    tag = tag_value(DATA, 1, 0, 200)
    data = body(200, 5)[:100]
    tag_index, end_index = case.mpacket(SMD_E, tag_bytes(tag) + data + fcs(tag_bytes(tag) + data))
    case.frames.append(dict(cls=1, status=2, tag=tag, header=header_word(1, 200),
                            words=payload_words(body(200, 5)), tag_index=tag_index, verdict_index=end_index))
    case.counters["fcs"] += 1
    # the same frame closed early with a stomp code is a stomped frame
    tag_index, end_index = case.mpacket(SMD_E, tag_bytes(tag) + data + stomp(tag_bytes(tag) + data))
    case.frames.append(dict(cls=1, status=1, tag=tag, header=header_word(1, 200),
                            words=payload_words(body(200, 5)), tag_index=tag_index, verdict_index=end_index))
    case.counters["stomped"] += 1
    # a bulk frame stomped at a fragment boundary
    frame, emit = case.fragments(300, [100])
    tag_index, end_index = emit[0](check=stomp(frame["wire"][:100]))
    case.frames.append(dict(cls=0, status=1, tag=frame["tag"], header=header_word(0, 300),
                            words=payload_words(frame["data"]), tag_index=tag_index,
                            verdict_index=end_index))
    case.counters["stomped"] += 1
    cases.append(case)

    case = Case("control", 15)
    case.control(ACK, ack_e=0x123, ack_b=0x456)
    case.control(NAK, cls=1, seq=0x321)
    case.control(INIT, seq=0x05, length=0x07)
    case.data_frame(1, 64)
    case.control(PAUSE, length=64, quanta=0x0100)
    case.control(PAUSE, length=64, quanta=0, opcode=1)
    case.control(PAUSE, length=64, quanta=0x55, opcode=2)
    cases.append(case)

    # cut and broken control frames count as runts
    case = Case("control_runts", 16)
    case.control(ACK, cut=10, expect="runt")
    case.control(ACK, cut=8, expect="runt")
    case.control(NAK, bad_fcs=True, expect="runt")
    case.control(INIT, cut=5, expect="runt")
    case.control(PAUSE, length=64, bad_fcs=True, expect="runt")
    case.control(ACK)
    # a data mPacket that ends inside its tag
    case.mpacket(SMD_E, tag_bytes(tag_value(DATA, 1, 0, 64))[:6])
    case.counters["runts"] += 1
    case.data_frame(0, 64)
    cases.append(case)

    # The DA is completed in a continuation, after an express frame that
    # leaves its own marker state behind. Then express frames that end after
    # the first DA word (no marker) and after the second (a marker).
    case = Case("da_split", 19)
    frame, emit = case.fragments(300, [12], frame_number=1)
    tag_index, _ = emit[0]()
    position = len(case.frames)
    case.data_frame(1, 70, seq=2)
    _, end_index = emit[1]()
    case.frames.insert(position, dict(cls=0, status=0, tag=frame["tag"], header=header_word(0, 300),
                                      words=payload_words(frame["data"]), tag_index=tag_index,
                                      verdict_index=end_index))
    case.counters["frames"] += 1
    case.counters["bytes"] += 300
    for words in (1, 2):
        tag = tag_value(DATA, 1, words, 64)
        data = body(64, words)
        tag_index, abort_index = case.mpacket(SMD_E, tag_bytes(tag) + data[:4 * words], end="abort")
        case.frames.append(dict(cls=1, status=2, tag=tag, header=header_word(1, 64),
                                words=payload_words(data), tag_index=tag_index, verdict_index=abort_index))
    case.data_frame(0, 64, frame_number=2)
    cases.append(case)

    # random mix of whole frames, fragments and control frames
    case = Case("mixed", 17)
    for number in range(12):
        pick = case.rng.randrange(4)
        if pick == 0:
            case.data_frame(1, case.rng.randrange(64, 400), seq=number)
        elif pick == 1:
            case.data_frame(0, case.rng.randrange(64, 400), seq=number, frame_number=number % 4)
        elif pick == 2:
            case.control(ACK, ack_e=number)
        else:
            length = case.rng.randrange(200, 600)
            splits = sorted(case.rng.sample(range(17, length // 4 - 16), 2))
            frame, emit = case.fragments(length, [4 * s for s in splits], seq=number,
                                         frame_number=number % 4)
            tag_index, _ = emit[0]()
            position = len(case.frames)
            case.data_frame(1, 64, seq=number)
            emit[1]()
            _, end_index = emit[2]()
            case.frames.insert(position, dict(cls=0, status=0, tag=frame["tag"], header=header_word(0, length),
                                              words=payload_words(frame["data"]), tag_index=tag_index,
                                              verdict_index=end_index))
            case.counters["frames"] += 1
            case.counters["bytes"] += length
    cases.append(case)
    return cases


def agree_with_model():
    """The generator's CRCs and tags must match the reference model's."""
    try:
        from llr import crc as model_crc
        from llr.tag import Tag
    except ImportError as error:
        raise SystemExit(f"FAIL rx: reference model not importable ({error})")
    rng = random.Random(99)
    for length in (1, 7, 12, 64, 301):
        data = bytes(rng.randrange(256) for _ in range(length))
        assert fcs(data) == model_crc.fcs_bytes(data), "FCS differs from the model"
        assert mcrc(data) == model_crc.mcrc_bytes(data), "mCRC differs from the model"
        assert stomp(data) == model_crc.stomp_bytes(data), "stomp code differs from the model"
        assert crc8(data) == model_crc.crc8(data), "tag CRC differs from the model"
    for kind, cls, seq, length in ((DATA, 1, 17, 64), (DATA, 0, 4095, 1522), (ACK, 0, 0, 0), (PAUSE, 0, 0, 64)):
        ours = tag_bytes(tag_value(kind, cls, seq, length, ack_e=5, ack_b=4094))
        model = Tag(type=kind, cls=cls, seq=seq, length=length, ack_e=5, ack_b=4094).encode()
        assert ours == model, f"tag {kind} differs from the model"


def generate(directory):
    agree_with_model()
    directory.mkdir(parents=True, exist_ok=True)
    names = []
    for case in build_cases():
        case.write(directory)
        names.append(case.name)
    (directory / "cases.txt").write_text("\n".join(names) + "\n")


def parse_log(path):
    events = []
    for line in Path(path).read_text().splitlines():
        parts = line.split()
        if not parts:
            continue
        events.append((int(parts[0]), parts[1], parts[2:]))
    return events


def check(expected_path, log_path):
    expected = json.loads(Path(expected_path).read_text())
    events = parse_log(log_path)
    problems = []

    reads = {}
    streams = {0: [], 1: []}
    tags, ends, ctrl, pause, marks = [], [], [], [], []
    counters = dict(frames=0, bytes=0, fcs=0, tag=0, stomped=0, runts=0)
    names = dict(f="frames", b="bytes", e="fcs", t="tag", s="stomped", r="runts")
    finished = False
    for cycle, kind, fields in events:
        if kind == "R":
            reads[int(fields[0])] = cycle
        elif kind in ("X", "B"):
            data, first, last, count, bad = fields
            streams[1 if kind == "X" else 0].append(
                (cycle, int(data, 16), first == "1", last == "1", int(count), bad == "1"))
        elif kind == "T":
            tags.append((cycle, int(fields[0], 16)))
        elif kind == "C":
            ctrl.append(int(fields[0], 16))
        elif kind == "N":
            ends.append((cycle, int(fields[0]), int(fields[1])))
        elif kind == "P":
            pause.append(int(fields[0], 16))
        elif kind == "D":
            marks.append((cycle, int(fields[0]), int(fields[1], 16)))
        elif kind == "K":
            counters[names[fields[0]]] += int(fields[1])
        elif kind == "STALL":
            problems.append(f"fifo: word offered but not read in cycle {cycle}")
        elif kind == "ASSERT":
            problems.append("assertion: " + " ".join(fields))
        elif kind == "DONE":
            finished = True
    if not finished:
        problems.append("log: testbench did not finish")

    # split each stream into frames
    observed = {0: [], 1: []}
    for cls in (0, 1):
        current = None
        for entry in streams[cls]:
            cycle, data, first, last, count, bad = entry
            if first:
                if current is not None:
                    problems.append(f"stream {cls}: header at cycle {cycle} inside an open frame")
                current = [entry]
            elif current is None:
                problems.append(f"stream {cls}: word outside a frame at cycle {cycle}")
            else:
                current.append(entry)
            if last and current is not None:
                observed[cls].append(current)
                current = None
        if current is not None:
            problems.append(f"stream {cls}: frame without a last word")

    # DA marker: one cycle before the second body word of every frame that
    # sends that word ahead of its last
    due_marks = []
    for cls in (0, 1):
        for words in observed[cls]:
            if len(words) > 2 and not words[2][3]:
                due_marks.append((words[2][0] - 1, cls, words[2][1] & 0xFFFF))
    due_marks.sort()
    if marks != due_marks:
        missing = [m for m in due_marks if m not in marks]
        extra = [m for m in marks if m not in due_marks]
        problems.append(f"da mark: {len(marks)} marks, expected {len(due_marks)}; "
                        f"missing {missing[:2]}, unexpected {extra[:2]}")

    frames = expected["frames"]
    if len(tags) != len(frames):
        problems.append(f"tag: {len(tags)} rx_tag_valid pulses, expected {len(frames)}")
    for number, (frame, seen) in enumerate(zip(frames, tags)):
        if seen[1] != frame["tag"]:
            problems.append(f"tag: pulse {number} carries {seen[1]:016x}, expected {frame['tag']:016x}")
        due = reads.get(frame["tag_index"], -99) + 1
        if seen[0] != due:
            problems.append(f"latency: tag {number} at cycle {seen[0]}, expected {due}")

    for cls in (0, 1):
        wanted = [f for f in frames if f["cls"] == cls]
        got = observed[cls]
        if len(got) != len(wanted):
            problems.append(f"stream {cls}: {len(got)} frames, expected {len(wanted)}")
        for number, (frame, words) in enumerate(zip(wanted, got)):
            label = f"stream {cls} frame {number}"
            if words[0][1] != frame["header"]:
                problems.append(f"{label}: header {words[0][1]:08x}, expected {frame['header']:08x}")
            body_words = words[1:]
            payload = frame["words"]
            if frame["status"] == 0:
                if len(body_words) != len(payload):
                    problems.append(f"{label}: {len(body_words)} words, expected {len(payload)}")
                for index, (seen, want) in enumerate(zip(body_words, payload)):
                    mask = (1 << (8 * (want[1] + 1))) - 1
                    if seen[1] & mask != want[0] & mask:
                        problems.append(f"{label}: word {index} {seen[1]:08x}, expected {want[0]:08x}")
                        break
                if body_words and (body_words[-1][4] != payload[-1][1] or body_words[-1][5]):
                    problems.append(f"{label}: last word bytes {body_words[-1][4]} bad {body_words[-1][5]}, "
                                    f"expected bytes {payload[-1][1]} good")
            else:
                # a failed or stomped frame: a prefix of its words, then a bad last word
                if not body_words or len(body_words) > len(payload):
                    problems.append(f"{label}: {len(body_words)} words for a failed frame of {len(payload)}")
                elif not body_words[-1][5]:
                    problems.append(f"{label}: failed frame closed without bad")
                else:
                    compared = body_words[:-1][:frame.get("prefix", len(payload))]
                    for index, seen in enumerate(compared):
                        if seen[1] != payload[index][0]:
                            problems.append(f"{label}: word {index} {seen[1]:08x}, expected {payload[index][0]:08x}")
                            break

    by_verdict = sorted(frames, key=lambda f: f["verdict_index"])
    if len(ends) != len(by_verdict):
        problems.append(f"end: {len(ends)} rx_end_valid pulses, expected {len(by_verdict)}")
    for number, (frame, seen) in enumerate(zip(by_verdict, ends)):
        cycle, cls, status = seen
        if (cls, status) != (frame["cls"], frame["status"]):
            problems.append(f"end: pulse {number} class {cls} status {status}, "
                            f"expected class {frame['cls']} status {frame['status']}")
        due = reads.get(frame["verdict_index"], -99) + 2
        if cycle != due:
            problems.append(f"latency: end {number} at cycle {cycle}, expected {due}")

    if ctrl != expected["ctrl"]:
        problems.append(f"ctrl: {[hex(v) for v in ctrl]}, expected {[hex(v) for v in expected['ctrl']]}")
    if pause != expected["pause"]:
        problems.append(f"pause: {[hex(v) for v in pause]}, expected {[hex(v) for v in expected['pause']]}")
    if counters != expected["counters"]:
        problems.append(f"counters: {counters}, expected {expected['counters']}")
    return problems


def selftest(cases, logs):
    """Each check must reject a log that was changed to break it."""

    def edit(lines, kind, change, nth=0):
        seen = 0
        for number, line in enumerate(lines):
            if line.split()[1] == kind:
                if seen == nth:
                    result = change(line)
                    return lines[:number] + ([result] if result else []) + lines[number + 1:]
                seen += 1
        raise ValueError(f"no {kind} line")

    def cycle_plus(line):
        parts = line.split()
        return " ".join([str(int(parts[0]) + 1)] + parts[1:])

    def field(index, value):
        def change(line):
            parts = line.split()
            parts[index] = value
            return " ".join(parts)
        return change

    def last_word(lines, stream):
        for number, line in enumerate(lines):
            parts = line.split()
            if parts[1] == stream and parts[4] == "1":
                return number
        raise ValueError("no last word")

    control = (logs / "control.log").read_text().splitlines()
    failing = (logs / "fcs_error.log").read_text().splitlines()
    good_last = last_word(control, "X")
    bad_last = last_word(failing, "X")
    mutants = [
        ("control", edit(control, "T", lambda line: None), "tag:"),
        ("control", edit(control, "T", cycle_plus), "latency: tag"),
        ("control", edit(control, "N", cycle_plus), "latency: end"),
        ("control", edit(control, "N", field(3, "2")), "end: pulse"),
        ("control", edit(control, "X", field(2, "0badc0de"), nth=3), "word 2"),
        ("control", edit(control, "X", field(2, "00000040")), "header"),
        ("control", control[:good_last] + [" ".join(control[good_last].split()[:6] + ["1"])]
         + control[good_last + 1:], "last word bytes"),
        ("control", control[:good_last] + control[good_last + 1:], "without a last word"),
        ("control", edit(control, "C", lambda line: None), "ctrl:"),
        ("control", edit(control, "P", field(2, "0101")), "pause:"),
        ("control", edit(control, "K", lambda line: None), "counters:"),
        ("control", edit(control, "D", lambda line: None), "da mark:"),
        ("control", edit(control, "D", cycle_plus), "da mark:"),
        ("control", edit(control, "D", field(3, "0000")), "da mark:"),
        ("control", edit(control, "DONE", lambda line: None), "did not finish"),
        ("control", control + ["5 STALL"], "fifo:"),
        ("control", control + ["5 ASSERT unknown control output"], "assertion:"),
        ("fcs_error", failing[:bad_last] + [" ".join(failing[bad_last].split()[:6] + ["0"])]
         + failing[bad_last + 1:], "without bad"),
        ("fcs_error", edit(failing, "X", field(2, "0badc0de"), nth=2), "word 1"),
    ]
    failures = 0
    for number, (name, lines, expect) in enumerate(mutants):
        path = logs / f"selftest_{number}.log"
        path.write_text("\n".join(lines) + "\n")
        problems = check(cases / f"{name}.json", path)
        if not any(expect in problem for problem in problems):
            print(f"FAIL checker self-test {number}: no \"{expect}\" in {problems}")
            failures += 1
    print(f"checker self-test: {len(mutants)} broken logs, {failures} accepted")
    return failures


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "generate":
        generate(Path(sys.argv[2]))
        return 0
    if len(sys.argv) == 4 and sys.argv[1] == "check":
        problems = check(sys.argv[2], sys.argv[3])
        name = Path(sys.argv[2]).stem
        for problem in problems:
            print(f"FAIL {name}: {problem}")
        if not problems:
            print(f"PASS {name}")
        return 1 if problems else 0
    if len(sys.argv) == 4 and sys.argv[1] == "selftest":
        return 1 if selftest(Path(sys.argv[2]), Path(sys.argv[3])) else 0
    print("usage: rx_cases.py generate DIR | check CASE.json LOG | selftest CASES LOGS", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main())
