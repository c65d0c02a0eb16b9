#!/usr/bin/env python3
"""Collects the gated units' equivalence proofs into one summary, failing if any unit failed or did not run."""
import argparse
import sys
from pathlib import Path

# exit statuses of the equivalence checker
MEANING = {"0": "equal", "1": "NOT EQUAL", "2": "no answer"}


def status(path):
    return path.read_text().strip() if path.is_file() else None


def describe(code):
    if code is None:
        return "did not run"
    return f"{MEANING.get(code, 'could not run')} (exit {code})"


def verdict(folder, job):
    """(line, passed) of one unit."""
    work = folder / job
    release, own, whole = status(work / "release.rc"), status(work / "rtl.rc"), status(folder / f"{job}.rc")
    seconds = status(work / "seconds")
    passed = release == "0" and own == "0" and whole == "0"
    line = (f"{job}: against release 1.0 {describe(release)}, against its own RTL {describe(own)}, "
            f"{seconds + ' s' if seconds else 'no time'}, {'PASS' if passed else 'FAIL'}")
    if whole != "0" and release == "0" and own == "0":
        line += f" (the job stopped with exit {whole}, see {job}.log)"
    return line, passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder with JOB.rc, JOB.log and JOB/ of every unit")
    parser.add_argument("jobs", nargs="*")
    args = parser.parse_args()

    folder = Path(args.folder)
    lines, failed = [], []
    for job in args.jobs:
        line, passed = verdict(folder, job)
        lines.append(line)
        if not passed:
            failed.append(job)
    if not args.jobs:
        lines.append("no gated unit listed")
        failed.append("(none)")
    lines.append(f"gate equivalence: {len(args.jobs) - len(failed) if args.jobs else 0} of {len(args.jobs)} units pass"
                 + (f", failed: {' '.join(failed)}" if failed else ""))
    text = "\n".join(lines) + "\n"
    (folder / "summary.txt").write_text(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
