#!/usr/bin/env python3
"""Share of standard cells by threshold flavour in a netlist or DEF, against the 35% SLVT limit."""
import argparse
import re
import sys
from pathlib import Path

SLVT_LIMIT_PCT = 35.0
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
# Cells without logic: left out of the count
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
MACRO = re.compile(r"^fake(ram|regfile)\w*$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "logic"}


def verilog_masters(text):
    """Masters of the instances in a flat netlist."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    if len(re.findall(r"^\s*module\b", text, re.M)) != 1:
        raise ValueError("not a flat netlist of one module")
    masters, unparsed = [], []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        first = statement.split()[0]
        if first in KEYWORDS:
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\(", statement)
        if match:
            masters.append(match[1])
        else:
            unparsed.append(statement[:60])
    return masters, unparsed


def def_masters(text):
    """Masters of the COMPONENTS section."""
    if "\nCOMPONENTS" not in text or "END COMPONENTS" not in text:
        raise ValueError("no COMPONENTS section")
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    declared = int(re.search(r"COMPONENTS (\d+) ;", section)[1])
    masters = re.findall(r"^\s*- \S+ (\S+)", section, re.M)
    unparsed = [] if len(masters) == declared else [f"{declared} components declared, {len(masters)} read"]
    return masters, unparsed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="flat Verilog netlist (.v) or DEF (.def)")
    args = parser.parse_args()

    path = Path(args.design)
    try:
        text = path.read_text()
        masters, unparsed = def_masters(text) if path.suffix == ".def" else verilog_masters(text)
    except (OSError, ValueError, TypeError) as error:
        print(f"FAIL cannot read {path}: {error}")
        print(f"RESULT SLVT share: none, limit {SLVT_LIMIT_PCT:.0f}%, FAIL")
        return 1

    counts = {name: 0 for name in FLAVOURS.values()}
    physical = macros = 0
    unknown = {}
    for master in masters:
        if MACRO.match(master):
            macros += 1
        elif match := CELL.match(master):
            if PHYSICAL.match(match[1]):
                physical += 1
            else:
                counts[FLAVOURS[match[2]]] += 1
        else:
            unknown[master] = unknown.get(master, 0) + 1

    total = sum(counts.values())
    print(f"design {path}")
    print(f"counted: every kit cell with logic, tie cells and buffers included; left out: {physical} tap, filler and decap "
          f"cells, {macros} macros")
    failures = [f"unparsed: {line}" for line in unparsed[:5]]
    if unparsed:
        failures.append(f"{len(unparsed)} statements unparsed")
    if unknown:
        failures.append(f"masters that are neither kit cells nor macros: {sorted(unknown.items())[:5]}")
    if not total:
        failures.append("no standard cell counted")
    share = 100.0 * counts["SLVT"] / total if total else None
    for name, count in counts.items():
        print(f"{name:5} {count:8} cells {100.0 * count / total if total else 0.0:6.2f}%")
    print(f"total {total:8} cells")
    if share is not None and share > SLVT_LIMIT_PCT:
        failures.append(f"SLVT share {share:.2f}% is above {SLVT_LIMIT_PCT:.0f}%")
    for failure in failures:
        print(f"FAIL {failure}")
    figure = f"{share:.2f}%" if share is not None else "none"
    print(f"RESULT SLVT share: {figure} of {total} cells, limit {SLVT_LIMIT_PCT:.0f}%, {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
