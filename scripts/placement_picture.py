#!/usr/bin/env python3
# Placement picture
import argparse
import collections
import json
import re
import struct
import sys
import zlib

# unit colours by top-level instance prefix
COLOURS = [
    ("g_demod", (214, 39, 40)),
    ("g_ddc", (31, 119, 180)),
    ("g_dec", (44, 160, 44)),
    ("g_mod", (255, 127, 14)),
    ("ctrl", (148, 103, 189)),
    ("port", (140, 86, 75)),
]
OTHER = (127, 127, 127)
EMPTY = (255, 255, 255)
BAND_LINE = (0, 0, 0)


def unit_colour(name):
    for prefix, colour in COLOURS:
        if name.startswith(prefix):
            return colour
    return OTHER


def write_png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in rows)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the placed logic cells of a routed nextpnr JSON")
    parser.add_argument("routed")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=4, help="pixels per tile")
    parser.add_argument("--columns", type=int, default=127, help="tile columns of the device")
    parser.add_argument("--rows", type=int, default=96, help="tile rows of the device")
    parser.add_argument("--lines", default="", help="rows to mark with a line, comma-separated")
    args = parser.parse_args()

    # read placed cells
    print(f"placement_picture: reading {args.routed}")
    try:
        modules = json.load(open(args.routed))["modules"]
        top = next(m for m in modules.values() if m.get("attributes", {}).get("top"))
    except (OSError, ValueError, KeyError, StopIteration) as error:
        print(f"FAIL unreadable routed netlist: {error}")
        print("0 passed, 1 failed")
        return 1

    tiles = collections.defaultdict(collections.Counter)
    placed = 0
    for name, cell in top["cells"].items():
        if cell["type"] not in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"):
            continue
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        found = re.match(r"X(\d+)/Y(\d+)/", bel or "")
        if not found:
            print(f"FAIL cell {name} has no placed bel")
            print("0 passed, 1 failed")
            return 1
        tiles[(int(found.group(1)), int(found.group(2)))][unit_colour(name)] += 1
        placed += 1
    if not placed:
        print("FAIL no placed logic cells")
        print("0 passed, 1 failed")
        return 1

    # colour each tile by its most common unit
    width = max(max(x for x, _ in tiles) + 2, args.columns)
    height = max(max(y for _, y in tiles) + 2, args.rows)
    bands = {int(row) for row in args.lines.split(",") if row}
    rows = []
    for y in range(height):
        line = []
        for x in range(width):
            colour = tiles[(x, y)].most_common(1)[0][0] if tiles.get((x, y)) else EMPTY
            line.extend([colour] * args.scale)
        for step in range(args.scale):
            rows.append([BAND_LINE] * len(line) if y in bands and step == 0 else line)
    write_png(args.png, width * args.scale, height * args.scale, rows)

    counts = collections.Counter()
    for counter in tiles.values():
        counts.update(counter)
    names = {colour: prefix for prefix, colour in COLOURS}
    for colour, count in counts.most_common():
        print(f"  {names.get(colour, 'other'):8s} {count} cells")
    print(f"placement_picture: {placed} cells in {len(tiles)} tiles, wrote {args.png}")
    print("1 passed, 0 failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
