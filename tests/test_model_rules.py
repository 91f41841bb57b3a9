"""Unit tests of the reference model's releases 1.5 and 1.6: the COMMIT_ESTIMATE rule."""
import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), '..', 'model'))
import sce_model as m  # noqa: E402


def binning_flow(release):
    flow = m.FrameFlow(release=release)
    flow.access(m.CMD_REG_WRITE, m.REG_CTRL, m.CTRL_ENABLE | m.CTRL_NORTH_EN)
    admission = flow.west_sof()
    assert admission.result == 'accepted'
    return flow


class CommitEstimateOrder(unittest.TestCase):
    def test_refused_while_a_frame_is_binned(self):
        for release in ('1.5', '1.6'):
            flow = binning_flow(release)
            self.assertEqual(flow.commit_estimate(0), 'REFUSED')
            self.assertEqual(flow.commit_estimate(1), 'REFUSED')
            flow.west_frame_done()
            self.assertIsNotNone(flow.engine)
            self.assertEqual(flow.commit_estimate(1), 'OK')

    def test_refused_while_a_source_is_full(self):
        flow = m.FrameFlow(release='1.5', auto_start=False)
        self.assertEqual(flow.commit_source(0), 'OK')
        self.assertEqual(flow.commit_estimate(0), 'REFUSED')
        flow.engine_start()
        self.assertEqual(flow.commit_estimate(1), 'OK')

    def test_granted_with_both_sources_free(self):
        for release in ('1.5', '1.6'):
            flow = m.FrameFlow(release=release)
            self.assertEqual(flow.commit_estimate(1), 'OK')
            self.assertEqual(flow.commit_estimate(1), 'REFUSED')

    def test_earlier_releases_lose_the_frame(self):
        # Both buffers given to newer numbers: the binned frame never starts
        for release in ('1.1', '1.4'):
            flow = binning_flow(release)
            self.assertEqual(flow.commit_estimate(0), 'OK')
            self.assertEqual(flow.commit_estimate(1), 'OK')
            flow.west_frame_done()
            self.assertIsNone(flow.engine)
            self.assertEqual(flow.north_frame_start(), 'wait')

    def test_north_order_goes_on(self):
        flow = binning_flow('1.5')
        self.assertEqual(flow.commit_estimate(0), 'REFUSED')
        flow.west_frame_done()
        flow.engine_done()
        self.assertEqual(flow.north_frame_start(), 'correct')


if __name__ == '__main__':
    unittest.main()
