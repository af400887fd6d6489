import random

import pytest

import reference


def make(model, **fields):
    values = dict(type=model.DATA, cls=model.BULK, seq=0, length=0, noroom=False, lost=False,
                  resync=False, epoch=0, echo=0, ack_e=0, ack_b=0)
    values.update(fields)
    return model.make_tag(**values)


def word(raw):
    assert len(raw) == 8
    return int.from_bytes(raw, "little")


def test_type_codes(model):
    assert (model.DATA, model.ACK, model.NAK, model.INIT, model.PAUSE) == (0, 1, 2, 3, 4)


# Field positions

@pytest.mark.parametrize("field_name, low, width, tag_type", [
    ("seq", 4, 12, "DATA"),
    ("length", 16, 11, "DATA"),
    ("ack_e", 32, 12, "ACK"),
    ("ack_b", 44, 12, "ACK"),
    ("epoch", 4, 8, "INIT"),
    ("echo", 16, 8, "INIT"),
])
def test_field_walks_its_own_bits(model, field_name, low, width, tag_type):
    for bit in range(width):
        raw = model.encode_tag(make(model, type=getattr(model, tag_type), **{field_name: 1 << bit}))
        type_bits = getattr(model, tag_type)
        assert word(raw) & ((1 << 56) - 1) == type_bits | 1 << (low + bit), f"{field_name} bit {bit}"


@pytest.mark.parametrize("field_name, bit, tag_type", [
    ("noroom", 27, "NAK"),
    ("lost", 28, "INIT"),
    ("resync", 29, "INIT"),
    ("resume", 30, "ACK"),
])
def test_flag_bits(model, field_name, bit, tag_type):
    raw = model.encode_tag(make(model, type=getattr(model, tag_type), **{field_name: True}))
    assert word(raw) & ((1 << 56) - 1) == getattr(model, tag_type) | 1 << bit


def test_class_bit(model):
    express = word(model.encode_tag(make(model, cls=model.EXPRESS)))
    bulk = word(model.encode_tag(make(model, cls=model.BULK)))
    assert express & ((1 << 56) - 1) == 1 << 3
    assert bulk & ((1 << 56) - 1) == 0


def test_init_upper_bits_stay_zero(model):
    raw = model.encode_tag(make(model, type=model.INIT, epoch=0xFF, echo=0xFF, lost=True, resync=True))
    value = word(raw)
    assert (value >> 12) & 0xF == 0
    assert (value >> 24) & 0x7 == 0
    assert (value >> 30) & 0x3 == 0


def test_decode_takes_resume(model):
    assert model.decode_tag(reference.tag_bytes(type=1, reserved=1, ack_e=4)).resume
    assert not model.decode_tag(reference.tag_bytes(type=1, ack_e=4)).resume


def test_crc_byte_covers_bytes_0_to_6(model):
    draw = random.Random(5)
    for _ in range(50):
        raw = model.encode_tag(make(model, seq=draw.randrange(4096), length=draw.randrange(64, 1523),
                                    ack_e=draw.randrange(4096), ack_b=draw.randrange(4096)))
        assert raw[7] == reference.crc8(raw[:7])


# Hand-computed tags
#
# Computed outside the model with two separate CRC-8 routines (reflected and
# bit-reversed forms), both giving 0xD0 for "123456789".

HAND_TAGS = [
    (dict(type="DATA", cls="EXPRESS", seq=5, length=64, ack_e=3, ack_b=0x123),
     "58 00 40 00 03 30 12 71"),
    (dict(type="DATA", cls="BULK", seq=4095, length=1522, ack_e=4095, ack_b=4095),
     "f0 ff f2 05 ff ff ff 58"),
    (dict(type="NAK", cls="BULK", seq=0x7FF, noroom=True, ack_e=0xABC, ack_b=0x7FF),
     "f2 7f 00 08 bc fa 7f 4a"),
    (dict(type="ACK", cls="BULK"),
     "01 00 00 00 00 00 00 73"),
    (dict(type="INIT", cls="BULK", epoch=0x5A, echo=0xA5, resync=True, ack_e=7, ack_b=9),
     "a3 05 a5 20 07 90 00 c3"),
    (dict(type="INIT", cls="BULK", epoch=0x01, echo=0xFF, lost=True, resync=True),
     "13 00 ff 30 00 00 00 0d"),
    (dict(type="PAUSE", cls="BULK", length=64, ack_e=0x10, ack_b=0x20),
     "04 00 40 00 10 00 02 ed"),
]


def resolve(model, fields):
    fields = dict(fields)
    fields["type"] = getattr(model, fields["type"])
    fields["cls"] = getattr(model, fields["cls"])
    return fields


@pytest.mark.parametrize("fields, expected", HAND_TAGS, ids=[h[1][:5] + h[1][-2:] for h in HAND_TAGS])
def test_hand_computed_tag(model, fields, expected):
    raw = model.encode_tag(make(model, **resolve(model, fields)))
    assert raw == bytes.fromhex(expected)


@pytest.mark.parametrize("fields, expected", HAND_TAGS, ids=[h[1][:5] + h[1][-2:] for h in HAND_TAGS])
def test_hand_computed_tag_decodes(model, fields, expected):
    decoded = model.decode_tag(bytes.fromhex(expected))
    wanted = make(model, **resolve(model, fields))
    assert decoded == wanted


def test_reference_builder_matches_hand_tags():
    assert reference.tag_bytes(type=0, cls=1, seq=5, length=64, ack_e=3, ack_b=0x123) == \
        bytes.fromhex("58 00 40 00 03 30 12 71")


# Rejection

def test_decode_rejects_every_single_bit_error(model):
    good = bytes.fromhex("58 00 40 00 03 30 12 71")
    for bit in range(64):
        bad = bytearray(good)
        bad[bit // 8] ^= 1 << (bit % 8)
        with pytest.raises(model.TagError):
            model.decode_tag(bytes(bad))


@pytest.mark.parametrize("type_code", [5, 6, 7])
def test_decode_rejects_unknown_types(model, type_code):
    raw = reference.tag_bytes(type=type_code, ack_e=1, ack_b=2)
    with pytest.raises(model.TagError):
        model.decode_tag(raw)


def test_decode_ignores_reserved_bits(model):
    plain = model.decode_tag(reference.tag_bytes(type=0, seq=9, length=100, ack_e=4, ack_b=5))
    marked = model.decode_tag(reference.tag_bytes(type=0, seq=9, length=100, ack_e=4, ack_b=5, reserved=2))
    assert marked == plain


# Round trips

def random_tag(model, draw):
    kind = draw.choice(["DATA", "ACK", "NAK", "INIT", "PAUSE"])
    fields = dict(type=getattr(model, kind), ack_e=draw.randrange(4096), ack_b=draw.randrange(4096))
    if kind == "DATA":
        fields.update(cls=draw.choice([model.EXPRESS, model.BULK]), seq=draw.randrange(4096),
                      length=draw.randrange(64, 1523))
    elif kind == "NAK":
        fields.update(cls=draw.choice([model.EXPRESS, model.BULK]), seq=draw.randrange(4096),
                      noroom=draw.random() < 0.5)
    elif kind == "INIT":
        fields.update(epoch=draw.randrange(256), echo=draw.randrange(256),
                      lost=draw.random() < 0.5, resync=draw.random() < 0.5)
    elif kind == "PAUSE":
        fields.update(length=64)
    return make(model, **fields)


def test_round_trip(model):
    draw = random.Random(7)
    for _ in range(500):
        tag = random_tag(model, draw)
        raw = model.encode_tag(tag)
        assert model.decode_tag(raw) == tag
        assert model.encode_tag(model.decode_tag(raw)) == raw
