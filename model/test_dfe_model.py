"""Unit tests of the lane reference model (python3 -m unittest in model/)."""

import os
import random
import sys
import time
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dfe_model as dm
from dfe_model import LaneModel, equalize_word, gray


def coefficient_set(a, c1=0, tail=None, n_tail=15):
    tail = list(tail or [])
    return [a, c1] + tail + [0] * (n_tail - len(tail))


def random_word(rng, limit=128):
    return [rng.randint(-limit, limit - 1) for _ in range(dm.SYMBOLS)]


def expected_words(inputs, sets):
    previous = dm.RESET_HISTORY
    words = []
    for x, coefficients in zip(inputs, sets):
        previous = equalize_word(x, coefficients, previous)
        words.append(previous)
    return words


def run(model, count, word=None, rng=None):
    results = []
    for _ in range(count):
        eq = word if word is not None else random_word(rng)
        results.append(model.edge(eq))
    return results


def arm(model, command, time_):
    assert model.write(dm.CMD_TIME, time_) == "ok"
    assert model.write(dm.CMD, command) == "ok"


def speculative_word(x, coefficients, previous):
    """The lane's structure: per-tile hypothesis chains, maps and the resolver."""
    a, c1, tail = coefficients[0], coefficients[1], coefficients[2:]
    stream_x = list(previous.x) + list(x)

    def decide(value):
        return dm.slicer(value, a)

    t = []
    for tile in range(12):
        position = 48 + 4 * tile - 2
        decision = decide(stream_x[position])
        chain = []
        for offset in range(1, 6):
            decision = decide(stream_x[position + offset] - c1 * dm.level(decision))
            chain.append(decision)
        t.extend(chain[1:])

    stream_t = list(previous.t) + t
    y = []
    for k in range(48):
        total = sum(c * dm.level(stream_t[48 + k - j]) for j, c in enumerate(tail, start=2))
        y.append(max(-1024, min(1023, x[k] - total)))

    candidates = []
    maps = []
    for tile in range(12):
        per_hypothesis = []
        for hypothesis in range(4):
            prior = hypothesis
            chain = []
            for k in range(4 * tile, 4 * tile + 4):
                value = y[k] - c1 * dm.level(prior)
                decision = decide(value)
                chain.append((decision, value - a * dm.level(decision)))
                prior = decision
            per_hypothesis.append(chain)
        candidates.append(per_hypothesis)
        maps.append([chain[-1][0] for chain in per_hypothesis])

    def compose(first, second):
        return [second[first[h]] for h in range(4)]

    groups = []
    for group in range(3):
        composed = [0, 1, 2, 3]
        for tile in range(4 * group, 4 * group + 4):
            composed = compose(composed, maps[tile])
        groups.append(composed)

    entry = []
    group_entry = previous.d[47]
    for group in range(3):
        prefix = [0, 1, 2, 3]
        for tile in range(4 * group, 4 * group + 4):
            entry.append(prefix[group_entry])
            prefix = compose(prefix, maps[tile])
        group_entry = groups[group][group_entry]

    d, e = [], []
    for tile in range(12):
        for decision, error in candidates[tile][entry[tile]]:
            d.append(decision)
            e.append(error)
    return t, y, d, e


class ArithmeticTest(unittest.TestCase):

    def test_slicer_thresholds(self):
        cases = [(64, 3), (63, 2), (0, 2), (-1, 1), (-64, 1), (-65, 0), (1023, 3), (-1024, 0)]
        for value, decision in cases:
            self.assertEqual(dm.slicer(value, 32), decision, value)
        self.assertEqual(dm.slicer(2, 1), 3)
        self.assertEqual(dm.slicer(1, 1), 2)
        self.assertEqual(dm.slicer(-2, 1), 1)
        self.assertEqual(dm.slicer(-3, 1), 0)

    def test_gray_code(self):
        self.assertEqual([gray(d) for d in range(4)], [0b00, 0b01, 0b11, 0b10])

    def test_first_symbols_by_hand(self):
        # a = 32, c1 = 10, c2 = 4, c3 = -2 after reset (previous x = t = d = 0)
        coefficients = coefficient_set(32, 10, [4, -2])
        x = [50] + [0] * 47
        word = equalize_word(x, coefficients)

        # tentative: slice(0) = 2, slice(0 - 10) = 1, slice(50 + 10) = 2, slice(0 - 10) = 1
        self.assertEqual(word.t[:3], (2, 1, 2))

        # symbol 0: y = 50 - (4 * -3 - 2 * -3) = 56, v = 56 + 30 = 86, d = 3, e = 86 - 96
        self.assertEqual(word.y[0], 56)
        self.assertEqual((word.d[0], word.e[0]), (3, -10))

        # symbol 1: y = 0 - (4 * -3 - 2 * -3) = 6, v = 6 - 30 = -24, d = 1, e = -24 + 32
        self.assertEqual(word.y[1], 6)
        self.assertEqual((word.d[1], word.e[1]), (1, 8))

        # symbol 2: y = 0 - (4 * +1 - 2 * -3) = -10, v = -10 + 10 = 0, d = 2, e = 0 - 32
        self.assertEqual(word.y[2], -10)
        self.assertEqual((word.d[2], word.e[2]), (2, -32))

        # ports: Gray 10, 01, 11 and error signs 1, 0, 1
        self.assertEqual(word.dec & 0x3F, 0b11_01_10)
        self.assertEqual(word.err & 0x7, 0b101)

    def test_saturation_at_11_bits(self):
        # symbol 0 sees only the reset history, level -3 at every tap
        cases = [
            (127, [127] * 15, 1023),
            (-128, [-128] * 15, -1024),
            (0, [127, 127, 87], 1023),
            (1, [127, 127, 87], 1023),
            (-1, [-127, -127, -87], -1024),
            (-2, [-127, -127, -87], -1024),
            (-3, [-127, -127, -87], -1024),
            (-1, [-127, -127, -86], -1021),
        ]
        for x0, tail, expected in cases:
            word = equalize_word([x0] + [0] * 47, coefficient_set(32, 0, tail))
            self.assertEqual(word.y[0], expected, (x0, tail))

    def test_sum_saturates_once(self):
        # partial sums pass 3000, the total is 360
        tail = [127] * 8 + [-128] * 7
        word = equalize_word([0] * 48, coefficient_set(32, 0, tail))
        self.assertEqual(word.y[0], 360)

    def test_word_boundary(self):
        # previous word: x(47) = 100, t = +1 everywhere, last decision varies
        previous_x = [0] * 47 + [100]
        set_a = coefficient_set(32, 10)
        set_b = coefficient_set(32, 40)
        x = [35] + [0] * 47
        for last, set_, t0, d0, e0 in [
            (3, set_a, 2, 2, -27),   # 90 -> 3, 35 - 30 = 5
            (3, set_b, 1, 0, 11),    # 60 -> 2, 35 - 40 = -5; v = 35 - 120 = -85
            (0, set_a, 2, 3, -31),   # v = 35 + 30 = 65
        ]:
            previous = dm.History(previous_x, [2] * 48, [3] * 47 + [last])
            word = equalize_word(x, set_, previous)
            self.assertEqual(word.t[0], t0)
            self.assertEqual((word.d[0], word.e[0]), (d0, e0))

    def test_tail_reach_into_previous_word(self):
        for n_tail in dm.N_TAIL_RANGE:
            previous_t = [3] * 48
            previous_t[47 - n_tail] = 0
            previous = dm.History([0] * 48, previous_t, [0] * 48)
            tail = [0] * (n_tail - 1) + [5]
            word = equalize_word([0] * 48, [32, 0] + tail, previous)
            self.assertEqual(word.y[0], 15, n_tail)
            self.assertEqual(word.y[1:n_tail + 1], (-15,) * n_tail, n_tail)

    def test_matches_speculative_structure(self):
        rng = random.Random(7)
        for n_tail in dm.N_TAIL_RANGE:
            previous = dm.RESET_HISTORY
            for _ in range(40):
                limit = rng.choice([8, 40, 128])
                coefficients = ([rng.randint(1, 127), rng.randint(-limit, limit - 1)]
                                + [rng.randint(-limit, limit - 1) for _ in range(n_tail)])
                x = random_word(rng)
                word = equalize_word(x, coefficients, previous)
                t, y, d, e = speculative_word(x, coefficients, previous)
                self.assertEqual(list(word.t), t)
                self.assertEqual(list(word.y), y)
                self.assertEqual(list(word.d), d)
                self.assertEqual(list(word.e), e)
                previous = word

    def test_port_packing(self):
        self.assertEqual(dm.pack([-1, 1, -128], 8), 0x80_01_FF)
        self.assertEqual(dm.unpack(0x80_01_FF, 8, 3), [-1, 1, -128])
        word = equalize_word([0] * 48, coefficient_set(32))
        self.assertEqual(word.dec, dm.pack([gray(d) for d in word.d], 2))

    def test_range_checks(self):
        with self.assertRaises(ValueError):
            equalize_word([128] + [0] * 47, coefficient_set(32))
        with self.assertRaises(ValueError):
            equalize_word([0] * 47, coefficient_set(32))
        with self.assertRaises(ValueError):
            LaneModel(n_tail=10)
        with self.assertRaises(ValueError):
            LaneModel(n_tail=20)

    def test_correlation_products_by_hand(self):
        # a = 40, x = 100: t = d = 3 and e = -20 in every symbol
        coefficients = coefficient_set(40)
        previous = equalize_word([100] * 48, coefficients)
        word = equalize_word([100] * 48, coefficients, previous)
        self.assertEqual(set(word.e), {-20})
        self.assertEqual(dm.correlation_sums(word, previous), [-48] * 17)

        # after reset the history's -3 levels flip the products that reach it
        first = dm.correlation_products(previous, dm.RESET_HISTORY)
        self.assertEqual(first[0][1], 1)
        self.assertEqual(first[1][1], -1)
        self.assertEqual(first[0][2:], [1] * 15)
        self.assertEqual(first[47][2:], [-1] * 15)
        tiles = dm.tile_correlations(word, previous)
        self.assertEqual(tiles, [[-4] * 17] * 12)

        long_set = [40] + [0] * 20
        self.assertEqual(len(dm.correlation_sums(equalize_word([100] * 48, long_set))), 21)


class PipelineTest(unittest.TestCase):

    def test_latency_and_reset_zeros(self):
        rng = random.Random(1)
        model = LaneModel()
        inputs = [random_word(rng) for _ in range(40)]
        results = [model.edge(x) for x in inputs]
        expected = expected_words(inputs, [coefficient_set(32)] * 40)
        for c, result in enumerate(results):
            self.assertEqual(result.cycle, c)
            self.assertTrue(result.taken)
            self.assertEqual(result.word, c)
            if c < 9:
                self.assertEqual((result.dec_o, result.err_o), (0, 0))
                self.assertIsNone(result.out_word)
            else:
                self.assertEqual(result.out_word, c - 9)
                self.assertEqual(result.dec_o, expected[c - 9].dec)
                self.assertEqual(result.err_o, expected[c - 9].err)
        self.assertEqual(model.read(dm.WORDS), ("ok", 40))
        self.assertEqual(model.read(dm.CYCLE), ("ok", 39))

    def test_lane_off_holds_every_stage(self):
        rng = random.Random(2)
        model = LaneModel()
        model.write(dm.SET_B + 1, 12)
        arm(model, dm.CMD_LANE_OFF, 20)
        results = run(model, 25, rng=rng)
        self.assertEqual([r.taken for r in results], [True] * 20 + [False] * 5)
        for r in results[20:]:
            self.assertIsNone(r.word)
            self.assertEqual((r.dec_o, r.err_o, r.out_word),
                             (results[19].dec_o, results[19].err_o, 10))
        self.assertFalse(model.read(dm.STATUS)[1] & dm.STATUS_LANE_ON)
        self.assertEqual(model.read(dm.WORDS), ("ok", 20))

        # words presented while off are ignored, so None is accepted
        results += [model.edge(None) for _ in range(5)]
        arm(model, dm.CMD_LANE_ON, 30)
        inputs = [random_word(rng) for _ in range(12)]
        results += [model.edge(x) for x in inputs]
        self.assertEqual(results[30].word, 20)
        self.assertEqual(results[30].out_word, 11)
        self.assertEqual(results[38].out_word, 19)
        self.assertEqual(results[39].out_word, 20)

    def test_lane_off_stream_is_bit_exact(self):
        rng = random.Random(3)
        model = LaneModel()
        inputs = []
        outputs = []
        off = {5: dm.CMD_LANE_OFF, 9: dm.CMD_LANE_ON, 30: dm.CMD_LANE_OFF, 31: dm.CMD_LANE_ON}
        for c in range(60):
            if c in off:
                arm(model, off[c], c)
            x = random_word(rng)
            result = model.edge(x)
            if result.taken:
                inputs.append(x)
            if result.out_word is not None:
                outputs.append((result.out_word, result.dec_o, result.err_o))
        expected = expected_words(inputs, [coefficient_set(32)] * len(inputs))
        self.assertEqual(len(inputs), 55)
        for index, dec, err in outputs:
            self.assertEqual((dec, err), (expected[index].dec, expected[index].err))
        self.assertEqual(outputs[-1][0], 45)

    def test_shortest_and_longest_tail(self):
        rng = random.Random(11)
        for n_tail in (11, 19):
            model = LaneModel(n_tail)
            self.assertEqual(model.reach, 3 if n_tail == 11 else 5)
            set_b = [36, 25] + [rng.randint(-20, 20) for _ in range(n_tail)]
            for index, value in enumerate(set_b):
                self.assertEqual(model.write(dm.SET_B + index, value & 0xFF), "ok")
            self.assertEqual(model.write(dm.SET_B + n_tail + 2, 1), "error")
            arm(model, dm.CMD_SWITCH, 7)
            inputs = [random_word(rng) for _ in range(30)]
            results = [model.edge(x) for x in inputs]
            reset_set = [32] + [0] * (n_tail + 1)
            expected = expected_words(inputs, [reset_set] * 7 + [set_b] * 23)
            for result in results[9:]:
                self.assertEqual(result.dec_o, expected[result.out_word].dec)
                self.assertEqual(result.err_o, expected[result.out_word].err)

    def test_reset_mid_traffic(self):
        rng = random.Random(4)
        model = LaneModel()
        model.write(dm.SET_B + 0, 50)
        arm(model, dm.CMD_SWITCH, 3)
        run(model, 30, rng=rng)
        model.write(dm.SAMPLE, 9)
        model.reset()
        self.assertEqual(model.read(dm.STATUS), ("ok", dm.STATUS_LANE_ON | dm.STATUS_SWEEPING))
        self.assertEqual(model.read(dm.SET_B), ("ok", 32))
        self.assertEqual(model.read(dm.SAMPLE), ("ok", 0))
        inputs = [random_word(rng) for _ in range(12)]
        results = [model.edge(x) for x in inputs]
        self.assertEqual([r.dec_o for r in results[:9]], [0] * 9)
        expected = expected_words(inputs, [coefficient_set(32)] * 12)
        self.assertEqual(results[9].dec_o, expected[0].dec)
        self.assertEqual(results[11].err_o, expected[2].err)

    def test_sustained_switch_workload(self):
        # a switch every 200 words, the sets rewritten while inactive
        rng = random.Random(5)
        model = LaneModel()
        inputs, sets, outputs = [], [], []
        for c in range(1000):
            if c % 200 == 100:
                inactive = model.sel ^ 1
                new_set = [rng.randint(20, 60), rng.randint(-30, 30)] + \
                    [rng.randint(-12, 12) for _ in range(15)]
                for index, value in enumerate(new_set):
                    base = dm.SET_B if inactive else dm.SET_A
                    self.assertEqual(model.write(base + index, value & 0xFF), "ok")
                arm(model, dm.CMD_SWITCH, c + 50)
            x = random_word(rng)
            result = model.edge(x)
            inputs.append(x)
            sets.append(model.coefficients(result.sel))
            if result.out_word is not None:
                outputs.append((result.out_word, result.dec_o, result.err_o))
        expected = expected_words(inputs, sets)
        self.assertEqual(len(outputs), 991)
        for index, dec, err in outputs:
            self.assertEqual((dec, err), (expected[index].dec, expected[index].err), index)


class TimedCommandTest(unittest.TestCase):

    def test_switch_at_timed_cycle_and_drain(self):
        rng = random.Random(6)
        model = LaneModel()
        set_b = coefficient_set(40, 20, [-7, 3])
        for index, value in enumerate(set_b):
            self.assertEqual(model.write(dm.SET_B + index, value & 0xFF), "ok")
        arm(model, dm.CMD_SWITCH, 25)
        self.assertEqual(model.read(dm.STATUS)[1] & (dm.STATUS_DRAINING | dm.STATUS_ARMED),
                         dm.STATUS_DRAINING | dm.STATUS_ARMED)

        inputs = [random_word(rng) for _ in range(28)]
        results = [model.edge(x) for x in inputs]
        self.assertEqual([r.sel for r in results], [0] * 25 + [1] * 3)
        expected = expected_words(inputs, [coefficient_set(32)] * 25 + [set_b] * 3)
        self.assertEqual(results[27].dec_o, expected[18].dec)
        for c in (25, 26, 27):
            self.assertNotEqual(expected[c].dec, equalize_word(
                inputs[c], coefficient_set(32), expected[c - 1]).dec)

        # three new words taken, then the lane stops and the drain holds
        arm(model, dm.CMD_LANE_OFF, 28)
        run(model, 12, word=[0] * 48)
        self.assertEqual(model.write(dm.SET_A + 1, 5), "error")
        self.assertEqual(model.write(dm.SET_B + 1, 5), "error")
        self.assertTrue(model.read(dm.STATUS)[1] & dm.STATUS_DRAINING)

        arm(model, dm.CMD_LANE_ON, 40)
        run(model, 6, word=[0] * 48)
        self.assertEqual(model.write(dm.SET_A + 1, 5), "error")
        self.assertTrue(model.read(dm.STATUS)[1] & dm.STATUS_DRAINING)
        run(model, 1, word=[0] * 48)
        self.assertFalse(model.read(dm.STATUS)[1] & dm.STATUS_DRAINING)
        self.assertEqual(model.write(dm.SET_A + 1, 5), "ok")
        self.assertEqual(model.write(dm.SET_B + 1, 5), "error")
        self.assertEqual(model.read(dm.STATUS)[1] & dm.STATUS_SEL, 1)

    def test_switch_while_off_goes_to_next_taken_word(self):
        model = LaneModel()
        arm(model, dm.CMD_LANE_OFF, 2)
        run(model, 4, word=[0] * 48)
        arm(model, dm.CMD_SWITCH, 5)
        run(model, 3, word=[0] * 48)
        self.assertEqual(model.read(dm.STATUS)[1] & dm.STATUS_SEL, 1)
        arm(model, dm.CMD_LANE_ON, 10)
        results = run(model, 4, word=[0] * 48)
        self.assertEqual([r.sel for r in results], [None, None, None, 1])
        self.assertEqual(results[3].cycle, 10)
        self.assertEqual(results[3].word, 2)

    def test_late_command(self):
        model = LaneModel()
        run(model, 11, word=[0] * 48)
        arm(model, dm.CMD_LANE_OFF, 5)
        status = model.read(dm.STATUS)[1]
        self.assertTrue(status & dm.STATUS_LATE)
        self.assertTrue(status & dm.STATUS_ARMED)
        result = model.edge([0] * 48)
        self.assertEqual(result.cycle, 11)
        self.assertFalse(result.taken)
        self.assertFalse(model.read(dm.STATUS)[1] & dm.STATUS_ARMED)
        self.assertTrue(model.read(dm.STATUS)[1] & dm.STATUS_LATE)

        # the edge that just passed is late too, the next one is not
        model = LaneModel()
        run(model, 11, word=[0] * 48)
        arm(model, dm.CMD_LANE_OFF, 10)
        self.assertTrue(model.read(dm.STATUS)[1] & dm.STATUS_LATE)
        model = LaneModel()
        run(model, 11, word=[0] * 48)
        arm(model, dm.CMD_LANE_OFF, 11)
        self.assertFalse(model.read(dm.STATUS)[1] & dm.STATUS_LATE)
        self.assertFalse(model.edge([0] * 48).taken)
        model.reset()
        self.assertFalse(model.read(dm.STATUS)[1] & dm.STATUS_LATE)

    def test_one_command_armed(self):
        model = LaneModel()
        self.assertEqual(model.read(dm.CMD), ("ok", 0))
        self.assertEqual(model.write(dm.CMD, 0), "error")
        self.assertEqual(model.write(dm.CMD, dm.CMD_SWITCH | dm.CMD_LANE_OFF), "error")
        self.assertEqual(model.write(dm.CMD, 1 << 5), "error")
        arm(model, dm.CMD_HIST_CLEAR, 100)
        self.assertEqual(model.read(dm.CMD), ("ok", dm.CMD_HIST_CLEAR))
        self.assertEqual(model.write(dm.CMD, dm.CMD_LANE_OFF), "error")
        self.assertEqual(model.write(dm.CMD_TIME, 7), "error")
        self.assertEqual(model.read(dm.CMD_TIME), ("ok", 100))
        run(model, 101, word=[0] * 48)
        self.assertEqual(model.read(dm.CMD), ("ok", 0))
        self.assertEqual(model.read(dm.CMD_TIME), ("ok", 100))
        self.assertEqual(model.write(dm.CMD_TIME, 7), "ok")

    def test_switch_refused_while_adapting(self):
        model = LaneModel()
        arm(model, dm.CMD_ADAPT_START, 0)
        model.edge([0] * 48)
        self.assertEqual(model.write(dm.CMD, dm.CMD_SWITCH), "error")
        self.assertEqual(model.write(dm.CMD, dm.CMD_ADAPT_START), "error")
        self.assertEqual(model.write(dm.CMD, dm.CMD_LANE_OFF), "ok")

    def test_adapt_start_refused_while_draining(self):
        model = LaneModel()
        arm(model, dm.CMD_SWITCH, 2)
        self.assertEqual(model.write(dm.CMD, dm.CMD_ADAPT_START), "error")
        run(model, 3, word=[0] * 48)
        self.assertEqual(model.write(dm.CMD_TIME, 0), "ok")
        self.assertEqual(model.write(dm.CMD, dm.CMD_ADAPT_START), "error")
        run(model, 9, word=[0] * 48)
        self.assertEqual(model.write(dm.CMD, dm.CMD_ADAPT_START), "ok")


class CoefficientWriteTest(unittest.TestCase):

    def test_write_rules(self):
        model = LaneModel()
        self.assertEqual(model.write(dm.SET_A + 1, 3), "error")
        self.assertEqual(model.write(dm.SET_B + 1, 0x80), "ok")
        self.assertEqual(model.read(dm.SET_B + 1), ("ok", 0xFFFF_FF80))
        self.assertEqual(model.write(dm.SET_B + 16, 0x17F), "ok")
        self.assertEqual(model.read(dm.SET_B + 16), ("ok", 0x7F))
        self.assertEqual(model.write(dm.SET_B + 17, 1), "error")
        self.assertEqual(model.read(dm.SET_B + 17), ("error", dm.ERROR_DATA))

    def test_level_unit_below_one_refused(self):
        model = LaneModel()
        self.assertEqual(model.write(dm.SET_B, 0), "error")
        self.assertEqual(model.write(dm.SET_B, 0xFF), "error")
        self.assertEqual(model.write(dm.SET_B, 0x80), "error")
        self.assertEqual(model.read(dm.SET_B), ("ok", 32))
        self.assertEqual(model.write(dm.SET_B, 1), "ok")
        self.assertEqual(model.read(dm.SET_B), ("ok", 1))

    def test_refused_while_adapting(self):
        model = LaneModel()
        arm(model, dm.CMD_ADAPT_START, 1)
        self.assertEqual(model.write(dm.SET_B + 2, 4), "ok")
        run(model, 2, word=[0] * 48)
        self.assertTrue(model.read(dm.STATUS)[1] & dm.STATUS_ADAPTING)
        self.assertEqual(model.write(dm.SET_B + 2, 5), "error")
        self.assertEqual(model.write(dm.ADAPT_STOP, 0), "ok")
        self.assertEqual(model.write(dm.SET_B + 2, 5), "ok")

    def test_refused_while_switch_armed(self):
        model = LaneModel()
        arm(model, dm.CMD_SWITCH, 50)
        self.assertEqual(model.write(dm.SET_B + 2, 4), "error")
        self.assertEqual(model.write(dm.SET_A + 2, 4), "error")


class AdaptationTest(unittest.TestCase):

    def load_active_set(self, model, coefficients):
        base = dm.SET_B if model.sel == 0 else dm.SET_A
        for index, value in enumerate(coefficients):
            assert model.write(base + index, value & 0xFF) == "ok"
        arm(model, dm.CMD_SWITCH, model.edges)
        run(model, 10, word=[0] * 48)
        assert not model.draining

    def test_integrator_update_rails(self):
        self.assertEqual(dm.integrator_update(524000, 400, 1), 524287)
        self.assertEqual(dm.integrator_update(-524000, -400, 5), -524288)
        self.assertEqual(dm.integrator_update(5000, -1000, 0), 4096)
        self.assertEqual(dm.integrator_update(5000, -1000, 1), 4000)
        self.assertEqual(dm.integrator_update(524000, 400, 0), 524287)
        self.assertEqual(dm.integrator_coefficient(524287), 127)
        self.assertEqual(dm.integrator_coefficient(-524288), -128)
        self.assertEqual(dm.integrator_coefficient(4096), 1)
        self.assertEqual(dm.integrator_coefficient(-1), -1)

    def test_round_timing_and_commit(self):
        # W = 1: the window moves each integrator by at most 48, so a commit copies the set
        model = LaneModel()
        active = coefficient_set(32, 9, [3, -4, 0, 1])
        self.load_active_set(model, active)
        model.write(dm.ADAPT_WINDOW, 1)
        model.write(dm.ADAPT_COMMIT, (2 << 16) | 1)
        start = model.edges + 3
        arm(model, dm.CMD_ADAPT_START, start)
        rng = random.Random(8)
        results = run(model, 3 + 2 * 129 + 5, rng=rng)

        selectors = [r.sel for r in results[3:]]
        self.assertEqual(selectors[:129], [1] * 129)
        self.assertEqual(selectors[129:258], [0] * 129)
        self.assertEqual(selectors[258:], [1] * 5)
        self.assertEqual(model.read(dm.ADAPT_ROUNDS), ("ok", 2))
        self.assertFalse(model.read(dm.STATUS)[1] & dm.STATUS_ADAPTING)
        self.assertEqual(model.coefficients(0), active)
        self.assertEqual(model.coefficients(1), active)
        for index, value in enumerate(active):
            status, integrator = model.read(dm.INTEG + index)
            self.assertEqual(dm.to_signed(integrator, 32) >> 12, value)

    def test_window_sum_enters_integrators(self):
        model = LaneModel()
        model.write(dm.ADAPT_WINDOW, 3)
        model.write(dm.ADAPT_COMMIT, 1 << 16)
        arm(model, dm.CMD_ADAPT_START, 4)
        rng = random.Random(9)
        inputs = [random_word(rng) for _ in range(4 + 131)]
        for x in inputs[:-1]:
            model.edge(x)
        self.assertEqual(model.read(dm.INTEG + 1), ("ok", 2048))
        model.edge(inputs[-1])
        words = expected_words(inputs, [coefficient_set(32)] * len(inputs))
        totals = [0] * 17
        for n in (4, 5, 6):
            for i, value in enumerate(dm.correlation_sums(words[n], words[n - 1])):
                totals[i] += value
        self.assertNotEqual(totals, [0] * 17)
        expected = [32 * 4096 + 2048 + totals[0]] + [2048 + value for value in totals[1:]]
        got = [dm.to_signed(model.read(dm.INTEG + i)[1], 32) for i in range(17)]
        self.assertEqual(got, expected)
        self.assertEqual(model.coefficients(1), coefficient_set(32))
        self.assertFalse(model.adapting)

    def test_level_unit_clamp(self):
        # a = 40, x = 100: t = d = 3, e = -20, so every product is -1
        model = LaneModel()
        self.load_active_set(model, coefficient_set(40))
        model.write(dm.ADAPT_WINDOW, 4095)
        model.write(dm.ADAPT_COMMIT, (1 << 16) | 1)
        run(model, 2, word=[100] * 48)
        arm(model, dm.CMD_ADAPT_START, model.edges)
        run(model, 4095 + 128, word=[100] * 48)

        # 165888 - 196560 clamps at 4096, the others reach 2048 - 196560
        self.assertEqual(model.read(dm.INTEG + 0), ("ok", 4096))
        self.assertEqual(model.read(dm.INTEG + 1), ("ok", (2048 - 196560) & 0xFFFF_FFFF))
        self.assertEqual(model.read(dm.INTEG + 16), ("ok", (2048 - 196560) & 0xFFFF_FFFF))
        self.assertEqual(model.coefficients(), [1] + [-48] * 16)
        self.assertEqual(model.read(dm.SET_A), ("ok", 1))
        self.assertEqual(model.read(dm.SET_A + 1), ("ok", 0xFFFF_FFD0))

    def test_integrator_upper_rail(self):
        # a = 127, x = 127: t = d = 2, e = 0, so every product is +1
        model = LaneModel()
        self.load_active_set(model, coefficient_set(127))
        model.write(dm.ADAPT_WINDOW, 100)
        model.write(dm.ADAPT_COMMIT, (1 << 16) | 1)
        run(model, 2, word=[127] * 48)
        arm(model, dm.CMD_ADAPT_START, model.edges)
        run(model, 228, word=[127] * 48)
        self.assertEqual(model.read(dm.INTEG + 0), ("ok", 524287))
        self.assertEqual(model.read(dm.INTEG + 1), ("ok", 6848))
        self.assertEqual(model.coefficients(), [127] + [1] * 16)

    def test_stop(self):
        model = LaneModel()
        model.write(dm.ADAPT_WINDOW, 10)
        model.write(dm.ADAPT_COMMIT, 1)
        arm(model, dm.CMD_ADAPT_START, 0)
        run(model, 100, word=[100] * 48)
        self.assertEqual(model.write(dm.ADAPT_WINDOW, 20), "error")
        self.assertEqual(model.write(dm.ADAPT_COMMIT, 0), "error")
        self.assertEqual(model.write(dm.ADAPT_STOP, 1), "ok")
        run(model, 200, word=[100] * 48)
        self.assertEqual(model.read(dm.ADAPT_ROUNDS), ("ok", 0))
        self.assertEqual(model.read(dm.INTEG), ("ok", 32 * 4096 + 2048))
        self.assertEqual(model.read(dm.STATUS)[1] & dm.STATUS_SEL, 0)
        self.assertEqual(model.write(dm.ADAPT_WINDOW, 0), "error")
        self.assertEqual(model.write(dm.ADAPT_WINDOW, 20), "ok")
        self.assertEqual(model.read(dm.ADAPT_STOP), ("error", dm.ERROR_DATA))


class HistogramTest(unittest.TestCase):

    def test_reset_sweep(self):
        model = LaneModel()
        self.assertEqual(model.read(dm.HIST), ("busy", dm.BUSY_DATA))
        self.assertEqual(model.write(dm.HIST, 5), "busy")
        run(model, 255, word=[0] * 48)
        self.assertEqual(model.read(dm.HIST + 255), ("busy", dm.BUSY_DATA))
        self.assertTrue(model.read(dm.STATUS)[1] & dm.STATUS_SWEEPING)
        model.edge([0] * 48)
        self.assertEqual(model.read(dm.HIST + 255), ("ok", 0))
        self.assertFalse(model.read(dm.STATUS)[1] & dm.STATUS_SWEEPING)

    def test_sample_timing_and_bin(self):
        # all-zero words under the reset set: d = 2, e = -32; x = 10 gives e = -22
        model = LaneModel()
        model.write(dm.SAMPLE, 5)
        word = [0] * 48
        word[5] = 10
        results = run(model, 300, word=word)
        samples = [(r.cycle, r.sample) for r in results if r.sample is not None]
        dropped = [r.cycle for r in results if r.sample_dropped]
        self.assertEqual(dropped[0], 9)
        self.assertEqual(dropped[-1], 253)
        self.assertEqual(samples[0], (257, 2 * 64 + 10))
        self.assertEqual([c for c, _ in samples], list(range(257, 300, 4)))
        self.assertEqual(model.read(dm.HIST_SAMPLES), ("ok", 11))
        self.assertEqual(model.read(dm.HIST + 138), ("ok", 11))

    def test_sample_index_taken_into_r6(self):
        # symbol 5 gives address 138 as above; x = -10 at symbol 40 gives d = 1, e = 22
        model = LaneModel()
        model.write(dm.SAMPLE, 5)
        word = [0] * 48
        word[5] = 10
        word[40] = -10
        run(model, 300, word=word)
        self.assertEqual(model.write(dm.SAMPLE, 40), "ok")
        results = run(model, 8, word=word)

        # E_301 samples word 292, which entered R6 at E_297 with the old index
        samples = [(r.cycle, r.sample) for r in results if r.sample is not None]
        self.assertEqual(samples, [(301, 2 * 64 + 10), (305, 1 * 64 + 54)])

    def test_sample_index_held_with_lane_off(self):
        model = LaneModel()
        model.write(dm.SAMPLE, 5)
        word = [0] * 48
        word[5] = 10
        word[40] = -10
        run(model, 298, word=word)
        arm(model, dm.CMD_LANE_OFF, 298)
        run(model, 20, word=word)
        self.assertEqual(model.write(dm.SAMPLE, 40), "ok")
        arm(model, dm.CMD_LANE_ON, 320)
        results = run(model, 10, word=word)

        # word 292 waits in R6 and keeps the index it entered with
        samples = [(r.cycle, r.out_word, r.sample) for r in results if r.sample is not None]
        self.assertEqual(samples, [(323, 292, 2 * 64 + 10), (327, 296, 1 * 64 + 54)])

    def test_sample_index_refused_above_47(self):
        model = LaneModel()
        self.assertEqual(model.write(dm.SAMPLE, 48), "error")
        self.assertEqual(model.write(dm.SAMPLE, 47), "ok")
        self.assertEqual(model.read(dm.SAMPLE), ("ok", 47))

    def test_clear_sweep_drops_samples(self):
        model = LaneModel()
        run(model, 300, word=[0] * 48)
        self.assertEqual(model.read(dm.HIST + 128), ("ok", 11))
        arm(model, dm.CMD_HIST_CLEAR, 301)
        self.assertEqual(model.read(dm.HIST + 128), ("ok", 11))
        model.edge([0] * 48)
        self.assertEqual(model.read(dm.HIST + 128), ("busy", dm.BUSY_DATA))
        results = run(model, 256, word=[0] * 48)
        self.assertEqual(model.edges, 557)
        self.assertTrue(all(r.sample is None for r in results))
        self.assertEqual(model.read(dm.HIST + 128), ("ok", 0))
        self.assertEqual(model.read(dm.HIST_SAMPLES), ("ok", 0))
        results = run(model, 8, word=[0] * 48)
        self.assertEqual([r.cycle for r in results if r.sample is not None], [557, 561])

    def test_counter_saturates(self):
        model = LaneModel()
        run(model, 256, word=[0] * 48)
        self.assertEqual(model.write(dm.HIST + 128, 0xFFFF_FFFE), "ok")
        run(model, 5, word=[0] * 48)
        self.assertEqual(model.read(dm.HIST + 128), ("ok", 0xFFFF_FFFF))
        run(model, 4, word=[0] * 48)
        self.assertEqual(model.read(dm.HIST + 128), ("ok", 0xFFFF_FFFF))
        self.assertEqual(model.read(dm.HIST_SAMPLES), ("ok", 2))


class RegisterTest(unittest.TestCase):

    def test_id(self):
        for n_tail, value in [(11, 0x4446_0B01), (15, 0x4446_0F01), (19, 0x4446_1301)]:
            self.assertEqual(LaneModel(n_tail).read(dm.ID), ("ok", value))

    def test_reset_values(self):
        model = LaneModel()
        expected = {
            dm.STATUS: dm.STATUS_LANE_ON | dm.STATUS_SWEEPING,
            dm.CYCLE: 0, dm.WORDS: 0, dm.CMD_TIME: 0, dm.CMD: 0, dm.SAMPLE: 0,
            dm.ADAPT_WINDOW: 256, dm.ADAPT_COMMIT: 0, dm.ADAPT_ROUNDS: 0,
            dm.HIST_SAMPLES: 0, dm.SET_A: 32, dm.SET_B: 32, dm.SET_A + 16: 0,
            dm.INTEG: 0, dm.INTEG + 16: 0,
        }
        for address, value in expected.items():
            self.assertEqual(model.read(address), ("ok", value), hex(address))

    def test_refused_accesses(self):
        model = LaneModel()
        for address in (dm.ID, dm.STATUS, dm.CYCLE, dm.WORDS, dm.ADAPT_ROUNDS,
                        dm.HIST_SAMPLES, dm.INTEG, 0x00C, 0x100, 0x3FF):
            self.assertEqual(model.write(address, 1), "error", hex(address))
        for address in (0x00C, dm.ADAPT_STOP, dm.SET_A + 17, dm.INTEG + 17, 0x100, 0x3FF):
            self.assertEqual(model.read(address), ("error", dm.ERROR_DATA), hex(address))
        with self.assertRaises(ValueError):
            model.read(0x400)

    def test_adapt_commit_fields(self):
        model = LaneModel()
        self.assertEqual(model.write(dm.ADAPT_COMMIT, 0xFFFF_FFFF), "ok")
        self.assertEqual(model.read(dm.ADAPT_COMMIT), ("ok", 0x00FF_00FF))


class SpeedTest(unittest.TestCase):

    def test_ten_thousand_words(self):
        rng = random.Random(10)
        model = LaneModel()
        model.write(dm.SET_B + 1, 20)
        arm(model, dm.CMD_SWITCH, 100)
        inputs = [random_word(rng) for _ in range(10000)]
        start = time.perf_counter()
        for x in inputs:
            model.edge(x)
        self.assertLess(time.perf_counter() - start, 30.0)


if __name__ == "__main__":
    unittest.main()
