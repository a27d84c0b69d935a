#!/usr/bin/env python3
# ===========================================================================
# drc_draws.py : sign-off DRC draws until the windows stop growing
# ===========================================================================
"""Runs sign-off's DRC on draws of windows until three draws in a row add
no window.

Each draw is `signoff run CONFIG --only drc --seed N -j JOBS --out DIR/sN`,
seeds from --first-seed on, a batch of --parallel draws at a time. After
each batch the windows are counted by drc_windows.py over the draws in seed
order, with the sign-off run of make as the first when --base is given.
The script stops when the last three draws in seed order added no window,
and fails on a draw that does not pass, on a draw without windows, and when
--max-draws is reached first.

Usage: drc_draws.py --config signoff/frb.toml --out DIR [--base DIR]
                    [--first-seed 2] [--parallel 2] [--jobs 4] [--max-draws 40]
                    --die-width UM --die-height UM --columns N --rows M
"""

import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor


def fail(message):
    sys.exit(f"drc_draws: {message}")


def draw(config, seed, jobs, folder):
    command = ["signoff", "run", config, "--only", "drc", "--seed", str(seed), "-j", str(jobs), "--out", folder]
    with open(folder + ".log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    report = os.path.join(folder, "report.json")
    if not os.path.exists(report):
        return seed, f"no report (exit {status})"
    check = json.load(open(report)).get("checks", {}).get("drc", {})
    return seed, check.get("status", "missing")


def count(args, folders):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "drc_windows.py")
    command = [sys.executable, script, "--die-width", str(args.die_width), "--die-height", str(args.die_height),
               "--columns", str(args.columns), "--rows", str(args.rows),
               "--out", os.path.join(args.out, "windows.txt")] + folders
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"drc_windows.py failed: {result.stderr.strip() or result.stdout.strip()}")
    added = []
    for line in result.stdout.splitlines():
        match = re.search(r": \d+ windows, (\d+) not checked before, (\d+) in all$", line)
        if match:
            added.append(int(match.group(1)))
    if len(added) != len(folders):
        fail(f"drc_windows.py gave {len(added)} lines for {len(folders)} draws")
    return added, result.stdout.splitlines()[-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--base")
    parser.add_argument("--first-seed", type=int, default=2)
    parser.add_argument("--parallel", type=int, default=2)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--max-draws", type=int, default=40)
    parser.add_argument("--die-width", type=float, required=True)
    parser.add_argument("--die-height", type=float, required=True)
    parser.add_argument("--columns", type=int, required=True)
    parser.add_argument("--rows", type=int, required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    folders = [args.base] if args.base else []
    seed = args.first_seed
    while True:
        if seed - args.first_seed >= args.max_draws:
            fail(f"{args.max_draws} draws ran without three in a row adding no window")
        seeds = range(seed, seed + args.parallel)
        with ThreadPoolExecutor(args.parallel) as pool:
            results = list(pool.map(lambda n: draw(args.config, n, args.jobs, os.path.join(args.out, f"s{n}")), seeds))
        for number, status in results:
            print(f"draw {number}: drc {status}", flush=True)
            if status != "pass":
                fail(f"draw {number} did not pass: {status}")
        folders += [os.path.join(args.out, f"s{n}") for n in seeds]
        seed += args.parallel
        added, total = count(args, folders)
        print(f"after seed {seed - 1}: {total}", flush=True)
        if len(added) >= 3 + (1 if args.base else 0) and not any(added[-3:]):
            print(f"drc_draws: the draws of seeds {seed - 3} to {seed - 1} added no window; {total}")
            return


if __name__ == "__main__":
    main()
