#!/usr/bin/env python3
# throughput, lead time and read-return latency of the picker at the reference DRAM timing

import argparse
import heapq
import math
import random
from collections import deque
from dataclasses import dataclass, replace


@dataclass(frozen=True)
class DramTiming:
    rcd: int = 13
    rp: int = 13
    ras: int = 30
    rc: int = 43
    wr: int = 14
    rrd: int = 4
    faw: int = 15
    rl: int = 20
    wl: int = 8
    wtr: int = 7
    rtw: int = 14
    refi: int = 3510
    rfc_ab: int = 315
    rfc_pb: int = 144
    banks: int = 16


@dataclass(frozen=True)
class Policy:
    round_bundles: int = 5
    urgent_round: int = 10
    urgent_read: int = 300
    open_ahead: int = 6
    preempt_below: int = 2
    window_depth: int = 32
    write_entries: int = 64
    reorder_entries: int = 64
    lane_gap: int = 3
    per_bank: bool = False
    refresh_guard: int = 120
    near_writes: int = 2
    near_reads: int = 2
    force_owed: int = 4
    # cycles from the descriptor to its bundle in the write queue: eight beats and enqueue
    enqueue: int = 10
    batch: bool = False
    n_min: int = 8
    urgent_read: int = 120
    urgent_write: int = 260
    refresh_early: int = 16
    refresh_reads: int = 400
    refresh_writes: int = 480
    write_ahead: int = 70
    catch_hold: int = 96
    refresh_drained: bool = True
    slot_order: bool = True
    spread_writes: bool = True
    gap_acts: bool = True
    write_urgency: bool = True
    slot_length: int = 48
    pipeline: int = 9


@dataclass(eq=False)
class Bundle:
    index: int
    pc: int
    bank: int
    arrival: int
    deadline: int = 0
    queued: int = 0
    write_last: int = -1
    read_first: int = -1
    read_last: int = -1
    taken: bool = False
    write_act: int = -1
    read_act: int = -1
    fetched: int = -1

    @property
    def written(self):
        return self.write_last >= 0


class Bank:
    def __init__(self):
        self.open = False
        self.ready = 0


class Round:
    def __init__(self, kind, bundles):
        self.kind = kind
        self.bundles = bundles
        self.waiting = list(bundles)
        self.order = []
        self.act_time = []
        self.burst = 0
        self.beat = 0

    @property
    def acted(self):
        return len(self.order)

    @property
    def finished(self):
        return self.burst == len(self.bundles)


class Channel:
    def __init__(self, index, timing):
        self.index = index
        self.banks = [Bank() for _ in range(timing.banks)]
        self.acts = deque(maxlen=4)
        self.last_wr = -10**9
        self.last_rd = -10**9
        self.write_queue = deque()
        self.current = Round("W", [])
        self.following = Round("W", [])
        self.owed = 0
        self.most_owed = 0
        self.rotation = 0
        self.refresh = None
        self.refresh_until = 0
        self.after_refresh = False

    @property
    def away(self):
        return self.refresh == "running" or (self.refresh == "drain" and self.current.finished)


class Picker:
    """Rounds alternate: in even rounds pseudo-channel 0 writes and 1 reads, in odd rounds
    the reverse. A round starts its bursts once both pseudo-channels have finished the one
    before, so the write-data bus and the read-return path each carry one burst at a time.
    Activates for the following round are issued ahead in idle command cycles."""

    def __init__(self, timing=DramTiming(), policy=Policy()):
        self.t = timing
        self.p = policy
        self.channels = [Channel(pc, timing) for pc in (0, 1)]
        self.round = 0
        self.window = []
        self.unread = deque()
        self.last_rd_cycle = -10**9
        self.last_rd_lane = 0
        self.free_entries = policy.write_entries
        self.entry_returns = deque()
        self.reorder_free = policy.reorder_entries
        self.reorder_returns = []
        self.write_peak = 0
        self.reorder_peak = 0
        self.window_peak = 0
        self.first_reads = []
        self.interval = timing.refi // timing.banks if policy.per_bank else timing.refi
        # start-up: PREA in cycle 0, then REFab on each pseudo-channel
        start = timing.rp
        for channel in self.channels:
            for bank in channel.banks:
                bank.ready = start + timing.rfc_ab
        self.next_due = start + self.interval
        self.log = []

    def kind(self, pc, round_index):
        return "W" if (round_index + pc) % 2 == 0 else "R"

    # rounds

    def _fill(self, channel, round_index, cycle):
        kind = self.kind(channel.index, round_index)
        if channel.refresh is not None:
            return Round(kind, [])
        chosen = []
        if kind == "W":
            for bundle in channel.write_queue:
                if len(chosen) == self.p.round_bundles:
                    break
                chosen.append(bundle)
            for bundle in chosen:
                channel.write_queue.popleft()
        else:
            # reads keep clear of the banks that the next writes of the queue need
            banks = {b.bank for b in list(channel.write_queue)[:self.p.round_bundles]}
            size = self.p.round_bundles
            # a read round grows while reads are close to their slots, after a refresh for example
            if any(b.pc == channel.index and not b.taken and b.written and b.deadline < cycle + self.p.urgent_read
                   for b in self.window):
                size = self.p.urgent_round
            for bundle in self.window:
                if len(chosen) == min(size, self.reorder_free):
                    break
                if (bundle.pc == channel.index and bundle.written and not bundle.taken
                        and bundle.bank not in banks):
                    chosen.append(bundle)
                    banks.add(bundle.bank)
            # the reorder entry is taken when the read is chosen, so a chosen read never waits for one
            for bundle in chosen:
                bundle.taken = True
                self.reorder_free -= 1
        return Round(kind, chosen)

    def _advance(self, cycle):
        if not all(c.current.finished for c in self.channels if not c.away):
            return
        self.round += 1
        for channel in self.channels:
            if channel.away:
                continue
            channel.current = channel.following
            if self._refresh_due(channel, cycle):
                channel.refresh = "drain"
            channel.following = self._fill(channel, self.round + 1, cycle)

    def _refresh_due(self, channel, cycle):
        if self.p.per_bank or channel.owed == 0:
            return False
        if channel.owed >= 8:
            return True
        # postponed while a fetched read would miss its slot behind the refresh
        horizon = cycle + self.t.rfc_ab + self.p.refresh_guard
        return not any(b.pc == channel.index and not b.taken and b.deadline < horizon for b in self.window)

    def _near_banks(self, channel):
        # banks that the next bundles of this pseudo-channel need within about tRFCpb
        waiting = (channel.current.order[channel.current.burst:] + channel.current.waiting
                   + channel.following.bundles)
        near = {b.bank for b in waiting}
        near.update(b.bank for b in list(channel.write_queue)[:self.p.near_writes])
        reads = [b for b in self.window if b.pc == channel.index and not b.taken]
        near.update(b.bank for b in reads[:self.p.near_reads])
        return near

    # one cycle

    def step(self, cycle):
        if cycle >= self.next_due:
            self.next_due += self.interval
            for channel in self.channels:
                channel.owed += 1
                channel.most_owed = max(channel.most_owed, channel.owed)
        while self.entry_returns and self.entry_returns[0] <= cycle:
            self.entry_returns.popleft()
            self.free_entries += 1
        while self.reorder_returns and self.reorder_returns[0] <= cycle:
            heapq.heappop(self.reorder_returns)
            self.reorder_free += 1
        self.write_peak = max(self.write_peak, self.p.write_entries - self.free_entries)
        self.reorder_peak = max(self.reorder_peak, self.p.reorder_entries - self.reorder_free)
        self.window_peak = max(self.window_peak, len(self.window))
        for channel in self.channels:
            if channel.refresh == "running" and cycle >= channel.refresh_until:
                channel.refresh = None
                channel.after_refresh = True
                channel.current = Round(self.kind(channel.index, self.round), [])
                channel.following = self._fill(channel, self.round + 1, cycle)
        self._advance(cycle)

        order = self.channels if cycle % 2 == 0 else self.channels[::-1]
        for channel in order:
            issued = None
            if self._open(channel) < self.p.preempt_below:
                issued = self._activate(channel, cycle)
            if issued is None:
                issued = self._column(channel, cycle)
            if issued is None:
                issued = self._refresh(channel, cycle)
            if issued is None:
                self._activate(channel, cycle)

    def _open(self, channel):
        # activated bundles waiting behind the one in its burst
        pending = channel.current.acted - channel.current.burst
        return pending - (1 if channel.current.beat else 0) + channel.following.acted

    def _column(self, channel, cycle):
        t = self.t
        work = channel.current
        if work.finished or work.burst >= work.acted:
            return None
        bundle = work.order[work.burst]
        act = work.act_time[work.burst]
        if cycle < act + t.rcd:
            return None
        if work.kind == "W":
            if cycle < channel.last_rd + t.rtw:
                return None
            channel.last_wr = cycle
        else:
            if cycle < channel.last_wr + t.wl + 1 + t.wtr:
                return None
            if self.last_rd_lane != channel.index and cycle < self.last_rd_cycle + self.p.lane_gap:
                return None
            channel.last_rd = cycle
            self.last_rd_cycle = cycle
            self.last_rd_lane = channel.index
        work.beat += 1
        if work.kind == "R" and work.beat == 1:
            bundle.read_first = cycle
        last = work.beat == 8
        self.log.append((cycle, channel.index, work.kind + ("A" if last else ""), bundle.bank))
        if work.beat == 8:
            work.beat = 0
            work.burst += 1
            bank = channel.banks[bundle.bank]
            if work.kind == "W":
                precharge = max(cycle + t.wl + 1 + t.wr, act + t.ras)
                bundle.write_last = cycle
                self.entry_returns.append(cycle + t.wl + 1)
            else:
                precharge = max(cycle, act + t.ras)
                bundle.read_last = cycle
                self.window.remove(bundle)
                first_beat = bundle.read_first + t.rl + self.p.pipeline
                heapq.heappush(self.reorder_returns, max(bundle.deadline - self.p.slot_length, first_beat) + 8)
            bank.open = False
            bank.ready = max(precharge + t.rp, act + t.rc)
        return work.kind

    def _refresh(self, channel, cycle):
        t = self.t
        if self.p.per_bank:
            if channel.owed == 0:
                return None
            bank = channel.banks[channel.rotation]
            if bank.open or cycle < bank.ready:
                return None
            if channel.owed < self.p.force_owed and channel.rotation in self._near_banks(channel):
                return None
            bank.ready = cycle + t.rfc_pb
            op = "REFpb"
            self.log.append((cycle, channel.index, op, channel.rotation))
            channel.rotation = (channel.rotation + 1) % t.banks
        else:
            if channel.refresh != "drain" or not channel.current.finished:
                return None
            if any(b.open or cycle < b.ready for b in channel.banks):
                return None
            for bank in channel.banks:
                bank.ready = cycle + t.rfc_ab
            channel.refresh = "running"
            channel.refresh_until = cycle + t.rfc_ab
            op = "REFab"
            self.log.append((cycle, channel.index, op, 0))
        channel.owed -= 1
        return op

    def _activate(self, channel, cycle):
        t = self.t
        if channel.acts and cycle < channel.acts[-1] + t.rrd:
            return None
        if len(channel.acts) == 4 and cycle < channel.acts[0] + t.faw:
            return None
        if channel.current.acted - channel.current.burst + channel.following.acted >= self.p.open_ahead:
            return None
        # any bundle of the round whose bank is ready, bursts following activate order
        for work in (channel.current, channel.following):
            ready = [b for b in work.waiting
                     if not channel.banks[b.bank].open and cycle >= channel.banks[b.bank].ready]
            if ready:
                break
        else:
            return None
        bundle = ready[0]
        work.waiting.remove(bundle)
        if work.kind == "W":
            bundle.write_act = cycle
        else:
            bundle.read_act = cycle
            if channel.after_refresh:
                channel.after_refresh = False
                self.first_reads.append(bundle)
        channel.banks[bundle.bank].open = True
        work.order.append(bundle)
        work.act_time.append(cycle)
        channel.acts.append(cycle)
        self.log.append((cycle, channel.index, "ACT", bundle.bank))
        return "ACT"

    # traffic

    def offer(self, bundle):
        self.free_entries -= 1
        self.unread.append(bundle)
        return bundle

    def enqueue(self, cycle, pending):
        while pending and pending[0].queued <= cycle:
            bundle = pending.popleft()
            self.channels[bundle.pc].write_queue.append(bundle)

    def fetch(self, cycle, fetch_at):
        while self.unread and len(self.window) < self.p.window_depth and fetch_at(self.unread[0]) <= cycle:
            bundle = self.unread.popleft()
            bundle.fetched = cycle
            self.window.append(bundle)


class Burst:
    def __init__(self, bundle, kind, act):
        self.bundle = bundle
        self.kind = kind
        self.act = act


class BatchChannel:
    def __init__(self, index, timing):
        self.index = index
        self.banks = [Bank() for _ in range(timing.banks)]
        self.acts = deque(maxlen=4)
        self.last_wr = -10**9
        self.last_rd = -10**9
        self.writes = []
        self.active = deque()
        self.beat = 0
        self.state = "normal"
        self.refresh_until = 0
        self.last_kind = "R"
        self.catch_up = set()
        self.after_refresh = False
        self.owed = 0
        self.most_owed = 0
        self.rotation = 0


class BatchPicker:
    """Each pseudo-channel keeps its direction for a batch. The two take opposite directions
    and turn together, only when both have run out of work in their own direction (or a
    bundle of the other direction would miss its slot) and one of them has at least n_min
    bundles waiting in the other direction. Activates of the next phase go into the
    turnaround gap. An all-bank refresh is taken right after a read phase that issued every
    fetched read of its pseudo-channel, early in a slot, and the pseudo-channel then takes
    its work in slot order until the reads fetched before the refresh ended are issued."""

    def __init__(self, timing=DramTiming(), policy=Policy()):
        self.t = timing
        self.p = policy
        self.channels = [BatchChannel(pc, timing) for pc in (0, 1)]
        self.phase = 0
        self.turns = 0
        self.window = []
        self.unread = []
        self.bus = {"W": None, "R": None}
        self.bus_cycle = {"W": -1, "R": -1}
        self.wants = {"W": [None, None], "R": [None, None]}
        self.last_rd_cycle = -10**9
        self.last_rd_lane = 0
        self.free_entries = policy.write_entries
        self.entry_returns = deque()
        self.reorder_free = policy.reorder_entries
        self.reorder_returns = []
        self.write_peak = 0
        self.reorder_peak = 0
        self.window_peak = 0
        self.first_reads = []
        self.refresh_points = []
        self.interval = timing.refi // timing.banks if policy.per_bank else timing.refi
        start = timing.rp
        for channel in self.channels:
            for bank in channel.banks:
                bank.ready = start + timing.rfc_ab
        self.next_due = start + self.interval
        self.log = []

    def role(self, pc):
        return "W" if (self.phase + pc) % 2 == 0 else "R"

    def slot_start(self, bundle):
        return bundle.deadline - self.p.slot_length

    # work lists

    def reads(self, pc, cycle):
        return [b for b in self.window if b.pc == pc and not b.taken and b.written and cycle > b.write_last]

    def fetched(self, pc):
        return any(b.pc == pc and not b.taken for b in self.window)

    def read_urgent(self, pc, cycle):
        return any(self.slot_start(b) - cycle <= self.p.urgent_read for b in self.reads(pc, cycle))

    def write_urgent(self, pc, cycle):
        if not self.p.write_urgency:
            return False
        return any(self.slot_start(b) - cycle <= self.p.urgent_write for b in self.channels[pc].writes)

    def ready(self, channel, bundle, cycle):
        bank = channel.banks[bundle.bank]
        return not bank.open and cycle >= bank.ready

    # turn

    def _turn(self, cycle):
        done = []
        asks = []
        for channel in self.channels:
            pc = channel.index
            if channel.state != "normal":
                done.append(True)
                continue
            if self.role(pc) == "W":
                own = bool(channel.writes)
                pressing = self.write_urgent(pc, cycle)
                urgent = self.read_urgent(pc, cycle)
                waiting = len(self.reads(pc, cycle))
            else:
                own = bool(self.reads(pc, cycle)) and self.reorder_free > 0
                pressing = self.read_urgent(pc, cycle)
                urgent = self.write_urgent(pc, cycle)
                waiting = len(channel.writes)
            done.append(not own or (urgent and not pressing))
            asks.append(urgent or waiting >= self.p.n_min)
        if all(done) and any(asks):
            self.phase ^= 1
            self.turns += 1

    # refresh decision

    def _refresh_point(self, channel, cycle):
        if self.p.per_bank or channel.state in ("drain", "refresh") or channel.owed == 0:
            return
        if channel.owed >= 8:
            channel.state = "drain"
            self.refresh_points.append((cycle, channel.index, True, self._unissued(channel.index)))
            return
        if channel.state != "normal" or any(burst.kind == "W" for burst in channel.active):
            return
        if self.p.refresh_drained:
            # every fetched read lies within the lookahead and goes first, issued or held behind its write
            if any(b.pc == channel.index and not b.taken and self.slot_start(b) - cycle < self.p.refresh_reads
                   for b in self.window):
                return
            # a waiting write near its slot goes first as well, because its read would follow the refresh
            if any(self.slot_start(b) - cycle < self.p.refresh_writes for b in channel.writes):
                return
            if cycle % self.p.slot_length > self.p.refresh_early:
                return
        elif any(b.pc == channel.index and not b.taken and self.slot_start(b) < cycle + self.t.rfc_ab + 120
                 for b in self.window):
            return
        channel.state = "drain"
        self.refresh_points.append((cycle, channel.index, False, self._unissued(channel.index)))

    def _unissued(self, pc):
        return sum(1 for b in self.window if b.pc == pc and not b.taken)

    # one cycle

    def step(self, cycle):
        t = self.t
        if cycle >= self.next_due:
            self.next_due += self.interval
            for channel in self.channels:
                channel.owed += 1
                channel.most_owed = max(channel.most_owed, channel.owed)
        while self.entry_returns and self.entry_returns[0] <= cycle:
            self.entry_returns.popleft()
            self.free_entries += 1
        while self.reorder_returns and self.reorder_returns[0] <= cycle:
            heapq.heappop(self.reorder_returns)
            self.reorder_free += 1
        self.write_peak = max(self.write_peak, self.p.write_entries - self.free_entries)
        self.reorder_peak = max(self.reorder_peak, self.p.reorder_entries - self.reorder_free)
        self.window_peak = max(self.window_peak, len(self.window))

        for channel in self.channels:
            if channel.state == "refresh" and cycle >= channel.refresh_until:
                channel.state = "normal"
                channel.after_refresh = True
                if self.p.slot_order:
                    channel.catch_up = {b for b in self.window if b.pc == channel.index and not b.taken}
                    if channel.catch_up:
                        channel.state = "catch_up"
            self._refresh_point(channel, cycle)
        self._turn(cycle)

        order = self.channels if cycle % 2 == 0 else self.channels[::-1]
        for channel in order:
            self._command(channel, cycle)

    def _command(self, channel, cycle):
        head = channel.active[0] if channel.active else None
        candidate = self._candidate(channel, cycle)
        kind = candidate[1] if candidate else None
        waiting = len(channel.active) - (1 if channel.beat else 0)
        if candidate and (head is None or head.kind == kind) and waiting < self.p.preempt_below:
            self._activate(channel, cycle, *candidate)
        elif head and self._column(channel, cycle, head):
            pass
        elif self._refresh(channel, cycle):
            pass
        elif candidate and (self.p.gap_acts or head is None or head.kind == kind):
            self._activate(channel, cycle, *candidate)

    def _candidate(self, channel, cycle):
        t = self.t
        if channel.state in ("drain", "refresh"):
            return None
        if channel.acts and cycle < channel.acts[-1] + t.rrd:
            return None
        if len(channel.acts) == 4 and cycle < channel.acts[0] + t.faw:
            return None
        if len(channel.active) - (1 if channel.beat else 0) >= self.p.open_ahead:
            return None
        pc = channel.index
        reads = self.reads(pc, cycle) if self.reorder_free > 0 else []
        if channel.state == "catch_up":
            # slot order, a write ranked ahead of its slot by the time its read needs after it; the
            # direction holds while its next bundle is due within catch_hold of the other's
            writes = sorted(channel.writes, key=lambda b: b.deadline)
            reads = sorted(reads, key=lambda b: b.deadline)
            due = {"W": writes[0].deadline - self.p.write_ahead if writes else None,
                   "R": reads[0].deadline if reads else None}
            kind = channel.last_kind
            other = "R" if kind == "W" else "W"
            if due[kind] is None or (due[other] is not None and due[kind] > due[other] + self.p.catch_hold):
                kind = other
            for bundle in (writes if kind == "W" else reads):
                if self.ready(channel, bundle, cycle):
                    return bundle, kind
            return None
        if self.role(pc) == "W":
            if self.p.spread_writes:
                writes = sorted(channel.writes, key=lambda b: b.deadline)
            else:
                # write store of four in arrival order
                writes = channel.writes[:4]
            for bundle in writes:
                if self.ready(channel, bundle, cycle):
                    return bundle, "W"
            return None
        for bundle in sorted(reads, key=lambda b: b.deadline):
            if self.ready(channel, bundle, cycle):
                return bundle, "R"
        return None

    def _activate(self, channel, cycle, bundle, kind):
        channel.banks[bundle.bank].open = True
        channel.acts.append(cycle)
        channel.active.append(Burst(bundle, kind, cycle))
        if kind == "W":
            bundle.write_act = cycle
            channel.writes.remove(bundle)
        else:
            bundle.read_act = cycle
            bundle.taken = True
            self.reorder_free -= 1
            if channel.after_refresh:
                channel.after_refresh = False
                self.first_reads.append(bundle)
        channel.last_kind = kind
        if channel.state == "catch_up":
            channel.catch_up.discard(bundle)
            if not channel.catch_up:
                channel.state = "normal"
        self.log.append((cycle, channel.index, "ACT", bundle.bank))

    def _column(self, channel, cycle, head):
        t = self.t
        if cycle < head.act + t.rcd:
            return False
        if head.kind == "W" and cycle < channel.last_rd + t.rtw:
            return False
        if head.kind == "R" and cycle < channel.last_wr + t.wl + 1 + t.wtr:
            return False
        owner = self.bus[head.kind]
        if owner is None:
            # a burst waiting on the other pseudo-channel starts first, so the shared buses alternate
            wants = self.wants[head.kind]
            other = wants[1 - channel.index]
            if wants[channel.index] is None:
                wants[channel.index] = cycle
            if other is not None and other < wants[channel.index]:
                return False
            if self.bus_cycle[head.kind] == cycle:
                return False
            if head.kind == "R" and self.last_rd_lane != channel.index and cycle < self.last_rd_cycle + self.p.lane_gap:
                return False
            wants[channel.index] = None
        elif owner is not head:
            return False
        if head.kind == "W":
            channel.last_wr = cycle
        else:
            channel.last_rd = cycle
            self.last_rd_cycle = cycle
            self.last_rd_lane = channel.index
        self.bus[head.kind] = head
        self.bus_cycle[head.kind] = cycle
        channel.beat += 1
        bundle = head.bundle
        if head.kind == "R" and channel.beat == 1:
            bundle.read_first = cycle
            self.window.remove(bundle)
        last = channel.beat == 8
        self.log.append((cycle, channel.index, head.kind + ("A" if last else ""), bundle.bank))
        if last:
            channel.beat = 0
            channel.active.popleft()
            self.bus[head.kind] = None
            bank = channel.banks[bundle.bank]
            if head.kind == "W":
                precharge = max(cycle + t.wl + 1 + t.wr, head.act + t.ras)
                bundle.write_last = cycle
                self.entry_returns.append(cycle + t.wl + 1)
            else:
                precharge = max(cycle, head.act + t.ras)
                bundle.read_last = cycle
                first_beat = bundle.read_first + t.rl + self.p.pipeline
                heapq.heappush(self.reorder_returns, max(self.slot_start(bundle), first_beat) + 8)
            bank.open = False
            bank.ready = max(precharge + t.rp, head.act + t.rc)
        return True

    def _refresh(self, channel, cycle):
        t = self.t
        if self.p.per_bank:
            if channel.owed == 0:
                return False
            bank = channel.banks[channel.rotation]
            if bank.open or cycle < bank.ready:
                return False
            if channel.owed < self.p.force_owed and channel.rotation in self._near_banks(channel, cycle):
                return False
            bank.ready = cycle + t.rfc_pb
            self.log.append((cycle, channel.index, "REFpb", channel.rotation))
            channel.rotation = (channel.rotation + 1) % t.banks
        else:
            if channel.state != "drain" or channel.active:
                return False
            if any(b.open or cycle < b.ready for b in channel.banks):
                return False
            for bank in channel.banks:
                bank.ready = cycle + t.rfc_ab
            channel.state = "refresh"
            channel.refresh_until = cycle + t.rfc_ab
            self.log.append((cycle, channel.index, "REFab", 0))
        channel.owed -= 1
        return True

    def _near_banks(self, channel, cycle):
        near = {burst.bundle.bank for burst in channel.active}
        writes = sorted(channel.writes, key=lambda b: b.deadline)
        near.update(b.bank for b in writes[:self.p.near_writes])
        reads = sorted(self.reads(channel.index, cycle), key=lambda b: b.deadline)
        near.update(b.bank for b in reads[:self.p.near_reads])
        return near

    # traffic

    def offer(self, bundle):
        self.free_entries -= 1
        return bundle

    def enqueue(self, cycle, pending):
        while pending and pending[0].queued <= cycle:
            bundle = pending.popleft()
            self.channels[bundle.pc].writes.append(bundle)

    def fetch(self, cycle, fetch_at):
        # slots are fetched in order, so bundles enter the window in slot order
        while self.unread and self.unread[0][0] <= cycle and len(self.window) < self.p.window_depth:
            bundle = heapq.heappop(self.unread)[2]
            bundle.fetched = cycle
            self.window.append(bundle)

    def schedule_fetch(self, bundle, when):
        heapq.heappush(self.unread, (when, bundle.index, bundle))


class BankStride:
    """Banks of each pseudo-channel in turn, 0 to 15."""

    def __init__(self):
        self.count = {0: 0, 1: 0}

    def next(self, pc):
        self.count[pc] += 1
        return (self.count[pc] - 1) % 16


class BankSequence:
    """Banks of each pseudo-channel in shuffled blocks of 16, so any five consecutive bundles
    of one pseudo-channel use five banks and no stride lines reads up with writes."""

    def __init__(self, seed, banks=16, spread=5):
        self.rng = random.Random(seed)
        self.banks = banks
        self.spread = spread
        self.recent = {0: deque(maxlen=spread - 1), 1: deque(maxlen=spread - 1)}
        self.pending = {0: [], 1: []}

    def next(self, pc):
        if not self.pending[pc]:
            block = list(range(self.banks))
            self.rng.shuffle(block)
            while set(block[:self.spread - 1]) & set(self.recent[pc]):
                self.rng.shuffle(block)
            self.pending[pc] = block
        bank = self.pending[pc].pop(0)
        self.recent[pc].append(bank)
        return bank


class BankWorst:
    """Five banks of each pseudo-channel in a fixed cycle, A, B, C, D, E, A, B, C, ..., the
    fewest that the bank rule of the traffic contract allows."""

    def __init__(self, seed, banks=16, spread=5):
        rng = random.Random(seed)
        self.cycle = {pc: rng.sample(range(banks), spread) for pc in (0, 1)}
        self.count = {0: rng.randrange(spread), 1: rng.randrange(spread)}

    def next(self, pc):
        self.count[pc] += 1
        return self.cycle[pc][self.count[pc] % len(self.cycle[pc])]


@dataclass
class Run:
    picker: object
    bundles: list
    stalls: int
    cycles: int

    def backlog(self):
        return sum(1 for b in self.bundles if b.read_last < 0)


def run(timing, policy, cycles, interval, lead=None, slot_length=48, lookahead=8, seed=None, banks="shuffled",
        spacing=0):
    """One bundle offered every interval cycles on average, alternating pseudo-channels.

    Without a lead, a bundle is fetched into the window as soon as it is queued for
    its write. With a lead, its slot starts at least lead cycles after arrival and it
    is fetched lookahead slots ahead of that slot. With a seed, banks follow a shuffled
    or the worst pattern, and each gap between offers varies by up to spacing cycles."""
    picker = BatchPicker(timing, policy) if policy.batch else Picker(timing, policy)
    pending = deque()
    bundles = []
    stalls = 0
    ingress_free = 0
    rng = random.Random(seed)
    if seed is None:
        pattern = BankStride()
    elif banks.startswith("worst"):
        pattern = BankWorst(seed, spread=int(banks[5:] or 5))
    else:
        pattern = BankSequence(seed)
    due = 0.0

    def fetch_at(bundle):
        if lead is None:
            return bundle.queued
        return bundle.deadline - (lookahead + 1) * slot_length

    for cycle in range(cycles):
        if cycle >= math.floor(due):
            if picker.free_entries == 0:
                stalls += 1
            elif cycle >= ingress_free:
                index = len(bundles)
                bundle = Bundle(index, index % 2, pattern.next(index % 2), cycle)
                bundle.queued = cycle + policy.enqueue
                # without a lead the deadline only ranks reads and refresh urgency
                slot = math.ceil((cycle + (lead or 600)) / slot_length)
                bundle.deadline = (slot + 1) * slot_length
                bundles.append(picker.offer(bundle))
                pending.append(bundle)
                if policy.batch:
                    picker.schedule_fetch(bundle, fetch_at(bundle))
                ingress_free = cycle + 8
                due += interval + (rng.uniform(-spacing, spacing) if spacing else 0)
        picker.enqueue(cycle, pending)
        picker.fetch(cycle, fetch_at)
        picker.step(cycle)
    return Run(picker, bundles, stalls, cycles)


def keeps_up(timing, policy, cycles, interval, lead, lookahead, seed=None):
    # ingress never waits for a write-buffer entry and no bundle misses its slot
    result = run(timing, policy, cycles, interval, lead=lead, lookahead=lookahead, seed=seed)
    late, _ = late_bundles(result, timing, read_return()[1], cycles - 2 * lead)
    return result.stalls == 0 and late == 0


def sustained(timing, policy, cycles, lead, lookahead, seed=None, start=16.0, step=0.25):
    # walk the offered interval down until the slice no longer keeps up
    interval = start
    if not keeps_up(timing, policy, cycles, interval, lead, lookahead, seed):
        return None
    while interval - step > 8 and keeps_up(timing, policy, cycles, interval - step, lead, lookahead, seed):
        interval -= step
    return interval


def minimum_lead(timing, policy, cycles, interval, pipeline, warm=2000):
    # reads fetched as soon as written: arrival to the first beat of the last bundle at egress
    result = run(timing, policy, cycles, interval)
    if any(c.most_owed >= 8 for c in result.picker.channels):
        return None
    spans = [b.read_last + timing.rl + pipeline - b.arrival for b in result.bundles
             if b.read_last >= 0 and b.arrival >= warm]
    if result.stalls or result.backlog() > policy.window_depth:
        return None
    return max(spans)


def check_commands(log, timing, lane_gap=3, start=None):
    """DRAM command rules on a command log of (cycle, pc, op, bank); returns the violations."""
    t = timing
    errors = []
    start = t.rp + t.rfc_ab if start is None else start
    seen = set()
    write_cycles = set()
    read_cycles = set()
    last_read = (-10**9, 0)
    state = {}
    for pc in (0, 1):
        state[pc] = {"acts": deque(maxlen=4), "last_wr": -10**9, "last_rd": -10**9, "refab": -10**9,
                     "banks": [{"open": False, "act": -10**9, "idle": start, "beats": 0, "kind": None,
                                "refpb": -10**9} for _ in range(t.banks)]}
    for cycle, pc, op, bank in sorted(log):
        if (cycle, pc) in seen:
            errors.append(f"{cycle}: two commands on pseudo-channel {pc}")
        seen.add((cycle, pc))
        channel = state[pc]
        entry = channel["banks"][bank]
        if op == "ACT":
            if entry["open"] or cycle < entry["idle"]:
                errors.append(f"{cycle}: ACT to bank {pc}.{bank} before it is idle")
            if cycle < entry["act"] + t.rc:
                errors.append(f"{cycle}: tRC on bank {pc}.{bank}")
            if channel["acts"] and cycle < channel["acts"][-1] + t.rrd:
                errors.append(f"{cycle}: tRRD on pseudo-channel {pc}")
            if len(channel["acts"]) == 4 and cycle < channel["acts"][0] + t.faw:
                errors.append(f"{cycle}: tFAW on pseudo-channel {pc}")
            if cycle < channel["refab"] + t.rfc_ab or cycle < entry["refpb"] + t.rfc_pb:
                errors.append(f"{cycle}: ACT during refresh on {pc}.{bank}")
            channel["acts"].append(cycle)
            entry.update(open=True, act=cycle, beats=0, kind=None)
        elif op in ("W", "WA", "R", "RA"):
            kind = op[0]
            if not entry["open"] or cycle < entry["act"] + t.rcd:
                errors.append(f"{cycle}: column command to {pc}.{bank} not open for tRCD")
            if entry["kind"] not in (None, kind):
                errors.append(f"{cycle}: reads and writes mixed in one bundle on {pc}.{bank}")
            entry["kind"] = kind
            entry["beats"] += 1
            if kind == "W":
                if cycle < channel["last_rd"] + t.rtw:
                    errors.append(f"{cycle}: tRTW on pseudo-channel {pc}")
                if cycle in write_cycles:
                    errors.append(f"{cycle}: two beats on the write-data bus")
                write_cycles.add(cycle)
                channel["last_wr"] = cycle
            else:
                if cycle < channel["last_wr"] + t.wl + 1 + t.wtr:
                    errors.append(f"{cycle}: tWTR on pseudo-channel {pc}")
                if cycle in read_cycles:
                    errors.append(f"{cycle}: two reads returning in one cycle")
                if last_read[1] != pc and cycle < last_read[0] + lane_gap:
                    errors.append(f"{cycle}: read bursts of the two lanes too close")
                read_cycles.add(cycle)
                last_read = (cycle, pc)
                channel["last_rd"] = cycle
            if op.endswith("A"):
                if entry["beats"] != 8:
                    errors.append(f"{cycle}: auto-precharge after {entry['beats']} beats on {pc}.{bank}")
                if kind == "W":
                    precharge = max(cycle + t.wl + 1 + t.wr, entry["act"] + t.ras)
                else:
                    precharge = max(cycle, entry["act"] + t.ras)
                entry.update(open=False, idle=precharge + t.rp)
            elif entry["beats"] >= 8:
                errors.append(f"{cycle}: ninth column command on {pc}.{bank}")
        elif op == "REFab":
            if any(b["open"] or cycle < b["idle"] for b in channel["banks"]):
                errors.append(f"{cycle}: REFab with a bank not idle on {pc}")
            channel["refab"] = cycle
        elif op == "REFpb":
            if entry["open"] or cycle < entry["idle"]:
                errors.append(f"{cycle}: REFpb to {pc}.{bank} not idle")
            entry["refpb"] = cycle
    return errors


def pipeline_latency(phase, metastable=False, release=0):
    """Core cycles from the rclk edge that launches a beat at the lane pins to eg_valid.

    The rclk edge sits phase cycles after a core edge. Capture is one rclk later,
    the elastic-buffer write and Gray pointer one more; the pointer is sampled by
    the first core edge after that, two flops, then the reorder SRAM write, the
    SRAM read and the egress register."""
    launch = phase
    pointer = launch + 2
    first_flop = math.floor(pointer) + 1 + (1 if metastable else 0)
    synchronised = first_flop + 1
    sram_write = synchronised + 1
    sram_read = sram_write + 1
    egress = sram_read + 1 + release
    return egress - launch


def read_return(release=0):
    phases = [k / 20 for k in range(1, 20)]
    low = min(pipeline_latency(p, False, release) for p in phases)
    high = max(pipeline_latency(p, True, release) for p in phases)
    return math.ceil(low), math.ceil(high)


def late_bundles(result, timing, pipeline, horizon, warm=2000):
    # the first beat must reach egress before its slot ends; start-up is left out
    late = checked = 0
    for bundle in result.bundles:
        if bundle.deadline > horizon or bundle.arrival < warm:
            continue
        checked += 1
        first_beat = bundle.read_last - 7 + timing.rl + pipeline
        if bundle.read_last < 0 or first_beat >= bundle.deadline:
            late += 1
    return late, checked


def slot_margins(result, timing, horizon, pipeline=9, slot_length=48, warm=2000):
    """Cycles by which each bundle's first beat can be at egress ahead of the start of its
    slot; None for a bundle never read. Start-up and bundles due past the horizon are left out."""
    margins = []
    for bundle in result.bundles:
        if bundle.deadline > horizon or bundle.arrival < warm:
            continue
        if bundle.read_first < 0:
            margins.append(None)
            continue
        margins.append(bundle.deadline - slot_length - (bundle.read_first + timing.rl + pipeline))
    return margins


def late_count(margins):
    return sum(1 for m in margins if m is None or m < 0)


def survey(timing, policy, seed, banks="shuffled", lead=576, lookahead=8, intervals=12,
           offered=(13.0, 12.5, 12.25, 12.0, 11.76)):
    """Offered intervals walked down until a bundle is late; peaks and the margin of the first
    read after each all-bank refresh at 12 cycles."""
    cycles = intervals * timing.refi
    shortest = None
    passing = True
    figures = {}
    lates = {}
    for interval in sorted(set(offered) | {12.0}, reverse=True):
        result = run(timing, policy, cycles, interval, lead=lead, lookahead=lookahead, seed=seed, banks=banks,
                     spacing=4)
        margins = slot_margins(result, timing, cycles - 2 * lead, policy.pipeline, policy.slot_length)
        late = late_count(margins) + result.stalls
        lates[interval] = late
        passing = passing and late == 0
        if passing:
            shortest = interval
        if interval == 12.0:
            picker = result.picker
            firsts = [b.deadline - policy.slot_length - (b.read_first + timing.rl + policy.pipeline)
                      for b in picker.first_reads if b.read_first >= 0]
            figures = {"late_12": late, "checked": len(margins), "write_peak": picker.write_peak,
                       "reorder_peak": picker.reorder_peak, "window_peak": picker.window_peak,
                       "owed": max(c.most_owed for c in picker.channels),
                       "first_read": min(firsts) if firsts else None,
                       "violations": len(check_commands(picker.log, timing))}
    figures["shortest"] = shortest
    figures["late"] = lates
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--intervals", type=int, default=8, help="run length in refresh intervals")
    parser.add_argument("--round", type=int, default=Policy.round_bundles, help="bundles per round")
    parser.add_argument("--offered", type=float, default=12.0, help="cycles per bundle for the lead-time runs")
    parser.add_argument("--batch", action="store_true", help="minimum-batch picker, seeds surveyed")
    parser.add_argument("--per-bank", action="store_true")
    parser.add_argument("--five", action="store_true", help="survey the rounds-of-five picker instead")
    parser.add_argument("--banks", default="shuffled", choices=("shuffled", "worst", "worst7"))
    parser.add_argument("--no-slot-order", action="store_true", help="rounds resume at once after a refresh")
    parser.add_argument("--refresh-reads", type=int, default=Policy.refresh_reads)
    parser.add_argument("--seeds", default="1-20")
    parser.add_argument("--lead", type=int, default=576)
    parser.add_argument("--window", type=int, default=32)
    parser.add_argument("--n-min", type=int, default=Policy.n_min)
    args = parser.parse_args()
    if args.batch or args.five:
        first, last = (int(s) for s in args.seeds.split("-"))
        timing = DramTiming()
        policy = Policy(batch=not args.five, per_bank=args.per_bank, window_depth=args.window, n_min=args.n_min,
                        slot_order=not args.no_slot_order, refresh_reads=args.refresh_reads)
        lookahead = args.window // 4
        print(f"{'refresh':9s} {'banks':9s} {'seed':>4s} {'shortest':>8s} {'late@12':>7s} {'@11.76':>6s} {'write':>5s} "
              f"{'reorder':>7s} {'window':>6s} {'owed':>4s} {'first':>5s} {'rules':>5s}")
        for seed in range(first, last + 1):
            f = survey(timing, policy, seed, args.banks, args.lead, lookahead, args.intervals)
            shortest = "-" if f["shortest"] is None else f"{f['shortest']:.2f}"
            first_read = "-" if f["first_read"] is None else str(f["first_read"])
            print(f"{'per-bank' if args.per_bank else 'all-bank':9s} {args.banks:9s} {seed:4d} {shortest:>8s} "
                  f"{f['late_12']:7d} {f['late'][11.76]:6d} {f['write_peak']:5d} {f['reorder_peak']:7d} {f['window_peak']:6d} "
                  f"{f['owed']:4d} {first_read:>5s} {f['violations']:5d}", flush=True)
        return
    timing = DramTiming()
    cycles = args.intervals * timing.refi
    low, high = read_return()
    release_low, release_high = read_return(release=1)

    print(f"rounds of {args.round} bundles, {cycles} cycles ({args.intervals} x tREFI), 48-cycle slots, "
          f"window {Policy.window_depth}, reorder buffer {Policy.reorder_entries}")
    print()
    print(f"{'refresh':10s} {'cycles/bundle':>14s} {'LOOKAHEAD 8':>12s} {'shuffled banks':>15s} "
          f"{'min lead':>9s} {'violations':>11s}")
    for name, per_bank in (("none", None), ("all-bank", False), ("per-bank", True)):
        t = replace(timing, refi=10**9) if per_bank is None else timing
        policy = Policy(round_bundles=args.round, per_bank=bool(per_bank))
        rate = sustained(t, policy, cycles, lead=900, lookahead=15)
        short = sustained(t, policy, cycles, lead=600, lookahead=8)
        shuffled = sustained(t, policy, cycles, lead=900, lookahead=15, seed=1)
        offered = max(args.offered, rate or 0)
        lead = minimum_lead(t, policy, cycles, offered, high)
        violations = len(check_commands(run(t, policy, cycles, offered, lead=900, lookahead=15).picker.log, t))
        cells = ["-" if v is None else f"{v:.2f}" for v in (rate, short, shuffled)]
        print(f"{name:10s} {cells[0]:>14s} {cells[1]:>12s} {cells[2]:>15s} {lead or '-':>9} {violations:>11d}")
    print()
    print("cycles/bundle: shortest offered interval (steps of 0.25 from 16) at which ingress never waits")
    print("  for a write-buffer entry and no bundle's first beat misses its slot; slots 900 cycles ahead,")
    print("  LOOKAHEAD 15, banks of each pseudo-channel in turn")
    print("LOOKAHEAD 8: the same with slots 600 cycles ahead and LOOKAHEAD 8 ('-': not reached at 16)")
    print("shuffled banks: the same as cycles/bundle with banks in shuffled blocks of 16")
    print(f"min lead: longest time from a descriptor's arrival to its last beat at egress, reads fetched as")
    print(f"  soon as written, at {args.offered:g} cycles per bundle or the sustained interval if longer")
    print("violations: DRAM command rules broken in that run (tRCD, tRP, tRAS, tRC, tWR, tRRD, tFAW,")
    print("  tWTR, tRTW, refresh, shared buses, lane spacing)")
    print(f"read-return pipeline, lane pins to eg_valid: {low} to {high} cycles, "
          f"{release_low} to {release_high} with a release-decision register, against 11")


if __name__ == "__main__":
    main()
