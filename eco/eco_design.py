# ===========================================================================
# eco_design.py : points a patched design.json into its copy
# ===========================================================================

import argparse
import json
import sys
from pathlib import Path


def moved(path, copy):
    """The path inside the copy where the copy holds it, else the path as it was."""
    if isinstance(path, str) and (copy / path).exists():
        return (copy / path).as_posix()
    return path


def moved_list(paths, copy):
    return [moved(path, copy) for path in paths] if isinstance(paths, list) else paths


def main():
    parser = argparse.ArgumentParser(description="Rewrite the paths of a copied design.json to point into the copy.")
    parser.add_argument("design", help="design.json inside the copy, rewritten in place")
    parser.add_argument("copy", help="the copy's folder, relative to the project's root")
    arguments = parser.parse_args()

    copy = Path(arguments.copy)
    path = Path(arguments.design)
    design = json.loads(path.read_text())

    # The specification, the constraints and the flow stay the project's own.
    for key in ("files", "inc"):
        design[key] = moved_list(design.get(key), copy)
    design["model"] = moved(design.get("model"), copy)
    bench = design.get("bench") or {}
    for key in ("files", "inc", "data"):
        if key in bench:
            bench[key] = moved_list(bench[key], copy)

    missing = [name for name in design["files"] + bench.get("files", []) if not Path(name).exists()]
    if missing:
        print("eco_design: missing " + " ".join(missing))
        return 1

    next_path = path.with_suffix(".json.next")
    next_path.write_text(json.dumps(design, indent=1) + "\n")
    next_path.replace(path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
