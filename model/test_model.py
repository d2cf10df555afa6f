import random
import unittest

import make_cases
import nsq_model as model


def flat_beats(value, count):
    samples = [[value] * model.RAILS for _ in range(model.SAMPLES_PER_BEAT)]
    return [model.pack_input_beat(samples)] * count


def rail_codes(beats, rail):
    return [sample[rail] for word in beats for sample in model.unpack_output_beat(word)]


class EngineArithmetic(unittest.TestCase):
    def test_saturates_high(self):
        # 64*127 + 512 = 8640, floor(8640/1024) = 8 clamps to 7, error 7168 - 8640 + 512 = -960
        partial = model.loop_sum(127, 0, (64, 0, 0, 0), (0, 0, 0, 0))
        self.assertEqual(partial, 8640)
        self.assertEqual(model.quantize(partial), (7, -15))

    def test_saturates_low_and_clips_error(self):
        # -8192 + 512 - 127*16 = -9712, floor = -10 clamps to -8, error 2032 clips to 1024
        partial = model.loop_sum(-128, 0, (127, 0, 0, 0), (16, 0, 0, 0))
        self.assertEqual(partial, -9712)
        self.assertEqual(model.quantize(partial), (-8, 16))

    def test_rounds_half_up(self):
        self.assertEqual(model.quantize(model.loop_sum(8, 0, (0,), (0,))), (1, 8))
        self.assertEqual(model.quantize(model.loop_sum(-8, 0, (0,), (0,))), (0, 8))
        self.assertEqual(model.quantize(model.loop_sum(7, 0, (0,), (0,))), (0, -7))

    def test_error_truncates_down(self):
        self.assertEqual(model.quantize(511), (0, 0))
        self.assertEqual(model.quantize(513), (0, -1))
        self.assertEqual(model.quantize(576), (0, -1))
        self.assertEqual(model.quantize(577), (0, -2))

    def test_taps_beyond_first(self):
        # 64*3 + 512 - (0 + (-20)*5 + 10*(-3) + 7*2) = 704 + 116 = 820
        self.assertEqual(model.loop_sum(3, 0, (0, -20, 10, 7), (9, 5, -3, 2)), 820)


class Dither(unittest.TestCase):
    def test_seed_and_first_states(self):
        self.assertEqual(model.engine_index(15, 3), 63)
        self.assertEqual(model.engine_index(9, 2), 14)
        seed = model.lfsr_seed(63)
        self.assertEqual(seed, 0xFEB5)
        self.assertEqual(model.lfsr_next(seed), 0xFD6B)
        self.assertEqual(model.lfsr_next(0xFD6B), 0xFAD6)
        self.assertEqual(model.lfsr_next(model.lfsr_seed(0)), 0x056A)

    def test_scaling_floors(self):
        # low byte 0xB5 is -75, -75*63/8 = -590.625
        self.assertEqual(model.dither_term(0xFEB5, 63), -591)
        self.assertEqual(model.dither_term(0x00FF, 1), -1)
        self.assertEqual(model.dither_term(0x1234, 0), 0)

    def test_lfsr_period(self):
        state = model.lfsr_seed(0)
        start = state
        steps = 0
        while True:
            state = model.lfsr_next(state)
            steps += 1
            if state == start:
                break
        self.assertEqual(steps, 65535)


class Schedule(unittest.TestCase):
    settings = ((0, model.Settings(0xF, (0, 0, 0, 0), (64,))),)

    def test_block_zero_warms_up_on_zeros(self):
        # constant 5, C_1 = 1.0: the block runs y = 0, 1, 0, 0 from sample 0 when its warm-up is zero
        codes = rail_codes(model.run(flat_beats(5, 4), self.settings), 0)
        self.assertEqual(codes[0:4], [8, 9, 8, 8])

    def test_block_start_clears_history(self):
        # 127 leaves E = -16 in the engine, a carried history would give y = 1 on the first sample of 5
        engine = model.Engine(1, 0)
        self.assertEqual(engine.run_block([127] * 64, (64, 0, 0, 0), 0), [15] * 64)
        self.assertEqual(engine.run_block([5] * 64, (64, 0, 0, 0), 0)[0:4], [8, 9, 8, 8])

    def test_blocks_repeat_on_constant_input(self):
        # from a clear history the block runs y = 0, 1, 0, 0, 1, 0, 0, 1, then 0, 0, 0, 1 at samples 8 .. 11
        beats = model.run(flat_beats(5, 2 * model.ROUND_BEATS), self.settings)
        for block in (1, 2, 17):
            first = model.USEFUL_SAMPLES * block
            for rail in range(model.RAILS):
                self.assertEqual(rail_codes(beats, rail)[first:first + 4], [8, 8, 8, 9], (block, rail))

    def test_disabled_rail_codes_idle_and_holds_lfsr(self):
        sets = ((0, model.Settings(0xE, (63, 63, 63, 63), (64,))), (1, model.Settings(0xF, (63, 63, 63, 63), (64,))))
        quantizer = model.Quantizer(order=4)
        rails = [[100] * (2 * model.ROUND_SAMPLES) for _ in range(model.RAILS)]
        first = quantizer.run_round(0, rails, model.settings_for_round(sets, 0))
        self.assertEqual(set(first[0]), {8})
        self.assertNotEqual(set(first[1]), {8})
        self.assertEqual(quantizer.engines[3][0].state, model.lfsr_seed(model.engine_index(3, 0)))
        quantizer.run_round(1, rails, model.settings_for_round(sets, 1))
        self.assertEqual(quantizer.engines[3][0].processed, 64)
        self.assertEqual(quantizer.engines[3][1].processed, 128)

    def test_settings_per_round(self):
        sets = ((0, model.Settings()), (2, model.Settings(0x3)))
        self.assertEqual(model.settings_for_round(sets, 1).rail_en, 0xF)
        self.assertEqual(model.settings_for_round(sets, 2).rail_en, 0x3)
        self.assertEqual(model.switch_beat(2), 111)


class Packing(unittest.TestCase):
    def test_lane_positions(self):
        samples = [[0] * model.RAILS for _ in range(model.SAMPLES_PER_BEAT)]
        samples[1][2] = -2
        self.assertEqual(model.pack_input_beat(samples), 0xFE << 48)
        codes = [[0] * model.RAILS for _ in range(model.SAMPLES_PER_BEAT)]
        codes[15][3] = 0xA
        self.assertEqual(model.pack_output_beat(codes), 0xA << 252)

    def test_register_words(self):
        settings = model.Settings(0x5, (1, 2, 3, 63), (-1, 2))
        self.assertEqual(settings.register_words(), [0x5, 0x3F030201, 0xFF, 0x02, 0, 0, 0, 0])
        self.assertEqual(model.Settings.from_register_words(0x5, 0x3F030201, [0xFF, 0x02, 0, 0, 0, 0]), settings)


class Port(unittest.TestCase):
    def test_cadence_and_lag(self):
        events = model.port_schedule([1, 1, 1, 1, 1, 0] * 30)
        self.assertEqual(events[0], (120 + model.OUTPUT_LAG_CYCLES, 0))
        self.assertEqual(len(events), 150 - model.LATENCY_BEATS)

    def test_six_in_a_row_codes_idle(self):
        valid = [1, 1, 1, 1, 1, 0] * 20 + [1] * 6 + [0] * 4
        events = model.port_schedule(valid)
        self.assertEqual(events[-1], (125 + model.OUTPUT_LAG_CYCLES, None))
        self.assertEqual(events[-2], (124 + model.OUTPUT_LAG_CYCLES, 4))


class ExtremesCase(unittest.TestCase):
    """The extremes case of tests/cases/cases.toml must keep reaching the loop's edges in every engine group."""

    def test_every_rail_and_slot_half_reaches_the_loop_edges(self):
        case = next(entry for entry in make_cases.read_table(make_cases.TABLE) if entry["name"] == "extremes")
        order = model.read_order()
        sets = make_cases.case_sets(case, order)
        rails = make_cases.STIMULI[case["stimulus"]](random.Random(case["seed"]),
                                                      case["beats"] * model.SAMPLES_PER_BEAT, case)
        seen = {}
        engine = {}
        quantize, run_block = model.quantize, model.Engine.run_block

        def watched_block(self, *arguments):
            engine["key"] = (self.slot // 8, self.rail)
            return run_block(self, *arguments)

        def watched_quantize(partial):
            level, error = quantize(partial)
            quotient = (partial - 1) >> 10
            marks = seen.setdefault(engine["key"], set())
            if quotient >= 16:
                marks.add("far above, V' - 1 >= 16384")
            if quotient <= -16:
                marks.add("far below")
            if quotient == 8:
                marks.add("just above the top clip")
            if quotient == -9 and not (partial - 1) >> 9 & 1:
                marks.add("error +16 just below the low clip")
            if 1024 * level - partial + 512 < -1024:
                marks.add("error clipped to -16")
            if 1024 * level - partial + 512 > 1024:
                marks.add("error clipped to +16")
            return level, error

        model.quantize, model.Engine.run_block = watched_quantize, watched_block
        try:
            model.quantize_rails(rails, sets, order)
        finally:
            model.quantize, model.Engine.run_block = quantize, run_block
        for half in range(2):
            for rail in range(model.RAILS):
                self.assertEqual(len(seen.get((half, rail), ())), 6, ((half, rail), seen.get((half, rail))))


class PolReturnCase(unittest.TestCase):
    """Every Y block of slot B in round 1 of pol_return must change when those engines start from S_1."""

    def test_early_lfsr_step_changes_every_slot_b_y_block(self):
        case = next(entry for entry in make_cases.read_table(make_cases.TABLE) if entry["name"] == "pol_return")
        order = model.read_order()
        sets = make_cases.case_sets(case, order)
        rails = make_cases.STIMULI[case["stimulus"]](random.Random(case["seed"]),
                                                      case["beats"] * model.SAMPLES_PER_BEAT, case)
        good = model.quantize_rails(rails, sets, order)
        start = model.Engine.__init__

        def stepped_start(self, slot, rail):
            start(self, slot, rail)
            if slot >= 8 and rail >= 2:
                self.state = model.lfsr_next(self.state)

        model.Engine.__init__ = stepped_start
        try:
            bad = model.quantize_rails(rails, sets, order)
        finally:
            model.Engine.__init__ = start
        for slot in range(8, model.SLOTS):
            first = model.USEFUL_SAMPLES * (model.SLOTS + slot)
            useful = slice(first, first + model.USEFUL_SAMPLES)
            for rail in range(2, model.RAILS):
                self.assertNotEqual(good[rail][useful], bad[rail][useful], (slot, model.RAIL_NAMES[rail]))
            for rail in range(2):
                self.assertEqual(good[rail][useful], bad[rail][useful], (slot, model.RAIL_NAMES[rail]))


if __name__ == "__main__":
    unittest.main()
