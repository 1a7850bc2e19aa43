# ============================================================================
# model_test.py
# Hand-worked checks of the reference model
# ============================================================================

import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import hrre_model as hm  # noqa: E402

UNIT = [32, 128, 192, 128, 32]


# ============================================================================
# Stream helpers
# ============================================================================

def header(target, count):
    return (1, 1, 0xC000 | (target << 8) | count, 0, 0)


def data(payload):
    return (1, 1, 0x8000 | (payload & 0x3FFF), 0, 0)


def packet(target, items):
    return [header(target, len(items))] + [data(value) for value in items]


def coefficients(taps_i, taps_q=(0,) * hm.TAPS):
    items = []
    for value_i, value_q in zip(taps_i, taps_q):
        items += [value_i, value_q]
    return items


def tile(pixels, start=True):
    words = []
    lines, width = pixels.shape
    for line in range(lines):
        for column in range(width):
            sot = start and line == 0 and column == 0
            eol = column == width - 1
            words.append((1, 1, int(pixels[line, column]), int(sot), int(eol)))
    return words


def unit_config(weight=2048, group=0):
    return (packet(hm.TARGET_ROW, coefficients(UNIT))
            + packet(hm.TARGET_COL, coefficients(UNIT))
            + packet(hm.TARGET_WEIGHT, [weight if g == group else 0 for g in range(6)])
            + packet(hm.TARGET_ASSIGN, [group] + [7] * 11))


def reset(cycles=4):
    return [(0, 0, 0, 0, 0)] * cycles


def idle(cycles):
    return [(1, 0, 0, 0, 0)] * cycles


def beats(stimulus):
    return [(cycle, out) for cycle, out in enumerate(hm.run(stimulus)) if out.valid]


# ============================================================================
# Arithmetic
# ============================================================================

@pytest.mark.parametrize("value, shift, expected", [
    (8, 4, 1), (7, 4, 0), (24, 4, 2), (-8, 4, 0), (-9, 4, -1), (-24, 4, -1),
    (64, 7, 1), (-64, 7, 0), (-65, 7, -1), (2, 2, 1), (-2, 2, 0), (5, 0, 5),
])
def test_round_half_up(value, shift, expected):
    assert hm.round_shift(value, shift) == expected


def test_saturation_limits():
    assert hm.stage(8191 * 16, 4, 14, True) == 8191
    assert hm.stage(8191 * 16 + 8, 4, 14, True) == 8191
    assert hm.stage(-8192 * 16 - 100, 4, 14, True) == -8192
    assert hm.stage(-8192 * 16 - 8, 4, 14, True) == -8192
    assert hm.stage(1 << 40, 10, 24, False) == (1 << 24) - 1
    assert hm.stage(-5, 2, 16, False) == 0
    assert hm.stage(200000, 0, 18, True) == 131071
    assert hm.stage(-200000, 0, 18, True) == -131072


def test_unit_gain_stages():
    config = hm.Config()
    config.row[0, 0::2] = UNIT
    config.column[0, 0::2] = UNIT
    config.weight[0] = 2048
    config.assign[0] = 0
    kernel = config.kernel()

    row_i, row_q = hm.row_pass(kernel, np.full(hm.TAPS, 255))
    assert row_i[0] == 8160 and row_q[0] == 0

    rows = np.zeros((hm.TERMS, hm.TAPS), dtype=np.int64)
    rows[0] = 8160
    col_i, col_q = hm.column_pass(kernel, rows, np.zeros_like(rows))
    assert col_i[0] == 32640 and col_q[0] == 0

    assert hm.reduction(kernel, col_i, col_q) == 65025
    assert np.all(hm.render_tile(config, np.full((6, 128), 255)) == 65025)


def test_complex_product_signs():
    config = hm.Config()
    config.row[0, 4] = 256
    config.row[0, 5] = 128
    config.column[0, 5] = 256
    kernel = config.kernel()
    row_i, row_q = hm.row_pass(kernel, [0, 0, 100, 0, 0])
    assert (row_i[0], row_q[0]) == (1600, 800)

    rows_i = np.zeros((hm.TERMS, hm.TAPS), dtype=np.int64)
    rows_q = np.zeros_like(rows_i)
    rows_i[0, 2], rows_q[0, 2] = 1600, 800
    col_i, col_q = hm.column_pass(kernel, rows_i, rows_q)
    assert (col_i[0], col_q[0]) == (-1600, 3200)


def test_tap_order():
    config = hm.Config()
    config.row[0, 0] = 16
    config.column[0, 8] = 128
    pixels = np.arange(5 * 128).reshape(5, 128) % 251
    kernel = config.kernel()
    windows = np.stack([pixels[:, t:t + hm.OUT_SIZE] for t in range(hm.TAPS)], axis=-1)
    row_i, _ = hm.row_pass(kernel, windows)
    assert row_i[0, 4, 0] == pixels[4, 0]
    config.assign[0] = 0
    config.weight[0] = 4095
    assert hm.render_tile(config, pixels).shape == (1, hm.OUT_SIZE)


def test_empty_and_disabled_groups():
    config = hm.Config()
    config.row[:, 4] = 512
    config.column[:, 4] = 512
    config.weight[:] = 1024
    config.assign[:] = [6, 7] * 6
    assert np.all(hm.render_tile(config, np.full((5, 128), 255)) == 0)
    config.assign[3] = 5
    assert np.all(hm.render_tile(config, np.full((5, 128), 255)) == 32513)


# ============================================================================
# Framing and packets
# ============================================================================

def test_unit_gain_stream_and_latency():
    stimulus = reset() + unit_config() + tile(np.full((6, 128), 255)) + idle(30)
    out = beats(stimulus)
    assert len(out) == 2 * hm.OUT_SIZE
    first_pixel = 4 + len(unit_config())
    cycle, first = out[0]
    assert first.sot and not first.eol and first.data == 65025
    assert first.source == first_pixel + 4 * 128 + 4
    assert all(cycle - o.source == hm.LATENCY for cycle, o in out)
    assert [o.eol for _, o in out].count(True) == 2
    assert out[hm.OUT_SIZE - 1][1].eol


def test_pixels_outside_tile_and_tile_end():
    pixels = np.full((128, 128), 255)
    stray = [(1, 1, 255, 0, 1)] * 700
    stimulus = reset() + unit_config() + stray + tile(pixels) + stray + idle(30)
    out = beats(stimulus)
    assert len(out) == hm.OUT_SIZE ** 2
    assert out[0][1].sot and out[-1][1].eol
    assert out[-1][1].source == len(stimulus) - 30 - 700 - 1


def test_early_sot_and_eol_ignored():
    first = tile(np.full((5, 128), 255))[:4 * 128 + 10]
    first = [(r, v, d, s, 1) for r, v, d, s, e in first]
    second = tile(np.full((5, 128), 255))
    second = [(r, v, d, s, 0) for r, v, d, s, e in second]
    out = beats(reset() + unit_config() + first + second + idle(30))
    assert len(out) == 6 + hm.OUT_SIZE
    assert [o.tile for _, o in out] == [0] * 6 + [1] * hm.OUT_SIZE
    assert out[6][1].sot and out[-1][1].eol


def test_config_word_flags_ignored():
    flagged = [(1, 1, 0x8000 | 5, 1, 1), (1, 1, 0xC000 | (0x33 << 8) | 1, 1, 0)]
    out = beats(reset() + unit_config() + flagged + tile(np.full((5, 128), 255)) + idle(30))
    assert len(out) == hm.OUT_SIZE and out[0][1].data == 65025


def test_word_before_sot_applies_and_after_waits():
    pixels = tile(np.full((5, 128), 255))
    weight = [header(hm.TARGET_WEIGHT, 1)]
    stimulus = (reset() + unit_config()
                + pixels[:1] + weight + [data(1024)] + pixels[1:]
                + pixels[:1] + weight + pixels[1:200] + [data(512)] + pixels[200:]
                + weight + [data(4095)] + pixels
                + idle(30))
    values = [o.data for _, o in beats(stimulus)]
    assert values == [65025] * 124 + [32513] * 124 + [65535] * 124


def test_sot_closes_packet():
    pixels = tile(np.full((5, 128), 255))
    config = (packet(hm.TARGET_ROW + 1, coefficients(UNIT))
              + packet(hm.TARGET_COL + 1, coefficients(UNIT))
              + packet(hm.TARGET_WEIGHT, [0, 1024])
              + packet(hm.TARGET_ASSIGN, [0, 1]))
    cut = [header(hm.TARGET_WEIGHT, 3), data(1024)]
    stimulus = (reset() + unit_config() + config + pixels
                + cut + pixels[:1] + [data(0), data(0)] + pixels[1:]
                + pixels + idle(30))
    values = [o.data for _, o in beats(stimulus)]
    assert values == [32513] * 124 + [65025] * 248


def test_packet_edge_cases():
    pixels = tile(np.full((5, 128), 255))
    words = (packet(hm.TARGET_WEIGHT, [1024] + [0] * 30)
             + [data(0)]
             + [header(hm.TARGET_ASSIGN, 0), data(7)]
             + [header(hm.TARGET_ASSIGN, 5), data(0), header(0x30, 4), data(0), data(0)]
             + packet(0x0C, [0] * 10)
             + packet(0x22, [0] * 6)
             + packet(0x31, [0] * 10))
    config = hm.Renderer()
    for word in reset(1) + unit_config() + words:
        if word[0]:
            config.beat(word[2], word[3], word[4])
    assert list(config.shadow.weight) == [1024, 0, 0, 0, 0, 0]
    assert config.shadow.assign[0] == 0
    assert list(config.shadow.column[0, 0::2]) == UNIT
    values = [o.data for _, o in beats(reset() + unit_config() + words + pixels + idle(30))]
    assert values == [32513] * hm.OUT_SIZE


def test_ignored_payload_bits():
    renderer = hm.Renderer()
    renderer.beat(0xC000 | (0x20 << 8) | 0xE1)
    renderer.beat(0x8000 | 0x3FFF)
    renderer.beat(0xC000 | (0x21 << 8) | 1)
    renderer.beat(0x8000 | 0x3FFA)
    renderer.beat(0xC000 | (0x05 << 8) | 1)
    renderer.beat(0x8000 | 0x3E00)
    assert renderer.shadow.weight[0] == 4095
    assert renderer.shadow.assign[0] == 2
    assert renderer.shadow.row[5, 0] == -512


# ============================================================================
# Reset
# ============================================================================

def reset_case(gap):
    """Unit tile, then a reset whose first cycle is gap cycles after pixel (4, 4)."""
    pixels = tile(np.full((5, 128), 255))
    lead = reset() + unit_config()
    completing = len(lead) + 4 * 128 + 4
    stimulus = lead + pixels[:4 * 128 + 5] + idle(gap - 1) + reset() + idle(40)
    return completing, hm.run(stimulus)


def test_reset_window_edge():
    completing, outputs = reset_case(22)
    assert outputs[completing + 23].valid and outputs[completing + 23].data == 65025
    completing, outputs = reset_case(21)
    assert not any(o.valid for o in outputs[completing:])


def test_reset_drops_configuration():
    pixels = tile(np.full((5, 128), 255))
    stimulus = reset() + unit_config() + idle(30) + reset() + pixels + idle(30)
    out = beats(stimulus)
    assert len(out) == hm.OUT_SIZE and all(o.data == 0 for _, o in out)


def test_first_cycle_after_reset_accepted():
    pixels = tile(np.full((5, 128), 255))
    stimulus = reset() + unit_config() + reset() + unit_config() + pixels + idle(30)
    assert [o.data for _, o in beats(stimulus)] == [65025] * hm.OUT_SIZE


def test_outputs_undefined_before_first_reset():
    outputs = hm.run(idle(3) + reset() + idle(5))
    assert [o.defined for o in outputs] == [False] * 5 + [True] * 7


# ============================================================================
# Beat model against whole-tile arithmetic
# ============================================================================

def test_beat_model_matches_tile_arithmetic():
    rng = np.random.default_rng(7)
    config = hm.Config()
    config.row[:] = rng.integers(-200, 200, config.row.shape)
    config.column[:] = rng.integers(-200, 200, config.column.shape)
    config.weight[:] = rng.integers(0, 4096, 6)
    config.assign[:] = rng.integers(0, 8, 12)
    pixels = rng.integers(0, 256, (9, 128))

    words = []
    for k in range(hm.TERMS):
        words += packet(hm.TARGET_ROW + k, list(config.row[k]))
        words += packet(hm.TARGET_COL + k, list(config.column[k]))
    words += packet(hm.TARGET_WEIGHT, list(config.weight))
    words += packet(hm.TARGET_ASSIGN, list(config.assign))

    out = beats(reset() + words + tile(pixels) + idle(30))
    expected = hm.render_tile(config, pixels).ravel()
    assert [o.data for _, o in out] == list(expected)
