#!/usr/bin/env python3
# ============================================================================
# replay.py
# Replay of captured bundles through the drain model
# ============================================================================
"""Reads the trace of idu_replay_tb and checks fetch_ready and the take in every cycle.

The bundles that the top captured are run through the drain model, with
rename_ready as the trace gives it, from the first cycle in which each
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


def main():
    rows = []
    ready = []
    traced = []
    taken = []
    for line in open(sys.argv[1]):
        words = line.split()
        if not words:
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
        elif words[0] == 'T':
            traced.append(words[2] == '1')
            ready.append(words[3] == '1')
            taken.append(int(words[4]))

    if not rows or True not in traced:
        print("REPLAY FAIL: the trace holds no accepted bundle")
        return 1

    # the model's cycle k is the trace's cycle k + shift
    probe = []
    model.run(rows[:1], cycles=40, trace=probe)
    shift = traced.index(True) - probe.index(True)

    def rename_ready(cycle):
        index = cycle + shift
        return ready[index] if 0 <= index < len(ready) else True

    predicted = []
    predicted_taken = []
    model.run(rows, cycles=len(traced) + 50, trace=predicted, ready=rename_ready, takes_trace=predicted_taken)

    # fetch_ready and the micro-ops taken in every cycle
    first = traced.index(True)
    compared = min(len(traced) - first, len(predicted) - (first - shift))
    differ = [k for k in range(compared) if traced[first + k] != predicted[first - shift + k]]
    differ_taken = [k for k in range(compared) if taken[first + k] != predicted_taken[first - shift + k]]
    print(f"{len(rows)} bundles, {compared} cycles compared, {len(differ)} differ in fetch_ready, "
          f"{len(differ_taken)} in the take")
    if differ or differ_taken:
        print(f"REPLAY FAIL: first difference in trace cycle {first + min(differ + differ_taken)}")
        return 1
    print("REPLAY PASS")
    return 0


if __name__ == '__main__':
    sys.exit(main())
