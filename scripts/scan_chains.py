#!/usr/bin/env python3
"""Reads the chain list of the stitched netlist and writes the chain lengths as a bench include."""
import argparse
import re
import sys
from pathlib import Path

CHAINS = 16


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chains", help="chain list: one line per flop, 'chain position instance'")
    parser.add_argument("include", help="the include file to write")
    args = parser.parse_args()

    failures = []
    positions = {chain: {} for chain in range(CHAINS)}
    seen = {}
    try:
        lines = Path(args.chains).read_text().splitlines()
    except OSError as error:
        print(f"FAIL scan chains: {error}")
        return 1
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        match = re.fullmatch(r"\s*(\d+)\s+(\d+)\s+(\S+)\s*", line)
        if not match:
            failures.append(f"line {number} unparsed: {line[:80]}")
            continue
        chain, position, flop = int(match[1]), int(match[2]), match[3]
        if chain >= CHAINS:
            failures.append(f"line {number}: chain {chain} beyond the {CHAINS} scan ports")
            continue
        if position in positions[chain]:
            failures.append(f"line {number}: chain {chain} position {position} given twice")
        if flop in seen:
            failures.append(f"line {number}: {flop} is also on chain {seen[flop]}")
        positions[chain][position] = flop
        seen[flop] = chain

    lengths = []
    for chain in range(CHAINS):
        length = len(positions[chain])
        if not length:
            failures.append(f"chain {chain} is empty")
        elif sorted(positions[chain]) != list(range(length)):
            failures.append(f"chain {chain} has gaps in its positions")
        lengths.append(length)

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    Path(args.include).parent.mkdir(parents=True, exist_ok=True)
    Path(args.include).write_text(
        f"// Written by scripts/scan_chains.py from {args.chains}\n"
        + f"localparam int CHAINS = {CHAINS};\n"
        + "localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(length) for length in lengths) + "};\n")
    print(f"{len(seen)} flops on {CHAINS} chains, lengths {min(lengths)} to {max(lengths)}: {' '.join(map(str, lengths))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
