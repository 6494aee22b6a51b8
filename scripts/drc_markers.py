#!/usr/bin/env python3
"""Summary of the detailed router's DRC reports, one a iteration.

usage: scripts/drc_markers.py REPORT [REPORT ...]

For each report (route_drc.rpt-N.rpt, which the router writes after iteration N when it is given
-drc_report_iter_step 1): the markers by type and layer, the markers in 25 um bins over the die (top row
first), the share that involves a supply net, and the share of each report's markers that stand within
0.5 um of a marker of the same type and layer in the report before. A block that does not parse stops the
script with an error, so an unreadable report is never read as a clean one.
"""
import collections
import re
import sys

BIN = 25.0
HEAD = re.compile(r"violation type: (.+)$")
SRCS = re.compile(r"\s*srcs: (.*)$")
BBOX = re.compile(r"\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$")


def markers(path):
    lines = open(path).read().splitlines()
    found = []
    i = 0
    while i < len(lines):
        if not lines[i].strip():
            i += 1
            continue
        head = HEAD.match(lines[i])
        srcs = SRCS.match(lines[i + 1]) if i + 1 < len(lines) else None
        bbox = BBOX.match(lines[i + 2]) if i + 2 < len(lines) else None
        if not (head and srcs and bbox):
            sys.exit(f"drc_markers: {path}:{i + 1}: unparsed line: {lines[i]!r}")
        x0, y0, x1, y1 = (float(v) for v in bbox.groups()[:4])
        nets = re.findall(r"net:(\S+)", srcs.group(1))
        found.append((head.group(1).strip(), bbox.group(5), x0, y0, nets))
        i += 3
    return found


def main(paths):
    if not paths:
        sys.exit(__doc__)
    reports = [(path, markers(path)) for path in paths]
    every = [m for _, found in reports for m in found]
    columns = int(max((m[2] for m in every), default=0) // BIN) + 1
    rows = int(max((m[3] for m in every), default=0) // BIN) + 1
    before = None
    for path, found in reports:
        print(f"{path}: {len(found)} markers")
        for (kind, layer), count in collections.Counter((m[0], m[1]) for m in found).most_common(8):
            print(f"  {count:6d}  {kind} on {layer}")
        supply = sum(1 for m in found if {"VDD", "VSS"} & set(m[4]))
        print(f"  involving VDD or VSS: {supply}")
        if found:
            bins = collections.Counter((int(m[2] // BIN), int(m[3] // BIN)) for m in found)
            print(f"  by {BIN:.0f} um bin, x to the right, top row first:")
            for y in range(rows - 1, -1, -1):
                print("    " + " ".join(f"{bins.get((x, y), 0):5d}" for x in range(columns)))
        if before is not None and found:
            spots = {(m[0], m[1], round(m[2] / 0.5), round(m[3] / 0.5)) for m in before}
            kept = sum(1 for m in found if (m[0], m[1], round(m[2] / 0.5), round(m[3] / 0.5)) in spots)
            print(f"  at a spot of the report before (0.5 um, same type and layer): {kept}")
        before = found


if __name__ == "__main__":
    main(sys.argv[1:])
