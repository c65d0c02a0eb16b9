#!/usr/bin/env python3
"""Copies a netlist, or an RTL file, for simulation with the kit's regular-threshold cell models."""
import argparse
import re
import sys
from pathlib import Path

# The kit ships Verilog models of the regular flavour only. The low and super-low
# flavours have the same function, so their instances take the regular model.
FLAVOUR = re.compile(r"\b(\w+_ASAP7_75t)_(?:L|SL)\b")
# Cells without function or ports
PHYSICAL = re.compile(r"^\s*(?:TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+\s+\S+\s*\(\s*\)\s*;\s*$", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--tie-off", metavar="PORT", help="an active-low input whose instance connections are tied to 1 in the copy")
    args = parser.parse_args()

    source = Path(args.source)
    if not source.is_file():
        print(f"FAIL no file {source}")
        return 1
    text = source.read_text()
    text, renamed = FLAVOUR.subn(r"\1_R", text)
    text, dropped = PHYSICAL.subn("", text)
    tied = 0
    if args.tie_off:
        text, tied = re.subn(rf"(\.\w+\s*\(\s*){re.escape(args.tie_off)}(\s*\))", r"\g<1>1'b1\g<2>", text)
        if not tied:
            print(f"FAIL {args.tie_off} drives no instance pin in {source}")
            return 1
    Path(args.copy).parent.mkdir(parents=True, exist_ok=True)
    Path(args.copy).write_text(text)
    print(f"{source} -> {args.copy}: {renamed} cells renamed to the regular flavour, {dropped} physical cells dropped"
          + (f", {tied} pins of {args.tie_off} tied to 1" if args.tie_off else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
