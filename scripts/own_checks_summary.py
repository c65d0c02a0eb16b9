#!/usr/bin/env python3
"""Collects the own checks' results into one summary: figure, limit and verdict of each, failing if any failed."""
import argparse
import re
import sys
from pathlib import Path


def verdict(folder, check):
    """(line, passed) of one check, from its output and exit status."""
    output, status = folder / f"{check}.out", folder / f"{check}.rc"
    if not output.is_file() or not status.is_file():
        return f"{check}: did not run (no {output.name} or {status.name})", False
    results = re.findall(r"^(?:\S+: )?RESULT (.*)$", output.read_text(), re.M)
    code = status.read_text().strip()
    if not results:
        return f"{check}: no result line, exit {code or 'unknown'}", False
    passed = code == "0" and all(result.endswith(("; PASS", ", PASS")) for result in results)
    lines = [f"{check}: {result}" for result in results]
    if code != "0" and all(result.endswith(("; PASS", ", PASS")) for result in results):
        lines.append(f"{check}: exit {code} after a passing result, FAIL")
    return "\n".join(lines), passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder with CHECK.out and CHECK.rc of every check")
    parser.add_argument("checks", nargs="+")
    args = parser.parse_args()

    folder = Path(args.folder)
    inputs = folder / "inputs.txt"
    lines, failed = [inputs.read_text().strip()] if inputs.is_file() else [], []
    for check in args.checks:
        line, passed = verdict(folder, check)
        lines.append(line)
        if not passed:
            failed.append(check)
    lines.append(f"own checks: {len(args.checks) - len(failed)} of {len(args.checks)} pass"
                 + (f", failed: {' '.join(failed)}" if failed else ""))
    text = "\n".join(lines) + "\n"
    (folder / "summary.txt").write_text(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
