# Full-length rate runs

`make rates` runs two long cases of one image on the two-card testbench and
reports, per port, what each carried. Every endpoint sends 2,000 frames at
line rate (1,800 bulk and 200 express) to one partner, so that every output
takes exactly one input. Frame lengths are drawn uniformly from 64 to 1,522
bytes. The clean case has no errors. In the errored case every card output
flips bits at 1e-6, and every corrupted frame must be stomped downstream
and replayed. `RATES_IMAGE` selects the image (`bridge` by default).

The bridge runs below were made with
`make rates BUILD=build/h16 RATES_IMAGE=bridge RATES_JOBS=2` on a copy of
the tree at commit `beab6a9` (RTL and bench of that commit) with the rate
files added, and the switch runs on commit `85cb722` in the same way.
Nothing in the RTL or the bench was changed for them.

| Image | Clean | Errored |
|---|---|---|
| bridge (`beab6a9`) | passes, every port at 100.00% of the line, worst latency 526.0 ns | fails: `latency_600` behind a zero-quanta PAUSE (run 1), `tx_underrun` after an upstream NAK cut (run 2) |
| switch card A with bridge card B (`85cb722`) | passes, every port at 100.00% of the line, worst latency not excused 494.0 ns | fails: six `latency_600` behind zero-quanta PAUSE frames, one `tx_underrun` after an upstream NAK cut |
| bridge (`437e93d`, the latest, see the last section) | passes, every port at 100.00% of the line, worst latency 526.0 ns | passes, every frame delivered once, worst latency not excused 446.0 ns |
| switch card A with bridge card B (`437e93d`) | passes, every port at 100.00% of the line, worst latency 526.0 ns | passes, every frame delivered once, worst latency not excused 550.0 ns |
| bridge (`e898e8f` with the transmit MAC fixes) | passes, every port at 100.00% of the line, worst latency 526.0 ns | passes, every frame delivered once, worst latency not excused 446.0 ns |
| switch card A with bridge card B (`e898e8f` with the fixes) | passes, every port at 100.00% of the line, worst latency not excused 478.0 ns | passes, every frame delivered once, worst latency not excused 550.0 ns |

## Stimulus

`tools/gen_rate_stim.py` writes the four stimuli `tests/cases/rate_*.stim`
(bridge and switch, clean and errored) and `--check` fails when a committed
file differs from what it would write. `make rates` runs that check first.

| Item | Value |
|---|---|
| Frames per endpoint | 1,800 bulk and 200 express, lengths from `random.Random(seed).randint(64, 1522)` |
| Bulk flow | back to back (`gap=0`) |
| Express flow | `gap` of 6,374 to 6,630 idle bytes, so that express frames are spread over the first 95% of the bulk flow |
| Bridge pairs | A.*n* to B.(*n*+4) and back, for *n* = 0 to 3 |
| Switch pairs | card A switches and card B bridges (`image A=switch B=bridge`), A.0 to B.5, A.1 to B.6, A.2 to B.7, A.3 to B.4, B.4 to A.1, B.5 to A.2, B.6 to A.3, B.7 to A.0 |
| Duration | 13,779 us clean, 14,909 us errored |
| Flips, errored case | 12 or 13 on each of the 16 card outputs, 202 in all |

Two switch cards may share only one enabled link, which would leave three
ports of each card idle. The switch stimuli therefore pair a switch card A
with a bridge card B, so that all eight ports of card A carry line rate.
Each endpoint sends one port round from its bridge partner, so every output
of card A takes exactly one input and the crossbar never simply joins port
*n* to port *n* + 4.

At line rate a frame of *L* bytes takes *L* + 28 byte times, so a port's
2,000 frames take about 2,000 x 821 byte times, or 13.1 ms. The express
flow waits out its gap after each express frame, while the bulk flow fills
the line in between. The duration adds 3% and 100 us to the longest port
(10% and 300 us in the errored case, for the replays).

The wire model has no bit-error-rate option, so the errored case places
flip statements. On each card output and class we take the bits
after the SMD of every frame that crosses it, (*L* + 8) x 8, multiply by
1e-6 and round. A 1,800-frame bulk flow gives about 11.5 million bits and 12
flips, and an express flow 1 flip. Only the frame number, byte and bit are
drawn. The byte is drawn from the first 72 bytes after the SMD, because the
*n*th frame on a wire is only known once the run has replayed its earlier
errors, and every data frame carries at least 72 bytes there.

## How the figures are taken

`tools/rate_report.py` reads the trace, the checker output and the
simulation log.

| Figure | Taken from |
|---|---|
| Offered load | the `send` lines of a source endpoint, sum of *L* + 28 over every frame but the last, divided by the time from its first to its last frame start |
| Throughput | the `deliver` lines of a destination endpoint, sum of *L* + 28 over every frame but the first, divided by the time from its first to its last delivery |
| Loss | the verdict of `tools/llr_check.py` (every frame delivered once, in order, with its bytes), and the bench's own assertions |
| Replays | the `wire` lines of each card output: a frame start under a sequence number that the port had already sent counts as sent again, and the first of a run of them as one replay |
| Latency | the `latency` lines, per card input and output: min, median, 99th percentile (nearest rank) and max |
| Deepest ingress queue | `queue depth` lines in the log, which the bench does not print yet |

Both rates are given as a share of the line (8 ns a byte), so 100% means
back to back with the 12-byte gap and nothing else. In the clean case
`make rates` fails a port whose offered load or throughput is below 99%. A
run that fails the checker or an assertion, crashes or passes its
wall-clock limit (`RATES_LIMIT`, 7,200 s) is reported as failed and its
figures are not a result.

## Bridge, clean

The clean case passed on the second run. Every endpoint offered and received
line rate, the checker found no violation, and no PAUSE was sent.

| Endpoint | Frames sent | Offered | Frames delivered | Throughput |
|---|---|---|---|---|
| A.0 to A.3, B.4 to B.7 (each) | 2,000 | 100.00% | 2,000 | 100.00% |

The first run used express gaps of 6,774 to 7,045 bytes, spread over the
whole bulk flow. The bulk flow then ended 70 to 140 us before the express
flow, and the last express frames went out alone, each after its gap. That
idle tail lowered the measured load of every port, for example at A.3:

    12915128000 send A.3 ... class=bulk (last bulk frame)
    13058880000 send A.3 ... class=express (last express frame)

The generator now spreads the express frames over the first 95% of the
bulk flow (`EXPRESS_SPAN`), and the bulk flow fills the line to the end.

| Run | Express gap (bytes) | Offered | Throughput | Result |
|---|---|---|---|---|
| 1 | 6,774 to 7,045 | 99.07 to 99.51% | 99.07 to 99.51% | passes, 99% bound met by 0.07% |
| 2 | 6,374 to 6,630 | 100.00% | 100.00% | passes |

Latency of the 32,000 cut-through frames of run 2 (every frame on both
cards):

| Card input to output | Frames | Min (ns) | Median (ns) | 99th percentile (ns) | Max (ns) |
|---|---|---|---|---|---|
| A.0 to A.4, A.1 to A.5, A.2 to A.6, A.3 to A.7 | 2,000 each | 396.4 | 404.4 | 404.4 | 404.4 |
| B.4 to B.0, B.5 to B.1, B.6 to B.2, B.7 to B.3 | 2,000 each | 396.4 | 404.4 | 404.4 | 404.4 |
| A.5 to A.1, A.7 to A.3, B.0 to B.4 | 2,000 each | 398.0 | 414.0 | 414.0 | 414.0 |
| A.4 to A.0, A.6 to A.2, B.1 to B.5, B.2 to B.6, B.3 to B.7 | 2,000 each | 398.0 | 526.0 | 526.0 | 526.0 |
| all | 32,000 | 396.4 | 404.4 | 526.0 | 526.0 |

The worst frame took 526.0 ns, 74 ns inside the 600 ns limit. The spread
between 404.4 and 526.0 ns sits with the path and is explained under Switch
below.

## Bridge, errored

Both errored runs failed, each on a bench assertion, so their figures are no
result. In both, every one of the 16,000 frames was delivered once and in
order, and the checker's stomp and replay rules passed. The two runs differ
only in the express gaps above, which move every frame in time.

Run 1 failed `latency_600` once:

    12898836400 wire A.0 ctrl type=pause ... end=fcs
    12921716400 wire A.0 ctrl type=pause ... end=fcs
    12921720000 send A.0 dst=B.4 class=bulk index=1767 len=139
    12922076400 assert latency_600 A.4 to A.0 took 726000 ps

Endpoint A.0 sent nothing between the two PAUSE frames and started again
4 ns after the second one ended, so the second one carried zero quanta.
The specification's PAUSE section sends that frame once both queues have
fallen below the resume level. No queue is then above its threshold, and
the Latency section allows only a short control frame in progress. A PAUSE
frame takes 92 byte times (736 ns) with its gap, and the frame from A.4 that arrived
just after it started waited 726 ns. Either the Latency section must excuse
a PAUSE frame in progress, or the port must not start a zero-quanta PAUSE
while a frame waits for its decision. This is left open.

Run 2 failed `tx_underrun` twice, at B.4 and at B.6. In both, the card
output upstream (A.4 and A.6) had cut a bulk frame for a NAK of its own,
and card B, which was sending the same frame through as one mPacket, ran
dry in the gap instead of closing a fragment:

    785132400 wire A.4 data class=bulk seq=105 len=1343 ... frag=first end=mcrc bytes=800
    785388400 wire A.4 ctrl type=nak class=express seq=12 ... end=fcs
    789956400 wire A.4 data class=bulk seq=105 len=1343 ... frag=last end=fcs bytes=547
    790294400 assert tx_underrun tb_top.card_b.g_port[4].u_io.u_rgmii_tx.tb_watch ran empty inside an mPacket
    790300400 wire B.4 data class=bulk seq=106 len=1343 ... frag=whole end=bad bytes=1343

The same run holds 79 other NAKs sent inside an open bulk frame on the links
between the cards, and none of them ended this way, so the fault depends on
timing. No case of `make test-tb` raises it.

| Run | Express gap (bytes) | Flips | Replays | Frames sent again | PAUSE frames | Failed on |
|---|---|---|---|---|---|---|
| 1 | 6,774 to 7,045 | 202 | 199 | 413 | 412 | `latency_600`, 1 frame |
| 2 | 6,374 to 6,630 | 202 | 201 | 412 | 410 | `tx_underrun` at B.4 and B.6 |

The replays push every output above line rate by the frames sent again, so
the queues cross their thresholds and PAUSE slows every endpoint to about
97.5% of the line. That is expected at 1e-6 and is not judged.

In run 2 one `latency` line reads 6.0 ns (B.1 to B.5 at 301.204 us), for a
frame that B.5 had first sent stomped. The bench matches the first RX nibble
and the first TX nibble by source, class and index, and with a replayed
copy it can pair nibbles of two different copies. The line is wrong, not
the card.

## Switch

The switch runs were made with
`make rates BUILD=build/h16 RATES_IMAGE=switch RATES_JOBS=2` on a copy of
the tree at commit `85cb722`, the first commit whose bench runs a switch
card, with the rate files added. Card A carries the switch image and card B
the bridge image of that RTL. The clean case passed and the errored case
failed.

| Endpoint | Frames sent | Offered | Frames delivered | Throughput |
|---|---|---|---|---|
| A.0 to A.3, B.4 to B.7 (each) | 2,000 | 100.00% | 2,000 | 100.00% |

The bench also reports every output of the switch card busy 100.0% or
100.1% of the time from its first to its last data mPacket, and at most four
lookups in one cycle at the address table. No PAUSE was sent.

| Card input to output | Frames | Min (ns) | Median (ns) | 99th percentile (ns) | Max (ns) |
|---|---|---|---|---|---|
| A.0 to A.5, A.2 to A.7 | 2,000 each | 476.4 | 484.4 | 484.4 | 484.4 |
| A.1 to A.6, A.3 to A.4 | 2,000 each | 492.4 | 500.4 | 500.4 | 500.4 |
| A.6 to A.3 | 2,000 | 478.0 | 494.0 | 494.0 | 494.0 |
| A.7 to A.0 | 2,000 | 494.0 | 510.0 | 510.0 | 510.0 |
| A.4 to A.1 | 2,000 | 478.0 | 606.0 | 606.0 | 606.0 |
| A.5 to A.2 | 2,000 | 494.0 | 622.0 | 622.0 | 622.0 |
| bridge card B, 8 paths | 2,000 each | 396.4 | 404.4 to 526.0 | 404.4 to 526.0 | 526.0 |
| all | 32,000 | 396.4 | 494.0 | 622.0 | 622.0 |

Two paths of the switch card take 606.0 and 622.0 ns for almost every
frame. The bench excuses them, because the previous frame of the same flow
is still on the output when the next one arrives, which the Latency section
allows. Its worst latency without an exemption is 494.0 ns. The same pattern
shows on both images: each path runs its first two or three frames at its
idle latency (478.0 ns on A.4 to A.1) and every later frame 8, 16 or 128 ns
higher (606.0 ns). An output fed at exactly line rate has no idle time in which to
work off a delay, so one early delay stays in every later frame. Which event
causes it was not traced. Note that the clean runs therefore measure the
latency of a loaded output, not of an idle one.

The errored case failed nine assertions on the same two faults as the
bridge. Six `latency_600` assertions (612.4 to 822.0 ns) each follow a PAUSE
frame that the output ended 360 ns before, for example:

    2343652400 wire A.3 ctrl type=pause class=bulk seq=0 ... end=fcs
    2343656000 send A.3 dst=B.4 class=express index=37 len=191
    2344012400 assert latency_600 A.6 to A.3 took 814000 ps

One `tx_underrun` at B.6 of the bridge card follows a NAK that the switch
output A.6 sent inside an open bulk frame, so the fault is still present
in the RTL of `85cb722`:

    4931796400 wire A.6 ctrl type=nak class=bulk seq=606 ... end=fcs
    4934828400 wire A.6 data class=bulk seq=621 len=1091 ... frag=last end=fcs bytes=355
    4935166400 assert tx_underrun tb_top.card_b.g_port[6].u_io.u_rgmii_tx.tb_watch ran empty inside an mPacket

As on the bridge, all 16,000 frames were delivered once and in order, and
the checker's stomp and replay rules passed (202 flips, 202 replays, 429
frames sent again).

| Step | Switch |
|---|---|
| Verilator build of the cards | 184 s |
| Clean case, simulation | 1,157 s |
| Errored case, simulation | 1,256 s |

## After the transmit MAC fixes

Both failures of the errored runs came from the transmit MAC, and both are
fixed in rtl/mac. The runs in this section were made with
`make rates RATES_IMAGE=bridge|switch BUILD=build/s4h2 RATES_JOBS=2` on a
private copy of the tree at commit `e898e8f` with the two fixes (run A of
the bridge used commit `e937ade` and an earlier version of the first fix).

### Underrun after an upstream NAK cut

Card B forwarded A.4's frame as one mPacket with a backlog of about 420 ns,
because B.4 was still busy when the frame arrived. A.4 cut the frame for its
NAK, which costs its link 56 byte times (mCRC, gap, NAK, gap and the
continuation's header). B.4 never ran dry in that gap, so it did not close
its fragment, but the gap used up its backlog, and from then on it sent each
word in the slot in which the word arrived. The receive MAC holds the last
word of a frame for its FCS verdict, and a 3-byte last word takes two more
cycles to fold into the CRC. B.4's FCS was then due before it was ready,
and the serializer ran empty (bridge, commit `e937ade`, the same lines as run 2 above):

    785132400 wire A.4 data class=bulk seq=105 len=1343 ... frag=first end=mcrc bytes=800
    785388400 wire A.4 ctrl type=nak class=express seq=12 ... end=fcs
    789956400 wire A.4 data class=bulk seq=105 len=1343 ... frag=last end=fcs bytes=547
    790294400 assert tx_underrun tb_top.card_b.g_port[4].u_io.u_rgmii_tx.tb_watch ran empty inside an mPacket

The merge now closes a bulk fragment at a legal point once its input has
paused for 8 cycles in that fragment and it has taken a word at a legal point
with at most one more word in its buffer. It then buffers 60 bytes again
under the continuation rule. The short case `tb_nak_cut_backlog` is the A.0
to B.4 pair of the errored stimulus up to that frame (840 us). It failed on
the committed RTL with the lines above and passes with the fix, where B.4
cuts the frame where A.4 did:

    785956400 wire B.4 data class=bulk seq=106 len=1343 ... frag=first end=mcrc bytes=800
    790780400 wire B.4 data class=bulk seq=106 len=1343 ... frag=last end=fcs bytes=547

The first version of the fix closed only where the buffer had been empty in
the slot or the cycle before. Run A below shows that it missed the same fault
with one word left in hand: A.6 cut B.6's frame after 92 bytes, B.6's
backlog covered the gap but for one word, and B.6 underran at the end of the
frame (and A.2 did the same at 3,122 us). A run of the A.2 to B.6 pair alone
up to 2,568 us showed B.6 cutting at 92 bytes with the final rule. That run
takes about four minutes, too long for `make test-tb`, so it is not a case.

### Latency behind a PAUSE with zero quanta

A port ended a pause with a PAUSE of zero quanta once both its ingress queues
had drained. That frame takes 92 byte times with its gap and cannot be cut,
so a data frame arriving just behind it waited up to 736 ns while no queue
was above its threshold. Ports now end a pause with the `resume` bit (tag
bit 30), carried by any frame and, on an idle output, by a standalone ACK
that is cut for data like any other. No PAUSE with zero quanta is sent, and
the wire model fails any that appears (`pause_zero`).

### Results

| Run | RTL | Clean | Errored | Worst latency not excused, errored | PAUSE frames, errored |
|---|---|---|---|---|---|
| bridge run 1 (before) | `beab6a9` | passes | fails, one `latency_600` (726 ns) | 726.0 ns | 412 |
| bridge run 2 (before) | `beab6a9` | passes | fails, `tx_underrun` at B.4 and B.6 | not recorded | 410 |
| switch (before) | `85cb722` | passes | fails, six `latency_600` (612.4 to 822.0 ns), one `tx_underrun` at B.6 | 822.0 ns | not recorded |
| bridge run A | `e937ade`, first fix 1, fix 2 | passes | fails, `tx_underrun` at B.6 (2,566 us) and A.2 (3,122 us) | 510.0 ns | 201 |
| bridge run B | `e898e8f`, both fixes | passes | passes | 446.0 ns | 203 |
| switch | `e898e8f`, both fixes | passes | passes | 550.0 ns | 416 |

Run B of the bridge ended with these lines:

    rate_report: rate_bridge_ber, 79054 trace lines, 14.909 ms simulated in 1976 s wall
    flips 202, replays 199, frames sent again 427
    checker: 282153 passed, 0 failed
    rate_report: PASS rate_bridge_ber, 0 problems
    rates bridge: 2 of 2 runs passed

and the switch run with these:

    rate_report: rate_switch_ber, 97107 trace lines, 14.993 ms simulated in 1603 s wall
    flips 202, replays 201, frames sent again 434
    checker: 300277 passed, 0 failed
    rate_report: PASS rate_switch_ber, 0 problems
    rates switch: 2 of 2 runs passed

Every endpoint of both clean runs offered and received 100.00% of the line.
In the errored runs every one of the 16,000 frames was delivered once and in
order, and the endpoints sent at 96.8 to 98.0% of the line under PAUSE. The
worst latency of the clean runs is unchanged on the bridge (526.0 ns over
all 32,000 frames, 398.0 ns not excused). On the switch card it is 526.0 ns
over all frames and 478.0 ns not excused, against 494.0 ns at `85cb722`,
where the switch's own later changes also differ. The errored runs carry no
PAUSE with zero quanta, since `pause_zero` would have failed them, so each
PAUSE frame is a 256-quanta PAUSE or its repeat.

The rates took 35 min (bridge run B) and 32 min (switch) for `make rates`,
at a load average of 13 to 40.

Not checked: the number of fragments that the new rule adds. The errored
bridge run has 2,839 first fragments on the 16 card outputs (158 to 192 an
output), most of them express frames that preempt a bulk frame behind a
backlog, and no earlier run counted them. The clean runs have none. The
second mode of the underrun (one word in hand) is covered only by these rate
runs, not by a case of `make test-tb`.

## Run time

The machine has 15 cores shared with other jobs, at a load average between
25 and 90 during these runs. The two cases of an image run side by side on
one build, at about 11 to 13 us of simulated time a second each.

| Step | Bridge run 1 | Bridge run 2 |
|---|---|---|
| Verilator build of the cards | 368 s | reused |
| Clean case, simulation | 1,034 s | 1,192 s |
| Errored case, simulation | 1,156 s | 1,298 s |
| `make rates` in all | 1,699 s | 1,348 s |

The checker takes 30 s to 3 min on a trace of about 80,000 to 96,000 lines, and its
time is included in the totals.

## Checks seen to fail

Each check of the rate files was run once on an input that it must reject.
The bad traces are edited copies of a 100-frame version of the clean bridge
case (`gen_rate_stim.py --frames 100 --prefix trial`).

| Check | Bad input | What it printed |
|---|---|---|
| stimulus up to date | `rate_bridge_clean.stim` with one flow count changed, `gen_rate_stim.py --check --out DIR` | `gen_rate_stim: .../rate_bridge_clean.stim differs from its generator`, exit 1 |
| run finished | the trial trace without its `end` line | `rate_report: FAIL no_end.trace does not finish with an end line, so the run did not complete`, exit 1 |
| checker finished | the trial checker output without its summary line | `rate_report: FAIL the checker output has no summary line, so the checker did not finish`, exit 1 |
| loss | the trial trace without the delivery of A.0 to B.4 bulk index 40, checker run by the report | `checker FAIL once: frame 40 of A.0 to B.4 bulk was sent but never delivered`, exit 1 |
| line rate | the trial trace with `--min-share 1.0` | `A.0 throughput 99.98% is below 100.0% of the line`, exit 1 |
| wall-clock limit | `make rates BUILD=build/h16 RATES_LIMIT=30` on the built bridge bench | `simulation ran past its 30 s wall-clock limit`, `rate_report: FAIL rate_bridge_clean.trace line 3058 does not parse: 414`, `rates bridge: 0 of 2 runs passed`, make exit 2 |
| failed run is no result | bridge run 1 | `FAIL rate_bridge_ber: the run failed, so its figures are no result`, `rates bridge: 1 of 2 runs passed` |

## Not run and limits

* The deepest ingress
queue was not measured in these runs.

## Deepest ingress queue (`526da12`)

The bench's queue monitor (`tb/top/tb_binds.sv`) prints the most words
each ingress queue held, words reserved for an admitted frame included,
and `tools/rate_report.py` reads them. The four runs were made again on a
worktree of commit `526da12` (the RTL of `437e93d` with the monitor), in
the same way, and passed with the same figures as above: the same
throughput, replays and worst latencies (398.0, 446.0, 478.0 and 550.0 ns
not excused).

| Run | Deepest express queue | Deepest bulk queue | Where |
|---|---|---|---|
| bridge, clean | 381 words | 381 words | A.0 |
| bridge, errored | 381 words | 1,207 words | A.0 |
| switch card with bridge card, clean | 381 words | 381 words | A.0 |
| switch card with bridge card, errored | 381 words | 1,215 words | B.6 |

A queue reserves the whole length of a frame when it admits it, so a
1,522-byte frame alone shows as 381 words (1,524 bytes), and in the clean
runs no queue ever held more than one maximum frame. With bit errors the
replays push the outputs above the line, the bulk queues cross their
PAUSE threshold of 640 words, and the deepest one reaches 1,215 of its
1,536 words (4,860 bytes), leaving 321 words (1,284 bytes) of the PAUSE
headroom unused. In the errored switch run `rx_refused` stayed 0 on every
port of card A; the bench printed no counters in the bridge runs.

## After the area cuts (`53548f8`)

The area cuts changed every unit of a port, and the two classes of a
replay engine now share one SECDED decoder, so the runs were made again in
the checkout of `53548f8` with `make rates RATES_IMAGE=bridge` and
`make rates RATES_IMAGE=switch`, on a machine that also ran place and
route.

| Run | Result | Worst latency not excused | Flips, rewinds, frames sent again | Deepest bulk queue |
|---|---|---|---|---|
| bridge, clean | passes, every endpoint at 100.00% of the line | 398.0 ns (526.0 ns over all 32,000 frames) | 0, 0, 0 | 381 words |
| bridge, errored | passes, 16,000 of 16,000 frames delivered once and in order | 446.0 ns | 202, 199, 427 | 1,207 words at A.0 |
| switch card with bridge card, clean | passes, every endpoint at 100.00% of the line | 478.0 ns (526.0 ns over all 32,000 frames) | 0, 0, 0 | 381 words |
| switch card with bridge card, errored, first run | fails on the bench's new `resume_late` check, 16,000 of 16,000 frames delivered once and in order | 550.0 ns | 202, 201, 447 | 1,215 words at B.6 |
| switch card with bridge card, errored, `resume_late` at 28 us (`07be174`) | passes, 16,000 of 16,000 frames delivered once and in order | 550.0 ns | 202, 201, 447 | 1,215 words at B.6 |

The bridge's figures are those of `437e93d` and `526da12` to the word, so
the shared decoder cost nothing measurable here. The errored bridge run
ended with:

    rate_report: rate_bridge_ber, 79054 trace lines, 14.909 ms simulated in 2103 s wall
    flips 202, replays 199, frames sent again 427
    checker: 282153 passed, 0 failed
    rate_report: PASS rate_bridge_ber, 0 problems

The first errored switch run failed on `resume_late`, the check that a
port's peer is out of its pause 16 us after the port's PAUSE state turned
off:

    4190230400 assert resume_late B.3 PAUSE state off for 16016 ns and A.7 still paused for 101576 ns

B.3's state turned off while it sent a 1,272-byte express frame that had
preempted a bulk frame. The continuation of that bulk frame carries no
tag, so the first tag with the resume bit was that of the next frame,
about 18 us after the state turned off. The card did what the
specification asks, and the bound was ours, so the check now allows 28 us
(an express frame and a continuation of 1,550 byte times each, then a NAK
or INIT and the ACK). The errored switch run was repeated with that bound
alone changed, on the bench of `07be174` and the RTL of `53548f8`, and
passed with the same figures. It ended with:

    rate_report: rate_switch_ber, 93389 trace lines, 14.993 ms simulated in 2232 s wall
    flips 202, replays 201, frames sent again 447
    checker: 299464 passed, 0 failed
    rate_report: PASS rate_switch_ber, 0 problems
