# ============================================================================
# hrre_model.py
# Cycle-exact reference model of the renderer
# ============================================================================

from collections import deque
from typing import NamedTuple

import numpy as np

# ---------------------------------------------------------------- sizes
TAPS       = 5
HALO       = (TAPS - 1) // 2
TILE_SIZE  = 128
OUT_SIZE   = TILE_SIZE + 1 - TAPS
TERMS      = 12
GROUPS     = 6
COEFS      = 2 * TAPS

# ---------------------------------------------------------------- formats
COEF_W     = 10
ROW_W      = 14
COL_W      = 16
GSUM_W     = 18
MAG_W      = 24
WPROD_W    = 20
WEIGHT_W   = 12
OUT_W      = 16
ASSIGN_W   = 3

# ---------------------------------------------------------------- shifts
ROW_SHIFT   = 4
COL_SHIFT   = 7
MAG_SHIFT   = 10
WPROD_SHIFT = 13
OUT_SHIFT   = 2

# ---------------------------------------------------------------- targets
TARGET_ROW    = 0x00
TARGET_COL    = 0x10
TARGET_WEIGHT = 0x20
TARGET_ASSIGN = 0x21

# ---------------------------------------------------------------- timing
LATENCY       = 23
LATENCY_BOUND = 28
RESET_WINDOW  = 22
RESET_MIN     = 4
ASSIGN_RESET  = 7

STAGES = ("row", "column", "group", "magnitude", "product", "intensity")


# ============================================================================
# Arithmetic
# ============================================================================

class Stats:
    """Counts saturations and exact rounding ties per stage."""

    def __init__(self):
        self.counts = {stage: dict(sat_high=0, sat_low=0, tie_pos=0, tie_neg=0)
                       for stage in STAGES}

    def record(self, stage, value, shift, low, high, result):
        entry = self.counts[stage]
        entry["sat_high"] += int(np.count_nonzero(result > high))
        entry["sat_low"] += int(np.count_nonzero(result < low))
        if shift > 0:
            tie = (value & ((1 << shift) - 1)) == (1 << (shift - 1))
            entry["tie_pos"] += int(np.count_nonzero(tie & (value > 0)))
            entry["tie_neg"] += int(np.count_nonzero(tie & (value < 0)))


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def limits(width, signed):
    if signed:
        return -(1 << (width - 1)), (1 << (width - 1)) - 1
    return 0, (1 << width) - 1


def stage(value, shift, width, signed, name=None, stats=None):
    value = np.asarray(value, dtype=np.int64)
    low, high = limits(width, signed)
    rounded = round_shift(value, shift)
    if stats is not None:
        stats.record(name, value, shift, low, high, rounded)
    return np.minimum(np.maximum(rounded, low), high)


def sign_extend(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


# ============================================================================
# Configuration banks
# ============================================================================

class Config:
    """One copy of every bank, indexed by packet item."""

    def __init__(self):
        self.row = np.zeros((TERMS, COEFS), dtype=np.int64)
        self.column = np.zeros((TERMS, COEFS), dtype=np.int64)
        self.weight = np.zeros(GROUPS, dtype=np.int64)
        self.assign = np.full(TERMS, ASSIGN_RESET, dtype=np.int64)

    def copy(self):
        other = Config()
        other.row = self.row.copy()
        other.column = self.column.copy()
        other.weight = self.weight.copy()
        other.assign = self.assign.copy()
        return other

    def write(self, target, item, payload):
        if TARGET_ROW <= target < TARGET_ROW + TERMS and item < COEFS:
            self.row[target - TARGET_ROW, item] = sign_extend(payload, COEF_W)
        elif TARGET_COL <= target < TARGET_COL + TERMS and item < COEFS:
            self.column[target - TARGET_COL, item] = sign_extend(payload, COEF_W)
        elif target == TARGET_WEIGHT and item < GROUPS:
            self.weight[item] = payload & ((1 << WEIGHT_W) - 1)
        elif target == TARGET_ASSIGN and item < TERMS:
            self.assign[item] = payload & ((1 << ASSIGN_W) - 1)

    def kernel(self):
        return Kernel(self)


class Kernel:
    """Coefficients of one tile split into taps and parts."""

    def __init__(self, config):
        self.row_i = config.row[:, 0::2].copy()
        self.row_q = config.row[:, 1::2].copy()
        self.col_i = config.column[:, 0::2].copy()
        self.col_q = config.column[:, 1::2].copy()
        self.weight = config.weight.copy()
        self.assign = config.assign.copy()


# ============================================================================
# Stage chain
# ============================================================================

def row_pass(kernel, window, stats=None):
    """Row results of every term for pixel windows on the last axis."""
    window = np.asarray(window, dtype=np.int64)
    sum_i = np.tensordot(kernel.row_i, window, axes=([1], [-1]))
    sum_q = np.tensordot(kernel.row_q, window, axes=([1], [-1]))
    return (stage(sum_i, ROW_SHIFT, ROW_W, True, "row", stats),
            stage(sum_q, ROW_SHIFT, ROW_W, True, "row", stats))


def column_pass(kernel, rows_i, rows_q, stats=None):
    """Column results from row results of shape (TERMS, TAPS, ...)."""
    shape = (TERMS, TAPS) + (1,) * (rows_i.ndim - 2)
    b_i = kernel.col_i.reshape(shape)
    b_q = kernel.col_q.reshape(shape)
    sum_i = np.sum(b_i * rows_i - b_q * rows_q, axis=1)
    sum_q = np.sum(b_i * rows_q + b_q * rows_i, axis=1)
    return (stage(sum_i, COL_SHIFT, COL_W, True, "column", stats),
            stage(sum_q, COL_SHIFT, COL_W, True, "column", stats))


def reduction(kernel, col_i, col_q, stats=None):
    """Intensity from the column results of all terms (first axis)."""
    members = (kernel.assign[None, :] == np.arange(GROUPS)[:, None]).astype(np.int64)
    sum_i = stage(np.tensordot(members, col_i, axes=1), 0, GSUM_W, True, "group", stats)
    sum_q = stage(np.tensordot(members, col_q, axes=1), 0, GSUM_W, True, "group", stats)
    magnitude = stage(sum_i * sum_i + sum_q * sum_q, MAG_SHIFT, MAG_W, False,
                      "magnitude", stats)
    weight = kernel.weight.reshape((GROUPS,) + (1,) * (magnitude.ndim - 1))
    product = stage(magnitude * weight, WPROD_SHIFT, WPROD_W, False, "product", stats)
    return stage(product.sum(axis=0), OUT_SHIFT, OUT_W, False, "intensity", stats)


def render_tile(config, pixels, stats=None):
    """Intensities of all complete output rows of a tile, whole lines at once.

    pixels holds the first lines of a tile, shape (lines, TILE_SIZE). The
    result has shape (lines - 2 * HALO, OUT_SIZE).
    """
    kernel = config.kernel() if isinstance(config, Config) else config
    pixels = np.asarray(pixels, dtype=np.int64)
    lines = pixels.shape[0]
    windows = np.stack([pixels[:, t:t + OUT_SIZE] for t in range(TAPS)], axis=-1)
    row_i, row_q = row_pass(kernel, windows, stats)
    out_rows = lines - TAPS + 1
    if out_rows <= 0:
        return np.zeros((0, OUT_SIZE), dtype=np.int64)
    rows_i = np.stack([row_i[:, t:t + out_rows] for t in range(TAPS)], axis=1)
    rows_q = np.stack([row_q[:, t:t + out_rows] for t in range(TAPS)], axis=1)
    col_i, col_q = column_pass(kernel, rows_i, rows_q, stats)
    return reduction(kernel, col_i, col_q, stats)


# ============================================================================
# Beat-level renderer
# ============================================================================

class Pixel(NamedTuple):
    data: int
    sot: bool
    eol: bool
    tile: int
    y: int
    x: int


class Renderer:
    """Framing, packet parsing and arithmetic for accepted beats."""

    def __init__(self, stats=None):
        self.stats = stats
        self.tiles = 0
        self.pixels = np.zeros((TILE_SIZE, TILE_SIZE), dtype=np.int64)
        self.row_i = np.zeros((TERMS, TILE_SIZE, TILE_SIZE), dtype=np.int64)
        self.row_q = np.zeros((TERMS, TILE_SIZE, TILE_SIZE), dtype=np.int64)
        self.reset()

    def reset(self):
        self.shadow = Config()
        self.kernel = Kernel(Config())
        self.in_tile = False
        self.line = 0
        self.column = 0
        self.target = 0
        self.item = 0
        self.remaining = 0

    def beat(self, data, sot=False, eol=False):
        """Takes one beat and returns the output pixel that it completes."""
        if data & 0x8000:
            self.config_word(data)
            return None
        return self.coverage(data & 0xFF, bool(sot))

    # ---------------------------------------------------------------- packets
    def config_word(self, data):
        if data & 0x4000:
            self.target = (data >> 8) & 0x3F
            self.item = 0
            self.remaining = data & 0x1F
        elif self.remaining > 0:
            self.shadow.write(self.target, self.item, data & 0x3FFF)
            self.item += 1
            self.remaining -= 1

    # ---------------------------------------------------------------- coverage
    def coverage(self, value, sot):
        if sot:
            self.in_tile = True
            self.line = 0
            self.column = 0
            self.remaining = 0
            self.kernel = Kernel(self.shadow)
            self.tiles += 1
        elif not self.in_tile:
            return None

        line, column = self.line, self.column
        self.pixels[line, column] = value
        result = None

        if column >= TAPS - 1:
            x = column - HALO
            window = self.pixels[line, column - TAPS + 1:column + 1]
            r_i, r_q = row_pass(self.kernel, window, self.stats)
            self.row_i[:, line, x] = r_i
            self.row_q[:, line, x] = r_q

            if line >= TAPS - 1:
                y = line - HALO
                rows = slice(line - TAPS + 1, line + 1)
                c_i, c_q = column_pass(self.kernel, self.row_i[:, rows, x],
                                       self.row_q[:, rows, x], self.stats)
                data = int(reduction(self.kernel, c_i, c_q, self.stats))
                result = Pixel(data, (y, x) == (HALO, HALO),
                               x == TILE_SIZE - 1 - HALO, self.tiles - 1, y, x)

        self.column += 1
        if self.column == TILE_SIZE:
            self.column = 0
            self.line += 1
            if self.line == TILE_SIZE:
                self.in_tile = False
        return result


# ============================================================================
# Cycle-level model
# ============================================================================

class Output(NamedTuple):
    valid: bool
    data: int
    sot: bool
    eol: bool
    defined: bool
    source: int
    tile: int


class Model:
    """Port behaviour, one call per clock cycle.

    A beat commits once rst_n has stayed high for RESET_WINDOW cycles from
    its own cycle on. Its output, if any, leaves LATENCY cycles after the beat.
    """

    def __init__(self, stats=None):
        self.renderer = Renderer(stats)
        self.pending = deque()
        self.scheduled = {}
        self.cycle = 0
        self.first_reset = None

    def step(self, rst_n, in_valid, in_data=0, in_sot=False, in_eol=False):
        now = self.cycle

        if not rst_n:
            if self.first_reset is None:
                self.first_reset = now
            self.pending.clear()
            self.renderer.reset()
        else:
            self.pending.append((now, bool(in_valid), in_data & 0xFFFF,
                                 bool(in_sot), bool(in_eol)))

        if self.pending and self.pending[0][0] == now - RESET_WINDOW + 1:
            cycle, valid, data, sot, eol = self.pending.popleft()
            if valid and self.first_reset is not None:
                pixel = self.renderer.beat(data, sot, eol)
                if pixel is not None:
                    self.scheduled[cycle + LATENCY] = (pixel, cycle)

        defined = self.first_reset is not None and now >= self.first_reset + 2
        self.cycle += 1
        entry = self.scheduled.pop(now, None)
        if entry is None:
            return Output(False, 0, False, False, defined, -1, -1)
        pixel, source = entry
        return Output(True, pixel.data, pixel.sot, pixel.eol, defined, source, pixel.tile)


def run(stimulus, stats=None):
    """Outputs of every cycle for a list of (rst_n, valid, data, sot, eol)."""
    model = Model(stats)
    return [model.step(*word) for word in stimulus]
