#!/usr/bin/env python3
# ============================================================================
# check_drain.py
# Latency, throughput and invariant checks of the drain model
# ============================================================================

import argparse
import configparser
import itertools
import multiprocessing
import os
import random
import sys

import drain_model as model

R = model.row_spec
BOUND = 8
MOST_ROWS = 8
MOST_BACKLOG = 64
CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'cases', 'drain_sequences.ini')

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

# Each planted rule changes one specified property, and the check must fail
# on it. The comment names the case expected to show it.

def floorless(uops):
    return uops


RULES = {
    'specified':       (model.SPECIFIED, None),
    # the next bundle charged as the one that transfers: W W X Y, latency 9
    'transfer-pins':   (model.Rule(transfer_charge=False), None),
    # one entry too few: eight rows of eight behind a stall, an entry written into a full queue
    'depth-7':         (model.SPECIFIED, 7),
    # no floor of 8: A A S S S S A A, and a take that removes less than 8
    'no-floor':        (model.Rule(charge=floorless), None),
    # a window reaching row O + 2: a micro-op taken from behind two entries
    'third-row':       (model.Rule(window=3), None),
    # the take at the capture edge drained (last bound 72): a stall at that edge alone, latency 9
    'capture-drain':   (model.Rule(limits=(40, 48, 56, 64, 72)), None),
    # pins' charge without the pairs that surely fuse: peak workload at 7.5 per cycle
    'no-sure-pairs':   (model.Rule(sure_pairs=False), None),
    # a completing row keeps its unused charge: sparse rows starve
    'no-release':      (model.Rule(release_on_completion=False), None),
}

# ----------------------------------------------------------------------------
# Workloads
# ----------------------------------------------------------------------------

# name, repeated rows, least micro-ops and instructions per cycle
PATTERNS = [
    ('eight ADD',                      ['AAAAAAAA'],                            8.0,  8.0),
    ('peak workload',                  ['CBLLCBLL'],                            8.0,  None),
    ('eight LDP',                      ['LLLLLLLL'],                            8.0,  None),
    ('seven ADD and an LDP',           ['AAAAAAAL'],                            8.0,  None),
    ('16, 16, 9, 16 micro-ops',        ['LLLLLLLL', 'LLLLLLLL', 'AAAAAAAL', 'LLLLLLLL'], 8.0, None),
    ('A A S S S S A A',                ['LLLLLLLL'] * 2 + ['L.......'] * 4 + ['LLLLLLLL'] * 2, None, None),
    ('one LDP in slot 0',              ['L.......'],                            None, None),
    ('eight LDR with writeback',       ['SSSSSSSS'],                            8.0,  None),
    ('one writeback pair, seven ADD',  ['WAAAAAAA'],                            8.0,  None),
    ('four writeback pairs, four ADD', ['WWWWAAAA'],                            8.0,  None),
    ('eight writeback pairs',          ['WWWWWWWW'],                            8.0,  None),
    ('LDP 0-4, LDP 4-7 alternating',   ['LLLLL...', '....LLLL'],                8.0,  None),
    ('LDP 3-7, LDP 0-3 alternating',   ['...LLLLL', 'LLLL....'],                8.0,  None),
]

PEAK = ['CBLLCBLL']

# Misses of the specified rule that stay listed, with their reason
LISTED = {}

MIXES = {
    'integer':   dict(invalid=0.0, kinds=[('A', .6), ('C', .15), ('B', .15), ('L', .1)]),
    'LDP heavy': dict(invalid=0.0, kinds=[('A', .4), ('L', .6)]),
    'sparse':    dict(invalid=0.6, kinds=[('A', .5), ('L', .5)]),
    'single':    dict(invalid=0.2, kinds=[('A', .5), ('C', .1), ('B', .1), ('L', .15), ('S', .15)]),
    'writeback': dict(invalid=0.1, kinds=[('A', .5), ('L', .2), ('W', .2), ('S', .1)]),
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


def cycles_of(text):
    cycles = set()
    for part in text.split():
        low, _, high = part.partition('-')
        cycles.update(range(int(low), int(high or low) + 1))
    return cycles


def load_cases(path):
    parser = configparser.ConfigParser()
    if not parser.read(path):
        raise SystemExit(f"drain check: cannot read {path}")
    cases = []
    for name in parser.sections():
        section = parser[name]
        rows = [R(text) for text in section['rows'].split()] * int(section.get('repeat', '1'))
        offer = [int(cycle) for cycle in section.get('offer', '').split()]
        if offer and len(offer) != len(rows):
            raise SystemExit(f"drain check: {name} offers {len(offer)} of {len(rows)} bundles")
        cases.append((name, rows, cycles_of(section.get('stall', '')), offer))
    return cases


# ----------------------------------------------------------------------------
# Measures
# ----------------------------------------------------------------------------

class Tally:
    """Worst figures over a set of runs."""

    def __init__(self):
        self.runs = 0
        self.rows = 0
        self.worst = 0
        self.over = 0
        self.example = None
        self.full_writes = 0
        self.most_rows = 0
        self.most_queued_rows = 0
        self.most_backlog = 0
        self.most_entries = 0
        self.faults = []
        self.stuck = 0

    def add(self, result, label):
        self.runs += 1
        self.most_rows = max(self.most_rows, result['most_rows'])
        self.most_queued_rows = max(self.most_queued_rows, result['most_queued_rows'])
        self.most_backlog = max(self.most_backlog, result['most_backlog'])
        self.most_entries = max(self.most_entries, result['most_entries'])
        self.full_writes += len(result['full_writes'])
        if result['faults'] and len(self.faults) < 3:
            self.faults.append(f"{label}: {result['faults'][0]}")
        self.stuck += result['left']
        for row in result['rows']:
            if model.in_scope(result, row):
                self.rows += 1
                if row.latency > BOUND:
                    self.over += 1
                if row.latency > self.worst:
                    self.worst, self.example = row.latency, label

    def merge(self, other):
        self.runs += other.runs
        self.rows += other.rows
        self.over += other.over
        if other.worst > self.worst:
            self.worst, self.example = other.worst, other.example
        self.full_writes += other.full_writes
        self.most_rows = max(self.most_rows, other.most_rows)
        self.most_queued_rows = max(self.most_queued_rows, other.most_queued_rows)
        self.most_backlog = max(self.most_backlog, other.most_backlog)
        self.most_entries = max(self.most_entries, other.most_entries)
        self.faults = (self.faults + other.faults)[:3]
        self.stuck += other.stuck


def steady_rates(result):
    rows = result['rows']
    first, last = len(rows) // 4, 3 * len(rows) // 4
    span = rows[last].done_edge - rows[first].done_edge
    middle = rows[first + 1:last + 1]
    uops = sum(row.uops for row in middle)
    instructions = sum(row.instructions for row in middle)
    return uops / span, instructions / span


def text_of(rows):
    return ' '.join(''.join(kind or '.' for kind in row) for row in rows)


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def run_case(rule, depth, rows, stall=(), offer=(), cycles=4000):
    ready = (lambda cycle: cycle not in stall) if stall else None
    valid = (lambda cycle, index: cycle >= offer[index]) if offer else None
    return model.run(rows, depth=depth, rule=rule, ready=ready, valid=valid, cycles=cycles, strict=False)


def random_case(rng, mix):
    rows = [random_row(rng, mix) for _ in range(12)]
    stall = set()
    offer = []
    if rng.random() < 0.5:
        start = rng.randrange(0, 30)
        stall = set(range(start, start + rng.randrange(1, 17)))
        cycle = 0
        for _ in rows:
            cycle += rng.choice((0, 0, 0, 1, 2))
            offer.append(cycle)
    return rows, stall, offer


def random_chunk(arguments):
    rule_name, depth, mix_name, first, count = arguments
    rule, planted_depth = RULES[rule_name]
    depth = planted_depth or depth
    tally = Tally()
    for seed in range(first, first + count):
        rng = random.Random(seed)
        rows, stall, offer = random_case(rng, MIXES[mix_name])
        result = run_case(rule, depth, rows, stall, offer)
        tally.add(result, f"{mix_name} seed {seed}")
    return tally


def pair_chunk(arguments):
    rule_name, depth, pairs = arguments
    rule, planted_depth = RULES[rule_name]
    depth = planted_depth or depth
    tally = Tally()
    for first, second in pairs:
        rows = [R(first), R(second)] * 12
        tally.add(run_case(rule, depth, rows), f"{first} {second}")
    return tally


def climb_chunk(arguments):
    """Hill climbing on latency in scope, then writes into a full queue, then rows present."""
    rule_name, depth, seed, steps, start = arguments
    rule, planted_depth = RULES[rule_name]
    depth = planted_depth or depth
    rng = random.Random(seed)
    kinds = [None, None, 'A', 'A', 'L', 'W', 'S', 'C', 'B']

    def score(case):
        rows, stall, offer = case
        result = run_case(rule, depth, rows, stall, offer)
        tally = Tally()
        tally.add(result, '')
        return (tally.worst, tally.full_writes, result['most_rows']), result

    if start is None:
        rows = [[rng.choice(kinds) for _ in range(8)] for _ in range(rng.randint(4, 12))]
        begin = rng.randrange(0, 12)
        stall = set(range(begin, begin + rng.randrange(0, 16))) if seed % 2 else set()
    else:
        rows = [list(row) for row in start]
        stall = set()
    case = (rows, stall, [])
    best, result = score(case)
    for _ in range(steps):
        rows, stall, offer = [list(row) for row in case[0]], set(case[1]), list(case[2])
        move = rng.random()
        if move < 0.55:
            rows[rng.randrange(len(rows))][rng.randrange(8)] = rng.choice(kinds)
        elif move < 0.65 and len(rows) < 16:
            rows.insert(rng.randrange(len(rows) + 1), [rng.choice(kinds) for _ in range(8)])
        elif move < 0.75 and len(rows) > 2:
            del rows[rng.randrange(len(rows))]
        elif move < 0.9:
            stall ^= {rng.randrange(0, 40)}
        else:
            offer = sorted(rng.randrange(0, 30) for _ in rows)
        if offer and len(offer) != len(rows):
            offer = sorted((offer * len(rows))[:len(rows)])
        candidate = (rows, stall, offer)
        value, candidate_result = score(candidate)
        if value >= best:
            case, best, result = candidate, value, candidate_result
    tally = Tally()
    tally.add(result, f"{text_of(case[0])}, rename low in {sorted(case[1])}, offers {case[2]}")
    return tally


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

class Check:
    def __init__(self, rule_name, depth, jobs, first_failure):
        self.rule_name = rule_name
        self.rule, planted_depth = RULES[rule_name]
        self.depth = planted_depth or depth
        self.jobs = jobs
        self.first_failure = first_failure
        self.failures = []
        self.misses = []
        self.total = Tally()

    def fail(self, text):
        for name, reason in LISTED.items():
            if text.startswith(name):
                self.misses.append(text)
                print(f"MISS {text} (listed: {reason})", flush=True)
                return
        self.failures.append(text)
        print(f"FAIL {text}", flush=True)
        if self.first_failure:
            raise StopIteration

    def judge(self, name, tally, counted=True):
        if counted:
            self.total.merge(tally)
        if tally.over:
            self.fail(f"{name}: {tally.over} rows above {BOUND} cycles in scope, worst {tally.worst} ({tally.example})")
        for fault in tally.faults:
            self.fail(f"{name}: invariant broken, {fault}")
        if tally.stuck:
            self.fail(f"{name}: {tally.stuck} runs left bundles or rows behind")

    def patterns(self):
        print(f"rule {self.rule_name}, QUEUE_DEPTH {self.depth}")
        print(f"{'pattern, repeated':34s} {'uops/cycle':>10s} {'instr/cycle':>11s} {'worst':>6s} {'rows':>6s}")
        for name, pattern, least_uops, least_instructions in PATTERNS:
            rows = [R(text) for text in pattern] * (960 // len(pattern))
            result = run_case(self.rule, self.depth, rows, cycles=20000)
            tally = Tally()
            tally.add(result, name)
            if len(result['rows']) < len(rows):
                print(f"{name:34s} stopped after {len(result['rows'])} of {len(rows)} rows")
                self.fail(f"{name}: {len(result['rows'])} of {len(rows)} rows left")
                continue
            uops_rate, instruction_rate = steady_rates(result)
            print(f"{name:34s} {uops_rate:10.2f} {instruction_rate:11.2f} {tally.worst:6d} {result['most_rows']:6d}",
                  flush=True)
            self.judge(name, tally)
            if least_uops is not None and uops_rate < least_uops - 1e-9:
                self.fail(f"{name}: {uops_rate:.2f} micro-ops per cycle, below {least_uops}")
            if least_instructions is not None and instruction_rate < least_instructions - 1e-9:
                self.fail(f"{name}: {instruction_rate:.2f} instructions per cycle, below {least_instructions}")

    def peak_by_depth(self):
        depths = sorted({self.depth} | {7, 8})
        for depth in depths:
            result = run_case(self.rule, depth, [R(PEAK[0])] * 960, cycles=20000)
            uops_rate, _ = steady_rates(result)
            print(f"peak workload at QUEUE_DEPTH {depth}: {uops_rate:.2f} micro-ops per cycle")
            if uops_rate < 8.0 - 1e-9:
                self.fail(f"peak workload at QUEUE_DEPTH {depth}: {uops_rate:.2f} micro-ops per cycle")

    def sequences(self):
        cases = load_cases(CASES)
        # Worst latency at each depth, marked * where an entry was written
        # into a full queue. Only the checked depth is judged.
        depths = sorted({self.depth} | {6, 7, 8})
        print(f"{'named sequence':58s} " + ' '.join(f"{'d' + str(depth):>4s}" for depth in depths))
        for name, rows, stall, offer in cases:
            worst = []
            for depth in depths:
                result = run_case(self.rule, depth, rows, stall, offer)
                tally = Tally()
                tally.add(result, name)
                worst.append((str(tally.worst) if tally.rows else '-') + ('*' if tally.full_writes else ''))
                if depth == self.depth:
                    self.judge(f"{name} at QUEUE_DEPTH {depth}", tally)
            print(f"{name:58s} " + ' '.join(f"{value:>4s}" for value in worst), flush=True)

    def release(self):
        """rename_ready low from cycle 3 and raised again in each cycle of a 24-micro-op row's passage."""
        rows = [R(text) for text in ('AAAAAAAA', 'WWWWWWWW', 'WWWWWWWW', 'AAAAAAAA', 'WWWWWWWW', 'L.......',
                                     'WWWWWWWW', 'AAAAAAAA')]
        tally = Tally()
        for end in range(3, 30):
            for begin in (2, 3, 4, 6):
                if begin <= end:
                    result = run_case(self.rule, self.depth, rows, set(range(begin, end)))
                    tally.add(result, f"rename low in cycles {begin} to {end - 1}")
        print(f"rename released in each cycle of a 24-micro-op row: {tally.runs} runs, {tally.rows} rows in scope, "
              f"worst {tally.worst}")
        self.judge('rename release', tally)

    def pairs(self, sample):
        shapes = [''.join(bits) for bits in itertools.product('.L', repeat=8)]
        pairs = list(itertools.product(shapes, repeat=2))
        if sample:
            pairs = random.Random(1).sample(pairs, sample)
        chunks = [(self.rule_name, self.depth, pairs[index:index + 512]) for index in range(0, len(pairs), 512)]
        tally = Tally()
        with multiprocessing.Pool(self.jobs) as pool:
            for part in pool.imap_unordered(pair_chunk, chunks):
                tally.merge(part)
        print(f"alternating pairs of LDP rows: {len(pairs)} pairs, {tally.rows} rows, {tally.over} above {BOUND}, "
              f"worst {tally.worst} ({tally.example}), rows present {tally.most_rows}", flush=True)
        self.judge('alternating pairs', tally)

    def random(self, count):
        for name in MIXES:
            size = max(1, min(2000, count // (4 * self.jobs)))
            chunks = [(self.rule_name, self.depth, name, first, min(size, count - first))
                      for first in range(0, count, size)]
            tally = Tally()
            with multiprocessing.Pool(self.jobs) as pool:
                for part in pool.imap_unordered(random_chunk, chunks):
                    tally.merge(part)
            print(f"random {name:10s} {count:7d} sequences, {tally.rows:8d} rows in scope, worst {tally.worst}, "
                  f"{tally.over} above {BOUND}, rows present {tally.most_rows}, backlog "
                  f"{tally.most_backlog}, entries {tally.most_entries}", flush=True)
            self.judge(f"random {name}", tally)

    def climb(self, starts, steps):
        cases = load_cases(CASES)
        seeds = [(self.rule_name, self.depth, seed, steps, None) for seed in range(starts)]
        seeds += [(self.rule_name, self.depth, starts + index, steps, rows)
                  for index, (_, rows, _, _) in enumerate(cases)]
        tally = Tally()
        with multiprocessing.Pool(self.jobs) as pool:
            for part in pool.imap_unordered(climb_chunk, seeds):
                tally.merge(part)
        print(f"hill climbing: {len(seeds)} starts of {steps} steps, worst {tally.worst} ({tally.example}), "
              f"rows present {tally.most_rows}", flush=True)
        self.judge('hill climbing', tally)

    def invariants(self):
        tally = self.total
        print(f"most rows present at once: {tally.most_rows} ({tally.most_queued_rows} in the queues), "
              f"largest backlog: {tally.most_backlog}, "
              f"most entries in a slot: {tally.most_entries}")
        if tally.most_rows > MOST_ROWS:
            self.fail(f"{tally.most_rows} rows present at once, more than {MOST_ROWS}")
        if tally.most_backlog > MOST_BACKLOG:
            self.fail(f"backlog of {tally.most_backlog}, more than {MOST_BACKLOG}")
        if tally.most_entries > self.depth:
            self.fail(f"{tally.most_entries} entries in a slot at QUEUE_DEPTH {self.depth}")
        print(f"worst latency in scope: {tally.worst} over {tally.rows} rows, "
              f"{tally.full_writes} entries written into a full queue")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--rule', choices=sorted(RULES), default='specified')
    parser.add_argument('--depth', type=int, default=8)
    parser.add_argument('--pairs', type=int, default=0, help='sample of pairs, 0 for all')
    parser.add_argument('--random', type=int, default=2000, help='random sequences per mix')
    parser.add_argument('--climb', type=int, default=0, help='hill-climbing starts')
    parser.add_argument('--steps', type=int, default=400)
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--first', action='store_true', help='stop at the first failure')
    arguments = parser.parse_args()

    check = Check(arguments.rule, arguments.depth, arguments.jobs, arguments.first)
    try:
        check.patterns()
        check.peak_by_depth()
        check.sequences()
        check.release()
        check.pairs(arguments.pairs)
        check.random(arguments.random)
        if arguments.climb:
            check.climb(arguments.climb, arguments.steps)
        check.invariants()
    except StopIteration:
        pass
    print(f"{len(check.misses)} listed misses")
    print('DRAIN FAIL' if check.failures else 'DRAIN PASS')
    return 1 if check.failures else 0


if __name__ == '__main__':
    sys.exit(main())
