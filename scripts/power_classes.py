#!/usr/bin/env python3
"""Power by class from sign-off's per-instance power table (power/instances.tsv)."""
import argparse
import json
import re
import sys

# Classes by cell, in order: the first match decides
CLASSES = [
    ("macros", re.compile(r"^fake")),
    ("clock gates", re.compile(r"^ICG")),
    ("registers", re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")),
    ("fill, decap and taps", re.compile(r"^(FILLER|DECAP|TAPCELL)")),
]
CLOCK_CELL = re.compile(r"^(clkbuf_|\w*clk_buffer\d*$|u_scan_delay_g\d\.|u_clk_mux_)")
MACRO_CLOCK_BUFFER = re.compile(r"^u_sram_\w+\.u_\w*clk_buffer$")


def classify(instance, cell):
    for name, pattern in CLASSES:
        if pattern.match(cell):
            return name
    # Tree buffers carry the tree builder's names, and the macro clock buffers,
    # clock port buffers, delay lines and clock muxes the flow's or the RTL's own
    if CLOCK_CELL.match(instance) or MACRO_CLOCK_BUFFER.match(instance):
        return "clock tree"
    if instance.startswith("hold"):
        return "hold buffers"
    return "combinational"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--report", help="the run's report.json, whose power_mw holds the macros at their stated power")
    args = parser.parse_args()

    totals = {}
    counts = {}
    leakage = 0.0
    with open(args.table) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"unexpected header in {args.table}: {header}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"{args.table}:{number}: unparsed line")
            instance, cell = fields[0], fields[1]
            internal, switching, leak, total = map(float, fields[2:])
            kind = classify(instance, cell)
            totals[kind] = totals.get(kind, 0.0) + total
            counts[kind] = counts.get(kind, 0) + 1
            leakage += leak
    whole = sum(totals.values())
    for kind in sorted(totals, key=totals.get, reverse=True):
        print(f"{kind:22s} {counts[kind]:8d} cells {1e3 * totals[kind]:8.2f} mW")
    print(f"{'total':22s} {sum(counts.values()):8d} cells {1e3 * whole:8.2f} mW, leakage {1e3 * leakage:.2f} mW of it")
    if args.report:
        with open(args.report) as stream:
            figures = json.load(stream)["figures"]
        if "power_mw" not in figures:
            sys.exit(f"no power_mw in {args.report}")
        stated = figures["power_mw"] - 1e3 * (whole - totals.get("macros", 0.0))
        print(f"power_mw {figures['power_mw']:.2f}: macros at their stated power {stated:.2f} mW, the rest as above")


if __name__ == "__main__":
    main()
