"""Unit tests of the reference model's release 1.4: CLEAR_COUNTS and REVISION.

Run with python3 -m unittest tests/test_model_clear.py (make model-tests runs
tests/test_model.py only).
"""

import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..'))

from model import sce_model as m  # noqa: E402

EARLIER = ('1.0', '1.1', '1.2', '1.3')


def counted_flow(release, drops=3, errors=2):
    """A flow with `drops` discarded and `errors` malformed first-pass frames, nothing being received."""
    flow = m.FrameFlow(release=release)
    for _ in range(drops):
        flow.west_sof()
    flow.write_ctrl(m.CTRL_ENABLE)
    for _ in range(errors):
        flow.west_sof()
        flow.west_malformed()
    return flow


def counts(flow):
    return (flow.access(m.CMD_REG_READ, m.REG_DROP_COUNT), flow.access(m.CMD_REG_READ, m.REG_ERROR_COUNT))


def registers(flow):
    """Everything a clear must leave, as read through the ring."""
    addresses = (m.REG_ID, m.REG_CTRL, m.REG_WALK_START, m.REG_STATUS, m.REG_COMMAND, m.REG_SEQUENCE,
                 m.REG_PAIR_COUNT, m.REG_FRAME_COUNT, m.REG_SAT_COUNT)
    return [flow.access(m.CMD_REG_READ, address) for address in addresses]


class Revision(unittest.TestCase):
    def test_id(self):
        for release in EARLIER:
            self.assertEqual(m.FrameFlow(release=release).access(m.CMD_REG_READ, m.REG_ID), (m.OK, 0x5CE00008))
            self.assertEqual(m.FrameFlow(4, release=release).id_value(), 0x5CE00004)
        self.assertEqual(m.FrameFlow(release='1.4').access(m.CMD_REG_READ, m.REG_ID), (m.OK, 0x5CE00108))
        self.assertEqual(m.FrameFlow(4, release='1.4').access(m.CMD_REG_READ, m.REG_ID), (m.OK, 0x5CE00104))
        self.assertEqual(m.FrameFlow(release='1.5').access(m.CMD_REG_READ, m.REG_ID), (m.OK, 0x5CE00008))
        self.assertEqual(m.FrameFlow(release='1.6').access(m.CMD_REG_READ, m.REG_ID), (m.OK, 0x5CE00108))
        self.assertEqual(m.FrameFlow().id_value(), 0x5CE00008)
        with self.assertRaises(ValueError):
            m.FrameFlow(release='1.7')

    def test_telling_releases_apart(self):
        # ID bits 15..8 at 1 is release 1.4 or 1.6; with 0, SAT_COUNT answers OK from 1.1 on
        for release in m.RELEASES:
            flow = m.FrameFlow(release=release)
            revision = (flow.access(m.CMD_REG_READ, m.REG_ID)[1] >> 8) & 0xFF
            sat = flow.access(m.CMD_REG_READ, m.REG_SAT_COUNT)[0]
            told = '1.4 or 1.6' if revision == 1 else ('1.0' if sat == m.BAD_ADDRESS else '1.1 to 1.3 or 1.5')
            self.assertEqual(told, {'1.0': '1.0', '1.4': '1.4 or 1.6', '1.6': '1.4 or 1.6'}.get(release, '1.1 to 1.3 or 1.5'))


class EarlierReleases(unittest.TestCase):
    def test_operation_0_refused(self):
        for release in EARLIER:
            flow = counted_flow(release)
            kept = registers(flow)
            for value in (0x0, 0x10, 0xFFFFFFEC):
                self.assertEqual(flow.access(m.CMD_REG_WRITE, m.REG_COMMAND, value), (m.REFUSED, value))
                self.assertEqual(flow.command(value), 'REFUSED')
            self.assertEqual(counts(flow), ((m.OK, 3), (m.OK, 2)))
            self.assertEqual(registers(flow), kept)

    def test_same_function_as_1_1(self):
        # One script on 1.1, 1.2 and 1.3 gives the same answers
        def script(release):
            flow = counted_flow(release)
            answers = [flow.command(op | buffer << 4) for op in range(4) for buffer in (0, 1)]
            flow.west_sof()
            return answers, counts(flow), registers(flow), flow.status(), flow.sequence()
        reference = script('1.1')
        for release in ('1.2', '1.3'):
            self.assertEqual(script(release), reference)


class ClearCounts(unittest.TestCase):
    def test_clear(self):
        flow = counted_flow('1.4')
        flow.write_ctrl(m.CTRL_ENABLE | m.CTRL_NORTH_EN)
        flow.reg_write(m.REG_WALK_START, 123)
        flow.west_sof()
        self.assertEqual(counts(flow), ((m.OK, 3), (m.OK, 2)))
        kept = registers(flow)
        self.assertEqual(flow.access(m.CMD_REG_WRITE, m.REG_COMMAND, 0), (m.OK, 0))
        self.assertEqual(counts(flow), ((m.OK, 0), (m.OK, 0)))
        self.assertEqual(registers(flow), kept)
        # The frame being received is still received, and ends malformed at the next west_sof
        flow.west_sof()
        self.assertEqual(counts(flow), ((m.OK, 0), (m.OK, 1)))

    def test_bit_4_and_above_have_no_effect(self):
        for value in (0x10, 0xFFFFFFEC, 0xFFFFFFFC, 0x8):
            flow = counted_flow('1.4')
            self.assertEqual(flow.access(m.CMD_REG_WRITE, m.REG_COMMAND, value), (m.OK, value))
            self.assertEqual(counts(flow), ((m.OK, 0), (m.OK, 0)))

    def test_other_operations_leave_the_counts(self):
        flow = counted_flow('1.4')
        flow.west_sof()
        self.assertEqual(flow.command(m.OP_SKIP), 'OK')
        self.assertEqual(flow.command(m.OP_COMMIT_SOURCE), 'REFUSED')
        self.assertEqual(flow.command(m.OP_COMMIT_ESTIMATE | 0x10), 'OK')
        self.assertEqual(flow.command(m.OP_COMMIT_ESTIMATE | 0x10), 'REFUSED')
        self.assertEqual(flow.command(m.OP_SKIP | 0x10), 'OK')
        self.assertEqual(flow.access(m.CMD_REG_WRITE, m.REG_DROP_COUNT, 0), (m.BAD_ADDRESS, 0))
        self.assertEqual(counts(flow), ((m.OK, 3), (m.OK, 2)))

    def test_event_at_the_clear_edge(self):
        # An event at edge C is called before the clear and is lost; one at C + 1 after it counts 1
        flow = counted_flow('1.4')
        flow.write_ctrl(0)
        flow.west_sof()
        flow.command(m.OP_CLEAR_COUNTS)
        self.assertEqual(counts(flow), ((m.OK, 0), (m.OK, 0)))
        flow.west_sof()
        self.assertEqual(counts(flow), ((m.OK, 1), (m.OK, 0)))

        flow = counted_flow('1.4')
        flow.west_sof()
        flow.west_malformed()
        flow.command(m.OP_CLEAR_COUNTS)
        self.assertEqual(counts(flow), ((m.OK, 0), (m.OK, 0)))
        flow.west_sof()
        flow.command(m.OP_CLEAR_COUNTS)
        flow.west_malformed()
        self.assertEqual(counts(flow), ((m.OK, 0), (m.OK, 1)))

        # A west_sof that ends a frame being received, with ENABLE clear: both counts at one edge
        flow = counted_flow('1.4')
        flow.west_sof()
        flow.write_ctrl(0)
        flow.command(m.OP_CLEAR_COUNTS)
        flow.west_sof()
        self.assertEqual(counts(flow), ((m.OK, 1), (m.OK, 1)))

    def test_saturated_counts(self):
        flow = m.FrameFlow(release='1.4')
        for _ in range(0x10004):
            flow.west_sof()
        flow.write_ctrl(m.CTRL_ENABLE)
        for _ in range(0x10004):
            flow.west_sof()
        self.assertEqual(counts(flow), ((m.OK, 0xFFFF), (m.OK, 0xFFFF)))
        flow.write_ctrl(0)
        self.assertEqual(flow.command(m.OP_CLEAR_COUNTS), 'OK')
        self.assertEqual(counts(flow), ((m.OK, 0), (m.OK, 0)))
        flow.west_sof()
        self.assertEqual(counts(flow), ((m.OK, 1), (m.OK, 1)))

    def test_back_to_back(self):
        flow = counted_flow('1.4')
        flow.write_ctrl(0)
        self.assertEqual(flow.command(m.OP_CLEAR_COUNTS), 'OK')
        flow.west_sof()
        self.assertEqual(flow.command(m.OP_CLEAR_COUNTS), 'OK')
        self.assertEqual(counts(flow), ((m.OK, 0), (m.OK, 0)))
        self.assertEqual(flow.command(m.OP_CLEAR_COUNTS), 'OK')
        self.assertEqual(counts(flow), ((m.OK, 0), (m.OK, 0)))

    def test_core_reset(self):
        flow = counted_flow('1.4')
        flow.core_reset(True)
        self.assertEqual(flow.access(m.CMD_REG_WRITE, m.REG_COMMAND, 0), (m.IN_RESET, 0))
        flow.core_reset(False)
        self.assertEqual(flow.access(m.CMD_REG_WRITE, m.REG_COMMAND, 0), (m.OK, 0))
        self.assertEqual(counts(flow), ((m.OK, 0), (m.OK, 0)))
        flow.west_sof()
        self.assertEqual(counts(flow), ((m.OK, 1), (m.OK, 0)))

    def test_ring_packet(self):
        flow = counted_flow('1.4')
        answer = flow.ring_packet(m.request(m.CMD_REG_WRITE, m.REG_COMMAND, 0x10))
        self.assertEqual(m.parse_response(answer), (m.OK, m.REG_COMMAND, 0x10))
        self.assertEqual(m.parse_response(flow.ring_packet(m.request(m.CMD_REG_READ, m.REG_ID))),
                         (m.OK, m.REG_ID, 0x5CE00108))


if __name__ == '__main__':
    unittest.main()
