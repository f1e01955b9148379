#!/usr/bin/env python3
# Upset coverage over several runs
import re
import sys
from collections import defaultdict
from pathlib import Path

UNITS = ["ddc", "demod", "decoder", "modulator", "control", "port", "top"]
VERDICT = re.compile(r"^(\d+) passed, (\d+) failed$")


def read_run(folder):
    """Verdict, flips per bit, flips in traffic per bit, units and RAM words of one run."""
    log, record = folder / "run.log", folder / "record.txt"
    lines = log.read_text(errors="replace").splitlines() if log.is_file() else []
    verdict = next((line for line in reversed(lines) if VERDICT.match(line)), None)
    ok = verdict is not None and VERDICT.match(verdict).group(2) == "0" and record.is_file()
    fails = [line for line in lines if ": FAIL " in line]
    bits, traffic, units, rams = {}, {}, {}, {}
    unparsed = 0
    if record.is_file():
        for line in record.read_text().splitlines():
            fields = line.split()
            if len(fields) in (4, 5) and fields[0] == "bit":
                bits[fields[3]] = int(fields[1])
                traffic[fields[3]] = int(fields[4]) if len(fields) == 5 else 0
                units[fields[3]] = fields[2]
            elif len(fields) in (4, 5) and fields[0] == "ram":
                rams[fields[3]] = int(fields[1])
            else:
                unparsed += 1
    return ok, verdict, fails, bits, traffic, units, rams, unparsed


def main():
    if len(sys.argv) < 2:
        print("usage: inject_coverage.py <run folder>...")
        print("0 passed, 1 failed")
        return 1
    passed = failed = 0
    flips = defaultdict(int)
    units = {}
    ram_words = defaultdict(int)
    scenario_bits = defaultdict(lambda: defaultdict(int))
    scenario_listed = defaultdict(set)
    lists = []

    # read each run's verdict and record, the scenario being the folder name up to a dot
    for folder in map(Path, sys.argv[1:]):
        ok, verdict, fails, bits, traffic, run_units, rams, unparsed = read_run(folder)
        ok = ok and unparsed == 0 and bool(bits)
        scenario = folder.name.split(".")[0]
        scenario_bits[scenario]
        print("%s %s: %s" % ("ok  " if ok else "FAIL", folder.name, verdict or "no summary line"))
        for line in fails:
            print("     " + line)
        if unparsed:
            print("     %d record lines not understood" % unparsed)
        passed, failed = passed + ok, failed + (not ok)
        in_traffic = sum(count > 0 for count in traffic.values())
        print("     %d of %d copy bits flipped, %d of them during traffic, %d flips, %d RAM words in %d RAMs" %
              (sum(count > 0 for count in bits.values()), len(bits), in_traffic, sum(bits.values()),
               sum(rams.values()), sum(count > 0 for count in rams.values())))
        for name, count in bits.items():
            flips[name] += count
            scenario_bits[scenario][name] += count
        units.update(run_units)
        scenario_listed[scenario].update(bits)
        for name, count in rams.items():
            ram_words[name] += count
        if bits:
            lists.append((folder.name, set(bits)))

    # A run restricted to some bits lists a subset of the full list.
    full = max((names for _, names in lists), key=len, default=set())
    strays = [name for name, names in lists if not names <= full]
    if strays:
        print("FAIL runs listing bits outside the full list: %s" % " ".join(strays))
        failed += 1

    # every bit in every scenario
    for scenario in sorted(scenario_bits):
        counts = scenario_bits[scenario]
        missed = sorted(name for name in full if counts.get(name, 0) == 0)
        print("%s scenario %s: %d of %d copy bits flipped" % ("ok  " if not missed else "FAIL", scenario,
                                                              len(full) - len(missed), len(full)))
        for name in missed[:10]:
            print("     never flipped in %s: %s" % (scenario, name))
        passed, failed = passed + (not missed), failed + bool(missed)

    # bits covered per unit over all runs
    total = defaultdict(int)
    covered = defaultdict(int)
    for name in full:
        total[units[name]] += 1
        covered[units[name]] += flips[name] > 0
    for unit in UNITS:
        print("%-10s %6d of %6d copy bits flipped" % (unit, covered[unit], total[unit]))
    for name in sorted(ram_words):
        print("RAM %-40s %5d words flipped" % (name, ram_words[name]))
    all_bits = sum(total.values())
    all_covered = sum(covered.values())
    print("%d of %d copy bits flipped at least once, %d RAM words flipped in %d RAMs" %
          (all_covered, all_bits, sum(ram_words.values()), len(ram_words)))
    missed = sorted(name for name in full if flips[name] == 0)
    for name in missed[:20]:
        print("     never flipped: %s" % name)
    if all_bits == 0 or missed:
        print("FAIL coverage: %d copy bits never flipped" % len(missed))
        failed += 1
    else:
        passed += 1

    # every protected RAM must have taken words
    untouched = sorted(name for name, count in ram_words.items() if count == 0)
    if not ram_words or untouched:
        print("FAIL RAM coverage: %d of %d protected RAMs without a flipped word %s" %
              (len(untouched), len(ram_words), " ".join(untouched)))
        failed += 1
    else:
        passed += 1

    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
