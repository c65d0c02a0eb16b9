#!/usr/bin/env python3
"""Judges the log of one testbench run: the simulator's exit, the bench's verdict and one of its figures."""
import argparse
import re
import sys
from pathlib import Path

TIMEOUT_EXIT = 124
VERDICT = re.compile(r"BENCH (PASS|FAIL)\b(.*)$")
ERRORS = re.compile(r"errors (\d+) at cycle (\d+), time (\S+)$")


def judge(log, figure, exit_code):
    failures = []
    if exit_code == TIMEOUT_EXIT:
        failures.append("the simulation timed out")
    elif exit_code != 0:
        failures.append(f"the simulator exited {exit_code}")
    path = Path(log)
    if not path.is_file():
        return failures + [f"no log {log}"], None, None

    values, verdicts, errors, messages = [], [], [], []
    pattern = re.compile(rf"FIGURE {re.escape(figure)} (\d+)$")
    for line in path.read_text(errors="replace").splitlines():
        line = line.strip()
        if found := pattern.fullmatch(line):
            values.append(int(found[1]))
        elif found := ERRORS.fullmatch(line):
            errors.append((int(found[1]), int(found[2])))
        elif found := VERDICT.match(line):
            verdicts.append(found[1])
            if found[2].startswith(":"):
                messages.append(line)

    if len(values) != 1:
        failures.append(f"{len(values)} lines of FIGURE {figure}, not one")
    if len(errors) != 1:
        failures.append(f"{len(errors)} error counts, not one: the bench did not finish")
    elif errors[0][0]:
        failures.append(f"the bench counted {errors[0][0]} errors")
    if verdicts[-1:] != ["PASS"]:
        failures.append(f"the bench's verdict is {verdicts[-1] if verdicts else 'missing'}, not PASS")
    failures += messages[:10]
    cycles = errors[0][1] if len(errors) == 1 else None
    return failures, values[0] if len(values) == 1 else None, cycles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--run", required=True, help="the bench run, for the report")
    parser.add_argument("--figure", required=True, help="the FIGURE line that the run must print once")
    parser.add_argument("--exit", type=int, default=0, dest="exit_code", help="the simulator's exit code")
    args = parser.parse_args()

    failures, value, cycles = judge(args.log, args.figure, args.exit_code)
    for failure in failures:
        print(f"FAIL {failure}")
    shown = value if value is not None else "none"
    length = f"{cycles} core cycles in all" if cycles is not None else "length unknown"
    print(f"RESULT bench {args.run}: {args.figure} {shown}, {length}, simulator exit {args.exit_code}; "
          f"{'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
