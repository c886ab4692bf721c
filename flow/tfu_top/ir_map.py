#!/usr/bin/env python3
# ============================================================================
# ir_map.py : worst drop by region and drop map of the top
# ============================================================================
"""usage: ir_map.py IR_FOLDER VOLTS LIMIT_PCT MAP.png"""

import csv
import os
import sys

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from make_bumps import PAD, bump_centres  # noqa: E402
from picture import ramp, read_boxes, write_png  # noqa: E402

PIXELS_PER_UM = 1
GAP = 12

# Colour ramp up to the limit, from blue through green and yellow to red.
# Pins over the limit show in magenta.
RAMP = numpy.array([(40, 60, 200), (40, 180, 90), (240, 220, 40), (220, 40, 30)], float)
OVER = (230, 0, 230)
EMPTY = (255, 255, 255)
OUTLINE = (90, 90, 90)


def read_outline(path):
    boxes = read_boxes(path)
    die = next(box for kind, box in boxes if kind == "die")
    slices = [box for kind, box in boxes if kind != "die"]
    return die, slices


def region(x, y, slices):
    for box in slices:
        if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
            return "slice"
    low = max(box[3] for box in slices if box[1] < 100)
    high = min(box[1] for box in slices if box[1] > 100)
    if low < y < high:
        return "spine"
    left = min(box[0] for box in slices)
    right = max(box[2] for box in slices)
    bottom = min(box[1] for box in slices)
    top = max(box[3] for box in slices)
    if x < left or x > right or y < bottom or y > top:
        return "edge strip"
    return "channel"


def currents(path, net, die):
    """Current of each bump and the largest current in each layer, in mA."""
    columns = bump_centres(die[0], die[2])
    rows = bump_centres(die[1], die[3])
    parity = 0 if net == "VDD" else 1
    bumps = [(x, y) for column, x in enumerate(columns) for row, y in enumerate(rows)
             if (column + row) % 2 == parity]
    fed = [0.0] * len(bumps)
    largest = {}

    def pad(layer, x, y):
        if layer != "M9":
            return None
        for index, (bump_x, bump_y) in enumerate(bumps):
            if abs(x - bump_x) <= PAD / 2.0 and abs(y - bump_y) <= PAD / 2.0:
                return index
        return None

    with open(path) as handle:
        handle.readline()
        for line in handle:
            fields = line.strip().split(",")
            first = (fields[0], float(fields[1]), float(fields[2]))
            second = (fields[3], float(fields[4]), float(fields[5]))
            current = abs(float(fields[6])) * 1e3
            kind = first[0] if first[0] == second[0] else f"{first[0]}-{second[0]}"
            largest[kind] = max(largest.get(kind, 0.0), current)
            inside = [pad(*first), pad(*second)]
            if inside[0] != inside[1]:
                for index in inside:
                    if index is not None:
                        fed[index] += current
    return bumps, fed, largest


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    folder, volts, limit, picture = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
    die, slices = read_outline(os.path.join(folder, "outline.txt"))
    width = int(round((die[2] - die[0]) * PIXELS_PER_UM))
    height = int(round((die[3] - die[1]) * PIXELS_PER_UM))
    image = numpy.full((height, 2 * width + GAP, 3), 255, numpy.uint8)

    for panel, (net, supply) in enumerate((("VDD", volts), ("VSS", 0.0))):
        drops = numpy.zeros((height, width))
        worst = {}
        over = 0
        count = 0
        with open(os.path.join(folder, f"{net}.voltage.csv")) as handle:
            for row in csv.DictReader(handle):
                x = float(row["X location"])
                y = float(row["Y location"])
                drop = abs(float(row["Voltage"]) - supply) / volts * 100.0
                count += 1
                over += drop > limit
                place = region(x, y, slices)
                if drop > worst.get(place, (0.0,))[0]:
                    worst[place] = (drop, row["Instance"], x, y)
                column = min(int((x - die[0]) * PIXELS_PER_UM), width - 1)
                line = min(int((die[3] - y) * PIXELS_PER_UM), height - 1)
                drops[line, column] = max(drops[line, column], drop)

        overall = max(worst.values())
        print(f"{net}: worst {overall[0]:.2f}% ({overall[0] * volts * 10:.1f} mV) at {overall[1]}"
              f" ({overall[2]:.1f}, {overall[3]:.1f}); {over} of {count} pins over {limit}%")
        for place in ("slice", "spine", "channel", "edge strip"):
            if place in worst:
                drop, name, x, y = worst[place]
                print(f"  {place:<11} {drop:6.2f}%  {name} ({x:.1f}, {y:.1f})")

        current_file = os.path.join(folder, f"{net}.current.csv")
        if os.path.exists(current_file):
            bumps, fed, largest = currents(current_file, net, die)
            most = max(range(len(bumps)), key=lambda index: fed[index])
            print(f"  bumps       {len(bumps)}, {sum(fed):.1f} mA in all, {sum(fed) / len(bumps):.2f} mA"
                  f" mean, {fed[most]:.2f} mA at most ({bumps[most][0]:.1f}, {bumps[most][1]:.1f})")
            print("  largest segment or via current, mA: "
                  + ", ".join(f"{kind} {value:.3f}" for kind, value in sorted(largest.items())))

        # Each pixel holds the worst pin in it, and empty pixels take the
        # worst of their neighbours so that rows read as areas.
        filled = drops.copy()
        for shift_y in (-1, 0, 1):
            for shift_x in (-1, 0, 1):
                filled = numpy.maximum(filled, numpy.roll(numpy.roll(drops, shift_y, 0), shift_x, 1))
        offset = panel * (width + GAP)
        fraction = filled / limit
        field = numpy.where((fraction > 1.0)[..., None], OVER, ramp(RAMP, fraction))
        field = numpy.where((filled > 0)[..., None], field, EMPTY)
        image[:, offset:offset + width] = field.astype(numpy.uint8)
        for box in slices:
            left = offset + int(box[0] * PIXELS_PER_UM)
            right = offset + min(int(box[2] * PIXELS_PER_UM), width - 1)
            top = int((die[3] - box[3]) * PIXELS_PER_UM)
            bottom = min(int((die[3] - box[1]) * PIXELS_PER_UM), height - 1)
            image[top, left:right + 1] = OUTLINE
            image[bottom, left:right + 1] = OUTLINE
            image[top:bottom + 1, left] = OUTLINE
            image[top:bottom + 1, right] = OUTLINE

    write_png(picture, image)


if __name__ == "__main__":
    main()
