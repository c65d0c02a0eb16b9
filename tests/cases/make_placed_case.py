#!/usr/bin/env python3
"""Cuts a small placed case for the floorplan check out of a placed DEF.

Kept: the header, the rows that bound the core, the macros, a few scan flops,
every pin and the M9 supply straps. Usage: make_placed_case.py PLACED.def OUT.def
"""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
lines = text.splitlines()
head = [line for line in lines[:lines.index(next(line for line in lines if line.startswith("ROW ")))]
        if not line.startswith(("TRACKS", "GCELLGRID"))]

rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) .*$", text, re.M)
row_lines = [line for line in lines if line.startswith("ROW ")]
ys = [int(y) for _, y in rows]
xs = [int(x) for x, _ in rows]
ends = [int(x) + int(count) * int(step) for x, count, step in re.findall(r"^ROW \S+ \S+ (\d+) \d+ \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
keep_rows = {row_lines[ys.index(min(ys))], row_lines[ys.index(max(ys))], row_lines[xs.index(min(xs))], row_lines[ends.index(max(ends))]}

section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")].splitlines()[1:]
macros = [line for line in section if re.match(r"\s*- \S+ fake", line)]
flops = [line for line in section if re.match(r"\s*- \S+ SDFH", line)][:4]
components = macros + flops

pins = text[text.index("\nPINS"):text.index("END PINS") + len("END PINS")].strip("\n")

special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS") + len("END SPECIALNETS")]
straps = []
for net in ("VDD", "VSS"):
    block = re.search(rf"^    - {net} .*?(?=^    - |^END SPECIALNETS)", special, re.M | re.S)[0]
    wires = re.findall(r"(?:ROUTED|NEW) M9 \d+ \+ SHAPE STRIPE \( \S+ \S+ \) \( \S+ \S+ \)", block)
    use = "POWER" if net == "VDD" else "GROUND"
    body = "\n".join(("      + ROUTED " if index == 0 else "      NEW ") + wire.split(" ", 1)[1] for index, wire in enumerate(wires))
    straps.append(f"    - {net} ( PIN {net} ) + USE {use}\n{body} ;")

out = [f"# Cut from a placed bisha_ksg DEF by tests/cases/make_placed_case.py.", *head, *sorted(keep_rows),
       f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS", pins,
       "SPECIALNETS 2 ;", *straps, "END SPECIALNETS", "END DESIGN", ""]
open(target, "w").write("\n".join(out))
