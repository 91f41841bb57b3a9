"""Unit tests of the reference model."""

import heapq
import os
import sys
import unittest

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..'))

from model import sce_model as m  # noqa: E402


def random_inputs(seed):
    rng = np.random.default_rng(seed)
    grid = rng.integers(m.SAMPLE_MIN, m.SAMPLE_MAX + 1, (m.GRID_H, m.GRID_W, 2))
    k = rng.integers(m.COEFF_MIN, m.COEFF_MAX + 1, (m.ZONES_Y, m.ZONES_X, m.RINGS))
    return grid, k


def cell_rings():
    """Rings [cy][cx][sy][sx] of every cell and source."""
    cy = np.arange(m.GRID_H)[:, None, None, None]
    cx = np.arange(m.GRID_W)[None, :, None, None]
    sy = np.arange(m.GRID_H)[None, None, :, None]
    sx = np.arange(m.GRID_W)[None, None, None, :]
    return m.OFFSET_RINGS.astype(np.int16)[sy - cy + m.GRID_H - 1, sx - cx + m.GRID_W - 1]


class RingTest(unittest.TestCase):

    def test_ring_rule(self):
        largest = 0
        for dy in range(1 - m.GRID_H, m.GRID_H):
            for dx in range(1 - m.GRID_W, m.GRID_W):
                s = dx * dx + dy * dy
                r = m.ring(s)
                if s == 0:
                    self.assertEqual(r, 0)
                else:
                    self.assertTrue(r * r - r < s <= r * r + r, (dx, dy, r))
                    self.assertGreater(r, 0)
                self.assertEqual(m.OFFSET_RINGS[dy + m.GRID_H - 1, dx + m.GRID_W - 1], r)
                largest = max(largest, r)
        self.assertEqual(largest, 99)
        self.assertEqual(m.ring(79 ** 2 + 59 ** 2), 99)
        self.assertEqual(m.ring_of(5, 7, 5, 7), 0)

    def test_horizontal_neighbours_differ_by_one(self):
        steps = np.abs(np.diff(m.OFFSET_RINGS.astype(np.int64), axis=1))
        self.assertLessEqual(steps.max(), 1)


class ZoneTest(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.rings = cell_rings()

    def test_pair_frames(self):
        for p in range(m.PAIRS):
            (xa, y), (xb, _) = m.pair_cells(p)
            self.assertEqual(m.zone_frame(xa, y), m.zone_frame(xb, y), p)
            lanes = m.lanes_of_pair(p)
            self.assertEqual([lane[2:] for lane in lanes[:4]], [lane[2:] for lane in lanes[4:]])

    def test_pair_rings_differ_by_one(self):
        difference = self.rings[:, 0::2].astype(np.int64) - self.rings[:, 1::2]
        self.assertLessEqual(np.abs(difference).max(), 1)

    def test_bank_map_is_bijection(self):
        seen = set()
        for zy in range(m.ZONES_Y):
            for zx in range(m.ZONES_X):
                for r in range(m.RINGS):
                    bank, address = m.bank_map(zx, zy, r)
                    self.assertTrue(0 <= bank < 8 and 0 <= address < 256)
                    seen.add((bank, address))
        self.assertEqual(len(seen), 8 * 256)

    def test_no_bank_conflict(self):
        for y in range(m.GRID_H):
            banks = []
            addresses = []
            for cell in (0, 1):
                rings = self.rings[y, cell::2].reshape(m.GRID_W // 2, m.SOURCES).astype(np.int64)
                for slot in range(4):
                    zones = [m.slot_zones(2 * column + cell, y)[slot] for column in range(40)]
                    zx = np.array([z[0] for z in zones])[:, None]
                    zy = np.array([z[1] for z in zones])[:, None]
                    bank, address = m.bank_map(zx, zy, rings)
                    banks.append(bank)
                    addresses.append(address)
            for i in range(8):
                for j in range(i + 1, 8):
                    clash = (banks[i] == banks[j]) & (addresses[i] != addresses[j])
                    self.assertFalse(clash.any(), (y, i, j))

    def test_lane_fetches_of_one_pair(self):
        fetches = m.lane_fetches(41, 0)
        self.assertEqual(len(fetches), 8)
        self.assertEqual(fetches[0], m.bank_map(0, 0, m.ring_of(0, 0, 2, 1)))

    def test_weights_sum_to_two_to_sixteen(self):
        for y in range(m.GRID_H):
            for x in range(m.GRID_W):
                hr, vu = m.blend_weights(x, y)
                self.assertTrue(0 <= hr <= 256 and 0 <= vu <= 256)
                self.assertEqual(sum(m.slot_weights(x, y)), 1 << 16)

    def test_example_cell(self):
        self.assertEqual(m.zone_frame(10, 8), (0, 0))
        self.assertEqual(m.blend_weights(10, 8), (6, 17))
        self.assertEqual(m.blend_weights(9, 7), (0, 0))
        self.assertEqual(m.blend_weights(79, 59), (256, 256))

    def test_kernel_banks_round_trip(self):
        _, k = random_inputs(2)
        upper = np.arange(16 * 128).reshape(4, 4, 128) & 0xFFFF
        banks = m.kernels_to_banks(k, upper)
        self.assertEqual(len(banks), 8)
        self.assertTrue(all(len(words) == 256 for words in banks))
        back, high = m.banks_to_kernels(banks, upper=True)
        np.testing.assert_array_equal(back, k)
        np.testing.assert_array_equal(high, upper)
        bank, address = m.bank_map(3, 2, 77)
        self.assertEqual(banks[bank][address] & 0xFFFF, int(k[2, 3, 77]) & 0xFFFF)


class EngineTest(unittest.TestCase):

    def test_estimate_matches_direct_sum(self):
        grid, k = random_inputs(3)
        est = m.estimate(grid, k)
        for p in (0, 39, 44, 1234, 1695, 2399):
            for cell, (x, y) in enumerate(m.pair_cells(p)):
                self.assertEqual(m.estimate_pair(grid, k, p)[cell], tuple(est[y, x]), p)
        accs = m.lane_accumulators(grid, k)
        self.assertEqual([tuple(a) for a in accs[777].tolist()], m.accumulate(grid, k, 777))

    def test_extreme_values(self):
        grid = np.full((m.GRID_H, m.GRID_W, 2), m.SAMPLE_MIN)
        for coefficient, expected in ((m.COEFF_MIN, m.SAMPLE_MAX), (m.COEFF_MAX, m.SAMPLE_MIN)):
            k = np.full((4, 4, 128), coefficient)
            accs = m.lane_accumulators(grid, k)
            total = m.SOURCES * m.SAMPLE_MIN * coefficient
            self.assertTrue((accs == total).all())
            self.assertLess(abs(total), 1 << (m.ACC_BITS - 1))
            self.assertLessEqual(abs(total).bit_length() + 1, 40)
            self.assertEqual(m.accumulate(grid, k, 2399)[7], (total, total))
            est = m.estimate(grid, k)
            self.assertTrue((est == expected).all())

    def test_walk_start_leaves_earlier_words(self):
        grid, k = random_inputs(4)
        est = m.estimate(grid, k, walk_start=3)
        mask = np.ma.getmaskarray(est)
        self.assertTrue(mask[0, :30].all())
        self.assertFalse(mask[0, 30:].any() or mask[1:].any())
        even, odd = m.pack_estimate(est)
        self.assertEqual(even[:3], [None] * 3)
        self.assertIsNotNone(even[3])
        previous = np.full((m.GRID_H, m.GRID_W, 2), 5)
        merged = m.estimate(grid, k, walk_start=3, previous=previous)
        self.assertFalse(np.ma.getmaskarray(merged).any())
        self.assertTrue((merged[0, :30] == 5).all())
        np.testing.assert_array_equal(merged[1:], m.estimate(grid, k)[1:])
        with self.assertRaises(ValueError):
            m.estimate(grid, k, walk_start=480)


class LayoutTest(unittest.TestCase):

    def test_binning_rounds_half_up(self):
        pixels = np.zeros((m.HEIGHT, m.WIDTH, 2), dtype=np.int64)
        cases = [((0, 0, 0), 32, 1), ((0, 1, 1), 31, 0), ((1, 0, 0), -32, 0), ((1, 1, 1), -33, -1)]
        for (by, bx, part), total, _ in cases:
            block = np.zeros(64, dtype=np.int64)
            block[:abs(total)] = 1 if total > 0 else -1
            pixels[8 * by:8 * by + 8, 8 * bx:8 * bx + 8, part] = block.reshape(8, 8)
        grid = m.bin_frame(pixels)
        for (by, bx, part), _, sample in cases:
            self.assertEqual(grid[by, bx, part], sample, (by, bx))
            self.assertEqual(grid[by, bx, 1 - part], 0)
        for value in (m.SAMPLE_MIN, m.SAMPLE_MAX):
            self.assertTrue((m.bin_frame(np.full_like(pixels, value)) == value).all())

    def test_source_layout(self):
        grid, _ = random_inputs(5)
        words = m.pack_source(grid)
        self.assertEqual(len(words), 480)
        self.assertTrue(all(w >> 240 == 0 for w in words))
        self.assertEqual((words[1] >> 72) & 0xFFFFFF, m.pack_complex(*grid[0, 13]))
        self.assertEqual(words[479] >> 216, m.pack_complex(*grid[59, 79]))
        first, second = m.source_macro_words(grid)
        self.assertEqual(first[255], words[255])
        self.assertEqual(second[223], words[479])
        self.assertEqual(second[224:], [None] * 32)
        np.testing.assert_array_equal(m.unpack_source(words), grid)
        np.testing.assert_array_equal(m.unpack_source((first, second)), grid)

    def test_estimate_layout(self):
        grid, _ = random_inputs(6)
        even, odd = m.pack_estimate(grid)
        self.assertEqual(m.estimate_location(23, 5), (1, 18, 3))
        self.assertEqual((odd[18] >> 72) & 0xFFFFFF, m.pack_complex(*grid[5, 23]))
        self.assertEqual(even[240:], [None] * 16)
        self.assertTrue(all(w is not None and w >> 240 == 0 for w in even[:240] + odd[:240]))
        np.testing.assert_array_equal(m.unpack_estimate(even, odd), grid)


class CorrectionTest(unittest.TestCase):

    def test_window_at_every_word_boundary(self):
        grid, _ = random_inputs(7)
        macros = m.pack_estimate(grid)
        for py in (0, 3, 4, 11, 12, 251, 476, 479):
            _, _, cy, _ = m.upsample_window(0, py)
            held = {row: [None, None] for row in (cy, cy + 1)}
            spans = 0
            for t in range(m.WIDTH // 2):
                for row in (cy, cy + 1):
                    needed = set()
                    for px in (2 * t, 2 * t + 1):
                        cx = m.upsample_window(px, py)[0]
                        needed |= {cx // 10, (cx + 1) // 10}
                    new = needed - {entry[0] for entry in held[row] if entry is not None}
                    self.assertLessEqual(len(new), 1, (py, t))
                    if new:
                        index = new.pop()
                        word = macros[row % 2][8 * (row // 2) + index]
                        held[row] = [held[row][1], (index, word)]
                    self.assertLessEqual(needed, {entry[0] for entry in held[row] if entry})
                for px in (2 * t, 2 * t + 1):
                    cx, wx, _, wy = m.upsample_window(px, py)
                    spans += cx // 10 != (cx + 1) // 10
                    cells = {}
                    for row in (cy, cy + 1):
                        for index, word in filter(None, held[row]):
                            for slot in range(10):
                                cells[row, 10 * index + slot] = m.unpack_complex(word >> 24 * slot)
                    result = []
                    for part in (0, 1):
                        total = ((16 - wx) * (16 - wy) * cells[cy, cx][part]
                                 + wx * (16 - wy) * cells[cy, cx + 1][part]
                                 + (16 - wx) * wy * cells[cy + 1, cx][part]
                                 + wx * wy * cells[cy + 1, cx + 1][part])
                        result.append((total + 128) >> 8)
                    self.assertEqual(tuple(result), m.upsample(grid, px, py), (px, py))
            self.assertEqual(spans, 7 * 8)
        self.assertEqual(m.upsample_window(76, 0)[:2], (9, 1))

    def test_correct_frame_matches_upsample(self):
        grid, _ = random_inputs(8)
        rng = np.random.default_rng(9)
        pixels = rng.integers(m.SAMPLE_MIN, m.SAMPLE_MAX + 1, (m.HEIGHT, m.WIDTH, 2))
        corrected = m.correct_frame(pixels, grid)
        for px, py in list(zip(rng.integers(0, 640, 200), rng.integers(0, 480, 200))) + \
                [(0, 0), (639, 479), (639, 0), (0, 479), (79, 8)]:
            e = m.upsample(grid, px, py)
            expected = tuple(m.saturate(int(pixels[py, px, part]) - e[part]) for part in (0, 1))
            self.assertEqual(tuple(corrected[py, px]), expected)
        flat = np.full((m.GRID_H, m.GRID_W, 2), 2047)
        low = np.full((m.HEIGHT, m.WIDTH, 2), -2048)
        self.assertTrue((m.correct_frame(low, flat) == -2048).all())
        np.testing.assert_array_equal(m.correct_frame(pixels, None), pixels)

    def test_transfer_packing(self):
        rng = np.random.default_rng(10)
        pixels = rng.integers(m.SAMPLE_MIN, m.SAMPLE_MAX + 1, (m.HEIGHT, m.WIDTH, 2))
        words = m.north_words(pixels)
        self.assertEqual(len(words), 153600)
        self.assertEqual(words[0] & 0xFFFFFF, m.pack_complex(*pixels[0, 0]))
        self.assertEqual(words[320] >> 24, m.pack_complex(*pixels[1, 1]))
        np.testing.assert_array_equal(m.words_to_pixels(words), pixels)
        self.assertEqual(m.east_words(pixels), words)


class WestStreamTest(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        rng = np.random.default_rng(11)
        cls.pixels = rng.integers(m.SAMPLE_MIN, m.SAMPLE_MAX + 1, (m.HEIGHT, m.WIDTH, 2))
        cls.frame = m.west_transfers(cls.pixels)

    def test_framing_errors(self):
        frame = self.frame
        missing_eol = list(frame[:639]) + [(frame[639][0], False, False)] + frame[640:]
        stray_eol = list(frame[:700]) + [(frame[700][0], False, True)] + frame[701:]
        early = frame[:1000] + frame
        idle = [(0x123, False, True)] * 5
        stream = idle + frame + missing_eol + stray_eol + early + idle
        found = m.bin_stream(stream)

        self.assertEqual([f.status for f in found],
                         ['complete', 'malformed', 'malformed', 'malformed', 'complete'])
        self.assertEqual([f.pixel for f in found[1:4]], [639, 700, 1000])
        self.assertEqual(found[0].start, 5)
        self.assertEqual(found[3].end, found[4].start)
        np.testing.assert_array_equal(found[0].grid, m.bin_frame(self.pixels))
        np.testing.assert_array_equal(found[4].grid, m.bin_frame(self.pixels))

        open_frame = m.bin_stream(frame[:10])
        self.assertEqual(open_frame[0].status, 'open')


def uniform_estimate(i, q):
    est = np.empty((m.GRID_H, m.GRID_W, 2), dtype=np.int64)
    est[..., 0] = i
    est[..., 1] = q
    return est


class SaturationCountTest(unittest.TestCase):

    def test_uniform_estimate_is_exact(self):
        for i, q in ((-2048, 2047), (-1, 1), (0, 0), (1, -1)):
            e = m.upsample_frame(uniform_estimate(i, q))
            self.assertTrue((e[..., 0] == i).all() and (e[..., 1] == q).all())

    def test_exact_limits(self):
        pixels = np.zeros((m.HEIGHT, m.WIDTH, 2), dtype=np.int64)
        rows = {2047: 0, 2046: 1, -2048: 2, -2047: 3}
        for value, row in rows.items():
            pixels[row, :100] = value
        cases = (
            (0, {}),
            (-1, {2047: 100}),
            (1, {-2048: 100}),
        )
        for e, counted in cases:
            clipped = m.clipped_samples(pixels, uniform_estimate(e, e))
            for value, row in rows.items():
                for part in (0, 1):
                    self.assertEqual(int(clipped[row, :, part].sum()), counted.get(value, 0),
                                     (e, value, part))
            self.assertEqual(m.saturation_count(pixels, uniform_estimate(e, e)),
                             2 * sum(counted.values()))

        # A difference at the limit saturates nothing, one beyond it saturates to the limit
        corrected = m.correct_frame(pixels, uniform_estimate(-1, 1))
        self.assertEqual(tuple(corrected[0, 0]), (2047, 2046))
        self.assertEqual(tuple(corrected[1, 0]), (2047, 2045))
        self.assertEqual(tuple(corrected[2, 0]), (-2047, -2048))

    def test_zero_to_four_per_transfer(self):
        est = uniform_estimate(1, -1)
        pixels = np.zeros((m.HEIGHT, m.WIDTH, 2), dtype=np.int64)
        flat = pixels.reshape(m.NORTH_TRANSFERS, 4)
        for t in range(16):
            for sample in range(4):
                if t >> sample & 1:
                    flat[t, sample] = -2048 if sample % 2 == 0 else 2047
                else:
                    flat[t, sample] = -2047 if sample % 2 == 0 else 2046
        clips = m.transfer_clips(pixels, est)
        self.assertEqual(clips[:16].tolist(), [bin(t).count('1') for t in range(16)])
        self.assertEqual(int(clips[16:].sum()), 0)
        self.assertEqual(m.saturation_count(pixels, est), 32)

        # Pixel 2t+1 clips in I and Q, pixel 2t in I only
        flat[20] = (-2048, 0, -2048, 2047)
        self.assertEqual(int(m.transfer_clips(pixels, est)[20]), 3)

    def test_every_sample_clips(self):
        pixels = np.empty((m.HEIGHT, m.WIDTH, 2), dtype=np.int64)
        pixels[..., 0] = -2048
        pixels[..., 1] = 2047
        count = m.saturation_count(pixels, uniform_estimate(1, -1))
        self.assertEqual(count, m.SAT_COUNT_MAX)
        self.assertEqual(count, 614400)
        self.assertEqual(count, 0x96000)
        self.assertLess(count, 1 << m.SAT_COUNT_BITS)
        self.assertEqual(m.saturation_count(pixels, uniform_estimate(0, 0)), 0)

    def test_count_agrees_with_correction(self):
        grid, _ = random_inputs(13)
        rng = np.random.default_rng(14)
        pixels = rng.integers(m.SAMPLE_MIN, m.SAMPLE_MAX + 1, (m.HEIGHT, m.WIDTH, 2))
        clipped = m.clipped_samples(pixels, grid)
        corrected = m.correct_frame(pixels, grid)
        at_limit = (corrected == m.SAMPLE_MIN) | (corrected == m.SAMPLE_MAX)
        self.assertFalse((clipped & ~at_limit).any())
        difference = pixels - m.upsample_frame(grid)
        self.assertEqual(int((at_limit & ~clipped).sum()),
                         int(((difference == m.SAMPLE_MIN) | (difference == m.SAMPLE_MAX)).sum()))
        self.assertGreater(int(clipped[..., 0].sum()), 0)
        self.assertGreater(int(clipped[..., 1].sum()), 0)

    def test_unchanged_frames_count_zero(self):
        pixels = np.full((m.HEIGHT, m.WIDTH, 2), -2048)
        self.assertEqual(m.saturation_count(pixels, None), 0)
        self.assertEqual(int(m.transfer_clips(pixels, None).max()), 0)

        est = uniform_estimate(1, 0)
        flow = m.FrameFlow(release='1.1')
        flow.memory.load_estimate(0, est)
        flow.write_ctrl(m.CTRL_NORTH_EN)
        flow.commit_estimate(0)
        self.assertEqual(flow.north_frame_start(), 'correct')
        flow.north_frame_end(pixels)
        self.assertEqual(flow.reg_read(m.REG_SAT_COUNT), (m.OK, 307200))

        # Bypass with an estimate, then a frame without estimate, then one with no first-pass frame
        flow.commit_estimate(0)
        flow.write_ctrl(m.CTRL_NORTH_EN | m.CTRL_BYPASS)
        self.assertEqual(flow.north_frame_start(), 'pass')
        flow.north_frame_end(pixels)
        self.assertEqual(flow.reg_read(m.REG_SAT_COUNT), (m.OK, 0))
        flow.commit_estimate(0)
        flow.write_ctrl(m.CTRL_NORTH_EN)
        flow.north_frame_start()
        flow.north_frame_end(pixels)
        self.assertEqual(flow.reg_read(m.REG_SAT_COUNT), (m.OK, 307200))
        flow.west_sof()
        self.assertEqual(flow.north_frame_start(), 'pass')
        flow.north_frame_end(pixels)
        self.assertEqual(flow.reg_read(m.REG_SAT_COUNT), (m.OK, 0))
        flow.write_ctrl(m.CTRL_NORTH_EN | m.CTRL_BYPASS)
        self.assertEqual(flow.north_frame_start(), 'phantom')
        flow.north_frame_end(pixels)
        self.assertEqual(flow.reg_read(m.REG_SAT_COUNT), (m.OK, 0))
        self.assertEqual(flow.sequence(), 4 | 4 << 16)

    def test_register(self):
        self.assertEqual(m.FrameFlow().access(m.CMD_REG_READ, m.REG_SAT_COUNT), (m.BAD_ADDRESS, 0))
        with self.assertRaises(ValueError):
            m.FrameFlow(release='2.0')

        flow = m.FrameFlow(release='1.1')
        self.assertEqual(flow.access(m.CMD_REG_READ, m.REG_SAT_COUNT), (m.OK, 0))
        self.assertEqual(flow.access(m.CMD_REG_READ, m.REG_ID), (m.OK, 0x5CE00008))
        pixels = np.full((m.HEIGHT, m.WIDTH, 2), 2047)
        flow.memory.load_estimate(0, uniform_estimate(-1, 0))
        flow.write_ctrl(m.CTRL_NORTH_EN)
        flow.commit_estimate(0)
        flow.commit_estimate(1)
        flow.north_frame_start()
        flow.north_frame_end(pixels)
        self.assertEqual(flow.access(m.CMD_REG_READ, m.REG_SAT_COUNT), (m.OK, 307200))

        # Read-only, kept over a SKIP, 0 after a core reset
        self.assertEqual(flow.access(m.CMD_REG_WRITE, m.REG_SAT_COUNT, 5), (m.BAD_ADDRESS, 5))
        for address in (0x000D, 0x000F, 0x010C, 0xFF0C):
            self.assertEqual(flow.access(m.CMD_REG_READ, address), (m.BAD_ADDRESS, 0))
        self.assertEqual(flow.skip(), 'OK')
        self.assertEqual(flow.reg_read(m.REG_SAT_COUNT), (m.OK, 307200))
        flow.core_reset(True)
        self.assertEqual(flow.access(m.CMD_REG_READ, m.REG_SAT_COUNT), (m.IN_RESET, 0))
        flow.core_reset(False)
        self.assertEqual(flow.reg_read(m.REG_SAT_COUNT), (m.OK, 0))

        # A corrected frame whose estimate or pixels are unknown has no known count
        flow.write_ctrl(m.CTRL_NORTH_EN)
        flow.memory.load_estimate(1, uniform_estimate(-1, 0))
        flow.memory.words[6][3] = None
        flow.commit_estimate(1)
        self.assertEqual(flow.north_frame_start(), 'correct')
        flow.north_frame_end(pixels)
        self.assertEqual(flow.reg_read(m.REG_SAT_COUNT), (m.OK, None))


def run_stream(lanes, engine_time, frames=20, north_delay=200):
    """Drive a flow at 90 frames/s (100 time units a period); returns the accepted frame numbers."""
    flow = m.FrameFlow(lanes)
    flow.write_ctrl(m.CTRL_ENABLE | m.CTRL_NORTH_EN)
    queue = []
    order = [0]

    def schedule(time, name, argument=None):
        order[0] += 1
        heapq.heappush(queue, (time, order[0], name, argument))

    for index in range(frames):
        schedule(100 * index, 'sof')
        schedule(100 * index + 90, 'done')
        schedule(100 * index + north_delay, 'north')

    accepted = []
    running = None
    while queue:
        time, _, name, _ = heapq.heappop(queue)
        if name == 'sof':
            admission = flow.west_sof()
            if admission.result == 'accepted':
                accepted.append(admission.sequence)
        elif name == 'done':
            flow.west_frame_done()
        elif name == 'engine':
            flow.engine_done()
        elif name == 'north':
            if flow.north is not None or flow.north_frame_start() == 'wait':
                schedule(time + 5, 'north')
            else:
                schedule(time + 85, 'north_end')
        elif name == 'north_end':
            flow.north_frame_end()
        if flow.engine is not None and flow.engine != running:
            schedule(time + engine_time, 'engine')
        running = flow.engine
    return accepted, flow


class FrameFlowTest(unittest.TestCase):

    def enabled_flow(self, lanes=8):
        flow = m.FrameFlow(lanes)
        flow.write_ctrl(m.CTRL_ENABLE | m.CTRL_NORTH_EN)
        return flow

    def test_disable_with_frame_pending_still_computes_it(self):
        flow = self.enabled_flow()
        self.assertEqual(flow.west_sof(), ('accepted', 0, 0))
        flow.west_frame_done()
        self.assertEqual(flow.engine.sequence, 0)
        self.assertEqual(flow.west_sof(), ('accepted', 1, 1))
        flow.west_frame_done()
        self.assertEqual(flow.source_state[1], m.SOURCE_FULL)

        flow.write_ctrl(m.CTRL_NORTH_EN)
        self.assertEqual(flow.west_sof().result, 'discarded')
        flow.west_frame_done()
        flow.engine_done()
        self.assertEqual(flow.engine, m.EngineFrame(1, 1, 1, 0))
        flow.engine_done()
        self.assertEqual(flow.estimate_state, [m.ESTIMATE_COMPLETE, m.ESTIMATE_COMPLETE])
        self.assertEqual(flow.drop_count(), 1)
        self.assertEqual(flow.reg_read(m.REG_FRAME_COUNT), (m.OK, 2))

    def test_discarded_frames_keep_their_north_place(self):
        flow = self.enabled_flow()
        flow.west_sof()
        flow.west_frame_done()
        flow.write_ctrl(m.CTRL_NORTH_EN)
        flow.west_sof()
        flow.west_frame_done()
        flow.write_ctrl(m.CTRL_ENABLE | m.CTRL_NORTH_EN)
        flow.west_sof()
        flow.west_frame_done()
        flow.engine_done()
        flow.engine_done()
        self.assertEqual(flow.sequence(), 3)

        self.assertEqual(flow.north_frame_start(), 'correct')
        flow.north_frame_end()
        self.assertEqual(flow.north_frame_start(), 'pass')
        self.assertEqual(flow.estimate_state[1], m.ESTIMATE_COMPLETE)
        flow.north_frame_end()
        self.assertEqual(flow.north_frame_start(), 'correct')
        self.assertEqual(flow.north['estimate'], 1)
        flow.north_frame_end()
        self.assertEqual(flow.sequence(), 3 | 3 << 16)

    def test_malformed_frame_passes_in_order(self):
        flow = self.enabled_flow()
        flow.west_sof()
        self.assertEqual(flow.status() & m.STATUS_BINNING, m.STATUS_BINNING)
        flow.west_sof()
        self.assertEqual(flow.error_count(), 1)
        self.assertEqual(flow.source_state[0], m.SOURCE_FILLING)
        self.assertEqual(flow.north_frame_start(), 'pass')
        flow.north_frame_end()
        self.assertEqual(flow.north_frame_start(), 'wait')

    def test_skip_refused_during_north_frame_and_granted_before(self):
        flow = self.enabled_flow()
        self.assertEqual(flow.skip(), 'REFUSED')
        for _ in range(2):
            flow.west_sof()
            flow.west_frame_done()
        self.assertEqual(flow.skip(), 'REFUSED')
        flow.engine_done()
        self.assertEqual(flow.north_frame_start(), 'correct')
        self.assertEqual(flow.skip(), 'REFUSED')
        flow.north_frame_end()

        flow.engine_done()
        self.assertEqual(flow.skip(), 'OK')
        self.assertEqual(flow.estimate_state, [m.ESTIMATE_FREE, m.ESTIMATE_FREE])
        self.assertEqual(flow.sequence() >> 16, 2)
        self.assertEqual(flow.reg_write(m.REG_COMMAND, m.OP_SKIP), m.REFUSED)

        flow.write_ctrl(m.CTRL_NORTH_EN)
        flow.west_sof()
        flow.west_frame_done()
        self.assertEqual(flow.north_frame_start(), 'pass')
        self.assertEqual(flow.skip(), 'REFUSED')
        flow.north_frame_end()
        flow.west_sof()
        self.assertEqual(flow.skip(), 'OK')
        self.assertEqual(flow.sequence(), 4 | 4 << 16)

    def test_lanes4_accepts_every_other_frame(self):
        accepted, flow = run_stream(4, 180)
        self.assertEqual(accepted, list(range(0, 20, 2)))
        self.assertEqual(flow.drop_count(), 10)

    def test_first_free_buffer_would_misalign(self):
        accepted, _ = run_stream(8, 180)
        self.assertEqual(accepted[:5], [0, 1, 3, 5, 7])
        accepted, _ = run_stream(8, 90)
        self.assertEqual(accepted, list(range(20)))

    def test_phantom_and_bypass(self):
        flow = self.enabled_flow()
        self.assertEqual(flow.north_frame_start(), 'wait')
        flow.write_ctrl(m.CTRL_ENABLE | m.CTRL_NORTH_EN | m.CTRL_BYPASS)
        self.assertEqual(flow.north_frame_start(), 'phantom')
        flow.north_frame_end()
        self.assertEqual(flow.sequence(), 0)

        flow.west_sof()
        flow.west_frame_done()
        self.assertEqual(flow.north_frame_start(), 'wait')
        flow.engine_done()
        self.assertEqual(flow.north_frame_start(), 'pass')
        self.assertEqual(flow.estimate_state[0], m.ESTIMATE_CORRECTING)
        flow.north_frame_end()
        self.assertEqual(flow.estimate_state[0], m.ESTIMATE_FREE)
        flow.write_ctrl(m.CTRL_ENABLE)
        self.assertEqual(flow.north_frame_start(), 'wait')

    def test_commits(self):
        flow = self.enabled_flow()
        self.assertEqual(flow.commit_estimate(1), 'OK')
        self.assertEqual(flow.commit_estimate(1), 'REFUSED')
        flow.west_sof()
        self.assertEqual(flow.commit_source(1), 'REFUSED')
        flow.west_frame_done()
        self.assertEqual(flow.commit_source(1), 'OK')
        self.assertEqual(flow.sequence(), 3)
        self.assertEqual(flow.engine.sequence, 1)
        self.assertEqual(flow.north_frame_start(), 'correct')
        self.assertEqual(flow.north['estimate'], 1)
        self.assertEqual(flow.status() & 0x7FF, m.STATUS_NORTH | m.STATUS_ENGINE | 3 << 6 | 1 << 4 | 2 << 2 | 3)
        self.assertEqual(flow.command(0), 'REFUSED')

    def test_registers_and_window(self):
        flow = m.FrameFlow(4)
        self.assertEqual(flow.access(m.CMD_REG_READ, m.REG_ID), (m.OK, 0x5CE00004))
        self.assertEqual(flow.access(m.CMD_REG_WRITE, m.REG_ID, 1), (m.BAD_ADDRESS, 1))
        self.assertEqual(flow.access(m.CMD_REG_WRITE, m.REG_WALK_START, 480), (m.REFUSED, 480))
        self.assertEqual(flow.access(m.CMD_REG_WRITE, m.REG_WALK_START, 479), (m.OK, 479))
        self.assertEqual(flow.access(m.CMD_REG_WRITE, m.REG_CTRL, 0xFF), (m.OK, 0xFF))
        self.assertEqual(flow.access(m.CMD_REG_READ, m.REG_CTRL), (m.OK, 7))
        self.assertEqual(flow.access(m.CMD_REG_READ, 0x000C), (m.BAD_ADDRESS, 0))
        self.assertEqual(flow.access(0x05, 0), (m.BAD_COMMAND, 0))

        address = m.mem_addr(4, 3, 0)
        for slice_index in range(8):
            status, _ = flow.access(m.CMD_MEM_WRITE, address + slice_index, 0x100 + slice_index)
            self.assertEqual(status, m.OK)
        self.assertEqual(flow.access(m.CMD_MEM_READ, address + 5), (m.OK, 0x105))
        flow.access(m.CMD_MEM_WRITE, m.mem_addr(5, 9, 7), 0xABCD)
        self.assertEqual(flow.access(m.CMD_MEM_READ, m.mem_addr(5, 9, 2)), (m.OK, 0x102))
        self.assertEqual(flow.access(m.CMD_MEM_READ, m.mem_addr(8, 0, 1))[0], m.BAD_ADDRESS)
        self.assertEqual(flow.access(m.CMD_MEM_READ, m.mem_addr(16, 128, 0))[0], m.BAD_ADDRESS)
        self.assertEqual(flow.access(m.CMD_MEM_READ, m.mem_addr(17, 0, 0))[0], m.BAD_ADDRESS)
        flow.west_sof()
        self.assertEqual(flow.access(m.CMD_MEM_WRITE, m.mem_addr(2, 0, 0), 1)[0], m.BUSY)
        self.assertEqual(flow.access(m.CMD_MEM_READ, m.mem_addr(16, 0, 1))[0], m.BUSY)

        flow.core_reset(True)
        self.assertEqual(flow.access(m.CMD_REG_READ, m.REG_ID), (m.IN_RESET, 0))
        flow.core_reset(False)
        self.assertEqual(flow.access(m.CMD_REG_READ, m.REG_CTRL), (m.OK, 0))
        self.assertEqual(flow.access(m.CMD_MEM_READ, address + 5), (m.OK, 0x105))

    def test_ring_packets(self):
        packet = m.request(m.CMD_MEM_WRITE, 0x1234, 0xDEADBEEF, hop=2)
        self.assertEqual(packet, bytes([2, 3, 0x12, 0x34, 0xDE, 0xAD, 0xBE, 0xEF]))
        self.assertEqual(m.forward(packet)[0], 1)
        self.assertIsNone(m.forward(m.request(1, 0)))
        answer = m.response(m.OK, 0x1234, 7)
        self.assertEqual(m.forward(answer), answer)
        self.assertEqual(m.parse_response(answer), (m.OK, 0x1234, 7))
        self.assertEqual(m.split_mem_addr(m.mem_addr(16, 127, 1)), (16, 127, 1))
        flow = m.FrameFlow()
        self.assertEqual(m.parse_response(flow.ring_packet(m.request(m.CMD_REG_READ, 0))),
                         (m.OK, 0, 0x5CE00008))

    def test_data_follows_the_flow(self):
        grid, k = random_inputs(12)
        flow = self.enabled_flow()
        flow.memory.load_kernels(k)
        flow.memory.load_source(1, grid)
        flow.reg_write(m.REG_WALK_START, 230)
        self.assertEqual(flow.commit_source(1), 'OK')
        flow.engine_done()
        est = flow.memory.estimate(0)
        mask = np.ma.getmaskarray(est)
        self.assertTrue(mask[:28].all() and mask[28, :60].all())
        self.assertFalse(mask[28, 60:].any() or mask[29:].any())
        expected = m.estimate(grid, k)
        np.testing.assert_array_equal(est[28, 60:], expected[28, 60:])
        np.testing.assert_array_equal(est[29:], expected[29:])
        self.assertEqual(flow.reg_read(m.REG_PAIR_COUNT), (m.OK, 1250))


if __name__ == '__main__':
    unittest.main()
