"""Bit-exact reference model of the scatter-correction engine sce."""

import math
from collections import namedtuple

import numpy as np

WIDTH = 640
HEIGHT = 480
BIN = 8
GRID_W = 80
GRID_H = 60
PAIRS = 2400
SOURCES = 4800
RINGS = 128
USED_RINGS = 100
ZONES_X = 4
ZONES_Y = 4
ZONE_W = 20
ZONE_H = 15
BANKS = 8
BANK_DEPTH = 256
SOURCE_WORDS = 480
ESTIMATE_WORDS = 240
SLOTS = 10
NORTH_TRANSFERS = WIDTH * HEIGHT // 2
WALK_START_MAX = 479

SAMPLE_MIN = -2048
SAMPLE_MAX = 2047
COEFF_MIN = -32768
COEFF_MAX = 32767
ACC_BITS = 44

# Ring packets
CMD_REG_WRITE = 0x01
CMD_REG_READ = 0x02
CMD_MEM_WRITE = 0x03
CMD_MEM_READ = 0x04

OK = 0x00
BUSY = 0x01
BAD_ADDRESS = 0x02
BAD_COMMAND = 0x03
IN_RESET = 0x04
ABORTED = 0x05
REFUSED = 0x06
STATUS_CODES = {'OK': OK, 'BUSY': BUSY, 'BAD_ADDRESS': BAD_ADDRESS,
                'BAD_COMMAND': BAD_COMMAND, 'IN_RESET': IN_RESET,
                'ABORTED': ABORTED, 'REFUSED': REFUSED}
STATUS_NAMES = {code: name for name, code in STATUS_CODES.items()}

RESPONSE_MARK = 0xFF

# Registers
REG_ID = 0x0000
REG_CTRL = 0x0001
REG_WALK_START = 0x0002
REG_STATUS = 0x0003
REG_COMMAND = 0x0004
REG_DROP_COUNT = 0x0005
REG_ERROR_COUNT = 0x0006
REG_SEQUENCE = 0x0007
REG_PAIR_COUNT = 0x0008
REG_PAIR_STAMP = 0x0009
REG_CYCLE = 0x000A
REG_FRAME_COUNT = 0x000B
REG_SAT_COUNT = 0x000C
ID_BASE = 0x5CE00000
RELEASES = ('1.0', '1.1', '1.2', '1.3', '1.4', '1.5', '1.6')
# ID bits 15..8: 1 from release 1.4 on, 0 before
REVISIONS = {'1.0': 0, '1.1': 0, '1.2': 0, '1.3': 0, '1.4': 1, '1.5': 0, '1.6': 1}
# Releases that refuse COMMIT_ESTIMATE while an accepted frame waits for an estimate buffer
ESTIMATE_ORDER_RELEASES = ('1.5', '1.6')

# SAT_COUNT holds at most every sample of a frame, I and Q apart
SAT_COUNT_BITS = 20
SAT_COUNT_MAX = 2 * WIDTH * HEIGHT

CTRL_ENABLE = 0x1
CTRL_BYPASS = 0x2
CTRL_NORTH_EN = 0x4

OP_CLEAR_COUNTS = 0
OP_SKIP = 1
OP_COMMIT_SOURCE = 2
OP_COMMIT_ESTIMATE = 3

# Buffer states as STATUS shows them
SOURCE_FREE, SOURCE_FILLING, SOURCE_FULL, SOURCE_COMPUTING = range(4)
ESTIMATE_FREE, ESTIMATE_COMPUTING, ESTIMATE_COMPLETE, ESTIMATE_CORRECTING = range(4)

STATUS_BINNING = 1 << 8
STATUS_ENGINE = 1 << 9
STATUS_NORTH = 1 << 10

# Access window: macro -> (words, slices)
MACRO_SOURCE = (0, 1, 2, 3)
MACRO_ESTIMATE = (4, 5, 6, 7)
MACRO_KERNEL = tuple(range(8, 16))
MACRO_ROW_SUMS = 16
MACRO_SHAPE = {**{m: (256, 8) for m in MACRO_SOURCE + MACRO_ESTIMATE},
               **{m: (256, 1) for m in MACRO_KERNEL},
               MACRO_ROW_SUMS: (128, 2)}


# Two's complement fields

def to_signed(value, bits):
    """Read a two's complement field of the given width."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_field(value, bits):
    """Two's complement bits of a signed value."""
    return value & ((1 << bits) - 1)


def saturate(value):
    """Clamp to the s12 range."""
    return max(SAMPLE_MIN, min(SAMPLE_MAX, value))


def pack_complex(i, q):
    """24-bit field with I in 11..0 and Q in 23..12."""
    return to_field(i, 12) | to_field(q, 12) << 12


def unpack_complex(field):
    """(I, Q) of a 24-bit field."""
    return to_signed(field, 12), to_signed(field >> 12, 12)


def _check_range(array, low, high, name):
    values = np.asarray(array)
    if values.size and (values.min() < low or values.max() > high):
        raise ValueError(f'{name} outside {low}..{high}')


# Rings

def ring(s):
    """Ring of a squared distance s: the smallest r >= 0 with r(r+1) >= s."""
    if s < 0:
        raise ValueError('negative squared distance')
    r = math.isqrt(s)
    return r if r * (r + 1) >= s else r + 1


def ring_of(sx, sy, cx, cy):
    """Ring of source (sx, sy) seen from output cell (cx, cy)."""
    return ring((sx - cx) ** 2 + (sy - cy) ** 2)


def _offset_rings():
    return np.array([[ring(dx * dx + dy * dy) for dx in range(1 - GRID_W, GRID_W)]
                     for dy in range(1 - GRID_H, GRID_H)], dtype=np.int64)


OFFSET_RINGS = _offset_rings()
"""Ring by offset, indexed [dy + 59][dx + 79] with dx = sx - cx, dy = sy - cy."""


# Zones, lanes and banks

def zone_frame(x, y):
    """Zone frame (fx, fy) of output cell (x, y)."""
    fx = 0 if x <= 29 else 1 if x <= 49 else 2
    fy = 0 if y <= 21 else 1 if y <= 36 else 2
    return fx, fy


def blend_weights(x, y):
    """Weights (hr, vu) of the right and upper zones of cell (x, y), 0..256."""
    fx, fy = zone_frame(x, y)
    a = min(max(2 * x - 19 - 40 * fx, 0), 40)
    b = min(max(y - 7 - 15 * fy, 0), 15)
    return (256 * a + 20) // 40, (512 * b + 15) // 30


def slot_weights(x, y):
    """Weights of slots 0..3 (LL, LR, UL, UR) of cell (x, y); they sum to 2^16."""
    hr, vu = blend_weights(x, y)
    hl, vl = 256 - hr, 256 - vu
    return hl * vl, hr * vl, hl * vu, hr * vu


def slot_zones(x, y):
    """Zones (zx, zy) of slots 0..3 (lower left, lower right, upper left, upper right)."""
    fx, fy = zone_frame(x, y)
    return [(fx, fy), (fx + 1, fy), (fx, fy + 1), (fx + 1, fy + 1)]


def pair_cells(p):
    """Cells A and B of pair p as ((xa, y), (xb, y))."""
    y, column = divmod(p, GRID_W // 2)
    return (2 * column, y), (2 * column + 1, y)


def lanes_of_pair(p):
    """Lanes 0..7 of pair p as (cell, slot, zx, zy); cell 0 is A and 1 is B."""
    lanes = []
    for cell, (x, y) in enumerate(pair_cells(p)):
        for slot, (zx, zy) in enumerate(slot_zones(x, y)):
            lanes.append((cell, slot, zx, zy))
    return lanes


def bank_map(zx, zy, r):
    """(bank, address) of coefficient k(zx, zy, r)."""
    bank = 4 * (r % 2) + 2 * (zy % 2) + zx % 2
    address = 128 * (zy // 2) + 64 * (zx // 2) + r // 2
    return bank, address


def lane_fetches(p, n):
    """(bank, address) that lanes 0..7 read for source n of pair p."""
    sy, sx = divmod(n, GRID_W)
    cells = pair_cells(p)
    fetches = []
    for cell, _, zx, zy in lanes_of_pair(p):
        x, y = cells[cell]
        fetches.append(bank_map(zx, zy, ring_of(sx, sy, x, y)))
    return fetches


def kernels_to_banks(k, upper=None):
    """Eight lists of 256 32-bit bank words from kernels k[zy][zx][r] (s16).

    Bits 31..16 come from ``upper`` (same shape, 16-bit values) or are 0.
    """
    k = np.asarray(k, dtype=np.int64)
    if k.shape != (ZONES_Y, ZONES_X, RINGS):
        raise ValueError('kernels must be [4][4][128]')
    _check_range(k, COEFF_MIN, COEFF_MAX, 'coefficient')
    upper = np.zeros_like(k) if upper is None else np.asarray(upper, dtype=np.int64)
    banks = [[0] * BANK_DEPTH for _ in range(BANKS)]
    for zy in range(ZONES_Y):
        for zx in range(ZONES_X):
            for r in range(RINGS):
                bank, address = bank_map(zx, zy, r)
                word = to_field(int(upper[zy, zx, r]), 16) << 16
                banks[bank][address] = word | to_field(int(k[zy, zx, r]), 16)
    return banks


def banks_to_kernels(banks, upper=False):
    """Kernels k[zy][zx][r] from eight bank lists; with upper=True also bits 31..16."""
    k = np.zeros((ZONES_Y, ZONES_X, RINGS), dtype=np.int64)
    high = np.zeros_like(k)
    for zy in range(ZONES_Y):
        for zx in range(ZONES_X):
            for r in range(RINGS):
                bank, address = bank_map(zx, zy, r)
                word = banks[bank][address]
                k[zy, zx, r] = to_signed(word, 16)
                high[zy, zx, r] = (word >> 16) & 0xFFFF
    return (k, high) if upper else k


# First pass

def bin_frame(pixels):
    """Source grid [60][80][2] of a first-pass frame [480][640][2]."""
    pixels = np.asarray(pixels, dtype=np.int64)
    if pixels.shape != (HEIGHT, WIDTH, 2):
        raise ValueError('pixels must be [480][640][2]')
    _check_range(pixels, SAMPLE_MIN, SAMPLE_MAX, 'pixel')
    sums = pixels.reshape(GRID_H, BIN, GRID_W, BIN, 2).sum(axis=(1, 3))
    return (sums + 32) >> 6


def west_transfers(pixels):
    """West transfers (data, sof, eol) of one well-formed frame."""
    fields = _pixel_fields(pixels).ravel().tolist()
    transfers = []
    for i, data in enumerate(fields):
        transfers.append((data, i == 0, i % WIDTH == WIDTH - 1))
    return transfers


WestFrame = namedtuple('WestFrame', 'index start end status pixel grid')
WestFrame.__doc__ = """A first-pass frame found in a west stream.

index: frame number in the stream (one per west_sof, accepted or not).
start: transfer index of its west_sof. end: transfer index of its last
pixel, of the offending pixel, or None while still open.
status: 'complete', 'malformed' or 'open'. pixel: pixel number in the
frame (0..307199) at which a malformed frame was dropped.
grid: binned source grid of a complete frame, else None.
"""


def bin_stream(transfers):
    """Split a west stream of (data, sof, eol) transfers into WestFrame records.

    Only transfers that are taken belong in the list. Pixels outside a
    frame are ignored, and a west_sof on an offending pixel starts the
    next frame.
    """
    frames = []
    current = None
    received = []

    def close(status, end, pixel=None):
        grid = None
        if status == 'complete':
            values = np.array(received, dtype=np.int64).reshape(HEIGHT, WIDTH)
            grid = bin_frame(_fields_to_pixels(values))
        frames.append(WestFrame(current[0], current[1], end, status, pixel, grid))

    for t, (data, sof, eol) in enumerate(transfers):
        if sof:
            if current is not None:
                close('malformed', t, len(received))
            current = (len(frames), t)
            received = []
        elif current is None:
            continue

        position = len(received)
        if bool(eol) != (position % WIDTH == WIDTH - 1):
            close('malformed', t, position)
            current = None
            continue
        received.append(data & 0xFFFFFF)
        if len(received) == WIDTH * HEIGHT:
            close('complete', t)
            current = None

    if current is not None:
        frames.append(WestFrame(current[0], current[1], None, 'open', None, None))
    return frames


# Source grid in memory

def pack_source(grid):
    """480 source words (256-bit ints) of a grid [60][80][2]."""
    grid = np.asarray(grid, dtype=np.int64)
    _check_range(grid, SAMPLE_MIN, SAMPLE_MAX, 'source sample')
    fields = _pixel_fields(grid).ravel().tolist()
    words = []
    for w in range(SOURCE_WORDS):
        word = 0
        for slot in range(SLOTS):
            word |= fields[SLOTS * w + slot] << (24 * slot)
        words.append(word)
    return words


def source_macro_words(grid):
    """(first_macro, second_macro) words of a source buffer; unused addresses are None."""
    words = pack_source(grid)
    second = words[BANK_DEPTH:] + [None] * (2 * BANK_DEPTH - SOURCE_WORDS)
    return words[:BANK_DEPTH], second


def unpack_source(words):
    """Grid [60][80][2] from 480 source words, or from the (first, second) macro pair.

    Bits 255..240 are ignored.
    """
    if len(words) == 2 and len(words[0]) == BANK_DEPTH:
        words = list(words[0]) + list(words[1])[:SOURCE_WORDS - BANK_DEPTH]
    fields = []
    for w in range(SOURCE_WORDS):
        for slot in range(SLOTS):
            fields.append((words[w] >> (24 * slot)) & 0xFFFFFF)
    values = np.array(fields, dtype=np.int64).reshape(GRID_H, GRID_W)
    return _fields_to_pixels(values)


def _pixel_fields(array):
    array = np.asarray(array, dtype=np.int64)
    return (array[..., 0] & 0xFFF) | ((array[..., 1] & 0xFFF) << 12)


def _fields_to_pixels(fields):
    fields = np.asarray(fields, dtype=np.int64)
    i = fields & 0xFFF
    q = (fields >> 12) & 0xFFF
    out = np.stack([i, q], axis=-1)
    return np.where(out >= 2048, out - 4096, out)


# Engine

def _check_engine_inputs(grid, k):
    grid = np.asarray(grid, dtype=np.int64)
    k = np.asarray(k, dtype=np.int64)
    if grid.shape != (GRID_H, GRID_W, 2):
        raise ValueError('grid must be [60][80][2]')
    if k.shape != (ZONES_Y, ZONES_X, RINGS):
        raise ValueError('kernels must be [4][4][128]')
    _check_range(grid, SAMPLE_MIN, SAMPLE_MAX, 'source sample')
    _check_range(k, COEFF_MIN, COEFF_MAX, 'coefficient')
    return grid, k


def accumulate(grid, k, p):
    """Accumulators (acc_i, acc_q) of lanes 0..7 of pair p, by a direct sum."""
    grid, k = _check_engine_inputs(grid, k)
    samples = grid.reshape(SOURCES, 2).tolist()
    kernels = k.tolist()
    cells = pair_cells(p)
    lanes = lanes_of_pair(p)
    acc = [[0, 0] for _ in lanes]
    for n in range(SOURCES):
        sy, sx = divmod(n, GRID_W)
        i, q = samples[n]
        rings = [ring_of(sx, sy, x, y) for x, y in cells]
        for lane, (cell, _, zx, zy) in enumerate(lanes):
            coefficient = kernels[zy][zx][rings[cell]]
            acc[lane][0] += i * coefficient
            acc[lane][1] += q * coefficient
    return [tuple(values) for values in acc]


def blend_cell(accs, x, y):
    """Estimate (E_i, E_q) of cell (x, y) from its four slot accumulators."""
    weights = slot_weights(x, y)
    result = []
    for part in (0, 1):
        total = sum(w * acc[part] for w, acc in zip(weights, accs))
        result.append(saturate((total + (1 << 35)) >> 36))
    return tuple(result)


def estimate_pair(grid, k, p):
    """((E_i, E_q) of cell A, (E_i, E_q) of cell B) of pair p, by a direct sum."""
    acc = accumulate(grid, k, p)
    return tuple(blend_cell(acc[4 * cell:4 * cell + 4], x, y)
                 for cell, (x, y) in enumerate(pair_cells(p)))


def ring_sums(grid):
    """Per-ring source sums [60][80][128][2]: the samples each cell sees on each ring."""
    grid = np.asarray(grid, dtype=np.int64)
    sums = np.zeros((GRID_H, GRID_W, RINGS, 2), dtype=np.int64)
    columns = np.arange(GRID_W)
    rows = np.arange(GRID_H)
    column_index = columns[None, :] - columns[:, None] + GRID_W - 1
    cell_base = (columns * RINGS)[:, None, None]
    for cy in range(GRID_H):
        rings = OFFSET_RINGS[(rows - cy + GRID_H - 1)[None, :, None],
                             column_index[:, None, :]]
        bins = (cell_base + rings).ravel()
        for part in (0, 1):
            weights = np.broadcast_to(grid[None, :, :, part], rings.shape).ravel()

            # Float sums stay exact: every partial sum is an integer below 2^24
            total = np.bincount(bins, weights=weights, minlength=GRID_W * RINGS)
            sums[cy, :, :, part] = np.rint(total).astype(np.int64).reshape(GRID_W, RINGS)
    return sums


def _cell_tables():
    zones = np.zeros((GRID_H, GRID_W, 4, 2), dtype=np.int64)
    weights = np.zeros((GRID_H, GRID_W, 4), dtype=np.int64)
    for y in range(GRID_H):
        for x in range(GRID_W):
            zones[y, x] = slot_zones(x, y)
            weights[y, x] = slot_weights(x, y)
    return zones, weights


CELL_ZONES, CELL_WEIGHTS = _cell_tables()


def lane_accumulators(grid, k):
    """Accumulators of every pair, int64 [2400][8][2] indexed (pair, lane, I/Q)."""
    grid, k = _check_engine_inputs(grid, k)
    sums = ring_sums(grid)
    coefficients = k[CELL_ZONES[..., 1], CELL_ZONES[..., 0], :]
    acc = np.einsum('yxsr,yxrq->yxsq', coefficients, sums)
    return acc.reshape(PAIRS, 2 * 4, 2)


def estimate(grid, k, walk_start=0, previous=None):
    """Estimate of one frame as a masked int64 array [60][80][2].

    Cells of pairs before 5*walk_start are not computed. Without
    ``previous`` they are masked (numpy.ma); with it, they take the values
    of ``previous`` (the buffer as it was) and nothing is masked.
    """
    if not 0 <= walk_start <= WALK_START_MAX:
        raise ValueError('walk_start outside 0..479')
    acc = lane_accumulators(grid, k).reshape(GRID_H, GRID_W, 4, 2)
    total = np.einsum('yxs,yxsq->yxq', CELL_WEIGHTS, acc)
    cells = np.clip((total + (1 << 35)) >> 36, SAMPLE_MIN, SAMPLE_MAX)

    mask = np.zeros((GRID_H, GRID_W, 2), dtype=bool)
    mask.reshape(SOURCES, 2)[:10 * walk_start] = True
    if previous is not None:
        cells = np.where(mask, np.ma.getdata(previous), cells)
        mask[:] = False
    return np.ma.MaskedArray(cells, mask=mask)


def computed_words(walk_start):
    """Walk word indices (8y + x div 10) that a frame started at walk_start writes."""
    return range(walk_start, 2 * ESTIMATE_WORDS)


# Estimate in memory

def estimate_location(x, y):
    """(macro of the buffer 0/1, address, slot) of estimate cell (x, y)."""
    return y % 2, 8 * (y // 2) + x // SLOTS, x % SLOTS


def pack_estimate(est):
    """(even_macro, odd_macro) words of an estimate buffer.

    Addresses 240..255 and words with masked cells are None.
    """
    data = np.ma.getdata(est).astype(np.int64)
    mask = np.ma.getmaskarray(est)
    _check_range(data, SAMPLE_MIN, SAMPLE_MAX, 'estimate cell')
    fields = _pixel_fields(data).tolist()
    macros = ([None] * BANK_DEPTH, [None] * BANK_DEPTH)
    for y in range(GRID_H):
        for w in range(GRID_W // SLOTS):
            if mask[y, SLOTS * w:SLOTS * w + SLOTS].any():
                continue
            word = 0
            for slot in range(SLOTS):
                word |= fields[y][SLOTS * w + slot] << (24 * slot)
            macros[y % 2][8 * (y // 2) + w] = word
    return macros


def unpack_estimate(even, odd):
    """Estimate [60][80][2] (masked where a word is None) from the two row macros."""
    data = np.zeros((GRID_H, GRID_W, 2), dtype=np.int64)
    mask = np.zeros_like(data, dtype=bool)
    for y in range(GRID_H):
        macro = odd if y % 2 else even
        for w in range(GRID_W // SLOTS):
            word = macro[8 * (y // 2) + w]
            if word is None:
                mask[y, SLOTS * w:SLOTS * w + SLOTS] = True
                continue
            for slot in range(SLOTS):
                data[y, SLOTS * w + slot] = unpack_complex(word >> (24 * slot))
    return np.ma.MaskedArray(data, mask=mask)


# Correction pass

def _axis_window(position, last_cell):
    u = 2 * position - 7
    c = min(max(u // 16, 0), last_cell)
    return c, min(max(u - 16 * c, 0), 16)


def upsample_window(px, py):
    """(cx, wx, cy, wy) of the bilinear window of pixel (px, py)."""
    cx, wx = _axis_window(px, GRID_W - 2)
    cy, wy = _axis_window(py, GRID_H - 2)
    return cx, wx, cy, wy


def upsample(est, px, py):
    """Upsampled estimate (e_i, e_q) at pixel (px, py)."""
    cx, wx, cy, wy = upsample_window(px, py)
    if np.ma.getmaskarray(est)[cy:cy + 2, cx:cx + 2].any():
        raise ValueError('window reaches a cell that was not computed')
    cells = np.ma.getdata(est)
    result = []
    for part in (0, 1):
        total = ((16 - wx) * (16 - wy) * int(cells[cy, cx, part])
                 + wx * (16 - wy) * int(cells[cy, cx + 1, part])
                 + (16 - wx) * wy * int(cells[cy + 1, cx, part])
                 + wx * wy * int(cells[cy + 1, cx + 1, part]))
        result.append((total + 128) >> 8)
    return tuple(result)


def _axis_tables(count, last_cell):
    u = 2 * np.arange(count) - 7
    c = np.clip(u // 16, 0, last_cell)
    return c, np.clip(u - 16 * c, 0, 16)


def upsample_frame(est):
    """Upsampled estimate of every pixel, int64 [480][640][2]."""
    if np.ma.getmaskarray(est).any():
        raise ValueError('estimate has cells that were not computed')
    cells = np.ma.getdata(est).astype(np.int64)
    cx, wx = _axis_tables(WIDTH, GRID_W - 2)
    cy, wy = _axis_tables(HEIGHT, GRID_H - 2)
    wx = wx[None, :, None]
    wy = wy[:, None, None]
    rows, columns = cy[:, None], cx[None, :]
    total = ((16 - wx) * (16 - wy) * cells[rows, columns]
             + wx * (16 - wy) * cells[rows, columns + 1]
             + (16 - wx) * wy * cells[rows + 1, columns]
             + wx * wy * cells[rows + 1, columns + 1])
    return (total + 128) >> 8


def correct_frame(pixels, est):
    """Corrected frame [480][640][2]; est None gives the frame unchanged (bypass, no estimate)."""
    pixels = np.asarray(pixels, dtype=np.int64)
    if pixels.shape != (HEIGHT, WIDTH, 2):
        raise ValueError('pixels must be [480][640][2]')
    _check_range(pixels, SAMPLE_MIN, SAMPLE_MAX, 'pixel')
    if est is None:
        return pixels.copy()
    return np.clip(pixels - upsample_frame(est), SAMPLE_MIN, SAMPLE_MAX)


def clipped_samples(pixels, est):
    """Samples [480][640][2] whose correction clips: the exact difference pixel - e lies outside -2048..2047.

    A difference of exactly 2047 or -2048 does not clip, although the output
    then sits at the limit. est None (bypass, no estimate) clips nowhere.
    """
    pixels = np.asarray(pixels, dtype=np.int64)
    if pixels.shape != (HEIGHT, WIDTH, 2):
        raise ValueError('pixels must be [480][640][2]')
    _check_range(pixels, SAMPLE_MIN, SAMPLE_MAX, 'pixel')
    if est is None:
        return np.zeros(pixels.shape, dtype=bool)
    difference = pixels - upsample_frame(est)
    return (difference > SAMPLE_MAX) | (difference < SAMPLE_MIN)


def saturation_count(pixels, est):
    """SAT_COUNT of a north frame: clipped samples, I and Q counted apart (0..614,400)."""
    return int(np.count_nonzero(clipped_samples(pixels, est)))


def transfer_clips(pixels, est):
    """Clipped samples of each of the 153,600 north transfers, 0..4."""
    return clipped_samples(pixels, est).reshape(NORTH_TRANSFERS, 4).sum(axis=1)


def north_words(pixels):
    """153,600 48-bit transfer words of a frame, in port order."""
    fields = _pixel_fields(pixels).ravel()
    return (fields[0::2] | (fields[1::2] << 24)).tolist()


def east_words(pixels, est=None):
    """East transfer words of a north frame: corrected by est, or unchanged when est is None."""
    return north_words(correct_frame(pixels, est))


def words_to_pixels(words):
    """Frame [480][640][2] from 153,600 north or east words."""
    words = np.asarray(words, dtype=np.int64)
    fields = np.stack([words & 0xFFFFFF, (words >> 24) & 0xFFFFFF], axis=-1)
    return _fields_to_pixels(fields.reshape(HEIGHT, WIDTH))


# Register ring packets

def mem_addr(macro, word, slice_index):
    """Window address of a slice: macro 15..11, word 10..3, slice 2..0."""
    if not (0 <= macro < 32 and 0 <= word < 256 and 0 <= slice_index < 8):
        raise ValueError('field outside its width')
    return macro << 11 | word << 3 | slice_index


def split_mem_addr(address):
    """(macro, word, slice) of a window address."""
    return (address >> 11) & 0x1F, (address >> 3) & 0xFF, address & 0x7


def request(cmd, addr, data=0, hop=0):
    """Eight-byte request packet."""
    return bytes([hop & 0xFF, cmd & 0xFF, (addr >> 8) & 0xFF, addr & 0xFF]) + \
        (data & 0xFFFFFFFF).to_bytes(4, 'big')


def parse_request(packet):
    """(hop, cmd, addr, data) of a request packet."""
    packet = bytes(packet)
    if len(packet) != 8:
        raise ValueError('a packet has eight bytes')
    return packet[0], packet[1], packet[2] << 8 | packet[3], int.from_bytes(packet[4:], 'big')


def response(status, addr, data=0):
    """Eight-byte response packet."""
    return bytes([RESPONSE_MARK, status & 0xFF, (addr >> 8) & 0xFF, addr & 0xFF]) + \
        (data & 0xFFFFFFFF).to_bytes(4, 'big')


def parse_response(packet):
    """(status, addr, data) of a response packet."""
    packet = bytes(packet)
    if len(packet) != 8:
        raise ValueError('a packet has eight bytes')
    if packet[0] != RESPONSE_MARK:
        raise ValueError('byte 0 of a response must be 0xFF')
    return packet[1], packet[2] << 8 | packet[3], int.from_bytes(packet[4:], 'big')


def forward(packet):
    """The packet as a node passes it on, or None when the node consumes it (hop 0)."""
    packet = bytes(packet)
    if packet[0] == 0:
        return None
    if packet[0] == RESPONSE_MARK:
        return packet
    return bytes([packet[0] - 1]) + packet[1:]


# Memories behind the access window

class Memories:
    """Contents of the 17 macros and the three staging registers.

    A word is an int or None where its contents are unknown (never
    written, or written by a unit with data the model was not given).
    """

    def __init__(self):
        self.words = {m: [None] * depth for m, (depth, _) in MACRO_SHAPE.items()}
        self.staging = {'source': [None] * 8, 'estimate': [None] * 8, 'row_sums': [None] * 2}

    @staticmethod
    def staging_group(macro):
        """Name of the staging register that serves a macro, or None for kernel banks."""
        if macro in MACRO_SOURCE:
            return 'source'
        if macro in MACRO_ESTIMATE:
            return 'estimate'
        if macro == MACRO_ROW_SUMS:
            return 'row_sums'
        return None

    def read(self, macro, word, slice_index):
        """Slice of a word as the macro holds it, or None if unknown."""
        value = self.words[macro][word]
        return None if value is None else (value >> (32 * slice_index)) & 0xFFFFFFFF

    def write(self, macro, word, slice_index, data):
        """Window write of a granted slice."""
        group = self.staging_group(macro)
        if group is None:
            self.words[macro][word] = data & 0xFFFFFFFF
            return
        staged = self.staging[group]
        staged[slice_index] = data & 0xFFFFFFFF
        if slice_index == len(staged) - 1:
            if None in staged:
                self.words[macro][word] = None
            else:
                self.words[macro][word] = sum(s << (32 * i) for i, s in enumerate(staged))

    # Whole-buffer views

    def load_source(self, buffer, grid):
        """Store a grid in source buffer 0 or 1."""
        first, second = source_macro_words(grid)
        self.words[2 * buffer][:] = first
        self.words[2 * buffer + 1][:SOURCE_WORDS - BANK_DEPTH] = second[:SOURCE_WORDS - BANK_DEPTH]

    def forget_source(self, buffer):
        """Mark source buffer 0 or 1 unknown."""
        self.words[2 * buffer][:] = [None] * BANK_DEPTH
        self.words[2 * buffer + 1][:] = [None] * BANK_DEPTH

    def source_grid(self, buffer):
        """Grid held in source buffer 0 or 1, or None if any word is unknown."""
        words = self.words[2 * buffer] + self.words[2 * buffer + 1][:SOURCE_WORDS - BANK_DEPTH]
        return None if None in words else unpack_source(words)

    def load_estimate(self, buffer, est):
        """Store an estimate in buffer 0 or 1; masked words keep their contents."""
        for macro, words in zip((4 + 2 * buffer, 5 + 2 * buffer), pack_estimate(est)):
            for address, word in enumerate(words):
                if word is not None:
                    self.words[macro][address] = word

    def estimate(self, buffer):
        """Estimate held in buffer 0 or 1, masked where a word is unknown."""
        return unpack_estimate(self.words[4 + 2 * buffer], self.words[5 + 2 * buffer])

    def load_kernels(self, k, upper=None):
        """Store kernels k[zy][zx][r] in the eight banks."""
        for bank, words in enumerate(kernels_to_banks(k, upper)):
            self.words[8 + bank][:] = words

    def kernels(self):
        """Kernels from the banks, or None if a used coefficient is unknown."""
        banks = []
        for bank in range(BANKS):
            words = list(self.words[8 + bank])
            for address, word in enumerate(words):
                if word is None:
                    if address % 64 < USED_RINGS // 2:
                        return None
                    words[address] = 0
            banks.append(words)
        return banks_to_kernels(banks)


# Frame flow

Admission = namedtuple('Admission', 'result buffer sequence')
Admission.__doc__ = """Outcome of a west_sof: result 'accepted' or 'discarded', the source buffer or None, the west sequence number."""

EngineFrame = namedtuple('EngineFrame', 'sequence source estimate walk_start')
EngineFrame.__doc__ = """Frame taken by the engine: its sequence number, source and estimate buffers, and WALK_START."""


class FrameFlow:
    """Order and state of the frame flow, registers and access window, without cycle timing.

    Events are called in the order the core sees them. Where the interface
    leaves the order of two requests free, the caller picks it by the order
    of the calls:

    * SKIP against the first transfer of the same north frame: skip() before
      north_frame_start() grants it, after it refuses it.
    * COMMIT_SOURCE against a west_sof: commit_source() before west_sof()
      grants it (the frames get sequence numbers in call order), after it
      refuses it because binning is busy.
    * COMMIT_ESTIMATE or SKIP against the engine finishing a frame: either
      order of commit_estimate() or skip() and engine_done().
    * A window access against a unit's own use of the memory in the same
      cycle: the unit wins, so call the unit's event first.

    The engine starts on its own as soon as a full source buffer and a free
    estimate buffer exist (auto_start=True); ``engine`` then holds the frame it
    computes. With auto_start=False the caller calls engine_start() itself.
    CYCLE and PAIR_STAMP are timing and read as None; PAIR_COUNT reads as
    None while the engine is busy.

    ``release`` '1.1' adds SAT_COUNT: north_frame_end() takes the frame's
    pixels and publishes its count, which reads as None where a corrected
    frame's pixels or estimate are unknown. Release '1.0' answers 0x000C
    with BAD_ADDRESS. Releases '1.2' and '1.3' have the function of '1.1'.

    ``release`` '1.4' reads REVISION 1 in ID bits 15..8 (0 before) and grants
    COMMAND operation 0 as CLEAR_COUNTS (refused before), which sets
    DROP_COUNT and ERROR_COUNT to 0 whatever bit 4 and the bits above it
    hold. The clear takes effect at its edge C; a first-pass frame
    discarded or found malformed at edge C itself is not counted, so call
    that west_sof() or west_malformed() before command(0), and an event at
    edge C + 1 or later after it.

    Releases '1.5' and '1.6' have the functions of '1.1' and '1.4', and
    refuse COMMIT_ESTIMATE while a source buffer is filling or full, so that
    no accepted frame is left without an estimate buffer.

    Memory contents are followed in ``memory``: west_frame_done() takes the
    binned grid, and engine_done() computes the estimate from the source
    buffer and the kernel banks when both are known.

    State for checks: ``source_state`` and ``estimate_state`` (STATUS codes
    per buffer), ``binning`` ((sequence, buffer or None) of the frame being
    received), ``engine`` (EngineFrame or None) and ``north`` (dict with the
    sequence, estimate buffer and mode of the north frame in progress).
    Sequence numbers are kept whole; SEQUENCE shows their low 16 bits.
    """

    def __init__(self, lanes=8, auto_start=True, release='1.0'):
        if lanes not in (4, 8):
            raise ValueError('LANES is 8 or 4')
        if release not in RELEASES:
            raise ValueError(f'release is one of {RELEASES}')
        self.lanes = lanes
        self.release = release
        self.auto_start = auto_start
        self.memory = Memories()
        self.in_reset = False
        self.reset()

    def core_reset(self, asserted):
        """rst_n asserted (True) or released (False); accesses meanwhile answer IN_RESET."""
        if asserted:
            self.reset()
        self.in_reset = asserted

    def reset(self):
        """Core reset: buffers free, numbers and counters 0, CTRL and WALK_START 0; memories kept."""
        self.ctrl = 0
        self.walk_start = 0
        self.source_state = [SOURCE_FREE, SOURCE_FREE]
        self.source_sequence = [None, None]
        self.estimate_state = [ESTIMATE_FREE, ESTIMATE_FREE]
        self.estimate_sequence = [None, None]
        self.west_sequence = 0
        self.north_sequence = 0
        self.drops = 0
        self.errors = 0
        self.frames = {}
        self.binning = None
        self.previous_accepted = False
        self.engine = None
        self.walk_ended = False
        self.north = None
        self.pairs = 0
        self.frame_count = 0
        self.sat_count = 0

        # Staging registers hold no defined value after a reset
        for group in self.memory.staging.values():
            group[:] = [None] * len(group)

    # First pass

    def west_sof(self):
        """A west_sof is taken; a frame still being received is malformed first."""
        if self.binning is not None:
            self.west_malformed()
        sequence = self.west_sequence
        self.west_sequence += 1
        free = [b for b in (0, 1) if self.source_state[b] == SOURCE_FREE]
        accept = bool(self.ctrl & CTRL_ENABLE) and bool(free)
        if self.lanes == 4 and self.previous_accepted:
            accept = False
        self.previous_accepted = accept
        self._forget_row_sums()

        if not accept:
            self.drops = min(self.drops + 1, 0xFFFF)
            self.frames[sequence] = None
            self.binning = None
            return Admission('discarded', None, sequence)

        buffer = free[0]
        self.source_state[buffer] = SOURCE_FILLING
        self.source_sequence[buffer] = sequence
        self.frames[sequence] = {'estimate': None}
        self.binning = (sequence, buffer)
        self.memory.forget_source(buffer)
        return Admission('accepted', buffer, sequence)

    def west_frame_done(self, grid=None):
        """The last pixel of the frame is taken; grid is its binned source grid if known."""
        if self.binning is None:
            # A discarded frame's pixels are ignored, its end too
            return
        _, buffer = self.binning
        self.binning = None
        if buffer is not None:
            self.source_state[buffer] = SOURCE_FULL
            if grid is not None:
                self.memory.load_source(buffer, grid)
        self._poll_engine()

    def west_malformed(self):
        """The frame being received is malformed and dropped."""
        if self.binning is None:
            raise RuntimeError('no first-pass frame is being received')
        sequence, buffer = self.binning
        self.binning = None
        self.errors = min(self.errors + 1, 0xFFFF)
        self.frames[sequence] = None
        if buffer is not None:
            self.source_state[buffer] = SOURCE_FREE
            self.source_sequence[buffer] = None

    def _forget_row_sums(self):
        self.memory.words[MACRO_ROW_SUMS][:] = [None] * MACRO_SHAPE[MACRO_ROW_SUMS][0]

    # Engine

    def engine_start(self):
        """Start the engine if it can; returns the EngineFrame taken or None."""
        if self.engine is not None:
            return None
        full = [b for b in (0, 1) if self.source_state[b] == SOURCE_FULL]
        free = [e for e in (0, 1) if self.estimate_state[e] == ESTIMATE_FREE]
        if not full or not free:
            return None
        source = min(full, key=lambda b: self.source_sequence[b])
        buffer = free[0]
        sequence = self.source_sequence[source]
        self.source_state[source] = SOURCE_COMPUTING
        self.estimate_state[buffer] = ESTIMATE_COMPUTING
        self.estimate_sequence[buffer] = sequence
        self.frames[sequence]['estimate'] = buffer
        self.engine = EngineFrame(sequence, source, buffer, self.walk_start)
        self.walk_ended = False
        return self.engine

    def engine_walk_end(self):
        """The walk passes its last source: the source buffer is freed, the engine stays busy."""
        if self.engine is None:
            raise RuntimeError('engine is idle')
        if not self.walk_ended:
            self.walk_ended = True
            self.source_state[self.engine.source] = SOURCE_FREE
            self.source_sequence[self.engine.source] = None

    def engine_done(self):
        """The last estimate word is written; returns the EngineFrame finished."""
        self.engine_walk_end()
        frame = self.engine
        self._write_estimate(frame)
        self.estimate_state[frame.estimate] = ESTIMATE_COMPLETE
        self.pairs += PAIRS - 5 * frame.walk_start
        self.frame_count += 1
        self.engine = None
        self._poll_engine()
        return frame

    def _write_estimate(self, frame):
        grid = self.memory.source_grid(frame.source)
        k = self.memory.kernels()
        words = self.memory.words
        macros = (4 + 2 * frame.estimate, 5 + 2 * frame.estimate)
        if grid is None or k is None:
            for w in computed_words(frame.walk_start):
                y, column = divmod(w, GRID_W // SLOTS)
                words[macros[y % 2]][8 * (y // 2) + column] = None
            return
        self.memory.load_estimate(frame.estimate, estimate(grid, k, frame.walk_start))

    def _poll_engine(self):
        if self.auto_start:
            self.engine_start()

    # Correction pass

    def north_frame_start(self):
        """First transfer of the next north frame: 'correct', 'pass', 'wait' or 'phantom'.

        'wait' means north_ready stays low and nothing changes; call again
        after a later event. 'phantom' passes unchanged without a sequence
        number.
        """
        if self.north is not None:
            raise RuntimeError('a north frame is in progress')
        if not self.ctrl & CTRL_NORTH_EN:
            return 'wait'
        bypass = bool(self.ctrl & CTRL_BYPASS)
        sequence = self.north_sequence
        if sequence >= self.west_sequence:
            if not bypass:
                return 'wait'
            self.north = {'sequence': None, 'estimate': None, 'mode': 'phantom'}
            return 'phantom'

        frame = self.frames[sequence]
        if frame is None:
            self.north = {'sequence': sequence, 'estimate': None, 'mode': 'pass'}
            return 'pass'
        buffer = frame['estimate']
        if buffer is None or self.estimate_state[buffer] != ESTIMATE_COMPLETE:
            return 'wait'
        self.estimate_state[buffer] = ESTIMATE_CORRECTING
        mode = 'pass' if bypass else 'correct'
        self.north = {'sequence': sequence, 'estimate': buffer, 'mode': mode}
        return mode

    def north_estimate(self):
        """Estimate that corrects the north frame in progress, or None where it passes unchanged."""
        if self.north is None or self.north['mode'] != 'correct':
            return None
        return self.memory.estimate(self.north['estimate'])

    def north_frame_end(self, pixels=None):
        """Last transfer of the north frame in progress is taken; pixels [480][640][2] give its SAT_COUNT."""
        if self.north is None:
            raise RuntimeError('no north frame is in progress')
        self.sat_count = self._frame_sat_count(pixels)
        if self.north['estimate'] is not None:
            self.estimate_state[self.north['estimate']] = ESTIMATE_FREE
            self.estimate_sequence[self.north['estimate']] = None
        if self.north['sequence'] is not None:
            self.north_sequence += 1
            del self.frames[self.north['sequence']]
        self.north = None
        self._poll_engine()

    def _frame_sat_count(self, pixels):
        if self.north['mode'] != 'correct':
            return 0
        est = self.north_estimate()
        if pixels is None or np.ma.getmaskarray(est).any():
            return None
        return saturation_count(pixels, est)

    # Commands and CTRL

    def skip(self):
        """SKIP command: 'OK' or 'REFUSED'."""
        sequence = self.north_sequence
        if self.north is not None and self.north['sequence'] is not None:
            return 'REFUSED'
        if sequence >= self.west_sequence:
            return 'REFUSED'
        frame = self.frames[sequence]
        if frame is not None:
            buffer = frame['estimate']
            if buffer is None or self.estimate_state[buffer] != ESTIMATE_COMPLETE:
                return 'REFUSED'
            self.estimate_state[buffer] = ESTIMATE_FREE
            self.estimate_sequence[buffer] = None
        del self.frames[sequence]
        self.north_sequence += 1
        self._poll_engine()
        return 'OK'

    def commit_source(self, buffer):
        """COMMIT_SOURCE command on source buffer 0 or 1: 'OK' or 'REFUSED'."""
        if self.source_state[buffer] != SOURCE_FREE or self.binning is not None:
            return 'REFUSED'
        sequence = self.west_sequence
        self.west_sequence += 1
        self.source_state[buffer] = SOURCE_FULL
        self.source_sequence[buffer] = sequence
        self.frames[sequence] = {'estimate': None}
        self._poll_engine()
        return 'OK'

    def commit_estimate(self, buffer):
        """COMMIT_ESTIMATE command on estimate buffer 0 or 1: 'OK' or 'REFUSED'."""
        if self.estimate_state[buffer] != ESTIMATE_FREE:
            return 'REFUSED'
        if self.release in ESTIMATE_ORDER_RELEASES and any(
                state in (SOURCE_FILLING, SOURCE_FULL) for state in self.source_state):
            return 'REFUSED'
        sequence = self.west_sequence
        self.west_sequence += 1
        self.estimate_state[buffer] = ESTIMATE_COMPLETE
        self.estimate_sequence[buffer] = sequence
        self.frames[sequence] = {'estimate': buffer}
        return 'OK'

    def clear_counts(self):
        """CLEAR_COUNTS command (release 1.4): 'OK', DROP_COUNT and ERROR_COUNT 0; 'REFUSED' before 1.4."""
        if REVISIONS[self.release] < 1:
            return 'REFUSED'
        self.drops = 0
        self.errors = 0
        return 'OK'

    def command(self, value):
        """Write to COMMAND: 'OK' or 'REFUSED'."""
        operation = value & 0x3
        buffer = (value >> 4) & 1
        if operation == OP_CLEAR_COUNTS:
            return self.clear_counts()
        if operation == OP_SKIP:
            return self.skip()
        if operation == OP_COMMIT_SOURCE:
            return self.commit_source(buffer)
        if operation == OP_COMMIT_ESTIMATE:
            return self.commit_estimate(buffer)
        return 'REFUSED'

    def id_value(self):
        """ID register value: 0x5CE0, REVISION, LANES."""
        return ID_BASE | REVISIONS[self.release] << 8 | self.lanes

    def write_ctrl(self, value):
        """Write CTRL; ENABLE acts at the next west_sof, BYPASS at the next north frame."""
        self.ctrl = value & (CTRL_ENABLE | CTRL_BYPASS | CTRL_NORTH_EN)
        return 'OK'

    # Read-outs

    def status(self):
        """STATUS register value."""
        value = self.source_state[0] | self.source_state[1] << 2
        value |= self.estimate_state[0] << 4 | self.estimate_state[1] << 6
        if self.binning is not None:
            value |= STATUS_BINNING
        if self.engine is not None:
            value |= STATUS_ENGINE
        if self.north is not None:
            value |= STATUS_NORTH
        return value

    def sequence(self):
        """SEQUENCE register value."""
        return (self.west_sequence & 0xFFFF) | (self.north_sequence & 0xFFFF) << 16

    def drop_count(self):
        """DROP_COUNT register value."""
        return self.drops

    def error_count(self):
        """ERROR_COUNT register value."""
        return self.errors

    # Register ring accesses

    def reg_read(self, address):
        """REG_READ: (status code, value); value None where the model has no cycle timing."""
        values = {
            REG_ID: self.id_value(),
            REG_CTRL: self.ctrl,
            REG_WALK_START: self.walk_start,
            REG_STATUS: self.status(),
            REG_COMMAND: 0,
            REG_DROP_COUNT: self.drops,
            REG_ERROR_COUNT: self.errors,
            REG_SEQUENCE: self.sequence(),
            REG_PAIR_COUNT: None if self.engine is not None else self.pairs & 0xFFFFFFFF,
            REG_PAIR_STAMP: None,
            REG_CYCLE: None,
            REG_FRAME_COUNT: self.frame_count & 0xFFFFFFFF,
        }
        if self.release != '1.0':
            values[REG_SAT_COUNT] = self.sat_count
        if address not in values:
            return BAD_ADDRESS, 0
        return OK, values[address]

    def reg_write(self, address, value):
        """REG_WRITE: status code."""
        if address == REG_CTRL:
            self.write_ctrl(value)
            return OK
        if address == REG_WALK_START:
            if value > WALK_START_MAX:
                return REFUSED
            self.walk_start = value & 0x1FF
            return OK
        if address == REG_COMMAND:
            return STATUS_CODES[self.command(value)]
        return BAD_ADDRESS

    def window_allowed(self, macro):
        """Whether the access window may use a macro in the present state."""
        binning_idle = self.binning is None
        engine_idle = self.engine is None
        if macro in MACRO_SOURCE:
            return self.source_state[macro // 2] == SOURCE_FREE and binning_idle
        if macro in MACRO_ESTIMATE:
            state = self.estimate_state[(macro - 4) // 2]
            return state in (ESTIMATE_FREE, ESTIMATE_COMPLETE) and engine_idle
        if macro in MACRO_KERNEL:
            return engine_idle
        return binning_idle

    def mem_access(self, write, address, data=0):
        """MEM_WRITE or MEM_READ: (status code, data); read data is None where unknown."""
        macro, word, slice_index = split_mem_addr(address)
        if macro not in MACRO_SHAPE:
            return BAD_ADDRESS, 0
        depth, slices = MACRO_SHAPE[macro]
        if word >= depth or slice_index >= slices:
            return BAD_ADDRESS, 0
        if not self.window_allowed(macro):
            return BUSY, 0
        if write:
            self.memory.write(macro, word, slice_index, data)
            return OK, data
        return OK, self.memory.read(macro, word, slice_index)

    def access(self, cmd, address, data=0):
        """One ring access to this node: (status code, response data).

        Writes echo their data whatever the status. Reads answer 0 where
        the read was not done, and None where the model cannot tell the value.
        """
        echo = data & 0xFFFFFFFF if cmd in (CMD_REG_WRITE, CMD_MEM_WRITE) else 0
        if self.in_reset:
            return IN_RESET, echo
        if cmd == CMD_REG_WRITE:
            return self.reg_write(address, data), echo
        if cmd == CMD_REG_READ:
            status, value = self.reg_read(address)
            return status, value
        if cmd in (CMD_MEM_WRITE, CMD_MEM_READ):
            status, value = self.mem_access(cmd == CMD_MEM_WRITE, address, data)
            return status, echo if cmd == CMD_MEM_WRITE else value
        return BAD_COMMAND, 0

    def ring_packet(self, packet):
        """Response packet to a request packet with hop count 0, or None where the data is unknown."""
        hop, cmd, address, data = parse_request(packet)
        if hop != 0:
            raise ValueError('the packet is not addressed to this node')
        status, value = self.access(cmd, address, data)
        return None if value is None else response(status, address, value)


def _selftest():
    import time
    rng = np.random.default_rng(1)
    grid = rng.integers(SAMPLE_MIN, SAMPLE_MAX + 1, (GRID_H, GRID_W, 2))
    k = rng.integers(COEFF_MIN, COEFF_MAX + 1, (ZONES_Y, ZONES_X, RINGS))
    start = time.perf_counter()
    est = estimate(grid, k)
    elapsed = time.perf_counter() - start
    for p in (0, 1234, PAIRS - 1):
        direct = estimate_pair(grid, k, p)
        for cell, (x, y) in enumerate(pair_cells(p)):
            assert direct[cell] == tuple(est[y, x])
    assert blend_weights(10, 8) == (6, 17)
    print(f'full-frame estimate {elapsed:.2f} s, three pairs match the direct sum')


if __name__ == '__main__':
    import sys
    if '--selftest' in sys.argv[1:]:
        _selftest()
    else:
        print('usage: python3 -m model.sce_model --selftest')
