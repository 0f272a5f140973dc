"""Checks of the reference model against examples worked by hand"""

import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import udc_model as reference


def pixel(r, g, b):
    return r << 20 | g << 10 | b


def tile_word(offset, colour, phase_x=0, phase_y=0, gain=256, alpha=0):
    return reference.TileEntry(offset, phase_x, phase_y, colour, gain, alpha).pack()


def coefficients(values, width=10):
    word = 0
    for t, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * t)
    return word


class UniformWindow:
    def __init__(self, value):
        self.value = value

    def pixel(self, row, column):
        return self.value


def image_window(image, lines, beats):
    """A Window over a frame whose line i sits in buffer i."""
    buffers = [[None] * 256 for _ in range(max(5, lines))]
    for row in range(lines):
        for k in range(beats):
            buffers[row][k] = image(row, 2 * k + 1) << 30 | image(row, 2 * k)
    config = reference.Config(enable=1, bank=0, line_beats=beats, frame_lines=lines, tile_shift=2)
    return reference.Window(buffers, list(range(lines)), config)


class Arithmetic(unittest.TestCase):
    def test_luma(self):
        self.assertEqual(reference.luma(pixel(100, 200, 300)), 200)
        self.assertEqual(reference.luma(pixel(1, 1, 1)), 1)
        self.assertEqual(reference.luma(pixel(1023, 0, 2)), 256)

    def test_coefficient_width(self):
        self.assertEqual([reference.coefficient_width(t) for t in (8, 12, 13, 16)], [10, 10, 9, 8])

    def test_kernel_gain_blend(self):
        # S = 400 x 300 - 400 x 50 = 100000, k = 390, m = 78000 >> 8 = 304,
        # b = (304 x 156 + 400 x 100) >> 8 = 87424 >> 8 = 341
        entry = reference.TileEntry(0, 0, 0, 1, gain=200, alpha=100)
        word = coefficients([300, -50])
        self.assertEqual(reference.emitter_value(UniformWindow(pixel(0, 400, 0)), 5, 5, entry, word, 12), 341)

    def test_rounding_towards_minus_infinity(self):
        # S = 2 x -1 = -2, k = -1 (truncation gives 0), m = (-1 x 256) >> 8 = -1,
        # b = (-1 x 128 + 2 x 128) >> 8 = 0 (truncation gives 256 >> 8 = 1)
        entry = reference.TileEntry(0, 0, 0, 2, gain=256, alpha=128)
        window = UniformWindow(pixel(0, 0, 2))
        self.assertEqual(reference.emitter_value(window, 0, 0, entry, coefficients([-1]), 12), 0)

    def test_saturation(self):
        # S = 1000 x 1533 = 1533000, k = 5988 -> 2047, m = 614100 >> 8 = 2398 -> 2047,
        # b = (2047 x 192 + 1000 x 64) >> 8 = 1785 -> 1023
        window = UniformWindow(pixel(1000, 0, 0))
        word = coefficients([511, 511, 511])
        entry = reference.TileEntry(0, 0, 0, 0, gain=300, alpha=64)
        self.assertEqual(reference.emitter_value(window, 1, 1, entry, word, 12), 1023)
        # gain saturates: b = (2047 x 1 + 1000 x 255) >> 8 = 1004 (1005 without it)
        entry = reference.TileEntry(0, 0, 0, 0, gain=300, alpha=255)
        self.assertEqual(reference.emitter_value(window, 1, 1, entry, word, 12), 1004)
        # kernel saturates: m = 2047 x 64 >> 8 = 511 (1497 without it)
        entry = reference.TileEntry(0, 0, 0, 0, gain=64, alpha=0)
        self.assertEqual(reference.emitter_value(window, 1, 1, entry, word, 12), 511)
        # S = -512000, k = -2000, m = -2000, b = (-492000 + 10000) >> 8 = -1883 -> 0
        entry = reference.TileEntry(0, 0, 0, 0, gain=256, alpha=10)
        self.assertEqual(reference.emitter_value(window, 1, 1, entry, coefficients([-512]), 12), 0)

    def test_taps_beyond_twelve(self):
        # at 16 taps CW is 8 and S >>> 6: tap 15 alone, coefficient 64, gives the pixel back
        entry = reference.TileEntry(0, 0, 0, 0, gain=256, alpha=0)
        word = coefficients([0] * 15 + [64], width=8)
        self.assertEqual(reference.emitter_value(UniformWindow(pixel(700, 0, 0)), 0, 0, entry, word, 16), 700)
        self.assertEqual(reference.emitter_value(UniformWindow(pixel(700, 0, 0)), 0, 0, entry, word, 12), 0)


class Geometry(unittest.TestCase):
    def test_edge_replication(self):
        # 4 x 4 frame, pixel value 10 x row + column in R
        window = image_window(lambda r, c: pixel(10 * r + c, 0, 0), 4, 2)
        entry = reference.TileEntry(0, 0, 0, 0, gain=256, alpha=0)
        unity_at = lambda t: coefficients([0] * t + [256])
        # tap 12 is (-1, -1): at (0, 0) it reads (0, 0)
        self.assertEqual(reference.emitter_value(window, 0, 0, entry, unity_at(12), 12), 0)
        # at (2, 1) it reads (1, 0)
        self.assertEqual(reference.emitter_value(window, 2, 1, entry, unity_at(12), 16), 0)
        self.assertEqual(reference.emitter_value(window, 2, 1, entry, unity_at(4), 12), 11)
        # tap 9 is (2, 0): at (3, 3) it reads (3, 3)
        self.assertEqual(reference.emitter_value(window, 3, 3, entry, unity_at(9), 12), 33)
        # tap 11 is (0, 2): at (1, 2) it reads (1, 3)
        self.assertEqual(reference.emitter_value(window, 1, 2, entry, unity_at(11), 12), 13)

    def test_tap_order(self):
        # after the 2 x 2 core, pairs opposite about the centre: at 8 taps (-1,0), (2,1), (0,-1), (1,2)
        window = image_window(lambda r, c: pixel(10 * r + c, 0, 0), 6, 3)
        entry = reference.TileEntry(0, 0, 0, 0, gain=256, alpha=0)
        unity_at = lambda t: coefficients([0] * t + [256])
        reads = [reference.emitter_value(window, 2, 2, entry, unity_at(t), 8) for t in range(8)]
        self.assertEqual(reads, [22, 23, 32, 33, 12, 43, 21, 34])
        # tap 8 is not in an 8-tap kernel
        self.assertEqual(reference.emitter_value(window, 2, 2, entry, unity_at(8), 8), 0)
        self.assertEqual(reference.emitter_value(window, 2, 2, entry, unity_at(8), 12), 13)

    def test_nearest_sample(self):
        window = image_window(lambda r, c: pixel(0, 10 * r + c, 0), 4, 2)
        # alpha 255, m 0: b = (s x 255) >> 8 = s - 1 for s > 0
        for phase_x, phase_y, nearest in ((1, 1, 11), (2, 1, 12), (1, 2, 21), (3, 3, 22)):
            entry = reference.TileEntry(0, phase_x, phase_y, 1, gain=256, alpha=255)
            self.assertEqual(reference.emitter_value(window, 1, 1, entry, 0, 12), (nearest * 255) >> 8)

    def test_direction(self):
        lines, beats = 8, 4
        cases = [
            (lambda r, c: 0, 0),                       # flat: all sums 0, lowest d
            (lambda r, c: 100 * c, 4),                 # vertical stripes: no change along (1, 0)
            (lambda r, c: 100 * r, 0),                 # horizontal stripes: no change along (0, 1)
            (lambda r, c: 50 * (r + c), 2),            # constant along (-1, 1)
            (lambda r, c: 30 * (r - c) + 300, 6),      # constant along (1, 1)
        ]
        for image, expected in cases:
            window = image_window(lambda r, c: pixel(image(r, c), image(r, c), image(r, c)), lines, beats)
            self.assertEqual(reference.direction_of(window, 3, 3), expected)

    def test_generation_order(self):
        # P = 8, FIRST 5, LAST 20: base 0; k=0 gives 6; k=1 gives 9, 11, 14; k=2 gives 17, 19, then 22 ends
        tile = [None] * 512
        tile[4:8] = [tile_word(1, 0), tile_word(3, 1), tile_word(6, 2), tile_word(7, 3)]
        outline = reference.Outline(first=5, last=20, start=2, pairs_m1=1).pack()
        row = reference.generate_row(tile, outline, 256, 3)
        self.assertEqual([x for x, _ in row], [6, 9, 11, 14, 17, 19])
        self.assertEqual([e for _, e in row], [6, 4, 5, 6, 4, 5])

    def test_row_ends_at_line_end(self):
        # LINE_BEATS 3: the last column is 5, so LAST 200 stops there
        tile = [None] * 512
        tile[0:2] = [tile_word(0, 0), tile_word(1, 1)]
        outline = reference.Outline(first=0, last=200, start=0, pairs_m1=0).pack()
        self.assertEqual([x for x, _ in reference.generate_row(tile, outline, 3, 2)], [0, 1, 4, 5])

    def test_empty_and_wrapped_rows(self):
        tile = [None] * 512
        tile[510:512] = [tile_word(0, 0), tile_word(2, 1)]
        tile[0:2] = [tile_word(3, 2), tile_word(3, 3)]
        self.assertEqual(reference.generate_row(tile, reference.Outline(9, 8, 255, 1).pack(), 256, 2), [])
        row = reference.generate_row(tile, reference.Outline(2, 7, 255, 1).pack(), 256, 2)
        self.assertEqual(row, [(2, 511), (3, 0), (4, 510), (6, 511), (7, 0)])
        # offsets must not decrease within a row, nor reach P
        tile[0] = tile_word(1, 2)
        with self.assertRaises(reference.TileRuleBroken):
            reference.generate_row(tile, reference.Outline(2, 7, 255, 1).pack(), 256, 2)
        tile[0:2] = [tile_word(3, 2), tile_word(4, 3)]
        with self.assertRaises(reference.TileRuleBroken):
            reference.generate_row(tile, reference.Outline(2, 7, 255, 1).pack(), 256, 2)

    def test_lattice_rule(self):
        # per 4 columns 0, 1, 1: read 2m+1 completes three, read 2m+2 none
        self.assertTrue(reference.meets_lattice_rule([x for g in range(128) for x in (4 * g, 4 * g + 1, 4 * g + 1)], 256))
        # shifted by two up to column 511: reads 254 and 255 complete six
        shifted = [x for g in range(128) for x in (4 * g + 2, 4 * g + 3, 4 * g + 3)]
        self.assertFalse(reference.meets_lattice_rule(shifted, 256))
        self.assertTrue(reference.meets_lattice_rule(shifted[:-3], 256))


class Stream(unittest.TestCase):
    def test_buffer_rotation_and_short_line(self):
        model = reference.Remapper()
        model.tables[reference.TABLE_OUTLINE][:4] = [reference.Outline(1, 0, 0, 0).pack()] * 4
        model.config = reference.Config(enable=1, bank=0, line_beats=4, frame_lines=4, tile_shift=2)
        # frame A, lines 0..3, and three lines of frame B
        for line in range(7):
            for k in range(4):
                model.beat(line << 8 | k, sof=(line in (0, 4) and k == 0), eol=(k == 3))
        self.assertEqual([model.buffers[b][0] >> 8 for b in range(5)], [5, 6, 2, 3, 4])
        # frame C breaks B; its short line 0 goes to buffer 7 mod 5 and keeps A's line 2 beyond it
        model.beat(0x55, sof=True)
        model.beat(0x66, eol=True)
        self.assertEqual(model.buffers[2][:4], [0x55, 0x66, 2 << 8 | 2, 2 << 8 | 3])
        self.assertEqual(model.flags, reference.SHORT_LINE | reference.BROKEN_FRAME)

    def test_dropped_partial_line(self):
        model = reference.Remapper()
        model.tables[reference.TABLE_OUTLINE][:4] = [reference.Outline(1, 0, 0, 0).pack()] * 4
        model.config = reference.Config(enable=1, bank=0, line_beats=4, frame_lines=4, tile_shift=2)
        for line in range(4):
            for k in range(4):
                model.beat(line << 8 | k, sof=(line == 0 and k == 0), eol=(k == 3))
        # three beats of a line dropped by pix_sof stay in buffer 4; the new line 0 goes there too
        model.beat(0xA0, sof=True)
        model.beat(0xA1)
        model.beat(0xA2)
        model.beat(0xB0, sof=True, eol=True)
        self.assertEqual(model.buffers[4][:3], [0xB0, 0xA1, 0xA2])
        self.assertEqual(model.lines_written, 5)

if __name__ == "__main__":
    unittest.main(verbosity=2)
