#!/usr/bin/env python3
# ============================================================================
# layout_picture.py  --  placement picture by unit, with congestion
# ============================================================================
"""Placed DEF to PNG, with cells by unit, the global route's overflow, or a
set of cells marked over the rest."""

import argparse
import re
import struct
import zlib

import numpy as np

UNITS = [
    (r"u_mb\.", (230, 80, 80), "miss buffers"),
    (r"u_sq\.", (80, 200, 80), "store queue"),
    (r"u_dbank", (80, 120, 240), "data banks"),
    (r"u_mbank", (200, 120, 240), "metadata banks"),
    (r"u_(request|return)_xbar\.", (240, 200, 60), "crossbars"),
    (r"u_front_", (60, 220, 220), "pipe front ends"),
    (r"u_(tag|check)_", (250, 140, 40), "tag lookup, check"),
    (r"u_(cfg|ring|reset|arbiter|quiesce)", (250, 250, 250), "ring, arbiter"),
]
OTHER = (70, 70, 70)
DIMMED = (45, 45, 55)
MARK = (255, 60, 200)
MACRO_FILL = (35, 45, 35)
MACRO_EDGE = (170, 230, 140)


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        with open(lef) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "CLASS":
                    sizes.setdefault("class:" + macro, words[1])
    return sizes


def read_def(path):
    units = 1000.0
    die = None
    components = []
    in_components = False
    pending = ""
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                die = [n / units for n in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                pending += line
                if ";" not in line:
                    continue
                match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                  pending, re.S)
                pending = ""
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((name, master, int(x) / units, int(y) / units, orient))
    return die, components


def read_congestion(path):
    boxes = []
    overflow = None
    with open(path) as text:
        for line in text:
            match = re.search(r"usage:(\d+).*congestion:(\d+)", line)
            if match:
                overflow = int(match.group(2))
            match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if match:
                boxes.append(([float(v) for v in match.groups()], overflow or 1))
    return boxes


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--congestion")
    parser.add_argument("--mark", help="regular expression of cell names drawn as marks over dimmed cells")
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, components = read_def(args.def_file)
    scale = args.width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    image = np.zeros((height, args.width, 3), dtype=np.uint8)
    patterns = [(re.compile(pattern), colour) for pattern, colour, _ in UNITS]
    mark = re.compile(args.mark) if args.mark else None
    marked = []

    def span(x0, y0, x1, y1, minimum=1):
        left = int(x0 * scale)
        right = max(left + minimum, int(x1 * scale))
        top = height - max(int(y1 * scale), int(y0 * scale) + minimum)
        bottom = height - int(y0 * scale)
        return slice(max(top, 0), min(bottom, height)), slice(max(left, 0), min(right, args.width))

    macros = []
    for name, master, x, y, orient in components:
        if master not in sizes:
            continue
        width, tall = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        kind = sizes.get("class:" + master, "CORE")
        if kind == "BLOCK":
            macros.append((x, y, x + width, y + tall))
            continue
        if re.match(r"(TAPCELL|FILLER|DECAP)", master):
            continue
        colour = OTHER
        if mark is not None:
            if mark.match(name):
                marked.append((x, y))
            colour = DIMMED
        elif args.congestion is None:
            for pattern, unit_colour in patterns:
                if pattern.match(name):
                    colour = unit_colour
                    break
        image[span(x, y, x + width, y + tall)] = colour

    for x0, y0, x1, y1 in macros:
        rows, columns = span(x0, y0, x1, y1)
        image[rows, columns] = MACRO_FILL
        image[span(x0, y0, x1, y0)] = MACRO_EDGE
        image[span(x0, y1, x1, y1)] = MACRO_EDGE
        image[span(x0, y0, x0, y1)] = MACRO_EDGE
        image[span(x1, y0, x1, y1)] = MACRO_EDGE

    if args.congestion:
        for (x0, y0, x1, y1), overflow in read_congestion(args.congestion):
            level = min(overflow, 6) / 6.0
            colour = (255, int(230 * (1 - level)), 0)
            image[span(x0, y0, x1, y1, minimum=2)] = colour

    # Marks are a few pixels wide, since a single cell is far below one.
    for x, y in marked:
        image[span(x - 0.9, y - 0.9, x + 0.9, y + 0.9, minimum=4)] = MARK

    write_png(args.out, image)
    if mark is not None:
        print(f"layout_picture: {len(marked)} cells marked")
    print(f"layout_picture: {len(components)} components, {len(macros)} macros, {args.out}")
    for _, colour, label in UNITS:
        print(f"  {label:18s} rgb{colour}")


if __name__ == "__main__":
    main()
