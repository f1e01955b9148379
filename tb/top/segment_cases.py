#!/usr/bin/env python3
# Segment records for the selftest of upset_segments.py
import sys
from pathlib import Path

FRAMES = 30
PERIOD_US = 88.0
FIRST_US = 1000.0
FLIPS_US = [1500.0, 1800.0, 2100.0]
END_US = 3800.0


def write(folder, dry, lost):
    """A run of four carriers with three flips on demodulator 0, less the frames given as lost on carrier 0."""
    folder.mkdir(parents=True, exist_ok=True)
    lines = ["counts rs422 tx0 tx1 telemetry unknown bad order frames soft ddc failed"]
    zeros = " ".join(["0"] * 11)
    for index, time in enumerate(FLIPS_US):
        lines.append("flip %d %.3f 2 loop demod tau g_demod[0].detect.tau[%d] %d %s" %
                     (index, time, 20 + index, 1 if dry else 0, zeros))
    for carrier in range(4):
        for number in range(FRAMES):
            queued = FIRST_US + PERIOD_US * (number - 1) if number else 0.0
            lines.append("sent %d %d %.3f %d 0" % (carrier, number, queued, 1 if number % 7 == 3 else 0))
        for number in range(FRAMES - 4):
            if number % 7 == 3 or (carrier == 0 and number in lost):
                continue
            lines.append("out %d %d" % (carrier, number))
            lines.append("port %d %d" % (carrier, number))
    lines.append("lock 0 500.000 1")
    lines.append("end %.3f %s" % (END_US, zeros))
    (folder / "record.txt").write_text("\n".join(lines) + "\n")
    (folder / "run.log").write_text("tb_modem: sites: made by segment_cases.py\n1 passed, 0 failed\n")
    print("wrote %s" % folder)


def main():
    if len(sys.argv) != 2:
        print("usage: segment_cases.py <folder>")
        return 1
    root = Path(sys.argv[1])
    write(root / "golden", True, [])
    write(root / "clean", False, [])
    # the flip at 1500 us lands in frame 5, so frames 5 to 7 are two more than allowed
    write(root / "lost", False, [5, 6, 7])
    return 0


if __name__ == "__main__":
    sys.exit(main())
