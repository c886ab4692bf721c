#!/usr/bin/env python3
# ============================================================================
# render_placement.py : placement picture and RUDY map of the slice
# ============================================================================

import struct
import sys
import zlib

import numpy

PIXELS_PER_UM = 8
TILE_UM = 2.0

COLOURS = {
    "die":      (255, 255, 255),
    "core":     (236, 236, 236),
    "keepout":  (250, 214, 214),
    "macro":    (120, 120, 120),
    "macropin": (230, 160, 40),
    "logic":    (70, 110, 190),
    "buffer":   (110, 190, 110),
    "flop":     (200, 60, 60),
    "gate":     (250, 200, 0),
    "tap":      (60, 60, 60),
    "pin":      (0, 0, 0),
}
ORDER = ["die", "core", "keepout", "macro", "macropin", "tap", "logic", "buffer", "flop", "gate", "pin"]

# Routing supply of M2 to M6 in um of track per um2, from the kit's pitches.
TRACK_SUPPLY = 1 / 0.036 + 1 / 0.036 + 1 / 0.048 + 1 / 0.048 + 1 / 0.064


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[y].tobytes() for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def read_shapes(path):
    shapes = {kind: [] for kind in COLOURS}
    nets = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            box = [float(value) for value in fields[1:5]]
            if fields[0] == "net":
                nets.append(box)
            else:
                shapes[fields[0]].append(box)
    return shapes, nets


def render_placement(shapes, path):
    x0, y0, x1, y1 = shapes["die"][0]
    width = int((x1 - x0) * PIXELS_PER_UM) + 1
    height = int((y1 - y0) * PIXELS_PER_UM) + 1
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    for kind in ORDER:
        for bx0, by0, bx1, by1 in shapes[kind]:
            left = int((bx0 - x0) * PIXELS_PER_UM)
            right = max(left + 1, int((bx1 - x0) * PIXELS_PER_UM))
            top = height - max(1, int((by1 - y0) * PIXELS_PER_UM))
            bottom = height - int((by0 - y0) * PIXELS_PER_UM)
            image[max(0, top):max(top + 1, bottom), max(0, left):right] = COLOURS[kind]
    write_png(path, image)


def render_rudy(shapes, nets, path):
    x0, y0, x1, y1 = shapes["die"][0]
    columns = int((x1 - x0) / TILE_UM) + 1
    rows = int((y1 - y0) / TILE_UM) + 1
    demand = numpy.zeros((rows, columns))

    # each net spreads its half perimeter evenly over its box (RUDY)
    for bx0, by0, bx1, by1 in nets:
        width = max(bx1 - bx0, TILE_UM)
        height = max(by1 - by0, TILE_UM)
        c0 = int((bx0 - x0) / TILE_UM)
        r0 = int((by0 - y0) / TILE_UM)
        c1 = max(c0, int((bx1 - x0) / TILE_UM))
        r1 = max(r0, int((by1 - y0) / TILE_UM))
        demand[r0:r1 + 1, c0:c1 + 1] += (width + height) / (width * height)

    usage = demand / TRACK_SUPPLY
    scale = numpy.clip(usage / 0.6, 0.0, 1.0)
    image = numpy.zeros((rows, columns, 3), dtype=numpy.uint8)
    image[..., 0] = (255 * scale).astype(numpy.uint8)
    image[..., 1] = (255 * (1 - numpy.abs(scale - 0.5) * 2)).astype(numpy.uint8)
    image[..., 2] = (255 * (1 - scale)).astype(numpy.uint8)
    image = numpy.flipud(image).repeat(int(TILE_UM * PIXELS_PER_UM), axis=0).repeat(int(TILE_UM * PIXELS_PER_UM), axis=1)
    write_png(path, image)
    return usage


def main():
    shapes_path, placement_png, rudy_png = sys.argv[1:4]
    shapes, nets = read_shapes(shapes_path)
    render_placement(shapes, placement_png)
    usage = render_rudy(shapes, nets, rudy_png)
    flat = numpy.sort(usage.ravel())
    print("RUDY over M2 to M6 track supply, %.0f um tiles: mean %.3f, 99th percentile %.3f, max %.3f"
          % (TILE_UM, flat.mean(), flat[int(0.99 * (len(flat) - 1))], flat[-1]))


main()
