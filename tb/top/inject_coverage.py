#!/usr/bin/env python3
# Upset coverage over several runs
import sys
from collections import defaultdict
from pathlib import Path

UNITS = ["ddc", "demod", "decoder", "modulator", "control", "port", "top"]


def main():
    if len(sys.argv) < 2:
        print("usage: inject_coverage.py <run folder>...")
        print("0 passed, 1 failed")
        return 1
    passed = failed = 0
    flips = defaultdict(int)
    units = {}
    ram_words = defaultdict(int)
    lists = set()

    # read each run's verdict and record
    for folder in map(Path, sys.argv[1:]):
        log, record = folder / "run.log", folder / "record.txt"
        lines = log.read_text().splitlines() if log.is_file() else []
        verdict = next((line for line in reversed(lines) if line.endswith(" failed")), None)
        ok = verdict is not None and verdict.split()[2] == "0" and record.is_file()
        print("%s %s: %s" % ("ok  " if ok else "FAIL", folder.name, verdict or "no summary line"))
        for line in lines:
            if line.startswith("tb_modem: FAIL"):
                print("     " + line)
        passed, failed = passed + ok, failed + (not ok)
        if not record.is_file():
            continue
        names = set()
        for line in record.read_text().splitlines():
            kind, count, unit, name = line.split()
            if kind == "bit":
                flips[name] += int(count)
                units[name] = unit
                names.add(name)
            else:
                ram_words[name] += int(count)
        lists.add(frozenset(names))

    # every run must have listed the same bits
    if len(lists) > 1:
        print("FAIL the runs listed different copy bits")
        failed += 1

    # bits covered per unit
    total = defaultdict(int)
    covered = defaultdict(int)
    for name, count in flips.items():
        total[units[name]] += 1
        covered[units[name]] += count > 0
    for unit in UNITS:
        print("%-10s %6d of %6d copy bits flipped" % (unit, covered[unit], total[unit]))
    for name in sorted(ram_words):
        print("RAM %-40s %5d words flipped" % (name, ram_words[name]))
    all_bits = sum(total.values())
    all_covered = sum(covered.values())
    print("%d of %d copy bits flipped at least once, %d RAM words flipped in %d RAMs" %
          (all_covered, all_bits, sum(ram_words.values()), len(ram_words)))
    missed = sorted(name for name, count in flips.items() if count == 0)
    for name in missed[:20]:
        print("     never flipped: %s" % name)
    if all_bits == 0 or missed:
        print("FAIL coverage: %d copy bits never flipped" % len(missed))
        failed += 1
    else:
        passed += 1

    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
