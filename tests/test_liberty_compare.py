#!/usr/bin/env python3
"""The Liberty comparison passes reports that agree and fails on a moved group, a lost arc and broken reports."""
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts/liberty_compare.py"

# One port of each group, with setup and hold slack, and for outputs the latest and earliest clock to output
INPUTS = {"ord_in_valid": (543.0, -258.8), "ret_data[0]": (471.1, -169.6), "ring_in_valid": (2354.6, -177.2),
          "tap_tms": (14692.5, -7.5), "rst_n": (1151.6, "INF"), "scan_in[0]": ("INF", -257.0), "test_mode": (0.0, 0.0)}
OUTPUTS = {"kill_ready": (-253.8, 504.8, 708.5, 512.8), "ord_out_valid": (-277.8, 437.4, 782.5, 445.4),
           "cxl_valid[0]": (-211.5, 428.8, 666.2, 436.8), "ring_out_valid": (1661.3, 487.2, 708.7, 495.2),
           "tap_tdo": (4596.4, 10299.2, 10373.6, 10307.2), "scan_out[0]": ("INF", 444.6, 779.8, 452.6),
           "kill_ack_data[31]": ("INF", "INF", "-Inf", "Inf")}


def report(view, inputs=INPUTS, outputs=OUTPUTS, extra=()):
    lines = [f"view {view} corner SS"]
    lines += [f"input {name} {' '.join(map(str, figures))}" for name, figures in inputs.items()]
    lines += ["unread kill_data[31]"] if view == "flat" else [f"input kill_data[31] INF INF"]
    lines += [f"output {name} {' '.join(map(str, figures))}" for name, figures in outputs.items()]
    if view == "flat":
        lines.append("latency core_clk 15342 330.8")
    return "\n".join(lines + list(extra) + ["end"]) + "\n"


def moved(outputs, port, shift):
    return {name: tuple(value + shift if name == port and isinstance(value, float) else value for value in figures)
            for name, figures in outputs.items()}


CASES = [
    ("reports that agree pass", report("flat"), report("model", outputs=moved(OUTPUTS, "cxl_valid[0]", 3.0)), None),
    ("verdicts 10 ps late in the model", report("flat"), report("model", outputs=moved(OUTPUTS, "ord_out_valid", 10.0)),
     "SS verdicts latest clock to output: model +10.0 ps from flat"),
    ("arc missing in the model", report("flat"), report("model", inputs={**INPUTS, "ret_data[0]": ("INF", "INF")}),
     "SS retires and credits setup slack: timed in one view only"),
    ("arc of one port missing in the model", report("flat", inputs={**INPUTS, "ord_in_data[0]": (600.0, -200.0)}),
     report("model", inputs={**INPUTS, "ord_in_data[0]": ("INF", -200.0)}),
     "timed in one view only, such as ['setup slack of ord_in_data[0]']"),
    ("port missing in the model", report("flat"), report("model", outputs={name: figures for name, figures in OUTPUTS.items()
                                                                          if name != "tap_tdo"}),
     "output ports differ between the views: ['tap_tdo']"),
    ("unparsed line", report("flat", extra=["input ord_in_data[0] 12.5"]), report("model"),
     "unparsed: input ord_in_data[0] 12.5"),
    ("report cut short", report("flat").replace("end\n", ""), report("model"), "ends early"),
    ("report of the other corner", report("flat").replace("corner SS", "corner FF"), report("model"), "does not start with"),
    ("port in no group", report("flat", inputs={**INPUTS, "spare_in": (10.0, 10.0)}),
     report("model", inputs={**INPUTS, "spare_in": (10.0, 10.0)}), "ports in no group: ['spare_in']"),
]

passed = failed = 0
with tempfile.TemporaryDirectory() as folder:
    for name, flat, model, expected in CASES:
        (Path(folder) / "flat_SS.txt").write_text(flat)
        (Path(folder) / "model_SS.txt").write_text(model)
        run = subprocess.run([sys.executable, CHECK, "--work", folder, "--reports-only", "--corner", "SS"],
                             capture_output=True, text=True)
        if expected:
            ok = run.returncode == 1 and expected in run.stdout
        else:
            ok = run.returncode == 0 and "cancels               latest clock to output" in run.stdout
        print(f"{'PASS' if ok else 'FAIL'} {name}")
        if not ok:
            print(run.stdout + run.stderr)
        passed += ok
        failed += not ok
    run = subprocess.run([sys.executable, CHECK, "--views", Path(folder) / "none", "--work", folder, "--corner", "SS"],
                         capture_output=True, text=True)
    ok = run.returncode == 1 and "views missing" in run.stdout
    print(f"{'PASS' if ok else 'FAIL'} missing views fail")
    passed += ok
    failed += not ok
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
