#!/usr/bin/env python3
"""The gate-open assertions stay quiet on the design and fire on a copy of each unit with one gate forced open."""
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MESSAGE = "clocked with no write or reset"
SHORT_RUN = "+test=rmw"

# (case, run, unit, enable as written, enable of the broken copy, message expected or None). The broken copy
# holds one gate open (the first where the unit has several), and that gate loads its registers under their
# own write selects, so only the assertion can fail the run.
CASES = [
    ("design passes", "+test=workload", None, None, None, None),
    ("desk gate forced open fails", SHORT_RUN, "ksg_flags", ".enable(desk_group[g] || rst),",
     ".enable(desk_group[g] || rst || g == 0),", "desk flags 0 to 31 " + MESSAGE),
    ("bank gate forced open fails", SHORT_RUN, "ksg_live_bank", ".enable(group_write[g] || rst),",
     ".enable(group_write[g] || rst || (BANK == 0 && g == 0)),", "row group 0 of bank 0 " + MESSAGE),
    ("counter account gate forced open fails", SHORT_RUN, "ksg_counters", ".enable(acct_take || rst),",
     ".enable(1'b1),", "account write data (u_acct_gate) " + MESSAGE),
    ("kill queue gate forced open fails", SHORT_RUN, "ksg_kill_manager", ".enable(dequeue || new_cmd || rst),",
     ".enable(1'b1),", "kill command queue (u_queue_gate) " + MESSAGE),
    ("cancel slot gate forced open fails", SHORT_RUN, "ksg_cancel_port", ".enable(fill || send || skip || rst),",
     ".enable(fill || send || skip || rst || PORT == 0),", "cancel port 0 word slots (u_slot_gate) " + MESSAGE),
    ("BIST status gate forced open fails", SHORT_RUN, "ksg_mbist",
     ".enable(check_main || check_symbol || check_queue || finish || start || rst),", ".enable(1'b1),",
     "BIST status (u_status_gate) " + MESSAGE),
]


def run(folder, name, files, plusargs):
    """Runs the testbench with the assertions on FILES; (make exit, log text)."""
    log = folder / f"{name}.log"
    result = subprocess.run(["make", "--no-print-directory", "gate-checks-run", f"GATE_CHECKS_RTL={' '.join(files)}",
                             f"GATE_CHECKS_TEST={plusargs}", f"GATE_CHECKS_LOG={log}"],
                            cwd=ROOT, capture_output=True, text=True)
    return result.returncode, log.read_text() if log.is_file() else ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", type=Path, default=ROOT / "build/checks/gate_checks/test")
    folder = parser.parse_args().work.resolve()
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)

    design = json.loads((ROOT / "design.json").read_text())["files"]
    failed = 0
    for index, (title, plusargs, unit, enable, broken, expected) in enumerate(CASES):
        files = list(design)
        if unit:
            text = (ROOT / "rtl" / f"{unit}.sv").read_text()
            if text.count(enable) != 1:
                print(f"FAIL: {title}: rtl/{unit}.sv does not hold '{enable}' exactly once")
                failed += 1
                continue
            copy = folder / f"case{index}" / f"{unit}.sv"
            copy.parent.mkdir()
            copy.write_text(text.replace(enable, broken))
            files = [str(copy) if file == f"rtl/{unit}.sv" else file for file in files]
        status, log = run(folder, f"case{index}", files, plusargs)
        fired = log.count(MESSAGE)
        if expected is None:
            ok = status == 0 and fired == 0 and log.rstrip().endswith("BENCH PASS")
        else:
            # every message must come from the forced gate
            ok = status != 0 and fired > 0 and fired == log.count(expected)
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'}: {title}: {plusargs}, exit {status}, {fired} assertion messages"
              + (f", expected '{expected}'" if expected else ""))
        if not ok:
            print("\n".join(log.splitlines()[-15:]))
    print(f"{len(CASES) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
