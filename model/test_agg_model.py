#!/usr/bin/env python3
# =============================================================================
# test_agg_model.py : checks of the reference model
# =============================================================================
import os
import random
import struct
import sys
import unittest
from fractions import Fraction

import numpy

MODEL_DIRECTORY = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, MODEL_DIRECTORY)
import agg_model as model

REPOSITORY = os.path.dirname(MODEL_DIRECTORY)
VECTOR_FILE = os.path.join(REPOSITORY, "tests", "cases", "slice_vectors.hex")
SEED = 20240611
DERIVATIVE_SLOTS = 48
EVERY_LANE = sum(1 << (16 * lane) for lane in range(32))

FP32_EDGES = [
    0x00000000, 0x80000000, 0x00000001, 0x80000001, 0x00000002, 0x007FFFFF, 0x807FFFFF,
    0x00400000, 0x00800000, 0x80800000, 0x00800001, 0x00FFFFFF, 0x01000000, 0x33800000,
    0x33800001, 0x34000000, 0x3F800000, 0xBF800000, 0x3F800001, 0xBF800001, 0x3F7FFFFF,
    0x3FFFFFFF, 0x4B000000, 0x4B800000, 0x7F000000, 0x7F7FFFFF, 0xFF7FFFFF, 0x7F7FFFFE,
    0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000, 0x7F800001, 0xFF800001, 0x7FBFFFFF,
    0x7FFFFFFF, 0x73800000, 0xF3800000, 0x0B800000, 0x8B800000,
]


# =============================================================================
# Exact references and inputs
# =============================================================================
def numpy_sums(left, right):
    with numpy.errstate(all="ignore"):
        left_values = numpy.array(left, dtype=numpy.uint32).view(numpy.float32)
        right_values = numpy.array(right, dtype=numpy.uint32).view(numpy.float32)
        return (left_values + right_values).view(numpy.uint32).tolist()


def fp32_exact(bits):
    return Fraction(struct.unpack("<f", struct.pack("<I", bits))[0])


def bf16_magnitude(bits):
    # The value past the largest finite number decides overflow as if the exponent were unbounded
    if bits & 0x7FFF == 0x7F80:
        return Fraction(2) ** 128
    return abs(fp32_exact((bits & 0x7FFF) << 16))


def nearest_bf16(bits):
    if model.fp32_is_nan(bits):
        return model.BF16_CANONICAL_NAN
    truncated = bits >> 16
    if bits & 0xFFFF == 0:
        return truncated
    magnitude = abs(fp32_exact(bits))
    below = magnitude - bf16_magnitude(truncated)
    above = bf16_magnitude(truncated + 1) - magnitude
    if below < above or (below == above and truncated & 1 == 0):
        return truncated
    return truncated + 1


def random_normal(generator, exponents):
    return (generator.randrange(2) << 31) | (generator.choice(exponents) << 23) | generator.randrange(1 << 23)


def fp32_pairs(generator):
    pairs = [(left, right) for left in FP32_EDGES for right in FP32_EDGES]

    # Uniform bit patterns
    pairs += [(generator.getrandbits(32), generator.getrandbits(32)) for _ in range(100000)]

    # Close exponents, so the sum cancels or aligns by a few places
    for _ in range(100000):
        left = random_normal(generator, range(1, 255))
        exponent = min(254, max(1, ((left >> 23) & 0xFF) + generator.randrange(-30, 31)))
        right = (generator.randrange(2) << 31) | (exponent << 23) | generator.randrange(1 << 23)
        pairs.append((left, right))

    # Subnormal operands and results
    for _ in range(40000):
        left = (generator.randrange(2) << 31) | generator.randrange(1 << 23)
        right = random_normal(generator, range(1, 4)) if generator.randrange(2) else \
            (generator.randrange(2) << 31) | generator.randrange(1 << 23)
        pairs.append((left, right))

    # Near overflow
    for _ in range(20000):
        pairs.append((random_normal(generator, range(250, 255)), random_normal(generator, range(240, 255))))

    # Exact ties: the smaller operand is half a unit in the last place, or a little more or less
    for _ in range(40000):
        left = random_normal(generator, range(30, 230))
        exponent = ((left >> 23) & 0xFF) - 24
        fraction = generator.choice((0, 0, 1, (1 << 23) - 1))
        right = (generator.randrange(2) << 31) | (exponent << 23) | fraction
        pairs.append((left, right))
    return pairs


def fp32_neighbour(bits, upward):
    if bits & 0x7FFFFFFF == 0:
        return 0x00000001 if upward else 0x80000001
    return bits + 1 if (bits >> 31 == 0) == upward else bits - 1


def rounding_kind(left, right, result):
    if any(value & 0x7F800000 == 0x7F800000 for value in (left, right, result)):
        return "special"
    exact = fp32_exact(left) + fp32_exact(right)
    rounded = fp32_exact(result)
    if exact == rounded:
        return "exact"
    neighbour = fp32_exact(fp32_neighbour(result, exact > rounded))
    return "tie" if 2 * exact == rounded + neighbour else "inexact"


def lanes_of(word):
    return [(word >> (16 * lane)) & 0xFFFF for lane in range(4)]


# =============================================================================
# Arithmetic
# =============================================================================
class ArithmeticTest(unittest.TestCase):
    def test_fp32_add_against_numpy(self):
        generator = random.Random(SEED)
        pairs = fp32_pairs(generator)
        expected = numpy_sums([left for left, _ in pairs], [right for _, right in pairs])
        mismatches = []
        for (left, right), reference in zip(pairs, expected):
            result = model.fp32_add(left, right)
            if model.fp32_is_nan(reference):
                matched = result == model.FP32_CANONICAL_NAN
            else:
                matched = result == reference
            if not matched:
                mismatches.append("%08x + %08x = %08x, numpy %08x" % (left, right, result, reference))
        self.assertGreater(len(pairs), 300000)
        self.assertEqual(mismatches[:10], [], "%d of %d sums differ" % (len(mismatches), len(pairs)))

    def test_fp32_add_fixed_cases(self):
        cases = [
            (0x00000001, 0x00000001, 0x00000002),
            (0x007FFFFF, 0x00000001, 0x00800000),
            (0x3F800000, 0x33800000, 0x3F800000),
            (0x3F800001, 0x33800000, 0x3F800002),
            (0x7F7FFFFF, 0x73800000, 0x7F800000),
            (0x7F7FFFFF, 0x72FFFFFF, 0x7F7FFFFF),
            (0x7F7FFFFF, 0x73000000, 0x7F800000),
            (0x3F800000, 0xBF800000, 0x00000000),
            (0x80000000, 0x80000000, 0x80000000),
            (0x00000000, 0x80000000, 0x00000000),
            (0x7F800000, 0xFF800000, 0x7FC00000),
            (0xFF800001, 0x3F800000, 0x7FC00000),
            (0x12345678, 0x80000000, 0x12345678),
        ]
        for left, right, expected in cases:
            self.assertEqual(model.fp32_add(left, right), expected, "%08x + %08x" % (left, right))

    def test_bf16_rounding(self):
        generator = random.Random(SEED + 1)
        values = [upper << 16 | lower for upper in range(0x10000) for lower in (0x0000, 0x7FFF, 0x8000, 0x8001)]
        values += [generator.getrandbits(32) for _ in range(50000)]
        mismatches = [value for value in values if model.fp32_to_bf16(value) != nearest_bf16(value)]
        self.assertEqual(["%08x" % value for value in mismatches[:10]], [],
                         "%d of %d roundings differ" % (len(mismatches), len(values)))

    def test_write_returns_input(self):
        for value in range(0x10000):
            widened = model.bf16_widen(value)
            stored = model.fp32_add(widened, model.FP32_NEGATIVE_ZERO)
            nan = model.fp32_is_nan(widened)
            self.assertEqual(stored, model.FP32_CANONICAL_NAN if nan else widened)
            self.assertEqual(model.fp32_to_bf16(stored), model.BF16_CANONICAL_NAN if nan else value)


# =============================================================================
# Slice
# =============================================================================
class SliceTest(unittest.TestCase):
    def test_arrival_order(self):
        # Four terms whose FP32 sum rounds differently in the two orders, and shows in BF16
        one, step, tiny = 0x3F80, 0x3B80, 0x3380
        forward = model.SliceModel()
        backward = model.SliceModel()
        for accumulate, value in enumerate((one, step, tiny, tiny)):
            forward.request(bool(accumulate), False, 3, value)
        for accumulate, value in enumerate((tiny, tiny, one, step)):
            backward.request(bool(accumulate), False, 3, value)
        self.assertEqual(forward.request(True, True, 3, 0x8000), (True, 0x3F80))
        self.assertEqual(backward.request(True, True, 3, 0x8000), (True, 0x3F81))

    def test_unwritten_row_is_undefined(self):
        slice_model = model.SliceModel()
        self.assertEqual(slice_model.request(True, True, 9, 0x3F80), (True, None))

    def test_vector_file_is_current(self):
        with open(VECTOR_FILE) as handle:
            stored = handle.read().splitlines()
        self.assertEqual(stored, model.slice_vector_lines(),
                         "regenerate with: " + model.VECTOR_COMMAND)

    def test_vector_coverage(self):
        words = [int(line, 16) for line in model.slice_vector_lines() if not line.startswith("//")]
        self.assertLessEqual(len(words), 2048)
        self.assertEqual(words[-1] >> 143, 1)
        emitted = []
        last_use = {}
        distances = set()
        for cycle, word in enumerate(words):
            if not (word >> 142) & 1:
                continue
            row = (word >> 128) & 0xFFF
            if (word >> 141) & 1:
                distances.add(min(cycle - last_use[row], 7))
            last_use[row] = cycle
            if (word >> 140) & 1:
                emitted += lanes_of(word)
        classes = {
            "subnormal": sum(1 for lane in emitted if lane & 0x7F80 == 0 and lane & 0x7F),
            "infinity": sum(1 for lane in emitted if lane & 0x7FFF == 0x7F80),
            "nan": sum(1 for lane in emitted if lane == model.BF16_CANONICAL_NAN),
            "negative zero": emitted.count(0x8000),
            "positive zero": emitted.count(0x0000),
        }
        for name, count in classes.items():
            self.assertGreaterEqual(count, 8, name)
        self.assertEqual(distances, {4, 5, 6, 7})

    def test_vector_rounding_coverage(self):
        kinds = {"special": 0, "exact": 0, "tie": 0, "inexact": 0}
        stored = {}
        for entry in model.slice_vector_schedule():
            if entry is None:
                continue
            accumulate, _, row, data = entry
            inputs = [model.bf16_widen(lane) for lane in lanes_of(data)]
            if accumulate:
                sums = [model.fp32_add(old, new) for old, new in zip(stored[row], inputs)]
                for old, new, total in zip(stored[row], inputs, sums):
                    kinds[rounding_kind(old, new, total)] += 1
                stored[row] = sums
            else:
                stored[row] = [model.fp32_add(new, model.FP32_NEGATIVE_ZERO) for new in inputs]
        for name, count in kinds.items():
            self.assertGreaterEqual(count, 40, name)


# =============================================================================
# Engine
# =============================================================================
class EngineTest(unittest.TestCase):
    num_slots = model.NUM_SLOTS

    def setUp(self):
        self.engine = model.EngineModel(self.num_slots)

    def contribute(self, slot, parity, rank, group, values, engine=None):
        engine = engine or self.engine
        flits = [value * EVERY_LANE for value in values]
        return engine.packet(flits, slot, parity, rank, group)

    def test_reset_drops_everything(self):
        self.assertEqual(self.contribute(0, 0, 0, 0, [0x3F80] * 4), [])
        self.assertEqual(self.engine.register_read(model.REG_MEMBER_DROPS), 1)

    def test_drop_priority(self):
        engine = model.EngineModel(num_slots=24)
        engine.register_write(0x01, 0x0003)
        self.contribute(30, 0, 5, 1, [1], engine)
        self.contribute(3, 0, 5, 1, [1], engine)
        self.contribute(3, 0, 0, 1, [1], engine)
        self.contribute(3, 0, 1, 1, [1], engine)
        self.contribute(3, 0, 5, 1, [1], engine)
        self.contribute(3, 0, 1, 1, [1], engine)
        engine.register_write(model.REG_SLOT_CLEAR, 3)
        self.contribute(3, 0, 0, 1, [1], engine)
        self.contribute(3, 0, 0, 1, [1], engine)
        counters = [engine.register_read(address) for address in model.COUNTER_ADDRESSES]
        self.assertEqual(counters, [1, 1, 2, 0, 1])

    def test_copy_flip_and_reopen(self):
        self.engine.register_write(0x02, 0x0011)
        self.assertEqual(self.contribute(7, 0, 0, 2, [0x3F80] * 4), [])
        results = self.contribute(7, 0, 4, 2, [0x4000] * 4)
        self.assertEqual(len(results), 4)
        self.assertEqual([result.last for result in results], [False, False, False, True])
        self.assertEqual(results[0].data & 0xFFFF, 0x4040)
        self.assertEqual(self.engine.register_read(0x47), 0x1)
        self.assertEqual(self.engine.register_read(0x87), 0x0011)

        # Late copy of the first round is dropped as closed
        self.assertEqual(self.contribute(7, 0, 4, 2, [0x4000] * 4), [])
        self.assertEqual(self.engine.register_read(model.REG_CLOSED_DROPS), 1)

        self.contribute(7, 1, 0, 2, [0x3F80] * 4)
        self.assertEqual(self.contribute(7, 1, 0, 2, [0x3F80] * 4), [])
        self.assertEqual(self.engine.register_read(model.REG_DUPLICATE_DROPS), 1)
        self.assertEqual(len(self.contribute(7, 1, 4, 2, [0x3F80] * 4)), 4)
        self.assertEqual(self.engine.register_read(0x47), 0x2)
        self.assertEqual(self.engine.register_read(0x87), 0)
        self.assertEqual(self.engine.register_read(0xC7), 0x0011)

    def test_handover(self):
        # Without the clear, one round leaves copy 0 closed for the next group
        for rounds, clear, completes in ((1, False, False), (1, True, True), (3, True, True), (2, False, True)):
            engine = model.EngineModel()
            engine.register_write(0x00, 0x0003)
            engine.register_write(0x05, 0x0004)
            for round_number in range(rounds):
                self.contribute(9, round_number % 2, 0, 0, [1, 2, 3, 4], engine)
                self.contribute(9, round_number % 2, 1, 0, [1, 2, 3, 4], engine)
            if clear:
                engine.register_write(model.REG_SLOT_CLEAR, 9)
            results = self.contribute(9, 0, 2, 5, [0x3F80] * 4, engine)
            self.assertEqual(len(results) == 4, completes, (rounds, clear))

    def test_long_packet(self):
        self.engine.register_write(0x03, 0x0002)
        self.engine.register_write(0x04, 0x0004)
        long_results = self.contribute(1, 0, 1, 3, [0x3F80] * 9)
        self.assertEqual(len(long_results), 8)
        self.assertEqual([result.last for result in long_results], [False] * 7 + [True])
        self.assertEqual(self.engine.register_read(model.REG_LENGTH_DROPS), 1)
        next_results = self.contribute(2, 0, 2, 4, [0x4000] * 5)
        self.assertEqual(len(next_results), 5)
        self.assertTrue(next_results[-1].last)
        self.assertTrue(all(result.data & 0xFFFF == 0x4000 for result in next_results))

    def test_short_packet_hold(self):
        self.engine.register_write(0x00, 0x0001)
        for length in range(1, 6):
            self.contribute(0, length % 2, 0, 0, [1] * length)
            self.assertEqual(self.engine.ready_hold, max(0, 4 - length))

    def test_counters(self):
        self.engine.counters[model.REG_DUPLICATE_DROPS] = 0xFFFE
        self.engine.register_write(0x00, 0x0003)
        for _ in range(4):
            self.contribute(0, 0, 0, 0, [1])
        self.assertEqual(self.engine.register_read(model.REG_DUPLICATE_DROPS), 0xFFFF)
        self.engine.register_write(model.REG_DUPLICATE_DROPS, 0x1234)
        self.contribute(0, 0, 0, 0, [1])
        self.assertEqual(self.engine.register_read(model.REG_DUPLICATE_DROPS), 1)

    def test_register_map(self):
        engine = model.EngineModel(num_slots=24)
        engine.register_write(0x0F, 0xFFFF)
        engine.register_write(0x25, 0x5555)
        self.assertEqual(engine.register_read(0x0F), 0xFFFF)
        for address in (0x10, 0x11, 0x17, 0x1D, 0x1E, 0x25, 0x3F, 0x40 + 24, 0x40 + 63, 0x80 + 30, 0xFF):
            self.assertEqual(engine.register_read(address), 0, hex(address))
        self.contribute(5, 1, 3, 15, [1], engine)
        self.assertEqual(engine.register_read(0xC5), 0x0008)
        engine.register_write(model.REG_SLOT_CLEAR, 30)
        self.assertEqual(engine.register_read(0xC5), 0x0008)
        engine.register_write(model.REG_SLOT_CLEAR, 0xFFC5)
        self.assertEqual(engine.register_read(0xC5), 0)

    def test_revision(self):
        self.assertEqual(self.engine.register_read(model.REG_REVISION), 0x0102)
        self.assertEqual(self.engine.register_cycle(True, model.REG_REVISION, 0x0000), 0)
        self.assertEqual(self.engine.register_read(model.REG_REVISION), 0x0102)
        self.engine.core_reset()
        self.assertEqual(self.engine.register_read(model.REG_REVISION), 0x0102)

    def test_clearing_view_order(self):
        for index, counter in enumerate(model.COUNTER_ADDRESSES):
            self.engine.counters[counter] = 0x100 + index
        for index, counter in enumerate(model.COUNTER_ADDRESSES):
            self.assertEqual(self.engine.register_read(0x20 + index), 0x100 + index, hex(0x20 + index))
            self.assertEqual(self.engine.register_read(counter), 0)
            later = [self.engine.register_read(address) for address in model.COUNTER_ADDRESSES[index + 1:]]
            self.assertEqual(later, [0x100 + other for other in range(index + 1, 5)])

    def test_clearing_view_from_drops(self):
        engine = model.EngineModel(num_slots=24)
        engine.register_write(0x01, 0x0003)
        self.contribute(30, 0, 5, 1, [1], engine)
        self.contribute(3, 0, 5, 1, [1], engine)
        self.contribute(3, 0, 5, 1, [1], engine)
        self.contribute(3, 0, 0, 1, [1] * 10, engine)
        self.contribute(3, 0, 0, 1, [1], engine)
        self.contribute(3, 0, 1, 1, [1], engine)
        self.contribute(3, 0, 1, 1, [1], engine)
        counts = [engine.register_read(0x20 + index) for index in range(5)]
        self.assertEqual(counts, [1, 1, 2, 2, 1])
        self.assertEqual([engine.register_read(address) for address in model.COUNTER_ADDRESSES], [0] * 5)

    def test_views_share_counter(self):
        self.engine.counters[model.REG_MEMBER_DROPS] = 7
        self.assertEqual(self.engine.register_read(model.REG_MEMBER_DROPS), 7)
        self.assertEqual(self.engine.register_read(model.REG_MEMBER_DROPS), 7)
        self.engine.register_write(model.REG_MEMBER_DROPS, 0xFFFF)
        self.assertEqual(self.engine.register_read(0x22), 0)
        self.engine.counters[model.REG_MEMBER_DROPS] = 9
        self.assertEqual(self.engine.register_read(0x22), 9)
        self.assertEqual(self.engine.register_read(model.REG_MEMBER_DROPS), 0)

    def test_read_and_clear_meets_increment(self):
        for index, counter in enumerate(model.COUNTER_ADDRESSES):
            self.engine.counters[counter] = 41
            self.assertEqual(self.engine.register_cycle(False, 0x20 + index, increments=[counter]), 41)
            self.assertEqual(self.engine.register_read(counter), 1)

        # Plain read on an increment edge keeps counting
        self.assertEqual(self.engine.register_cycle(False, model.REG_LENGTH_DROPS,
                                                    increments=[model.REG_LENGTH_DROPS]), 1)
        self.assertEqual(self.engine.register_read(model.REG_LENGTH_DROPS), 2)

        # Write clear on an increment edge
        self.engine.register_cycle(True, model.REG_LENGTH_DROPS, 0x1234, increments=[model.REG_LENGTH_DROPS])
        self.assertEqual(self.engine.register_read(model.REG_LENGTH_DROPS), 1)

    def test_read_and_clear_saturation(self):
        self.engine.counters[model.REG_CLOSED_DROPS] = 0xFFFE
        for _ in range(3):
            self.engine.count(model.REG_CLOSED_DROPS)
        self.assertEqual(self.engine.register_read(0x20), 0xFFFF)
        self.assertEqual(self.engine.register_read(model.REG_CLOSED_DROPS), 0)

        self.engine.counters[model.REG_RANGE_DROPS] = 0xFFFF
        self.assertEqual(self.engine.register_cycle(False, 0x24, increments=[model.REG_RANGE_DROPS]), 0xFFFF)
        self.assertEqual(self.engine.register_read(model.REG_RANGE_DROPS), 1)

    def test_read_and_clear_reissue(self):
        self.engine.register_write(0x00, 0x0003)
        self.contribute(2, 0, 0, 0, [1])
        for _ in range(5):
            self.contribute(2, 0, 0, 0, [1])

        # First answer lost on the ring, the reissue sees only the later drops
        self.assertEqual(self.engine.register_read(0x21), 5)
        for _ in range(2):
            self.contribute(2, 0, 0, 0, [1])
        self.assertEqual(self.engine.register_read(0x21), 2)
        self.assertEqual(self.engine.register_read(0x21), 0)

    def test_clearing_view_writes(self):
        for index, counter in enumerate(model.COUNTER_ADDRESSES):
            self.engine.counters[counter] = 3 + index
        for address in range(0x1D, 0x28):
            self.assertEqual(self.engine.register_cycle(True, address, 0xFFFF), 0, hex(address))
        self.assertEqual([self.engine.register_read(address) for address in model.COUNTER_ADDRESSES],
                         [3, 4, 5, 6, 7])

        # Write on an increment edge leaves the increment
        self.engine.register_cycle(True, 0x23, 0x0000, increments=[model.REG_LENGTH_DROPS])
        self.assertEqual(self.engine.register_read(model.REG_LENGTH_DROPS), 7)

    def test_unused_after_view(self):
        for index, counter in enumerate(model.COUNTER_ADDRESSES):
            self.engine.counters[counter] = 0x20 + index
        for address in (0x1D, 0x1E, 0x25, 0x26, 0x27):
            self.assertEqual(self.engine.register_read(address), 0, hex(address))
        self.assertEqual([self.engine.register_read(address) for address in model.COUNTER_ADDRESSES],
                         [0x20, 0x21, 0x22, 0x23, 0x24])

    def test_core_reset(self):
        self.engine.register_write(0x00, 0x0003)
        self.contribute(4, 0, 0, 0, [1])
        self.contribute(4, 0, 0, 0, [1])
        self.engine.core_reset()
        self.assertEqual(self.engine.register_read(0x00), 0)
        self.assertEqual(self.engine.register_read(0x84), 0)
        self.assertEqual(self.engine.register_read(model.REG_DUPLICATE_DROPS), 0)


class DerivativeEngineTest(EngineTest):
    num_slots = DERIVATIVE_SLOTS


# =============================================================================
# Slots beyond NUM_SLOTS
# =============================================================================
class SlotRangeTest(unittest.TestCase):
    # Group 1 has ranks 0 to 2, group 3 rank 4 alone
    GROUP = 1
    MASK = 0x0007
    SINGLE_GROUP = 3
    SINGLE_RANK = 4

    def setUp(self):
        self.engine = model.EngineModel(DERIVATIVE_SLOTS)
        self.engine.register_write(self.GROUP, self.MASK)
        self.engine.register_write(self.SINGLE_GROUP, 1 << self.SINGLE_RANK)

    def contribute(self, slot, parity, rank, group, values):
        return self.engine.packet([value * EVERY_LANE for value in values], slot, parity, rank, group)

    def counters(self):
        return [self.engine.register_read(address) for address in model.COUNTER_ADDRESSES]

    def slot_registers(self, slot):
        return [self.engine.register_read(address) for address in
                (model.REG_CLOSED_BASE + slot, model.REG_BITMAP_BASE + slot,
                 model.REG_BITMAP_BASE + model.REG_MAP_SLOTS + slot)]

    # Only the range counter may move, by one for each head
    def assert_range_drop(self, slot, parity, rank, group, alias):
        before = self.counters()
        alias_before = self.slot_registers(alias)
        self.assertEqual(self.contribute(slot, parity, rank, group, [0x3F80] * 4), [])
        expected = before[:4] + [before[4] + 1]
        self.assertEqual(self.counters(), expected, "head at slot %d" % slot)
        self.assertEqual(self.slot_registers(alias), alias_before, "slot %d after a head at %d" % (alias, slot))
        self.assertEqual(self.slot_registers(slot), [0, 0, 0])

    def test_heads_at_the_edges(self):
        results = self.contribute(47, 1, self.SINGLE_RANK, self.SINGLE_GROUP, [0x4000] * 2)
        self.assertEqual([(result.slot, result.parity, result.data & 0xFFFF) for result in results],
                         [(47, 1, 0x4000), (47, 1, 0x4000)])
        self.assertEqual(self.slot_registers(47), [0x2, 0, 1 << self.SINGLE_RANK])
        self.assert_range_drop(48, 1, self.SINGLE_RANK, self.SINGLE_GROUP, 16)
        self.assert_range_drop(63, 0, 0, self.GROUP, 31)
        self.assertEqual(self.counters(), [0, 0, 0, 0, 2])

    def test_range_before_duplicate(self):
        self.assertEqual(self.contribute(18, 0, 0, self.GROUP, [0x3F80] * 4), [])
        self.assertEqual(self.slot_registers(18), [0, 0x0001, 0])
        self.assert_range_drop(50, 0, 0, self.GROUP, 18)

        # Slot 18 goes on with its own round and sum
        self.contribute(18, 0, 1, self.GROUP, [0x4000] * 4)
        results = self.contribute(18, 0, 2, self.GROUP, [0x4040] * 4)
        self.assertEqual([result.data & 0xFFFF for result in results], [0x40C0] * 4)
        self.assertEqual(self.counters(), [0, 0, 0, 0, 1])

    def test_range_before_closed(self):
        self.assertEqual(len(self.contribute(16, 0, self.SINGLE_RANK, self.SINGLE_GROUP, [0x3F80])), 1)
        self.assertEqual(self.slot_registers(16), [0x1, 1 << self.SINGLE_RANK, 0])
        self.assert_range_drop(48, 0, self.SINGLE_RANK, self.SINGLE_GROUP, 16)
        self.assertEqual(self.contribute(16, 0, self.SINGLE_RANK, self.SINGLE_GROUP, [0x3F80]), [])
        self.assertEqual(self.counters(), [1, 0, 0, 0, 1])

    def test_range_before_member(self):
        self.assert_range_drop(63, 0, 9, self.GROUP, 31)
        self.contribute(31, 0, 9, self.GROUP, [0x3F80])
        self.assertEqual(self.counters(), [0, 0, 1, 0, 1])

    def test_range_before_completion(self):
        self.contribute(19, 1, 0, self.GROUP, [0x3F80] * 4)
        self.contribute(19, 1, 1, self.GROUP, [0x3F80] * 4)
        self.assert_range_drop(51, 1, 2, self.GROUP, 19)
        self.assertEqual(self.slot_registers(19), [0, 0, 0x0003])
        self.assertEqual(len(self.contribute(19, 1, 2, self.GROUP, [0x3F80] * 4)), 4)
        self.assertEqual(self.slot_registers(19), [0x2, 0, 0x0007])

    def test_every_slot_beyond(self):
        span = 1 << self.engine.slot_bits
        for slot in range(DERIVATIVE_SLOTS, span):
            self.contribute(slot - span // 2, 0, 0, self.GROUP, [0x3F80])
            self.assert_range_drop(slot, 0, 0, self.GROUP, slot - span // 2)
        self.assertEqual(self.counters(), [0, 0, 0, 0, span - DERIVATIVE_SLOTS])

    def test_slot_clear_beyond(self):
        self.contribute(18, 0, 0, self.GROUP, [0x3F80])
        self.contribute(31, 1, 1, self.GROUP, [0x3F80])
        for slot in (48, 50, 63):
            self.engine.register_write(model.REG_SLOT_CLEAR, slot)
        self.assertEqual(self.slot_registers(18), [0, 0x0001, 0])
        self.assertEqual(self.slot_registers(31), [0, 0, 0x0002])

    def test_slot_field_width(self):
        with self.assertRaises(ValueError):
            self.contribute(64, 0, 0, self.GROUP, [0x3F80])
        with self.assertRaises(ValueError):
            model.EngineModel().packet([0], 32, 0, 0, 0)
        self.assertEqual(model.EngineModel().row(1, 31, 7), 0x1FF)
        self.assertEqual(self.engine.row(1, 47, 7), 0x37F)


if __name__ == "__main__":
    unittest.main()
