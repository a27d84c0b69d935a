# ===========================================================================
# bench_base.py : verdict of the culled run on a netlist
# ===========================================================================

import argparse
import re
import sys
from pathlib import Path

CULLED_BIT = 43


def culled_frames(case_path):
    """Frames whose trailer the model sends with the culled bit set."""
    frames = set()
    for line in Path(case_path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["F"] and words[2] == "0" and int(words[3], 16) >> CULLED_BIT & 1:
            frames.add(int(words[1]))
    return frames


def main():
    parser = argparse.ArgumentParser(description="Pass when the run failed on the culled bit of culled trailers alone.")
    parser.add_argument("log", help="the simulator's log of the culled run")
    parser.add_argument("case", help="the run's case file")
    arguments = parser.parse_args()

    expected = culled_frames(arguments.case)
    text = Path(arguments.log).read_text(errors="replace")
    summary = re.search(r"^run culled: .*, (\d+) errors$", text, re.M)
    verdicts = re.findall(r"^BENCH (PASS|FAIL)$", text, re.M)
    differences = re.findall(r"^  frame (\d+) trailer bit (\d+) is (\S+), expected (\S+)$", text, re.M)

    # differing bits, as the bench printed them
    for frame, position, found, wanted in differences[:6]:
        print(f"  frame {frame} trailer bit {position} is {found}, expected {wanted}")
    if len(differences) > 6:
        print(f"  ... {len(differences) - 6} more")

    failures = []
    if summary is None or not verdicts:
        failures.append("the run did not end with its summary and verdict")
    elif verdicts[-1] == "PASS":
        failures.append("the bench passes on this netlist")
    else:
        others = [entry for entry in differences if entry[1:] != (str(CULLED_BIT), "0", "1")]
        missed = {int(entry[0]) for entry in differences if entry not in others}
        if others:
            failures.append(f"{len(others)} trailer bits differ other than bit {CULLED_BIT} read as 0")
        if missed != expected:
            failures.append(f"bit {CULLED_BIT} is missing in {len(missed)} trailers, the model sets it in {len(expected)}")
        if int(summary[1]) != len(differences):
            failures.append(f"{summary[1]} errors, of which {len(differences)} are trailer bits")
    if not expected:
        failures.append(f"the case file holds no trailer with bit {CULLED_BIT} set")

    if failures:
        print("eco_bench_base: FAIL " + "; ".join(failures))
        return 1
    print(f"eco_bench_base: PASS the run fails on bit {CULLED_BIT} of all {len(expected)} culled trailers, "
          "and on nothing else")
    return 0


if __name__ == "__main__":
    sys.exit(main())
