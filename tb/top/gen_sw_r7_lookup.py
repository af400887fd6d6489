#!/usr/bin/env python3
"""Write tests/cases/tb_sw_r7_lookup_contention.stim, one sub-case per step of the two sweeps."""

import argparse
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent

HEADER = """\
# Latency at the lookup limit (review finding R7), written by tb/top/gen_sw_r7_lookup.py.
# Card A is a switch and card B a bridge, so all eight inputs of card A carry traffic:
# A.n sends to B.(n+4) and B.(n+4) to A.n. In every sub-case the four endpoints of card
# B send {bridge_ahead_from:.3f} us plus 4 ns per sub-case ahead of those of card A,
# to sweep the arrival at A.4 to A.7 across the bridge's latency, so that in some
# sub-cases all eight inputs ask the table within one round of its issue slots. Each
# endpoint of card A also sends an earlier frame, {ack_lead_from:.3f} us plus 24 ns per
# sub-case ahead, so that card A's standalone ACK for it is in progress at its output
# when the frame from card B arrives there and is cut.
image A=switch B=bridge
duration_us {duration}
"""

SPACING_US = 10.0
FIRST_US = 10.0
LENGTH = 64


def lines(count, bridge_ahead_from, bridge_step, ack_lead_from, ack_step):
    out = [f"table A A.{n} port={n}" for n in range(4)] + [f"table A B.{n} port={n}" for n in range(4, 8)]
    for k in range(count):
        base = FIRST_US + SPACING_US * k
        bridge_at = base - bridge_ahead_from - bridge_step * k
        ack_at = base - ack_lead_from - ack_step * k
        for n in range(4):
            out.append(f"frame A.{n} B.{n + 4} express len={LENGTH} at_us={ack_at:.3f}")
            out.append(f"frame A.{n} B.{n + 4} express len={LENGTH} at_us={base:.3f}")
            out.append(f"frame B.{n + 4} A.{n} express len={LENGTH} at_us={bridge_at:.3f}")
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--count", type=int, default=48)
    parser.add_argument("--bridge-ahead-us", type=float, default=0.40)
    parser.add_argument("--bridge-step-us", type=float, default=0.004)
    parser.add_argument("--ack-lead-us", type=float, default=0.50)
    parser.add_argument("--ack-step-us", type=float, default=0.024)
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases" / "tb_sw_r7_lookup_contention.stim")
    args = parser.parse_args()
    duration = FIRST_US + SPACING_US * args.count + 20.0
    text = HEADER.format(duration=f"{duration:.0f}", bridge_ahead_from=args.bridge_ahead_us,
                         ack_lead_from=args.ack_lead_us)
    text += "\n".join(lines(args.count, args.bridge_ahead_us, args.bridge_step_us, args.ack_lead_us,
                            args.ack_step_us)) + "\n"
    args.out.write_text(text)


if __name__ == "__main__":
    main()
