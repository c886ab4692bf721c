# ============================================================================
# tfu_model.py : bit-exact model of the filter unit
# ============================================================================

import etc

# ----------------------------------------------------------------------------
# Field layouts
# ----------------------------------------------------------------------------

COORD_BITS   = 18
SAMPLE_BITS  = 40
RESULT_BITS  = 48
LANES        = 8
MAPS         = 8

OCTAHEDRAL   = 0
PARABOLOID   = 1

COORD_MASK   = (1 << COORD_BITS) - 1
ADDRESS_MASK = (1 << 32) - 1
LINE_MASK    = ADDRESS_MASK & ~15


def sample_fields(sample):
    u = sample & COORD_MASK
    v = (sample >> 18) & COORD_MASK
    face = (sample >> 36) & 1
    map_index = (sample >> 37) & 7
    return u, v, face, map_index


def make_sample(u, v, face, map_index):
    return (map_index << 37) | (face << 36) | (v << 18) | u


def make_config(log2_size, map_type, fmt):
    return (fmt << 5) | (map_type << 4) | log2_size


def map_fields(base, config):
    # The registers store LOG2_SIZE clamped to 2 to 11, FORMAT 5 to 7 as 0
    # and BASE with bits 3:0 cleared, so raw register writes are accepted here.
    log2_size = min(max(config & 15, 2), 11)
    map_type = (config >> 4) & 1
    fmt = (config >> 5) & 7
    if fmt > etc.FORMAT_RG11:
        fmt = etc.FORMAT_RGB8
    return base & LINE_MASK, log2_size, map_type, fmt


def pack_lanes(values, width):
    word = 0
    for lane, value in enumerate(values):
        word |= value << (width * lane)
    return word


def unpack_lanes(word, width):
    return [(word >> (width * lane)) & ((1 << width) - 1) for lane in range(LANES)]


# ----------------------------------------------------------------------------
# Taps and weights
# ----------------------------------------------------------------------------


def axis(coord, log2_size):
    scaled = (coord << log2_size) - (1 << 17)
    return scaled >> 18, (scaled >> 10) & 255


def taps(u, v, log2_size):
    x0, wx = axis(u, log2_size)
    y0, wy = axis(v, log2_size)
    points = [(x0, y0), (x0 + 1, y0), (x0, y0 + 1), (x0 + 1, y0 + 1)]
    return points, wx, wy


# ----------------------------------------------------------------------------
# Folds
# ----------------------------------------------------------------------------


def fold_octahedral(x, y, log2_size):
    # Fold x first and then fold the result in y, so a tap past a corner
    # lands on the opposite corner.
    size = 1 << log2_size
    if x == -1:
        x, y = 0, size - 1 - y
    elif x == size:
        x, y = size - 1, size - 1 - y

    if y == -1:
        x, y = size - 1 - x, 0
    elif y == size:
        x, y = size - 1 - x, size - 1
    return x, y, 0


def fold_paraboloid(x, y, face, log2_size):
    size = 1 << log2_size
    if 0 <= x < size and 0 <= y < size:
        return x, y, face
    return min(max(x, 0), size - 1), min(max(y, 0), size - 1), face ^ 1


def fold(x, y, face, map_type, log2_size):
    if map_type == OCTAHEDRAL:
        return fold_octahedral(x, y, log2_size)
    return fold_paraboloid(x, y, face, log2_size)


# ----------------------------------------------------------------------------
# Block key and address
# ----------------------------------------------------------------------------


def block_key(map_index, face, x, y):
    return (map_index << 19) | (face << 18) | ((y >> 2) << 9) | (x >> 2)


def block_address(base, log2_size, fmt, face, x, y):
    row = 1 << (log2_size - 2)
    index = face * row * row + (y >> 2) * row + (x >> 2)
    return (base + index * etc.BLOCK_BYTES[fmt]) & ADDRESS_MASK


def line_of(address):
    return address & LINE_MASK, (address >> 3) & 1


# ----------------------------------------------------------------------------
# Footprint
# ----------------------------------------------------------------------------


class Tap:
    __slots__ = ("x", "y", "face", "key", "address", "folded")

    def __init__(self, x, y, face, key, address, folded):
        self.x = x
        self.y = y
        self.face = face
        self.key = key
        self.address = address
        self.folded = folded


def footprint(sample, maps):
    u, v, face, map_index = sample_fields(sample)
    base, log2_size, map_type, fmt = map_fields(*maps[map_index])
    size = 1 << log2_size
    points, wx, wy = taps(u, v, log2_size)

    if map_type == OCTAHEDRAL:
        face = 0

    result = []
    for x, y in points:
        fx, fy, fface = fold(x, y, face, map_type, log2_size)
        assert 0 <= fx < size and 0 <= fy < size
        result.append(Tap(
            fx, fy, fface,
            block_key(map_index, fface, fx, fy),
            block_address(base, log2_size, fmt, fface, fx, fy),
            (fx, fy, fface) != (x, y, face),
        ))
    return result, wx, wy, fmt


def fetch_texel(memory, fmt, tap):
    line, half = line_of(tap.address)
    if line not in memory:
        raise KeyError(f"no line at 0x{line:08x} in the memory image")
    texels = etc.decode_block(fmt, memory[line], half)
    return texels[4 * (tap.y & 3) + (tap.x & 3)]


# ----------------------------------------------------------------------------
# Bilinear filter
# ----------------------------------------------------------------------------


def bilinear(colours, wx, wy):
    channels = []
    for c0, c1, c2, c3 in zip(*colours):
        h0 = c0 * (256 - wx) + c1 * wx
        h1 = c2 * (256 - wx) + c3 * wx
        value = h0 * (256 - wy) + h1 * wy
        channels.append((value + 2048) >> 12)
    return tuple(channels)


def pack_result(channels):
    red, green, blue, alpha = channels
    return (alpha << 36) | (blue << 24) | (green << 12) | red


def unpack_result(result):
    return tuple((result >> (12 * n)) & 4095 for n in range(4))


# ----------------------------------------------------------------------------
# Samples and requests
# ----------------------------------------------------------------------------


def filter_sample(sample40, maps, memory):
    tap_list, wx, wy, fmt = footprint(sample40, maps)
    colours = [fetch_texel(memory, fmt, tap) for tap in tap_list]
    return pack_result(bilinear(colours, wx, wy))


def filter_request(request, maps, memory):
    samples = unpack_lanes(request, SAMPLE_BITS)
    return pack_lanes([filter_sample(s, maps, memory) for s in samples], RESULT_BITS)
