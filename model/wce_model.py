# -----------------------------------------------------------------------------
# wce_model.py
# Bit-exact reference model of the convolution engine
# -----------------------------------------------------------------------------

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

# =============================================================================
# Engine constants
# =============================================================================

OUT_CHANNELS   = 2
MAX_CHANNELS   = 256
MAX_TILES      = 128
MAX_BEATS      = 64
MAX_BANDS      = 65536
BANK_WORDS     = 128

TILE_MIN       = -512
TILE_MAX       = 510
KERNEL_S1_MIN  = -1152
KERNEL_S1_MAX  = 1147
KERNEL_S2_MIN  = -2048
KERNEL_S2_MAX  = 2032
WEIGHT_BITS    = 12
INVERSE_BITS   = 26

ADDR_CONTROL   = 0x00
ADDR_STATUS    = 0x04
ADDR_LAYER     = 0x08
ADDR_SIZE      = 0x0C
ADDR_BANDS     = 0x10
ADDR_BIAS0     = 0x14
ADDR_BIAS1     = 0x18
ADDR_ID        = 0x1C
BIAS_REGISTERS = 2
REVISION       = 0x03
ID_VALUE       = 0x5743_0000 | (REVISION << 8) | OUT_CHANNELS

PHASES         = ("EE", "EO", "OE", "OO")


def set_out_channels(count):
    # The parameter of a derivative, for its vectors and tests. Functions
    # read OUT_CHANNELS when they are called, so they follow this setting.
    global OUT_CHANNELS, ID_VALUE
    if count not in (1, 2):
        raise ValueError("OUT_CHANNELS must be 1 or 2")
    OUT_CHANNELS = count
    ID_VALUE = 0x5743_0000 | (REVISION << 8) | count

# =============================================================================
# Transform matrices
# =============================================================================

B_T  = np.array([[1,  0, -1,  0],
                 [0,  1,  1,  0],
                 [0, -1,  1,  0],
                 [0,  1,  0, -1]], dtype=np.int64)

G_S1 = np.array([[2,  0,  0],
                 [1,  1,  1],
                 [1, -1,  1],
                 [0,  0,  2]], dtype=np.int64)

A_T  = np.array([[1,  1,  1,  0],
                 [0,  1, -1, -1]], dtype=np.int64)

G2   = np.array([[1,  0],
                 [1,  1],
                 [0,  1]], dtype=np.int64)

B2_T = np.array([[1, -1,  0],
                 [0,  1,  0],
                 [0, -1,  1]], dtype=np.int64)

A2_T = np.array([[1,  1,  0],
                 [0,  1,  1]], dtype=np.int64)

# =============================================================================
# Integer helpers
# =============================================================================

def wrap32(value):
    value = np.asarray(value, dtype=np.int64)
    return ((value + (1 << 31)) & 0xFFFF_FFFF) - (1 << 31)


def check_range(name, values, low, high):
    values = np.asarray(values)
    if values.size == 0:
        return
    smallest = int(values.min())
    largest = int(values.max())
    if smallest < low or largest > high:
        raise AssertionError(
            f"{name} spans {smallest}..{largest}, outside {low}..{high}")


def int8_array(values, name, ndim=None, shape=None):
    array = np.asarray(values)
    if array.dtype.kind not in "iub":
        raise TypeError(f"{name} must hold integers, not {array.dtype}")
    array = array.astype(np.int64)
    if ndim is not None and array.ndim != ndim:
        raise ValueError(f"{name} must have {ndim} dimensions")
    if shape is not None and array.shape[-len(shape):] != tuple(shape):
        raise ValueError(f"{name} must end in shape {shape}")
    check_range(name, array, -128, 127)
    return array


def round_half_even_shift(total, shift):
    total = np.asarray(total, dtype=np.int64)
    if shift == 0:
        return total
    quotient = total >> shift
    remainder = total & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    round_up = (remainder > half) | ((remainder == half) & ((quotient & 1) == 1))
    return quotient + round_up


def check_clamp_max(clamp_max):
    if not -128 <= clamp_max <= 127:
        raise ValueError("clamp_max must be -128 to 127")


def requantize(total, shift, relu, clamp=False, clamp_max=127):
    if not 0 <= shift <= 31:
        raise ValueError("shift must be 0 to 31")
    check_clamp_max(clamp_max)
    value = round_half_even_shift(wrap32(total), shift)
    value = np.clip(value, -128, 127)
    if relu:
        value = np.maximum(value, 0)
    if clamp:
        value = np.minimum(value, clamp_max)
    return value


def clamp_threshold(clamp, relu, shift, clamp_max):
    if not 0 <= shift <= 31:
        raise ValueError("shift must be 0 to 31")
    check_clamp_max(clamp_max)
    never = 1 << 31
    always = -(1 << 31)
    if not clamp or clamp_max == 127:
        return never
    if relu and clamp_max < 0:
        return always

    # smallest sum that rounds to clamp_max + 1 or more, where a tie goes to
    # the even neighbour
    bound = clamp_max + 1
    if shift == 0:
        lowest = bound
    else:
        lowest = bound * (1 << shift) - (1 << (shift - 1)) + (bound & 1)
    return min(max(lowest, always), never)

# =============================================================================
# Layer geometry and register values
# =============================================================================

def check_stride(stride):
    if stride not in (1, 2):
        raise ValueError("stride must be 1 or 2")


def layer_geometry(stride, tiles, bands):
    check_stride(stride)
    if stride == 1:
        return 2 * bands + 2, 2 * tiles + 2
    return 4 * bands + 1, 4 * tiles + 1


def band_rows(stride, band):
    check_stride(stride)
    if stride == 1:
        return range(2 * band, 2 * band + 4)
    return range(4 * band, 4 * band + 5)


def legal_sizes(stride, tiles, beats):
    check_stride(stride)
    if not (1 <= tiles <= MAX_TILES and 1 <= beats <= MAX_BEATS):
        return False
    _, width = layer_geometry(stride, tiles, 1)
    phase_rows = 2 if stride == 1 else 3
    return 16 * beats >= width and phase_rows * beats <= BANK_WORDS


def config_words(stride, relu, shift, channels, tiles, beats, bands, bias,
                 clamp=False, clamp_max=0):
    check_stride(stride)
    check_clamp_max(clamp_max)
    fields = ((shift,    0, 31,            "shift"),
              (channels, 1, MAX_CHANNELS,  "channels"),
              (tiles,    1, MAX_TILES,     "tiles"),
              (beats,    1, MAX_BEATS,     "beats"),
              (bands,    1, MAX_BANDS,     "bands"))
    for value, low, high, name in fields:
        if not low <= value <= high:
            raise ValueError(f"{name} must be {low} to {high}")
    # BIAS1 is held but unused with one output channel, so both registers
    # take a value whatever OUT_CHANNELS is.
    bias = [int(value) for value in bias]
    if len(bias) > BIAS_REGISTERS:
        raise ValueError(f"at most {BIAS_REGISTERS} biases")
    bias += [0] * (BIAS_REGISTERS - len(bias))

    layer = ((stride == 2)
             | (int(bool(relu)) << 1)
             | (int(bool(clamp)) << 2)
             | (shift << 8)
             | ((clamp_max & 0xFF) << 16))
    size = (channels - 1) | ((tiles - 1) << 8) | ((beats - 1) << 16)
    return {ADDR_LAYER: layer,
            ADDR_SIZE:  size,
            ADDR_BANDS: bands - 1,
            ADDR_BIAS0: bias[0] & 0xFFFF_FFFF,
            ADDR_BIAS1: bias[1] & 0xFFFF_FFFF}

# =============================================================================
# Direct convolution
# =============================================================================

def output_size(input_shape, stride, out_height, out_width):
    check_stride(stride)
    height, width = input_shape[-2:]
    valid_height = (height - 3) // stride + 1
    valid_width = (width - 3) // stride + 1
    out_height = valid_height if out_height is None else out_height
    out_width = valid_width if out_width is None else out_width
    if not (1 <= out_height <= valid_height and 1 <= out_width <= valid_width):
        raise ValueError(
            f"input {height}x{width} gives at most {valid_height}x{valid_width} outputs")
    return out_height, out_width


def layer_operands(x, w, bias):
    x = int8_array(x, "x", ndim=3)
    w = int8_array(w, "w", ndim=4, shape=(3, 3))
    if w.shape[1] != x.shape[0]:
        raise ValueError("w and x disagree on the number of input channels")
    bias = wrap32(np.asarray(bias, dtype=np.int64).reshape(-1))
    if bias.shape[0] != w.shape[0]:
        raise ValueError("one bias per output channel")
    return x, w, bias


def direct_conv(x, w, bias, stride, shift, relu, out_height=None, out_width=None,
                clamp=False, clamp_max=127):
    x, w, bias = layer_operands(x, w, bias)
    out_height, out_width = output_size(x.shape, stride, out_height, out_width)
    row_end = stride * (out_height - 1) + 1
    col_end = stride * (out_width - 1) + 1

    total = np.repeat(bias[:, None, None], out_height, axis=1)
    total = np.repeat(total, out_width, axis=2)
    for u in range(3):
        for v in range(3):
            window = x[:, u:u + row_end:stride, v:v + col_end:stride]
            total = wrap32(total + np.einsum("oc,chw->ohw", w[:, :, u, v], window))

    return requantize(total, shift, relu, clamp, clamp_max)

# =============================================================================
# Stride-1 transforms
# =============================================================================

def input_transform_s1(d):
    d = int8_array(d, "stride-1 tile", shape=(4, 4))
    tile = B_T @ d @ B_T.T
    check_range("stride-1 tile values", tile, TILE_MIN, TILE_MAX)
    return tile


def kernel_transform_s1(g):
    g = int8_array(g, "kernel", shape=(3, 3))
    kernel = G_S1 @ g @ G_S1.T
    check_range("stride-1 kernel values", kernel, KERNEL_S1_MIN, KERNEL_S1_MAX)
    return kernel


def pack_s1(matrix):
    matrix = np.asarray(matrix, dtype=np.int64)
    return matrix.reshape(matrix.shape[:-2] + (16,))


def unpack_s1(slots):
    slots = np.asarray(slots, dtype=np.int64)
    return slots.reshape(slots.shape[:-1] + (4, 4))


def inverse_transform_s1(products):
    products = np.asarray(products, dtype=np.int64)
    outputs = A_T @ products @ A_T.T
    return divide_by_four(outputs)

# =============================================================================
# Stride-2 transforms
# =============================================================================

def phase_transform(phase, rows, cols):
    padded = np.zeros(phase.shape[:-2] + (3, 3), dtype=np.int64)
    padded[..., :phase.shape[-2], :phase.shape[-1]] = phase
    matrix = B2_T @ padded @ B2_T.T
    matrix[..., rows:, :] = 0
    matrix[..., :, cols:] = 0
    return matrix


def input_transform_s2(d):
    d = int8_array(d, "stride-2 window", shape=(5, 5))

    # Index 2 of a one-tap direction is forced to zero. The odd phases have no
    # third sample for it, and its kernel value is zero anyway.
    phases = (phase_transform(d[..., 0::2, 0::2], 3, 3),
              phase_transform(d[..., 0::2, 1::2], 3, 2),
              phase_transform(d[..., 1::2, 0::2], 2, 3),
              phase_transform(d[..., 1::2, 1::2], 2, 2))
    for name, phase in zip(PHASES, phases):
        check_range(f"stride-2 {name} tile values", phase, TILE_MIN, TILE_MAX)
    return phases


def kernel_transform_s2(g):
    g = int8_array(g, "kernel", shape=(3, 3))

    # phase sub-kernels, a one-tap direction padded with a zero second tap
    sub_kernels = np.zeros((4,) + g.shape[:-2] + (2, 2), dtype=np.int64)
    sub_kernels[0] = g[..., 0::2, 0::2]
    sub_kernels[1, ..., :, 0] = g[..., 0::2, 1]
    sub_kernels[2, ..., 0, :] = g[..., 1, 0::2]
    sub_kernels[3, ..., 0, 0] = g[..., 1, 1]

    phases = tuple(4 * (G2 @ kernel @ G2.T) for kernel in sub_kernels)
    for name, phase in zip(PHASES, phases):
        check_range(f"stride-2 {name} kernel values", phase, KERNEL_S2_MIN, KERNEL_S2_MAX)
    return phases


def pack_s2(phases):
    ee, eo, oe, oo = (np.asarray(phase, dtype=np.int64) for phase in phases)
    batch = ee.shape[:-2]

    pass_a = np.concatenate([ee.reshape(batch + (9,)),
                             eo[..., :3, :2].reshape(batch + (6,)),
                             oo[..., 0, 0, None]], axis=-1)
    pass_b = np.concatenate([oe[..., :2, :3].reshape(batch + (6,)),
                             oo[..., 0, 1, None],
                             oo[..., 1, 0, None],
                             oo[..., 1, 1, None],
                             np.zeros(batch + (7,), dtype=np.int64)], axis=-1)
    return pass_a, pass_b


def merge_s2(pass_a, pass_b):
    pass_a = np.asarray(pass_a, dtype=np.int64)
    pass_b = np.asarray(pass_b, dtype=np.int64)
    batch = pass_a.shape[:-1]

    merged = pass_a[..., 0:9].reshape(batch + (3, 3)).copy()
    merged[..., :, :2] += pass_a[..., 9:15].reshape(batch + (3, 2))
    merged[..., 0, 0] += pass_a[..., 15]
    merged[..., :2, :] += pass_b[..., 0:6].reshape(batch + (2, 3))
    merged[..., 0, 1] += pass_b[..., 6]
    merged[..., 1, 0] += pass_b[..., 7]
    merged[..., 1, 1] += pass_b[..., 8]
    return merged


def inverse_transform_s2(merged):
    merged = np.asarray(merged, dtype=np.int64)
    outputs = A2_T @ merged @ A2_T.T
    return divide_by_four(outputs)

# =============================================================================
# Winograd datapath
# =============================================================================

def multiply_slots(tile_slots, weight_slots):
    tile_slots = np.asarray(tile_slots, dtype=np.int64)
    weight_slots = np.asarray(weight_slots, dtype=np.int64)
    check_range("slot tile values", tile_slots, TILE_MIN, TILE_MAX)
    check_range("slot weights", weight_slots, -(1 << (WEIGHT_BITS - 1)), (1 << (WEIGHT_BITS - 1)) - 1)
    return tile_slots * weight_slots


def divide_by_four(outputs):
    limit = 1 << (INVERSE_BITS - 1)
    check_range("inverse transform outputs", outputs, -limit, limit - 1)

    # The engine shifts right by two. The transform scaling makes every output
    # a multiple of four, and a remainder here means a wrong transform.
    if np.any(outputs & 3):
        raise AssertionError("inverse transform output is not a multiple of 4")
    return outputs >> 2


def tile_windows(channel, stride):
    if stride == 1:
        return sliding_window_view(channel, (4, 4))[::2, ::2]
    return sliding_window_view(channel, (5, 5))[::4, ::4]


def weight_slots(g, stride):
    check_stride(stride)
    if stride == 1:
        return (pack_s1(kernel_transform_s1(g)),)
    return pack_s2(kernel_transform_s2(g))


def input_slots(d, stride):
    check_stride(stride)
    if stride == 1:
        return (pack_s1(input_transform_s1(d)),)
    return pack_s2(input_transform_s2(d))


def tile_slots(x, stride, channel, band, tile):
    x = int8_array(x, "x", ndim=3)
    height, width = layer_geometry(stride, tile + 1, band + 1)
    if x.shape[1] < height or x.shape[2] < width:
        raise ValueError("x is too small for this tile")
    size = 4 if stride == 1 else 5
    row = 2 * stride * band
    col = 2 * stride * tile
    return input_slots(x[channel, row:row + size, col:col + size], stride)


def winograd_conv(x, w, bias, stride, shift, relu, out_height=None, out_width=None,
                  clamp=False, clamp_max=127):
    x, w, bias = layer_operands(x, w, bias)
    out_height, out_width = output_size(x.shape, stride, out_height, out_width)
    channels = x.shape[0]
    out_channels = w.shape[0]

    # tile grid, zero filled where an odd output size leaves half a tile
    bands = (out_height + 1) // 2
    tiles = (out_width + 1) // 2
    height, width = layer_geometry(stride, tiles, bands)
    padded = np.zeros((channels, height, width), dtype=np.int64)
    rows = min(height, x.shape[1])
    cols = min(width, x.shape[2])
    padded[:, :rows, :cols] = x[:, :rows, :cols]

    # kernels in slot order, one tuple entry per pass
    kernels = weight_slots(w, stride)

    # accumulate channel by channel
    total = np.empty((out_channels, bands, tiles, 2, 2), dtype=np.int64)
    total[...] = bias[:, None, None, None, None]
    for channel in range(channels):
        windows = tile_windows(padded[channel], stride)
        slots = input_slots(windows, stride)
        products = [multiply_slots(slot[None], kernel[:, channel, None, None, :])
                    for slot, kernel in zip(slots, kernels)]
        if stride == 1:
            outputs = inverse_transform_s1(unpack_s1(products[0]))
        else:
            outputs = inverse_transform_s2(merge_s2(products[0], products[1]))
        total = wrap32(total + outputs)

    # requantize, and clamp where the sum reaches the layer's threshold
    result = requantize(total, shift, relu)
    threshold = clamp_threshold(clamp, relu, shift, clamp_max)
    result = np.where(wrap32(total) >= threshold, clamp_max, result)

    # lay tiles out as rows and columns
    result = result.transpose(0, 1, 3, 2, 4).reshape(out_channels, 2 * bands, 2 * tiles)
    return result[:, :out_height, :out_width]

# =============================================================================
# Activation stream
# =============================================================================

def act_stream(x, stride, tiles, beats, bands):
    x = int8_array(x, "x", ndim=3)
    height, width = layer_geometry(stride, tiles, bands)
    row_bytes = 16 * beats
    if row_bytes < width:
        raise ValueError(f"{beats} beats cannot hold an input row of {width} pixels")
    if x.shape[1] < height or x.shape[2] < width:
        raise ValueError(f"layer needs an input of at least {height}x{width}")

    # surplus bytes come from x where it is wide enough, else zero
    taken = min(x.shape[2], row_bytes)
    image = np.zeros((x.shape[0], height, row_bytes), dtype=np.uint8)
    image[:, :, :taken] = x[:, :height, :taken] & 0xFF

    words = []
    for band in range(bands):
        for channel in range(x.shape[0]):
            for row in band_rows(stride, band):
                data = image[channel, row].tobytes()
                for beat in range(beats):
                    words.append(int.from_bytes(data[16 * beat:16 * beat + 16], "little"))
    return words


def parse_act_stream(words, stride, channels, tiles, beats, bands):
    height, _ = layer_geometry(stride, tiles, bands)
    rows_per_band = len(band_rows(stride, 0))
    expected = bands * channels * rows_per_band * beats
    if len(words) != expected:
        raise ValueError(f"expected {expected} activation beats, got {len(words)}")

    # Band rows overlap, so every repeated input row must match its first copy.
    x = np.zeros((channels, height, 16 * beats), dtype=np.int64)
    seen = np.zeros((channels, height), dtype=bool)
    position = 0
    for band in range(bands):
        for channel in range(channels):
            for row in band_rows(stride, band):
                data = b"".join(int(word).to_bytes(16, "little")
                                for word in words[position:position + beats])
                position += beats
                pixels = np.frombuffer(data, dtype=np.int8).astype(np.int64)
                if seen[channel, row] and not np.array_equal(x[channel, row], pixels):
                    raise AssertionError(f"row {row} of channel {channel} differs between bands")
                x[channel, row] = pixels
                seen[channel, row] = True
    return x

# =============================================================================
# Weight stream
# =============================================================================

def wgt_stream(w):
    w = int8_array(w, "w", ndim=4, shape=(3, 3))
    taps = (w.reshape(w.shape[0], w.shape[1], 9) & 0xFF).astype(np.uint8)

    words = []
    for channel in range(w.shape[1]):
        for out_channel in range(w.shape[0]):
            data = taps[out_channel, channel].tobytes()
            words.append(int.from_bytes(data[:8], "little"))
            words.append(data[8])
    return words


def parse_wgt_stream(words, channels, out_channels=None):
    out_channels = OUT_CHANNELS if out_channels is None else out_channels
    if len(words) != 2 * channels * out_channels:
        raise ValueError(f"expected {2 * channels * out_channels} weight beats")

    # bits 63:8 of the second beat are stored but never read
    w = np.zeros((out_channels, channels, 9), dtype=np.int64)
    position = 0
    for channel in range(channels):
        for out_channel in range(out_channels):
            data = int(words[position]).to_bytes(8, "little")
            data += bytes([int(words[position + 1]) & 0xFF])
            position += 2
            w[out_channel, channel] = np.frombuffer(data, dtype=np.int8)
    return w.reshape(out_channels, channels, 3, 3)

# =============================================================================
# Result stream
# =============================================================================

def result_beats(y):
    y = int8_array(y, "y", ndim=3)
    out_channels, out_height, out_width = y.shape
    if out_channels > OUT_CHANNELS:
        raise ValueError(f"a result beat holds at most {OUT_CHANNELS} output channels")
    if out_height % 2 or out_width % 2:
        raise ValueError("output height and width must be even")

    # byte 4*o + 2*i + j of beat (band, tile)
    tiles = y.reshape(out_channels, out_height // 2, 2, out_width // 2, 2)
    tiles = tiles.transpose(1, 3, 0, 2, 4).reshape(out_height // 2, out_width // 2, -1)
    data = np.zeros(tiles.shape[:2] + (8,), dtype=np.uint8)
    data[..., :tiles.shape[2]] = tiles & 0xFF
    return [int.from_bytes(data[band, tile].tobytes(), "little")
            for band in range(data.shape[0])
            for tile in range(data.shape[1])]


def parse_result_beats(words, tiles, bands, out_channels=None):
    out_channels = OUT_CHANNELS if out_channels is None else out_channels
    if len(words) != tiles * bands:
        raise ValueError(f"expected {tiles * bands} result beats, got {len(words)}")
    data = b"".join(int(word).to_bytes(8, "little") for word in words)
    beats = np.frombuffer(data, dtype=np.int8).astype(np.int64).reshape(bands, tiles, 2, 2, 2)
    y = beats[:, :, :out_channels].transpose(2, 0, 3, 1, 4)
    return y.reshape(out_channels, 2 * bands, 2 * tiles)
