#!/usr/bin/env python3
"""Every handshake run fails on the RTL of release 1.1, which has the three reset faults, and passes on the current RTL."""
import json
import os
import re
import subprocess
import sys
import tarfile
import io
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECKS = Path(os.environ.get("CHECKS_DIR", ROOT / "build/checks"))
WORK = CHECKS / "tests/handshake"
RELEASE = "251b219"
RUNS = ["tap_reset", "acct_reset", "acct_done_reset", "acct_done_bist"]


def release_rtl():
    """The release's RTL and design.json under WORK, and its file list."""
    folder = WORK / f"release_{RELEASE}"
    archive = subprocess.run(["git", "-C", ROOT, "archive", RELEASE, "rtl", "design.json"], capture_output=True, check=True)
    with tarfile.open(fileobj=io.BytesIO(archive.stdout)) as tar:
        tar.extractall(folder)
    files = json.loads((folder / "design.json").read_text())["files"]
    return " ".join(str(folder / name) for name in files)


def checks(name, variables):
    """{run: (passed, line)} from one make handshake-checks, and make's exit status."""
    folder = WORK / name
    run = subprocess.run(["make", "--no-print-directory", "-C", ROOT, "handshake-checks", f"HANDSHAKE_DIR={folder}", *variables],
                         capture_output=True, text=True, timeout=1800)
    results = {}
    for line in run.stdout.splitlines():
        match = re.match(r"^handshake (\S+) (PASS|FAIL)\b", line)
        if match:
            results[match.group(1)] = (match.group(2) == "PASS", line)
    return results, run.returncode, run.stdout[-3000:] + run.stderr[-3000:]


passed = failed = 0
WORK.mkdir(parents=True, exist_ok=True)
for name, variables, should_pass in [
    # the release's synchronizer takes the start toggle, the MBIST_CTRL selection and tap_trst_n on bits 0 to 2
    ("release", [f"HANDSHAKE_RTL={release_rtl()}", "HANDSHAKE_DELAYS_tap_reset=u_mbist.u_tap_sync:0:40 "
                 "u_mbist.u_tap_sync:1:160 u_mbist.u_tap_sync:2:300"], False),
    ("current", [], True),
]:
    results, code, tail = checks(name, variables)
    for run in RUNS:
        run_passed, line = results.get(run, (None, f"handshake {run}: no verdict"))
        ok = run_passed is should_pass and (code == 0) is should_pass
        print(f"{'PASS' if ok else 'FAIL'} {name} RTL, {run} must {'pass' if should_pass else 'fail'}: {line}")
        passed += ok
        failed += not ok
    if any(results.get(run, (None,))[0] is not should_pass for run in RUNS):
        print(tail)
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
