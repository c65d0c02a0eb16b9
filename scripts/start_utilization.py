#!/usr/bin/env python3
"""Starting utilization of the floorplan against 54%, as measured by the floorplan check."""
import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TARGET_PCT = 54.0
TIMEOUT_S = 300


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", help="the placed DEF")
    parser.add_argument("floorplan", help="the floorplan DEF")
    args = parser.parse_args()

    failures = []
    for path in (args.placed, args.floorplan):
        if not Path(path).is_file():
            failures.append(f"no file {path}")
    figure = None
    if not failures:
        # The floorplan check holds the figure to 54% within half a point. Its other items are judged there.
        try:
            run = subprocess.run([sys.executable, ROOT / "scripts/check_floorplan.py", args.placed, "--floorplan", args.floorplan],
                                 capture_output=True, text=True, timeout=TIMEOUT_S)
        except subprocess.TimeoutExpired:
            run = None
            failures.append(f"the floorplan check took over {TIMEOUT_S} s")
        if run is not None:
            found = re.search(r"^note: start utilization ([\d.]+)%$", run.stdout, re.M)
            if found:
                figure = float(found[1])
                failures += re.findall(r"^FAIL (utilization: .*)$", run.stdout, re.M)
            else:
                failures.append("the floorplan check gave no starting utilization: " + (run.stdout + run.stderr).strip()[-300:])
            others = len(re.findall(r"^FAIL (?!utilization:)", run.stdout, re.M))
            print(f"floorplan check on {args.placed} with {args.floorplan}: exit {run.returncode}, "
                  f"{others} failed items other than utilization (judged by that check)")

    for failure in failures:
        print(f"FAIL {failure}")
    shown = f"{figure:.2f}%" if figure is not None else "none"
    print(f"RESULT starting utilization: {shown}, target {TARGET_PCT:.0f}% within 0.5 points, {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
