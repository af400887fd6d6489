# Receive MAC and ingress queues

## Receive MAC (`mac_rx`)

The MAC reads a receive FIFO word in every cycle that offers one (`rx_fifo_read` is `rx_fifo_valid` outside reset), so it never holds the FIFO back. Each word passes two register stages. The first stage decodes the SMD, checks the tag, runs the CRC-32 over the word and sends header and data words straight out on `rx_express` or `rx_bulk`. The second stage compares the CRC residue of an end word and releases the frame's held last word together with its verdict.

The FCS, mCRC and stomp code are all checked as residues. The CRC runs over every byte of the mPacket including its check bytes, and the register then holds one of three constants: `32'hDEBB20E3` for a correct FCS, zero for a stomp code, and a third value for an mCRC. An end word with fewer than four bytes is fed as four with the missing lanes zeroed, whatever the FIFO word carries there, and the constants are moved on by the same number of zero bytes. So one 4-byte CRC step serves every word and no byte realignment is needed, even when the FCS straddles two words.

Express and bulk frames share one active CRC and one set of position flags. A bulk fragment that ends with an mCRC saves them, and the matching SMD-C loads them back, so a bulk frame is reassembled across any number of express frames.

The tag gives the frame length, so the MAC knows which word holds the last payload byte. That word is held back and leaves with `last`, `bytes` and `bad` once the end word has been checked. A frame that fails before its last payload word arrives is closed with a zero word marked `last` and `bad`. A failed frame therefore never carries more words than its length allows, which the ingress queue's room accounting relies on.

### Cycle counts

A word read in cycle *n* gives these outputs.

| Output | Cycle |
|---|---|
| header word and `rx_tag_valid` (word holding tag bytes 4 to 7) | *n* + 1 |
| data word other than the last | *n* + 1 |
| last word with its verdict, `rx_end_valid` (end, abort or failing start word) | *n* + 2 |
| `rx_ctrl_valid`, `pause_valid` (end word of the control frame) | *n* + 2 |
| counter pulses | *n* + 2 |

Every closing event leaves exactly two cycles after its word, and the FIFO gives at most one word per cycle, so no two closing events meet in one cycle. The unit tests check the header and end timing of every data frame.

Against the specification's latency budget, the tag word read in cycle *n* gives the header in *n* + 1, the admit in *n* + 3 and the header at the queue output in *n* + 4. That is 64 ns, the sum of the budget lines for the tag, sequence and room check (32 ns) and the ingress queue's first word (32 ns). The split differs from the budget: the MAC and the replay engine take 48 ns and the queue 16 ns. The FCS verdict takes the 32 ns that the stomp margin allows for the check.

### Verdicts and counters

| Case | `rx_end_status` | Counter |
|---|---|---|
| good FCS | 0 | `rx_frames`, `rx_bytes` (+ length) |
| stomp code, at the tag length or at an earlier end | 1 | `rx_stomped` |
| bad FCS or bad mCRC | 2 | `rx_fcs_errors` |
| check bytes not where the tag length puts them: early end without a stomp code, split off a multiple of 4, data beyond the length | 2 | `rx_fcs_errors` |
| abort, frame or frag count out of order, SMD-S while a bulk frame is open | 2 | none |
| tag CRC, type 5 to 7, class against SMD, data length outside 64 to 1,522, control type behind SMD-S | no header | `rx_tag_errors` |
| mPacket ends inside its tag, or a data tag with nothing after it | no header | `rx_runts` |
| control frame with a bad FCS, the wrong size or fewer than 4 bytes after its tag | no `rx_ctrl_valid` | `rx_runts` |

`bad` is set on the last word for status 1 and 2. A PAUSE is accepted (`pause_valid`) when its tag has type 4 and length 64, the frame is 72 bytes after the SMD, its FCS passes, and it carries DA 01-80-C2-00-00-01, EtherType 0x8808 and opcode 0x0001. The quanta are bytes 16 and 17 of the frame, most significant first. A type 4 tag with another opcode still gives `rx_ctrl_valid`, so its acks are used. A tag with bit 30 (`resume`) set gives `pause_valid` with quanta 0 where its acks are taken: with `rx_tag_valid` for a data tag, with `rx_ctrl_valid` for an ACK, NAK or INIT. The bit of a PAUSE tag is ignored.

### Rules decided here

- The mCRC is the FCS value, taken as a little-endian 32-bit number, XORed with `32'h0000FFFF`, so the first two bytes sent are inverted. This matches the reference model. The mask is the parameter `MCRC_MASK`.
- A fragment is final when its end word brings the byte count to 8 plus the tag length. A split that leaves only the FCS for the last fragment is therefore taken for a final fragment and fails. Such a split already breaks the 64-byte rule.
- A stomp code is accepted at any end before the tag length, and the frame counts as stomped. This is how a transmitter that closes a frame early is seen downstream.
- A data tag with a length outside 64 to 1,522 is a tag error, and so is a control type behind SMD-S. The reference model's tag decoder accepts both.
- `rx_frames` and `rx_bytes` count every data frame with a good FCS, admitted or not, because the MAC never sees the admit. The interface defines them over accepted frames.
- The count field of a data word (kind 0) is not checked. Unknown SMD values start nothing and are not counted.
- The 60-byte and 64-byte fragment rules and the order of the SMD-S frame count from one bulk frame to the next are not checked on receive.
- In reset the FIFO is not read. After reset, words up to the next start word are skipped.

## Ingress queues (`ingress_queues`)

Each class has its own queue of 1,536 words of 36 bits in three DP16KD (512 x 36). A word holds 32 data bits, two bits of `bytes` and a 2-bit kind (middle, header, last good, last bad), because `first`, `last` and `bad` never occur together.

Words are written into the RAM as they arrive. A header opens a frame whose words are held back from the reader until the admit arrives two cycles later. An admit of 1 makes the header and the words written so far readable at once, and later words of the frame become readable as they are written. An admit of 0 moves the write pointer back to the header and drops the rest of the frame. The reader takes words from the RAM's own output register, so the queue adds no fabric register on the read side.

| Event | Cycle |
|---|---|
| header at the input | *t* |
| admit | *t* + 2 |
| header at the output | *t* + 3 |
| data word at the input of an admitted frame, empty queue | *c* |
| the same word at the output | *c* + 2 |

`queue_free_*` is 1,536 minus the words held (readable words and the word in the output register) minus what is left of the admitted frame being written. An admitted frame of *L* bytes takes ceil(*L* / 4) words, its header included, so a 64-byte frame takes 16 words and a 1,522-byte frame 381. The count is registered, so it lags by one cycle. The replay engine must check room with the same formula.

`xoff` is set when either queue holds more than 640 words and cleared when both hold fewer than 512. `flush` empties both queues at once, and the rest of a frame that was arriving is dropped up to the next header.

Note that the RAM also holds the first words of a frame whose admit has not come yet. Writing stops when the RAM is full, so those words can never overwrite unread data.

Simulation assertions report a missing admit, an admitted frame larger than the free count, a word lost on a full queue, and a frame that ends before its admit. The unit tests check that the first two fire.

## Open items

- The OOC figures are for each unit alone. Synthesized alone, `mac_rx` takes 874 LUT4 and 20 CCU2C (see the receive area record) and the queues about 750 LUT4, against 3,300 LUTs for units 2 and 3 of a port in the requirements' estimate, which also has to cover the transmit side.
- The bare `ingress_queues` module did not finish placement with the static placer (see the out-of-context run record). With its outputs registered, as a reader would use them, it placed in about a minute. The full design has not been placed with it yet.
- The queue outputs come straight from block RAM through a 3-way fabric multiplexer and arrive about 8.2 ns into the cycle. A reader must register them before deep logic.
- `rx_frames` and `rx_bytes` count frames that the replay engine may refuse (see above).
