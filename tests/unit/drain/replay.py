#!/usr/bin/env python3
# ============================================================================
# replay.py
# Replay of captured bundles through the drain model
# ============================================================================
"""Reads the trace of idu_replay_tb and checks fetch_ready and the take in every cycle.

The bundles that the top captured are run through the drain model, with
rename_ready as the trace gives it, from the first cycle in which the top
raises fetch_ready. The trace also counts each tile's queue, which must
never take a write while full.
"""

import sys

import drain_model as model


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


# Pair and writeback crack classes, as Specification, section 4.3 gives them
def crack_class(instr):
    simd = field(instr, 26, 26)
    size = field(instr, 31, 30)
    opc = field(instr, 23, 22)

    pair_group = field(instr, 29, 27) == 0b101 and not field(instr, 25, 25)
    if simd:
        pair_allowed = size != 3
    else:
        pair_allowed = size in (0, 2) or (size == 1 and field(instr, 22, 22) and field(instr, 24, 23) != 0)
    pair_form = pair_group and pair_allowed

    single_indexed = (field(instr, 29, 27) == 0b111 and field(instr, 25, 24) == 0
                      and not field(instr, 21, 21) and field(instr, 10, 10))
    if simd:
        single_allowed = not (opc >> 1) or size == 0
    else:
        single_allowed = not (opc >> 1) or (opc == 2 and size != 3) or (opc == 3 and not (size >> 1))
    writeback_form = (pair_form and field(instr, 23, 23)) or (single_indexed and single_allowed)
    return bool(pair_form), bool(writeback_form)


SHOWN = 20


def main():
    rows = []
    traced = []
    full = []
    empty = []
    queues = None
    for line in open(sys.argv[1]):
        words = line.split()
        if not words or words[0] not in ('C', 'T', 'F', 'U', 'Q'):
            continue
        if words[0] == 'F':
            full.append(line.strip())
            continue
        if words[0] == 'U':
            empty.append(line.strip())
            continue
        if words[0] == 'Q':
            queues = [int(word) for word in words[1:4]]
            continue
        if words[0] == 'C':
            valid = [words[2][7 - slot] == '1' for slot in range(8)]
            bundle = int(words[3], 16)
            slots = []
            for slot in range(8):
                if not valid[slot]:
                    slots.append(None)
                    continue
                pair_form, writeback_form = crack_class(field(bundle, 32 * slot + 31, 32 * slot))
                slots.append((1 + pair_form + writeback_form, False))
            rows.append(slots)
        else:
            if len(words) != 5:
                print(f"REPLAY FAIL: unreadable trace line: {line.strip()}")
                return 1
            traced.append((words[2] == '1', words[3] == '1', int(words[4])))

    if not rows or not any(fetch_ready for fetch_ready, _, _ in traced):
        print("REPLAY FAIL: the trace holds no accepted bundle")
        return 1

    # the model starts with fetch_ready high in its cycle 0, the trace's first such cycle
    first = next(index for index, values in enumerate(traced) if values[0])

    def rename_ready(cycle):
        index = first + cycle
        return traced[index][1] if index < len(traced) else True

    predicted = []
    model.run(rows, cycles=len(traced) - first, trace=predicted, ready=rename_ready)

    # fetch_ready and the micro-ops taken in every cycle
    names = ('fetch_ready', 'take')
    mismatches = []
    for cycle, (expected, seen) in enumerate(zip(predicted, traced[first:])):
        for name, model_value, rtl_value in zip(names, (expected[0], expected[2]), (seen[0], seen[2])):
            if model_value != rtl_value:
                mismatches.append((first + cycle, name, int(model_value), int(rtl_value)))
    compared = min(len(predicted), len(traced) - first)
    print(f"{len(rows)} bundles, {compared} cycles compared from trace cycle {first}, {len(mismatches)} mismatches")
    for cycle, name, model_value, rtl_value in mismatches[:SHOWN]:
        print(f"  cycle {cycle}: {name} model {model_value}, RTL {rtl_value}")

    # queue writes against the depth, counted by the testbench in the tiles
    if queues is None:
        print("REPLAY FAIL: the trace holds no queue count")
        return 1
    depth, most, writes = queues
    print(f"queues judged at depth {depth}: at most {most} entries, {writes} writes into a full queue")
    for text in (full + empty)[:SHOWN]:
        kind = 'write into a full queue' if text.startswith('F') else 'pop from an empty queue'
        cycle, slot, entries = text.split()[1:4]
        print(f"  cycle {cycle}: {kind} of slot {slot} holding {entries}")
    if mismatches or full or empty:
        print("REPLAY FAIL")
        return 1
    print("REPLAY PASS")
    return 0


if __name__ == '__main__':
    sys.exit(main())
