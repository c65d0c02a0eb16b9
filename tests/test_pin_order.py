#!/usr/bin/env python3
"""The pin order check passes a small placed case and fails on broken copies of it or of the order."""
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests/cases/placed_small.def"
ORDER = ROOT / "constraints/crossbar_pin_order.txt"
CHECK = ROOT / "scripts/pin_order.py"


def place_of(text, pin):
    found = re.search(rf"- {re.escape(pin)} .*?\+ FIXED \( (-?\d+) (-?\d+) \)", text, re.S)
    return int(found[1]), int(found[2])


def move(text, pin, x, y):
    return re.sub(rf"(- {re.escape(pin)} .*?\+ FIXED \( )-?\d+ -?\d+( \))", rf"\g<1>{x} {y}\g<2>", text, count=1, flags=re.S)


def swap_bits(text):
    """ret_data[3] and ret_data[4] trade places."""
    first, second = place_of(text, "ret_data[3]"), place_of(text, "ret_data[4]")
    return move(move(text, "ret_data[3]", *second), "ret_data[4]", *first)


def lift_pin(text):
    """kill_ready leaves the south edge for the north edge."""
    x, _ = place_of(text, "kill_ready")
    return move(text, "kill_ready", x, int(re.search(r"DIEAREA \( \S+ \S+ \) \( \S+ (\d+) \)", text)[1]) - 42)


def lower_pin(text):
    """scan_en comes down to the south edge, just east of the last crossbar pin."""
    x, y = place_of(text, "cxl_credit[3]")
    return move(text, "scan_en", x + 48, y)


def drop_pin(text):
    """cxl_data[64] is not in the layout."""
    return re.sub(r"\n    - cxl_data\[64\] .*?;\n", "\n", text, count=1, flags=re.S)


def turn_pin(text):
    """ord_out_valid is drawn above its origin and turned south, which keeps it on the south edge."""
    return re.sub(r"(- ord_out_valid .*?\+ LAYER M5 )\( -12 -42 \) \( 12 42 \)(\s*\+ FIXED \( \d+ )42 \) N",
                  r"\g<1>( -12 0 ) ( 12 84 )\g<2>84 ) S", text, count=1, flags=re.S)


def bad_range(order):
    return order.replace("kill_data[0:31]", "kill_data[0..31]")


CASES = [
    ("good case passes", None, None, None),
    ("pin turned south passes", turn_pin, None, None),
    ("two bits swapped", swap_bits, None, "leaves the list's order, such as ret_data[4] west of ret_data[3]"),
    ("listed pin on the north edge", lift_pin, None, "listed pins are off the south edge, such as ['kill_ready']"),
    ("unlisted pin on the south edge", lower_pin, None, "not in the list, such as ['scan_en']"),
    ("listed pin missing", drop_pin, None, "listed pins are not in the layout, such as ['cxl_data[64]']"),
    ("unreadable order line", None, bad_range, "kill_data[0..31] unread"),
]

passed = failed = 0
text, order = CASE.read_text(), ORDER.read_text()
with tempfile.TemporaryDirectory() as folder:
    for name, damage, damage_order, expected in CASES:
        layout, listing = Path(folder) / "case.def", Path(folder) / "order.txt"
        broken = damage(text) if damage else text
        broken_order = damage_order(order) if damage_order else order
        if (damage and broken == text) or (damage_order and broken_order == order):
            print(f"FAIL {name}: the damage did not apply to the case")
            failed += 1
            continue
        layout.write_text(broken)
        listing.write_text(broken_order)
        run = subprocess.run([sys.executable, CHECK, layout, "--order", listing, "--output", Path(folder) / "pins.txt"],
                             capture_output=True, text=True)
        if expected:
            ok = run.returncode == 1 and expected in run.stdout
        else:
            ok = run.returncode == 0 and (Path(folder) / "pins.txt").read_text().count("\n") == 538 + 3
        print(f"{'PASS' if ok else 'FAIL'} {name}")
        if not ok:
            print(run.stdout + run.stderr)
        passed += ok
        failed += not ok
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
