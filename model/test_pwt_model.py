"""Hand-worked checks of the reference model (python3 -m unittest discover -s model)."""

import unittest

import numpy as np

import pwt_model as pm

# q of offset 0 and 1 with E = 32767 and a shift of 0
PLUS = 32767 * 32767
MINUS = 32767 * -32768
MAX32 = 2**31 - 1


def load(engine, target, table, first_word, words):
    """Table words over the register path, as the ring would write them."""
    engine.ring(*pm.request(target, 0x04, 1, table << 8 | first_word))
    for word in words:
        assert engine.ring(*pm.request(target, 0x05, 1, word & 0xFFFFFFFF))[0] == pm.OK
        assert engine.ring(*pm.request(target, 0x06, 1, word >> 32))[0] == pm.OK


def simple_engine(translators=2, shift=0, rounding=False):
    """E[k] = M[0], L[j] = a[0], factor of offset o the real value FACTORS[o]."""
    engine = pm.Engine(translators=translators, rounding=rounding)
    one = pm.pack16(1, 0)
    load(engine, 6, 0, 0, [one if word % 4 == 0 else 0 for word in range(256)])
    load(engine, 6, 1, 0, [one if word % 32 == 0 else 0 for word in range(256)])
    for offset, value in enumerate((32767, -32768, 16384)):
        half = pm.pack16(value, 0)
        load(engine, 6, 2 + offset, 0, [half << 32 | half] * 32)
    engine.ring(*pm.request(6, 0x02, 1, shift))
    engine.ring(*pm.request(6, 0x01, 1, 1))
    return engine


def feed(engine, beats):
    out = []
    for first, data in beats:
        out.extend(engine.beat(first, data))
    return out


def lane0_source(tag, m0, entries):
    counts = [len(entries), 0, 0, 0, 0, 0]
    lists = [entries, [], [], [], [], []]
    return pm.source_beats(tag, counts, [m0] + [(0, 0)] * 7, lists)


class Arithmetic(unittest.TestCase):

    def test_narrow_truncates(self):
        values, saturated = pm.narrow([-5, 5, 70000, -70000, -1], 1)
        self.assertEqual(list(values), [-3, 2, 32767, -32768, -1])
        self.assertTrue(saturated)

    def test_narrow_rounds_half_away(self):
        values, saturated = pm.narrow([5, -5, 3, -3, 7, 6, -6, 2, -2, 1, -1], 1, rounding=True)
        self.assertEqual(list(values[:4]), [3, -3, 2, -2])
        values, saturated = pm.narrow([7, 6, -6, 2, -2, 1, -1], 2, rounding=True)
        self.assertEqual(list(values), [2, 2, -2, 1, -1, 0, 0])
        values, saturated = pm.narrow([-32769, 65535], 0, rounding=True)
        self.assertEqual(list(values), [-32768, 32767])
        self.assertTrue(saturated)

    def test_full_scale_square(self):
        big = np.array([-32768], dtype=np.int64)
        re, im = pm.cmul(big, big, big, big)
        self.assertEqual((int(re[0]), int(im[0])), (0, 2**31))
        value, saturated = pm.sat(im, 32)
        self.assertEqual(int(value[0]), MAX32)
        self.assertTrue(saturated)


class Accumulation(unittest.TestCase):

    def test_pair_odd_position_first(self):
        # order P P P N saturates after the third update, then adds N
        engine = simple_engine()
        feed(engine, lane0_source(1, (32767, 0), [(0, 0), (0, 0), (1, 0), (0, 0)]))
        lane = engine.lanes[0]
        self.assertEqual(int(lane.acc[0, 5, 0]), MAX32 + MINUS)
        self.assertEqual(MAX32 + MINUS, 1073774591)
        self.assertEqual(lane.status, pm.ST_ACCUM)

    def test_one_translator_list_order(self):
        # order P P N P never saturates
        engine = simple_engine(translators=1)
        feed(engine, lane0_source(1, (32767, 0), [(0, 0), (0, 0), (1, 0), (0, 0)]))
        lane = engine.lanes[0]
        self.assertEqual(int(lane.acc[0, 5, 0]), 2 * PLUS + MINUS + PLUS)
        self.assertEqual(2 * PLUS + MINUS + PLUS, 2147319811)
        self.assertEqual(lane.status, 0)

    def test_closed_slot_goes_last(self):
        # list order e4 e0 e1 e2 e3, so slot 0 sees P P P N
        entries = [(0, 0), (0, 0), (0, 0), (1, 0), (0, 1)]
        engine = simple_engine()
        feed(engine, [pm.close_beat(0, 9)])
        feed(engine, lane0_source(1, (32767, 0), entries))
        self.assertEqual(int(engine.lanes[0].acc[0, 0, 0]), 1073774591)
        # without the CLOSE the pairs give P P N P
        engine = simple_engine()
        feed(engine, lane0_source(1, (32767, 0), entries))
        self.assertEqual(int(engine.lanes[0].acc[0, 0, 0]), 2147319811)

    def test_invalid_term_replaced(self):
        engine = simple_engine()
        feed(engine, lane0_source(1, (32767, 0), [(0, 2)]))
        feed(engine, [pm.close_beat(2, 5)])
        feed(engine, lane0_source(2, (1, 0), [(2, 2)]))
        self.assertEqual(int(engine.lanes[0].acc[2, 0, 0]), 16384)


class Results(unittest.TestCase):

    def test_close_result(self):
        # a[0] = sat16(PLUS >>> 16) = 16383, L[j] = a[0] for every j
        engine = simple_engine(shift=16 << 16)
        feed(engine, lane0_source(0x1234, (32767, 0), [(0, 3)]))
        out = feed(engine, [pm.close_beat(3, 0xBEEF)])
        self.assertEqual(PLUS >> 16, 16383)
        self.assertEqual(out[0], (1, 0x0003BEEF))
        self.assertEqual(out[1], (0, 0x00003FFF_00003FFF_00003FFF_00003FFF))
        self.assertEqual(out[2], out[1])

    def test_operand_saturation_flag(self):
        # 2 * PLUS >>> 15 = 65534 saturates the operand to 32767
        engine = simple_engine(shift=15 << 16)
        feed(engine, lane0_source(1, (32767, 0), [(0, 1), (0, 1)]))
        out = feed(engine, [pm.close_beat(1, 7)])
        self.assertEqual(out[0], (1, 1 << 24 | 1 << 16 | 7))
        self.assertEqual(out[1][1] & 0xFFFF, 32767)
        self.assertEqual(engine.lanes[0].status, pm.ST_OPERAND)
        # the pass cleared the flag and the valid bits
        out = feed(engine, [pm.close_beat(1, 8)])
        self.assertEqual(out, pm.result_beats(8, 1, False, False, [(0, 0)] * 8))

    def test_close_after_reset_is_zero(self):
        engine = simple_engine()
        feed(engine, lane0_source(1, (32767, 0), [(0, 4)]))
        engine.reset_core()
        out = feed(engine, [pm.close_beat(4, 1)])
        self.assertEqual(out, pm.result_beats(1, 4, False, False, [(0, 0)] * 8))

    def test_merge_saturates(self):
        # six lanes of 16383 each add to 98298, which saturates
        engine = simple_engine(shift=16 << 16)
        entries = [(0, 6)]
        beats = pm.source_beats(3, [1] * 6, [(32767, 0)] + [(0, 0)] * 7, [entries] * 6)
        feed(engine, beats)
        out = feed(engine, [pm.close_beat(6, 3)])
        # the header leaves ahead of the sums, so only ENGINE_STATUS shows it
        self.assertEqual(out[0][1] >> 24 & 1, 0)
        self.assertEqual(out[1][1] & 0xFFFF, 32767)
        self.assertTrue(engine.merge_sat_seen)
        self.assertEqual(engine.lanes[0].status, 0)


class Framing(unittest.TestCase):

    def test_cut_message_and_strays(self):
        engine = simple_engine(shift=16 << 16)
        good = lane0_source(1, (32767, 0), [(0, 0)])
        beats = [(0, 0xFFFF)] + good[:2] + [(1, 0), (1, 3)] + good + [(0, 1)]
        feed(engine, beats)
        self.assertEqual(engine.lanes[0].sources_all, 1)
        out = feed(engine, [pm.close_beat(0, 1)])
        self.assertEqual(out[1][1] & 0xFFFF, 16383)

    def test_long_count_uses_32_entries(self):
        engine = simple_engine(shift=16 << 16)
        entries = [(0, 1)] * 32 + [(1, 2)] * 31
        feed(engine, pm.source_beats(1, [63, 0, 0, 0, 0, 0], [(32767, 0)] + [(0, 0)] * 7,
                                     [entries, [], [], [], [], []]))
        self.assertTrue(engine.lanes[0].valid[1].all())
        self.assertFalse(engine.lanes[0].valid[2].any())


class Registers(unittest.TestCase):

    def test_refusals(self):
        engine = pm.Engine()
        self.assertEqual(engine.ring(*pm.request(0, 0x01, 1, 1)), (pm.OK, 0))
        self.assertEqual(engine.ring(*pm.request(0, 0x02, 1, 0x1F)), (pm.ERROR, 0))
        self.assertEqual(engine.ring(*pm.request(0, 0x03, 0)), (pm.OK, 0x210))
        self.assertEqual(engine.ring(*pm.request(0, 0x03, 1, 0x10)), (pm.OK, 0))
        self.assertEqual(engine.ring(*pm.request(6, 0x01, 0)), (pm.ERROR, 0))
        self.assertEqual(engine.ring(*pm.request(6, 0x02, 1, 1))[0], pm.ERROR)
        self.assertEqual(engine.ring(*pm.request(2, 0x08, 0)), (pm.ERROR, 0))
        self.assertEqual(engine.ring(*pm.request(9, 0x00, 0)), (pm.ERROR, 0))
        self.assertEqual(engine.ring(*pm.request(7, 0x00, 0)), (pm.OK, 0x2600 | pm.ENGINE_VERSION))
        self.assertEqual(engine.ring(*pm.request(3, 0x00, 0)), (pm.OK, 0x23 | pm.LANE_VERSION << 8))

    def test_table_read_back(self):
        engine = pm.Engine()
        engine.ring(*pm.request(1, 0x04, 1, 0x3FF))
        engine.ring(*pm.request(1, 0x05, 1, 0x11223344))
        engine.ring(*pm.request(1, 0x06, 1, 0x55667788))
        self.assertEqual(engine.ring(*pm.request(1, 0x04, 0)), (pm.OK, 0x300))
        engine.ring(*pm.request(1, 0x04, 1, 0x3FF))
        self.assertEqual(engine.ring(*pm.request(1, 0x05, 0)), (pm.OK, 0x11223344))
        self.assertEqual(engine.ring(*pm.request(1, 0x06, 0)), (pm.OK, 0x55667788))
        engine.ring(*pm.request(1, 0x04, 1, 0x6FF))
        self.assertEqual(engine.ring(*pm.request(1, 0x06, 1, 0)), (pm.ERROR, 0))
        self.assertEqual(engine.ring(*pm.request(1, 0x03, 0)), (pm.OK, 0x200))


class Detection(unittest.TestCase):

    @unittest.expectedFailure
    def test_wrong_order_is_caught(self):
        # deliberately wrong: the one-translator sum against two translators
        engine = simple_engine()
        feed(engine, lane0_source(1, (32767, 0), [(0, 0), (0, 0), (1, 0), (0, 0)]))
        self.assertEqual(int(engine.lanes[0].acc[0, 5, 0]), 2147319811)


if __name__ == "__main__":
    unittest.main()
