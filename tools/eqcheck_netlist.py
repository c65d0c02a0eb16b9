#!/usr/bin/env python3
"""Copy of a flat netlist as eqcheck compares it: without the scan outputs, and with open scan inputs tied low.

eqcheck refuses an open pin that it compares. Until the chains are stitched every
SDFH has its SI pin open; with scan_en held at 0 that pin is never read, so tying
it low in the copy changes nothing that the check compares. The reference drops
scan_out by gatesyn ref --remove-port, since only the netlist's chains drive it.

Usage: eqcheck_netlist.py IN.v OUT.v
"""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

header_end = text.index(";")
header = re.sub(r",?\s*\bscan_out\b(?=\s*[,)])", "", text[:header_end], count=1)
body = re.sub(r"\boutput(\s*\[[^]]*\])?\s+scan_out\s*;", lambda match: f"wire{match[1] or ''} scan_out;", text[header_end:], count=1)
if header == text[:header_end] or body == text[header_end:]:
    sys.exit(f"{source}: no output port scan_out")

tied = 0


def tie(match):
    global tied
    if ".SI(" in match[0]:
        return match[0]
    tied += 1
    return match[0][:-2] + ",\n    .SI(1'b0));"


body = re.sub(r"\bSDFHx\d_ASAP7_75t_\w+\s+\S+\s*\(.*?\);", tie, body, flags=re.S)
open(target, "w").write(header + body)
print(f"{target}: scan_out dropped, {tied} open SI pins tied low")
