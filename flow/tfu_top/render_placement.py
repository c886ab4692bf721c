#!/usr/bin/env python3
# ============================================================================
# render_placement.py : placement picture and RUDY map of the top
# ============================================================================

import os
import sys

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from picture import read_boxes, write_png  # noqa: E402

PIXELS_PER_UM = 2
TILE_UM = 5.0

COLOURS = {
    "die":    (255, 255, 255),
    "macro":  (150, 150, 150),
    "tap":    (200, 200, 200),
    "logic":  (70, 110, 190),
    "buffer": (110, 190, 110),
    "flop":   (200, 60, 60),
    "stage":  (240, 150, 0),
    "gate":   (160, 0, 160),
    "pin":    (0, 0, 0),
}
ORDER = ["die", "macro", "tap", "logic", "buffer", "flop", "stage", "gate", "pin"]

# Routing supply of M2 to M7 in um of track per um2, from the kit's pitches
TRACK_SUPPLY = 2 / 0.036 + 2 / 0.048 + 2 / 0.064


def read_shapes(path):
    shapes = {kind: [] for kind in COLOURS}
    nets = []
    for kind, box in read_boxes(path):
        if kind == "net":
            nets.append(box)
        else:
            shapes[kind].append(box)
    return shapes, nets


def placement_picture(shapes, width, height):
    image = numpy.zeros((int(height * PIXELS_PER_UM) + 1, int(width * PIXELS_PER_UM) + 1, 3), numpy.uint8)
    for kind in ORDER:
        for x0, y0, x1, y1 in shapes[kind]:
            if kind == "pin":
                x0, y0, x1, y1 = x0 - 0.5, y0 - 0.5, x1 + 0.5, y1 + 0.5
            left, right = int(x0 * PIXELS_PER_UM), max(int(x1 * PIXELS_PER_UM), int(x0 * PIXELS_PER_UM) + 1)
            low, high = int(y0 * PIXELS_PER_UM), max(int(y1 * PIXELS_PER_UM), int(y0 * PIXELS_PER_UM) + 1)
            image[max(low, 0):high, max(left, 0):right] = COLOURS[kind]
    return image[::-1].copy()


def rudy_map(nets, width, height):
    columns, rows = int(width / TILE_UM) + 1, int(height / TILE_UM) + 1
    demand = numpy.zeros((rows, columns))
    for x0, y0, x1, y1 in nets:
        w, h = max(x1 - x0, 0.1), max(y1 - y0, 0.1)
        density = (w + h) / (w * h)
        c0, c1 = int(x0 / TILE_UM), int(x1 / TILE_UM) + 1
        r0, r1 = int(y0 / TILE_UM), int(y1 / TILE_UM) + 1
        demand[r0:r1, c0:c1] += density * min(w * h, TILE_UM * TILE_UM) / (TILE_UM * TILE_UM)
    return demand / TRACK_SUPPLY


def heat_picture(usage, scale):
    level = numpy.clip(usage / scale, 0, 1)
    image = numpy.zeros(usage.shape + (3,), numpy.uint8)
    image[..., 0] = (255 * level).astype(numpy.uint8)
    image[..., 1] = (255 * (1 - abs(2 * level - 1))).astype(numpy.uint8)
    image[..., 2] = (255 * (1 - level)).astype(numpy.uint8)
    pixels = int(TILE_UM * PIXELS_PER_UM)
    return numpy.kron(image[::-1], numpy.ones((pixels, pixels, 1), numpy.uint8)).astype(numpy.uint8)


def main():
    shapes_path, picture_path, rudy_path = sys.argv[1:4]
    shapes, nets = read_shapes(shapes_path)
    _, _, width, height = shapes["die"][0]
    write_png(picture_path, placement_picture(shapes, width, height))
    usage = rudy_map(nets, width, height)
    write_png(rudy_path, heat_picture(usage, 1.0))
    print(f"RUDY over {TILE_UM:g} um tiles: peak {usage.max():.2f}, "
          f"tiles above 0.7: {int((usage > 0.7).sum())} of {usage.size}")


if __name__ == "__main__":
    main()
