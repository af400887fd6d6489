# Transmit path of a port

The transmit merge and the transmit MAC are one module, `tx_path` (rtl/mac/tx_path.v), because every merge decision depends on byte counts that only the MAC keeps. A single sequencer loads one word into the serializer register whenever the byte credit allows it. The word is a preamble word, an SMD word, a tag word, a data word, a check word (FCS, mCRC or stomp code) or an idle word. Express frames are read straight from `tx_express`. Bulk frames pass through a 16-word buffer (LUT RAM) so that a continuation can wait for its 60 bytes. The CRCs come from rtl/mac/crc32_step.v (`crc32_step` and `crc8_tag`).

## Pacing

The serializer sends two bytes per core cycle and has no idea of frames, so the MAC keeps a byte credit that gains two bytes per cycle and loses the bytes of every word it loads. Idle words are loaded only when the credit is due (zero or more) and are sized from one to four bytes to bring it back to zero. Words of data frames and PAUSE may run up to `LEAD_BYTES` (8) ahead of the credit. This gives the serializer FIFO a little slack for the one-cycle hold in front of a check word. ACK, NAK and INIT words and the gap are loaded only when due, so a cut takes effect at the next byte and the gap ends at the right time.

A data word is needed when the credit is due. A missing word before that is not a fault. It is the normal case behind a cut-through source that sends at line rate.

## CRC

One word step folds every full word as it leaves the output register. Only the last data word of a frame can be short, and a short word is folded by a byte step, its first byte as it leaves and each further byte in the next cycle. The check word is loaded only once the word before it is wholly inside the CRC, which costs one more cycle for a 2-byte last word and two for a 3-byte one. The data words run up to `LEAD_BYTES` ahead of the wire, and that lead covers the wait. A bulk frame's CRC is saved when a fragment closes with an mCRC and taken back by its continuation, so one active CRC register serves every packet.

## Serializer words

| Kind | Meaning here |
|---|---|
| 0 | idle bytes, the gap and idle time |
| 1 | first word of an mPacket (four 0x55 bytes) |
| 3 | any other frame word |
| 2 | the check word (FCS, mCRC or stomp code) |

A cut control frame has no kind 2 word. The serializer only tells 0 from the rest, so this choice is ours.

## Latency

We count in core cycles from the cycle in which the header word is valid on `tx_express` or `tx_bulk` (cycle n) on an idle transmitter.

| Event | Cycle |
|---|---|
| preamble word on `ser_word` (header taken in cycle n) | n + 1, or n + 2 if the credit is two bytes short in cycle n |
| SMD word, tag word 0, tag word 1 | n + 2, n + 3, n + 4 |
| first data word (DA) due | n + 9 on `ser_word` (must be valid on `tx_express`, or accepted by `tx_bulk`, by n + 8) |
| later data words due | every two cycles |
| check word after the last data word (1, 2, 3 or 4 bytes) | 2, 3, 4 or 2 cycles later on `ser_word` |

The n + 2 case only happens in the cycle right after the last gap word, when the credit is two bytes short. In every unit test run the measured figure was n + 1 (sizes test: 45 frames, preempt test: 201 frames). The 8-cycle allowance before the DA word is the 16 bytes of preamble, SMD and tag.

## Rules as built

* Start order on an idle transmitter: NAK, INIT, PAUSE, express data, bulk continuation, new bulk frame, standalone ACK. The spec does not order NAK against INIT, and we put NAK first.
* NAK, INIT and express data close an open bulk fragment with an mCRC at the next legal point. That is a word boundary with at least 60 bytes in the fragment (tag included in the first) and at least 64 bytes of the frame left, FCS included. PAUSE never cuts a fragment. It goes at the next mPacket boundary, which may lie between two fragments of an open bulk frame.
* A continuation starts when the buffer holds 15 words or the rest of the frame. Its SMD-C carries the frame count of its frame, and the frag count runs 0, 1, 2, 3, 0 from the first continuation on.
* Bulk data count as dry at a legal point when the buffer is empty in the slot, and we then close the fragment with an mCRC. We also close at a legal point once the input of the fragment has been idle for 8 cycles and the last word was taken at a legal point with at most one word left in the buffer. That is an output that has caught up with its input after an upstream cut used up its backlog. It sends each word about as it arrives, and it would not have the last word in time when the receive MAC holds it back for its FCS verdict (`tb_nak_cut_backlog`). Elsewhere the data of a frame run dry when the credit is due and no word is there. In either class we then close the frame at once with the stomp code, raise `waiting_for_last` for that cycle, and read and drop the rest of the frame. `stall_stomps` and `tx_stomped` are counted. Requeueing under a new number is left to the replay engine.
* A standalone ACK, NAK or INIT is cut when a data frame becomes startable that was not startable when the control frame began. The gap is loaded in place of the next control byte, and that data frame goes next, ahead of any NAK, INIT or PAUSE. The cut NAK or INIT stays requested, and `nak_sent` or `init_sent` pulses only when a whole frame has been handed over. PAUSE is never cut.
* Acks are owed while `ack_express` or `ack_bulk` differ from the last values written into a tag. For a control frame those values count as sent only when the frame went out whole.
* Tag bit 30 (`resume`) is `!xoff` in every tag except the PAUSE tag, where it is zero. When `xoff` falls after a PAUSE started in its high period, a resume is owed. It is paid by a data tag as it leaves or by a control frame that went out whole with the bit set, and until then it asks for a standalone ACK like owed acks do. A rise of `xoff` clears it.
* The PAUSE frame is 80 bytes: preamble, SMD-E, a tag of type 4 with length 64, then DA 01-80-C2-00-00-01, SA from `mac_address` with `PORT` added to byte 5, 0x8808, opcode 0x0001, quanta (high byte first), 42 zero bytes and the FCS. Like every FCS on our links, it covers the tag too. A rising `xoff` asks for quanta `PAUSE_QUANTA` (256), which is repeated every `PAUSE_REPEAT_CYCLES` (4000) while `xoff` stays high. A falling `xoff` drops a PAUSE that has not started, and no PAUSE with quanta 0 is ever sent.
* A received PAUSE (`pause_valid`) blocks the start of new data frames of both classes for quanta x `PAUSE_QUANTUM_CYCLES` (32) cycles, counted from the cycle after `pause_valid`. A new PAUSE replaces the time left, and quanta 0 releases at once. `mac_rx` also raises `pause_valid` with quanta 0 for every tag with `resume` that it takes, so a resume releases the same way. `pause_received` counts only pulses with nonzero quanta. Continuations of an open bulk frame are still sent.
* In reset, `tx_express_ready`, `tx_bulk_ready` and `ser_valid` are low. A frame that was offered in the last reset cycle is taken in the first cycle after it.

## Decided against the written rules

* The specification's second stomp case, a bulk frame stalled for a maximum frame time while another bulk frame waits for the output, is not built. The port has no signal that says another bulk frame is waiting, and in the bridge image none can wait.
* The mCRC is the FCS as a little-endian word XOR 0x0000FFFF, so the first two check bytes on the wire are inverted. This matches the reference model (`llr.crc.mcrc_bytes`). Whether it matches the bit order of Clause 99 has not been checked against the standard.
* The serializer interface does not say how deep its FIFO is. `LEAD_BYTES` = 8 assumes it can take two 4-byte words beyond its idle level. The testbench model has eight words and starts sending at six bytes.

## Parameters

| Parameter | Default | Unit tests |
|---|---|---|
| `PORT` | 0 | 5 |
| `PAUSE_QUANTA` | 256 | 256 |
| `PAUSE_REPEAT_CYCLES` | 4000 (64 us) | 600 |
| `PAUSE_QUANTUM_CYCLES` | 32 (512 ns) | 32 |
| `LEAD_BYTES` | 8 | 8 |
