#!/usr/bin/env python3
"""The threshold share check passes a small netlist and DEF, and fails on broken or too fast copies."""
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts/vt_share.py"

# Ten logic cells, three of them SLVT, and SLVT fillers that do not count
NETLIST = """module small (a, y);
  input a;
  output y;
  wire [9:0] n;
  INVx1_ASAP7_75t_R u0 (.A(a), .Y(n[0]));
  BUFx2_ASAP7_75t_R u1 (.A(n[0]), .Y(n[1]));
  INVx1_ASAP7_75t_L u2 (.A(n[1]), .Y(n[2]));
  AND2x2_ASAP7_75t_L u3 (.A(n[2]), .B(a), .Y(n[3]));
  INVx1_ASAP7_75t_SL u4 (.A(n[3]), .Y(n[4]));
  INVx1_ASAP7_75t_SL u5 (.A(n[4]), .Y(n[5]));
  BUFx2_ASAP7_75t_SL u6 (.A(n[5]), .Y(n[6]));
  INVx1_ASAP7_75t_R u7 (.A(n[6]), .Y(n[7]));
  INVx1_ASAP7_75t_R \\u8.name  (.A(n[7]), .Y(n[8]));
  DFFHQNx1_ASAP7_75t_R u9 (.D(n[8]), .CLK(a), .QN(y));
  FILLER_ASAP7_75t_SL fill0 ();
  FILLER_ASAP7_75t_SL fill1 ();
  DECAPx2_ASAP7_75t_SL decap0 ();
  TAPCELL_ASAP7_75t_SL tap0 ();
  fakeram_256x64 u_macro (.clk(a));
endmodule
"""


def as_def(netlist):
    lines = []
    for line in netlist.splitlines():
        words = line.split()
        if len(words) >= 2 and (words[0].endswith(("_R", "_L", "_SL")) or words[0].startswith("fake")):
            lines.append(f"    - {words[1]} {words[0]} + PLACED ( 0 0 ) N ;")
    return ("VERSION 5.8 ;\nDESIGN small ;\nUNITS DISTANCE MICRONS 1000 ;\n"
            f"COMPONENTS {len(lines)} ;\n" + "\n".join(lines) + "\nEND COMPONENTS\nEND DESIGN\n")


def one_more_slvt(text):
    """A fourth logic cell goes to SLVT: 40% of ten."""
    return text.replace("INVx1_ASAP7_75t_R u7", "INVx1_ASAP7_75t_SL u7")


def garbled(text):
    """A statement that is neither a declaration nor an instance."""
    return text.replace("  INVx1_ASAP7_75t_R u7", "  INVx1_ASAP7_75t_R = u7;\n  INVx1_ASAP7_75t_R u7")


def foreign_cell(text):
    """A master from another library."""
    return text.replace("INVx1_ASAP7_75t_R u0", "sky130_fd_sc_hd__inv_1 u0")


def short_def(text):
    """The DEF declares more components than it lists."""
    return text.replace("COMPONENTS 15 ;", "COMPONENTS 16 ;")


CASES = [
    ("good netlist passes at 30%", "v", None, "RESULT SLVT share: 30.00% of 10 cells"),
    ("good DEF passes at 30%", "def", None, "RESULT SLVT share: 30.00% of 10 cells"),
    ("40% SLVT fails", "v", one_more_slvt, "SLVT share 40.00% is above 35%"),
    ("40% SLVT fails in a DEF", "def", one_more_slvt, "SLVT share 40.00% is above 35%"),
    ("unparsed statement fails", "v", garbled, "statements unparsed"),
    ("foreign master fails", "v", foreign_cell, "neither kit cells nor macros"),
    ("short COMPONENTS section fails", "def", short_def, "16 components declared, 15 read"),
    ("missing file fails", "missing", None, "cannot read"),
]

passed = failed = 0
with tempfile.TemporaryDirectory() as folder:
    for name, kind, damage, expected in CASES:
        path = Path(folder) / f"small.{'def' if kind == 'def' else 'v'}"
        path.unlink(missing_ok=True)
        if kind != "missing":
            text = NETLIST if kind == "v" else as_def(NETLIST)
            if damage:
                text = damage(text) if kind == "v" or damage is short_def else as_def(damage(NETLIST))
            path.write_text(text)
        run = subprocess.run([sys.executable, CHECK, path], capture_output=True, text=True)
        should_pass = damage is None and kind != "missing"
        ok = (run.returncode == 0) == should_pass and expected in run.stdout
        print(f"{'PASS' if ok else 'FAIL'} {name}")
        if not ok:
            print(run.stdout + run.stderr)
        passed += ok
        failed += not ok
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
