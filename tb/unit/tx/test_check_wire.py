"""Each check of check_wire.py must fail on a log that breaks its rule.

The logs come from the simulations that make tx-sim leaves in TX_BUILD (build/tx by default), and each test
spoils one of them in one way.
"""

import os
import zlib
from pathlib import Path

import pytest

import check_wire

BUILD = Path(os.environ.get("TX_BUILD", Path(__file__).resolve().parents[3] / "build" / "tx"))


def load(test):
    path = BUILD / test / "tx.log"
    if not path.exists():
        pytest.fail(f"{path} is missing, run make tx-sim first")
    return path.read_text().splitlines(keepends=True)


def judge(lines):
    checker = check_wire.Checker(check_wire.Log(lines))
    checker.run()
    for check, message in checker.failures[:3]:
        print(f"[{check}] {message}")
    return {check for check, _ in checker.failures}


def words(lines):
    """Indices of W lines, with their cycle, kind, count and data."""
    found = []
    for index, line in enumerate(lines):
        fields = line.split()
        if fields and fields[0] == "W":
            found.append((index, int(fields[1]), int(fields[2]), int(fields[3]), int(fields[4], 16)))
    return found


def set_word(lines, index, data):
    fields = lines[index].split()
    fields[4] = f"{data:08x}"
    lines[index] = " ".join(fields) + "\n"


def packets(lines):
    """Each mPacket as the list of its W entries."""
    result, current = [], []
    for entry in words(lines):
        if entry[2] == 0:
            if current:
                result.append(current)
                current = []
        else:
            current.append(entry)
    return result


def packet_bytes(packet):
    data = bytearray()
    for _, _, _, count, value in packet:
        data.extend(value.to_bytes(4, "little")[:count + 1])
    return data


def first_of(lines, predicate):
    for packet in packets(lines):
        if predicate(packet_bytes(packet), packet):
            return packet
    raise AssertionError("no such mPacket in the log")


def is_express(data, packet):
    return data[7] == 0xD5 and len(data) > 80 and data[8] & 7 == 0


def test_clean_logs_pass():
    for test in ("sizes", "gap", "preempt", "continuation", "dry", "stomp", "control", "cut",
                 "pause_tx", "pause_rx", "reset"):
        assert judge(load(test)) == set(), test


def test_tag_crc():
    lines = load("stomp")
    packet = first_of(lines, is_express)
    index, _, _, _, value = packet[3]
    set_word(lines, index, value ^ 0x01000000)
    assert "tag" in judge(lines)


def test_fcs():
    lines = load("stomp")
    packet = first_of(lines, lambda d, p: is_express(d, p) and True)
    index, _, _, _, value = packet[-1]
    set_word(lines, index, value ^ 0x10)
    assert "check" in judge(lines)


def test_content_with_good_fcs():
    lines = load("sizes")
    packet = first_of(lines, lambda d, p: is_express(d, p) and len(d) % 4 == 0)
    data = packet_bytes(packet)
    index, _, _, _, value = packet[6]
    set_word(lines, index, value ^ 0x00FF0000)
    data[4 * 6 + 2] ^= 0xFF
    fcs = zlib.crc32(bytes(data[8:-4])).to_bytes(4, "little")
    set_word(lines, packet[-1][0], int.from_bytes(fcs, "little"))
    assert "content" in judge(lines)


def test_order():
    lines = load("sizes")
    index = next(i for i, line in enumerate(lines) if line.startswith("H ") and line.split()[2] == "1")
    fields = lines[index].split()
    fields[3] = str(int(fields[3]) + 1)
    lines[index] = " ".join(fields) + "\n"
    assert "order" in judge(lines)


def test_short_fragment():
    lines = load("preempt")
    packet = first_of(lines, lambda d, p: d[7] == 0xE6 and len(d) == 72)
    data = packet_bytes(packet)[8:-8]
    value = zlib.crc32(bytes(data)) ^ 0x0000FFFF
    set_word(lines, packet[-2][0], value)
    lines[packet[-2][0]] = lines[packet[-2][0]].replace(" 3 3 ", " 2 3 ", 1)
    del lines[packet[-1][0]]
    assert "fragments" in judge(lines)


def test_frame_count():
    lines = load("gap")
    packet = [p for p in packets(lines) if packet_bytes(p)[7] in (0xE6, 0x4C, 0x7F, 0xB3)][3]
    index, _, _, _, value = packet[1]
    code = value >> 24
    other = {0xE6: 0x4C, 0x4C: 0x7F, 0x7F: 0xB3, 0xB3: 0xE6}[code]
    set_word(lines, index, (value & 0x00FFFFFF) | other << 24)
    assert "fragments" in judge(lines)


def test_gap_too_short():
    lines = load("gap")
    packet = packets(lines)[5]
    index = packet[-1][0] + 1
    while not lines[index].startswith("W "):
        index += 1
    del lines[index]
    assert "gap" in judge(lines)


def test_gap_not_exact():
    lines = load("gap")
    packet = packets(lines)[5]
    # one more idle word in the free cycle after the first gap word
    index = packet[-1][0] + 1
    while not lines[index].startswith("W "):
        index += 1
    cycle = int(lines[index].split()[1])
    lines.insert(index + 1, f"W {cycle + 1} 0 3 00000000\n")
    assert "gap" in judge(lines)


def test_latency():
    lines = load("sizes")
    offers = [i for i, line in enumerate(lines) if line.startswith("O ")]
    index = offers[10]
    fields = lines[index].split()
    start = int(fields[1])
    # announce the offer 3 cycles earlier than it came, on a transmitter idle since long before
    fields[1] = str(start - 3)
    lines[index] = " ".join(fields) + "\n"
    assert "latency" in judge(lines)


def test_acks():
    lines = load("sizes")
    index = [i for i, line in enumerate(lines) if line.startswith("A ")][3]
    fields = lines[index].split()
    fields[2] = str(int(fields[2]) + 7)
    lines[index] = " ".join(fields) + "\n"
    assert "acks" in judge(lines)


def move_offer(lines, class_bit, seq, delta):
    for index, line in enumerate(lines):
        fields = line.split()
        if fields[0] == "O" and fields[2] == str(class_bit) and fields[3] == str(seq):
            fields[1] = str(int(fields[1]) + delta)
            lines[index] = " ".join(fields) + "\n"
            return
    raise AssertionError("offer not found")


def test_missed_legal_point():
    lines = load("preempt")
    # the express frame paired with a 1,522-byte bulk frame, cut near byte 112, claims to
    # have come 30 cycles earlier, before several legal points
    move_offer(lines, 1, 294, -30)
    assert "preemption" in judge(lines)


def test_cut_without_cause():
    lines = load("preempt")
    move_offer(lines, 1, 294, 400)
    assert "preemption" in judge(lines)


def test_continuation_short():
    lines = load("continuation")
    # bulk words of the first frame arrive 100 cycles later than they did
    for index, line in enumerate(lines):
        fields = line.split()
        if fields[0] == "D" and fields[2] == "0" and 170 < int(fields[1]) < 400:
            fields[1] = str(int(fields[1]) + 100)
            lines[index] = " ".join(fields) + "\n"
    assert "continuation" in judge(lines)


def test_cut_missing():
    lines = load("cut")
    offers = [i for i, line in enumerate(lines) if line.startswith("O ")]
    del lines[offers[0]]
    assert "cut" in judge(lines)


def test_cut_expected():
    lines = load("control")
    packet = first_of(lines, lambda d, p: len(d) == 20 and d[8] & 7 == 1)
    cycle = packet[1][1]
    lines.insert(packet[1][0], f"O {cycle} 1 999\n")
    assert "cut" in judge(lines)


def test_pause_received():
    lines = load("sizes")
    packet = first_of(lines, is_express)
    lines.insert(packet[0][0], f"PR {packet[0][1] - 5} 10\n")
    assert "pause" in judge(lines)


def test_pause_body():
    lines = load("pause_tx")
    index = next(i for i, line in enumerate(lines) if line.startswith("P "))
    lines[index] = lines[index].replace("port=5", "port=4")
    assert "pause" in judge(lines)


def test_counters():
    lines = load("stomp")
    index = next(i for i, line in enumerate(lines) if " tx_stomped " in line)
    del lines[index]
    assert "counters" in judge(lines)


def test_nak_tag():
    lines = load("control")
    index = next(i for i, line in enumerate(lines) if line.startswith("NR "))
    lines[index] = lines[index].replace(" 291 ", " 292 ")
    assert "tag" in judge(lines)


def test_nak_sent_pulse():
    lines = load("control")
    index = next(i for i, line in enumerate(lines) if line.startswith("NS "))
    del lines[index]
    assert "control" in judge(lines)


def test_waiting_and_underrun():
    lines = load("sizes")
    lines.insert(10, "Q 20\n")
    lines.insert(10, "U 21\n")
    failures = judge(lines)
    assert {"waiting", "underrun"} <= failures


def test_stomp_expected():
    lines = load("sizes")
    index = next(i for i, line in enumerate(lines) if line.startswith("D ") and line.split()[3] == "1")
    lines[index] = lines[index].rstrip()[:-1] + "1\n"
    assert "stomp" in judge(lines)


def test_unfinished_log():
    lines = load("sizes")
    cut = len(lines) // 2
    assert "testbench" in judge(lines[:cut])


def test_unknown_record():
    lines = load("sizes")
    lines.insert(5, "Z 1 2 3\n")
    with pytest.raises(SystemExit):
        judge(lines)
