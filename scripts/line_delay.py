#!/usr/bin/env python3
"""Delay of one HB4xp67 stage of the shift-clock delay lines at SS or FF, from the kit's Liberty, as a bench include."""
import argparse
import bisect
import gzip
import os
import re
import sys
from pathlib import Path

CELL = "HB4xp67_ASAP7_75t_R"
# Each stage drives the next stage's input and a short wire. We allow 0.5 fF
# of wire a stage, for stages placed side by side.
WIRE_FF = 0.5
INPUT_SLEW_PS = 20.0
STAGES = 21


def liberty(corner):
    path = Path(os.environ["FLOW_HOME"]) / f"platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_{corner}_nldm_220122.lib.gz"
    return path, gzip.open(path, "rt").read()


def table(cell, name):
    block = re.search(rf"{name} \(\w+\) \{{\s*index_1 \(\"([^\"]+)\"\);\s*index_2 \(\"([^\"]+)\"\);\s*values \((.*?)\);", cell, re.S)
    if not block:
        raise ValueError(f"no {name} table")
    slews = [float(value) for value in block[1].split(",")]
    loads = [float(value) for value in block[2].split(",")]
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", block[3])]
    return slews, loads, rows


def lookup(data, slew, load):
    """Bilinear interpolation, extrapolating from the edge cells."""
    slews, loads, rows = data

    def bracket(axis, value):
        index = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
        return index - 1, index, (value - axis[index - 1]) / (axis[index] - axis[index - 1])

    i0, i1, fraction_slew = bracket(slews, slew)
    j0, j1, fraction_load = bracket(loads, load)
    low = rows[i0][j0] + (rows[i0][j1] - rows[i0][j0]) * fraction_load
    high = rows[i1][j0] + (rows[i1][j1] - rows[i1][j0]) * fraction_load
    return low + (high - low) * fraction_slew


def stage_delays(corner):
    path, text = liberty(corner)
    if '"1ps"' not in text or "capacitive_load_unit (1,ff)" not in text:
        raise ValueError(f"{path} is not in ps and fF")
    start = text.index(f"cell ({CELL})")
    cell = text[start:text.index("\n  cell (", start + 10)]
    capacitance = float(re.search(r"pin \(A\).*?\bcapacitance : ([\d.]+)", cell, re.S)[1])
    tables = {name: table(cell, name) for name in ("cell_rise", "cell_fall", "rise_transition", "fall_transition")}
    load = capacitance + WIRE_FF

    # Rise and fall delays, averaged over a 21-stage line
    averages = {}
    for edge in ("rise", "fall"):
        slew, total = INPUT_SLEW_PS, 0.0
        for _ in range(STAGES):
            total += lookup(tables[f"cell_{edge}"], slew, load)
            slew = lookup(tables[f"{edge}_transition"], slew, load)
        averages[edge] = total / STAGES
    return path, capacitance, averages


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("corner", choices=["SS", "FF", "zero"], help="kit corner, or zero for the aligned reference")
    parser.add_argument("include", help="the include file to write")
    args = parser.parse_args()

    if args.corner == "zero":
        rise = fall = 0.0
        source = "zero delay, the aligned reference"
    else:
        try:
            path, capacitance, averages = stage_delays(args.corner)
        except (OSError, ValueError, KeyError, TypeError) as error:
            print(f"FAIL line delay {args.corner}: {error}")
            return 1
        rise, fall = averages["rise"], averages["fall"]
        source = (f"{path.name}, {CELL} driving {capacitance:.3f} fF of input and {WIRE_FF} fF of wire, "
                  f"averaged over {STAGES} stages from a {INPUT_SLEW_PS:.0f} ps input slew")
    Path(args.include).parent.mkdir(parents=True, exist_ok=True)
    Path(args.include).write_text(
        f"// Written by scripts/line_delay.py: {source}\n"
        "`ifndef LINE_STAGE_RISE_NS\n"
        f"`define LINE_STAGE_RISE_NS {rise / 1000:.4f}\n"
        f"`define LINE_STAGE_FALL_NS {fall / 1000:.4f}\n"
        "`endif\n")
    print(f"line stage delay {args.corner}: rise {rise:.1f} ps, fall {fall:.1f} ps ({source})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
