#!/usr/bin/env python3
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser(description="overflow of a global-routing congestion report by place and net")
parser.add_argument("report")
parser.add_argument("--bin", type=float, default=10.0, help="map bin in um")
parser.add_argument("--window", action="append", default=[], metavar="NAME:X0,Y0,X1,Y1",
                    help="a window whose nets are listed, in um")
parser.add_argument("--top", type=int, default=12)
args = parser.parse_args()

ENTRY = re.compile(
    r"violation type: (Horizontal|Vertical) congestion\n"
    r"\tsrcs: (.*)\n"
    r"\tcomment: capacity:(\d+) usage:(\d+) overflow:(\d+)\n"
    r"\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer -\n")

with open(args.report) as handle:
    text = handle.read()
entries = []
position = 0
for match in ENTRY.finditer(text):
    if match.start() != position:
        sys.exit(f"unparsed text at byte {position}: {text[position:position + 80]!r}")
    position = match.end()
    direction, sources, capacity, usage, overflow, x0, y0, x1, y1 = match.groups()
    nets = [name[4:] for name in sources.split() if name.startswith("net:")]
    entries.append((direction, nets, int(capacity), int(overflow), float(x0), float(y0)))
if position != len(text):
    sys.exit(f"unparsed text at byte {position}: {text[position:position + 80]!r}")
if not entries:
    sys.exit("no congestion entries in the report")

# totals
by_direction = collections.Counter()
by_capacity = collections.Counter()
for direction, nets, capacity, overflow, x, y in entries:
    by_direction[direction] += overflow
    by_capacity[(direction, capacity)] += overflow
total = sum(by_direction.values())
print(f"gcells with overflow {len(entries)}, overflow {total}: "
      + ", ".join(f"{name.lower()} {count}" for name, count in sorted(by_direction.items())))
print("overflow by capacity of the gcell edge: "
      + ", ".join(f"{direction[0]}{capacity} {count}"
                  for (direction, capacity), count in by_capacity.most_common(args.top)))

# map
grid = collections.Counter()
for direction, nets, capacity, overflow, x, y in entries:
    grid[(int(x // args.bin), int(y // args.bin))] += overflow
columns = max(key[0] for key in grid) + 1
rows = max(key[1] for key in grid) + 1
print(f"overflow by {args.bin:g} um bin, north at the top, lower left corner of each bin in um")
print("      " + "".join(f"{index * args.bin:6.0f}" for index in range(columns)))
for row in range(rows - 1, -1, -1):
    cells = "".join(f"{grid[(column, row)]:6d}" if grid[(column, row)] else "     ."
                    for column in range(columns))
    print(f"{row * args.bin:6.0f}{cells}")

# nets of each window, with bus indices folded
for window in args.window:
    name, _, box = window.partition(":")
    try:
        x0, y0, x1, y1 = (float(value) for value in box.split(","))
    except ValueError:
        sys.exit(f"window {window!r} is not NAME:X0,Y0,X1,Y1")
    groups = collections.Counter()
    overflow_in = collections.Counter()
    for direction, nets, capacity, overflow, x, y in entries:
        if x0 <= x < x1 and y0 <= y < y1:
            overflow_in[direction] += overflow
            for net in nets:
                groups[re.sub(r"\d+", "N", net)] += 1
    print(f"window {name} ({x0:g}, {y0:g}) to ({x1:g}, {y1:g}): overflow "
          + ", ".join(f"{key.lower()} {value}" for key, value in sorted(overflow_in.items())))
    for group, count in groups.most_common(args.top):
        print(f"  {count:7d}  {group}")
