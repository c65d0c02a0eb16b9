#!/usr/bin/env python3
"""The gated-unit equivalence proof passes on a copy of the bank and fails, as not equal, when one group's enable
misses its cancel term, so that a cancelled handle misses its edge."""
import argparse
import json
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
UNIT = "ksg_live_bank"
JOB = f"{UNIT}:BANK=2"
WRITE_TERMS = "group_write[g] = group_write[g] | ret_group[i][g] | cancel_group[i][g];"
WITHOUT_CANCEL = "group_write[g] = group_write[g] | ret_group[i][g];"


def status(path):
    return path.read_text().strip() if path.is_file() else "missing"


def prove(folder, name, source):
    """Runs one unit's proof with SOURCE in place of the bank's RTL; (make exit, release, own RTL) statuses."""
    files = json.loads((ROOT / "design.json").read_text())["files"]
    files = [str(source) if file == f"rtl/{UNIT}.sv" else file for file in files]
    work = folder / name
    with open(folder / f"{name}.log", "w") as log:
        result = subprocess.run(["make", "--no-print-directory", "gate-equiv-job", f"GATE_JOB={JOB}", f"GATE_WORK={work}",
                                 f"GATE_RTL={' '.join(files)}"], cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    return result.returncode, status(work / "release.rc"), status(work / "rtl.rc")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("parent", help="real folder (no link on its path) for the temporary work folder")
    args = parser.parse_args()

    text = (ROOT / "rtl" / f"{UNIT}.sv").read_text()
    if text.count(WRITE_TERMS) != 1:
        print(f"FAIL: the write terms of a bank group are not in rtl/{UNIT}.sv as expected")
        return 1

    Path(args.parent).mkdir(parents=True, exist_ok=True)
    folder = Path(tempfile.mkdtemp(prefix="test_gate_equiv.", dir=args.parent))
    (folder / "intact_source").mkdir()
    (folder / "broken_source").mkdir()
    intact, broken = folder / "intact_source" / f"{UNIT}.sv", folder / "broken_source" / f"{UNIT}.sv"
    intact.write_text(text)
    broken.write_text(text.replace(WRITE_TERMS, WITHOUT_CANCEL))

    # Expected: the intact copy is equal on both proofs. The broken one still
    # matches its own RTL, but not release 1.0 (exit 1, not equal).
    cases = [("intact copy passes", "intact", intact, (0, "0", "0")),
             ("enable without its cancel term fails as not equal", "broken", broken, (None, "1", "0"))]
    failed = 0
    for title, name, source, (make_exit, release, own) in cases:
        got = prove(folder, name, source)
        ok = got[1] == release and got[2] == own and (got[0] == 0 if make_exit == 0 else got[0] != 0)
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'}: {title}: make exit {got[0]}, checker exit against release 1.0 {got[1]}, "
              f"against its own RTL {got[2]} (expected {release} and {own}); logs in {folder}")
    print(f"RESULT gate equivalence test: {len(cases) - failed} of {len(cases)} cases as expected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
