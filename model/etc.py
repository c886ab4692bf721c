# ============================================================================
# etc.py : ETC2 and EAC block decoder and encoder
# ============================================================================

import functools

# ----------------------------------------------------------------------------
# Formats and tables
# ----------------------------------------------------------------------------

FORMAT_RGB8   = 0
FORMAT_RGB8A1 = 1
FORMAT_RGBA8  = 2
FORMAT_R11    = 3
FORMAT_RG11   = 4

BLOCK_BYTES = {
    FORMAT_RGB8:   8,
    FORMAT_RGB8A1: 8,
    FORMAT_RGBA8:  16,
    FORMAT_R11:    8,
    FORMAT_RG11:   16,
}

MODES = ("individual", "differential", "t", "h", "planar")

# intensity modifiers (small, large)
INTENSITY = (
    (2,   8),
    (5,   17),
    (9,   29),
    (13,  42),
    (18,  60),
    (24,  80),
    (33,  106),
    (47,  183),
)

# T and H mode distances
DISTANCE = (3, 6, 11, 16, 23, 32, 41, 64)

# EAC modifiers by table and 3-bit index
EAC_MODIFIERS = (
    (-3,  -6,  -9, -15,  2,  5,  8, 14),
    (-3,  -7, -10, -13,  2,  6,  9, 12),
    (-2,  -5,  -8, -13,  1,  4,  7, 12),
    (-2,  -4,  -6, -13,  1,  3,  5, 12),
    (-3,  -6,  -8, -12,  2,  5,  7, 11),
    (-3,  -7,  -9, -11,  2,  6,  8, 10),
    (-4,  -7,  -8, -11,  3,  6,  7, 10),
    (-3,  -5,  -8, -11,  2,  4,  7, 10),
    (-2,  -6,  -8, -10,  1,  5,  7,  9),
    (-2,  -5,  -8, -10,  1,  4,  7,  9),
    (-2,  -4,  -8, -10,  1,  3,  7,  9),
    (-2,  -5,  -7, -10,  1,  4,  6,  9),
    (-3,  -4,  -7, -10,  2,  3,  6,  9),
    (-1,  -2,  -3, -10,  0,  1,  2,  9),
    (-4,  -6,  -8,  -9,  3,  5,  7,  8),
    (-3,  -5,  -7,  -9,  2,  4,  6,  8),
)

MASK64 = (1 << 64) - 1

TRANSPARENT = (0, 0, 0, 0)

# ----------------------------------------------------------------------------
# Bit helpers
# ----------------------------------------------------------------------------


def bits(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def extend(value, width):
    return ((value << (8 - width)) | (value >> (2 * width - 8))) & 255


def clamp(value, high=255):
    return min(max(value, 0), high)


def signed3(value):
    return value - 8 if value & 4 else value


def pixel(t):
    # Khronos pixels a to p run down the columns, texels here along the rows.
    x = t & 3
    y = t >> 2
    return 4 * x + y


# ----------------------------------------------------------------------------
# Block words in memory
# ----------------------------------------------------------------------------

# A 64-bit block is a big-endian word in memory, so the byte at the lowest
# address is bits 63:56 of the Khronos block word.


def block_word(data, index):
    raw = (data >> (64 * index)) & MASK64
    return int.from_bytes(raw.to_bytes(8, "little"), "big")


def word_data(word, index=0):
    raw = int.from_bytes((word & MASK64).to_bytes(8, "big"), "little")
    return raw << (64 * index)


def line_data(low_word, high_word):
    return word_data(low_word, 0) | word_data(high_word, 1)


# ----------------------------------------------------------------------------
# ETC2 colour block
# ----------------------------------------------------------------------------


def etc2_mode(word, punchthrough=False):
    # Bit 33 is the opaque flag in RGB8A1, so that format has no individual mode.
    if not punchthrough and not bits(word, 33, 33):
        return "individual"

    red   = bits(word, 63, 59) + signed3(bits(word, 58, 56))
    green = bits(word, 55, 51) + signed3(bits(word, 50, 48))
    blue  = bits(word, 47, 43) + signed3(bits(word, 42, 40))
    if not 0 <= red <= 31:
        return "t"
    if not 0 <= green <= 31:
        return "h"
    if not 0 <= blue <= 31:
        return "planar"
    return "differential"


def etc2_opaque(word, punchthrough=False):
    return not punchthrough or bool(bits(word, 33, 33))


def pixel_index(word, t):
    i = pixel(t)
    return (bits(word, 16 + i, 16 + i) << 1) | bits(word, i, i)


def add_rgb(colour, delta):
    return tuple(clamp(channel + delta) for channel in colour)


def base_colours(word, mode):
    if mode == "individual":
        first  = (bits(word, 63, 60), bits(word, 55, 52), bits(word, 47, 44))
        second = (bits(word, 59, 56), bits(word, 51, 48), bits(word, 43, 40))
        return [extend(c, 4) for c in first], [extend(c, 4) for c in second]

    first = (bits(word, 63, 59), bits(word, 55, 51), bits(word, 47, 43))
    delta = (bits(word, 58, 56), bits(word, 50, 48), bits(word, 42, 40))
    second = [c + signed3(d) for c, d in zip(first, delta)]
    return [extend(c, 5) for c in first], [extend(c, 5) for c in second]


def paint_t(word):
    first = (
        (bits(word, 60, 59) << 2) | bits(word, 57, 56),
        bits(word, 55, 52),
        bits(word, 51, 48),
    )
    second = (bits(word, 47, 44), bits(word, 43, 40), bits(word, 39, 36))
    first = tuple(extend(c, 4) for c in first)
    second = tuple(extend(c, 4) for c in second)
    distance = DISTANCE[(bits(word, 35, 34) << 1) | bits(word, 32, 32)]
    return [first, add_rgb(second, distance), second, add_rgb(second, -distance)]


def paint_h(word):
    first = (
        bits(word, 62, 59),
        (bits(word, 58, 56) << 1) | bits(word, 52, 52),
        (bits(word, 51, 51) << 3) | bits(word, 49, 47),
    )
    second = (bits(word, 46, 43), bits(word, 42, 39), bits(word, 38, 35))
    first = tuple(extend(c, 4) for c in first)
    second = tuple(extend(c, 4) for c in second)

    # The distance index takes its low bit from the order of the two colours,
    # compared as R:G:B numbers. Swapping the colours is how an encoder sets it.
    order = int((first[0] << 16 | first[1] << 8 | first[2])
                >= (second[0] << 16 | second[1] << 8 | second[2]))
    distance = DISTANCE[(bits(word, 34, 34) << 2) | (bits(word, 32, 32) << 1) | order]
    return [add_rgb(first, distance), add_rgb(first, -distance),
            add_rgb(second, distance), add_rgb(second, -distance)]


def planar(word):
    origin = (
        extend(bits(word, 62, 57), 6),
        extend((bits(word, 56, 56) << 6) | bits(word, 54, 49), 7),
        extend((bits(word, 48, 48) << 5) | (bits(word, 44, 43) << 3) | bits(word, 41, 39), 6),
    )
    horizontal = (
        extend((bits(word, 38, 34) << 1) | bits(word, 32, 32), 6),
        extend(bits(word, 31, 25), 7),
        extend(bits(word, 24, 19), 6),
    )
    vertical = (
        extend(bits(word, 18, 13), 6),
        extend(bits(word, 12, 6), 7),
        extend(bits(word, 5, 0), 6),
    )

    texels = []
    for t in range(16):
        x = t & 3
        y = t >> 2
        colour = tuple(
            clamp((x * (h - o) + y * (v - o) + 4 * o + 2) >> 2)
            for o, h, v in zip(origin, horizontal, vertical)
        )
        texels.append(colour + (255,))
    return texels


def decode_etc2(word, punchthrough=False):
    mode = etc2_mode(word, punchthrough)
    opaque = etc2_opaque(word, punchthrough)

    # Planar blocks of RGB8A1 are opaque whatever the opaque flag says.
    if mode == "planar":
        return planar(word)

    # Index 2 is the transparent texel of a non-opaque RGB8A1 block in the
    # differential, T and H modes, and it decodes to (0, 0, 0, 0).
    if mode in ("t", "h"):
        paint = paint_t(word) if mode == "t" else paint_h(word)
        texels = []
        for t in range(16):
            index = pixel_index(word, t)
            if not opaque and index == 2:
                texels.append(TRANSPARENT)
            else:
                texels.append(paint[index] + (255,))
        return texels

    first, second = base_colours(word, mode)
    tables = (bits(word, 39, 37), bits(word, 36, 34))
    flip = bits(word, 32, 32)

    texels = []
    for t in range(16):
        x = t & 3
        y = t >> 2
        sub = (y if flip else x) >> 1
        index = pixel_index(word, t)
        small, large = INTENSITY[tables[sub]]

        # A non-opaque differential block has no small modifier, so index 0
        # adds nothing and index 2 is transparent.
        if opaque:
            modifier = (small, large, -small, -large)[index]
        elif index == 2:
            texels.append(TRANSPARENT)
            continue
        else:
            modifier = (0, large, 0, -large)[index]

        base = first if sub == 0 else second
        texels.append(add_rgb(base, modifier) + (255,))
    return texels


# ----------------------------------------------------------------------------
# EAC channel block
# ----------------------------------------------------------------------------


def eac_fields(word):
    return bits(word, 63, 56), bits(word, 55, 52), bits(word, 51, 48)


def eac_index(word, t):
    i = pixel(t)
    return bits(word, 47 - 3 * i, 45 - 3 * i)


def decode_alpha(word):
    # A multiplier of 0 gives the base value in every texel.
    base, multiplier, table = eac_fields(word)
    return [clamp(base + EAC_MODIFIERS[table][eac_index(word, t)] * multiplier)
            for t in range(16)]


def decode_r11(word):
    # A multiplier of 0 scales the modifier by 1/8 instead, giving
    # base * 8 + 4 + modifier.
    base, multiplier, table = eac_fields(word)
    scale = multiplier * 8 if multiplier else 1
    return [clamp(base * 8 + 4 + EAC_MODIFIERS[table][eac_index(word, t)] * scale, 2047)
            for t in range(16)]


def r11_to_r8(value):
    # The unit keeps the top 8 of the 11 bits, not the rounded 11 to 8 bit
    # conversion of a graphics API.
    return value >> 3


# ----------------------------------------------------------------------------
# Block of a map format
# ----------------------------------------------------------------------------


@functools.lru_cache(maxsize=None)
def _decode(fmt, data, half):
    if fmt in (FORMAT_RGB8, FORMAT_RGB8A1):
        return tuple(decode_etc2(block_word(data, half), fmt == FORMAT_RGB8A1))

    if fmt == FORMAT_RGBA8:
        alpha = decode_alpha(block_word(data, 0))
        colour = decode_etc2(block_word(data, 1))
        return tuple(c[:3] + (a,) for c, a in zip(colour, alpha))

    if fmt == FORMAT_R11:
        red = decode_r11(block_word(data, half))
        return tuple((r11_to_r8(r), 0, 0, 255) for r in red)

    if fmt == FORMAT_RG11:
        red = decode_r11(block_word(data, 0))
        green = decode_r11(block_word(data, 1))
        return tuple((r11_to_r8(r), r11_to_r8(g), 0, 255) for r, g in zip(red, green))

    raise ValueError(f"no block format {fmt}")


def decode_block(fmt, data, half):
    return list(_decode(fmt, data, half))


def block_features(fmt, data, half):
    features = []
    if fmt in (FORMAT_RGB8, FORMAT_RGB8A1, FORMAT_RGBA8):
        punchthrough = fmt == FORMAT_RGB8A1
        word = block_word(data, 1 if fmt == FORMAT_RGBA8 else half)
        mode = etc2_mode(word, punchthrough)
        features.append(("etc2", mode))
        if punchthrough:
            opacity = "opaque" if etc2_opaque(word, True) else "non-opaque"
            features.append(("rgb8a1", opacity, mode))

    eac_words = {
        FORMAT_RGBA8: [block_word(data, 0)],
        FORMAT_R11:   [block_word(data, half)],
        FORMAT_RG11:  [block_word(data, 0), block_word(data, 1)],
    }.get(fmt, [])
    for word in eac_words:
        _, multiplier, table = eac_fields(word)
        features.append(("eac-table", table))
        features.append(("eac-multiplier", multiplier))
    return features


# ----------------------------------------------------------------------------
# Encoders
# ----------------------------------------------------------------------------

# Colour fields are (R, G, B) tuples of the stored widths, and indices a list
# of 16 values in texel order t = 4 * y + x.

FREE_BITS = {
    "t":      (63, 62, 61, 58),
    "h":      (63, 55, 54, 53, 50),
    "planar": (63, 55, 47, 46, 45, 42),
}


def put(word, value, high, low):
    width = high - low + 1
    if not 0 <= value < (1 << width):
        raise ValueError(f"field {high}:{low} cannot hold {value}")
    return word | (value << low)


def put_indices(word, indices):
    for t, index in enumerate(indices):
        i = pixel(t)
        word |= ((index >> 1) & 1) << (16 + i)
        word |= (index & 1) << i
    return word


def force_mode(word, mode, punchthrough):
    # The T, H and planar modes are flagged by an overflow of the differential
    # sums, so the unused bits are searched for a pattern that gives it.
    free = FREE_BITS[mode]
    for pattern in range(1 << len(free)):
        trial = word
        for n, position in enumerate(free):
            trial |= ((pattern >> n) & 1) << position
        if etc2_mode(trial, punchthrough) == mode:
            return trial
    raise ValueError(f"no {mode} block for these fields")


def make_individual(flip, first, second, tables, indices):
    word = 0
    for n, (high, low) in enumerate(((63, 60), (55, 52), (47, 44))):
        word = put(word, first[n], high, low)
    for n, (high, low) in enumerate(((59, 56), (51, 48), (43, 40))):
        word = put(word, second[n], high, low)
    word = put(word, tables[0], 39, 37)
    word = put(word, tables[1], 36, 34)
    word = put(word, flip, 32, 32)
    return put_indices(word, indices)


def make_differential(flip, first, delta, tables, indices, opaque=1):
    word = 0
    for n, (high, low) in enumerate(((63, 59), (55, 51), (47, 43))):
        word = put(word, first[n], high, low)
        word = put(word, delta[n] & 7, high - 5, low - 3)
    word = put(word, tables[0], 39, 37)
    word = put(word, tables[1], 36, 34)
    word = put(word, opaque, 33, 33)
    word = put(word, flip, 32, 32)
    word = put_indices(word, indices)
    if etc2_mode(word, True) != "differential":
        raise ValueError("differential sum out of range")
    return word


def make_t(first, second, distance, indices, opaque=1, punchthrough=False):
    word = 0
    word = put(word, first[0] >> 2, 60, 59)
    word = put(word, first[0] & 3, 57, 56)
    word = put(word, first[1], 55, 52)
    word = put(word, first[2], 51, 48)
    word = put(word, second[0], 47, 44)
    word = put(word, second[1], 43, 40)
    word = put(word, second[2], 39, 36)
    word = put(word, distance >> 1, 35, 34)
    word = put(word, opaque, 33, 33)
    word = put(word, distance & 1, 32, 32)
    word = put_indices(word, indices)
    return force_mode(word, "t", punchthrough)


def make_h(first, second, distance, indices, opaque=1, punchthrough=False):
    # Bit 0 of the distance is not stored, it follows from the colour order.
    word = 0
    word = put(word, first[0], 62, 59)
    word = put(word, first[1] >> 1, 58, 56)
    word = put(word, first[1] & 1, 52, 52)
    word = put(word, first[2] >> 3, 51, 51)
    word = put(word, first[2] & 7, 49, 47)
    word = put(word, second[0], 46, 43)
    word = put(word, second[1], 42, 39)
    word = put(word, second[2], 38, 35)
    word = put(word, distance >> 2, 34, 34)
    word = put(word, opaque, 33, 33)
    word = put(word, (distance >> 1) & 1, 32, 32)
    word = put_indices(word, indices)
    return force_mode(word, "h", punchthrough)


def make_planar(origin, horizontal, vertical, opaque=1, punchthrough=False):
    word = 0
    word = put(word, origin[0], 62, 57)
    word = put(word, origin[1] >> 6, 56, 56)
    word = put(word, origin[1] & 63, 54, 49)
    word = put(word, origin[2] >> 5, 48, 48)
    word = put(word, (origin[2] >> 3) & 3, 44, 43)
    word = put(word, origin[2] & 7, 41, 39)
    word = put(word, horizontal[0] >> 1, 38, 34)
    word = put(word, opaque, 33, 33)
    word = put(word, horizontal[0] & 1, 32, 32)
    word = put(word, horizontal[1], 31, 25)
    word = put(word, horizontal[2], 24, 19)
    word = put(word, vertical[0], 18, 13)
    word = put(word, vertical[1], 12, 6)
    word = put(word, vertical[2], 5, 0)
    return force_mode(word, "planar", punchthrough)


def make_eac(base, multiplier, table, indices):
    word = 0
    word = put(word, base, 63, 56)
    word = put(word, multiplier, 55, 52)
    word = put(word, table, 51, 48)
    for t, index in enumerate(indices):
        i = pixel(t)
        word = put(word, index, 47 - 3 * i, 45 - 3 * i)
    return word


# ----------------------------------------------------------------------------
# Random blocks
# ----------------------------------------------------------------------------


def random_etc2(rng, mode, opaque=1, punchthrough=False):
    indices = [rng.randrange(4) for _ in range(16)]
    tables = (rng.randrange(8), rng.randrange(8))
    flip = rng.randrange(2)

    if mode == "individual":
        first = tuple(rng.randrange(16) for _ in range(3))
        second = tuple(rng.randrange(16) for _ in range(3))
        return make_individual(flip, first, second, tables, indices)

    if mode == "differential":
        first = tuple(rng.randrange(32) for _ in range(3))
        delta = tuple(rng.randrange(max(-4, -c), min(3, 31 - c) + 1) for c in first)
        return make_differential(flip, first, delta, tables, indices, opaque)

    if mode == "t":
        first = tuple(rng.randrange(16) for _ in range(3))
        second = tuple(rng.randrange(16) for _ in range(3))
        return make_t(first, second, rng.randrange(8), indices, opaque, punchthrough)

    if mode == "h":
        first = tuple(rng.randrange(16) for _ in range(3))
        second = tuple(rng.randrange(16) for _ in range(3))
        return make_h(first, second, rng.randrange(8), indices, opaque, punchthrough)

    if mode == "planar":
        widths = (64, 128, 64)
        origin = tuple(rng.randrange(w) for w in widths)
        horizontal = tuple(rng.randrange(w) for w in widths)
        vertical = tuple(rng.randrange(w) for w in widths)
        return make_planar(origin, horizontal, vertical, opaque, punchthrough)

    raise ValueError(f"no ETC2 mode {mode}")


def random_eac(rng, table=None, multiplier=None):
    indices = [rng.randrange(8) for _ in range(16)]
    base = rng.randrange(256)
    drawn_multiplier = rng.randrange(16)
    drawn_table = rng.randrange(16)
    if multiplier is None:
        multiplier = drawn_multiplier
    if table is None:
        table = drawn_table
    return make_eac(base, multiplier, table, indices)


def random_word(rng, fmt):
    if fmt == FORMAT_RGB8:
        return random_etc2(rng, rng.choice(MODES))
    if fmt == FORMAT_RGB8A1:
        mode = rng.choice(MODES[1:])
        return random_etc2(rng, mode, rng.randrange(2), True)
    if fmt == FORMAT_R11:
        return random_eac(rng)
    raise ValueError(f"format {fmt} has two words")


def random_line(rng, fmt):
    if fmt == FORMAT_RGBA8:
        return line_data(random_eac(rng), random_etc2(rng, rng.choice(MODES)))
    if fmt == FORMAT_RG11:
        return line_data(random_eac(rng), random_eac(rng))
    return line_data(random_word(rng, fmt), random_word(rng, fmt))
