"""The 8-byte link tag."""
from dataclasses import dataclass

from .crc import crc8

DATA, ACK, NAK, INIT, PAUSE = 0, 1, 2, 3, 4
BULK, EXPRESS = 0, 1
TYPE_NAMES = {DATA: "data", ACK: "ack", NAK: "nak", INIT: "init", PAUSE: "pause"}
CLASS_NAMES = {BULK: "bulk", EXPRESS: "express"}
TAG_BYTES = 8


class TagError(ValueError):
    """A tag that fails its CRC, has an unknown type or the wrong size."""


@dataclass
class Tag:
    """Tag fields. For INIT, epoch and echo take the place of seq and length."""
    type: int = DATA
    cls: int = BULK
    seq: int = 0
    length: int = 0
    noroom: bool = False
    lost: bool = False
    resync: bool = False
    resume: bool = False
    epoch: int = 0
    echo: int = 0
    ack_e: int = 0
    ack_b: int = 0

    def word(self) -> int:
        """The 64-bit tag without its CRC byte."""
        limits = (("type", 7), ("cls", 1), ("seq", 0xFFF), ("length", 0x7FF),
                  ("epoch", 0xFF), ("echo", 0xFF), ("ack_e", 0xFFF), ("ack_b", 0xFFF))
        for name, top in limits:
            value = getattr(self, name)
            if not 0 <= value <= top:
                raise ValueError(f"tag field {name}={value} out of range")
        if self.type == INIT:
            if self.seq or self.length:
                raise ValueError("an INIT tag carries epoch and echo, not seq and length")
            seq_field, length_field = self.epoch, self.echo
        else:
            if self.epoch or self.echo:
                raise ValueError("epoch and echo belong to INIT tags only")
            seq_field, length_field = self.seq, self.length
        return (self.type | self.cls << 3 | seq_field << 4 | length_field << 16
                | int(bool(self.noroom)) << 27 | int(bool(self.lost)) << 28
                | int(bool(self.resync)) << 29 | int(bool(self.resume)) << 30
                | self.ack_e << 32 | self.ack_b << 44)

    def encode(self) -> bytes:
        """Eight tag bytes in wire order, CRC filled in."""
        head = self.word().to_bytes(8, "little")[:7]
        return head + bytes([crc8(head)])

    @classmethod
    def decode(cls, data: bytes) -> "Tag":
        """Tag from eight wire bytes; raises TagError on a bad CRC or type."""
        if len(data) != TAG_BYTES:
            raise TagError(f"tag needs 8 bytes, got {len(data)}")
        if crc8(data[:7]) != data[7]:
            raise TagError("tag CRC mismatch")
        word = int.from_bytes(data, "little")
        kind = word & 7
        if kind > PAUSE:
            raise TagError(f"unknown tag type {kind}")
        tag = cls(type=kind, cls=word >> 3 & 1,
                  noroom=bool(word >> 27 & 1), lost=bool(word >> 28 & 1),
                  resync=bool(word >> 29 & 1), resume=bool(word >> 30 & 1),
                  ack_e=word >> 32 & 0xFFF, ack_b=word >> 44 & 0xFFF)
        if kind == INIT:
            tag.epoch = word >> 4 & 0xFF
            tag.echo = word >> 16 & 0xFF
        else:
            tag.seq = word >> 4 & 0xFFF
            tag.length = word >> 16 & 0x7FF
        return tag
