#!/usr/bin/env python3
"""Fails when a laypnr log shows a constraint that matched nothing."""
import re
import sys

# STA-0349/0351/0366 and the like: an object of a constraint not found.
# STA-0471/0473: an exception whose from, through or to list came out empty.
PATTERN = re.compile(r"\[(?:WARNING|ERROR) STA-\d+\] .*(?:not found|does nothing)")

log = sys.argv[1]
with open(log) as stream:
    hits = [line.rstrip() for line in stream if PATTERN.search(line)]
for line in hits:
    print(f"{log}: {line}")
if hits:
    sys.exit(f"{len(hits)} constraints match nothing")
