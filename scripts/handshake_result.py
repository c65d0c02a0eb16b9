#!/usr/bin/env python3
"""Judges the handshake runs from their logs: a run passes only with simulator exit 0, its PASS line and no FAIL line."""
import argparse
import re
import sys
from pathlib import Path


def verdict(folder, run):
    """(line, passed) of one run."""
    log = folder / f"{run}.log"
    if not log.is_file():
        return f"handshake {run} FAIL: no log {log}", False
    text = log.read_text(errors="replace")
    exits = re.findall(r"^simulator exit (\d+) after (\d+) s$", text, re.M)
    if len(exits) != 1:
        return f"handshake {run} FAIL: no single exit line, the run did not end", False
    code, seconds = exits[0]
    passes = re.findall(rf"^HANDSHAKE PASS {re.escape(run)}$", text, re.M)
    fails = re.findall(r"^HANDSHAKE FAIL .*$", text, re.M)
    if fails:
        return f"handshake {run} FAIL: {fails[0].split(': ', 1)[-1]} (exit {code}, {seconds} s)", False
    if code == "124":
        return f"handshake {run} FAIL: time-out after {seconds} s", False
    if code != "0":
        return f"handshake {run} FAIL: simulator exit {code} without a result line", False
    if len(passes) != 1:
        return f"handshake {run} FAIL: exit 0 but no PASS line", False
    return f"handshake {run} PASS ({seconds} s)", True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder with RUN.log of every run")
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()

    failed = []
    for run in args.runs:
        line, passed = verdict(Path(args.folder), run)
        print(line)
        if not passed:
            failed.append(run)
    print(f"RESULT handshake runs {len(args.runs) - len(failed)} of {len(args.runs)} pass"
          + (f", failed: {' '.join(failed)}; FAIL" if failed else "; PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
