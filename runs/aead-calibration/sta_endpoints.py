#!/usr/bin/env python3
# Endpoint slack from a signoff scene's facts

import math
import sys


def fail(message):
    print(f"sta_endpoints: error: {message}", file=sys.stderr)
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: sta_endpoints.py STA.tsv OUT.tsv")

# Keep the worst setup and hold slack of each endpoint over its check roles
worst = {}
lines = 0
with open(sys.argv[1]) as handle:
    for number, line in enumerate(handle, 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in ("max", "min"):
            fail(f"{sys.argv[1]} line {number} is not a slack line: {line!r}")
        try:
            slack = float(fields[4])
        except ValueError:
            fail(f"{sys.argv[1]} line {number} has no slack: {line!r}")
        index = 0 if fields[1] == "max" else 1
        pin = fields[5]
        pair = worst.setdefault(pin, [math.inf, math.inf])
        pair[index] = min(pair[index], slack)
        lines += 1
if not worst:
    fail(f"{sys.argv[1]} holds no slack line")

# Write the list in the form that slack_spread.py reads
with open(sys.argv[2], "w") as out:
    out.write("endpoint\tsetup_ns\thold_ns\n")
    for pin in sorted(worst):
        out.write(f"{pin}\t{worst[pin][0]}\t{worst[pin][1]}\n")
print(f"sta_endpoints: {len(worst)} endpoints from {lines} slack lines in {sys.argv[2]}")
