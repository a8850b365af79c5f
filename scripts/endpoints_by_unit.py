"""Groups the failing endpoints of scripts/failing_endpoints.tcl by the units of their start and end.

Usage: endpoints_by_unit.py LIST [ROWS]

A register that synthesis took to the top level is named by its signal (top:mrg_mask); the four blend
lanes count as one unit.
"""

import collections
import re
import sys


def unit(name):
    name = name.replace("\\", "")
    first = name.split(".")[0]
    if first.startswith("g_lane"):
        return "blend lane"
    if "$" in first or "[" in first or "/" in first:
        return "top:" + re.sub(r"\[.*", "", first.split("$")[0].split("/")[0])
    return first


def main():
    rows = int(sys.argv[2]) if len(sys.argv) > 2 else 25
    counts = collections.Counter()
    worst = {}
    total = 0.0
    lines = 0
    for line in open(sys.argv[1]):
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"endpoints by unit: unparsed line: {line.rstrip()}")
        slack = float(fields[0])
        key = (unit(fields[1]), unit(fields[2]))
        counts[key] += 1
        worst[key] = min(worst.get(key, 0.0), slack)
        total += slack
        lines += 1
    if not lines:
        sys.exit("endpoints by unit: the list is empty")
    print(f"{lines} endpoints, worst {min(worst.values()):.1f} ps, total {total / 1000:.1f} ns")
    print(f"{'start':30s} {'end':30s} {'count':>6s} {'worst ps':>9s}")
    for key in sorted(counts, key=lambda item: worst[item])[:rows]:
        print(f"{key[0]:30s} {key[1]:30s} {counts[key]:6d} {worst[key]:9.1f}")


main()
