"""Self-test of the beq_slice reference model."""

import pathlib
import random
import sys
import unittest

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "model"))

import beq_model as model  # noqa: E402

# Row-scale points worked by hand: (acc, factor, estimate)
ROW_SCALE_POINTS = [
    (128, 0x1000, 1),            # +0.5 rounds up
    (-128, 0x1000, 0),           # -0.5 rounds up to zero
    (384, 0x1000, 2),            # +1.5
    (-384, 0x1000, -1),          # -1.5
    (127, 0x1000, 0),
    (-129, 0x1000, -1),
    (1, 0x8000, 0),              # 2^15 / 2^20 is below one half
    (32, 0x4000, 1),             # 2^19 / 2^20, exactly one half
    (524032, 0x1000, 2047),      # 2047.0
    (524160, 0x1000, 2047),      # 2047.5 rounds to 2048, saturates
    (-524288, 0x1000, -2048),    # -2048.0
    (-524416, 0x1000, -2048),    # -2048.5 rounds to -2048
    (-524544, 0x1000, -2048),    # -2049.0 saturates
    (2088960, 0xFFFF, 2047),
    (-2088960, 0xFFFF, -2048),
    (2088960, 0x0000, 0),
    (-2088960, 0x0001, -2),      # -1.992 rounds to -2
]


def row_scale_misses(function):
    return [(acc, factor, expected, function(acc, factor))
            for acc, factor, expected in ROW_SCALE_POINTS
            if function(acc, factor) != expected]


# Mute enables for weight and beam flags: ((wI, wQ), (yI, yQ), (II, QQ, IQ, QI))
MUTE_POINTS = [
    ((False, False), (True, True), (False, False, False, False)),
    ((True, True), (False, False), (False, False, False, False)),
    ((True, False), (True, False), (True, False, False, False)),
    ((False, True), (False, True), (False, True, False, False)),
    ((True, False), (False, True), (False, False, True, False)),
    ((False, True), (True, False), (False, False, False, True)),
    ((True, True), (True, True), (True, True, True, True)),
]


def mute_misses(function):
    return [(weight, beam, expected) for weight, beam, expected in MUTE_POINTS if function(weight, beam) != expected]


def either_mute_enables(weight_flags, beam_flags):
    return tuple(w or y for w, y in [(weight_flags[0], beam_flags[0]), (weight_flags[1], beam_flags[1]),
                                     (weight_flags[0], beam_flags[1]), (weight_flags[1], beam_flags[0])])


def truncating_row_scale(accumulator, factor):
    return model.saturate((accumulator * factor) >> 20)


def reference_sum(weights, beams):
    """Unmuted complex inner product with Python's own complex arithmetic."""
    total = sum(complex(*w) * complex(*y) for w, y in zip(weights, beams))
    return int(total.real), int(total.imag)


class UnflaggedSlice(model.Slice):
    """A weight high always writes, with a zero low half after a core reset."""

    def packet(self, word):
        if (word >> 60) & 0xF == model.OPCODE_WEIGHT_HIGH:
            user = (word >> 56) & 0xF
            self.staged[user] = True
        return super().packet(word)


def split_write_misses(slice_class):
    """Names each step of a split weight write at which the slice stored or counted the wrong thing."""
    misses = []
    slice_model = slice_class()
    low = model.packet(model.OPCODE_WEIGHT_LOW, 4, 0x00, 0x44440000)
    high = model.packet(model.OPCODE_WEIGHT_HIGH, 4, 0x14, 0x4444FFFF)

    # A high half after power-on writes nothing and is counted
    slice_model.packet(high)
    if slice_model.banks[4][1][0x14] is not None or slice_model.status(model.STATUS_UNPAIRED_HIGHS) != 1:
        misses.append("high half after power-on")

    # A core reset between the halves discards the low half
    slice_model.packet(low)
    slice_model.core_reset()
    slice_model.packet(high)
    if slice_model.banks[4][1][0x14] is not None or slice_model.status(model.STATUS_UNPAIRED_HIGHS) != 1:
        misses.append("high half after a core reset")

    # With a fresh low half the word is written
    slice_model.packet(low)
    slice_model.packet(high)
    if slice_model.banks[4][1][0x14] != 0x4444FFFF44440000:
        misses.append("paired halves")
    return misses


def random_row(rng):
    return [(rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(model.BEAMS)]


class Arithmetic(unittest.TestCase):

    def test_magnitude(self):
        self.assertEqual(model.magnitude(-128), 128)
        self.assertEqual(model.magnitude(127), 127)
        self.assertEqual(model.magnitude(-1), 1)
        self.assertEqual(model.magnitude(0), 0)
        with self.assertRaises(ValueError):
            model.magnitude(128)

    def test_beam_threshold(self):
        beams = [(0, 0)] * 63 + [(5, -128)]
        self.assertEqual(model.vector_maximum(beams), 128)
        self.assertEqual(model.beam_threshold(128, 255), 127)
        self.assertEqual(model.beam_threshold(128, 128), 64)
        self.assertEqual(model.beam_threshold(128, 0), 0)
        self.assertEqual(model.beam_threshold(100, 255), 99)
        self.assertEqual(model.beam_threshold(100, 1), 0)
        self.assertEqual(model.beam_threshold(3, 128), 1)

        # F = 255 never puts a component of magnitude M below
        self.assertFalse(model.below(-128, 127))
        self.assertFalse(model.below(127, 127))
        self.assertTrue(model.below(126, 127))
        self.assertFalse(model.below(100, 99))
        self.assertTrue(model.below(-98, 99))

    def test_zero_vector(self):
        beams = [(0, 0)] * model.BEAMS
        self.assertEqual(model.vector_maximum(beams), 0)
        threshold = model.beam_threshold(0, 255)
        self.assertEqual(threshold, 0)
        self.assertEqual(model.component_flags(beams, threshold), [(False, False)] * model.BEAMS)

        # Every weight is below at Tw = 255, yet nothing is muted
        weights = [(1, -1)] * model.BEAMS
        self.assertEqual(model.accumulate(weights, beams, 255, threshold), (0, 0, 0))

    def test_weight_threshold(self):
        self.assertEqual(model.component_flags([(0, -128)], 0), [(False, False)])
        self.assertEqual(model.component_flags([(0, -128)], 255), [(True, True)])
        self.assertEqual(model.component_flags([(127, -128)], 128), [(True, False)])
        self.assertEqual(model.component_flags([(127, -128)], 129), [(True, True)])
        self.assertEqual(model.component_flags([(6, -5)], 6), [(False, True)])

    def test_muting(self):
        # Only pII has both operands below
        weight = (3, 100)
        beam = (2, 100)
        weight_flags = model.component_flags([weight], 5)[0]
        beam_flags = model.component_flags([beam], 5)[0]
        self.assertEqual(model.mute_enables(weight_flags, beam_flags), (True, False, False, False))
        self.assertEqual(model.muted_product(weight, beam, weight_flags, beam_flags), (-10000, 500))
        self.assertEqual(model.muted_product(weight, beam, (False, False), (False, False)), (-9994, 500))

        # Each of the four products alone
        self.assertEqual(model.muted_product((3, 4), (5, 7), (True, True), (True, True)), (0, 0))
        self.assertEqual(model.muted_product((3, 4), (5, 7), (False, True), (False, True)), (15, 41))
        self.assertEqual(model.muted_product((3, 4), (5, 7), (True, False), (False, True)), (-13, 20))
        self.assertEqual(model.muted_product((3, 4), (5, 7), (False, True), (True, False)), (-13, 21))

    def test_mute_enables(self):
        self.assertEqual(mute_misses(model.mute_enables), [])

    def test_mute_check_fails_on_either_operand(self):
        self.assertEqual(len(mute_misses(either_mute_enables)), 6)

    def test_accumulator_extremes(self):
        weights = [(-128, -128)] * model.BEAMS
        beams = [(-128, 127)] * model.BEAMS
        self.assertEqual(model.accumulate(weights, beams, 0, 0), (2088960, 128 * model.BEAMS, 0))
        self.assertEqual(model.accumulate(weights, [(127, -128)] * model.BEAMS, 0, 0),
                         (-2088960, 128 * model.BEAMS, 0))

        # Below 255 everything is muted
        self.assertEqual(model.accumulate(weights, beams, 255, 255)[2], 4 * model.BEAMS)

    def test_accumulate_unmuted(self):
        rng = random.Random(1)
        for _ in range(20):
            weights = random_row(rng)
            beams = random_row(rng)
            self.assertEqual(model.accumulate(weights, beams, 0, 0)[:2], reference_sum(weights, beams))

    def test_row_scale(self):
        self.assertEqual(row_scale_misses(model.row_scale), [])

    def test_row_scale_check_fails_on_wrong_rounding(self):
        misses = row_scale_misses(truncating_row_scale)
        self.assertIn((128, 0x1000, 1, 0), misses)
        self.assertIn((-384, 0x1000, -1, -2), misses)


class Packing(unittest.TestCase):

    def test_packet_fields(self):
        self.assertEqual(model.packet(0x7, 0xA, 0x05, 0), 0x7A00000500000000)
        self.assertEqual(model.row_scale_packet(3, 0x1234), 0x3300000000001234)
        self.assertEqual(model.weight_threshold_packet(6), 0x4000000000000006)
        self.assertEqual(model.beam_threshold_packet(128), 0x5000000000000080)
        self.assertEqual(model.bank_swap_packet(), 0x6000000000000000)

    def test_weight_packets(self):
        weights = [(1, 2), (-1, -2), (127, -128), (0, 16)]
        low, high = model.weight_packets(9, 0xC, 0x3, weights)
        self.assertEqual(low, 0x190000C3FEFF0201)
        self.assertEqual(high, 0x290000C31000807F)

    def test_beat_and_estimate_words(self):
        self.assertEqual(model.beat_line(1, 1, 0xA, 0x0123456789ABCDEF), 0x3A0123456789ABCDEF)
        self.assertEqual(model.beat_line(1, 0, 0x0, 0), 1 << 69)
        self.assertEqual(model.estimate_word(15, 3, (-1, 2047)), 0xF37FFFFF)
        self.assertEqual(model.estimate_word(0, 0, (-2048, -2048)), 0x00800800)

    def test_word_round_trip(self):
        values = [(-128, 127), (0, -1), (5, -7), (127, -128)]
        self.assertEqual(model.unpack_word(model.pack_word(values)), values)


class SliceState(unittest.TestCase):

    def load(self, slice_model, user, tag, weights):
        for beat in range(model.BEATS):
            word = weights[model.BEAMS_PER_BEAT * beat:model.BEAMS_PER_BEAT * (beat + 1)]
            for word_packet in model.weight_packets(user, tag, beat, word):
                slice_model.packet(word_packet)

    def load_all(self, slice_model, tag, rows):
        for user in range(model.USERS):
            self.load(slice_model, user, tag, rows[user])

    def test_unwritten_word(self):
        slice_model = model.Slice()
        with self.assertRaises(model.BankReadError):
            slice_model.vector(0, [(0, 0)] * model.BEAMS)

        # Loading bank only, until the swap
        rows = [[(1, 0)] * model.BEAMS for _ in range(model.USERS)]
        self.load_all(slice_model, 2, rows)
        with self.assertRaises(model.BankReadError):
            slice_model.vector(2, [(1, 0)] * model.BEAMS)
        slice_model.packet(model.bank_swap_packet())
        self.assertEqual(slice_model.vector(2, [(64, 0)] * model.BEAMS)[0], (0, 2, (16, 0)))
        with self.assertRaises(model.BankReadError):
            slice_model.vector(3, [(1, 0)] * model.BEAMS)

    def test_swap_and_row_scale_copies(self):
        rng = random.Random(2)
        slice_model = model.Slice()
        first = [random_row(rng) for _ in range(model.USERS)]
        second = [random_row(rng) for _ in range(model.USERS)]
        beams = random_row(rng)

        self.load_all(slice_model, 0, first)
        slice_model.packet(model.row_scale_packet(4, 0x0800))
        slice_model.packet(model.bank_swap_packet())
        self.assertEqual(slice_model.status(model.STATUS_ACTIVE_BANK), 1)

        # Writes after the swap go to the other bank and factor copy
        self.load_all(slice_model, 0, second)
        slice_model.packet(model.row_scale_packet(4, 0x2000))
        estimates = slice_model.vector(0, beams)
        real, imaginary = reference_sum(first[4], beams)
        self.assertEqual(estimates[4], (4, 0, (model.row_scale(real, 0x0800), model.row_scale(imaginary, 0x0800))))
        real, imaginary = reference_sum(first[5], beams)
        self.assertEqual(estimates[5][2], (model.row_scale(real, 0x1000), model.row_scale(imaginary, 0x1000)))

        slice_model.packet(model.bank_swap_packet())
        self.assertEqual(slice_model.status(model.STATUS_ACTIVE_BANK), 0)
        real, imaginary = reference_sum(second[4], beams)
        self.assertEqual(slice_model.vector(0, beams)[4][2],
                         (model.row_scale(real, 0x2000), model.row_scale(imaginary, 0x2000)))

    def test_staged_low_half(self):
        slice_model = model.Slice()

        # The staged half belongs to the user and serves every high half until the next low
        slice_model.packet(model.packet(model.OPCODE_WEIGHT_LOW, 7, 0xFF, 0x01020304))
        slice_model.packet(model.packet(model.OPCODE_WEIGHT_LOW, 8, 0x00, 0x0A0B0C0D))
        slice_model.packet(model.packet(model.OPCODE_WEIGHT_HIGH, 7, 0x11, 0x11111111))
        slice_model.packet(model.packet(model.OPCODE_WEIGHT_HIGH, 7, 0x12, 0x22222222))
        self.assertEqual(slice_model.banks[7][1][0x11], 0x1111111101020304)
        self.assertEqual(slice_model.banks[7][1][0x12], 0x2222222201020304)
        self.assertIsNone(slice_model.banks[7][1][0xFF])
        self.assertEqual(slice_model.status(model.STATUS_UNPAIRED_HIGHS), 0)

    def test_split_write(self):
        self.assertEqual(split_write_misses(model.Slice), [])

    def test_split_write_check_fails_without_flags(self):
        misses = split_write_misses(UnflaggedSlice)
        self.assertIn("high half after power-on", misses)
        self.assertIn("high half after a core reset", misses)
        self.assertEqual(len(misses), 2)

    def test_interleaved_users(self):
        slice_model = model.Slice()
        slice_model.packet(model.packet(model.OPCODE_WEIGHT_LOW, 2, 0, 0x22220000))
        slice_model.packet(model.packet(model.OPCODE_WEIGHT_HIGH, 3, 0x40, 0x33333333))
        slice_model.packet(model.packet(model.OPCODE_WEIGHT_LOW, 3, 0, 0x33330000))
        slice_model.packet(model.packet(model.OPCODE_WEIGHT_HIGH, 2, 0x41, 0x22222222))
        slice_model.packet(model.packet(model.OPCODE_WEIGHT_HIGH, 3, 0x42, 0x3333AAAA))
        slice_model.packet(model.packet(model.OPCODE_WEIGHT_LOW, 2, 0, 0x2222FFFF))
        slice_model.packet(model.packet(model.OPCODE_WEIGHT_HIGH, 2, 0x43, 0x2222BBBB))
        self.assertIsNone(slice_model.banks[3][1][0x40])
        self.assertEqual(slice_model.banks[2][1][0x41], 0x2222222222220000)
        self.assertEqual(slice_model.banks[3][1][0x42], 0x3333AAAA33330000)
        self.assertEqual(slice_model.banks[2][1][0x43], 0x2222BBBB2222FFFF)
        self.assertEqual(slice_model.status(model.STATUS_UNPAIRED_HIGHS), 1)

    def test_unpaired_counter_wraps(self):
        slice_model = model.Slice()
        for _ in range(0x10002):
            slice_model.packet(model.packet(model.OPCODE_WEIGHT_HIGH, 5, 0x00, 0))
        self.assertEqual(slice_model.packet(model.status_read_packet(model.STATUS_UNPAIRED_HIGHS)), 2)
        self.assertEqual(slice_model.banks[5], [[None] * model.BANK_WORDS, [None] * model.BANK_WORDS])
        slice_model.core_reset()
        self.assertEqual(slice_model.status(model.STATUS_UNPAIRED_HIGHS), 0)

    def test_status_and_reserved(self):
        slice_model = model.Slice()
        self.assertEqual(slice_model.packet(model.status_read_packet(0x00)), 0x42455101)
        for opcode in [0x0] + list(range(0x8, 0x10)):
            self.assertIsNone(slice_model.packet(model.packet(opcode, 3, 0x01, 0xFFFFFFFF)))
        slice_model.packet(model.beam_threshold_packet(0x1FF))
        slice_model.packet(model.packet(model.OPCODE_WEIGHT_THRESHOLD, 0, 0, 0x12345606))
        self.assertEqual(slice_model.packet(model.status_read_packet(0x04)), 9)
        self.assertEqual(slice_model.packet(model.status_read_packet(0x05)), 0xFF)
        self.assertEqual(slice_model.packet(model.status_read_packet(0x06)), 0x06)
        self.assertEqual(slice_model.packet(model.status_read_packet(0x08)), 0)
        self.assertEqual(slice_model.packet(model.status_read_packet(0xFF)), 0)

    def test_counters_wrap(self):
        slice_model = model.Slice()
        for _ in range(0x10001):
            slice_model.packet(model.packet(0xF))
        self.assertEqual(slice_model.status(model.STATUS_RESERVED_PACKETS), 1)

    def test_beam_link(self):
        slice_model = model.Slice()
        rows = [[(1, 0)] * model.BEAMS for _ in range(model.USERS)]
        self.load_all(slice_model, 0, rows)
        self.load_all(slice_model, 9, rows)
        slice_model.packet(model.bank_swap_packet())
        words = model.vector_beats([(16, -16)] * model.BEAMS)

        # Stray, ignored start, short vector, complete vector, extra beat
        self.assertEqual(slice_model.beat(1, 0, 9, words[0]), [])
        self.assertEqual(slice_model.beat(0, 1, 9, words[0]), [])
        for k in range(5):
            self.assertEqual(slice_model.beat(1, k == 0, 9, words[k]), [])
        for k in range(15):
            self.assertEqual(slice_model.beat(1, k == 0, 0, words[k]), [])
            self.assertEqual(slice_model.beat(0, 1, 5, 0), [])
        estimates = slice_model.beat(1, 0, 5, words[15])
        self.assertEqual(estimates, [(user, 0, (4, -4)) for user in range(model.USERS)])
        self.assertEqual(slice_model.beat(1, 0, 0, words[0]), [])

        self.assertEqual(slice_model.status(model.STATUS_VECTORS), 1)
        self.assertEqual(slice_model.status(model.STATUS_SHORT_VECTORS), 1)
        self.assertEqual(slice_model.status(model.STATUS_STRAY_BEATS), 2)

    def test_core_reset_keeps_banks(self):
        slice_model = model.Slice()
        self.load_all(slice_model, 1, [[(2, 0)] * model.BEAMS for _ in range(model.USERS)])
        slice_model.packet(model.bank_swap_packet())
        slice_model.packet(model.beam_threshold_packet(255))
        slice_model.core_reset()
        self.assertEqual(slice_model.active_bank, 0)
        self.assertEqual(slice_model.fraction, 0)
        self.assertEqual(slice_model.row_scale[0], [0x1000, 0x1000])
        slice_model.packet(model.bank_swap_packet())
        self.assertEqual(slice_model.vector(1, [(128 - 1, 0)] * model.BEAMS)[0][2], (64, 0))


if __name__ == "__main__":
    unittest.main()
