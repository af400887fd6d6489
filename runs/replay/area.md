# Replay engine area

One replay engine serves one port. Its two `replay_class` instances (express
and bulk) each own a ring region of four DP16KD, an output FIFO in LUT RAM
and the control of new frames, acks, NAKs and replays. `replay_engine`
itself holds the tag decode, the sequence-to-address table, the receive
side and resync. The requirements estimate 1,200 LUTs a port for all of it.

## How it was measured

`make replay-area` synthesizes `rtl/replay` with Yosys 0.69,
`synth_ecp5 -nowidelut -noflatten -top replay_engine` (as the full flow,
but with the hierarchy kept), and runs `tb/unit/replay/cell_attribution.py`
on the netlist. A logic cell here is a LUT4, a CCU2C counts as two, as in
nextpnr, and a TRELLIS_DPR16X4 also as two (nextpnr places it in four RAM
LUTs, so the placed counts are a little higher). To split a class by
function, the script charges every LUT and carry cell to the registers and
RAM inputs that its output reaches first, evenly when it reaches several,
and maps the register names to functions. Logic shared between functions
(for example the ack window, which feeds the timer and the release) is
therefore split, and the function figures are approximate.

"Before" is the RTL of `rtl/replay` at commit `a373b16`, "after" the RTL
that this record comes with. The out-of-context figures come from
`make replay-ooc` (static placer, seed 1), which wraps the engine in
`tb/unit/replay/ooc_wrapper.v`.

## Results

| Module | Before | After |
|---|---|---|
| `replay_class`, express | 834 | 742 |
| `replay_class`, bulk | 834 | 731 |
| `secded72_dec`, each of two | 171 | 165 |
| `secded72_enc`, each of two | 81 | 38 |
| `replay_engine` itself | 508 | 508 |
| Engine, flattened (`synth_ecp5 -nowidelut`) | 2,663 | 2,344 |
| Engine out of context, nextpnr TRELLIS_COMB | 3,025 | 2,686 |
| Engine out of context, nextpnr TRELLIS_FF | 1,925 | 1,591 |
| DP16KD | 9 | 9 |
| TRELLIS_DPR16X4 | 23 | 23 |

The flattened netlist went from 1,903 LUT4 and 357 CCU2C to 1,678 LUT4 and
310 CCU2C. An engine now takes about 2,690 logic cells placed, against
3,025 before and the 1,800 we aimed at. The target is not met, and the
reasons are below.

`make synth-bridge` was run on two copies of one working tree that differ
only in the replay files. The rest of that tree held unfinished changes of
other units, so its totals differ from the bridge figures recorded so far, but the
difference between the two runs is the replay engine's.

| Bridge image, Yosys | Before | After |
|---|---|---|
| LUT4 | 44,570 | 42,857 |
| CCU2C | 5,380 | 5,004 |
| TRELLIS_FF | 28,204 | 25,532 |
| DP16KD | 120 | 120 |
| TRELLIS_DPR16X4 | 388 | 388 |

That is 2,465 logic cells fewer for eight engines (LUT4 plus two per
CCU2C), or 308 a port.

| Function in one class (bulk) | Before | After |
|---|---|---|
| replay read and frame boundary (R0 to R5, `r_*`, `mode`) | 215 | 197 |
| ring address and admission (`wp`, `ap`, `free_words`, fit, release) | 211 | 175 |
| acks, NAKs and replay timer (C3, C4, windows, `base`, timer) | 190 | 168 |
| output FIFO and its input selection | 177 | 140 |
| table write, counters, SECDED check sums, rest | 41 | 50 |
| total | 834 | 731 |

## What was changed

Each change keeps every function of the engine and passes the unit
testbench in both its views. The steps were synthesized one after the
other in the way described above, and the last column is the sum over the
modules of one engine (each class and each SECDED module counted once per
instance).

| Step | Cells |
|---|---|
| RTL of `a373b16` | 2,680 |
| ring read through the DP16KD output register with a one-stage decoder; pack register removed, the staging register takes each half in place; `free_words` from the single subtraction `ap - reserve_end`; reservation from one adder with the odd word as carry; replay word count from L[10:3] without an adder; replay timer sized from `REPLAY_TIMEOUT` | 2,556 |
| header taken in its first cycle when 256 words are free (latency, not area) | 2,569 |
| one subtractor for both header sources; FIFO input sources gated and ORed, since at most one is active | 2,543 |
| SECDED code with shared half columns: a 32-bit parity tree on the fabric word instead of a 64-bit encoder, and one 32-bit corrector for both halves, so the FIFO has one replay data source | 2,384 |
| fit compare narrowed to 9 bits, since it is only used below 256 free words | 2,387 |

The ring now has its DP16KD output register in use, which removes 128
flip-flops of the decoder and is described in the out-of-context record.

The new code keeps SECDED (72,64). Every column has odd weight and all 72
are different, so a single error gives its own column as syndrome and a
double error a nonzero syndrome of even weight. The 32 low-half columns
are weight-3 bytes, and each high-half column is its low-half column with
bits 1:0 inverted. The check bits of a word are therefore the sum of one
32-bit parity tree over each half, taken as the halves arrive, and the
high half is corrected one cycle after the low half by the same 32
comparators against the syndrome with bits 1:0 inverted. A script checked
the columns for distinctness and odd weight and checked for every single
error that exactly the right bit is flipped in each half.

## What stays large and why

* The control of a class is mostly carry chains on 12-bit sequence
  numbers. C3 and C4 each translate a wire number (add `base`) and test
  it against the window (`tx_acked`, `tx_next`], and R0 tests its start
  number the same way. Every window test is two subtractions and a
  compare (one subtraction, `tx_next - tx_acked`, is shared), and each is
  needed in its own cycle. With the two increments of `tx_next` and the
  replay number, that is twelve 12-bit carry chains, about 70 of the 119
  CCU2C of a class.
* The output FIFO (8 x 37 bits in 10 TRELLIS_DPR16X4) and its input
  selection take 140 cells a class. Moving it into a block RAM would add
  a read cycle to every fresh frame, which the latency cannot spare, and
  would save only the 40 RAM LUTs of the FIFO itself.
* Both classes can replay at once, and each reads its own region through
  its own decoder. One ring of eight DP16KD with one read port for both
  classes, read by each class on alternate cycles, would need only one
  decoder and save about 150 cells a port. The classes meet only in
  `replay_engine`, so this needs a restructuring of that file.
* `replay_engine` itself was not changed. Its NAK and INIT timers are 16
  bits wide for timeouts that need 11 and 10 bits (sizing them saves 36
  cells), and its receive side with those timers takes about 200 cells.

The shared ring and decoder, the timers and a sharing of the C3 and C4
arithmetic between the classes (tags come at least 16 cycles apart) add
up to about 250 cells a port by our estimate. That would leave the engine
near 2,450 placed cells, still well above 1,800, so we do not expect the
estimate of the requirements to be reached with this function set.

## Not checked

* The function split is approximate, as explained above.
* The bridge image was synthesized but not placed with the new engine, so
  its effect on `core_clk` in the full image is not known.
