#!/usr/bin/env python3
# ============================================================================
# ir_map.py : static IR drop map of each rail
# ============================================================================
"""usage: ir_map.py IR_DIR LIMITS.toml OUTPUT_PREFIX

Draws OUTPUT_PREFIX_NET.png for every NET.voltage.csv in IR_DIR, the IR
folder of one level's sign-off run, and prints the worst drop of each rail."""

import math
import os
import re
import sys
import tomllib

import numpy

from picture import ramp, write_png

HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
LONG_SIDE = 600
FILL_BINS = 3
BAR = 14
MARGIN = 8
FONT_SCALE = 2
BACKGROUND = (235, 235, 235)

# Below the limit a blue to yellow ramp, above it orange to dark red
UNDER = [(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)]
OVER = [(255, 170, 0), (230, 60, 0), (150, 0, 0)]

# 3 x 5 digits for the colour bar's labels
GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111",
    "3": "111001111001111", "4": "101101111001001", "5": "111100111001111",
    "6": "111100111101111", "7": "111001001001001", "8": "111101111101111",
    "9": "111101111001111", ".": "000000000000010", "%": "101001010100101",
}


def fail(message):
    sys.exit(f"ir_map: {message}")


# ============================================================================
# Inputs
# ============================================================================

def read_log(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    text = open(path).read()
    figures = {}
    for key, label in (("supply", "Supply voltage"), ("worst", "Worstcase IR drop")):
        match = re.search(label + r"\s*:\s*(\S+) V", text)
        if not match:
            fail(f"{path} has no '{label}' line")
        try:
            figures[key] = float(match.group(1))
        except ValueError:
            fail(f"{path}: unreadable figure '{match.group(1)}'")
    return figures


def read_voltages(path):
    names, points = [], []
    with open(path) as handle:
        header = handle.readline().strip()
        if header != HEADER:
            fail(f"{path}: header '{header}' is not '{HEADER}'")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split(",")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields, not 6")
            try:
                points.append((float(fields[3]), float(fields[4]), float(fields[5])))
            except ValueError:
                fail(f"{path}:{number}: unreadable number in '{line.strip()}'")
            names.append(fields[0])
    if not points:
        fail(f"{path} holds no supply pins")
    return names, numpy.array(points)


def read_limit(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    try:
        limits = tomllib.load(open(path, "rb"))
        return float(limits["limits"]["ir_drop_pct"])
    except (tomllib.TOMLDecodeError, KeyError, TypeError, ValueError):
        fail(f"{path} has no [limits] ir_drop_pct")


# ============================================================================
# Picture
# ============================================================================

def colours(drop, limit, scale):
    under = ramp(UNDER, drop / limit)
    if scale > limit:
        over = ramp(OVER, (drop - limit) / (scale - limit))
        under = numpy.where((drop > limit)[..., None], over, under)
    return under.astype(numpy.uint8)


def text(image, x, y, label):
    for character in label:
        glyph = GLYPHS[character]
        for index, bit in enumerate(glyph):
            if bit == "1":
                row, column = divmod(index, 3)
                top = y + row * FONT_SCALE
                left = x + column * FONT_SCALE
                image[top:top + FONT_SCALE, left:left + FONT_SCALE] = 0
        x += 4 * FONT_SCALE


def label_width(label):
    return len(label) * 4 * FONT_SCALE


def percent(value):
    return f"{value:.2f}".rstrip("0").rstrip(".") + "%"


def draw(points, drops, worst_index, limit_volts, scale_volts, supply):
    extent_x = math.ceil(points[:, 0].max() + 0.5)
    extent_y = math.ceil(points[:, 1].max() + 0.5)
    step = max(extent_x, extent_y) / LONG_SIDE
    columns = int(math.ceil(extent_x / step))
    rows = int(math.ceil(extent_y / step))

    # worst drop of the pins in each bin, north up
    grid = numpy.full((rows, columns), -1.0)
    column = numpy.minimum((points[:, 0] / step).astype(int), columns - 1)
    row = rows - 1 - numpy.minimum((points[:, 1] / step).astype(int), rows - 1)
    numpy.maximum.at(grid, (row, column), drops)

    # Each cell reports one pin, so a wide cell leaves empty bins in its row.
    # Those take the worst of their neighbours, a few bins deep.
    for _ in range(FILL_BINS):
        padded = numpy.pad(grid, 1, constant_values=-1.0)
        around = numpy.max([padded[1 + dy:1 + dy + rows, 1 + dx:1 + dx + columns]
                            for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        grid = numpy.where(grid < 0, around, grid)

    label_height = 5 * FONT_SCALE
    height = rows + 2 * MARGIN + BAR + label_height + MARGIN
    width = columns + 2 * MARGIN
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
    field = numpy.where((grid >= 0)[..., None], colours(grid, limit_volts, scale_volts),
                        numpy.array(BACKGROUND, dtype=numpy.uint8))
    image[MARGIN:MARGIN + rows, MARGIN:MARGIN + columns] = field

    # worst pin
    centre_y = MARGIN + row[worst_index]
    centre_x = MARGIN + column[worst_index]
    for offset in range(-7, 8):
        for thick in (-1, 0, 1):
            image[numpy.clip(centre_y + offset, 0, height - 1), numpy.clip(centre_x + thick, 0, width - 1)] = 0
            image[numpy.clip(centre_y + thick, 0, height - 1), numpy.clip(centre_x + offset, 0, width - 1)] = 0

    # colour bar from no drop to the scale, ticked at the limit
    bar_top = MARGIN + rows + MARGIN
    bar = numpy.linspace(0.0, scale_volts, columns)
    image[bar_top:bar_top + BAR, MARGIN:MARGIN + columns] = colours(bar, limit_volts, scale_volts)[None, :, :]
    tick = MARGIN + min(columns - 1, int(round(limit_volts / scale_volts * (columns - 1))))
    image[bar_top - 3:bar_top + BAR + 3, tick - 1:tick + 1] = 0

    label_top = bar_top + BAR + 4
    limit_label = percent(100 * limit_volts / supply)
    scale_label = percent(100 * scale_volts / supply)
    limit_left = min(max(MARGIN, tick - label_width(limit_label) // 2), width - MARGIN - label_width(limit_label))
    text(image, MARGIN, label_top, "0")
    text(image, limit_left, label_top, limit_label)
    scale_left = width - MARGIN - label_width(scale_label)
    if scale_left > limit_left + label_width(limit_label) + 2 * FONT_SCALE:
        text(image, scale_left, label_top, scale_label)
    return image, step


# ============================================================================
# Rails
# ============================================================================

def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    folder, limits_path, prefix = sys.argv[1:4]
    if not os.path.isdir(folder):
        fail(f"missing IR folder {folder}")
    level = os.path.basename(limits_path).split(".")[0]
    limit_pct = read_limit(limits_path)

    nets = sorted(name[:-len(".voltage.csv")] for name in os.listdir(folder) if name.endswith(".voltage.csv"))
    if not nets:
        fail(f"no NET.voltage.csv in {folder}")
    logs = {net: read_log(os.path.join(folder, f"{net}.log")) for net in nets}

    # A ground rail's log gives 0 V, so the percentage is of the level's supply.
    supply = max(figures["supply"] for figures in logs.values())
    if supply <= 0:
        fail(f"no rail in {folder} gives a supply voltage")

    for net in nets:
        names, points = read_voltages(os.path.join(folder, f"{net}.voltage.csv"))
        if logs[net]["supply"] > 0:
            drops = logs[net]["supply"] - points[:, 2]
        else:
            drops = points[:, 2]
        worst_index = int(numpy.argmax(drops))
        worst = float(drops[worst_index])

        # The log prints three digits, so the two agree to within one unit of the last.
        logged = logs[net]["worst"]
        if abs(worst - logged) > 0.006 * logged + 1e-6:
            fail(f"{net}: the pins give a worst drop of {worst * 1000:.2f} mV and the log {logged * 1000:.2f} mV")

        limit_volts = limit_pct / 100 * supply
        scale_volts = max(worst, limit_volts)
        image, step = draw(points, drops, worst_index, limit_volts, scale_volts, supply)
        path = f"{prefix}_{net}.png"
        comment = (f"Generated by scripts/ir_map.py from {folder}: {level} {net}, drop 0 to "
                   f"{100 * scale_volts / supply:.2f}% of {supply:.2f} V, limit {limit_pct:g}%")
        write_png(path, image, comment)

        pct = 100 * worst / supply
        x, y = points[worst_index, 0], points[worst_index, 1]
        print(f"{level} {net}: worst drop {worst * 1000:.1f} mV, {pct:.3g}% of {supply:.2f} V, "
              f"at {names[worst_index]} ({x:.1f}, {y:.1f}) um; {100 * pct / limit_pct:.0f}% of the "
              f"{limit_pct:g}% limit")
        print(f"{level} {net}: {len(points)} pins in {step:.2f} um bins, map in {path} "
              f"({os.path.getsize(path) // 1024} kB)")


if __name__ == "__main__":
    main()
