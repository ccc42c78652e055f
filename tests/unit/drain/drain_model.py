#!/usr/bin/env python3
# ============================================================================
# drain_model.py
# Cycle model of admission and compaction
# ============================================================================
"""Cycle model of the flow control and compaction, at the level of rows.

Cycle t lies between edge t and edge t + 1. A bundle captured in the tile
input registers at edge e is in F0 in cycle e, in the R register in cycle
e + 2, is written to the queues at edge e + 3 and can first be taken at
edge e + 4.
"""

# ----------------------------------------------------------------------------
# Slot kinds
# ----------------------------------------------------------------------------

# A plain, C compare, B conditional branch, L load pair, S single-register
# writeback form, W writeback pair (three micro-ops), None an invalid slot
COUNT = {'A': 1, 'C': 1, 'B': 1, 'L': 2, 'S': 2, 'W': 3, None: 0}

LARGEST_CHARGE = 24

# Bounds on the charges that can first leave at edges e + 4, e + 3, e + 2
# and e + 1 or later, and on every row present, for a bundle captured at
# edge e. No take at edge e is counted, so the last two bounds are equal.
LIMITS = (40, 48, 56, 64, 64)


def row_spec(text):
    return [None if ch == '.' else ch for ch in text]


def charge_of(uops):
    return max(8, uops) if uops else 0


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

class Rule:
    """The specified rule, or one with a single change planted."""

    def __init__(self, charge=charge_of, window=2, transfer_charge=True, limits=LIMITS,
                 release_on_completion=True, sure_pairs=True):
        self.charge = charge
        self.sure_pairs = sure_pairs
        self.window = window
        self.transfer_charge = transfer_charge
        self.limits = limits
        self.release_on_completion = release_on_completion


SPECIFIED = Rule()


# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

class Row:
    __slots__ = ('slots', 'number', 'capture_edge', 'valid_slots', 'pin_counts', 'counts', 'pin_charge',
                 'charge', 'uops', 'last', 'entry_slots', 'taken', 'remaining', 'write_edge', 'done_edge',
                 'instructions')

    def __init__(self, slots, number, capture_edge, charge, sure_pairs=True):
        # a slot is a kind, or a pair (micro-op count, pair candidate)
        pair_candidates = None
        if any(isinstance(kind, tuple) for kind in slots):
            pair_candidates = [kind is not None and kind[1] for kind in slots]
            slots = [None if kind is None else kind[0] for kind in slots]
        self.slots = slots
        self.number = number
        self.capture_edge = capture_edge
        self.valid_slots = [slot for slot in range(8) if slots[slot] is not None]
        self.instructions = len(self.valid_slots)
        self.pin_counts = [kind if isinstance(kind, int) else COUNT[kind] for kind in slots]

        # greedy fusion from slot 0, the second slot of a pair writes nothing
        counts = list(self.pin_counts)
        first = False
        for slot in range(8):
            if pair_candidates is not None:
                candidate = pair_candidates[slot]
            else:
                candidate = slot < 7 and slots[slot] == 'C' and slots[slot + 1] == 'B'
            fuse = candidate and not first and slots[slot] is not None
            if first:
                counts[slot] = 0
            first = fuse
        self.counts = counts

        # position of each entry's last micro-op in program order
        self.last = [-1] * 8
        position = 0
        for slot in range(8):
            position += counts[slot]
            if counts[slot]:
                self.last[slot] = position - 1
        self.entry_slots = [slot for slot in range(8) if counts[slot]]

        self.pin_charge = charge(sum(self.pin_counts) - (surely_fused(slots) if sure_pairs else 0))
        self.charge = charge(position)
        self.uops = position
        self.taken = 0
        self.remaining = 0
        self.write_edge = None
        self.done_edge = None

    @property
    def latency(self):
        return self.done_edge - self.capture_edge


def surely_fused(slots):
    """Compare and branch pairs in slots 2k and 2k + 1, which fuse whatever the slots before them."""
    return sum(1 for first in range(0, 8, 2) if slots[first] == 'C' and slots[first + 1] == 'B')


def charge_on_pins(slots, charge=charge_of, sure_pairs=True):
    total = 0
    for kind in slots:
        if isinstance(kind, tuple):
            kind = None if kind is None else kind[0]
        total += kind if isinstance(kind, int) else COUNT[kind]
    if sure_pairs:
        total -= surely_fused(slots)
    return charge(total)


class ModelError(AssertionError):
    pass


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

def run(workload, depth=8, rule=SPECIFIED, ready=None, valid=None, cycles=4000, trace=None,
        strict=True, fetch_ready=True):
    """Runs the bundles of workload and returns the completed rows and the observed maxima.

    ready(t) gives rename_ready in cycle t, and valid(t, k) whether fetch
    offers bundle k (counted from 0) in cycle t. trace, when given, receives one tuple per cycle:
    (fetch_ready, rename_ready, micro-ops taken). A broken invariant
    raises ModelError when strict, and is otherwise returned. No hold stops
    the pipeline: a row is written to the queues at D3 whatever they hold,
    and an entry written into a full queue is a broken invariant.
    """
    stage_f0 = stage_d1 = stage_r = None
    occupancy = [0] * 8
    present = []
    backlog = 0
    rename_valid = False
    completed = []
    source = iter(workload)
    waiting = next(source, None)
    number = 0
    charge = rule.charge
    window = rule.window
    limit_own, limit_f0, limit_d1, limit_r, limit_all = rule.limits

    ready_trace = []
    load_trace = []
    full_writes = []
    uops_out = 0
    most_rows = 0
    most_queued_rows = 0
    most_backlog = 0
    most_entries = 0
    faults = []

    def fault(text):
        if strict:
            raise ModelError(text)
        faults.append(text)

    def pins(row):
        return row.pin_charge if row is not None else 0

    cycle = 0
    for cycle in range(cycles):
        edge = cycle + 1
        rename_ready = True if ready is None else bool(ready(cycle))
        fetch_valid = waiting is not None and (valid is None or bool(valid(cycle, number)))
        ready_trace.append(rename_ready)

        # take of this cycle, loaded at this edge
        take_load = (not rename_valid) or rename_ready
        load_trace.append(take_load)
        backlog_before = backlog
        taken_total = 0
        release = 0
        if take_load:
            rows = present[:window]
            starts = [row.taken for row in rows]
            room = 8
            finished = 0
            for index, row in enumerate(rows):
                if room == 0:
                    break
                start = starts[index]
                amount = min(room, row.uops - start)
                room -= amount
                end = start + amount

                # every micro-op taken must come from one of its slot's two oldest entries
                for slot in row.entry_slots:
                    if row.last[slot] < start:
                        continue
                    if row.last[slot] - row.counts[slot] + 1 >= end:
                        break
                    older = 0
                    for ahead in range(index):
                        if rows[ahead].counts[slot] and rows[ahead].last[slot] >= starts[ahead]:
                            older += 1
                    if older > 1:
                        fault(f"cycle {cycle}: row {row.number} taken from slot {slot} behind {older} entries")
                    if row.last[slot] < end:
                        occupancy[slot] -= 1

                row.taken = end
                taken_total += amount
                if end == row.uops:
                    row.done_edge = edge
                    finished += 1
                    if rule.release_on_completion:
                        release += row.remaining
                        row.remaining = 0
                        continue
                release += amount
                row.remaining -= amount
                if end < row.uops:
                    break
            completed.extend(present[:finished])
            del present[:finished]
            backlog -= release
            if backlog_before and release < min(8, backlog_before):
                fault(f"cycle {cycle}: take released {release} of a backlog of {backlog_before}")
            rename_valid = taken_total > 0
            uops_out += taken_total

        # queue write of the R row
        written = 0
        if stage_r is not None and stage_r.uops:
            if stage_r.charge > stage_r.pin_charge:
                fault(f"edge {edge}: row {stage_r.number} charged {stage_r.charge} after fusion, "
                      f"{stage_r.pin_charge} on the pins")
            for slot in stage_r.entry_slots:
                if occupancy[slot] >= depth:
                    full_writes.append(edge)
                    fault(f"edge {edge}: row {stage_r.number} written into the full queue of slot {slot}")
                occupancy[slot] += 1
            stage_r.remaining = stage_r.charge
            stage_r.write_edge = edge
            present.append(stage_r)
            backlog += stage_r.charge
            written = stage_r.charge
        entries = max(occupancy)
        most_entries = max(most_entries, entries)
        if entries > depth:
            fault(f"edge {edge}: a slot holds {entries} entries")

        # bundle on the pins
        captured = None
        if fetch_ready and fetch_valid:
            number += 1
            captured = Row(waiting, number, edge, charge, rule.sure_pairs)
            waiting = next(source, None)

        # Admission for the next cycle. After this edge the rows ahead of the
        # next bundle are the queues, R, D1 and F0, which first leave at
        # the next edge, and one, two and three edges after it.
        queued = backlog_before - release + (stage_r.charge if stage_r is not None else 0)
        stages = (pins(stage_d1), pins(stage_f0), pins(captured))
        if queued != backlog:
            fault(f"cycle {cycle}: backlog {backlog} differs from Q - rel + A = {queued}")
        if captured is not None:
            incoming = LARGEST_CHARGE if rule.transfer_charge else captured.pin_charge
        elif not fetch_valid:
            incoming = LARGEST_CHARGE
        else:
            incoming = charge_on_pins(waiting, charge, rule.sure_pairs)
        s1, s2, s3 = stages
        admitted = (incoming <= limit_own
                    and s3 + incoming <= limit_f0
                    and s2 + s3 + incoming <= limit_d1
                    and s1 + s2 + s3 + incoming <= limit_r
                    and queued + s1 + s2 + s3 + incoming <= limit_all)

        # pipeline advance
        stage_r, stage_d1, stage_f0 = stage_d1, stage_f0, captured

        if trace is not None:
            trace.append((fetch_ready, rename_ready, taken_total))
        fetch_ready = admitted
        most_backlog = max(most_backlog, backlog)
        rows_now = len(present)
        most_queued_rows = max(most_queued_rows, rows_now)
        for stage in (stage_f0, stage_d1, stage_r):
            if stage is not None and stage.valid_slots:
                rows_now += 1
        most_rows = max(most_rows, rows_now)

        if waiting is None and not present and stage_f0 is None and stage_d1 is None and stage_r is None:
            break

    return dict(cycles=cycle + 1, rows=completed, full_writes=full_writes, most_rows=most_rows, most_queued_rows=most_queued_rows,
                most_backlog=most_backlog,
                most_entries=most_entries, uops=uops_out, accepted=number, left=waiting is not None or bool(present),
                ready=ready_trace, load=load_trace, faults=faults)


# ----------------------------------------------------------------------------
# Latency scope
# ----------------------------------------------------------------------------

def high_through(trace, row, first_cycle):
    return all(trace[cycle] for cycle in range(max(first_cycle, 0), row.done_edge))


def in_scope(result, row):
    """rename_ready high in every cycle that the latency counts, whose takes are at edges e + 1 on."""
    return high_through(result['ready'], row, row.capture_edge)
