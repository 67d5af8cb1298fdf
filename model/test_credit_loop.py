"""Unit tests of the credit loop model."""

import random
import unittest

import credit_loop as loop


def index(bank, row):
    return (row << 3) | bank


def issue_cycles(chunks, credits, cycles):
    block = loop.Block(chunks, credits)
    block.run(cycles)
    return block.issue_log


class WalkerIssue(unittest.TestCase):
    def test_two_copies_a_bank_and_the_rest_waits(self):
        chunk = loop.Chunk([index(2, 0), index(2, 1), index(2, 2), index(3, 0), index(4, 0), index(5, 0)])
        self.assertEqual(issue_cycles([chunk], 11, 4), [5, 1, 0, 0])

    def test_one_credit_sends_only_the_first_copy(self):
        chunk = loop.Chunk([index(0, 0), index(0, 3)])
        log = issue_cycles([chunk], 1, 10)
        self.assertEqual(log[0], 1)
        self.assertEqual(sum(log), 2)

    def test_credit_comes_back_after_seven_cycles(self):
        # issue at 0, lanes, middle and bank stage, queue issue at 4, credit register, return
        # register, walker counter, issue again at 7
        chunks = [loop.Chunk([index(0, 2 * row)]) for row in range(4)]
        log = issue_cycles(chunks, 1, 30)
        self.assertEqual([cycle for cycle, copies in enumerate(log) if copies], [0, 7, 14, 21])


class Queue(unittest.TestCase):
    def test_update_merges_into_a_waiting_entry(self):
        queue = loop.BankQueue()
        queue.cycle((2, 4))
        self.assertEqual([entry.row for entry in queue.entries], [4, 2])
        queue.cycle((2, None))
        self.assertEqual(queue.merges, 1)
        self.assertEqual(queue.credit, 2)
        self.assertEqual([entry.row for entry in queue.entries], [2])

    def test_same_row_pair_takes_one_entry(self):
        queue = loop.BankQueue()
        queue.cycle((6, 6))
        self.assertEqual(len(queue.entries), 1)
        self.assertEqual(queue.credit, 1)

    def test_read_returns_no_credit(self):
        queue = loop.BankQueue()
        queue.cycle((None, None), read_row=9)
        queue.cycle((None, None))
        self.assertTrue(queue.entries[0].read)
        self.assertTrue(queue.cycle((None, None)))
        self.assertEqual(queue.credit, 0)

    def test_overflow_is_counted(self):
        queue = loop.BankQueue(depth=2)
        queue.cycle((0, 2))
        queue.cycle((4, 6))
        self.assertEqual(queue.peak_demand, 4)
        self.assertEqual(queue.overflows, 1)


class PeakDemand(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.release = loop.peak_search(loop.RELEASE_CREDITS, 1)
        cls.sixteen = loop.peak_search(16, loop.CORE_READ_GAP)
        cls.seventeen = loop.peak_search(17, loop.CORE_READ_GAP)

    def test_release_queue_figures(self):
        demand, held, lane, _, _ = self.release
        self.assertEqual((held, lane), (8, 7))
        self.assertEqual(demand, 9)

    def test_core_read_spacing(self):
        self.assertEqual(self.sixteen[0], loop.QUEUE_DEPTH)
        self.assertEqual(self.seventeen[0], loop.QUEUE_DEPTH + 1)

    def test_peaks_replay_on_the_cycle_model(self):
        for credits, result, gap in ((11, self.release, 1), (16, self.sixteen, 6), (17, self.seventeen, 6)):
            with self.subTest(credits=credits):
                queue = loop.replay_choices(credits, result[3], gap)
                self.assertEqual(queue.peak_demand, result[0])
                self.assertEqual(queue.overflows > 0, result[0] > loop.QUEUE_DEPTH)

    def test_repeated_rows_reach_no_more(self):
        generator = random.Random(3)

        def choose(cycle, credit):
            count = generator.randrange(min(2, credit) + 1)
            rows = [generator.randrange(6) for _ in range(count)]
            return rows, generator.randrange(6) if generator.randrange(4) == 0 else None

        queue = loop.drive_bank(loop.RELEASE_CREDITS, choose, 4000, read_gap=1)
        self.assertGreater(queue.merges, 100)
        self.assertLessEqual(queue.peak_demand, self.release[0])
        self.assertLessEqual(queue.peak_held, self.release[1])
        self.assertLessEqual(queue.peak_lane, self.release[2])

    def test_spending_more_than_the_credits_is_refused(self):
        with self.assertRaises(ValueError):
            loop.drive_bank(1, lambda cycle, credit: ([0, 2], None), 1)


class Figures(unittest.TestCase):
    def test_hot_bank(self):
        figures, block = loop.hot_bank_figure(loop.RELEASE_CREDITS)
        self.assertAlmostEqual(figures[0], 1.496, places=3)
        self.assertEqual(block.queues[loop.HOT_BANK].overflows, 0)
        figures, _ = loop.hot_bank_figure(14)
        self.assertAlmostEqual(figures[0], 2.0, places=3)

    def test_workload(self):
        figure, block = loop.workload_figure(1, loop.RELEASE_CREDITS)
        self.assertGreater(figure, 4.6)
        self.assertLess(figure, 5.2)
        self.assertEqual(sum(queue.overflows for queue in block.queues), 0)


if __name__ == "__main__":
    unittest.main()
