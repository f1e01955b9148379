#!/usr/bin/env python3
"""One flip in each single register of the control domain"""
import argparse
import concurrent.futures
import os
import pathlib
import random
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("model", help="Verilator model built with the upset hooks")
parser.add_argument("work", help="folder for the logs")
parser.add_argument("--plant", action="store_true", help="flip the send word in all three copies instead")
parser.add_argument("--jobs", type=int, default=8)
args = parser.parse_args()

work = pathlib.Path(args.work)
work.mkdir(parents=True, exist_ok=True)
clean_log = work / "clean_single.log"
passed = 0
failed = 0


def run(environment, log_name):
    env = dict(os.environ, **environment)
    log = work / log_name
    try:
        with open(log, "w") as out:
            result = subprocess.run([args.model], env=env, stdout=out, stderr=subprocess.STDOUT, timeout=300)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = -1
    text = log.read_text()
    return code, text


# clean run, counting the changes of every single register
print("clean run counting register changes")
code, text = run({"CTRL_SINGLE_COUNT": "1", "CTRL_LOG": str(clean_log)}, "clean_single.out")
if code != 0 or not re.search(r"^\d+ passed, 0 failed$", text, re.M) or not clean_log.exists():
    print("clean run failed")
    print("0 passed, 1 failed")
    sys.exit(1)

registers = []
plant = None
captures = 0
for line in clean_log.read_text().splitlines():
    if line.startswith("captures "):
        captures = int(line.split()[1])
    match = re.match(r"changes (\d+) (\d+) (.*)", line)
    if match:
        index, changes, name = int(match.group(1)), int(match.group(2)), match.group(3)
        if name.startswith("planted"):
            plant = (index, changes, name)
        else:
            registers.append((index, changes, name))
if not registers or plant is None or captures == 0:
    print("no single registers in the clean log")
    print("0 passed, 1 failed")
    sys.exit(1)

# Flip right after a random change, so that the bit is live, or at a fixed
# cycle for a register that this test leaves idle.
rng = random.Random(int(os.environ.get("CTRL_SEED", "12345")))
runs = []
if args.plant:
    # planted escapes: a payload word on output 2 and a command write
    for change in (8, 105):
        runs.append((plant[0], plant[2], {"CTRL_SINGLE_CHANGE": str(change)}, f"change {change}"))
else:
    for index, changes, name in registers:
        if changes > 0:
            change = rng.randint(1, changes)
            runs.append((index, name, {"CTRL_SINGLE_CHANGE": str(change)}, f"change {change} of {changes}"))
        else:
            cycle = 100000 + 1000 * index
            runs.append((index, name, {"CTRL_SINGLE_CYCLE": str(cycle)}, f"idle, cycle {cycle}"))
    # A flip of a RAM read register in the cycle a send word is captured,
    # which the second read of every send word must catch.
    for capture in sorted(rng.sample(range(1, captures + 1), min(16, captures))):
        runs.append((-capture, "RAM read register at a send capture", {"CTRL_SEND_FLIP": str(capture)},
                     f"capture {capture} of {captures}"))
print(f"{len(runs)} flip runs")


def flip(item):
    index, name, environment, when = item
    environment = dict(environment, CTRL_CLEAN=str(clean_log))
    if index >= 0:
        environment["CTRL_SINGLE"] = str(index)
    code, text = run(environment, f"flip_{index}_{environment.get('CTRL_SINGLE_CHANGE', 'idle')}.out")
    outcome = "crashed or timed out"
    for line in text.splitlines():
        if line.startswith(("masked", "caught", "no frame")) or "ESCAPED" in line:
            outcome = line.strip()
            if "ESCAPED" in line:
                break
    details = [line.strip() for line in text.splitlines() if line.startswith("  caught:")]
    return index, name, when, code, outcome, details


with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
    for index, name, when, code, outcome, details in pool.map(flip, runs):
        escaped = code != 0
        if args.plant:
            # a planted escape must be found
            ok = escaped and "ESCAPED" in outcome
            print(f"{'caught' if ok else 'MISSED'} planted escape ({when}): {outcome}")
        else:
            ok = not escaped
            print(f"{'ok  ' if ok else 'FAIL'} {name} ({when}): {outcome}"
                  + (f" [{'; '.join(item[8:] for item in details)}]" if details else ""))
        passed += ok
        failed += not ok

print(f"{passed} passed, {failed} failed")
sys.exit(0 if failed == 0 else 1)
