#!/usr/bin/env python3
# Frames lost per single-register flip against a run without flips
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

OUTPUTS = ["rs422", "tx0", "tx1", "telemetry", "unknown", "bad", "order"]
VERDICT = re.compile(r"^\d+ passed, \d+ failed$")

# Output events that the bench logs with their time: transceiver port
# errors, chip select pulses and RS422 frames cut short
EVENTS = [(re.compile(r"transceiver: (error: .*|chip select pulse without a clock) at (\d+) ps"), 1e-6),
          (re.compile(r"at ([\d.]+) us (RS422 output \d stopped after \d+ bits)"), 1.0)]


def read_events(log):
    """Timed output events of a run log, and its FAIL lines."""
    events, fails = [], []
    lines = log.read_text(errors="replace").splitlines() if log.is_file() else []
    for line in lines:
        if ": FAIL " in line:
            fails.append(line.split(": FAIL ", 1)[1])
        for pattern, scale in EVENTS:
            match = pattern.search(line)
            if not match:
                continue
            if scale == 1.0:
                events.append((float(match.group(1)), match.group(2)))
            else:
                events.append((float(match.group(2)) * scale, re.sub(r" at \d+ ps", "", match.group(1))))
    return events, fails


class Record:
    """One segment run: its flips, the frames sent and delivered, the lock changes."""

    def __init__(self, path):
        self.path = path
        self.flips = []
        self.sent = defaultdict(dict)
        self.out = defaultdict(set)
        self.port = defaultdict(set)
        self.locks = defaultdict(list)
        self.counts = []
        self.end_us = None
        self.end_counts = None
        self.unparsed = 0
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "counts":
                self.counts = fields[1:]
            elif kind == "flip" and self.counts and len(fields) >= 8 + len(self.counts):
                # the group may hold a space, so the fields after it are taken from the end
                tail = len(self.counts) + 2
                counts = [int(value) for value in fields[-len(self.counts):]]
                self.flips.append({"index": int(fields[1]), "time": float(fields[2]), "domain": int(fields[3]),
                                   "kind": fields[4], "group": "_".join(fields[5:-tail]), "name": fields[-tail],
                                   "dry": fields[-tail + 1] == "1", "counts": counts})
            elif kind == "sent" and len(fields) == 6:
                self.sent[int(fields[1])][int(fields[2])] = (float(fields[3]), fields[4] == "1", fields[5] == "1")
            elif kind in ("out", "port") and len(fields) == 3:
                (self.out if kind == "out" else self.port)[int(fields[1])].add(int(fields[2]))
            elif kind == "lock" and len(fields) == 4:
                self.locks[int(fields[1])].append((float(fields[2]), int(fields[3])))
            elif kind == "end" and len(fields) >= 2:
                self.end_us = float(fields[1])
                self.end_counts = [int(value) for value in fields[2:]]
            else:
                self.unparsed += 1
        self.flips.sort(key=lambda flip: flip["time"])

    def start(self, c, n):
        """Start of frame n on carrier c at the ground, which queues frame n + 1 as frame n begins."""
        entry = self.sent[c].get(n + 1)
        return entry[0] if entry else None

    def good(self, c, n):
        entry = self.sent[c].get(n)
        return entry is not None and not entry[1] and not entry[2]

    def lock_at(self, n, time):
        state = 0
        for at, value in self.locks[n]:
            if at > time:
                break
            state = value
        return state

    def lock_changes(self, n, begin, end):
        return [(at, value) for at, value in self.locks[n] if begin < at < end]


def frames_in(record, c, begin, end):
    """Good frames of carrier c that start at or after begin and end before end."""
    frames = []
    for n in sorted(record.sent[c]):
        start, finish = record.start(c, n), record.start(c, n + 1)
        if start is None or finish is None or not record.good(c, n):
            continue
        if start >= begin and finish <= end:
            frames.append((n, start, finish))
    return frames


def attribute(flips, finish, latency):
    """Index of the last flip that came before the frame left the demodulator."""
    chosen = None
    for k, flip in enumerate(flips):
        if flip["time"] < finish + latency:
            chosen = k
    return chosen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["loop", "filter", "voted"])
    parser.add_argument("golden")
    parser.add_argument("runs", nargs="+")
    parser.add_argument("--unit", type=int, default=0, help="demodulator whose state is flipped")
    parser.add_argument("--symbol-us", type=float, default=0.5)
    parser.add_argument("--latency-us", type=float, default=5.0, help="ground to demodulator delay")
    parser.add_argument("--tail-frames", type=float, default=3.0, help="frames at the end left out")
    args = parser.parse_args()
    passed = failed = 0

    golden = Record(args.golden)
    runs = [Record(path) for path in args.runs]
    for record in [golden] + runs:
        log = Path(record.path).with_name("run.log")
        lines = log.read_text(errors="replace").splitlines() if log.is_file() else []
        finished = any(VERDICT.match(line) for line in lines[-3:])
        ok = record.unparsed == 0 and record.flips and record.end_us is not None and finished
        print("%s %s: %d flips, %d lines not understood, run %s" %
              ("ok  " if ok else "FAIL", record.path, len(record.flips), record.unparsed,
               "finished" if finished else "did not finish"))
        passed, failed = passed + bool(ok), failed + (not ok)
    if failed:
        print("%d passed, %d failed" % (passed, failed))
        return 1

    marker_us = 32 * args.symbol_us
    carriers = sorted(golden.sent)
    watched = [args.unit % 4] if args.kind != "voted" else carriers
    worst = defaultdict(lambda: [0, 0, 0, 0])  # flips, worst lost, worst lost on the port, breaches
    changes = []
    breaches = []
    latency = args.latency_us

    golden_events, golden_fails = read_events(Path(golden.path).with_name("run.log"))
    for record in runs:
        events, fails = read_events(Path(record.path).with_name("run.log"))
        new_events = [event for event in events if event not in golden_events]
        flips = [flip for flip in record.flips if not flip["dry"]]
        if not flips:
            print("FAIL %s: no flip made" % record.path)
            failed += 1
            continue
        end = min(record.end_us, golden.end_us)
        period = {}
        for c in carriers:
            starts = sorted(record.start(c, n) for n in record.sent[c] if record.start(c, n) is not None)
            gaps = sorted(b - a for a, b in zip(starts, starts[1:]))
            period[c] = gaps[len(gaps) // 2] if gaps else 0.0
        lost = defaultdict(lambda: defaultdict(list))  # flip -> carrier -> frames
        lost_port = defaultdict(lambda: defaultdict(list))
        for c in carriers:
            begin = flips[0]["time"] - 2 * period[c]
            stop = end - args.tail_frames * period[c]
            for n, start, finish in frames_in(record, c, begin, stop):
                k = attribute(flips, finish, latency)
                if n in golden.out[c] and n not in record.out[c]:
                    lost[k][c].append(n)
                if n in golden.port[c] and n not in record.port[c]:
                    lost_port[k][c].append(n)

        # checks that fail here and not in the golden run, which the end of the run makes
        for line in fails:
            if line not in golden_fails and args.kind == "voted":
                print("RUN %s: %s" % (Path(record.path).parent.name, line))

        # Output counts that grow in a segment where the golden run's do not.
        # After the first growth the bench has lost step with that stream, so
        # it is charged to that flip alone and left unjudged from there on.
        spoiled = {}
        for k, flip in enumerate(flips):
            next_counts = flips[k + 1]["counts"] if k + 1 < len(flips) else record.end_counts
            golden_flips = golden.flips
            golden_now = golden_flips[k]["counts"] if k < len(golden_flips) else golden.end_counts
            golden_next = golden_flips[k + 1]["counts"] if k + 1 < len(golden_flips) else golden.end_counts
            grown = []
            for position, name in enumerate(record.counts):
                if name not in OUTPUTS:
                    continue
                delta = next_counts[position] - flip["counts"][position]
                expected = golden_next[position] - golden_now[position]
                if delta > expected and name not in spoiled:
                    grown.append("%s +%d" % (name, delta - expected))
                    spoiled[name] = flip["name"]

            # the frame in flight, or two when the flip lands within a marker length of a frame start
            time = flip["time"]
            allowed = 1
            in_flight_end = None
            for c in watched:
                for n in sorted(record.sent[c]):
                    start, finish = record.start(c, n), record.start(c, n + 1)
                    if start is None or finish is None:
                        continue
                    if start - marker_us <= time - latency < start + marker_us:
                        allowed = 2
                    if start <= time - latency < finish:
                        in_flight_end = finish + latency + (period[c] if allowed == 2 else 0.0)
            lost_out = max((len(lost[k][c]) for c in watched), default=0)
            lost_on_port = max((len(lost_port[k][c]) for c in watched), default=0)
            entry = worst[flip["group"]]
            entry[0] += 1
            entry[1] = max(entry[1], lost_out)
            entry[2] = max(entry[2], lost_on_port)
            detail = "%s at %.1f us: %d frames lost on %s (%s), %d on the antenna 0 port, %d allowed" % (
                flip["name"], time, lost_out, "carrier %d" % watched[0] if len(watched) == 1 else "the carriers",
                " ".join("%d:%s" % (c, ",".join(map(str, lost[k][c]))) for c in watched if lost[k][c]) or "none",
                lost_on_port, allowed)

            if args.kind == "voted":
                next_time = flips[k + 1]["time"] if k + 1 < len(flips) else end
                seen = [text for at, text in new_events if time <= at < next_time]
                if lost_out or grown or seen:
                    changes.append(Path(record.path).parent.name + " " + detail + (", outputs " + " ".join(grown) if grown else "") +
                                   ("".join(", " + text for text in seen[:3])))
                    entry[3] += 1
                continue

            # lock of the flipped demodulator: any drop must end within the allowed frames
            next_time = flips[k + 1]["time"] if k + 1 < len(flips) else end
            drops = [at for at, value in record.lock_changes(args.unit, time, next_time) if value == 0]
            golden_drops = [at for at, value in golden.lock_changes(args.unit, time, next_time) if value == 0]
            relock = ""
            late = False
            if drops and not golden_drops:
                back = [at for at, value in record.lock_changes(args.unit, drops[0], end) if value == 1]
                if back:
                    relock = ", lock lost %.1f us after the flip and back %.1f us after it" % (drops[0] - time,
                                                                                            back[0] - time)
                    late = in_flight_end is None or back[0] > in_flight_end
                else:
                    relock = ", lock lost %.1f us after the flip and not back" % (drops[0] - time)
                    late = True
            if lost_out > allowed or lost_on_port > allowed or late:
                # An effect can outlast the gap, so the flip before is named too.
                before = ", after %s at %.1f us" % (flips[k - 1]["name"], flips[k - 1]["time"]) if k else ""
                breaches.append(detail + relock + before)
                entry[3] += 1

        for name, culprit in spoiled.items():
            print("SPOILED %s: %s unjudged after %s" % (Path(record.path).parent.name, name, culprit))

    # figures per site group
    print("%-36s %6s %12s %12s %9s" % ("site", "flips", "worst lost", "worst port", "breaches"))
    for group in sorted(worst):
        flips, lost_out, lost_on_port, count = worst[group]
        print("%-36s %6d %12d %12d %9d" % (group, flips, lost_out, lost_on_port, count))
    if args.kind == "voted":
        for line in changes:
            print("CHANGED " + line)
        print("%s %d of %d single-register flips changed an output" %
              ("FAIL" if changes else "ok  ", len(changes), sum(entry[0] for entry in worst.values())))
        passed, failed = passed + (not changes), failed + bool(changes)
    else:
        for line in breaches:
            print("BREACH " + line)
        print("%s %d of %d flips cost more than the frames allowed or reacquired late" %
              ("FAIL" if breaches else "ok  ", len(breaches), sum(entry[0] for entry in worst.values())))
        passed, failed = passed + (not breaches), failed + bool(breaches)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
