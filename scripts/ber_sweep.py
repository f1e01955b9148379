#!/usr/bin/env python3
"""Bit-error-rate sweep of the fixed model against its float twin"""
import argparse
import concurrent.futures
import datetime
import json
import math
import pathlib
import subprocess
import sys

TARGET = 1e-5
MIN_ERRORS = 100
LIMIT_DB = 0.5
STEP_DB = 0.25
FIELDS = ("bits", "errors", "frames", "lost", "crc_fail")

parser = argparse.ArgumentParser()
parser.add_argument("--ber", required=True, help="ber program")
parser.add_argument("--modes", default="dqpsk,dsdqpsk,cpfsk")
parser.add_argument("--jobs", type=int, default=15)
parser.add_argument("--frames-per-job", type=int, default=400)
parser.add_argument("--max-frames", type=int, default=30000, help="frame budget per point")
parser.add_argument("--rounds", type=int, default=12)
parser.add_argument("--coarse", default="4,5,6,7,8,9,10,11,12,13,14", help="Eb/N0 of the first pass (dB)")
parser.add_argument("--beyond", type=float, default=1.0, help="dB past the coarse bracket before a curve is given up")
parser.add_argument("--record", default="", help="run record to write")
parser.add_argument("--state", default="", help="file that keeps the points between runs")
parser.add_argument("--job-log", default="", help="file that gets every job's result line")
parser.add_argument("--extra", default="", help="options passed to every ber job")
parser.add_argument("--commit", default="", help="commit to name in the record")
args = parser.parse_args()

policies = ["fixed", "float"]
modes = [m for m in args.modes.split(",") if m]
coarse_values = [float(e) for e in args.coarse.split(",")]
points = {}
payload = [1024]
failures = []
next_seed = [1000]

# Resume from the state file
if args.state and pathlib.Path(args.state).exists():
    saved = json.loads(pathlib.Path(args.state).read_text())
    for item in saved["points"]:
        points[(item["mode"], item["policy"], item["ebn0"])] = {f: item[f] for f in FIELDS}
    next_seed[0] = saved["seed"]
    payload[0] = saved["payload"]
    print(f"resumed {len(points)} points from {args.state}", flush=True)


def save():
    if not args.state:
        return
    items = [dict(mode=k[0], policy=k[1], ebn0=k[2], **v) for k, v in sorted(points.items())]
    pathlib.Path(args.state).write_text(json.dumps({"points": items, "seed": next_seed[0], "payload": payload[0]}))


def run_job(mode, policy, ebn0, frames, seed):
    command = [args.ber, "--mode", mode, "--policy", policy, "--ebn0", f"{ebn0:.2f}",
               "--frames", str(frames), "--seed", str(seed)] + args.extra.split()
    try:
        done = subprocess.run(command, capture_output=True, text=True, timeout=7200)
    except subprocess.TimeoutExpired:
        return None, "timeout: " + " ".join(command)
    for line in done.stdout.splitlines():
        if line.startswith("result ") and done.returncode == 0:
            return dict(item.split("=", 1) for item in line.split()[1:]), ""
    return None, f"exit {done.returncode}: {' '.join(command)}\n{done.stderr[-2000:]}"


def add(key, fields):
    total = points.setdefault(key, {f: 0 for f in FIELDS})
    for name in FIELDS:
        total[name] += int(fields[name])
    payload[0] = int(fields.get("payload", payload[0]))


def effective(key):
    """Errors and bits with every lost frame counted as half its payload in error"""
    total = points[key]
    return (total["errors"] + total["lost"] * payload[0] // 2, total["bits"] + total["lost"] * payload[0])


def ber(key):
    errors, bits = effective(key)
    return errors / bits if bits else 0.5


def counted(key):
    """Errors behind the figure; a point without any frame is well above the target"""
    errors, bits = effective(key)
    return errors if bits else MIN_ERRORS


def run_round(requests):
    futures = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for key, frames in requests:
            while frames > 0:
                chunk = min(frames, args.frames_per_job)
                next_seed[0] += 1
                futures[pool.submit(run_job, *key, chunk, next_seed[0])] = key
                frames -= chunk
        print(f"round: {len(futures)} jobs on {args.jobs} processes", flush=True)
        for done, future in enumerate(concurrent.futures.as_completed(futures), 1):
            key = futures[future]
            fields, error = future.result()
            if fields is None:
                failures.append(error)
                print(f"job failed {key}: {error.splitlines()[0]}", flush=True)
                continue
            add(key, fields)
            if args.job_log:
                with open(args.job_log, "a") as log:
                    log.write(" ".join(f"{k}={v}" for k, v in fields.items()) + "\n")
            if done % 20 == 0 or done == len(futures):
                print(f"  {done}/{len(futures)} jobs done", flush=True)
    save()


def curve(mode, policy, least):
    return sorted((k[2], k) for k in points if k[:2] == (mode, policy) and counted(k) >= least)


def crossing(mode, policy):
    """Eb/N0 at the target between the first neighbours that bracket it with enough errors each"""
    counted_points = curve(mode, policy, MIN_ERRORS)
    for (e1, k1), (e2, k2) in zip(counted_points, counted_points[1:]):
        if ber(k1) > TARGET >= ber(k2):
            slope = (math.log10(ber(k2)) - math.log10(ber(k1))) / (e2 - e1)
            return e1 + (math.log10(TARGET) - math.log10(ber(k1))) / slope
    return None


def coarse_window(mode, policy):
    """Last coarse point above the target and the first one at or below it"""
    keyed = sorted((k[2], k) for k in points if k[:2] == (mode, policy) and k[2] in coarse_values)
    for (e1, k1), (e2, k2) in zip(keyed, keyed[1:]):
        if ber(k1) > TARGET >= ber(k2):
            return e1, e2
    return None


def predicted(mode, policy, ebn0):
    """BER guess from the nearest measured point below, falling 2 decades per dB past it"""
    keyed = sorted((k[2], k) for k in points if k[:2] == (mode, policy) and counted(k) >= 10 and ber(k) > TARGET / 10)
    below = [(e, k) for e, k in keyed if e <= ebn0]
    if not below:
        return 0.1
    e0, k0 = below[-1]
    return max(10 ** (math.log10(ber(k0)) - 2.0 * (ebn0 - e0)), TARGET / 10)


def request(key, frames_per_point):
    """Frames that should bring a point to enough errors, within its budget"""
    total = points.get(key, {f: 0 for f in FIELDS})
    if key in points and counted(key) >= MIN_ERRORS or total["frames"] >= args.max_frames:
        return None
    rate = ber(key) if key in points and counted(key) >= 10 else predicted(*key)
    wanted = int(1.3 * MIN_ERRORS / rate / frames_per_point) - total["frames"]
    return key, max(args.frames_per_job, min(wanted, args.max_frames - total["frames"]))


def plan(mode, policy):
    """Walk up a 0.25 dB grid from the coarse bracket until two neighbours bracket the target"""
    if crossing(mode, policy) is not None:
        return []
    window = coarse_window(mode, policy)
    if window is None:
        deepest = max(k[2] for k in points if k[:2] == (mode, policy))
        return [] if deepest >= max(coarse_values) + 2 else [((mode, policy, deepest + 1.0), args.frames_per_job)]
    requests = []
    e = window[0]
    while e <= window[1] + args.beyond and len(requests) < 2:
        key = (mode, policy, round(e, 2))
        if key in points and counted(key) >= MIN_ERRORS and ber(key) <= TARGET:
            # the neighbour above the target is still missing or short of errors
            lower = (mode, policy, round(e - STEP_DB, 2))
            wanted = request(lower, payload[0])
            if wanted:
                requests.append(wanted)
            break
        wanted = request(key, payload[0])
        if wanted:
            requests.append(wanted)

        # a point already measured below the target is the far side of the bracket
        if key in points and counted(key) >= 10 and ber(key) <= TARGET:
            break
        e += STEP_DB
    return requests


def show():
    for key in sorted(points):
        t = points[key]
        print(f"  {key[0]} {key[1]} {key[2]:.2f} dB: {t['errors']} errors in {t['bits']} bits, {t['frames']} frames, "
              f"{t['lost']} lost, {t['crc_fail']} CRC failures, BER {ber(key):.2e}", flush=True)


# Coarse pass
missing = [((m, p, e), args.frames_per_job) for m in modes for p in policies for e in coarse_values
           if (m, p, e) not in points]
if missing:
    run_round(missing)
    show()

# Refine until every curve crosses the target with enough errors on both sides
for number in range(args.rounds):
    requests = [r for m in modes for p in policies for r in plan(m, p)]
    if not requests:
        break
    print(f"refine {number + 1}: {len(requests)} points", flush=True)
    run_round(requests)
    show()

results = {}
for mode in modes:
    results[mode] = {p: crossing(mode, p) for p in policies}
    fixed, floating = results[mode]["fixed"], results[mode]["float"]
    gap = None if fixed is None or floating is None else fixed - floating
    results[mode]["gap"] = gap
    results[mode]["verdict"] = "no figure" if gap is None else ("pass" if gap <= LIMIT_DB else "miss")
    text = lambda v: "not reached" if v is None else f"{v:.2f} dB"
    print(f"{mode}: fixed {text(fixed)}, float {text(floating)}, gap "
          f"{'n/a' if gap is None else f'{gap:.2f} dB'} ({results[mode]['verdict']})")

# Write the tables of the run record
if args.record:
    if args.commit:
        commit, dirty = args.commit, ""
    else:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                               capture_output=True, text=True).stdout.strip()
    lines = [f"# BER sweep {datetime.date.today().isoformat()}", "",
             f"Commit {commit}{' with uncommitted changes' if dirty else ''}. "
             f"Options: `{args.extra.strip() or 'defaults'}`.", "",
             "| Mode | Fixed at 1e-5 | Float at 1e-5 | Gap | Limit | Result |",
             "|---|---|---|---|---|---|"]
    for mode in modes:
        r = results[mode]
        cell = lambda v: "not reached" if v is None else f"{v:.2f} dB"
        gap = "n/a" if r["gap"] is None else f"{r['gap']:.2f} dB"
        lines.append(f"| {mode} | {cell(r['fixed'])} | {cell(r['float'])} | {gap} | {LIMIT_DB} dB | {r['verdict']} |")
    lines += ["", "| Mode | Policy | Eb/N0 (dB) | Frames | Lost | CRC failures | Bits | Errors | BER with lost frames |",
              "|---|---|---|---|---|---|---|---|---|"]
    for key in sorted(points):
        t = points[key]
        lines.append(f"| {key[0]} | {key[1]} | {key[2]:.2f} | {t['frames']} | {t['lost']} | {t['crc_fail']} | "
                     f"{t['bits']} | {t['errors']} | {ber(key):.2e} |")
    if failures:
        lines += ["", f"{len(failures)} jobs failed:", ""] + [f"    {f.splitlines()[0]}" for f in failures]
    pathlib.Path(args.record).write_text("\n".join(lines) + "\n")
    print(f"wrote {args.record}")

passed = sum(1 for m in modes if results[m]["verdict"] == "pass")
print(f"{passed} passed, {len(modes) - passed + (1 if failures else 0)} failed")
sys.exit(0 if passed == len(modes) and not failures else 1)
