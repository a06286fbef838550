"""Reference model of the 2x transposed-convolution engine."""

from dataclasses import dataclass

import numpy as np

STRIPE_WIDTH = 128
OUTPUT_BEATS_PER_ROW = STRIPE_WIDTH
LANES = 4
PHASES = 4

B_T = np.array([[1, 0, -1, 0],
                [0, 1, 1, 0],
                [0, -1, 1, 0],
                [0, 1, 0, -1]], dtype=np.int64)

G_2 = np.array([[2, 0, 0],
                [1, 1, 1],
                [1, -1, 1],
                [0, 0, 2]], dtype=np.int64)

A_T = np.array([[1, 1, 1, 0],
                [0, 1, -1, -1]], dtype=np.int64)

WIDTH_V = 10
WIDTH_U = 12
WIDTH_PRODUCT = 22
WIDTH_ACCUMULATOR = 28
WIDTH_TRANSFORMED_SUM = 32
WIDTH_BIASED_SUM = 35
WIDTH_SCALED_SUM = 51


@dataclass
class Layer:
    weights: np.ndarray
    bias: np.ndarray
    scale: np.ndarray
    shift: np.ndarray
    relu: bool

    @property
    def out_channels(self):
        return self.weights.shape[0]

    @property
    def in_channels(self):
        return self.weights.shape[1]

    @property
    def groups(self):
        return (self.out_channels + LANES - 1) // LANES

    def check(self):
        k, c, u, v = self.weights.shape
        assert 1 <= c <= 32 and 1 <= k <= 16 and u == 6 and v == 6
        assert self.weights.min() >= -128 and self.weights.max() <= 127
        assert self.bias.shape == (k,) and self.scale.shape == (k,) and self.shift.shape == (k,)
        assert all(-2**31 <= int(b) < 2**31 for b in self.bias)
        assert all(0 <= int(s) < 2**16 for s in self.scale)
        assert all(0 <= int(n) <= 63 for n in self.shift)


def fits(values, bits):
    values = np.asarray(values)
    if values.size == 0:
        return True
    return int(values.min()) >= -2**(bits - 1) and int(values.max()) < 2**(bits - 1)


def saturate(values):
    return np.clip(values, -128, 127)


# direct path

def accumulate_direct(layer, pixels):
    """S[Y][X][k] of a stripe of shape (H, width, C), as the sum over u, v and c."""
    height, width, channels = pixels.shape
    assert channels == layer.in_channels
    data = pixels.astype(np.int64)
    weights = layer.weights.astype(np.int64)
    total = np.zeros((2 * height, 2 * width, layer.out_channels), dtype=np.int64)
    out_rows = np.arange(2 * height)
    out_cols = np.arange(2 * width)

    for u in range(6):
        rows = out_rows[(out_rows + 2 - u) % 2 == 0]
        in_rows = (rows + 2 - u) // 2
        row_inside = (in_rows >= 0) & (in_rows < height)
        rows = rows[row_inside]
        in_rows = in_rows[row_inside]

        for v in range(6):
            cols = out_cols[(out_cols + 2 - v) % 2 == 0]
            in_cols = (cols + 2 - v) // 2
            col_inside = (in_cols >= 0) & (in_cols < width)
            cols = cols[col_inside]
            in_cols = in_cols[col_inside]

            taps = data[np.ix_(in_rows, in_cols)]
            total[np.ix_(rows, cols)] += np.einsum("yxc,kc->yxk", taps, weights[:, :, u, v])

    return total


def rescale(total, bias, scale, shift):
    """floor(((S + b) s + 2^(n-1)) / 2^n) before saturation; the rounding term is 0 at n = 0."""
    rounding = 1 << (shift - 1) if shift > 0 else 0
    return ((total + bias) * scale + rounding) >> shift


def requantize_direct(total, layer):
    result = np.empty(total.shape, dtype=np.int64)
    for k in range(layer.out_channels):
        values = rescale(total[..., k].astype(object), int(layer.bias[k]), int(layer.scale[k]), int(layer.shift[k]))
        result[..., k] = values.astype(np.int64)
    result = saturate(result)
    if layer.relu:
        result = np.maximum(result, 0)
    return result


def deconv_direct(layer, pixels):
    return requantize_direct(accumulate_direct(layer, pixels), layer)


# winograd path

def phase_kernels(layer):
    """w_pq[a][b] = W[4-2a+p][4-2b+q], shape (4 phases, K, C, 3, 3)."""
    kernels = np.zeros((PHASES, layer.out_channels, layer.in_channels, 3, 3), dtype=np.int64)
    for p in range(2):
        for q in range(2):
            for a in range(3):
                for b in range(3):
                    kernels[2 * p + q, :, :, a, b] = layer.weights[:, :, 4 - 2 * a + p, 4 - 2 * b + q]
    return kernels


def transformed_weights(layer):
    """U = (2G) w (2G)^T for every phase, output and input channel, shape (4, K, C, 4, 4)."""
    kernels = phase_kernels(layer)
    transformed = np.einsum("ra,pkcab,sb->pkcrs", G_2, kernels, G_2)
    assert fits(transformed, WIDTH_U)
    return transformed


def input_tiles(pixels):
    """d of every tile (b, t) and channel, shape (bands, 64, C, 4, 4)."""
    height, width, channels = pixels.shape
    assert width == STRIPE_WIDTH
    bands = (height + 1) // 2
    padded = np.zeros((2 * bands + 2, width + 2, channels), dtype=np.int64)
    padded[1:height + 1, 1:width + 1] = pixels
    tiles = np.zeros((bands, width // 2, channels, 4, 4), dtype=np.int64)
    for band in range(bands):
        for column in range(width // 2):
            window = padded[2 * band:2 * band + 4, 2 * column:2 * column + 4]
            tiles[band, column] = window.transpose(2, 0, 1)
    return tiles


def winograd_outputs(layer, pixels, transformed=None):
    """Output stripe through the phase split and F(2x2, 3x3), bit-exact to the hardware.

    transformed holds U for the lanes as loaded, shape (4, 4 * groups, C, 4, 4);
    lanes at and above K may carry any value, since they are masked.
    """
    height = pixels.shape[0]
    channels = layer.in_channels
    groups = layer.groups
    if transformed is None:
        transformed = transformed_weights(layer)
    lane_count = groups * LANES
    if transformed.shape[1] < lane_count:
        padding = np.zeros((PHASES, lane_count - transformed.shape[1], channels, 4, 4), dtype=np.int64)
        transformed = np.concatenate([transformed, padding], axis=1)

    tiles = input_tiles(pixels)
    values = np.einsum("rx,btcxy,sy->btcrs", B_T, tiles, B_T)
    assert fits(values, WIDTH_V)
    bands, columns = values.shape[:2]

    result = np.zeros((2 * bands * 2, 2 * STRIPE_WIDTH, LANES * groups), dtype=np.int64)
    for phase in range(PHASES):
        p, q = divmod(phase, 2)
        weights = transformed[phase, :lane_count]

        products = np.einsum("kcrs,btcrs->btckrs", weights, values)
        assert fits(products, WIDTH_PRODUCT)
        partial = np.cumsum(products, axis=2)
        assert fits(partial, WIDTH_ACCUMULATOR)
        sums = partial[:, :, -1]

        outputs = np.einsum("ir,btkrs,js->btkij", A_T, sums, A_T)
        assert fits(outputs, WIDTH_TRANSFORMED_SUM)
        quantized = requantize_winograd(outputs, layer, lane_count)

        for i in range(2):
            for j in range(2):
                rows = 4 * np.arange(bands) + 2 * i + p
                cols = 4 * np.arange(columns) + 2 * j + q
                result[np.ix_(rows, cols)] = quantized[:, :, :, i, j]

    return result[:2 * height, :, :layer.out_channels]


def rescale_winograd(transformed_sum, bias, scale, shift):
    """(v s + 2^(n+1)) >> (n+2) with v = A^T M A + 4b, before saturation."""
    biased = transformed_sum + 4 * bias
    assert fits(biased, WIDTH_BIASED_SUM)
    scaled = biased * scale
    assert fits(scaled, WIDTH_SCALED_SUM)
    return (np.asarray(scaled).astype(object) + (1 << (shift + 1))) >> (shift + 2)


def requantize_winograd(outputs, layer, lane_count):
    """Masked lanes, those at and above K, give 0."""
    result = np.zeros(outputs.shape, dtype=np.int64)
    for lane in range(min(lane_count, layer.out_channels)):
        values = rescale_winograd(outputs[:, :, lane], int(layer.bias[lane]), int(layer.scale[lane]), int(layer.shift[lane]))
        result[:, :, lane] = values.astype(np.int64)
    result = saturate(result)
    if layer.relu:
        result = np.maximum(result, 0)
    return result


# port formats

def pack_bytes(values, offset=0):
    word = 0
    for index, value in enumerate(values):
        word |= (int(value) & 0xFF) << (offset + 8 * index)
    return word


def weight_lane_words(layer, transformed, junk=None):
    """The 192-bit lane word of phase P, group g, lane l and input channel c.

    Lanes at and above K take their word from junk(phase, group, lane, channel),
    else zero.
    """
    words = {}
    for phase in range(PHASES):
        for group in range(layer.groups):
            for lane in range(LANES):
                k = LANES * group + lane
                for c in range(layer.in_channels):
                    if k < layer.out_channels:
                        elements = transformed[phase, k, c].reshape(16)
                        word = 0
                        for e, element in enumerate(elements):
                            word |= (int(element) & 0xFFF) << (12 * e)
                    else:
                        word = junk(phase, group, lane, c) if junk else 0
                    words[phase, group, lane, c] = word
    return words


def weight_beats(layer, transformed=None, junk=None):
    """The N_w = G * C * 12 weight beats in load order."""
    if transformed is None:
        transformed = transformed_weights(layer)
    lane_words = weight_lane_words(layer, transformed, junk)
    beats = []
    for group in range(layer.groups):
        for c in range(layer.in_channels):
            for lane in range(LANES):
                for m in range(3):
                    beat = 0
                    for phase in range(PHASES):
                        word = (lane_words[phase, group, lane, c] >> (64 * m)) & (2**64 - 1)
                        beat |= word << (64 * phase)
                    beats.append(beat)
    assert len(beats) == layer.groups * layer.in_channels * 12
    return beats


def decode_weight_beats(beats, in_channels, groups):
    """U of every phase, lane and input channel from the weight beats, shape (4, 4G, C, 4, 4)."""
    transformed = np.zeros((PHASES, LANES * groups, in_channels, 4, 4), dtype=np.int64)
    for n, beat in enumerate(beats):
        m = n % 3
        lane = (n // 3) % 4
        c = (n // 12) % in_channels
        group = n // (12 * in_channels)
        for phase in range(PHASES):
            word = (beat >> (64 * phase)) & (2**64 - 1)
            for bit in range(64):
                position = 64 * m + bit
                if (word >> bit) & 1:
                    element, offset = divmod(position, 12)
                    transformed[phase, LANES * group + lane, c, element // 4, element % 4] |= 1 << offset
    transformed = np.where(transformed >= 2048, transformed - 4096, transformed)
    return transformed


def pixel_beats(pixels, junk=None):
    """Beat 128 y + x is pixel x of row y; channels at and above C come from junk(y, x)."""
    height, width, channels = pixels.shape
    assert width == STRIPE_WIDTH
    beats = []
    for y in range(height):
        for x in range(width):
            beat = pack_bytes(pixels[y, x])
            if junk and channels < 32:
                beat |= junk(y, x) & ~(2**(8 * channels) - 1) & (2**256 - 1)
            beats.append(beat)
    return beats


def output_beats(outputs, height):
    """Expected (data, last) beats of a stripe in band order."""
    rows, width, channels = outputs.shape
    assert rows == 2 * height and width == 2 * STRIPE_WIDTH and channels <= 16
    beats = []
    bands = (height + 1) // 2
    for band in range(bands):
        band_rows = range(4 * band, min(4 * band + 4, rows))
        for row in band_rows:
            for pair in range(OUTPUT_BEATS_PER_ROW):
                data = pack_bytes(outputs[row, 2 * pair]) | pack_bytes(outputs[row, 2 * pair + 1], 128)
                last = row == band_rows[-1] and pair == OUTPUT_BEATS_PER_ROW - 1
                beats.append((data, last))
    return beats


def row_beats(outputs):
    """Beats of every output row of a frame of any width, shape (rows, width / 2)."""
    rows, width, _ = outputs.shape
    return [[pack_bytes(outputs[row, 2 * pair]) | pack_bytes(outputs[row, 2 * pair + 1], 128)
             for pair in range(width // 2)] for row in range(rows)]


# stripes of a wider frame

def stripe_starts(width):
    """First input pixel of every stripe; neighbouring stripes overlap by two pixels."""
    starts = [0]
    while starts[-1] + STRIPE_WIDTH < width:
        starts.append(starts[-1] + STRIPE_WIDTH - 2)
    return starts


def split_stripes(frame):
    """Stripes of 128 pixels, the last one padded with zero pixels beyond the frame."""
    height, width, channels = frame.shape
    stripes = []
    for start in stripe_starts(width):
        stripe = np.zeros((height, STRIPE_WIDTH, channels), dtype=frame.dtype)
        end = min(start + STRIPE_WIDTH, width)
        stripe[:, :end - start] = frame[:, start:end]
        stripes.append(stripe)
    return stripes


def kept_beats(stripe_index, stripe_count):
    """Range of the beats of every output row that a stripe keeps at its seams."""
    first = 1 if stripe_index > 0 else 0
    end = OUTPUT_BEATS_PER_ROW - 1 if stripe_index < stripe_count - 1 else OUTPUT_BEATS_PER_ROW
    return range(first, end)


def stitch_stripes(stripe_outputs, width):
    """The output frame from the outputs of its stripes, shape (2H, 2 width, K)."""
    count = len(stripe_outputs)
    pieces = []
    for index, outputs in enumerate(stripe_outputs):
        kept = kept_beats(index, count)
        pieces.append(outputs[:, 2 * kept.start:2 * kept.stop])
    frame = np.concatenate(pieces, axis=1)
    return frame[:, :2 * width]
