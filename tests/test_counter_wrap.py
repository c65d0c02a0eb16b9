#!/usr/bin/env python3
"""The counter wrap bench passes the RTL and fails on copies with a counter fault."""
import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
COUNTERS = "rtl/ksg_counters.sv"

# Each fault is one change of the counters, given for each form of the file that it has had
# (ungated, then with gated bytes) as a pattern that must match exactly once.
# Byte 1's carry flop loads only while the carry from byte 0 is set, as behind byte 1's clock
# gate, so it holds 1 after the wrap and byte 2 counts every cycle.
STUCK_CARRY = [
    (r"(\{carry\[i\]\[1\], count\[i\]\[1\]\} <= 9'\(count\[i\]\[1\]\) \+ 9'\(carry\[i\]\[0\]\);)", r"if (carry[i][0]) \1"),
    (r"carry\[i\] <= \{sum\[i\]\[2\]\[8\], sum\[i\]\[1\]\[8\], sum\[i\]\[0\]\[8\]\};",
     "carry[i] <= {sum[i][2][8], carry_any[0] ? sum[i][1][8] : carry[i][1], sum[i][0][8]};"),
]
# The order counter drops the event of the cycle after byte 1 wraps.
SKIP_INCREMENT = [
    (r"increment\[0\] <= \{2'd0, ev_order\};", "increment[0] <= {2'd0, ev_order && !carry[0][1]};"),
]
# The snapshot copies every byte at its first step and misses the carries in flight.
FLAT_SNAPSHOT = [
    (r"end else if \(snap_step\[k\]\) begin", "end else if (snap_step[0]) begin"),
    (r"\.enable\(snap_step\[k\] \|\| rst\),", ".enable(snap_step[0] || rst),"),
]

# (name, fault, whether the RTL copy misses a file, should pass)
CASES = [
    ("RTL passes", None, False, True),
    ("stuck carry into byte 2 fails", STUCK_CARRY, False, False),
    ("order counter skipping an increment fails", SKIP_INCREMENT, False, False),
    ("snapshot without byte stagger fails", FLAT_SNAPSHOT, False, False),
    ("missing RTL file fails", None, True, False),
]


def copy_rtl(folder, fault, missing):
    files = json.loads((ROOT / "design.json").read_text())["files"]
    if folder.exists():
        shutil.rmtree(folder)
    for name in files:
        (folder / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / name, folder / name)
    if fault:
        path = folder / COUNTERS
        for pattern, replacement in fault:
            text, changes = re.subn(pattern, replacement, path.read_text())
            if changes == 1:
                path.write_text(text)
                break
        else:
            return f"no form of the fault matches exactly one place in {COUNTERS}"
    if missing:
        (folder / COUNTERS).unlink()
    return None


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--work", type=Path, default=ROOT / "build/checks/counter_wrap/test")
work = parser.parse_args().work.resolve()

passed = failed = 0
for index, (name, fault, missing, should_pass) in enumerate(CASES):
    folder = work / f"case{index}"
    problem = copy_rtl(folder / "rtl_copy", fault, missing)
    if problem:
        print(f"FAIL {name}: {problem}")
        failed += 1
        continue
    run = subprocess.run(["make", "--no-print-directory", "-C", ROOT, "counter-wrap", f"WRAP_RTL={folder / 'rtl_copy'}",
                          f"WRAP_DIR={folder}"], capture_output=True, text=True, timeout=600)
    verdict = [line for line in run.stdout.splitlines() if line.startswith("counter_wrap PASS") or line.startswith("counter_wrap FAIL")]
    mismatches = [line for line in run.stdout.splitlines() if re.search(r"counter_wrap: .*: counter \d+ is ", line)]
    if should_pass:
        ok = run.returncode == 0 and verdict == ["counter_wrap PASS"]
    elif missing:
        ok = run.returncode != 0 and not verdict
    else:
        # a fault must fail on a counter value, not on a build error or a hang
        ok = run.returncode != 0 and len(verdict) == 1 and verdict[0].startswith("counter_wrap FAIL") and bool(mismatches)
    detail = verdict[0] if verdict else f"exit {run.returncode}, no verdict line"
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    for line in mismatches[:3]:
        print(f"    {line.split('counter_wrap: ', 1)[1]}")
    if not ok:
        print(run.stdout[-2000:] + run.stderr[-2000:])
    passed += ok
    failed += not ok
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
