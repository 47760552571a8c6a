#!/usr/bin/env python3
# =============================================================================
# agg_model.py : bit-exact reference model of the engine
# =============================================================================
import argparse
import random
import sys
from dataclasses import dataclass

# =============================================================================
# Sizes
# =============================================================================
NUM_SLOTS       = 32
NUM_RANKS       = 16
NUM_GROUPS      = 16
NUM_SLICES      = 8
SLICE_LANES     = 4
MAX_FLITS       = 8
HEAD_GAP        = 4
COUNTER_MAX     = 0xFFFF
SLICE_LATENCY   = 6
ENGINE_LATENCY  = 11

# =============================================================================
# Number formats
# =============================================================================
FP32_SIGN           = 0x80000000
FP32_POSITIVE_INF   = 0x7F800000
FP32_NEGATIVE_ZERO  = 0x80000000
FP32_CANONICAL_NAN  = 0x7FC00000
FP32_MIN_SCALE      = -149
BF16_CANONICAL_NAN  = 0x7FC0

# =============================================================================
# Register map
# =============================================================================
REG_MASK_BASE          = 0x00
REG_SLOT_CLEAR         = 0x10
REG_CLOSED_DROPS       = 0x18
REG_DUPLICATE_DROPS    = 0x19
REG_MEMBER_DROPS       = 0x1A
REG_LENGTH_DROPS       = 0x1B
REG_RANGE_DROPS        = 0x1C
REG_REVISION           = 0x1F
REG_CLEARING_BASE      = 0x20
REG_CLOSED_BASE        = 0x40
REG_BITMAP_BASE        = 0x80
REG_MAP_SLOTS          = 64
COUNTER_ADDRESSES      = (REG_CLOSED_DROPS, REG_DUPLICATE_DROPS, REG_MEMBER_DROPS,
                          REG_LENGTH_DROPS, REG_RANGE_DROPS)
REVISION               = 0x0102


# =============================================================================
# FP32 and BF16 arithmetic
# =============================================================================
def fp32_is_nan(value):
    return (value & 0x7F800000) == 0x7F800000 and (value & 0x007FFFFF) != 0


def bf16_widen(value):
    return (value & 0xFFFF) << 16


def fp32_significand(value):
    exponent = (value >> 23) & 0xFF
    fraction = value & 0x007FFFFF
    if exponent == 0:
        return fraction, FP32_MIN_SCALE
    return fraction | 0x00800000, exponent - 150


def fp32_add(left, right):
    if fp32_is_nan(left) or fp32_is_nan(right):
        return FP32_CANONICAL_NAN

    left_sign = left >> 31
    right_sign = right >> 31
    left_infinite = (left & 0x7FFFFFFF) == FP32_POSITIVE_INF
    right_infinite = (right & 0x7FFFFFFF) == FP32_POSITIVE_INF
    if left_infinite and right_infinite and left_sign != right_sign:
        return FP32_CANONICAL_NAN
    if left_infinite:
        return left
    if right_infinite:
        return right

    # Exact sum as a signed integer times 2**scale
    left_significand, left_scale = fp32_significand(left)
    right_significand, right_scale = fp32_significand(right)
    scale = min(left_scale, right_scale)
    left_exact = left_significand << (left_scale - scale)
    right_exact = right_significand << (right_scale - scale)
    total = (-left_exact if left_sign else left_exact) + (-right_exact if right_sign else right_exact)

    # An exact zero is -0 only when both operands are -0
    if total == 0:
        return FP32_SIGN if (left_sign and right_sign) else 0

    sign = FP32_SIGN if total < 0 else 0
    magnitude = abs(total)

    # Round to nearest even at the result's unit in the last place
    quantum = max(magnitude.bit_length() - 24 + scale, FP32_MIN_SCALE)
    shift = quantum - scale
    if shift > 0:
        kept = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and kept & 1):
            kept += 1
    else:
        kept = magnitude << -shift
    if kept == 1 << 24:
        kept >>= 1
        quantum += 1

    # Encode
    if kept < 1 << 23:
        return sign | kept
    biased = quantum + 150
    if biased >= 0xFF:
        return sign | FP32_POSITIVE_INF
    return sign | (biased << 23) | (kept & 0x007FFFFF)


def fp32_to_bf16(value):
    if fp32_is_nan(value):
        return BF16_CANONICAL_NAN
    upper = value >> 16
    lower = value & 0xFFFF
    if lower > 0x8000 or (lower == 0x8000 and upper & 1):
        upper += 1
    return upper


def split_lanes(data, count):
    return [(data >> (16 * lane)) & 0xFFFF for lane in range(count)]


def join_lanes(lanes):
    data = 0
    for lane, value in enumerate(lanes):
        data |= value << (16 * lane)
    return data


# =============================================================================
# Slice
# =============================================================================
class SliceModel:
    def __init__(self):
        self.rows = {}

    def forget(self, row):
        self.rows.pop(row, None)

    def request(self, accumulate, emit, row, data):
        inputs = [bf16_widen(lane) for lane in split_lanes(data, SLICE_LANES)]

        # A write adds -0.0, so only a NaN input changes
        if accumulate:
            stored = self.rows.get(row)
            sums = None if stored is None else [fp32_add(old, new) for old, new in zip(stored, inputs)]
        else:
            sums = [fp32_add(new, FP32_NEGATIVE_ZERO) for new in inputs]

        if sums is None:
            self.rows.pop(row, None)
        else:
            self.rows[row] = sums

        if not emit:
            return False, None
        if sums is None:
            return True, None
        return True, join_lanes([fp32_to_bf16(value) for value in sums])


# =============================================================================
# Engine
# =============================================================================
@dataclass
class ResultFlit:
    data: object
    last: bool
    slot: int
    parity: int
    group: int


@dataclass
class Decision:
    accept: bool
    accumulate: bool
    emit: bool
    slot: int
    parity: int
    group: int


class EngineModel:
    def __init__(self, num_slots=NUM_SLOTS):
        self.num_slots = num_slots
        self.slot_bits = max(1, (num_slots - 1).bit_length())
        self.slices = [SliceModel() for _ in range(NUM_SLICES)]
        self.core_reset()

    def core_reset(self):
        self.bitmap = [[0, 0] for _ in range(self.num_slots)]
        self.closed = [[False, False] for _ in range(self.num_slots)]
        self.masks = [0] * NUM_GROUPS
        self.counters = {address: 0 for address in COUNTER_ADDRESSES}
        self.flit_index = 0
        self.decision = None
        self.ready_hold = 0

    def row(self, parity, slot, index):
        return (parity << (self.slot_bits + 3)) | (slot << 3) | index

    def count(self, address):
        self.counters[address] = min(self.counters[address] + 1, COUNTER_MAX)

    def slot_clear(self, slot):
        if slot < self.num_slots:
            self.bitmap[slot] = [0, 0]
            self.closed[slot] = [False, False]

    # Head decision, in the drop priority order
    def decide(self, slot, parity, rank, group):
        dropped = Decision(False, False, False, slot, parity, group)
        if slot >= self.num_slots:
            self.count(REG_RANGE_DROPS)
            return dropped
        if not (self.masks[group] >> rank) & 1:
            self.count(REG_MEMBER_DROPS)
            return dropped
        if self.closed[slot][parity]:
            self.count(REG_CLOSED_DROPS)
            return dropped
        if (self.bitmap[slot][parity] >> rank) & 1:
            self.count(REG_DUPLICATE_DROPS)
            return dropped

        accumulate = self.bitmap[slot][parity] != 0
        self.bitmap[slot][parity] |= 1 << rank
        emit = self.bitmap[slot][parity] == self.masks[group]
        if emit:
            other = 1 - parity
            self.closed[slot][parity] = True
            if self.closed[slot][other]:
                self.closed[slot][other] = False
                self.bitmap[slot][other] = 0

        # Rows past the new round's length are undefined
        if not accumulate:
            for index in range(MAX_FLITS):
                for slice_model in self.slices:
                    slice_model.forget(self.row(parity, slot, index))
        return Decision(True, accumulate, emit, slot, parity, group)

    def flit(self, data, last, slot, parity, rank, group):
        # in_slot has slot_bits bits, so an index beyond them cannot be offered
        if not 0 <= slot < 1 << self.slot_bits:
            raise ValueError("slot %d does not fit in_slot of %d bits" % (slot, self.slot_bits))
        index = self.flit_index
        if index == 0:
            self.decision = self.decide(slot, parity, rank, group)
        self.flit_index = 0 if last else index + 1
        self.ready_hold = HEAD_GAP - (index + 1) if last and index + 1 < HEAD_GAP else 0

        if index >= MAX_FLITS:
            self.count(REG_LENGTH_DROPS)
            return None
        decision = self.decision
        if not decision.accept:
            return None

        row = self.row(decision.parity, decision.slot, index)
        lanes = []
        for number, slice_model in enumerate(self.slices):
            slice_data = (data >> (64 * number)) & 0xFFFFFFFFFFFFFFFF
            _, response = slice_model.request(decision.accumulate, decision.emit, row, slice_data)
            lanes.append(response)
        if not decision.emit:
            return None

        result = None
        if all(response is not None for response in lanes):
            result = 0
            for number, response in enumerate(lanes):
                result |= response << (64 * number)
        return ResultFlit(result, bool(last) or index == MAX_FLITS - 1,
                          decision.slot, decision.parity, decision.group)

    def packet(self, flits, slot, parity, rank, group):
        results = []
        for position, data in enumerate(flits):
            result = self.flit(data, position == len(flits) - 1, slot, parity, rank, group)
            if result is not None:
                results.append(result)
        return results

    # Register file, by ring address
    def register_write(self, address, data):
        address &= 0xFF
        data &= 0xFFFF
        if REG_MASK_BASE <= address < REG_MASK_BASE + NUM_GROUPS:
            self.masks[address - REG_MASK_BASE] = data
        elif address == REG_SLOT_CLEAR:
            self.slot_clear(data & 0x3F)
        elif address in self.counters:
            self.counters[address] = 0

    def register_read(self, address):
        address &= 0xFF
        if REG_MASK_BASE <= address < REG_MASK_BASE + NUM_GROUPS:
            return self.masks[address - REG_MASK_BASE]
        if address in self.counters:
            return self.counters[address]
        if REG_CLEARING_BASE <= address < REG_CLEARING_BASE + len(COUNTER_ADDRESSES):
            counter = COUNTER_ADDRESSES[address - REG_CLEARING_BASE]
            value = self.counters[counter]
            self.counters[counter] = 0
            return value
        if address == REG_REVISION:
            return REVISION
        if REG_CLOSED_BASE <= address < REG_CLOSED_BASE + REG_MAP_SLOTS:
            slot = address - REG_CLOSED_BASE
            if slot >= self.num_slots:
                return 0
            return int(self.closed[slot][0]) | (int(self.closed[slot][1]) << 1)
        if address >= REG_BITMAP_BASE:
            copy = (address - REG_BITMAP_BASE) // REG_MAP_SLOTS
            slot = (address - REG_BITMAP_BASE) % REG_MAP_SLOTS
            return self.bitmap[slot][copy] if slot < self.num_slots else 0
        return 0

    # One apply cycle. The access sees the counts from before the increments of its edge.
    def register_cycle(self, write, address, data=0, increments=()):
        value = 0
        if write:
            self.register_write(address, data)
        else:
            value = self.register_read(address)
        for counter in increments:
            self.count(counter)
        return value


# =============================================================================
# Slice test vectors
# =============================================================================
VECTOR_SOURCE = "model/agg_model.py"
VECTOR_COMMAND = "python3 model/agg_model.py --slice-vectors tests/cases/slice_vectors.hex"
VECTOR_LAYOUT = ("[143] end of sequence, [142] req_valid, [141] req_accumulate, [140] req_emit, "
                 "[139:128] req_row, [127:64] req_data, [63:0] rsp_data six cycles later")
VECTOR_SEED = 7
ROW_LIMIT = 512

BF16_SPECIALS = [
    0x0000, 0x8000, 0x0001, 0x8001, 0x007F, 0x807F, 0x0080, 0x8080,
    0x3F80, 0xBF80, 0x7F7F, 0xFF7F, 0x7F80, 0xFF80, 0x7FC0, 0xFFC0,
    0x7F81, 0xFF81, 0x7FFF, 0xFFC1, 0x4049, 0xC049, 0x3B80, 0x3BC0,
]


class VectorSchedule:
    def __init__(self):
        self.cycles = []
        self.last_use = {}

    def free_at(self, row):
        return self.last_use.get(row, -HEAD_GAP) + HEAD_GAP

    def gap(self, cycles=1):
        self.cycles.extend([None] * cycles)

    def put(self, accumulate, emit, row, data):
        while len(self.cycles) < self.free_at(row):
            self.cycles.append(None)
        self.last_use[row] = len(self.cycles)
        self.cycles.append((accumulate, emit, row, data))


def random_bf16(generator):
    kind = generator.randrange(10)
    if kind == 0:
        return generator.choice(BF16_SPECIALS)
    if kind == 1:
        return generator.randrange(0x80) | (generator.randrange(2) << 15)
    if kind == 2:
        return generator.randrange(0x10000)
    exponent = generator.randrange(118, 137)
    return (generator.randrange(2) << 15) | (exponent << 7) | generator.randrange(0x80)


def cancelling_lanes(generator, stored_lanes):
    lanes = []
    for value in stored_lanes:
        choice = generator.randrange(3)
        if choice == 0:
            lanes.append(value ^ 0x8000)
        elif choice == 1:
            lanes.append(((value ^ 0x8000) + generator.choice((-1, 1))) & 0xFFFF)
        else:
            lanes.append(random_bf16(generator))
    return lanes


def slice_vector_schedule():
    # Word layout, one line a cycle: [143] end of sequence, [142] req_valid,
    # [141] req_accumulate, [140] req_emit, [139:128] req_row (low ROW_BITS used),
    # [127:64] req_data, [63:0] rsp_data expected six cycles later when req_valid and req_emit
    generator = random.Random(VECTOR_SEED)
    schedule = VectorSchedule()
    bank_rows = [bank * 128 + offset for bank in range(4) for offset in (0, 5, 77, 127)]

    # Group of one on every bank, special inputs
    for position in range(0, len(BF16_SPECIALS), SLICE_LANES):
        for row in bank_rows:
            schedule.put(False, True, row, join_lanes(BF16_SPECIALS[position:position + SLICE_LANES]))

    # Fixed distances, back to back: rows taken in turn repeat exactly every distance cycles
    for distance in (4, 5, 6, 7, 9, 12):
        rows = [generator.randrange(ROW_LIMIT) for _ in range(distance)]
        while len(set(rows)) < distance:
            rows = [generator.randrange(ROW_LIMIT) for _ in range(distance)]
        depth = 5
        for step in range(depth):
            for row in rows:
                data = join_lanes([random_bf16(generator) for _ in range(SLICE_LANES)])
                schedule.put(step > 0, step == depth - 1 or generator.randrange(4) == 0, row, data)
        schedule.gap(generator.randrange(1, 4))

    # Directed chains, run side by side in batches so one request goes out a cycle
    chains = []
    directed = [
        (0x3F80, 0x3B80), (0x3F80, 0xBB80), (0x3F81, 0x3B80), (0x3F80, 0x3C40),
        (0x7F7F, 0x7B80), (0xFF7F, 0xFB80), (0x7F7F, 0x7F7F), (0x0001, 0x8001),
        (0x8000, 0x8000), (0x0000, 0x8000), (0x8000, 0x0000), (0x7F80, 0xFF80),
        (0x7F80, 0x3F80), (0xFF80, 0x7F7F), (0x0080, 0x8001), (0x007F, 0x0001),
        (0x3F80, 0xBF80), (0x4049, 0xC048), (0x7FC0, 0x3F80), (0x3F80, 0xFF81),
    ]
    for first, second in directed:
        chains.append([(False, False, [first, second, second, first]),
                       (True, True, [second, first, first ^ 0x8000, second])])

    # Small terms added to a large one that is then taken away, so FP32 rounding and its ties show in BF16
    for _ in range(40):
        large = [(generator.randrange(2) << 15) | (generator.randrange(120, 136) << 7) | generator.randrange(0x80)
                 for _ in range(SLICE_LANES)]
        chain = [(False, False, large)]
        for _ in range(3):
            small = [(generator.randrange(2) << 15) | ((((value >> 7) & 0xFF) - generator.randrange(16, 27)) << 7) |
                     generator.choice((0, 0, 0x40, generator.randrange(0x80))) for value in large]
            chain.append((True, False, small))
        chain.append((True, True, [value ^ 0x8000 for value in large]))
        chains.append(chain)

    # Three-term chains with cancellation
    for _ in range(48):
        first = [random_bf16(generator) for _ in range(SLICE_LANES)]
        chains.append([(False, generator.randrange(3) == 0, first),
                       (True, generator.randrange(2) == 0, cancelling_lanes(generator, first)),
                       (True, True, [random_bf16(generator) for _ in range(SLICE_LANES)])])

    position = 0
    while position < len(chains):
        width = generator.choice((4, 5, 6, 7))
        batch = chains[position:position + width]
        position += width
        rows = generator.sample(range(ROW_LIMIT), len(batch))
        for step in range(max(len(chain) for chain in batch)):
            for row, chain in zip(rows, batch):
                if step < len(chain):
                    accumulate, emit, lanes = chain[step]
                    schedule.put(accumulate, emit, row, join_lanes(lanes))
            if generator.randrange(3) == 0:
                schedule.gap()

    # Random traffic on a small row set, so rows meet at every legal distance
    written = set()
    for row_count in (5, 6, 8):
        rows = generator.sample(range(ROW_LIMIT), row_count)
        for _ in range(200):
            if generator.randrange(8) == 0:
                schedule.gap(generator.randrange(1, 3))
            row = min(rows, key=lambda candidate: schedule.free_at(candidate) + generator.randrange(3))
            accumulate = row in written and generator.randrange(6) != 0
            written.add(row)
            data = join_lanes([random_bf16(generator) for _ in range(SLICE_LANES)])
            schedule.put(accumulate, generator.randrange(3) == 0, row, data)

    # Final sums of every row still open
    for row in sorted(written):
        schedule.put(True, True, row, 0x8000800080008000)
    return schedule.cycles


def slice_vector_lines():
    slice_model = SliceModel()
    words = []
    for entry in slice_vector_schedule():
        if entry is None:
            words.append(0)
            continue
        accumulate, emit, row, data = entry
        valid, expected = slice_model.request(accumulate, emit, row, data)
        if valid and expected is None:
            raise ValueError("vector reads an unwritten row %d" % row)
        words.append((1 << 142) | (int(accumulate) << 141) | (int(emit) << 140) |
                     (row << 128) | (data << 64) | (expected or 0))
    words.append(1 << 143)

    lines = [
        "// " + "=" * 76,
        "// slice_vectors.hex : slice requests with expected responses",
        "// " + "=" * 76,
        "// Generated by %s with: %s" % (VECTOR_SOURCE, VECTOR_COMMAND),
        "// One 144-bit word a cycle: " + VECTOR_LAYOUT,
        "// %d words including the end word" % len(words),
    ]
    lines.extend("%036x" % word for word in words)
    return lines


def write_slice_vectors(path):
    with open(path, "w") as handle:
        handle.write("\n".join(slice_vector_lines()) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-vectors", metavar="FILE")
    arguments = parser.parse_args()
    if arguments.slice_vectors:
        write_slice_vectors(arguments.slice_vectors)
        return 0
    parser.print_usage()
    return 1


if __name__ == "__main__":
    sys.exit(main())
