# Crossbar and queue checks seen to fail

Each check of the crossbar testbench was seen to fail on a copy of the RTL
with one planted fault. `tb/unit/xbar/planted.sh` makes the copies, runs the
bench on each and passes only when every copy fails with its expected line.
`make test-xbar-unit` runs the `no_repeat` fault in CI, and
`make xbar-planted` runs all of them outside CI. The run below is
`bash tb/unit/xbar/planted.sh build/h10/planted_RUN` on a copy of the working
tree on top of commit `21d93f8` with the files of this change (the RTL of
run RUN in the run record).

| Fault | File | Change | Line printed |
|---|---|---|---|
PLANTED

The script ended with `PLANTED_END`.

Two limits were also seen to fail on a change of the RTL rather than a
planted copy. The back-to-back limit of the bench was 18 cycles while the
result was released with the last word, and the RTL that releases it a
cycle later printed
`FAIL back to back: 19 cycles a frame, the crossbar must keep up with 16-word frames`,
after which the limit went back to the 19 cycles of the first version. The
latency limit of 2 cycles fails through `no_result_bypass`.

## Out-of-context checks

`make xbar-ooc` failed on its Fmax check in several runs of the run record
(r1 printed `xbar-ooc: FAIL, Fmax 72.03 MHz below 83.33`). Its other checks
were seen to fail by running the two `awk` commands of the recipe by hand,
with the limit of 8 block RAMs, on the log of the run with the real table
and on an empty log:

| Input | Line printed |
|---|---|
| `build/h10/r10t/xbar/ooc/nextpnr.log` (20 DP16KD) | `xbar-ooc: FAIL, DP16KD 20/` |
| empty log, block RAM check | `xbar-ooc: FAIL, no DP16KD line` |
| empty log, Fmax check | `xbar-ooc: FAIL, no Fmax line` |

## Queue copies

The copy cases of `tb/unit/rx/tb_ingress_queues.v` were seen to fail by
hand, each on a copy of `rtl/queue/ingress_queues.v` run with
`RX_PART=queue bash tb/unit/rx/run.sh DIR COPY_RTL`:

| Change | Line printed |
|---|---|
| the count of words read in a frame stays at 1 | `FAIL copies: 1535 words free after three copies of a 50-word frame, expected 1444` |
| the queues with copies read from the head address always | `FAIL copies: class 1 reads differently from the bridge queue at cycle 7` |

These were not repeated for this change, because `rtl/queue/` did not
change.

## Not seen to fail

* The fabric's internal assertions (`crossbar_plane assertion`,
  `result_queue assertion`, `crossbar assertion`) were not seen to fire on
  a planted fault.
