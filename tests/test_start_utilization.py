#!/usr/bin/env python3
"""The starting utilization passes a floorplan at 54% and fails on a fuller one and on unreadable input."""
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts/start_utilization.py"

# 20 rows of 200 sites make a core of 10.8 x 5.4 um, 58.32 um2. An INVx1 is
# 0.162 x 0.27 um, so 720 of them fill 54.0% of it.
ROWS = 20
SITES = 200


def floorplan(inverters, components=True):
    rows = [f"ROW ROW_{row} asap7sc7p5t 0 {row * 270} {'N' if row % 2 == 0 else 'FS'} DO {SITES} BY 1 STEP 54 0 ;" for row in range(ROWS)]
    cells = [f"    - u_inv{index} INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;" for index in range(inverters)]
    cells += [f"    - tap{row} TAPCELL_ASAP7_75t_R + FIXED ( 0 {row * 270} ) N ;" for row in range(ROWS)]
    section = [f"COMPONENTS {len(cells)} ;", *cells, "END COMPONENTS"] if components else []
    return "\n".join(["VERSION 5.8 ;", "DESIGN small ;", "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 10800 5400 ) ;",
                      *rows, *section, "PINS 0 ;", "END PINS", "END DESIGN", ""])


CASES = [
    ("54% passes", floorplan(720), True, "RESULT starting utilization: 54.00%"),
    ("60% fails", floorplan(800), False, "utilization: 60.00% at the floorplan, not 54.0%"),
    ("48% fails", floorplan(640), False, "utilization: 48.00% at the floorplan, not 54.0%"),
    ("DEF without components fails", floorplan(720, components=False), False, "gave no starting utilization"),
    ("missing floorplan fails", None, False, "no file"),
]

passed = failed = 0
with tempfile.TemporaryDirectory() as folder:
    for name, text, should_pass, expected in CASES:
        path = Path(folder) / "floorplan.def"
        path.unlink(missing_ok=True)
        if text is not None:
            path.write_text(text)
        run = subprocess.run([sys.executable, CHECK, path, path], capture_output=True, text=True)
        ok = (run.returncode == 0) == should_pass and expected in run.stdout
        print(f"{'PASS' if ok else 'FAIL'} {name}")
        if not ok:
            print(run.stdout + run.stderr)
        passed += ok
        failed += not ok
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
