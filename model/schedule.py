#!/usr/bin/env python3
"""Engine schedule of KATAHDIN-BSP"""

import argparse
import random
import sys

SEGMENT_COUNT = 6
SEGMENT_STAGES = 16
RANGE_STAGES = 10
SEGMENT_SLOTS = 64
RANGE_SLOTS = 256
SEGMENT_STEP = 192
SEGMENT_LEAD = 32
RECORD_LENGTH = 1024
BANKS = 4
RECORD_HALF_ROWS = 256
WORKSPACE_BASE = 256
WORKSPACE_AREA_ROWS = 64

# Pipeline offsets from the cycle in which a slot presents its reads
TABLE_READ = 2
ALIGN_READY = -1
SHIFT_USE = 8
SHIFT_EVENT = 9
WRITE = 10
BINS = 10
RANGE_SHIFT_DELAY = 1
EXPONENT_SETTLE = 3
START = 3

# Idle presentations in front of a stage
GAP_INSIDE = 1
GAP_SEGMENT = 0
GAP_RANGE = 2

REFUSAL_LIMIT = 10
ENGINE_BUDGET = 9100
RECORD_TIME = 9216

# Bank columns, XORed together for every set position bit
SEGMENT_COLUMNS = [0b01, 0b10, 0b11, 0b11, 0b11, 0b11, 0b11, 0b11]
RANGE_COLUMNS = [0b10, 0b10, 0b01, 0b11, 0b11, 0b11, 0b11, 0b11, 0b10, 0b01]

# Bad maps for the failing run
BAD_MAPS = {
    "segment": ("segment", [0b01, 0b10, 0b11, 0b11, 0b11, 0b11, 0b11, 0b10]),
    "range": ("range", [0b10, 0b10, 0b01, 0b11, 0b11, 0b11, 0b11, 0b11, 0b01, 0b01]),
    "correction": ("correction", None),
}


class Failure:
    def __init__(self):
        self.messages = []

    def report(self, message):
        if len(self.messages) < 20:
            print("  FAIL " + message)
        self.messages.append(message)


def parity(value):
    return bin(value).count("1") & 1


def column_bank(columns, position):
    bank = 0
    for bit, column in enumerate(columns):
        if (position >> bit) & 1:
            bank ^= column
    return bank


def bitrev(value, bits):
    result = 0
    for bit in range(bits):
        result |= ((value >> bit) & 1) << (bits - 1 - bit)
    return result


# Working-bank maps

class Maps:
    def __init__(self, bad=None):
        self.segment_columns = list(SEGMENT_COLUMNS)
        self.range_columns = list(RANGE_COLUMNS)
        self.bad_correction = False
        if bad == "segment":
            self.segment_columns = BAD_MAPS["segment"][1]
        if bad == "range":
            self.range_columns = BAD_MAPS["range"][1]
        if bad == "correction":
            self.bad_correction = True

    def segment_bank(self, position):
        return column_bank(self.segment_columns, position)

    def segment_row(self, position, area):
        return WORKSPACE_BASE + WORKSPACE_AREA_ROWS * area + (position >> 2)

    def range_bank(self, position):
        return column_bank(self.range_columns, position)

    def range_row(self, position):
        return ((position >> 3) << 1) | ((position >> 1) & 1)

    def correction_table(self, segment, bin_index):
        if self.bad_correction:
            return (2 * segment + ((bin_index >> 1) & 1)) % 3
        return (2 * segment + ((bin_index >> 6) & 1)) % 3

    def correction_row(self, segment, bin_index):
        slot = 2 * segment + ((bin_index >> 6) & 1)
        return 128 * (slot // 3) + (((bin_index >> 7) & 1) << 6) + (bin_index & 63)


def record_bank(sample):
    return (sample + 2 * (sample // 128)) % 4


def record_row(sample):
    return sample // 4


# Butterfly order

def segment_plan(stage):
    if stage <= 6:
        return 7 - stage, 0
    if stage <= 8:
        return 0, 1
    if stage == 9:
        return 1, 0
    if stage <= 14:
        return stage - 8, 0
    return 7, 1


def range_plan(stage):
    if stage in (0, 1, 8):
        return stage, 2
    return stage, 0


def insert_zero(value, bit):
    low = value & ((1 << bit) - 1)
    return ((value >> bit) << (bit + 1)) | low


def slot_operands(plan, slot):
    butterfly_bit, pair_bit = plan
    first = min(butterfly_bit, pair_bit)
    second = max(butterfly_bit, pair_bit)
    base = insert_zero(insert_zero(slot, first), second)
    span = 1 << butterfly_bit
    partner = 1 << pair_bit
    return [base, base + span, base + partner, base + partner + span]


def segment_sample(segment, position):
    return SEGMENT_STEP * segment - SEGMENT_LEAD + position


def kept(segment, position):
    if segment == SEGMENT_COUNT - 1:
        return 32 <= position <= 95
    return 32 <= position <= 223


def owner(sample):
    return min(sample // SEGMENT_STEP, SEGMENT_COUNT - 1)


# Exhaustive map and order checks

def check_bijection(name, mapping, size, failure):
    seen = set()
    for index in range(size):
        seen.add(mapping(index))
    if len(seen) != size:
        failure.report("%s map is not one to one (%d of %d)" % (name, len(seen), size))
    else:
        print("  %s map: %d entries, one to one" % (name, size))


def check_stage_cover(name, plan, length, slots, failure):
    butterflies = set()
    for slot in range(slots):
        operands = slot_operands(plan, slot)
        butterflies.add((operands[0], operands[1]))
        butterflies.add((operands[2], operands[3]))
    span = 1 << plan[0]
    expected = set((p, p + span) for p in range(length) if not p & span)
    if butterflies != expected:
        failure.report("%s does not cover every butterfly once" % name)


def check_distinct(name, banks, failure):
    if len(set(banks)) != len(banks):
        failure.report("%s: banks %s" % (name, banks))
        return 1
    return 0


def static_checks(maps, failure):
    print("Checking maps")
    check_bijection("segment workspace", lambda p: (maps.segment_bank(p), maps.segment_row(p, 0)), 256, failure)
    check_bijection("range vector", lambda q: (maps.range_bank(q), maps.range_row(q)), 1024, failure)
    check_bijection("correction", lambda index: (maps.correction_table(index // 256, index % 256),
                                                 maps.correction_row(index // 256, index % 256)), 1536, failure)
    check_bijection("record buffer", lambda i: (record_bank(i), record_row(i)), 1024, failure)

    print("Checking segment stages")
    for stage in range(SEGMENT_STAGES):
        plan = segment_plan(stage)
        check_stage_cover("segment stage %d" % stage, plan, 256, SEGMENT_SLOTS, failure)
        conflicts = 0
        for segment in range(SEGMENT_COUNT):
            for slot in range(SEGMENT_SLOTS):
                operands = slot_operands(plan, slot)
                label = "segment %d stage %d slot %d" % (segment, stage, slot)

                # Check reads
                if stage == 0:
                    samples = [segment_sample(segment, p) for p in operands]
                    inside = [i for i in samples if 0 <= i < RECORD_LENGTH]
                    conflicts += check_distinct(label + " record reads", [record_bank(i) for i in inside], failure)
                else:
                    conflicts += check_distinct(label + " reads", [maps.segment_bank(p) for p in operands], failure)

                # Check writes
                if stage == 15:
                    targets = [bitrev(segment_sample(segment, p), 10) for p in operands if kept(segment, p)]
                    conflicts += check_distinct(label + " range writes", [maps.range_bank(q) for q in targets], failure)
                else:
                    conflicts += check_distinct(label + " writes", [maps.segment_bank(p) for p in operands], failure)

                # Check correction reads
                if stage == 7:
                    bins = [bitrev(operands[0], 8), bitrev(operands[2], 8)]
                if stage == 8:
                    bins = [bitrev(operands[1], 8), bitrev(operands[3], 8)]
                if stage in (7, 8):
                    tables = [maps.correction_table(segment, b) for b in bins]
                    conflicts += check_distinct(label + " correction tables", tables, failure)
        print("  stage %2d: butterfly bit %d, lane pair bit %d, %d slot conflicts" %
              (stage, plan[0], plan[1], conflicts))

    print("Checking range stages")
    for stage in range(RANGE_STAGES):
        plan = range_plan(stage)
        check_stage_cover("range stage %d" % stage, plan, 1024, RANGE_SLOTS, failure)
        conflicts = 0
        for slot in range(RANGE_SLOTS):
            operands = slot_operands(plan, slot)
            conflicts += check_distinct("range stage %d slot %d" % (stage, slot),
                                        [maps.range_bank(q) for q in operands], failure)
            if stage == RANGE_STAGES - 1:
                k = 2 * slot
                if [operands[0], operands[2], operands[1], operands[3]] != [k, k + 1, k + 512, k + 513]:
                    failure.report("range stage 9 slot %d streams %s" % (slot, operands))
        print("  stage %d: butterfly bit %d, lane pair bit %d, %d slot conflicts" %
              (stage, plan[0], plan[1], conflicts))


# Cycle-by-cycle schedule

def record_presentations(take, refusal_rng, refusals):
    """Return the presentation cycle of every slot of one record."""
    presentations = []
    cycle = take + START
    for segment in range(SEGMENT_COUNT):
        for stage in range(SEGMENT_STAGES):
            if stage > 0:
                cycle += GAP_INSIDE
            elif segment > 0:
                cycle += GAP_SEGMENT
            refused = 0
            if stage == 0 and refusals:
                reading = [slot for slot in range(SEGMENT_SLOTS)
                           if any(0 <= segment_sample(segment, p) < RECORD_LENGTH
                                  for p in slot_operands(segment_plan(0), slot))]
                refused_slots = refusal_rng.sample(reading, refusals)
            else:
                refused_slots = []
            for slot in range(SEGMENT_SLOTS):
                while slot in refused_slots and refused < refusals:
                    refused_slots.remove(slot)
                    refused += 1
                    cycle += 1
                presentations.append((cycle, ("segment", segment, stage, slot)))
                cycle += 1
    for stage in range(RANGE_STAGES):
        cycle += GAP_RANGE if stage == 0 else GAP_INSIDE
        for slot in range(RANGE_SLOTS):
            presentations.append((cycle, ("range", 0, stage, slot)))
            cycle += 1
    return presentations


def slot_accesses(maps, record, descriptor):
    """Return the reads and writes of one slot as (bank, row, tag) lists."""
    kind, segment, stage, slot = descriptor
    reads = []
    writes = []
    if kind == "segment":
        operands = slot_operands(segment_plan(stage), slot)
        area = segment % 2
        for p in operands:
            if stage > 0:
                reads.append((maps.segment_bank(p), maps.segment_row(p, area), ("segment", record, segment, stage - 1, p)))
            if stage < 15:
                writes.append((maps.segment_bank(p), maps.segment_row(p, area), ("segment", record, segment, stage, p)))
            elif kept(segment, p):
                q = bitrev(segment_sample(segment, p), 10)
                writes.append((maps.range_bank(q), maps.range_row(q), ("range", record, -1, q)))
    else:
        operands = slot_operands(range_plan(stage), slot)
        for q in operands:
            reads.append((maps.range_bank(q), maps.range_row(q), ("range", record, stage - 1, q)))
            if stage < RANGE_STAGES - 1:
                writes.append((maps.range_bank(q), maps.range_row(q), ("range", record, stage, q)))
    return reads, writes


def simulate(maps, records, refusals, seed, failure, verbose):
    rng = random.Random(seed)
    reads_at = {}
    writes_at = {}
    timing = []
    take = 0
    for record in range(records):
        presentations = record_presentations(take, rng, refusals)
        first = {}
        last = {}
        for cycle, descriptor in presentations:
            kind, segment, stage, slot = descriptor
            key = (kind, segment, stage)
            first.setdefault(key, cycle)
            last[key] = cycle
            reads, writes = slot_accesses(maps, record, descriptor)
            for access in reads:
                reads_at.setdefault(cycle, []).append(access + (descriptor,))
            for access in writes:
                writes_at.setdefault(cycle + WRITE, []).append(access + (descriptor,))

        # Check shift and alignment timing
        for segment in range(SEGMENT_COUNT):
            for stage in range(1, SEGMENT_STAGES):
                ready = last[("segment", segment, stage - 1)] + SHIFT_EVENT + 1
                if first[("segment", segment, stage)] + SHIFT_USE < ready:
                    failure.report("segment %d stage %d shift not ready" % (segment, stage))
        ready = last[("segment", SEGMENT_COUNT - 1, 15)] + SHIFT_EVENT + 1 + RANGE_SHIFT_DELAY
        if first[("range", 0, 0)] + SHIFT_USE < ready:
            failure.report("range stage 0 shift not ready")
        for stage in range(1, RANGE_STAGES):
            ready = last[("range", 0, stage - 1)] + SHIFT_EVENT + 1
            if first[("range", 0, stage)] + SHIFT_USE < ready:
                failure.report("range stage %d shift not ready" % stage)
        ready = last[("segment", SEGMENT_COUNT - 1, 14)] + SHIFT_EVENT + 1 + EXPONENT_SETTLE
        if first[("range", 0, 0)] + ALIGN_READY < ready:
            failure.report("alignment not ready for range stage 0")

        final_bin = last[("range", 0, RANGE_STAGES - 1)] + BINS
        busy = final_bin - (take + 1) + 1
        period = final_bin + 1 - take
        timing.append((take, final_bin, busy, period))
        if verbose:
            print("  record %d: take at %d, last bins at %d, busy %d cycles, period %d cycles" %
                  (record, take, final_bin, busy, period))
        take = final_bin + 1

    # Replay every cycle against the bank contents
    contents = {}
    checked = 0
    end = max(list(reads_at) + list(writes_at)) + 1
    for cycle in range(end):
        reads = reads_at.get(cycle, [])
        writes = writes_at.get(cycle, [])
        read_banks = [bank for bank, row, tag, descriptor in reads]
        write_banks = [bank for bank, row, tag, descriptor in writes]
        if len(set(read_banks)) != len(read_banks):
            failure.report("cycle %d: two reads on one bank %s" % (cycle, read_banks))
        if len(set(write_banks)) != len(write_banks):
            failure.report("cycle %d: two writes on one bank %s" % (cycle, write_banks))
        written_rows = set((bank, row) for bank, row, tag, descriptor in writes)
        for bank, row, tag, descriptor in reads:
            if (bank, row) in written_rows:
                failure.report("cycle %d: bank %d row %d read and written together (%s)" % (cycle, bank, row, descriptor))
            found = contents.get((bank, row))
            if found is None or found[0] != tag:
                failure.report("cycle %d: %s reads bank %d row %d holding %s, expected %s" %
                               (cycle, descriptor, bank, row, found, tag))
            checked += 1
        for bank, row, tag, descriptor in writes:
            contents[(bank, row)] = (tag, cycle)
    return timing, checked


def main():
    parser = argparse.ArgumentParser(description="Check the engine schedule cycle by cycle")
    parser.add_argument("--bad-map", choices=sorted(BAD_MAPS), help="inject a map that must fail")
    parser.add_argument("--records", type=int, default=2)
    parser.add_argument("--seeds", type=int, default=3, help="random refusal patterns to replay")
    arguments = parser.parse_args()

    failure = Failure()
    maps = Maps(arguments.bad_map)
    if arguments.bad_map:
        print("Injecting bad %s map" % arguments.bad_map)

    static_checks(maps, failure)

    # Replay without refusals
    print("Replaying %d records without record-buffer refusals" % arguments.records)
    timing, checked = simulate(maps, arguments.records, 0, 0, failure, True)
    print("  %d bank reads checked for order and collisions" % checked)
    quiet = max(entry[2] for entry in timing)
    quiet_period = max(entry[3] for entry in timing)

    # Replay with the worst refusal count at random places
    worst = 0
    worst_period = 0
    for seed in range(arguments.seeds):
        print("Replaying %d records with %d refusals per first stage, seed %d" %
              (arguments.records, REFUSAL_LIMIT, seed))
        timing, checked = simulate(maps, arguments.records, REFUSAL_LIMIT, seed, failure, False)
        print("  %d bank reads checked, busy %d cycles per record" % (checked, max(entry[2] for entry in timing)))
        worst = max(worst, max(entry[2] for entry in timing))
        worst_period = max(worst_period, max(entry[3] for entry in timing))

    print("Engine busy per record: %d cycles without refusals, %d with %d refusals per first stage" %
          (quiet, worst, REFUSAL_LIMIT))
    print("Record period (take to next take): %d and %d cycles, planned at most %d, record time %d" %
          (quiet_period, worst_period, ENGINE_BUDGET, RECORD_TIME))
    print("Read to write-back: %d cycles, dependent reads at least %d cycles apart" % (WRITE, WRITE + 1))
    if worst_period > ENGINE_BUDGET:
        failure.report("record period %d exceeds the plan's %d" % (worst_period, ENGINE_BUDGET))

    if failure.messages:
        print("SCHEDULE FAIL (%d faults)" % len(failure.messages))
        return 1
    print("SCHEDULE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
