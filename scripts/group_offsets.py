#!/usr/bin/env python3
"""Shift-clock offsets between the scan groups at their flops, and the delay lines and scan_en's tree against the scan_en change, at one corner."""
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MIN_OFFSET_PS = 300.0
# Least time from a line's last falling edge to the scan_en change, derived in
# "Configuration ring, counters and test", section "Scan protocol"
MIN_SCAN_EN_MARGIN_PS = 50.0
# The late side: the tester changes scan_en one period after the last falling
# edge and may take 1 ns to do it (the shift ports' input budget), and the next
# rising edge follows 7.5 ns after that point. The timing run launches scan_en
# from a falling edge, 2.5 ns ahead of the next rising edge, so the protocol
# adds 5 ns to its slack.
PROTOCOL_EXTRA_PS = 5000.0
TESTER_PS = 1000.0
MIN_LATE_MARGIN_PS = 0.0
TIMEOUT_S = 1200

# Group of a register clock: the root mux that drives it. The ring node's mux
# takes group 3's delay line in test mode, so its flops are group 3.
GROUPS = {"scan_clk_g0": "g0", "scan_clk_g1": "g1", "scan_clk_g2": "g2", "scan_clk_g3": "g3", "scan_clk_ring": "g3"}
ORDER = ["g0", "g1", "g2", "g3"]
FLOP = re.compile(r"(DFF|SDF)\w*_ASAP7_75t_(R|L|SL)$")
NUMBER = r"(-?[\d.]+(?:e[-+]?\d+)?)"
LINE = re.compile(rf"arrival (\S+) (\S+) (\S+) {NUMBER} {NUMBER}$")
DELAY_LINE = re.compile(rf"line (g[123]) (\d+) {NUMBER} {NUMBER} {NUMBER} {NUMBER}$")
SCAN_ENABLE = re.compile(rf"scan_en (\d+) {NUMBER} (\S+)$")


def routed(layout):
    """Whether the DEF's signal nets carry wires."""
    text = layout.read_text()
    start = text.find("\nNETS ")
    return start >= 0 and "+ ROUTED M" in text[start:text.find("\nEND NETS", start)]


def run_sta(corner, layout, spef, work):
    """Runs the arrival report in OpenROAD and returns the report's path."""
    work.mkdir(parents=True, exist_ok=True)
    report = work / f"offsets_{corner}.txt"
    log = work / f"offsets_{corner}.log"
    report.unlink(missing_ok=True)
    extract = not spef and routed(layout)
    print("parasitics: " + (str(spef) if spef else "extracted from the routed wires with the kit's rules" if extract
                            else "estimated from placement"))
    environment = dict(os.environ, OFFSET_CORNER=corner, OFFSET_DEF=str(layout), OFFSET_SPEF=str(spef or ""),
                       OFFSET_EXTRACT=str(int(extract)), OFFSET_REPORT=str(report), THREADS=os.environ.get("THREADS", "4"))
    environment.setdefault("MACROS", "fakeram_256x64 fakeram7_256x256 fakeram7_64x256 fakeregfile_128x64")
    with open(log, "w") as stream:
        try:
            run = subprocess.run(["openroad", "-no_init", "-exit", str(ROOT / "scripts/group_offsets.tcl")], cwd=ROOT,
                                 env=environment, stdout=stream, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
        except subprocess.TimeoutExpired:
            raise SystemExit(f"FAIL group offsets {corner}: timing run exceeded {TIMEOUT_S} s, see {log}")
    if run.returncode != 0:
        raise SystemExit(f"FAIL group offsets {corner}: timing run exited {run.returncode}, see {log}")
    return report


def judge(report, corner=None, spans=None):
    failures = []
    if not Path(report).is_file():
        return [f"no arrival report {report}"], None, None, None
    lines = Path(report).read_text().splitlines()
    if not lines or not lines[0].startswith("corner "):
        return [f"{report} has no corner line"], None, None, None
    found_corner = lines[0].split()[1]
    if corner and found_corner != corner:
        failures.append(f"report is for corner {found_corner}, not {corner}")
    if lines[-1:] != ["end"]:
        failures.append(f"{report} ends early, without its end line")

    arrivals = {group: [] for group in ORDER}
    delay_lines = {}
    scan_enable = None
    skipped = {}
    for number, line in enumerate(lines[1:-1], 2):
        if found := DELAY_LINE.fullmatch(line.strip()):
            delay_lines[found[1]] = (int(found[2]), *map(float, found.groups()[2:]))
            continue
        if found := SCAN_ENABLE.fullmatch(line.strip()):
            scan_enable = (int(found[1]), float(found[2]), found[3])
            continue
        match = LINE.fullmatch(line.strip())
        if not match:
            failures.append(f"line {number} unparsed: {line[:80]}")
            continue
        clock, master, pin, early, late = match.groups()
        if clock not in GROUPS:
            failures.append(f"line {number}: unknown clock {clock}")
            continue
        if not FLOP.match(master):
            skipped[master] = skipped.get(master, 0) + 1
            continue
        arrivals[GROUPS[clock]].append((float(early), float(late), pin))

    print(f"corner {found_corner}")
    if skipped:
        print("not flops, left out: " + ", ".join(f"{count} {master}" for master, count in sorted(skipped.items())))
    spans = {} if spans is None else spans
    for group in ORDER:
        if not arrivals[group]:
            failures.append(f"group {group} has no flop")
            continue
        first = min(arrivals[group])
        last = max(arrivals[group], key=lambda item: item[1])
        spans[group] = (first[0], last[1])
        print(f"group {group}: {len(arrivals[group])} flops, earliest {first[0]:.1f} ps ({first[2]}), latest {last[1]:.1f} ps ({last[2]})")

    # The protocol moves scan_en one period after the last falling edge of
    # scan_clk, which must come after every line has passed that edge on.
    # The line's delay is taken from its start, so the common path to it counts
    # on both sides.
    tightest = None
    for group in ORDER[1:]:
        if group not in delay_lines:
            failures.append(f"no delay line figures for {group}")
            continue
        stages, rise, fall, falling, period = delay_lines[group]
        margin = period - (fall - falling)
        tightest = margin if tightest is None else min(tightest, margin)
        print(f"line {group}: {stages} stages, latest rising edge at its end {rise:.1f} ps, falling edge {fall - falling:.1f} ps "
              f"after the one at its start, {margin:.1f} ps before scan_en may change, limit {MIN_SCAN_EN_MARGIN_PS:.0f} ps")
        if not stages:
            failures.append(f"line {group} has no stage")
        if margin < MIN_SCAN_EN_MARGIN_PS:
            failures.append(f"line {group} passes the falling edge on {margin:.1f} ps before scan_en may change, "
                            f"under {MIN_SCAN_EN_MARGIN_PS:.0f} ps")

    late = None
    if scan_enable is None:
        failures.append("no scan_en figures")
    elif scan_enable[0] == 0:
        failures.append("no SE pin timed from scan_en")
    else:
        pins, slack, pin = scan_enable
        late = slack + PROTOCOL_EXTRA_PS - TESTER_PS
        print(f"scan_en: {pins} SE pins, worst setup slack {slack:.1f} ps at {pin} from a falling edge, {late:.1f} ps at the "
              f"protocol's next edge after the tester's {TESTER_PS:.0f} ps, limit {MIN_LATE_MARGIN_PS:.0f} ps")
        if late < MIN_LATE_MARGIN_PS:
            failures.append(f"scan_en reaches {pin} {-late:.1f} ps after the protocol's next edge allows")

    smallest = None
    for earlier, later in zip(ORDER, ORDER[1:]):
        if earlier not in spans or later not in spans:
            continue
        offset = spans[later][0] - spans[earlier][1]
        smallest = offset if smallest is None else min(smallest, offset)
        verdict = "PASS" if offset >= MIN_OFFSET_PS else "FAIL"
        print(f"offset {earlier} to {later}: {offset:.1f} ps, limit {MIN_OFFSET_PS:.0f} ps, {verdict}")
        if offset < MIN_OFFSET_PS:
            failures.append(f"{later} starts {offset:.1f} ps after the end of {earlier}, under {MIN_OFFSET_PS:.0f} ps")
    return failures, smallest, tightest, late


def write_table(path, corner, report, spans, smallest, tightest, late, failures):
    lines = [f"# Shift-clock edges at the flops of each scan group at {corner}, ps, written by scripts/group_offsets.py",
             f"# from {Path(report).name}; a group's offset is its earliest edge less the latest edge of the group before",
             f"{'group':<6} {'earliest':>9} {'latest':>9} {'offset':>9}"]
    for index, group in enumerate(ORDER):
        if group not in spans:
            lines.append(f"{group:<6} {'none':>9} {'none':>9} {'-':>9}")
            continue
        before = ORDER[index - 1] if index else None
        offset = f"{spans[group][0] - spans[before][1]:9.1f}" if before in spans else f"{'-':>9}"
        lines.append(f"{group:<6} {spans[group][0]:9.1f} {spans[group][1]:9.1f} {offset}")
    figure = f"{smallest:.1f} ps" if smallest is not None else "none"
    margin = f"{tightest:.1f} ps" if tightest is not None else "none"
    lines.append(f"smallest offset {figure}, limit {MIN_OFFSET_PS:.0f} ps")
    lines.append(f"last delay-line edge ahead of the scan_en change by {margin}")
    spare = f"{late:.1f} ps" if late is not None else "none"
    lines.append(f"scan_en at every scan flop ahead of the protocol's next edge, after the tester's 1 ns, by {spare}")
    lines.append(f"check {'FAIL' if failures else 'PASS'}")
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", choices=["SS", "FF"], required=True)
    parser.add_argument("--def", dest="layout", help="layout DEF; the arrival report is made from it")
    parser.add_argument("--spef", help="parasitics for the DEF; without them a routed DEF is extracted, a placed one estimated")
    parser.add_argument("--work", default=str(ROOT / "build/checks"), help="folder for the timing run")
    parser.add_argument("--report", help="judge this arrival report instead of running the timing")
    parser.add_argument("--output", help="file for the offsets table of the hand-off views")
    args = parser.parse_args()
    if bool(args.layout) == bool(args.report):
        parser.error("give either --def or --report")

    if args.layout:
        print(f"layout {args.layout}, constraints/shift.sdc with its early and late derates")
        if not Path(args.layout).is_file():
            print(f"FAIL group offsets {args.corner}: no layout {args.layout}")
            return 1
        report = run_sta(args.corner, Path(args.layout).resolve(), args.spef and Path(args.spef).resolve(), Path(args.work))
    else:
        report = args.report

    spans = {}
    failures, smallest, tightest, late = judge(report, args.corner, spans)
    if args.output:
        write_table(args.output, args.corner, report, spans, smallest, tightest, late, failures)
    for failure in failures:
        print(f"FAIL {failure}")
    figure = f"{smallest:.1f} ps" if smallest is not None else "none"
    margin = f"{tightest:.1f} ps" if tightest is not None else "none"
    spare = f"{late:.1f} ps" if late is not None else "none"
    print(f"RESULT group offsets {args.corner}: smallest offset {figure}, limit {MIN_OFFSET_PS:.0f} ps; "
          f"line edge ahead of the scan_en change by {margin}, limit {MIN_SCAN_EN_MARGIN_PS:.0f} ps; "
          f"scan_en ahead of the next edge by {spare}, limit {MIN_LATE_MARGIN_PS:.0f} ps; {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
