#!/usr/bin/env python3
# ============================================================================
# check_drain.py
# Latency and throughput checks of the drain model
# ============================================================================

import argparse
import itertools
import random
import sys

import drain_model as model

R = model.row_spec

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

# The planted rule drops the floor of eight from the charge, so sparse rows
# are undercharged. The check must fail on it.
def planted_charge(counts):
    total = sum(counts)
    threes = sum(1 for count in counts if count == 3)
    return total + 8 * threes


# The planted window rule takes a slot hidden behind two entries of row O as
# done for row O + 1 only when the queue holds exactly two entries. Entries of
# a later row then stop the prefix although row O + 1 has nothing in the slot.
def planted_hidden_done(queue, row, slot):
    return len(queue) <= 2


RULES = {
    'specified':      dict(charge_rule=model.charge_of, threshold=16),
    'planted':        dict(charge_rule=planted_charge, threshold=16),
    'planted-window': dict(charge_rule=model.charge_of, threshold=16, hidden_done=planted_hidden_done),
}

# ----------------------------------------------------------------------------
# Workloads
# ----------------------------------------------------------------------------

# Rows whose entries wait behind an older row's remaining micro-ops in the
# same slot are a listed exception to the bound, with this worst latency.
EXCEPTION = 11

# name, rows of the repeated pattern, bound on the worst latency of rows
# charged at most 16 (None: outside the bound), minimum micro-ops and
# instructions per cycle
PATTERNS = [
    ('eight ALU',                      ['AAAAAAAA'],                     8, None, 8.0),
    ('peak workload',                  ['CBLLCBLL'],                     8, 8.0, None),
    ('eight LDP',                      ['LLLLLLLL'],                     8, 8.0, None),
    ('seven ADD and an LDP',           ['AAAAAAAL'],                     8, 8.0, None),
    ('16, 16, 9, 16 micro-ops',        ['LLLLLLLL', 'LLLLLLLL', 'AAAAAAAL', 'LLLLLLLL'], 8, None, None),
    ('A A S S S S A A',                ['LLLLLLLL'] * 2 + ['L.......'] * 4 + ['LLLLLLLL'] * 2, 8, None, None),
    ('slot 0 only, one LDP',           ['L.......'],                     8, None, None),
    ('one writeback pair, seven ALU',  ['WAAAAAAA'],                     None, None, None),
    ('four writeback pairs, four ALU', ['WWWWAAAA'],                     None, None, None),
    ('eight writeback pairs',          ['WWWWWWWW'],                     None, None, None),
    ('LDP 0-4, LDP 4-7 alternating',   ['LLLLL...', '....LLLL'],         EXCEPTION, None, None),
    ('LDP 3-7, LDP 0-3 alternating',   ['...LLLLL', 'LLLL....'],         EXCEPTION, None, None),
]

# name, rows accepted back to back from edge 1, bound on the worst latency of
# rows charged at most 16, or None for a known exception
SEQUENCES = [
    ('row O + 1 hidden behind row O, then eight LDP',
     ['.L.LLLLA', 'LLLAALL.', 'LAAALLLL', 'LLL.....', '...ALLLL', 'LLLLLLLL'], 8),
    ('newer entries behind older ones, no repeat',
     ['LLLALLL.', 'ALLALLL.', 'LLL.L.LA', 'LLL....A', '..LLL..L', 'L.ALLA.L', 'LLLL...A', '...ALLLL',
      'LLLLLLLL'], None),
]

MIXES = {
    'integer':   dict(invalid=0.0, kinds=[('A', .6), ('C', .15), ('B', .15), ('L', .1)]),
    'LDP heavy': dict(invalid=0.0, kinds=[('A', .4), ('L', .6)]),
    'sparse':    dict(invalid=0.6, kinds=[('A', .5), ('L', .5)]),
    'mixed':     dict(invalid=0.2, kinds=[('A', .5), ('C', .1), ('B', .1), ('L', .25), ('S', .05)]),
    'writeback': dict(invalid=0.1, kinds=[('A', .6), ('L', .2), ('W', .1), ('S', .1)]),
}


def random_row(rng, mix):
    slots = []
    for _ in range(8):
        if rng.random() < mix['invalid']:
            slots.append(None)
            continue
        pick = rng.random()
        chosen = 'A'
        for kind, share in mix['kinds']:
            if pick < share:
                chosen = kind
                break
            pick -= share
        slots.append(chosen)
    return slots


# ----------------------------------------------------------------------------
# Measures
# ----------------------------------------------------------------------------

def worst_bound(result):
    bounded = [row.latency for row in result['rows'] if row.charge <= 16]
    return max(bounded) if bounded else None


def steady_rates(result):
    rows = result['rows']
    first, last = len(rows) // 4, 3 * len(rows) // 4
    span = rows[last].done_edge - rows[first].done_edge
    middle = rows[first + 1:last + 1]
    uops = sum(row.uops for row in middle)
    instructions = sum(sum(1 for kind in row.slots if kind is not None) for row in middle)
    return uops / span, instructions / span


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def check(rule, depth, pairs_limit, seeds):
    settings = RULES[rule]
    failures = []
    worst_overall = 0
    most_rows = 0

    print(f"rule {rule}, QUEUE_DEPTH {depth}")
    print(f"{'pattern':34s} {'uops/cycle':>10s} {'instr/cycle':>11s} {'worst':>6s} {'bound':>6s} {'holds':>6s}")
    for name, pattern, bound, least_uops, least_instructions in PATTERNS:
        rows = [R(text) for text in pattern] * (960 // len(pattern))
        result = model.run(rows, depth=depth, cycles=20000, **settings)
        uops_rate, instruction_rate = steady_rates(result)
        worst = worst_bound(result)
        most_rows = max(most_rows, result['most_rows'])
        shown = '-' if bound is None else str(bound)
        print(f"{name:34s} {uops_rate:10.2f} {instruction_rate:11.2f} {str(worst):>6s} {shown:>6s} {result['holds']:6d}")
        if bound is not None and worst is not None:
            worst_overall = max(worst_overall, worst)
            if worst > bound:
                failures.append(f"{name}: worst latency {worst} above {bound}")
        if least_uops is not None and uops_rate < least_uops - 1e-9:
            failures.append(f"{name}: {uops_rate:.2f} micro-ops per cycle below {least_uops}")
        if least_instructions is not None and instruction_rate < least_instructions - 1e-9:
            failures.append(f"{name}: {instruction_rate:.2f} instructions per cycle below {least_instructions}")

    # named sequences, each run once
    for name, pattern, bound in SEQUENCES:
        result = model.run([R(text) for text in pattern], depth=depth, cycles=400, **settings)
        worst = worst_bound(result)
        if bound is None:
            print(f"{name:46s} known exception, worst latency {worst}")
            if worst > EXCEPTION:
                failures.append(f"{name}: worst latency {worst} above {EXCEPTION}")
            continue
        print(f"{name:46s} worst latency {worst}, bound {bound}")
        worst_overall = max(worst_overall, worst)
        if worst > bound:
            failures.append(f"{name}: worst latency {worst} above {bound}")

    # random rows of each mix, bound 8 for rows charged at most 16
    for name, mix in MIXES.items():
        worst = 0
        rows_bounded = 0
        for seed in range(seeds):
            rng = random.Random(seed)
            rows = [random_row(rng, mix) for _ in range(400)]
            result = model.run(rows, depth=depth, cycles=8000, **settings)
            most_rows = max(most_rows, result['most_rows'])
            bounded = [row.latency for row in result['rows'] if row.charge <= 16]
            rows_bounded += len(bounded)
            worst = max([worst] + bounded)
        worst_overall = max(worst_overall, worst)
        print(f"random {name:27s} {rows_bounded:8d} rows charged at most 16, worst latency {worst}")
        if worst > 8:
            failures.append(f"random {name}: worst latency {worst} above 8")

    # every pair of rows of empty slots and LDPs, alternating
    shapes = [''.join(bits) for bits in itertools.product('.L', repeat=8)]
    pairs = list(itertools.product(shapes, repeat=2))
    if pairs_limit:
        pairs = random.Random(1).sample(pairs, pairs_limit)
    worst = 0
    example = None
    over = 0
    for first, second in pairs:
        rows = [R(first), R(second)] * 12
        result = model.run(rows, depth=depth, cycles=400, **settings)
        most_rows = max(most_rows, result['most_rows'])
        pair_worst = worst_bound(result) or 0
        over += pair_worst > 8
        if pair_worst > worst:
            worst, example = pair_worst, (first, second)
    print(f"alternating pairs of LDP rows: {len(pairs)} pairs, {over} above 8, worst latency {worst} ({example})")
    if worst > EXCEPTION:
        failures.append(f"alternating pairs: worst latency {worst} above {EXCEPTION}")

    print(f"most tagged rows present at once: {most_rows}")
    if most_rows > 15:
        failures.append(f"{most_rows} tagged rows present, more than a 4-bit tag allows")

    print(f"worst latency of rows under the bound: {worst_overall}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--rule', choices=sorted(RULES), default='specified')
    parser.add_argument('--depth', type=int, default=8)
    parser.add_argument('--pairs', type=int, default=0, help='sample of pairs, 0 for all')
    parser.add_argument('--seeds', type=int, default=10)
    arguments = parser.parse_args()

    failures = check(arguments.rule, arguments.depth, arguments.pairs, arguments.seeds)
    for failure in failures:
        print(f"FAIL {failure}")
    print('DRAIN FAIL' if failures else 'DRAIN PASS')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
