#!/usr/bin/env python3
"""Times the routed block flat and as its Liberty model at each corner, and compares the port timing group by group."""
import argparse
import math
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "bisha_ksg"
TIMEOUT_S = 2400
TOLERANCE_PS = 5.0
CORNERS = ("SS", "FF")
NUMBER = r"(-?[\d.]+(?:e[-+]?\d+)?|-?INF|-?Inf)"
INPUT = re.compile(rf"input (\S+) {NUMBER} {NUMBER}$")
OUTPUT = re.compile(rf"output (\S+) {NUMBER} {NUMBER} {NUMBER} {NUMBER}$")
LATENCY = re.compile(rf"latency (\w+) (\d+) {NUMBER}$")
UNREAD = re.compile(r"unread (\S+)$")
# Physical cells carry no timing and have no Liberty view
PHYSICAL = re.compile(r"^\s*(?:TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+\s+\S+\s*\(\s*\)\s*;\s*$", re.M)

# Port groups as the functional constraints set their budgets, in the order of the table
INPUT_GROUPS = [
    ("orders and kills in", r"(ord_in_valid|ord_in_data|kill_valid|kill_data)\b"),
    ("retires and credits", r"(ret_valid|ret_data|cxl_credit)\b"),
    ("ring in", r"ring_in_"),
    ("TAP in", r"tap_(tms|tdi)$"),
    ("resets", r"(rst_n|ring_rst_n|tap_trst_n)$"),
    ("scan in", r"scan_in\b"),
]
OUTPUT_GROUPS = [
    ("ready and kill acks", r"(ord_in_ready|kill_ready|kill_ack_valid|kill_ack_data)\b"),
    ("verdicts", r"ord_out_"),
    ("cancels", r"(cxl_valid|cxl_data)\b"),
    ("ring out", r"ring_out_"),
    ("TAP out", r"tap_tdo$"),
    ("scan out", r"scan_out\b"),
]
# Inputs that the functional constraints hold by case analysis or leave unclocked
CONSTANT = re.compile(r"(test_mode|scan_en|scan_clk)$")


def prepare(views, work):
    """The flat netlist without physical cells, and a wrapper that holds the model under the block's ports."""
    source = Path(views) / f"{TOP}.v"
    text = source.read_text()
    flat = work / f"{TOP}_flat.v"
    flat.write_text(PHYSICAL.sub("", text))
    header = re.search(rf"module {TOP} \((.*?)\);\n(.*?)\n\s*(?:wire|[A-Za-z_]\w* \S+ \()", text, re.S)
    if not header:
        raise SystemExit(f"FAIL {source}: no module header of {TOP}")
    ports = [name.strip() for name in header[1].split(",")]
    declarations = [line for line in header[2].splitlines() if re.match(r"\s*(input|output|inout)\b", line)]
    connections = ",\n    ".join(f".{name}({name})" for name in ports)
    box = work / f"{TOP}_box.v"
    box.write_text(f"module {TOP}_box ({', '.join(ports)});\n" + "\n".join(declarations)
                   + f"\n  {TOP} u_block (\n    {connections});\nendmodule\n")
    return flat, box


def run_session(view, corner, netlist, views, work, threads, derate_model):
    report = work / f"{view}_{corner}.txt"
    log = work / f"{view}_{corner}.log"
    report.unlink(missing_ok=True)
    environment = dict(os.environ, COMPARE_VIEW=view, COMPARE_CORNER=corner, COMPARE_NETLIST=str(netlist),
                       COMPARE_SPEF=str(Path(views) / f"{TOP}.spef"), COMPARE_LIB=str(Path(views) / f"{TOP}_{corner}.lib"),
                       COMPARE_REPORT=str(report), COMPARE_DERATE_MODEL=str(int(derate_model)), THREADS=str(threads), TOP=TOP)
    environment.setdefault("FLOW_VT", "RVT LVT")
    environment.setdefault("MACROS", "fakeram_256x64 fakeram7_256x256 fakeram7_64x256 fakeregfile_128x64")
    with open(log, "w") as stream:
        try:
            run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(ROOT / "scripts/liberty_compare.tcl")], cwd=ROOT,
                                 env=environment, stdout=stream, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
        except subprocess.TimeoutExpired:
            return f"{view} {corner}: timing run exceeded {TIMEOUT_S} s, see {log}"
    if run.returncode != 0:
        return f"{view} {corner}: timing run exited {run.returncode}, see {log}"
    return None


def read_report(path, view, corner):
    """{port: figures} of one session, its clock latencies and the faults found in it."""
    failures, inputs, outputs, latencies, unread = [], {}, {}, {}, set()
    if not path.is_file():
        return inputs, outputs, latencies, unread, [f"no report {path}"]
    lines = path.read_text().splitlines()
    if not lines or lines[0] != f"view {view} corner {corner}":
        failures.append(f"{path} does not start with 'view {view} corner {corner}'")
    if lines[-1:] != ["end"]:
        failures.append(f"{path} ends early, without its end line")
    for number, line in enumerate(lines[1:-1], 2):
        if found := INPUT.fullmatch(line):
            inputs[found[1]] = tuple(map(float, found.groups()[1:]))
        elif found := OUTPUT.fullmatch(line):
            outputs[found[1]] = tuple(map(float, found.groups()[1:]))
        elif found := LATENCY.fullmatch(line):
            latencies[found[1]] = (int(found[2]), float(found[3]))
        elif found := UNREAD.fullmatch(line):
            unread.add(found[1])
        else:
            failures.append(f"{path.name} line {number} unparsed: {line[:80]}")
    return inputs, outputs, latencies, unread, failures


def worst(ports, pattern, index, pick):
    figures = [figures[index] for name, figures in ports.items() if re.match(pattern, name)]
    finite = [figure for figure in figures if math.isfinite(figure)]
    return (pick(finite) if finite else math.inf), len(figures)


def compare(work, corner, tolerance):
    """Rows of (group, figure, flat, model) for one corner, and the faults."""
    flat_in, flat_out, latencies, unread, failures = read_report(work / f"flat_{corner}.txt", "flat", corner)
    model_in, model_out, _, _, more = read_report(work / f"model_{corner}.txt", "model", corner)
    failures += more
    # An input that the block never reads has no arc in the model.
    model_in = {name: figures for name, figures in model_in.items() if name not in unread}
    for kind, flat, model in (("input", flat_in, model_in), ("output", flat_out, model_out)):
        if set(flat) != set(model):
            failures.append(f"{corner}: {kind} ports differ between the views: {sorted(set(flat) ^ set(model))[:4]}")
    rows = []
    checks = [(INPUT_GROUPS, flat_in, model_in, [("setup slack", 0, min), ("hold slack", 1, min)]),
              (OUTPUT_GROUPS, flat_out, model_out, [("latest clock to output", 2, max), ("earliest clock to output", 3, min),
                                                    ("setup slack", 0, min), ("hold slack", 1, min)])]
    grouped = set()
    for groups, flat, model, figures in checks:
        for group, pattern in groups:
            for figure, index, pick in figures:
                flat_value, count = worst(flat, pattern, index, pick)
                model_value, _ = worst(model, pattern, index, pick)
                if not count:
                    failures.append(f"{corner}: no port in group {group}")
                    continue
                if math.isinf(flat_value) and math.isinf(model_value):
                    continue
                rows.append((group, figure, flat_value, model_value))
                if math.isinf(flat_value) != math.isinf(model_value):
                    failures.append(f"{corner} {group} {figure}: timed in one view only (flat {flat_value}, model {model_value})")
                elif abs(model_value - flat_value) > tolerance:
                    failures.append(f"{corner} {group} {figure}: model {model_value - flat_value:+.1f} ps from flat")
            grouped |= {name for name in flat if re.match(pattern, name)}
    largest = None
    names = {0: "setup slack", 1: "hold slack", 2: "latest clock to output", 3: "earliest clock to output"}
    one_sided = []
    for flat, model in ((flat_in, model_in), (flat_out, model_out)):
        for name in sorted(set(flat) & set(model)):
            for index, (flat_value, model_value) in enumerate(zip(flat[name], model[name])):
                if math.isfinite(flat_value) != math.isfinite(model_value):
                    one_sided.append(f"{names[index]} of {name}")
                elif math.isfinite(flat_value):
                    if largest is None or abs(model_value - flat_value) > abs(largest[3] - largest[2]):
                        largest = (names[index], name, flat_value, model_value)
    if one_sided:
        failures.append(f"{corner}: {len(one_sided)} port figures timed in one view only, such as {one_sided[:3]}")
    loose = sorted(name for name in list(flat_in) + list(flat_out) if name not in grouped and not CONSTANT.match(name))
    if loose:
        failures.append(f"{corner}: ports in no group: {loose[:4]}")
    return rows, latencies, sorted(unread), largest, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", help="folder of the hand-off views: netlist, SPEF and the Liberty of each corner")
    parser.add_argument("--work", required=True, help="folder for the timing runs and their reports")
    parser.add_argument("--reports-only", action="store_true", help="compare the reports already in --work")
    parser.add_argument("--corner", choices=CORNERS, action="append", help="corner to compare, SS and FF by default")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS, help="largest difference that passes, in ps")
    parser.add_argument("--no-model-derate", action="store_true", help="leave the model's arcs underated at the top")
    parser.add_argument("--output", help="file for the table")
    args = parser.parse_args()
    corners = args.corner or list(CORNERS)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    failures = []
    if not args.reports_only:
        if not args.views:
            parser.error("give --views, or --reports-only")
        missing = [name for name in [f"{TOP}.v", f"{TOP}.spef"] + [f"{TOP}_{corner}.lib" for corner in corners]
                   if not (Path(args.views) / name).is_file()]
        if missing:
            print(f"FAIL views missing in {args.views}: {', '.join(missing)}")
            return 1
        flat, box = prepare(args.views, work)
        threads = int(os.environ.get("THREADS", "4"))
        derate = not args.no_model_derate
        print(f"views {args.views}, constraints/func.sdc with port delays from the clock edge at the port, "
              f"model {'underated' if args.no_model_derate else 'derated as a cell of the top'}")
        for corner in corners:
            with ThreadPoolExecutor(2) as pool:
                runs = [pool.submit(run_session, "flat", corner, flat, args.views, work, max(1, threads - 1), derate),
                        pool.submit(run_session, "model", corner, box, args.views, work, 1, derate)]
                failures += [result for result in (run.result() for run in runs) if result]

    lines = [f"{'corner':<6} {'ports':<21} {'figure':<25} {'flat':>9} {'model':>9} {'model-flat':>10}"]
    for corner in corners:
        rows, latencies, unread, largest, more = compare(work, corner, args.tolerance)
        failures += more
        if unread:
            print(f"{corner}: {len(unread)} inputs unread in the netlist, left out: {' '.join(unread)}")
        for group, figure, flat_value, model_value in rows:
            lines.append(f"{corner:<6} {group:<21} {figure:<25} {flat_value:9.1f} {model_value:9.1f} "
                         f"{model_value - flat_value:+10.1f}")
        if largest:
            figure, name, flat_value, model_value = largest
            lines.append(f"{corner:<6} {'largest at one port':<21} {figure:<25} {flat_value:9.1f} {model_value:9.1f} "
                         f"{model_value - flat_value:+10.1f}   ({name})")
        for clock, (count, latency) in latencies.items():
            lines.append(f"{corner:<6} {clock + ' registers':<21} {'mean clock latency':<25} {latency:9.1f} "
                         f"{'':>9} {'':>10}   ({count} registers)")
    table = "\n".join(lines)
    print(table)
    if args.output:
        Path(args.output).parent.mkdir(parents=True, exist_ok=True)
        Path(args.output).write_text(f"# Flat timing against the Liberty model, ps, written by scripts/liberty_compare.py\n{table}\n")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"RESULT liberty against flat {' '.join(corners)}: {len(failures)} faults, tolerance {args.tolerance:.0f} ps; "
          f"{'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
