# ============================================================================
# picture.py : PNG writer, colour ramp and box lists for maps
# ============================================================================

import struct
import zlib

import numpy


def read_boxes(path):
    boxes = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            boxes.append((fields[0], [float(value) for value in fields[1:5]]))
    return boxes


def ramp(anchors, position):
    position = numpy.clip(position, 0.0, 1.0) * (len(anchors) - 1)
    low = numpy.minimum(position.astype(int), len(anchors) - 2)
    share = (position - low)[..., None]
    table = numpy.array(anchors, dtype=float)
    return table[low] * (1 - share) + table[low + 1] * share


def write_png(path, image, comment=None):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[y].tobytes() for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        if comment:
            handle.write(chunk(b"tEXt", b"Comment\x00" + comment.encode()))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))
