#!/usr/bin/env python3
"""The reset bench passes the RTL and the synthesized netlist, and fails on copies with a reset pin tied off."""
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
WORK = ROOT / "build/checks/tests/reset_x"
NETLIST = ROOT / "build/flow/synth/bisha_ksg.v"

# (name, make target, variables, should pass)
CASES = [
    ("RTL passes", "reset-x-rtl", {}, True),
    ("RTL without rst_n fails", "reset-x-rtl", {"tie": "rst_n"}, False),
    ("RTL without ring_rst_n fails", "reset-x-rtl", {"tie": "ring_rst_n"}, False),
    ("netlist passes", "reset-x-netlist", {}, True),
    ("netlist without rst_n fails", "reset-x-netlist", {"tie": "rst_n"}, False),
    ("netlist without tap_trst_n fails", "reset-x-netlist", {"tie": "tap_trst_n"}, False),
    ("missing netlist fails", "reset-x-netlist", {"netlist": WORK / "none.v"}, False),
]

passed = failed = 0
for index, (name, target, options, should_pass) in enumerate(CASES):
    folder = WORK / f"case{index}"
    folder.mkdir(parents=True, exist_ok=True)
    variables = [f"RESET_X_DIR={folder}", f"RESET_X_NETLIST={options.get('netlist', NETLIST)}"]
    if target == "reset-x-rtl" and "tie" in options:
        top = folder / "bisha_ksg.sv"
        subprocess.run([sys.executable, ROOT / "scripts/sim_netlist.py", ROOT / "rtl/bisha_ksg.sv", top, "--tie-off", options["tie"]],
                       check=True, capture_output=True)
        variables.append(f"RESET_X_TOP={top}")
    if target == "reset-x-netlist" and "tie" in options:
        variables.append(f"RESET_X_TIE_OFF={options['tie']}")
    run = subprocess.run(["make", "--no-print-directory", "-C", ROOT, target, *variables], capture_output=True, text=True, timeout=1200)
    result = [line for line in run.stdout.splitlines() if line.startswith("RESULT reset X:")]
    if should_pass:
        ok = run.returncode == 0 and len(result) == 1 and result[0].endswith(", PASS")
    else:
        ok = run.returncode != 0 and (not result or (len(result) == 1 and result[0].endswith(", FAIL") and " 0 of " not in result[0]))
    print(f"{'PASS' if ok else 'FAIL'} {name}" + (f": {result[0]}" if result else ""))
    if not ok:
        print(run.stdout[-2000:] + run.stderr[-2000:])
    passed += ok
    failed += not ok
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
