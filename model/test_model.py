# -----------------------------------------------------------------------------
# test_model.py
# Unit tests of the engine reference model
# -----------------------------------------------------------------------------

import unittest
from fractions import Fraction

import numpy as np

try:
    from model import wce_model as wce
except ImportError:
    import wce_model as wce

# =============================================================================
# Independent scalar reference
# =============================================================================

def to_signed32(value):
    value &= 0xFFFF_FFFF
    return value - (1 << 32) if value & (1 << 31) else value


def scalar_requantize(total, shift, relu):
    value = round(Fraction(to_signed32(total), 1 << shift))
    value = max(-128, min(127, value))
    return max(0, value) if relu else value


def scalar_clamp(total, shift, relu, clamp, clamp_max):
    value = scalar_requantize(total, shift, relu)
    return clamp_max if clamp and value > clamp_max else value


def threshold_misses(threshold_rule, shifts=range(32), bounds=range(-128, 128)):
    lowest = -(1 << 31)
    highest = (1 << 31) - 1
    misses = []
    for shift in shifts:
        for clamp_max in bounds:
            for clamp in (False, True):
                for relu in (False, True):
                    threshold = threshold_rule(clamp, relu, shift, clamp_max)
                    if not lowest <= threshold <= highest + 1:
                        misses.append((clamp, relu, shift, clamp_max, threshold))
                        continue
                    probes = {lowest, highest}
                    probes.update(total for total in (threshold - 1, threshold, threshold + 1)
                                  if lowest <= total <= highest)
                    for total in sorted(probes):
                        value = scalar_requantize(total, shift, relu)
                        hit = clamp and value > clamp_max
                        if hit != (total >= threshold):
                            misses.append((clamp, relu, shift, clamp_max, total))
    return misses


def scalar_sums(x, w, bias, stride, out_height, out_width, wrap=True):
    sums = np.zeros((len(w), out_height, out_width), dtype=object)
    for o in range(len(w)):
        for i in range(out_height):
            for j in range(out_width):
                total = int(bias[o])
                for c in range(len(x)):
                    for u in range(3):
                        for v in range(3):
                            pixel = int(x[c][stride * i + u][stride * j + v])
                            total += pixel * int(w[o][c][u][v])
                            if wrap:
                                total = to_signed32(total)
                sums[o, i, j] = total
    return sums


def scalar_conv(x, w, bias, stride, shift, relu, out_height, out_width):
    sums = scalar_sums(x, w, bias, stride, out_height, out_width)
    return np.vectorize(lambda total: scalar_requantize(total, shift, relu), otypes=[np.int64])(sums)

# =============================================================================
# Test data
# =============================================================================

def checkerboard(shape, first=127, second=-128):
    rows, cols = np.indices(shape[-2:])
    board = np.where((rows + cols) % 2 == 0, first, second)
    return np.broadcast_to(board, shape).copy()


def pattern(name, shape, rng):
    if name == "plus":
        return np.full(shape, 127)
    if name == "minus":
        return np.full(shape, -128)
    if name == "board":
        return checkerboard(shape)
    if name == "inverse board":
        return checkerboard(shape, -128, 127)
    if name == "extreme random":
        return rng.choice([127, -128], size=shape)
    return rng.integers(-128, 128, size=shape)


PATTERNS = ("plus", "minus", "board", "inverse board", "extreme random", "random")

MODEL_OUT_CHANNELS = wce.OUT_CHANNELS
ID_VALUES = {1: 0x5743_0301, 2: 0x5743_0302}


class ChannelCase(unittest.TestCase):
    # Each class runs at the model's count and again, as a subclass at the end
    # of this file, at OUT_CHANNELS = 1.
    out_channels = 2

    def setUp(self):
        wce.set_out_channels(self.out_channels)
        self.addCleanup(wce.set_out_channels, MODEL_OUT_CHANNELS)

    def channel_biases(self, biases):
        return list(biases)[:self.out_channels]


class LayerCase(ChannelCase):

    def setUp(self):
        super().setUp()
        self.rng = np.random.default_rng(20)

    def random_layer(self, stride, channels, tiles, bands):
        height, width = wce.layer_geometry(stride, tiles, bands)
        x = self.rng.integers(-128, 128, size=(channels, height, width))
        w = self.rng.integers(-128, 128, size=(self.out_channels, channels, 3, 3))
        return x, w

    def assert_agree(self, x, w, bias, stride, shift, relu, **size):
        direct = wce.direct_conv(x, w, bias, stride, shift, relu, **size)
        winograd = wce.winograd_conv(x, w, bias, stride, shift, relu, **size)
        self.assertEqual(direct.shape, winograd.shape)
        mismatches = np.argwhere(direct != winograd)
        self.assertEqual(len(mismatches), 0,
                         f"stride {stride} shift {shift} relu {relu}: first mismatch at {mismatches[:1]}")
        return direct

# =============================================================================
# Requantization
# =============================================================================

class RequantizeTest(ChannelCase):

    def test_directed_ties(self):
        cases = ((5,          1,  2),
                 (7,          1,  4),
                 (-5,         1, -2),
                 (-7,         1, -4),
                 (6,          2,  2),
                 (10,         2,  2),
                 (-6,         2, -2),
                 (1 << 30,    31, 0),
                 (-(1 << 30), 31, 0),
                 (-(1 << 31), 31, -1),
                 ((1 << 30) + 1, 31, 1),
                 (-(1 << 30) - 1, 31, -1))
        for total, shift, expected in cases:
            with self.subTest(total=total, shift=shift):
                self.assertEqual(int(wce.requantize(total, shift, False)), expected)

    def test_ties_at_every_shift(self):
        for shift in range(1, 32):
            half = 1 << (shift - 1)
            quotients = range(-130, 130) if shift < 24 else range(-(1 << (31 - shift)), 1 << (31 - shift))
            totals = [q * (1 << shift) + half + offset for q in quotients for offset in (-1, 0, 1)]
            totals = [total for total in totals if -(1 << 31) <= total < (1 << 31)]
            expected = [scalar_requantize(total, shift, False) for total in totals]
            with self.subTest(shift=shift):
                self.assertEqual(list(wce.requantize(totals, shift, False)), expected)

    def test_saturation_and_relu(self):
        totals = [-(1 << 31), -129, -128, -1, 0, 127, 128, (1 << 31) - 1, 0xFFFF_FFFF]
        for relu in (False, True):
            expected = [scalar_requantize(total, 0, relu) for total in totals]
            self.assertEqual(list(wce.requantize(totals, 0, relu)), expected)
        self.assertEqual(list(wce.requantize(totals[:3], 0, False)), [-128, -128, -128])

    def test_shift_limit(self):
        with self.assertRaises(ValueError):
            wce.requantize(0, 32, False)

# =============================================================================
# Output clamp
# =============================================================================

class ClampTest(ChannelCase):

    def test_clamped_examples(self):
        cases = ((100,      4, False, 6,    6),
                 (104,      4, False, 6,    6),
                 (105,      4, False, 6,    6),
                 (88,       4, False, 6,    6),
                 (87,       4, False, 6,    5),
                 (120,      4, False, 6,    6),
                 (-100,     0, False, -5,   -100),
                 (0,        0, False, -5,   -5),
                 (-100,     0, True,  -1,   -1),
                 (-100,     0, True,  0,    0),
                 (5000,     0, False, 127,  127),
                 (-5000,    0, False, -128, -128),
                 (1 << 30,  31, False, 0,   0),
                 ((1 << 30) + 1, 31, False, 0, 0),
                 ((1 << 31) - 1, 31, False, 0, 0),
                 (3 << 29,  31, False, -1,  -1),
                 (1 << 29,  31, False, -1,  -1),
                 (-(1 << 31), 31, False, -1, -1),
                 (-(1 << 30), 31, False, -1, -1),
                 (-(1 << 30) - 1, 31, False, -1, -1))
        for total, shift, relu, clamp_max, expected in cases:
            with self.subTest(total=total, shift=shift, relu=relu, clamp_max=clamp_max):
                result = int(wce.requantize(total, shift, relu, True, clamp_max))
                self.assertEqual(result, expected)
                self.assertEqual(result, scalar_clamp(total, shift, relu, True, clamp_max))

    def test_clamp_off_keeps_results(self):
        totals = [-(1 << 31), -1000, -129, -1, 0, 6, 7, 127, 128, 1000, (1 << 31) - 1]
        for shift in (0, 1, 3, 31):
            for relu in (False, True):
                for clamp_max in (-128, -1, 0, 6, 127):
                    with self.subTest(shift=shift, relu=relu, clamp_max=clamp_max):
                        self.assertEqual(list(wce.requantize(totals, shift, relu, False, clamp_max)),
                                         list(wce.requantize(totals, shift, relu)))

    def test_clamped_random_sums(self):
        rng = np.random.default_rng(21)
        totals = rng.integers(-(1 << 31), 1 << 31, size=400)
        for shift in (0, 2, 7, 20, 31):
            for relu in (False, True):
                for clamp_max in (-128, -3, 0, 6, 100, 127):
                    expected = [scalar_clamp(int(total), shift, relu, True, clamp_max)
                                for total in totals]
                    with self.subTest(shift=shift, relu=relu, clamp_max=clamp_max):
                        self.assertEqual(list(wce.requantize(totals, shift, relu, True, clamp_max)),
                                         expected)

    def test_bound_limit(self):
        for clamp_max in (-129, 128):
            with self.assertRaises(ValueError):
                wce.requantize(0, 0, False, True, clamp_max)
            with self.assertRaises(ValueError):
                wce.clamp_threshold(True, False, 0, clamp_max)
        with self.assertRaises(ValueError):
            wce.clamp_threshold(True, False, 32, 0)

    def test_threshold_rule_exhaustive(self):
        self.assertEqual(threshold_misses(wce.clamp_threshold), [])

    def test_threshold_check_fails_on_wrong_rules(self):
        def no_tie_correction(clamp, relu, shift, clamp_max):
            threshold = wce.clamp_threshold(clamp, relu, shift, clamp_max)
            if -(1 << 31) < threshold < (1 << 31) and shift > 0 and (clamp_max + 1) & 1:
                threshold -= 1
            return threshold

        def one_late(clamp, relu, shift, clamp_max):
            threshold = wce.clamp_threshold(clamp, relu, shift, clamp_max)
            return threshold + 1 if -(1 << 31) < threshold < (1 << 31) else threshold

        def relu_ignored(clamp, relu, shift, clamp_max):
            return wce.clamp_threshold(clamp, False, shift, clamp_max)

        def saturated_bound(clamp, relu, shift, clamp_max):
            threshold = wce.clamp_threshold(clamp, relu, shift, clamp_max)
            return threshold if clamp_max < 126 else 1 << 31

        for rule in (no_tie_correction, one_late, relu_ignored, saturated_bound):
            with self.subTest(rule=rule.__name__):
                self.assertNotEqual(threshold_misses(rule, shifts=(0, 1, 2, 5)), [])

    def test_threshold_limits(self):
        never = 1 << 31
        always = -(1 << 31)
        self.assertEqual(wce.clamp_threshold(False, False, 0, 0), never)
        self.assertEqual(wce.clamp_threshold(True, True, 31, 127), never)
        self.assertEqual(wce.clamp_threshold(True, True, 0, -1), always)
        self.assertEqual(wce.clamp_threshold(True, False, 0, -128), -127)
        self.assertEqual(wce.clamp_threshold(True, False, 4, 6), 105)
        self.assertEqual(wce.clamp_threshold(True, False, 4, 5), 88)
        self.assertEqual(wce.clamp_threshold(True, False, 31, 0), (1 << 30) + 1)
        self.assertEqual(wce.clamp_threshold(True, False, 31, -1), -(1 << 30))
        self.assertEqual(wce.clamp_threshold(True, False, 31, -2), always)
        self.assertEqual(wce.clamp_threshold(True, False, 31, -128), always)
        for shift in range(32):
            for clamp_max in range(-128, 128):
                for relu in (False, True):
                    threshold = wce.clamp_threshold(True, relu, shift, clamp_max)
                    self.assertTrue(always <= threshold <= never)

    def test_threshold_monotonic(self):
        for shift in range(32):
            for relu in (False, True):
                thresholds = [wce.clamp_threshold(True, relu, shift, clamp_max)
                              for clamp_max in range(-128, 128)]
                with self.subTest(shift=shift, relu=relu):
                    self.assertEqual(thresholds, sorted(thresholds))

        # The rule rests on the requantized value rising with the sum, shown
        # here across the sums about every rounding step of each shift.
        for shift in range(32):
            for relu in (False, True):
                totals = set()
                for quotient in range(-130, 130):
                    middle = (2 * quotient + 1) << shift >> 1
                    totals.update((middle - 1, middle, middle + 1))
                totals = sorted(total for total in totals if -(1 << 31) <= total < (1 << 31))
                values = [scalar_requantize(total, shift, relu) for total in totals]
                with self.subTest(shift=shift, relu=relu):
                    self.assertEqual(values, sorted(values))

# =============================================================================
# Direct convolution
# =============================================================================

class DirectTest(LayerCase):

    def test_against_scalar_loop(self):
        for stride in (1, 2):
            for _ in range(6):
                channels = int(self.rng.integers(1, 4))
                height, width = self.rng.integers(3, 9, size=2)
                x = self.rng.integers(-128, 128, size=(channels, height, width))
                w = self.rng.integers(-128, 128, size=(self.out_channels, channels, 3, 3))
                bias = self.rng.integers(-(1 << 31), 1 << 31, size=self.out_channels)
                shift = int(self.rng.integers(0, 20))
                relu = bool(self.rng.integers(0, 2))
                result = wce.direct_conv(x, w, bias, stride, shift, relu)
                expected = scalar_conv(x, w, bias, stride, shift, relu, *result.shape[1:])
                with self.subTest(stride=stride, shape=x.shape):
                    self.assertTrue(np.array_equal(result, expected))

    def test_output_size(self):
        x = np.zeros((1, 9, 12), dtype=np.int64)
        w = np.zeros((1, 1, 3, 3), dtype=np.int64)
        self.assertEqual(wce.direct_conv(x, w, [0], 1, 0, False).shape, (1, 7, 10))
        self.assertEqual(wce.direct_conv(x, w, [0], 2, 0, False).shape, (1, 4, 5))
        self.assertEqual(wce.direct_conv(x, w, [0], 2, 0, False, 2, 4).shape, (1, 2, 4))
        with self.assertRaises(ValueError):
            wce.direct_conv(x, w, [0], 2, 0, False, 5, 4)

    def test_rejects_wide_values(self):
        x = np.zeros((1, 4, 4), dtype=np.int64)
        w = np.zeros((1, 1, 3, 3), dtype=np.int64)
        x[0, 1, 1] = 128
        with self.assertRaises(AssertionError):
            wce.direct_conv(x, w, [0], 1, 0, False)

# =============================================================================
# Winograd against direct convolution
# =============================================================================

class WinogradTest(LayerCase):

    def test_random_layers(self):
        for stride in (1, 2):
            for _ in range(40):
                channels = int(self.rng.integers(1, 9))
                height, width = self.rng.integers(3, 20, size=2)
                x = self.rng.integers(-128, 128, size=(channels, height, width))
                w = self.rng.integers(-128, 128, size=(self.out_channels, channels, 3, 3))
                bias = self.rng.integers(-(1 << 20), 1 << 20, size=self.out_channels)
                shift = int(self.rng.integers(0, 18))
                relu = bool(self.rng.integers(0, 2))
                with self.subTest(stride=stride, shape=x.shape):
                    self.assert_agree(x, w, bias, stride, shift, relu)

    def test_layer_limits(self):
        for stride, beats in ((1, 17), (2, 33)):
            self.assertTrue(wce.legal_sizes(stride, wce.MAX_TILES, beats))
            x, w = self.random_layer(stride, wce.MAX_CHANNELS, wce.MAX_TILES, 1)
            bias = self.rng.integers(-(1 << 16), 1 << 16, size=self.out_channels)
            with self.subTest(stride=stride):
                y = self.assert_agree(x, w, bias, stride, 13, False)
                self.assertEqual(y.shape, (self.out_channels, 2, 256))
                self.assertGreater(len(np.unique(y)), 100)

    def test_cropped_layer(self):
        for stride, beats in ((1, 2), (2, 3)):
            x = self.rng.integers(-128, 128, size=(3, 15, 16 * beats))
            w = self.rng.integers(-128, 128, size=(self.out_channels, 3, 3, 3))
            bias = self.channel_biases([3, -3])
            full = wce.direct_conv(x, w, bias, stride, 8, True)
            with self.subTest(stride=stride):
                y = self.assert_agree(x, w, bias, stride, 8, True, out_height=4, out_width=6)
                self.assertTrue(np.array_equal(y, full[:, :4, :6]))

    def test_one_tile_per_band_row(self):
        for stride in (1, 2):
            for bands in (1, 2, 5):
                x, w = self.random_layer(stride, 3, 1, bands)
                with self.subTest(stride=stride, bands=bands):
                    y = self.assert_agree(x, w, self.channel_biases([17, -4000]), stride, 9, False)
                    self.assertEqual(y.shape, (self.out_channels, 2 * bands, 2))

    def test_shift_and_relu_limits(self):
        for stride in (1, 2):
            x, w = self.random_layer(stride, 16, 8, 2)
            for shift in (0, 31):
                for relu in (False, True):
                    bias = self.channel_biases([(1 << 30) - 5000, -(1 << 30)])
                    with self.subTest(stride=stride, shift=shift, relu=relu):
                        y = self.assert_agree(x, w, bias, stride, shift, relu)
                        if relu:
                            self.assertGreaterEqual(int(y.min()), 0)

    def test_extreme_operands(self):
        for stride in (1, 2):
            height, width = wce.layer_geometry(stride, 3, 2)
            for kernel_name in PATTERNS:
                for input_name in PATTERNS:
                    x = pattern(input_name, (4, height, width), self.rng)
                    w = pattern(kernel_name, (self.out_channels, 4, 3, 3), self.rng)
                    for shift in (0, 11, 31):
                        with self.subTest(stride=stride, kernel=kernel_name, input=input_name, shift=shift):
                            self.assert_agree(x, w, self.channel_biases([0, -1]), stride, shift, False)

    def test_wrapping_sums(self):
        for stride in (1, 2):
            height, width = wce.layer_geometry(stride, 2, 2)
            x = checkerboard((64, height, width))
            w = checkerboard((2, 64, 3, 3))
            w[1] = checkerboard((64, 3, 3), -128, 127)
            w = w[:self.out_channels]
            bias = self.channel_biases([(1 << 31) - 1_000_000, -(1 << 31) + 1_000_000])
            sums = scalar_sums(x, w, bias, stride, 4, 4)
            exact = scalar_sums(x, w, bias, stride, 4, 4, wrap=False)
            with self.subTest(stride=stride):
                self.assertTrue(all(np.any(sums[o] != exact[o]) for o in range(self.out_channels)))
                for shift in (0, 16, 24):
                    y = self.assert_agree(x, w, bias, stride, shift, False)
                    expected = np.vectorize(lambda total: scalar_requantize(total, shift, False),
                                            otypes=[np.int64])(sums)
                    self.assertTrue(np.array_equal(y, expected))

    def test_clamped_layers(self):
        for stride in (1, 2):
            x, w = self.random_layer(stride, 6, 4, 2)
            bias = self.channel_biases([40, -40])
            for shift, relu, clamp_max in ((6, True, 6), (7, False, -3), (0, False, 0),
                                           (9, True, -1), (5, False, 127), (31, False, -1)):
                with self.subTest(stride=stride, shift=shift, relu=relu, clamp_max=clamp_max):
                    y = wce.direct_conv(x, w, bias, stride, shift, relu, clamp=True, clamp_max=clamp_max)
                    winograd = wce.winograd_conv(x, w, bias, stride, shift, relu,
                                                 clamp=True, clamp_max=clamp_max)
                    self.assertTrue(np.array_equal(y, winograd))
                    plain = wce.direct_conv(x, w, bias, stride, shift, relu)
                    self.assertTrue(np.array_equal(y, np.minimum(plain, clamp_max)))
                    if shift == 6:
                        self.assertTrue(np.any(plain > clamp_max) and np.any(plain < clamp_max))

    def test_tie_in_layer(self):
        for stride in (1, 2):
            height, width = wce.layer_geometry(stride, 1, 1)
            x = np.zeros((2, height, width), dtype=np.int64)
            w = np.zeros((self.out_channels, 2, 3, 3), dtype=np.int64)
            x[0, 0, 0] = 5
            w[:, 0, 0, 0] = 1
            y = self.assert_agree(x, w, self.channel_biases([0, 2]), stride, 1, False)
            self.assertEqual([int(value) for value in y[:, 0, 0]], [2, 4][:self.out_channels])

# =============================================================================
# Transforms and slot packing
# =============================================================================

class TransformTest(LayerCase):

    def test_stride1_ranges_are_reached(self):
        board = checkerboard((3, 3))
        self.assertEqual(int(wce.kernel_transform_s1(board).max()), wce.KERNEL_S1_MAX)
        self.assertEqual(int(wce.kernel_transform_s1(np.full((3, 3), -128)).min()), wce.KERNEL_S1_MIN)
        self.assertEqual(int(wce.input_transform_s1(np.full((4, 4), -128)).min()), wce.TILE_MIN)
        self.assertEqual(int(wce.input_transform_s1(checkerboard((4, 4))).max()), wce.TILE_MAX)

    def test_stride2_ranges_are_reached(self):
        kernels = np.stack([np.full((3, 3), 127), np.full((3, 3), -128)])
        phases = np.stack(wce.kernel_transform_s2(kernels))
        self.assertEqual(int(phases.max()), wce.KERNEL_S2_MAX)
        self.assertEqual(int(phases.min()), wce.KERNEL_S2_MIN)
        windows = self.rng.choice([127, -128], size=(4000, 5, 5))
        tiles = np.stack(wce.input_transform_s2(windows))
        self.assertEqual(int(tiles.max()), wce.TILE_MAX)
        self.assertGreaterEqual(int(tiles.min()), wce.TILE_MIN)

    def test_range_checks_fire(self):
        tile = np.zeros((4, 4), dtype=np.int64)
        tile[2, 1] = 128
        with self.assertRaises(AssertionError):
            wce.input_transform_s1(tile)
        with self.assertRaises(AssertionError):
            wce.kernel_transform_s2(np.full((3, 3), -129))
        with self.assertRaises(AssertionError):
            wce.multiply_slots([511], [2047])
        with self.assertRaises(AssertionError):
            wce.multiply_slots([-512], [2048])
        with self.assertRaises(AssertionError):
            wce.inverse_transform_s1(np.eye(4, dtype=np.int64))

    def test_stride2_products(self):
        kernels = self.rng.integers(1, 128, size=(50, 3, 3))
        phases = wce.kernel_transform_s2(kernels)
        counts = [int(np.count_nonzero(phase[0])) for phase in phases]
        self.assertEqual(counts, [9, 6, 6, 4])
        pass_a, pass_b = wce.pack_s2(phases)
        self.assertEqual(pass_a.shape, (50, 16))
        self.assertTrue(np.all(pass_a != 0))
        self.assertTrue(np.all(pass_b[:, :9] != 0))
        self.assertTrue(np.all(pass_b[:, 9:] == 0))
        self.assertTrue(np.array_equal(wce.merge_s2(pass_a, pass_b), sum(phases)))

    def test_single_windows(self):
        windows = self.rng.integers(-128, 128, size=(2000, 5, 5))
        kernels = self.rng.integers(-128, 128, size=(2000, 3, 3))
        for stride, size in ((1, 4), (2, 5)):
            direct = np.zeros((2000, 2, 2), dtype=np.int64)
            for i in range(2):
                for j in range(2):
                    patch = windows[:, stride * i:stride * i + 3, stride * j:stride * j + 3]
                    direct[:, i, j] = np.einsum("nuv,nuv->n", patch, kernels)
            tiles = wce.input_slots(windows[:, :size, :size], stride)
            weights = wce.weight_slots(kernels, stride)
            products = [wce.multiply_slots(tile, weight) for tile, weight in zip(tiles, weights)]
            if stride == 1:
                outputs = wce.inverse_transform_s1(wce.unpack_s1(products[0]))
            else:
                outputs = wce.inverse_transform_s2(wce.merge_s2(*products))
            with self.subTest(stride=stride):
                self.assertTrue(np.array_equal(outputs, direct))

    def test_tile_slots(self):
        x, _ = self.random_layer(2, 3, 4, 2)
        pass_a, pass_b = wce.tile_slots(x, 2, 1, 1, 2)
        ee = wce.input_transform_s2(x[1, 4:9, 8:13])[0]
        self.assertTrue(np.array_equal(pass_a[:9], ee.reshape(9)))
        x, _ = self.random_layer(1, 3, 4, 2)
        (slots,) = wce.tile_slots(x, 1, 2, 1, 3)
        self.assertTrue(np.array_equal(slots, wce.input_transform_s1(x[2, 2:6, 6:10]).reshape(16)))

# =============================================================================
# Streams and registers
# =============================================================================

class StreamTest(LayerCase):

    def test_activation_round_trip(self):
        for stride, tiles, beats, bands in ((1, 7, 1, 3), (1, 20, 3, 2), (2, 5, 2, 3), (2, 9, 3, 1)):
            height, width = wce.layer_geometry(stride, tiles, bands)
            for extra in (0, 40):
                x = self.rng.integers(-128, 128, size=(3, height + 2, width + extra))
                words = wce.act_stream(x, stride, tiles, beats, bands)
                rows = 4 if stride == 1 else 5
                self.assertEqual(len(words), bands * 3 * rows * beats)
                self.assertTrue(all(0 <= word < (1 << 128) for word in words))
                image = wce.parse_act_stream(words, stride, 3, tiles, beats, bands)
                taken = min(x.shape[2], 16 * beats)
                with self.subTest(stride=stride, tiles=tiles, beats=beats, extra=extra):
                    self.assertTrue(np.array_equal(image[:, :, :taken], x[:, :height, :taken]))
                    self.assertTrue(np.all(image[:, :, taken:] == 0))

    def test_activation_byte_order(self):
        x = self.rng.integers(-128, 128, size=(2, 9, 40))
        words = wce.act_stream(x, 2, 2, 3, 2)
        band_words = 2 * 5 * 3
        self.assertEqual(len(words), 2 * band_words)
        self.assertEqual((words[15 + 3 * 3 + 1] >> 24) & 0xFF, int(x[1, 3, 19]) & 0xFF)
        last_beat = words[band_words + 2]
        self.assertEqual(last_beat & 0xFF, int(x[0, 4, 32]) & 0xFF)
        self.assertEqual(last_beat >> 64, 0)

    def test_activation_rejects_small_input(self):
        x = np.zeros((1, 5, 16), dtype=np.int64)
        with self.assertRaises(ValueError):
            wce.act_stream(x, 2, 4, 2, 1)
        with self.assertRaises(ValueError):
            wce.act_stream(np.zeros((1, 5, 40), dtype=np.int64), 2, 4, 2, 2)

    def test_weight_round_trip(self):
        w = self.rng.integers(-128, 128, size=(self.out_channels, 5, 3, 3))
        words = wce.wgt_stream(w)
        self.assertEqual(len(words), 10 * self.out_channels)
        self.assertTrue(all(word >> 8 == 0 for word in words[1::2]))
        self.assertTrue(np.array_equal(wce.parse_wgt_stream(words, 5), w))
        channel, out_channel, tap = 3, self.out_channels - 1, 7
        first = 2 * self.out_channels * channel + 2 * out_channel
        self.assertEqual((words[first] >> (8 * tap)) & 0xFF, int(w[out_channel, channel, 2, 1]) & 0xFF)
        self.assertEqual(words[first + 1], int(w[out_channel, channel, 2, 2]) & 0xFF)

    def test_result_round_trip(self):
        y = self.rng.integers(-128, 128, size=(self.out_channels, 6, 10))
        words = wce.result_beats(y)
        self.assertEqual(len(words), 15)
        self.assertTrue(np.array_equal(wce.parse_result_beats(words, 5, 3), y))
        band, tile, o, i, j = 2, 3, self.out_channels - 1, 0, 1
        byte = (words[5 * band + tile] >> (8 * (4 * o + 2 * i + j))) & 0xFF
        self.assertEqual(byte, int(y[o, 2 * band + i, 2 * tile + j]) & 0xFF)
        single = wce.result_beats(y[:1])
        self.assertTrue(all(word >> 32 == 0 for word in single))
        with self.assertRaises(ValueError):
            wce.result_beats(np.zeros((self.out_channels + 1, 2, 2), dtype=np.int64))

    def test_config_words(self):
        words = wce.config_words(2, True, 17, 256, 128, 33, 65536, [-1, 5])
        self.assertEqual(words, {0x08: 0x0000_1103,
                                 0x0C: 0x0020_7FFF,
                                 0x10: 0x0000_FFFF,
                                 0x14: 0xFFFF_FFFF,
                                 0x18: 0x0000_0005})
        words = wce.config_words(1, False, 0, 1, 1, 1, 1, [7])
        self.assertEqual(words, {0x08: 0, 0x0C: 0, 0x10: 0, 0x14: 7, 0x18: 0})
        words = wce.config_words(1, True, 4, 1, 1, 1, 1, [0], clamp=True, clamp_max=6)
        self.assertEqual(words[0x08], 0x0006_0406)
        words = wce.config_words(2, False, 31, 1, 1, 1, 1, [0], clamp=True, clamp_max=-128)
        self.assertEqual(words[0x08], 0x0080_1F05)
        words = wce.config_words(1, False, 0, 1, 1, 1, 1, [0], clamp=False, clamp_max=-1)
        self.assertEqual(words[0x08], 0x00FF_0000)
        with self.assertRaises(ValueError):
            wce.config_words(1, False, 0, 1, 1, 1, 1, [0], clamp=True, clamp_max=128)
        with self.assertRaises(ValueError):
            wce.config_words(1, False, 0, 1, 1, 1, 1, [0, 0, 0])
        self.assertEqual(wce.ID_VALUE, ID_VALUES[self.out_channels])
        with self.assertRaises(ValueError):
            wce.config_words(1, False, 0, 257, 1, 1, 1, [0])

    def test_channel_setting(self):
        self.assertEqual(MODEL_OUT_CHANNELS, 2)
        self.assertEqual(wce.OUT_CHANNELS, self.out_channels)
        for count in (0, 3):
            with self.assertRaises(ValueError):
                wce.set_out_channels(count)
        self.assertEqual(wce.OUT_CHANNELS, self.out_channels)

    def test_legal_sizes(self):
        cases = ((1, 128, 17, True),
                 (1, 128, 16, False),
                 (1, 7,   1,  True),
                 (1, 8,   1,  False),
                 (1, 1,   64, True),
                 (1, 1,   65, False),
                 (2, 128, 33, True),
                 (2, 128, 32, False),
                 (2, 1,   42, True),
                 (2, 1,   43, False),
                 (2, 3,   1,  True),
                 (2, 4,   1,  False),
                 (1, 129, 40, False))
        for stride, tiles, beats, legal in cases:
            with self.subTest(stride=stride, tiles=tiles, beats=beats):
                self.assertEqual(wce.legal_sizes(stride, tiles, beats), legal)
        self.assertEqual(wce.layer_geometry(1, 128, 1), (4, 258))
        self.assertEqual(wce.layer_geometry(2, 128, 1), (5, 513))

# =============================================================================
# The same cases at OUT_CHANNELS = 1
# =============================================================================

class RequantizeTestOneChannel(RequantizeTest):
    out_channels = 1


class ClampTestOneChannel(ClampTest):
    out_channels = 1


class DirectTestOneChannel(DirectTest):
    out_channels = 1


class WinogradTestOneChannel(WinogradTest):
    out_channels = 1


class TransformTestOneChannel(TransformTest):
    out_channels = 1


class StreamTestOneChannel(StreamTest):
    out_channels = 1


if __name__ == "__main__":
    unittest.main()
