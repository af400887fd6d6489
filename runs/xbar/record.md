# Crossbar timing, area and latency

The fabric is timed alone with `make xbar-ooc` (Yosys `synth_ecp5
-nowidelut`, nextpnr-ecp5 `--out-of-context --placer heap`) inside
`tb/unit/xbar/ooc_switch_fabric.v`, which puts a register on every port,
with the address table stand-in of `tb/unit/xbar/` unless noted. The target
is 83.33 MHz, a third above `core_clk`. Every run below was made on a copy
of the working tree on top of commit `21d93f8` with the files of this change
as they stood at that step, with `BUILD=build/h10/<run>`. Cycle figures come
from `make test-xbar-unit` on the same RTL.

## Starting point

The first version registered every request before the arbiters, and each
input picked the lowest free output there, so an input was never granted
twice. It reached 82.05 MHz on seed 1 and 79.76 MHz on seed 2, took 3 cycles
(48 ns) from header and result at the queue head to the header offered to
the replay engine, and 3 cycles from a table result for a frame already
waiting. The crossbar line of the latency budget allows 32 ns.

## Runs

| Run | RTL | Fmax seed 1 (MHz) | LUT4 | CCU2C | FF | Latency (cycles) |
|---|---|---|---|---|---|---|
| first version | request register, one copy per read | 82.05 | 8,038 | 544 | 4,569 | 3 |
| r1 | no request register, every picking output takes the copy from one read | 72.03 | 6,877 | 416 | 4,169 | 2 |
| r2 | owed copies kept in the result head, grant vector kept as a net | 72.42 | 6,884 | 416 | 4,169 | 2 |
| r3 | each output takes words on its own ready and marks them done | 76.20 | 7,033 | 416 | 4,297 | 2 |
| r4 | chain inputs kept as nets as well | 66.41 | 7,175 | 416 | 4,297 | 2 |
| r5 | arbiter in its own netlist (`round_robin`, `keep_hierarchy`) | 72.22 | 7,220 | 416 | 4,297 | 2 |
| r6 | result released a cycle after the last word, bypass opened from a registered empty flag | 87.17 | 7,276 | 416 | 4,313 | 2 |
| r7 | result queue without count registers, drop and filter merge without adders | 84.45 | 7,200 | 256 | 4,201 | 2 |
| r8 | no empty-on-arrival flag in the result head | 84.55 | 7,134 | 256 | 4,185 | 2 |
| r9 | round-robin pointer moved out of the arbiter netlist (dropped) | 78.10 | 7,307 | 256 | 4,185 | 2 |
| r10 | r8 with a separate flag for reading out a filtered frame (final RTL) | 83.69 | 7,201 | 256 | 4,201 | 2 |

LUT4, CCU2C and FF are the Yosys counts of the whole out-of-context design
(`fabric.stat`), wrapper registers and table stand-in included. nextpnr
packs them into 9,640 logic cells for the first version and 7,907 for r10.

| Run | Seed 2 (MHz) | Seed 3 (MHz) |
|---|---|---|
| first version | 79.76 | not run |
| r6 | 85.11 | not run |
| r7 | 84.30 | 87.41 |
| r8 | 87.70 | 82.93 |
| r9 | not run | 79.32 |
| r10 | 84.86 | 86.04 |

## Cause and fix

Removing the request register is what gains the latency cycle, and r1 did
that together with the fan-out of flood copies. Without the register, an
input no longer has to pick one output before arbitration, because every
output that picks it takes the copy. That removed the pick and the accept
step from the grant path, and the request now comes straight from
flip-flops. r1 still missed, because ABC spread the found-first logic over
four LUT levels behind the chain. In r2 the worst path was the fan-out
itself: an output's valid depended on the ready of every other output fed
by the same input (`skid_valid` of one slice to `source.CE` of another,
13.8 ns, 11.3 ns of it routing). r3 lets each output take a word on its own
ready and mark it done, so the valid into a slice never waits for another
output, and its worst path went back to the grants.

Keeping the grant and the chain inputs as nets (r2, r4) did not help,
because ABC still rebuilt one grant bit from another through the kept nets.
Putting the arbiter into a netlist of its own (r5) fixed that. The worst
path of r5 then ran from a table result through the request, the input
handshake, the pop and the RAM fetch into the bypass condition of the
result queue (13.85 ns). r6 releases the result one cycle after the last
word and opens the bypass only from a class that was already empty, and
reaches 87.17 MHz. The cost is one cycle per frame for back-to-back frames
of one input (18 cycles a minimum frame in r1 to r5, 19 from r6, as in the
first version) and, by the RTL, three cycles for a result that arrives in
the cycle right after a pop, which goes through the RAM (not measured by
the bench).

r7 and r8 only cut area. The result queue compares its pointers instead of
keeping counts, and the drop and filter merge counts owed pulses with a
small up-down counter. A frame that lost its last copies to blocked outputs
is read out at once, so a head with an empty mask can only have arrived
empty, and r8 drops the flag that told the two apart.

r8 missed on seed 3 (82.93 MHz). Its worst path ran from a table result
through the bypass, the request, the arbiter and the grant into the input's
`active` flag, with three LUT levels behind the grant. r9 tried to save the
level in front of the chain by computing the masked request outside the
arbiter netlist, but ABC then built the pointer update as a ripple of LUTs
and the run fell to 78.10 MHz, so it was dropped. r10 goes back to r8 and
reads out a filtered frame with a flag of its own, which leaves only the
OR of the grants in front of `active`. Its worst path on seed 1 (11.95 ns,
2.8 ns logic and 8.7 ns routing) is the same lone-frame path, ending at an
output's `busy` enable:

```
Info: clk-to-q 0.46 0.46 Source u_fabric.g_result[4].u_results.write_valid_TRELLIS_FF_Q.Q
Info: routing 2.22 3.72 Net u_fabric.g_result[4].u_results.write_valid_LUT4_B_Z[3] (8,23) -> (33,11)
Info: routing 1.17 8.47 Net u_fabric.u_crossbar.u_express.g_arbiter[5].u_arbiter.any_LUT4_Z_D (37,7) -> (47,8)
Info: setup 0.00 11.95 Source u_fabric.u_crossbar.u_express.busy_TRELLIS_FF_Q_3.CE
Info: Max frequency for clock 'clk': 83.69 MHz (PASS at 62.50 MHz)
```

The longest single hop (2.2 ns) is from the result queue, placed next to
the table stand-in on the left edge, to the arbiters in the middle.

## Area

The hierarchical counts (`synth_ecp5 -nowidelut -noflatten` on the same
sources) show where the LUTs go. The data multiplexers are the difference
between the plane and the plane with its output word tied off, about 1,600
LUT4 per plane (296 bits at a little over five LUT4 each).

| Block | First version | r10 |
|---|---|---|
| data multiplexers, two planes | 3,468 | 3,224 |
| plane control and arbiters, two planes | 2,954 + 256 CCU2C | 2,110 + 128 CCU2C |
| output slices, 16 streams | 704 | 704 |
| result queues, 8 | 936 + 192 CCU2C | 1,144 + 128 CCU2C |
| drop and filter merge | 67 + 96 CCU2C | 176 |
| total | 8,063 + 544 CCU2C | 7,358 + 256 CCU2C |

The waste in the first version was the request register and the accept
logic around it (the choice and want registers, 128 flip-flops a plane),
the pending copies held twice (in the plane and in the result
head), the 37-bit close multiplexer behind every output (now four bits),
and two adders per merge counter. The result queues grew, because the
head now holds the owed copies and the bypass flag is registered. The
multiplexers and slices alone are 3,928 LUT4, so the requirements' estimate
of 4,000 LUTs cannot be met without giving up a plane or the output
registers. Neither was done.

## Binary data select

The 32 data bits of each output now select through `select8` (four LUT4,
two PFUMX and an L6MUX21 a bit) with a registered binary index, and only
the five control bits keep the AND-OR trees. The four nets a bit between
the two LUT levels of an AND-OR tree are gone, which matters more than the
cells, because the switch's router runs put a large share of their overuse
on the crossbar's data nets. `make xbar-ooc`, seed 1, same wrapper and
stand-in:

| RTL | Fmax seed 1 (MHz) | Logic cells | LUT4 | PFUMX / L6MUX21 | FF |
|---|---|---|---|---|---|
| after the area cuts (AND-OR data) | 83.43 | | | | |
| binary data select | 88.54 | 7,691 | 6,985 | 1,024 / 512 | 5,449 |

Packed alone with `synth_ecp5 -nowidelut`, the crossbar went from 6,815 to
6,339 logic cells. The other seeds were not run.

## Real address table

The final RTL was run once with the table in the working tree
(`rtl/switch/address_table.v`, still being finished) in place of the
stand-in: `make xbar-ooc BUILD=build/h10/r10t XBAR_TABLE=rtl/switch/address_table.v
XBAR_BRAM=20`, seed 1. It printed `xbar-ooc: FAIL, Fmax 79.74 MHz below
83.33`. The design then holds 9,636 LUT4, 293 CCU2C, 6,490 flip-flops and 20
DP16KD (12 of them the table's). Every cell of the worst path (12.54 ns)
belongs to the table, from a lookup register to the address of a table
block RAM:

```
Info: clk-to-q 0.46 0.46 Source lookup_TRELLIS_FF_Q_7.Q
Info: setup 0.23 12.54 Source u_fabric.u_table.g_way[0].memory.0.2.ADA6
```

nextpnr reports only the worst path of a clock, so the crossbar's own paths
in this run are not known. The same run on the r7 RTL gave 73.51 MHz, also
with a worst path inside the table.

## Not met or not checked

* The margin of r10 on seed 1 is 0.4% (83.69 MHz against 83.33 MHz), and
  r8 missed on seed 3 with nearly the same logic. The worst path carries
  8.7 ns of routing, and the fabric has not yet been placed with the rest
  of the switch image.
* With the real table, `xbar-ooc` fails at 79.74 MHz on a path inside the
  table. Whether the crossbar paths meet 83.33 MHz next to the real table
  is not known.
* Area: about 7,200 LUT4 and 256 carry cells against the requirements'
  estimate of 4,000 LUTs.
* The path from an ingress queue's block RAM output across half the die
  into the crossbar, and from the table's result register to the result
  queues, are not in the out-of-context run in their real form, because
  the wrapper registers every input. The result path now feeds the
  arbiters in the same cycle, so it must be checked in the full place and
  route.
* A flood read is paced by its slowest output, because every output it
  feeds must take each word before the input moves on. The bench runs its
  engine models at 30% to 100% ready and checks function, not this cost.
