#!/usr/bin/env python3
"""Write tests/cases/tb_r1_short_resume.stim, one sub-case per 24 ns step of the backlog."""

import argparse
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent

HEADER = """\
# Short resumed fragment (review finding R1), written by tb/top/gen_r1_short_resume.py.
# Each sub-case pauses output A.0 for 4 quanta, sends bulk frame F from B.4 so that it reaches
# A.4 while A.0 is still paused, and cuts F at B.4 for express frame E about 240 bytes in. Card B
# passes the cut on at B.0. When E reaches A.0, A.0 is behind F's upstream cut by the backlog
# that the pause left, so it cuts F earlier and resumes with few bytes in hand. F starts 24 ns
# later in every sub-case, which shortens the backlog by three bytes, less than the four-byte
# step of legal cuts, so every offset from 0 to 120 bytes is met at A.0.
image bridge
duration_us {duration}
"""

SPACING_US = 10.0
FIRST_US = 20.0
PAUSE_QUANTA = 4
BULK_LEN = 400
EXPRESS_LEN = 64
# E is offered this long after F, about 240 bytes into F after preamble, SMD and tag
EXPRESS_AFTER_US = (8 + 236) * 0.008


def lines(count, lead_from_us, step_us):
    out = []
    for k in range(count):
        base = FIRST_US + SPACING_US * k
        bulk_at = base + lead_from_us + step_us * k
        out.append(f"pause A.0 at_us={base:.3f} quanta={PAUSE_QUANTA}")
        out.append(f"frame B.4 A.0 bulk len={BULK_LEN} at_us={bulk_at:.3f}")
        out.append(f"frame B.4 A.0 express len={EXPRESS_LEN} at_us={bulk_at + EXPRESS_AFTER_US:.3f}")
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--count", type=int, default=49)
    parser.add_argument("--lead-us", type=float, default=0.8, help="F after the pause in the first sub-case")
    parser.add_argument("--step-us", type=float, default=0.024)
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases" / "tb_r1_short_resume.stim")
    args = parser.parse_args()
    duration = FIRST_US + SPACING_US * args.count + 20.0
    text = HEADER.format(duration=f"{duration:.0f}") + "\n".join(lines(args.count, args.lead_us, args.step_us)) + "\n"
    args.out.write_text(text)


if __name__ == "__main__":
    main()
