# ===========================================================================
# new_logic_mutants.py : every mutant of ECO 1's logic against the bench
# ===========================================================================

import argparse
import json
import re
import shlex
import subprocess
import sys
import tempfile
from dataclasses import dataclass
from pathlib import Path

RUN_SECONDS = 300


@dataclass
class Mutant:
    module: str
    change: str
    original: str
    mutated: str
    equivalent: str = ""     # why no input can show it, for a mutant that no run is to catch


TESTER = "frb_ring_tester"
GATHER = "frb_gather"
TESTED = "assign test_culled = test_valid & ~test_item.eof & ~test_item.ring[0].valid;"
CLEAR  = "if (!rst_n || take_trailer)\n      culled <= 1'b0;"
SET    = "else if (test_culled)\n      culled <= 1'b1;"
LOAD   = "assign trailer_load = rst_n && take_trailer;"
MERGE  = "first_word.entries[43] = first_word.entries[43] | (trailer_load & culled);"


def tested(old, new):
    return TESTED, TESTED.replace(old, new, 1)


MUTANTS = [
    Mutant(TESTER, "test_valid term dropped", *tested("test_valid & ", "")),
    Mutant(TESTER, "test_valid stuck at 0", *tested("test_valid &", "1'b0 &")),
    Mutant(TESTER, "test_valid ORed in", *tested("test_valid &", "test_valid |")),
    Mutant(TESTER, "end-of-frame term dropped", *tested("~test_item.eof & ", "")),
    Mutant(TESTER, "end-of-frame term not inverted", *tested("~test_item.eof", "test_item.eof")),
    Mutant(TESTER, "outer ring term dropped", *tested(" & ~test_item.ring[0].valid", "")),
    Mutant(TESTER, "outer ring term not inverted", *tested("~test_item.ring[0]", "test_item.ring[0]")),
    Mutant(TESTER, "outer ring valid stuck at 1", *tested("test_item.ring[0].valid", "1'b1")),
    Mutant(TESTER, "middle ring in place of the outer", *tested("ring[0].valid", "ring[1].valid")),
    Mutant(TESTER, "inner ring in place of the outer", *tested("ring[0].valid", "ring[2].valid")),
    Mutant(TESTER, "outer skip range in place of its range", *tested("ring[0].valid", "ring[0].skip_valid")),
    Mutant(GATHER, "flag keeps its value through reset", CLEAR, CLEAR.replace("!rst_n || ", "")),
    Mutant(GATHER, "flag kept when the trailer is taken", CLEAR, CLEAR.replace(" || take_trailer", "")),
    Mutant(GATHER, "flag never set", SET, SET.replace("(test_culled)", "(1'b0)")),
    Mutant(GATHER, "flag set on every cycle", SET, SET.replace("(test_culled)", "(1'b1)")),
    Mutant(GATHER, "trailer load without the reset term", LOAD, LOAD.replace("rst_n && ", ""),
           equivalent="in reset station_valid is cleared with the load, so the station's word is never passed on"),
    Mutant(GATHER, "trailer load stuck at 1 in the merge", MERGE, MERGE.replace("(trailer_load &", "(1'b1 &")),
    Mutant(GATHER, "trailer load stuck at 0 in the merge", MERGE, MERGE.replace("(trailer_load &", "(1'b0 &")),
    Mutant(GATHER, "flag stuck at 0 in the merge", MERGE, MERGE.replace("& culled)", "& 1'b0)")),
    Mutant(GATHER, "flag stuck at 1 in the merge", MERGE, MERGE.replace("& culled)", "& 1'b1)")),
    Mutant(GATHER, "flag merged into entry bit 42", MERGE, MERGE.replace("[43]", "[42]")),
]


def run_bench(sim, files, models, bench, plusargs, folder, name):
    """True when the run passes: its last verdict is BENCH PASS and the simulator ended cleanly."""
    log = folder / (re.sub(r"[^\w=.-]+", "_", name) + ".log")
    command = sim + files + models + [bench, "--top", "frb_tb"] + plusargs
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=RUN_SECONDS, errors="replace")
    except subprocess.TimeoutExpired:
        log.write_text(f"timed out after {RUN_SECONDS} s\n")
        return False, "timed out"
    log.write_text(result.stdout)
    verdicts = re.findall(r"^BENCH (PASS|FAIL)$", result.stdout, re.M)
    if result.returncode == 0 and verdicts and verdicts[-1] == "PASS":
        return True, "BENCH PASS"
    return False, f"BENCH {verdicts[-1]}" if verdicts else f"no verdict, exit {result.returncode}"


def main():
    parser = argparse.ArgumentParser(description="Run each mutant of the new logic against the bench's runs.")
    parser.add_argument("design", help="the patched copy's design.json")
    parser.add_argument("--sim", required=True, help="the simulator's command, run with files, --top and plusargs")
    parser.add_argument("--models", nargs="*", default=[], help="models of the macros and clock gates")
    parser.add_argument("--only", nargs="*", help="plusargs of the runs to use, instead of all the bench's runs")
    parser.add_argument("--out", required=True, help="folder for the logs")
    arguments = parser.parse_args()

    design = json.loads(Path(arguments.design).read_text())
    files = design["files"]
    bench = design["bench"]["files"][0]
    runs = arguments.only if arguments.only is not None else design["bench"]["plusargs"]
    # the culled run first, since it catches most of them soonest
    runs = sorted(runs, key=lambda run: "culled" not in run)
    sim = shlex.split(arguments.sim)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # no mutant: every run must pass
    clean = out / "none"
    clean.mkdir(exist_ok=True)
    broken = []
    for run in runs:
        passed, text = run_bench(sim, files, arguments.models, bench, shlex.split(run), clean, run)
        if not passed:
            broken.append(f"{run} ({text})")
    if broken:
        print("new_logic_mutants: FAIL without a mutant, runs fail: " + ", ".join(broken))
        return 1

    sources = {Path(name).stem: name for name in files}
    caught = survived = listed = 0
    failures = []
    with tempfile.TemporaryDirectory(prefix="mutants_", dir=out) as scratch:
        for number, mutant in enumerate(MUTANTS):
            source = Path(sources[mutant.module])
            text = source.read_text()
            if text.count(mutant.original) != 1 or mutant.original == mutant.mutated:
                print(f"new_logic_mutants: FAIL mutant {number} ({mutant.change}) does not match {source} once")
                return 1
            folder = Path(scratch) / str(number)
            folder.mkdir()
            (folder / source.name).write_text(text.replace(mutant.original, mutant.mutated))
            mutated_files = [str(folder / source.name) if name == str(source) else name for name in files]
            logs = out / str(number)
            logs.mkdir(exist_ok=True)

            killer = None
            for run in runs:
                passed, text_run = run_bench(sim, mutated_files, arguments.models, bench, shlex.split(run), logs, run)
                if not passed:
                    killer = f"{run} ({text_run})"
                    break

            if mutant.equivalent:
                listed += 1
                verdict = "not caught, listed as equivalent" if killer is None else f"caught by {killer}"
                if killer is not None:
                    failures.append(f"mutant {number} is listed as equivalent but was caught")
            elif killer is None:
                survived += 1
                verdict = "SURVIVED"
                failures.append(f"mutant {number} survived")
            else:
                caught += 1
                verdict = f"caught by {killer}"
            print(f"  {number:2d} {mutant.module}: {mutant.change}: {verdict}")

    total = len(MUTANTS) - listed
    if failures:
        print(f"new_logic_mutants: FAIL {caught} of {total} caught; " + "; ".join(failures))
        return 1
    print(f"new_logic_mutants: PASS {caught} of {total} caught, {listed} listed as equivalent and not caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
