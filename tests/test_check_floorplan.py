#!/usr/bin/env python3
"""The floorplan check passes on a small placed case and fails on broken copies of it."""
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests/cases/placed_small.def"
CHECK = ROOT / "scripts/check_floorplan.py"


def move_pin(text):
    """ord_in_data[5] goes just east of ord_in_data[9], out of the crossbar's order."""
    target = re.search(r"- ord_in_data\[9\] .*?\+ FIXED \( (\d+) (\d+) \)", text, re.S)
    x = int(target[1]) + 24
    return re.sub(r"(- ord_in_data\[5\] .*?\+ FIXED \( )\d+( \d+ \))", rf"\g<1>{x}\g<2>", text, count=1, flags=re.S)


def turn_bank(text):
    """Bank 3 turns its pins away from its channel."""
    return re.sub(r"(- u_sram_bank3\.u_macro fakeram_256x64 \+ FIXED \( \d+ \d+ \)) N ;", r"\1 FN ;", text, count=1)


def plain_flop(text):
    """One scan flop goes back to a plain flop."""
    return re.sub(r"SDFHx1_ASAP7_75t_R", "DFFHQNx1_ASAP7_75t_R", text, count=1)


CASES = [
    ("good case passes", None, None),
    ("pin out of the crossbar's order", move_pin, "the south edge leaves the crossbar's order"),
    ("bank facing away from its channel", turn_bank, "banks 2 and 3 does not face its channel"),
    ("plain flop outside the TAP", plain_flop, "flops outside the TAP are not scan flops"),
]

passed = failed = 0
text = CASE.read_text()
with tempfile.TemporaryDirectory() as folder:
    for name, damage, expected in CASES:
        path = Path(folder) / "case.def"
        broken = damage(text) if damage else text
        if damage and broken == text:
            print(f"FAIL {name}: the damage did not apply to the case")
            failed += 1
            continue
        path.write_text(broken)
        run = subprocess.run([sys.executable, CHECK, path], capture_output=True, text=True)
        if damage:
            ok = run.returncode != 0 and expected in run.stdout
        else:
            ok = run.returncode == 0
        print(f"{'PASS' if ok else 'FAIL'} {name}")
        if not ok:
            print(run.stdout + run.stderr)
        passed += ok
        failed += not ok
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
