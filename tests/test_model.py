import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import deconv_model as model  # noqa: E402
import make_cases  # noqa: E402


def both_paths_agree(layer, pixels):
    direct = model.deconv_direct(layer, pixels)
    winograd = model.winograd_outputs(layer, pixels)
    assert direct.shape == (2 * pixels.shape[0], 256, layer.out_channels)
    np.testing.assert_array_equal(direct, winograd)
    return direct


@pytest.mark.parametrize("seed", range(12))
def test_random_layers(seed):
    rng = np.random.default_rng(100 + seed)
    in_channels = int(rng.integers(1, 33))
    out_channels = int(rng.integers(1, 17))
    height = int(rng.choice([1, 2, 3, 4, 5, 7]))
    relu = bool(rng.integers(2))
    layer = make_cases.random_layer(rng, in_channels, out_channels, relu)
    pixels = make_cases.random_pixels(rng, height, 128, in_channels)
    outputs = both_paths_agree(layer, pixels)
    if relu:
        assert outputs.min() >= 0


@pytest.mark.parametrize("in_channels, out_channels, height, relu",
                         [(1, 1, 1, False), (32, 16, 1, True), (32, 16, 2, False), (1, 16, 3, True),
                          (32, 1, 5, False), (4, 4, 1, True), (8, 5, 3, True), (17, 13, 6, False)])
def test_corner_layers(in_channels, out_channels, height, relu):
    rng = np.random.default_rng(in_channels * 100 + out_channels * 10 + height)
    layer = make_cases.random_layer(rng, in_channels, out_channels, relu)
    pixels = make_cases.random_pixels(rng, height, 128, in_channels)
    both_paths_agree(layer, pixels)


@pytest.mark.parametrize("weight, pixel", [(-128, -128), (-128, 127), (127, 127), (127, -128)])
def test_extreme_values(weight, pixel):
    layer = model.Layer(np.full((16, 32, 6, 6), weight), np.zeros(16, dtype=np.int64),
                        np.ones(16, dtype=np.int64), np.full(16, 30), False)
    pixels = np.full((3, 128, 32), pixel)
    both_paths_agree(layer, pixels)


def test_extreme_transformed_inputs():
    # alternating signs reach the corners of the ranges of V and U
    rng = np.random.default_rng(7)
    signs = np.array([[1, -1], [-1, 1]])
    pixels = np.where(np.tile(signs, (2, 64))[:, :, None] > 0, 127, -128) * np.ones((4, 128, 32), dtype=np.int64)
    weights = np.where(rng.integers(2, size=(16, 32, 6, 6)) > 0, 127, -128)
    layer = model.Layer(weights, rng.integers(-2**31, 2**31, 16), np.full(16, 2**16 - 1), rng.integers(0, 64, 16), True)
    both_paths_agree(layer, pixels)


def test_requantization_settings():
    rng = np.random.default_rng(8)
    layer = make_cases.random_layer(rng, 9, 16, False, extremes=False)
    layer.shift[:] = [0, 1, 2, 63, 62, 50, 49, 0, 20, 30, 40, 10, 5, 0, 63, 33]
    layer.scale[:] = [1, 2**16 - 1, 0, 2**16 - 1, 1, 2**16 - 1, 3, 0, 7, 99, 2**16 - 1, 1, 1, 2**16 - 1, 0, 12345]
    layer.bias[:] = [0, -2**31, 2**31 - 1, -2**31, 2**31 - 1, 5, -5, 0, 1, -1, -2**31, 100, -100, 2**31 - 1, 7, 0]
    pixels = make_cases.random_pixels(rng, 2, 128, 9)
    both_paths_agree(layer, pixels)


def test_rounding_identity():
    rng = np.random.default_rng(9)
    for _ in range(20000):
        value = int(rng.integers(-2**34, 2**34))
        scale = int(rng.integers(0, 2**16))
        shift = int(rng.integers(0, 64))
        exact = (value * scale + (2**(shift - 1) if shift else 0)) // 2**shift
        assert (4 * value * scale + 2**(shift + 1)) >> (shift + 2) == exact


def test_rounding_ties_go_up():
    assert model.rescale(3, 0, 1, 1) == 2
    assert model.rescale(-3, 0, 1, 1) == -1
    assert model.rescale_winograd(4 * 3, 0, 1, 1) == 2
    assert model.rescale_winograd(4 * -3, 0, 1, 1) == -1


def test_bias_example():
    assert model.rescale(100, 40, 1, 0) == 140
    assert model.rescale_winograd(4 * 100, 40, 1, 0) == 140

    # a true sum of 100 through the whole layer, where sat8 then gives 127
    weights = np.zeros((1, 1, 6, 6), dtype=np.int64)
    weights[0, 0, 2, 2] = 1
    layer = model.Layer(weights, np.array([40]), np.array([1]), np.array([0]), False)
    pixels = np.zeros((1, 128, 1), dtype=np.int64)
    pixels[0, 0, 0] = 100
    assert model.accumulate_direct(layer, pixels)[0, 0, 0] == 100
    outputs = both_paths_agree(layer, pixels)
    assert outputs[0, 0, 0] == 127
    layer.bias[0] = -40
    assert both_paths_agree(layer, pixels)[0, 0, 0] == 60


@pytest.mark.parametrize("width", [254, 300, 380])
def test_stitched_stripes(width):
    rng = np.random.default_rng(width)
    layer = make_cases.random_layer(rng, 6, 5, True)
    frame = make_cases.random_pixels(rng, 3, width, 6)
    stripes = model.split_stripes(frame)
    outputs = [model.winograd_outputs(layer, stripe) for stripe in stripes]
    stitched = model.stitch_stripes(outputs, width)
    np.testing.assert_array_equal(stitched, model.deconv_direct(layer, frame))


def test_unstitched_seam_differs():
    rng = np.random.default_rng(11)
    layer = make_cases.random_layer(rng, 4, 4, False, extremes=False)
    frame = make_cases.random_pixels(rng, 2, 254, 4)
    left = model.winograd_outputs(layer, model.split_stripes(frame)[0])
    wide = model.deconv_direct(layer, frame)
    assert not np.array_equal(left[:, 254:256], wide[:, 254:256])
    np.testing.assert_array_equal(left[:, :254], wide[:, :254])


def test_weight_beat_count():
    rng = np.random.default_rng(12)
    layer = make_cases.random_layer(rng, 32, 16, False)
    assert len(model.weight_beats(layer)) == 1536


def test_weight_beats_round_trip():
    rng = np.random.default_rng(13)
    layer = make_cases.random_layer(rng, 7, 6, False)
    junk = make_cases.junk_source(rng, 192)
    beats = model.weight_beats(layer, junk=junk)
    assert len(beats) == 2 * 7 * 12
    loaded = model.decode_weight_beats(beats, 7, 2)
    np.testing.assert_array_equal(loaded[:, :6], model.transformed_weights(layer))

    # the junk in masked lanes 6 and 7 must not reach the outputs
    pixels = make_cases.random_pixels(rng, 3, 128, 7)
    np.testing.assert_array_equal(model.winograd_outputs(layer, pixels, loaded), model.deconv_direct(layer, pixels))


def test_weight_beat_layout():
    weights = np.zeros((5, 3, 6, 6), dtype=np.int64)
    weights[4, 2, 4, 4] = 1
    layer = model.Layer(weights, np.zeros(5), np.ones(5), np.zeros(5), False)
    beats = model.weight_beats(layer)
    assert len(beats) == 2 * 3 * 12

    # w_00[0][0] = W[4][4] is weight 1 in phase 0, and k = 4 is lane 0 of group 1
    column = [2, 1, 1, 0]
    elements = [column[r] * column[s] for r in range(4) for s in range(4)]
    lane_word = sum((value & 0xFFF) << (12 * e) for e, value in enumerate(elements))
    n = ((1 * 3 + 2) * 4 + 0) * 3
    assert [index for index, beat in enumerate(beats) if beat] == [n, n + 1]
    assert all(beat >> 64 == 0 for beat in beats)
    assert beats[n] | beats[n + 1] << 64 | beats[n + 2] << 128 == lane_word


def test_pixel_and_output_beats():
    pixels = np.zeros((3, 128, 2), dtype=np.int64)
    pixels[1, 5] = [-1, 2]
    beats = model.pixel_beats(pixels, junk=lambda y, x: 2**256 - 1)
    assert len(beats) == 384
    assert beats[128 + 5] & 0xFFFF == 0x02FF
    assert beats[0] >> 16 == 2**240 - 1

    outputs = np.zeros((6, 256, 3), dtype=np.int64)
    outputs[5, 7] = [1, -2, 3]
    expected = model.output_beats(outputs, 3)
    assert len(expected) == 512 + 256
    assert [index for index, (_, last) in enumerate(expected) if last] == [511, 767]
    data, _ = expected[5 * 128 + 3]
    assert data == 0x03FE01 << 128


def test_cut_loads_keep_the_beats_taken():
    rng = np.random.default_rng(14)
    cuts = make_cases.WEIGHT_CUTS
    full, stored, loads = make_cases.cut_loads(rng, 2, 16, cuts)
    beats_full = model.weight_beats(full)
    assert len(stored) == len(beats_full) == 96
    for n, beat in enumerate(stored):
        source = beats_full
        for cut, (_, beats) in zip(cuts, loads):
            if n < cut:
                source = beats
        assert beat == source[n]

    # each cut ends after word 0 or 1 of a lane word, one cut in every lane
    assert all((cut - 1) % 3 in (0, 1) for cut in cuts)
    assert sorted((cut - 1) // 3 % 4 for cut in cuts) == [0, 1, 2, 3]


def test_cut_loads_show_a_word_two_overwritten():
    cuts = make_cases.WEIGHT_CUTS
    _, _, stored, loads, layer, pixels = make_cases.weight_cut_stimulus(make_cases.WEIGHT_CUT_SEED, 2, 16, 2, cuts)
    expected = model.winograd_outputs(layer, pixels, model.decode_weight_beats(stored, 2, 4))

    # word 2 of the cut lane word taking the last word written instead must change the outputs
    for cut, (_, beats) in zip(cuts, loads):
        wrong = list(stored)
        wrong[cut - 1 - (cut - 1) % 3 + 2] = beats[cut - 1]
        outputs = model.winograd_outputs(layer, pixels, model.decode_weight_beats(wrong, 2, 4))
        assert np.count_nonzero(outputs != expected) > 100


def test_drain_cuts_rise_to_a_complete_load():
    cuts = make_cases.DRAIN_CUTS
    assert cuts == sorted(set(cuts))
    assert cuts[0] >= 4 and cuts[-1] == 2 * 12

    # the cuts end on every word of a lane word
    assert sorted({(cut - 1) % 3 for cut in cuts[:-1]}) == [0, 1, 2]


def test_drain_stored_beats():
    cuts = make_cases.DRAIN_CUTS
    _, _, first, second, _, stored = make_cases.drain_stimulus(make_cases.DRAIN_SEED, cuts)
    assert len(first) == len(second) == 24
    for cut, beats in zip(cuts, stored):
        assert beats == second[:cut] + first[cut:]
    assert stored[-1] == second


def test_drain_shows_every_lost_word():
    cuts = make_cases.DRAIN_CUTS
    _, layer, first, second, pixels, stored = make_cases.drain_stimulus(make_cases.DRAIN_SEED, cuts)

    def outputs(beats):
        return model.winograd_outputs(layer, pixels, model.decode_weight_beats(beats, 2, 1))

    def lose(beats, n, phase, previous):
        mask = (2**64 - 1) << (64 * phase)
        wrong = list(beats)
        wrong[n] = (wrong[n] & ~mask) | (previous[n] & mask)
        return wrong

    # a phase word of kernel B that is not stored leaves kernel A's word, and one of A left
    # out of a load of A over B leaves B's
    for cut, beats in zip(cuts, stored):
        expected = outputs(beats)
        for n in range(cut):
            for phase in range(model.PHASES):
                assert np.count_nonzero(outputs(lose(beats, n, phase, first)) != expected) > 20
    expected = outputs(first)
    for n in range(len(first)):
        for phase in range(model.PHASES):
            assert np.count_nonzero(outputs(lose(first, n, phase, second)) != expected) > 20
