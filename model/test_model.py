#!/usr/bin/env python3
# ============================================================================
# test_model.py : self checks of the reference model
# ============================================================================

import sys

import etc
import tfu_model as tfu

passed = 0
failed = 0


def check(name, got, expected):
    global passed, failed
    if got == expected:
        passed += 1
    else:
        failed += 1
        print(f"FAIL {name}: got {got!r}, expected {expected!r}")


def grey(value):
    return (value, value, value, 255)


def texels_at(wanted, default):
    return [wanted.get(t, default) for t in range(16)]


# ----------------------------------------------------------------------------
# Folds
# ----------------------------------------------------------------------------

# worked examples on 64-texel maps
check("oct (-1,-1)", tfu.fold_octahedral(-1, -1, 6), (63, 63, 0))
check("oct (-1,10)", tfu.fold_octahedral(-1, 10, 6), (0, 53, 0))
check("oct (64,64)", tfu.fold_octahedral(64, 64, 6), (0, 0, 0))
check("oct (10,-1)", tfu.fold_octahedral(10, -1, 6), (53, 0, 0))
check("dp (-1,10) face 0", tfu.fold_paraboloid(-1, 10, 0, 6), (0, 10, 1))
check("dp (-1,-1) face 0", tfu.fold_paraboloid(-1, -1, 0, 6), (0, 0, 1))
check("dp (64,63) face 1", tfu.fold_paraboloid(64, 63, 1, 6), (63, 63, 0))

# inside taps stay
check("oct inside", tfu.fold_octahedral(5, 7, 6), (5, 7, 0))
check("dp inside", tfu.fold_paraboloid(5, 7, 1, 6), (5, 7, 1))

# remaining corners of a 4-texel octahedral map
check("oct 4 (4,-1)", tfu.fold_octahedral(4, -1, 2), (0, 3, 0))
check("oct 4 (-1,4)", tfu.fold_octahedral(-1, 4, 2), (3, 0, 0))
check("oct 4 (4,4)", tfu.fold_octahedral(4, 4, 2), (0, 0, 0))

# folds reached from samples
maps64 = [(0, tfu.make_config(6, tfu.OCTAHEDRAL, 0)), (0, tfu.make_config(6, tfu.PARABOLOID, 0))] * 4
samples = [
    (tfu.make_sample(0, 0, 0, 0),                 0, (63, 63, 0)),
    (tfu.make_sample(1024, 45056, 0, 0),          0, (0, 53, 0)),
    (tfu.make_sample(262143, 262143, 1, 0),       3, (0, 0, 0)),
    (tfu.make_sample(45056, 1024, 0, 0),          0, (53, 0, 0)),
    (tfu.make_sample(1024, 45056, 0, 1),          0, (0, 10, 1)),
    (tfu.make_sample(0, 0, 0, 1),                 0, (0, 0, 1)),
    (tfu.make_sample(261120, 261120, 1, 1),       1, (63, 63, 0)),
]
for sample, tap, expected in samples:
    taps = tfu.footprint(sample, maps64)[0]
    check(f"footprint {sample:010x} tap {tap}", (taps[tap].x, taps[tap].y, taps[tap].face), expected)

# ----------------------------------------------------------------------------
# Weights
# ----------------------------------------------------------------------------

# U = u * 2^s - 2^17, x0 = U div 2^18, w = (U div 2^10) mod 256
# s = 2:  u = 0       U = -131072              x0 = -1    w = 128
#         u = 2^17    U = 393216               x0 = 1     w = 384 mod 256 = 128
#         u = 2^18-1  U = 917500               x0 = 3     w = 895 mod 256 = 127
# s = 11: u = 0       U = -131072              x0 = -1    w = 128
#         u = 2^17    U = 268304384            x0 = 1023  w = 262016 mod 256 = 128
#         u = 2^18-1  U = 536737792            x0 = 2047  w = 524158 mod 256 = 126
check("axis s2 u0", tfu.axis(0, 2), (-1, 128))
check("axis s2 u2^17", tfu.axis(1 << 17, 2), (1, 128))
check("axis s2 umax", tfu.axis((1 << 18) - 1, 2), (3, 127))
check("axis s11 u0", tfu.axis(0, 11), (-1, 128))
check("axis s11 u2^17", tfu.axis(1 << 17, 11), (1023, 128))
check("axis s11 umax", tfu.axis((1 << 18) - 1, 11), (2047, 126))

# texel centre of texel 1 on a 4-texel map
check("axis s2 centre", tfu.axis(98304, 2), (1, 0))

# ----------------------------------------------------------------------------
# Bilinear filter
# ----------------------------------------------------------------------------

white = (255, 255, 255, 255)
black = (0, 0, 0, 0)
for wx, wy in ((0, 0), (128, 128), (255, 255), (1, 254)):
    check(f"filter white {wx},{wy}", tfu.bilinear([white] * 4, wx, wy), (4080,) * 4)
    check(f"filter black {wx},{wy}", tfu.bilinear([black] * 4, wx, wy), (0,) * 4)

# one tap at 255: 255 * 128 * 128 = 4177920, (4177920 + 2048) div 4096 = 1020
check("filter quarter", tfu.bilinear([white, black, black, black], 128, 128), (1020,) * 4)

# tap 3 alone with wx = wy = 255: 255 * 255 * 255 = 16581375, + 2048, div 4096 = 4048
check("filter tap 3", tfu.bilinear([black, black, black, white], 255, 255), (4048,) * 4)

check("result packing", tfu.pack_result((1, 2, 3, 4)), 0x004003002001)

# ----------------------------------------------------------------------------
# ETC2 blocks
# ----------------------------------------------------------------------------

# Individual, flip 0, tables 0 (2, 8) and 1 (5, 17).
# R1 G1 B1 = 8 -> 136, R2 G2 B2 = 4 -> 68.
# a (0,0) idx 0 -> 138, e (1,0) idx 1 -> 144, i (2,0) idx 2 -> 63,
# p (3,3) idx 3 -> 51, other left texels 138, other right texels 73.
INDIVIDUAL = 0x84848404_81008010
expected = [grey(138 if t & 3 < 2 else 73) for t in range(16)]
expected[1] = grey(144)
expected[2] = grey(63)
expected[15] = grey(51)
check("individual mode", etc.etc2_mode(INDIVIDUAL), "individual")
check("individual texels", etc.decode_etc2(INDIVIDUAL), expected)
expected_individual = expected

# Differential, flip 1, tables 7 (47, 183) and 2 (9, 29).
# R 20 -3 -> 165, 140; G 5 +3 -> 41, 66; B 31 +0 -> 255, 255.
# a (0,0) idx 3 -> (0, 0, 72), n (3,1) idx 1 -> (255, 224, 255),
# c (0,2) idx 2 -> (131, 57, 246), other top (212, 88, 255),
# other bottom (149, 75, 255).
DIFFERENTIAL = 0xA52BF8EB_00052001
expected = [(212, 88, 255, 255) if t < 8 else (149, 75, 255, 255) for t in range(16)]
expected[0] = (0, 0, 72, 255)
expected[7] = (255, 224, 255, 255)
expected[8] = (131, 57, 246, 255)
check("differential mode", etc.etc2_mode(DIFFERENTIAL), "differential")
check("differential texels", etc.decode_etc2(DIFFERENTIAL), expected)
expected_differential = expected

# T, R sum 30 + 2 overflows. C1 = (A, 3, C) -> (170, 51, 204),
# C2 = (5, 6, 7) -> (85, 102, 119), distance 3 -> 16.
# Row 0 uses indices 0 to 3, every other texel index 0.
T_BLOCK = 0xF23C5677_11001010
paint = [(170, 51, 204, 255), (101, 118, 135, 255), (85, 102, 119, 255), (69, 86, 103, 255)]
expected = paint + [paint[0]] * 12
check("t mode", etc.etc2_mode(T_BLOCK), "t")
check("t texels", etc.decode_etc2(T_BLOCK), expected)
expected_t = expected

# H, G sum 0 - 1 overflows. C1 = (9, 2, 6) -> (153, 34, 102),
# C2 = (3, E, 1) -> (51, 238, 17), C1 >= C2 so distance 4 + 0 + 1 = 5 -> 32.
# Column 0 uses indices 0 to 3, every other texel index 0.
H_BLOCK = 0x49071F0E_000C000A
paint = [(185, 66, 134, 255), (121, 2, 70, 255), (83, 255, 49, 255), (19, 206, 0, 255)]
expected = [paint[0]] * 16
expected[4] = paint[1]
expected[8] = paint[2]
expected[12] = paint[3]
check("h mode", etc.etc2_mode(H_BLOCK), "h")
check("h texels", etc.decode_etc2(H_BLOCK), expected)
expected_h = expected

# Planar, B sum 2 - 4 overflows. O = (130, 129, 65), H = (255, 0, 130),
# V = (0, 255, 255). (x*(H-O) + y*(V-O) + 4*O + 2) >> 2 at the corners:
# (0,0) (130, 129, 65), (3,0) (224, 32, 114), (0,3) (33, 224, 208),
# (3,3) (126, 127, 1027 >> 2 = 256 -> 255).
PLANAR = 0x4100147F_01001FFF
texels = etc.decode_etc2(PLANAR)
check("planar mode", etc.etc2_mode(PLANAR), "planar")
check("planar corners", [texels[t] for t in (0, 3, 12, 15)],
      [(130, 129, 65, 255), (224, 32, 114, 255), (33, 224, 208, 255), (126, 127, 255, 255)])

# (1,2): R (125 - 260 + 522) >> 2 = 96, G (-129 + 252 + 518) >> 2 = 160,
# B (65 + 380 + 262) >> 2 = 176
check("planar (1,2)", texels[9], (96, 160, 176, 255))

# ----------------------------------------------------------------------------
# RGB8A1
# ----------------------------------------------------------------------------

# With the opaque flag set every mode decodes as in RGB8.
check("rgb8a1 opaque differential", etc.decode_etc2(DIFFERENTIAL, True), expected_differential)
check("rgb8a1 opaque t", etc.decode_etc2(T_BLOCK, True), expected_t)
check("rgb8a1 opaque h", etc.decode_etc2(H_BLOCK, True), expected_h)

# The differential block with bit 33 cleared. Modifiers are 0, +183, none, -183.
# a idx 3 -> (0, 0, 72), n idx 1 -> (255, 224, 255), c idx 2 transparent,
# other top (165, 41, 255), other bottom (140, 66, 255).
CLEAR_DIFFERENTIAL = DIFFERENTIAL & ~(1 << 33)
expected = [(165, 41, 255, 255) if t < 8 else (140, 66, 255, 255) for t in range(16)]
expected[0] = (0, 0, 72, 255)
expected[7] = (255, 224, 255, 255)
expected[8] = (0, 0, 0, 0)
check("rgb8a1 non-opaque differential", etc.decode_etc2(CLEAR_DIFFERENTIAL, True), expected)

# The same word is individual in RGB8. R1 A -> 170, G1 2 -> 34, B1 F -> 255,
# R2 5 -> 85, G2 B -> 187, B2 8 -> 136. a idx 3 table 7 -> (0, 0, 72),
# c idx 2 table 2 -> (76, 178, 127).
texels = etc.decode_etc2(CLEAR_DIFFERENTIAL)
check("bit 33 clear in rgb8", [texels[0], texels[8]], [(0, 0, 72, 255), (76, 178, 127, 255)])

# Non-opaque T and H: index 2 is transparent, the rest as before.
expected = list(expected_t)
expected[2] = (0, 0, 0, 0)
check("rgb8a1 non-opaque t", etc.decode_etc2(T_BLOCK & ~(1 << 33), True), expected)
expected = list(expected_h)
expected[8] = (0, 0, 0, 0)
check("rgb8a1 non-opaque h", etc.decode_etc2(H_BLOCK & ~(1 << 33), True), expected)

# A planar block ignores the opaque flag.
check("rgb8a1 non-opaque planar", etc.decode_etc2(PLANAR & ~(1 << 33), True), etc.decode_etc2(PLANAR))

# ----------------------------------------------------------------------------
# EAC blocks
# ----------------------------------------------------------------------------

# Every EAC block below has index 3 at a (t 0), 7 at b (t 4), 4 at e (t 1),
# 6 at p (t 15) and 0 elsewhere.

# alpha base 100, multiplier 3, table 13 (-1 -2 -3 -10 0 1 2 9):
# 100 - 30 = 70, 100 + 27 = 127, 100 + 0, 100 + 6, others 100 - 3 = 97
ALPHA = 0x643D7C08_00000006
check("alpha", etc.decode_alpha(ALPHA), texels_at({0: 70, 4: 127, 1: 100, 15: 106}, 97))

# alpha base 10, multiplier 8, table 3 (-2 -4 -6 -13 1 3 5 12):
# 10 - 104 -> 0, 10 + 96 = 106, 10 + 8 = 18, 10 + 40 = 50, others 10 - 16 -> 0
ALPHA_LOW = 0x0A837C08_00000006
check("alpha clamp", etc.decode_alpha(ALPHA_LOW), texels_at({4: 106, 1: 18, 15: 50}, 0))

# alpha base 77, multiplier 0: every texel 77
check("alpha multiplier 0", etc.decode_alpha(0x4D057C08_00000006), [77] * 16)

# R11 base 200, multiplier 0, table 7 (-3 -5 -8 -11 2 4 7 10), 1604 + m:
# 1593, 1614, 1606, 1611, others 1601. R8 199, 201, 200, 201, others 200.
RED = 0xC8077C08_00000006
check("r11 multiplier 0", etc.decode_r11(RED), texels_at({0: 1593, 4: 1614, 1: 1606, 15: 1611}, 1601))

# R11 base 250, multiplier 15, table 0 (-3 -6 -9 -15 2 5 8 14), 2004 + 120 m:
# 204, 3684 -> 2047, 2244 -> 2047, 2964 -> 2047, others 1644.
# R8 25, 255, 255, 255, others 205.
GREEN = 0xFAF07C08_00000006
check("r11 clamp", etc.decode_r11(GREEN), texels_at({0: 204, 4: 2047, 1: 2047, 15: 2047}, 1644))

# ----------------------------------------------------------------------------
# Formats from a 128-bit return
# ----------------------------------------------------------------------------

# bytes 0 to 7 hold the first word with its top byte first
line = etc.line_data(INDIVIDUAL, DIFFERENTIAL)
check("line byte order", line, 0x01200500EBF82BA5_1080008104848484)
check("block word", etc.block_word(line, 1), DIFFERENTIAL)

check("rgb8 half 0", etc.decode_block(etc.FORMAT_RGB8, line, 0), expected_individual)
check("rgb8 half 1", etc.decode_block(etc.FORMAT_RGB8, line, 1), expected_differential)

line = etc.line_data(T_BLOCK & ~(1 << 33), DIFFERENTIAL)
expected = list(expected_t)
expected[2] = (0, 0, 0, 0)
check("rgb8a1 half 0", etc.decode_block(etc.FORMAT_RGB8A1, line, 0), expected)
check("rgb8a1 half 1", etc.decode_block(etc.FORMAT_RGB8A1, line, 1), expected_differential)

# RGBA8: alpha in bytes 0 to 7, colour in bytes 8 to 15, half ignored
line = etc.line_data(ALPHA, INDIVIDUAL)
alpha = texels_at({0: 70, 4: 127, 1: 100, 15: 106}, 97)
expected = [c[:3] + (a,) for c, a in zip(expected_individual, alpha)]
check("rgba8", etc.decode_block(etc.FORMAT_RGBA8, line, 0), expected)
check("rgba8 half ignored", etc.decode_block(etc.FORMAT_RGBA8, line, 1), expected)

line = etc.line_data(RED, GREEN)
red = texels_at({0: 199, 4: 201, 1: 200, 15: 201}, 200)
green = texels_at({0: 25, 4: 255, 1: 255, 15: 255}, 205)
check("r11 half 0", etc.decode_block(etc.FORMAT_R11, line, 0), [(r, 0, 0, 255) for r in red])
check("r11 half 1", etc.decode_block(etc.FORMAT_R11, line, 1), [(g, 0, 0, 255) for g in green])
check("rg11", etc.decode_block(etc.FORMAT_RG11, line, 0), [(r, g, 0, 255) for r, g in zip(red, green)])

# ----------------------------------------------------------------------------
# Encoders
# ----------------------------------------------------------------------------

check("make individual", etc.make_individual(0, (8, 8, 8), (4, 4, 4), (0, 1),
      [0, 1, 2, 0] + [0] * 11 + [3]), INDIVIDUAL)
check("make differential", etc.make_differential(1, (20, 5, 31), (-3, 3, 0), (7, 2),
      [3, 0, 0, 0, 0, 0, 0, 1, 2, 0, 0, 0, 0, 0, 0, 0]), DIFFERENTIAL)
check("make t", etc.make_t((10, 3, 12), (5, 6, 7), 3, [0, 1, 2, 3] + [0] * 12), T_BLOCK)
check("make h", etc.make_h((9, 2, 6), (3, 14, 1), 5,
      [0, 0, 0, 0, 1, 0, 0, 0, 2, 0, 0, 0, 3, 0, 0, 0]), H_BLOCK)
check("make planar", etc.make_planar((32, 64, 16), (63, 0, 32), (0, 127, 63)), PLANAR)
check("make eac", etc.make_eac(100, 3, 13, texels_at({0: 3, 4: 7, 1: 4, 15: 6}, 0)), ALPHA)

# ----------------------------------------------------------------------------
# Block key and address
# ----------------------------------------------------------------------------

check("key", tfu.block_key(5, 1, 2047, 8), (5 << 19) | (1 << 18) | (2 << 9) | 511)

# 16-texel map, 4 blocks a row, texel (5,9) in block (1,2), index 9
check("address 8 byte", tfu.block_address(0x1000, 4, etc.FORMAT_RGB8, 0, 5, 9), 0x1048)
check("address 16 byte", tfu.block_address(0x1000, 4, etc.FORMAT_RGBA8, 0, 5, 9), 0x1090)
check("line and half", tfu.line_of(0x1048), (0x1040, 1))

# face 1 starts after 16 blocks, index 25
check("address face 1, 8 byte", tfu.block_address(0x1000, 4, etc.FORMAT_R11, 1, 5, 9), 0x10C8)
check("address face 1, 16 byte", tfu.block_address(0x1000, 4, etc.FORMAT_RG11, 1, 5, 9), 0x1190)

# last block of a 2,048-texel map, index 2^18 + 2^18 - 1
check("address last block", tfu.block_address(0x100, 11, etc.FORMAT_RG11, 1, 2047, 2047), 0x100 + 524287 * 16)
check("address wrap", tfu.block_address(0xFFFFFFF0, 2, etc.FORMAT_RGBA8, 1, 0, 0), 0)

# ----------------------------------------------------------------------------
# Map registers
# ----------------------------------------------------------------------------

# CONFIG 0xB7 is LOG2_SIZE 7, TYPE 1 and FORMAT 5, stored as 0
check("config fields", tfu.map_fields(0x12345678, 0xB7), (0x12345670, 7, 1, 0))
check("config size low", tfu.map_fields(0, 0x00)[1], 2)
check("config size high", tfu.map_fields(0, 0x0F)[1], 11)
check("config format 5 to 7", [tfu.map_fields(0, f << 5)[3] for f in range(8)], [0, 1, 2, 3, 4, 0, 0, 0])

# ----------------------------------------------------------------------------
# Whole samples
# ----------------------------------------------------------------------------

# 4-texel RGB8 octahedral map of one block, the individual block at half 0.
memory = {0x2000: etc.line_data(INDIVIDUAL, DIFFERENTIAL)}
maps = [(0x2000, tfu.make_config(2, tfu.OCTAHEDRAL, etc.FORMAT_RGB8))] * 8

# centre of texel (1,1), weights 0: 138 * 16 = 2208, alpha 4080
check("sample centre", tfu.filter_sample(tfu.make_sample(98304, 98304, 0, 3), maps, memory),
      tfu.pack_result((2208, 2208, 2208, 4080)))

# u = v = 0, weights 128, taps (3,3) 51, (3,0) 73, (0,3) 138, (0,0) 138:
# (51 + 73) * 128 * 128 + (138 + 138) * 128 * 128 = 6553600, + 2048, div 4096 = 1600
check("sample corner fold", tfu.filter_sample(0, maps, memory), tfu.pack_result((1600, 1600, 1600, 4080)))

# The face bit of an octahedral sample is ignored.
check("octahedral face ignored", tfu.filter_sample(tfu.make_sample(0, 0, 1, 0), maps, memory),
      tfu.filter_sample(0, maps, memory))

# Dual-paraboloid 4-texel map: face 1 is the differential block at half 1.
# u = v = 0 on face 1: taps (-1,-1) (0,-1) (-1,0) fold to face 0 texel (0,0),
# 138; tap (0,0) stays on face 1, (0, 0, 72). R and G: 138 * 3/4 = 103.5 ->
# 1656; B: (138 * 3 + 72) / 4 * 16 = 1944.
maps = [(0x2000, tfu.make_config(2, tfu.PARABOLOID, etc.FORMAT_RGB8))] * 8
check("sample face change", tfu.filter_sample(tfu.make_sample(0, 0, 1, 0), maps, memory),
      tfu.pack_result((1656, 1656, 1944, 4080)))

# lanes of a request
request = tfu.pack_lanes([tfu.make_sample(0, 0, 1, 0)] * 8, tfu.SAMPLE_BITS)
check("request lanes", tfu.unpack_lanes(tfu.filter_request(request, maps, memory), tfu.RESULT_BITS),
      [tfu.pack_result((1656, 1656, 1944, 4080))] * 8)

# a line missing from the memory image is an error
try:
    tfu.filter_sample(tfu.make_sample(0, 0, 0, 0), [(0x3000, 2)] * 8, memory)
    check("missing line", "no error", "KeyError")
except KeyError:
    check("missing line", "KeyError", "KeyError")

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
