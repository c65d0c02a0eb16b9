#!/usr/bin/env python3
"""The bench log judge passes a finished bist run and fails on broken copies of its log."""
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts/bench_result.py"

# The lines of a netlist bist run that the judge reads, with some it ignores
LOG = """netlist.v:1: warning: bisha_ksg has no time unit, while other elements have one [row 10]
FIGURE init_cycles 258
FIGURE kill_slots 2
bist: 535 live orders before BIST
FIGURE bist_cycles 2819
bist: passes 7, flush cycles 0, stale skips 0, full-queue words 0
errors 0 at cycle 10725, time 10403370
BENCH PASS
"""

CASES = [
    ("finished run passes", LOG, 0, None),
    ("bench failure", LOG.replace("errors 0", "errors 1").replace("BENCH PASS",
                                  "BENCH FAIL: cycle 4410: bist: status 04012, expected done and passing\nBENCH FAIL: 1 errors"),
     0, "the bench counted 1 errors"),
    ("no cycle count", LOG.replace("FIGURE bist_cycles 2819\n", ""), 0, "0 lines of FIGURE bist_cycles"),
    ("cut off before the end", LOG.split("errors 0")[0], 0, "the bench did not finish"),
    ("simulator error", LOG, 1, "the simulator exited 1"),
    ("time-out", LOG.split("FIGURE bist_cycles")[0], 124, "the simulation timed out"),
    ("no log", None, 0, "no log"),
]

passed = failed = 0
with tempfile.TemporaryDirectory() as folder:
    for name, text, exit_code, expected in CASES:
        log = Path(folder) / "sim.log"
        log.unlink(missing_ok=True)
        if text is not None:
            log.write_text(text)
        run = subprocess.run([sys.executable, CHECK, log, "--run", "bist", "--figure", "bist_cycles", "--exit", str(exit_code)],
                             capture_output=True, text=True)
        if expected:
            ok = run.returncode == 1 and expected in run.stdout and run.stdout.rstrip().endswith("FAIL")
        else:
            ok = run.returncode == 0 and "bist_cycles 2819" in run.stdout
        print(f"{'PASS' if ok else 'FAIL'} {name}")
        if not ok:
            print(run.stdout + run.stderr)
        passed += ok
        failed += not ok
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
