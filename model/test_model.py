#!/usr/bin/env python3
# =============================================================================
# test_model.py : hand-worked checks of the reference model
# =============================================================================

import unittest

from rrp_model import (
    BX_RST_N, CORNERS, CROSSINGS, CTRL, ERR_NO_ACCEPT, ERR_WORD, FAST,
    NUM_BINS, THRESHOLD, Model, Stimulus, Transfer, candidate,
    candidate_fields, find_vertices, object_fields, object_word,
    request_word, table_word, vertex_range, window_sums,
)


class Formats(unittest.TestCase):

    def test_candidate_fields(self):
        bits = candidate(0x2AB, 0x55, 0x3C)
        self.assertEqual(bits, 0x2AB << 14 | 0x55 << 7 | 0x3C)
        self.assertEqual(candidate_fields(bits), (0x2AB, 0x55, 0x3C))

    def test_object_fields(self):
        bits = object_word(0x41, 0x12, 0x1F, 0x155, 0x2AA)
        self.assertEqual(bits >> 32, 0x41)
        self.assertEqual(bits >> 25 & 0x7F, 0x12)
        self.assertEqual(bits >> 20 & 0x1F, 0x1F)
        self.assertEqual(object_fields(bits), (0x41, 0x12, 0x1F, 0x155, 0x2AA))


class Histogram(unittest.TestCase):

    def test_window_ends_have_fewer_terms(self):
        sums = [0] * NUM_BINS
        sums[0] = 5
        sums[127] = 7
        windows = window_sums(sums)
        self.assertEqual(windows[0:3], [5, 5, 5])
        self.assertEqual(windows[3], 0)
        self.assertEqual(windows[125:128], [7, 7, 7])

    def test_vertex_ranges(self):
        self.assertEqual(vertex_range(0), (0, 23))
        self.assertEqual(vertex_range(64), (496, 535))
        self.assertEqual(vertex_range(127), (1000, 1023))

    def test_ties_and_masks(self):
        sums = [0] * NUM_BINS
        sums[40] = 10
        sums[49] = 10
        sums[58] = 9
        windows = window_sums(sums)
        # bin 40 gives windows 38 to 42, the lowest wins and masks 34 to 42
        self.assertEqual(find_vertices(windows, 1), [38, 47, 56])
        self.assertEqual(find_vertices(windows, 10), [38, 47])
        self.assertEqual(find_vertices(windows, 11), [])

    def test_shared_window_wins(self):
        sums = [0] * NUM_BINS
        sums[49] = 10
        sums[53] = 9
        self.assertEqual(find_vertices(window_sums(sums), 1), [51])

    def test_empty_crossing_has_no_vertex(self):
        self.assertEqual(find_vertices([0] * NUM_BINS, 1), [])


class Requests(unittest.TestCase):

    def test_worked_word(self):
        table = [None] * 512
        for layer in range(4):
            table[layer << 7 | 3] = table_word(-100, 0)
            table[layer << 7 | 4] = table_word(0, 200)
        objects = [0, 0, object_word(3, 4, 5, 500, 520)]
        word, used = request_word(0xABC, 1, 2, [10, 64], objects, table)
        # lo 500 - 100 + 512 = 912 is row 14, hi 520 + 200 + 512 = 1232 row 19
        rows = 0
        for layer in range(4):
            rows |= (19 << 5 | 14) << (10 * layer)
        expected = 0xABC << 52 | 2 << 49 | 1 << 47 | 5 << 41 | 1 << 40 | rows
        self.assertEqual(word, expected)
        self.assertEqual(len(used), 8)

    def test_rows_clamp_and_floor(self):
        table = [table_word(-2000, 3000)] * 512
        objects = [object_word(0, 0, 0, 0, 1023)]
        word, _ = request_word(1, 0, 0, [64], objects, table)
        for layer in range(4):
            self.assertEqual(word >> (10 * layer) & 0x1F, 0)
            self.assertEqual(word >> (10 * layer + 5) & 0x1F, 31)
        self.assertEqual(word >> 40 & 1, 0)

    def test_empty_pairs(self):
        table = [table_word(0, 0)] * 512
        objects = [object_word(0, 0, 3, 700, 600)]
        word, _ = request_word(7, 0, 0, [64], objects, table)
        self.assertEqual(word, 7 << 52 | 1 << 46)
        word, _ = request_word(7, 1, 0, [64], objects, table)
        self.assertEqual(word, 7 << 52 | 1 << 47 | 1 << 46)


class Crossing(unittest.TestCase):

    @staticmethod
    def run_full_bin(threshold, enable=1):
        """Every lane hits bin 70 in all 48 words at weight 127."""
        stim = Stimulus("full bin", 480)
        stim.resets = [(kind, 0, 4) for kind in range(3)]
        stim.transfers = [
            Transfer(20, 60, True, THRESHOLD, threshold),
            Transfer(20, 84, True, CTRL, enable),
        ]
        stim.accepts = [(270, 0x123)]
        data = 0
        for lane in range(4):
            data |= candidate(567, 127, 9) << (24 * lane)
        for offset in range(48):
            stim.words[290 + offset] = (0xF, int(offset == 0),
                                        int(offset == 47), data)
        return Model(stim, FAST).run()

    def test_saturated_bin_sum_is_1020(self):
        model = self.run_full_bin(1020)
        crossing = model.crossings[0]
        self.assertEqual(crossing.counts[0][70], 255)
        self.assertEqual(crossing.bin_sums[70], 1020)
        self.assertEqual(crossing.windows[68:73], [1020] * 5)
        self.assertEqual(crossing.windows[67], 0)
        self.assertEqual(crossing.vertices, [68])
        self.assertEqual(model.requests[290 + 120][0] >> 52, 0x123)
        self.assertEqual(len(model.requests), 32)

    def test_threshold_one_above(self):
        model = self.run_full_bin(1021)
        self.assertEqual(model.crossings[0].vertices, [])
        self.assertTrue(all(word >> 46 & 1
                            for word, _, _ in model.requests.values()))

    def test_disabled_crossing_counts_its_words(self):
        model = self.run_full_bin(1020, enable=0)
        self.assertEqual(model.crossings, [])
        self.assertEqual(model.requests, {})
        self.assertEqual(model.counter(ERR_WORD, 479), 48)
        self.assertEqual(model.counter(CROSSINGS, 479), 0)


class BunchCrossingReset(unittest.TestCase):

    @staticmethod
    def run_first_word(offset):
        """bx_rst_n falls after edge 599, a first word at edge 600 + offset."""
        stim = Stimulus("bx reset", 800)
        stim.resets = [(kind, 0, 4) for kind in range(3)]
        stim.resets.append((BX_RST_N, 600, 606))
        stim.transfers = [Transfer(20, 60, True, CTRL, 1)]
        stim.accepts = [(540, 0x2B7)]
        stim.words[600 + offset] = (0, 1, 1, 0)
        return [Model(stim, corner).run() for corner in CORNERS]

    def test_first_word_before_the_fall(self):
        for model in self.run_first_word(-1):
            self.assertEqual([crossing.number for crossing in model.crossings],
                             [0x2B7])
            self.assertEqual(len(model.requests), 32)
            self.assertEqual(model.counter(CROSSINGS, 799), 1)
            self.assertEqual(model.counter(ERR_NO_ACCEPT, 799), 0)

    def test_first_word_at_first_edge_after_the_fall(self):
        for model in self.run_first_word(0):
            self.assertEqual([crossing.number for crossing in model.crossings],
                             [0x2B7])
            self.assertEqual(len(model.requests), 32)
            self.assertEqual(model.counter(CROSSINGS, 799), 1)
            self.assertEqual(model.counter(ERR_NO_ACCEPT, 799), 0)

    def test_first_word_at_second_edge_after_the_fall(self):
        fast, slow = self.run_first_word(1)
        self.assertEqual(fast.crossings, [])
        self.assertEqual(fast.counter(CROSSINGS, 799), 0)
        self.assertEqual([crossing.number for crossing in slow.crossings],
                         [0x2B7])
        self.assertEqual(slow.counter(CROSSINGS, 799), 1)

    def test_first_word_at_third_edge_after_the_fall(self):
        for model in self.run_first_word(2):
            self.assertEqual(model.crossings, [])
            self.assertEqual(model.requests, {})
            self.assertEqual(model.counter(CROSSINGS, 799), 0)
            self.assertEqual(model.counter(ERR_NO_ACCEPT, 799), 0)

    def test_ready_reads_0_from_fifth_edge_after_the_fall(self):
        fast, slow = self.run_first_word(-1)
        self.assertEqual(fast.status[601] & 1, 1)
        self.assertEqual(fast.status[602] & 1, 0)
        self.assertEqual(slow.status[603] & 1, 1)
        self.assertEqual(slow.status[604] & 1, 0)


if __name__ == "__main__":
    unittest.main()
