"""Draws the global router's congestion report as a map of overflow over the die."""

import argparse
import re
import struct
import sys
import zlib


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("image")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--notch", nargs=2, type=float, required=True, metavar=("X", "Y"))
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    parser.add_argument("--squares", type=float, default=0.0,
                        help="also print the overflow summed over squares of this size in um, by each region's corner")
    args = parser.parse_args()

    text = open(args.report).read()
    entries = re.findall(r"overflow:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
    if text.count("violation type") != len(entries):
        sys.exit(f"congestion map: {text.count('violation type')} entries, {len(entries)} parsed")

    width = int(args.die[0] * args.scale)
    height = int(args.die[1] * args.scale)
    overflow = [[0] * width for _ in range(height)]
    for count, x0, y0, x1, y1 in entries:
        for y in range(int(float(y0) * args.scale), min(height, int(float(y1) * args.scale) + 1)):
            for x in range(int(float(x0) * args.scale), min(width, int(float(x1) * args.scale) + 1)):
                overflow[y][x] += int(count)
    peak = max(max(row) for row in overflow) or 1

    # white where nothing overflows, through yellow to red at the peak; the notch in grey where clear
    rows = []
    for y in reversed(range(height)):
        row = []
        for x in range(width):
            in_notch = x >= args.notch[0] * args.scale and y >= args.notch[1] * args.scale
            if in_notch and not overflow[y][x]:
                pixel = (210, 210, 210)
            elif overflow[y][x]:
                level = min(1.0, overflow[y][x] / peak) ** 0.5
                pixel = (255, int(230 * (1 - level)), int(120 * (1 - level)))
            else:
                pixel = (255, 255, 255)
            row.extend(pixel)
        rows.append(row)
    write_png(args.image, width, height, rows)
    total = sum(int(entry[0]) for entry in entries)
    print(f"congestion map: {len(entries)} regions, overflow {total}, peak {peak} in one place")
    for kind in ("Horizontal", "Vertical"):
        kind_total = sum(int(count) for count in re.findall(
            rf"violation type: {kind} congestion\n[^\n]*\n\tcomment: [^\n]*overflow:(\d+)", text))
        print(f"{kind.lower()} overflow {kind_total}")
    if args.squares > 0:
        size = args.squares
        sums = {}
        for count, x0, y0, _, _ in entries:
            key = (int(float(x0) // size), int(float(y0) // size))
            sums[key] = sums.get(key, 0) + int(count)
        columns = range(int(args.die[0] // size) + 1)
        print("y from \\ x from " + " ".join(f"{int(column * size):5d}" for column in columns))
        for row in reversed(range(int(args.die[1] // size) + 1)):
            print(f"{int(row * size):15d} " + " ".join(f"{sums.get((column, row), 0):5d}" for column in columns))


if __name__ == "__main__":
    main()
