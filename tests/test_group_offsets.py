#!/usr/bin/env python3
"""The group offset judge passes groups 350 ps apart, and fails on close groups, late line edges, a late scan_en and broken reports."""
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts/group_offsets.py"


def report(corner="FF", starts=(100, 550, 1000, 1450), spread=100, end=True):
    """Two flops a group, arriving from start to start + spread ps, and one macro clock pin on group 0."""
    lines = [f"corner {corner}"]
    for group, start in enumerate(starts):
        clock = f"scan_clk_g{group}"
        lines.append(f"arrival {clock} SDFHx1_ASAP7_75t_R u_g{group}_a/CLK {start:.3f} {start + 10:.3f}")
        lines.append(f"arrival {clock} SDFHx1_ASAP7_75t_L u_g{group}_b/CLK {start + spread - 10:.3f} {start + spread:.3f}")
    lines.append("arrival scan_clk_ring DFFHQNx1_ASAP7_75t_R u_ring/CLK 1460.0 1470.0")
    lines.append("arrival scan_clk_g0 fakeram_256x64 u_sram_bank0.u_macro/clk 900.0 2000.0")
    lines += [f"line g{group} {10 * group} {400.0 * group} {2500 + 420.0 * group} 2500 5000" for group in (1, 2, 3)]
    lines.append("scan_en 7 325.5 u_g3_b/SE")
    return "\n".join(lines + (["end"] if end else [])) + "\n"


CASES = [
    ("groups 350 ps apart pass", report(), True, "RESULT group offsets FF: smallest offset 350.0 ps"),
    ("scan_en 4.3 ns ahead of the next edge passes", report(), True, "scan_en ahead of the next edge by 4325.5 ps, limit 0 ps; PASS"),
    ("group 2 250 ps after group 1 fails", report(starts=(100, 550, 900, 1450)), False, "g2 starts 250.0 ps after the end of g1"),
    ("early ring flop counts in group 3", report().replace("u_ring/CLK 1460.0 1470.0", "u_ring/CLK 1100.0 1110.0"),
     False, "g3 starts 0.0 ps after the end of g2"),
    ("report of the other corner fails", report(corner="SS"), False, "report is for corner SS, not FF"),
    ("line slower than a period fails", report().replace("line g3 30 1200.0 3760.0", "line g3 30 1200.0 7600.0"), False,
     "line g3 passes the falling edge on -100.0 ps before scan_en may change"),
    ("line edge 20 ps ahead of the scan_en change fails", report().replace("line g3 30 1200.0 3760.0", "line g3 30 1200.0 7480.0"),
     False, "line g3 passes the falling edge on 20.0 ps before scan_en may change, under 50 ps"),
    ("line edge 60 ps ahead of the scan_en change passes", report().replace("line g3 30 1200.0 3760.0", "line g3 30 1200.0 7440.0"),
     True, "ahead of the scan_en change by 60.0 ps, limit 50 ps; scan_en ahead of the next edge by 4325.5 ps, limit 0 ps; PASS"),
    ("missing line figures fail", report().replace("line g2", "lime g2"), False, "unparsed"),
    ("scan_en 4.4 ns short of the next edge fails", report().replace("scan_en 7 325.5", "scan_en 7 -4400.0"), False,
     "scan_en reaches u_g3_b/SE 400.0 ps after the protocol's next edge allows"),
    ("missing scan_en figures fail", report().replace("scan_en 7 325.5 u_g3_b/SE\n", ""), False, "no scan_en figures"),
    ("no SE pin timed fails", report().replace("scan_en 7 325.5", "scan_en 0 325.5"), False, "no SE pin timed"),
    ("report cut short fails", report(end=False), False, "ends early"),
    ("unparsed line fails", report().replace("arrival scan_clk_g1 SDFHx1_ASAP7_75t_R u_g1_a/CLK 550.000",
                                             "arrival scan_clk_g1 SDFHx1_ASAP7_75t_R u_g1_a/CLK NaN"), False, "unparsed"),
    ("group without flops fails", "\n".join(line for line in report().splitlines() if "scan_clk_g2" not in line) + "\n",
     False, "group g2 has no flop"),
    ("missing report fails", None, False, "no arrival report"),
]

passed = failed = 0
with tempfile.TemporaryDirectory() as folder:
    for name, text, should_pass, expected in CASES:
        path = Path(folder) / "offsets_FF.txt"
        path.unlink(missing_ok=True)
        if text is not None:
            path.write_text(text)
        run = subprocess.run([sys.executable, CHECK, "--corner", "FF", "--report", path], capture_output=True, text=True)
        ok = (run.returncode == 0) == should_pass and expected in run.stdout
        print(f"{'PASS' if ok else 'FAIL'} {name}")
        if not ok:
            print(run.stdout + run.stderr)
        passed += ok
        failed += not ok

    # A layout that is not there ends the check before the timing run
    run = subprocess.run([sys.executable, CHECK, "--corner", "SS", "--def", Path(folder) / "none.def", "--work", folder],
                         capture_output=True, text=True)
    ok = run.returncode != 0 and "no layout" in run.stdout
    print(f"{'PASS' if ok else 'FAIL'} missing layout fails")
    if not ok:
        print(run.stdout + run.stderr)
    passed += ok
    failed += not ok
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
