#!/usr/bin/env python3
# ============================================================================
# drain_model.py
# Cycle model of admission, decode hold and compaction
# ============================================================================
"""Cycle model of Specification, sections 2 and 3, at the level of rows.

A row is a list of eight slot kinds. Each kind gives the slot's micro-op
count under CRACK_MODE 0x3 and whether it can fuse. Rename is always ready
unless the caller passes its own ready function.
"""

# ----------------------------------------------------------------------------
# Slot kinds
# ----------------------------------------------------------------------------

# A plain, C compare, B conditional branch, L load pair, S single-register
# writeback form, W writeback pair (three micro-ops), None an invalid slot
COUNT = {'A': 1, 'C': 1, 'B': 1, 'L': 2, 'S': 2, 'W': 3, None: 0}


def row_spec(text):
    return [None if ch == '.' else ch for ch in text]


# ----------------------------------------------------------------------------
# Charges
# ----------------------------------------------------------------------------

def charge_of(counts):
    total = sum(counts)
    if total == 0:
        return 0
    threes = sum(1 for count in counts if count == 3)
    return max(8, total) + 8 * threes


class Row:
    def __init__(self, slots, number, capture_edge, charge_rule):
        # a slot is a kind, or a pair (micro-op count, pair candidate)
        pair_candidates = None
        if any(isinstance(kind, tuple) for kind in slots):
            pair_candidates = [kind is not None and kind[1] for kind in slots]
            slots = [None if kind is None else kind[0] for kind in slots]
        self.slots = slots
        self.number = number
        self.capture_edge = capture_edge
        self.pin_counts = [kind if isinstance(kind, int) else COUNT[kind] for kind in slots]
        self.valid = any(kind is not None for kind in slots)

        # greedy fusion from slot 0, the second slot of a pair writes nothing
        self.counts = list(self.pin_counts)
        first = False
        for slot in range(8):
            candidate = slot < 7 and slots[slot] == 'C' and slots[slot + 1] == 'B'
            if pair_candidates is not None:
                candidate = pair_candidates[slot]
            fuse = candidate and not first
            if first:
                self.counts[slot] = 0
            first = fuse

        self.pin_charge = charge_rule(self.pin_counts)
        self.charge = charge_rule(self.counts)
        self.uops = sum(self.counts)
        self.left = self.uops
        self.done_edge = None

    @property
    def capture_charge(self):
        """Charge seen by the admission decision made while on the pins."""
        return self.pin_charge

    @property
    def latency(self):
        return self.done_edge - self.capture_edge


ROW_CLASS = Row


# ----------------------------------------------------------------------------
# Compaction
# ----------------------------------------------------------------------------

def compaction(queues, present, hidden_done=None):
    """Takes of one cycle: per-slot take counts and the rows that complete."""
    rows = present[:2]
    groups = []
    row_done = []
    oldest_visible = [0] * 8
    for index, row in enumerate(rows):
        all_done = True
        visible_total = 0
        for slot in range(8):
            queue = queues[slot]
            window = queue[:2]
            if index == 0:
                visible = [entry for entry in window if entry[0] is row]
                oldest_visible[slot] = len(visible)
                done = not visible or visible[-1][1]
            elif oldest_visible[slot] == 2:
                # the window shows only the oldest row, so the slot is done for
                # the next row when that row wrote nothing here
                visible = []
                done = row.counts[slot] == 0 if hidden_done is None else hidden_done(queue, row, slot)
            else:
                visible = [entry for entry in window[oldest_visible[slot]:] if entry[0] is row]
                done = not visible or visible[-1][1]
            groups.append((index, slot, len(visible), done))
            visible_total += len(visible)
            all_done = all_done and done
        row_done.append((all_done, visible_total))

    takes = [0] * 8
    taken = [0, 0]
    total = 0
    for index, slot, visible, done in groups:
        if index == 1 and not row_done[0][0]:
            break
        for _ in range(visible):
            if total < 8:
                takes[slot] += 1
                taken[index] += 1
                total += 1
        if not done:
            break

    complete = []
    if rows and row_done[0][0] and row_done[0][1] <= 8:
        complete.append(rows[0])
        if len(rows) > 1 and row_done[1][0] and row_done[0][1] + row_done[1][1] <= 8:
            complete.append(rows[1])
    return takes, taken, complete, total


# ----------------------------------------------------------------------------
# Admission
# ----------------------------------------------------------------------------

def backlog_found(queued, stages, drain=8):
    """Backlog that the next bundle finds at its first leaving edge."""
    backlog = queued
    for charge in stages:
        backlog = max(backlog - drain, 0) + charge
    return max(backlog - drain, 0)


# ----------------------------------------------------------------------------
# Pipeline
# ----------------------------------------------------------------------------

def run(workload, depth=8, cycles=4000, ready=None, charge_rule=charge_of, threshold=16, trace=None,
        hidden_done=None, takes_trace=None):
    """Runs the bundles of workload and returns the completed rows."""
    stage_f0 = stage_f1 = stage_d1 = stage_r = None
    hold = False
    fetch_ready = False
    queues = [[] for _ in range(8)]
    pending = [None] * 8
    present = []
    remaining = {}
    queued = 0
    rename_valid = False
    completed = []
    source = iter(workload)
    waiting = next(source, None)
    number = 0
    most_rows = 0
    holds = 0
    uops_out = 0

    for cycle in range(cycles):
        edge = cycle + 1
        if trace is not None:
            trace.append(fetch_ready)

        # take of this cycle
        takes, taken, complete, total = compaction(queues, present, hidden_done)
        load = (not rename_valid) or ready is None or ready(cycle)
        if takes_trace is not None:
            takes_trace.append(total if load else 0)
        released = 0
        if load:
            for slot in range(8):
                del queues[slot][:takes[slot]]
            for index, row in enumerate(present[:2]):
                row.left -= taken[index]
                if row in complete:
                    released += remaining.pop(row.number)
                    row.done_edge = edge
                    completed.append(row)
                else:
                    released += taken[index]
                    remaining[row.number] -= taken[index]
            for row in complete:
                present.remove(row)
            uops_out += total
            rename_valid = total > 0

        # queue writes: pending third micro-ops first, then the R row
        for slot in range(8):
            if pending[slot] is not None:
                queues[slot].append(pending[slot])
        next_pending = [None] * 8
        if not hold and stage_r is not None and stage_r.valid:
            for slot in range(8):
                count = stage_r.counts[slot]
                if count >= 1:
                    queues[slot].append((stage_r, count == 1))
                if count >= 2:
                    queues[slot].append((stage_r, count == 2))
                if count == 3:
                    next_pending[slot] = (stage_r, True)
            present.append(stage_r)
            remaining[stage_r.number] = stage_r.charge
            queued += stage_r.charge
        queued -= released
        for slot in range(8):
            if len(queues[slot]) > depth:
                raise AssertionError(f"slot {slot} holds {len(queues[slot])} entries at edge {edge}")

        # bundle on the pins
        captured = None
        if fetch_ready and waiting is not None:
            number += 1
            captured = ROW_CLASS(waiting, number, edge, charge_rule)
            waiting = next(source, None)
        if hold:
            if captured is not None:
                raise AssertionError(f"bundle accepted during a hold at edge {edge}")
            next_stages = (stage_f0, stage_f1, stage_d1, stage_r)
        else:
            next_stages = (captured, stage_f0, stage_f1, stage_d1)

        # decode hold for the row that would be in D3 next cycle
        entering = next_stages[3]
        fits = True
        if entering is not None and entering.valid:
            for slot in range(8):
                need = len(queues[slot]) + (next_pending[slot] is not None) + entering.counts[slot]
                fits = fits and need <= depth
        next_hold = not fits

        # admission of the bundle after the one now captured
        def pin(row):
            return row.pin_charge if row is not None else 0
        if hold:
            stages = [stage_r.charge if stage_r is not None else 0, pin(stage_d1), pin(stage_f1), pin(stage_f0)]
        else:
            stages = [pin(stage_d1), pin(stage_f1), pin(stage_f0),
                      captured.capture_charge if captured is not None else 0]
        next_ready = backlog_found(queued, stages) <= threshold and not next_hold

        stage_f0, stage_f1, stage_d1, stage_r = next_stages
        hold = next_hold
        holds += hold
        fetch_ready = next_ready
        pending = next_pending
        most_rows = max(most_rows, len(present) + (stage_r is not None and stage_r.valid))

        idle = all(stage is None for stage in (stage_f0, stage_f1, stage_d1, stage_r))
        if waiting is None and not present and idle and not any(pending):
            break

    return dict(cycles=cycle + 1, rows=completed, holds=holds, most_rows=most_rows,
                uops=uops_out, accepted=number)
