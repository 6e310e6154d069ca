#!/usr/bin/env python3
"""Violation map of a detailed-route report.

Reads a report that OpenROAD's detailed router writes (-output_drc, or one
of its per-iteration reports), counts the violations by type and layer,
bins them on a square grid over the die and writes the grid as a PNG heat
map, with the outlines of the blocks given, and a text summary with the
densest grid cells.

    drc_map.py REPORT --die W H [--bin UM] [--blocks FILE] --png OUT.png [--text OUT.txt]

FILE lists one block a line: NAME X0 Y0 X1 Y1 in um. A report line that is
not understood stops the script, and so does a report without violations
(an empty map says nothing about where they were).
"""
import argparse
import collections
import re
import struct
import sys
import zlib

TYPE = re.compile(r"^violation type: (.+)$")
SRCS = re.compile(r"^\s+srcs:")
COMMENT = re.compile(r"^\s+comment:")
BBOX = re.compile(r"^\s+bbox = \(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\) - \(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\) on Layer (\S+)$")


def parse(path):
    found = []
    kind = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            match = TYPE.match(line)
            if match:
                kind = match.group(1).strip()
                continue
            if SRCS.match(line) or COMMENT.match(line):
                continue
            match = BBOX.match(line)
            if match and kind is not None:
                x0, y0, x1, y1 = (float(v) for v in match.group(1, 2, 3, 4))
                found.append((kind, match.group(5), (x0 + x1) / 2, (y0 + y1) / 2))
                kind = None
                continue
            sys.exit(f"drc_map: {path}:{number}: line not understood: {line}")
    if kind is not None:
        sys.exit(f"drc_map: {path}: the last violation has no bbox")
    return found


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("W", "H"))
    parser.add_argument("--bin", type=float, default=10.0, help="grid cell in um")
    parser.add_argument("--blocks")
    parser.add_argument("--png", required=True)
    parser.add_argument("--text")
    parser.add_argument("--scale", type=int, default=2, help="pixels per um")
    args = parser.parse_args()

    found = parse(args.report)
    if not found:
        sys.exit(f"drc_map: {args.report} holds no violation")
    width_um, height_um = args.die
    columns = int(width_um // args.bin) + 1
    rows = int(height_um // args.bin) + 1
    grid = collections.Counter()
    outside = 0
    for _, _, x, y in found:
        if not (0 <= x <= width_um and 0 <= y <= height_um):
            outside += 1
            continue
        grid[(int(x // args.bin), int(y // args.bin))] += 1

    blocks = []
    if args.blocks:
        with open(args.blocks) as stream:
            for number, line in enumerate(stream, 1):
                fields = line.split()
                if not fields:
                    continue
                if len(fields) != 5:
                    sys.exit(f"drc_map: {args.blocks}:{number}: want NAME X0 Y0 X1 Y1")
                blocks.append((fields[0], *(float(v) for v in fields[1:])))

    lines = [f"report {args.report}", f"violations {len(found)}"]
    if outside:
        lines.append(f"outside the die {outside}")
    by_type = collections.Counter((kind, layer) for kind, layer, _, _ in found)
    lines.append("by type and layer:")
    for (kind, layer), count in by_type.most_common():
        lines.append(f"  {count:8d}  {kind} on {layer}")
    inside = collections.Counter()
    for kind, layer, x, y in found:
        where = "outside blocks"
        for name, x0, y0, x1, y1 in blocks:
            if x0 <= x <= x1 and y0 <= y <= y1:
                where = name
                break
        inside[where] += 1
    if blocks:
        lines.append("by block:")
        for where, count in inside.most_common():
            lines.append(f"  {count:8d}  {where}")
    lines.append(f"densest {args.bin:g} um cells (x0, y0 in um):")
    for (column, row), count in grid.most_common(15):
        lines.append(f"  {count:8d}  ({column * args.bin:g}, {row * args.bin:g})")
    text = "\n".join(lines) + "\n"
    if args.text:
        with open(args.text, "w") as stream:
            stream.write(text)
    sys.stdout.write(text)

    # Heat map: white for none, yellow to red by count on a square-root
    # scale; block outlines in blue, die outline in black. North is up.
    scale = args.scale
    width = int(width_um * scale) + 1
    height = int(height_um * scale) + 1
    pixels = bytearray(b"\xff" * (width * height * 3))
    peak = max(grid.values())

    def put(px, py, colour):
        if 0 <= px < width and 0 <= py < height:
            row = height - 1 - py
            pixels[(row * width + px) * 3:(row * width + px) * 3 + 3] = bytes(colour)

    for (column, row), count in grid.items():
        level = (count / peak) ** 0.5
        colour = (255, int(230 * (1 - level)), int(120 * (1 - level)))
        for px in range(int(column * args.bin * scale), int((column + 1) * args.bin * scale)):
            for py in range(int(row * args.bin * scale), int((row + 1) * args.bin * scale)):
                put(px, py, colour)
    for _, x0, y0, x1, y1 in blocks:
        for px in range(int(x0 * scale), int(x1 * scale) + 1):
            put(px, int(y0 * scale), (0, 0, 200))
            put(px, int(y1 * scale), (0, 0, 200))
        for py in range(int(y0 * scale), int(y1 * scale) + 1):
            put(int(x0 * scale), py, (0, 0, 200))
            put(int(x1 * scale), py, (0, 0, 200))
    for px in range(width):
        put(px, 0, (0, 0, 0))
        put(px, height - 1, (0, 0, 0))
    for py in range(height):
        put(0, py, (0, 0, 0))
        put(width - 1, py, (0, 0, 0))
    write_png(args.png, pixels, width, height)


if __name__ == "__main__":
    main()
