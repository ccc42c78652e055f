#!/usr/bin/env python3
# ============================================================================
# replay.py
# Replay of captured bundles through the drain model
# ============================================================================
"""Reads the trace of idu_replay_tb and checks fetch_ready, the take and decode_hold in every cycle.

The bundles that the top captured are run through the drain model, with
rename_ready as the trace gives it, from the first cycle in which the top
raises fetch_ready.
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
    for line in open(sys.argv[1]):
        words = line.split()
        if not words or words[0] not in ('C', 'T'):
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
            if len(words) != 6:
                print(f"REPLAY FAIL: unreadable trace line: {line.strip()}")
                return 1
            traced.append((words[2] == '1', words[3] == '1', int(words[4]), words[5] == '1'))

    if not rows or not any(fetch_ready for fetch_ready, _, _, _ in traced):
        print("REPLAY FAIL: the trace holds no accepted bundle")
        return 1

    # the model starts with fetch_ready high in its cycle 0, the trace's first such cycle
    first = next(index for index, values in enumerate(traced) if values[0])

    def rename_ready(cycle):
        index = first + cycle
        return traced[index][1] if index < len(traced) else True

    predicted = []
    model.run(rows, cycles=len(traced) - first, trace=predicted, ready=rename_ready)

    # fetch_ready, the micro-ops taken and decode_hold in every cycle
    names = ('fetch_ready', 'take', 'decode_hold')
    mismatches = []
    for cycle, (expected, seen) in enumerate(zip(predicted, traced[first:])):
        for name, model_value, rtl_value in zip(names, (expected[0], expected[2], expected[3]),
                                                (seen[0], seen[2], seen[3])):
            if model_value != rtl_value:
                mismatches.append((first + cycle, name, int(model_value), int(rtl_value)))
    compared = min(len(predicted), len(traced) - first)
    print(f"{len(rows)} bundles, {compared} cycles compared from trace cycle {first}, {len(mismatches)} mismatches")
    for cycle, name, model_value, rtl_value in mismatches[:SHOWN]:
        print(f"  cycle {cycle}: {name} model {model_value}, RTL {rtl_value}")
    if mismatches:
        print("REPLAY FAIL")
        return 1
    print("REPLAY PASS")
    return 0


if __name__ == '__main__':
    sys.exit(main())
