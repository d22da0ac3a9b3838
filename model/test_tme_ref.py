# ============================================================================
# test_tme_ref.py               Hand-worked checks of the reference model
# ============================================================================

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tme_ref as ref

ANY_SRC = ref.SRC_ANY
ANY_TAG = ref.TAG_ANY


def key(context, source, tag):
    return ref.make_key(context, source, tag)


class BeatTest(unittest.TestCase):
    def test_match_beat(self):
        beat = ref.result_beat(0x12345678, True, 0x3FF, 5, 0xABC)
        self.assertEqual(beat, 0x8ABC17FF12345678)

    def test_no_match_beat_clears_slot(self):
        beat = ref.result_beat(0x00000001, False, 0x155, 7, 0x1001)
        self.assertEqual(beat, 0x00011C0000000001)

    def test_header_beat(self):
        beat = ref.header_beat(0x0001000200000003, 0xCAFE0001, reserved=0xFFFFFFFF)
        self.assertEqual(beat, 0xFFFFFFFFCAFE00010001000200000003)

    def test_decode(self):
        fields = ref.decode_result(0x8ABC17FF12345678)
        self.assertEqual((fields["match"], fields["horizon"], fields["tile"], fields["slot"]),
                         (1, 0xABC, 5, 0x3FF))
        self.assertEqual(fields["zero_47_45"] + fields["zero_62_60"], 0)


class MatchTest(unittest.TestCase):
    def test_table(self):
        header = key(0x0011, 0x0002, 0x00000030)
        table = [
            (key(0x0011, 0x0002, 0x00000030), True),
            (key(0x0011, ANY_SRC, 0x00000030), True),
            (key(0x0011, 0x0002, ANY_TAG), True),
            (key(0x0011, ANY_SRC, ANY_TAG), True),
            (key(0x0011, 0x0003, ANY_TAG), False),
            (key(0x0019, ANY_SRC, ANY_TAG), False),
            (key(0x0011, ANY_SRC, 0x00000031), False),
        ]
        for entry, expected in table:
            self.assertEqual(ref.matches(entry, header), expected, hex(entry))

    def test_wildcard_header_is_literal(self):
        header = key(0x0001, ANY_SRC, ANY_TAG)
        self.assertFalse(ref.matches(key(0x0001, 0x0002, 0x00000003), header))
        self.assertTrue(ref.matches(key(0x0001, ANY_SRC, ANY_TAG), header))

    def test_reserved_context_never_matches(self):
        self.assertFalse(ref.matches(key(0xFFFF, ANY_SRC, ANY_TAG), key(0xFFFF, 1, 1)))

    def test_visibility_window(self):
        self.assertTrue(ref.visible(0x000, 0xFFF))
        self.assertFalse(ref.visible(0x005, 0x005))
        self.assertTrue(ref.visible(0x805, 0x005))
        self.assertFalse(ref.visible(0x806, 0x005))


class EngineTest(unittest.TestCase):
    def setUp(self):
        self.engine = ref.Engine()

    def test_same_cycle_entry_first(self):
        outcomes, results = self.engine.step(7, entries=[key(2, 1, 1)], headers=[(key(2, 1, 1), 9)])
        self.assertEqual(outcomes[0][0], ref.POSTED)
        self.assertEqual(results[0].beat, 0x8001080000000009)

    def test_entry_after_header_is_invisible(self):
        first = self.engine.header(key(1, 2, 10), 1, cycle=10)
        self.engine.entry(key(1, 2, 10), cycle=20)
        second = self.engine.header(key(1, 2, 10), 2, cycle=30)
        self.assertEqual(first.beat, 0x0000040000000001)
        self.assertEqual(second.beat, 0x8001040000000002)

    def test_earliest_wins_and_claims(self):
        self.engine.entry(key(4, 5, 7), cycle=0)
        self.engine.entry(key(4, ANY_SRC, 7), cycle=2)
        slots = [self.engine.header(key(4, 5, 7), n, cycle=10 + n).slot for n in range(3)]
        matched = [self.engine.results[n].match for n in range(3)]
        self.assertEqual(slots, [0, 1, 0])
        self.assertEqual(matched, [True, True, False])

    def test_drop_takes_no_slot(self):
        outcome, _ = self.engine.entry(key(0xFFFF, 1, 1), cycle=0)
        _, entry = self.engine.entry(key(0x0007, 1, 1), cycle=2)
        self.assertEqual(outcome, ref.DROPPED)
        self.assertEqual(entry.position, 0)
        self.assertEqual(self.engine.error, 0x1)

    def test_reserved_header_no_match_on_tile_seven(self):
        self.engine.entry(key(0xFFF7, 1, 1), cycle=0)
        result = self.engine.header(key(0xFFFF, 1, 1), 3, cycle=4)
        self.assertEqual(result.beat, 0x00011C0000000003)
        self.assertEqual(self.engine.error, 0x4)

    def test_refusal_and_supplied_head(self):
        for n in range(ref.SLOTS):
            self.engine.entry(key(0, 1, n), cycle=n)
        outcome, _ = self.engine.entry(key(0, 1, 0x5000), cycle=2000)
        self.assertEqual(outcome, ref.REFUSED)
        self.assertEqual(self.engine.error, 0x102)
        self.engine.clear_errors(0x102, cycle=2001)
        outcome, entry = self.engine.entry(key(0, 1, 0x5001), cycle=2002, head=4)
        self.assertEqual(outcome, ref.POSTED)
        self.assertEqual(entry.position % ref.SLOTS, 0)

    def test_refusal_is_sticky_until_cleared(self):
        for n in range(ref.SLOTS):
            self.engine.entry(key(0, 1, n), cycle=n)
        outcome, _ = self.engine.entry(key(0, 1, 0x5000), cycle=2000)
        self.assertEqual(outcome, ref.REFUSED)
        for n in range(4):
            self.engine.header(key(0, 1, n), n, cycle=2010 + n)
        self.assertEqual(self.engine.tile_free_register(0), 4)

        # refused again with four free slots, other tiles unaffected
        outcome, _ = self.engine.entry(key(0, ANY_SRC, ANY_TAG), cycle=2100)
        self.assertEqual(outcome, ref.REFUSED)
        outcome, entry = self.engine.entry(key(1, 1, 1), cycle=2102)
        self.assertEqual((outcome, entry.position), (ref.POSTED, 0))
        self.assertEqual((self.engine.refused, self.engine.error), (2, 0x102))

        # W1C of bit 8 reopens the tile
        self.engine.clear_errors(0x100, cycle=2200)
        self.assertEqual(self.engine.error, 0x002)
        outcome, entry = self.engine.entry(key(0, 1, 0x5002), cycle=2300)
        self.assertEqual((outcome, entry.position % ref.SLOTS), (ref.POSTED, 0))
        result = self.engine.header(key(0, 1, 0x5000), 9, cycle=2400)
        self.assertEqual(result.beat, 0x0401000000000009)
        self.assertEqual(self.engine.tile_pos_register(0), 0x00040401)
        self.assertEqual(self.engine.tile_free_register(0), 3)

    def test_head_moves_by_whole_words(self):
        for n in range(6):
            self.engine.entry(key(3, 1, n), cycle=2 * n)
        for n in range(3):
            self.engine.header(key(3, 1, n), n, cycle=20 + n)
        self.assertEqual(self.engine.tiles[3].head, 0)
        self.engine.header(key(3, 1, 3), 3, cycle=30)
        self.assertEqual(self.engine.tiles[3].head, 4)
        for n in range(4, 6):
            self.engine.header(key(3, 1, n), n, cycle=30 + n)
        self.assertEqual(self.engine.tile_pos_register(3), 0x00040006)
        self.assertEqual(self.engine.tile_free_register(3), 1022)

    def test_withdraw(self):
        self.engine.entry(key(6, 1, 1), cycle=0)
        self.engine.entry(key(6, 1, 1), cycle=2)
        self.assertTrue(self.engine.withdraw(6, 0))
        result = self.engine.header(key(6, 1, 1), 1, cycle=100)
        self.assertEqual(result.slot, 1)
        self.assertFalse(self.engine.withdraw(6, 1))
        self.assertFalse(self.engine.withdraw(6, 500))

    def test_results_per_tile_in_order(self):
        self.engine.entry(key(1, 1, 1), cycle=0)
        self.engine.header(key(1, 1, 1), 10, cycle=2)
        self.engine.header(key(2, 1, 1), 11, cycle=4)
        self.engine.header(key(1, 1, 1), 12, cycle=6)
        sequences = [result.sequence for result in self.engine.results_of_tile(1)]
        self.assertEqual(sequences, [10, 12])


if __name__ == "__main__":
    unittest.main()
