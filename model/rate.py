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


@dataclass
class Bundle:
    index: int
    pc: int
    bank: int
    arrival: int
    deadline: int = 0
    queued: int = 0
    write_last: int = -1
    read_last: int = -1
    taken: bool = False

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
                heapq.heappush(self.reorder_returns, max(bundle.deadline, cycle + 100))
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
        for channel in self.channels:
            if channel.refresh == "running" and cycle >= channel.refresh_until:
                channel.refresh = None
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
            self.window.append(self.unread.popleft())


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


@dataclass
class Run:
    picker: Picker
    bundles: list
    stalls: int
    cycles: int

    def backlog(self):
        return sum(1 for b in self.bundles if b.read_last < 0)


def run(timing, policy, cycles, interval, lead=None, slot_length=48, lookahead=8, seed=None):
    """One bundle offered every interval cycles, alternating pseudo-channels.

    Without a lead, a bundle is fetched into the window as soon as it is queued for
    its write. With a lead, its slot starts at least lead cycles after arrival and it
    is fetched lookahead slots ahead of that slot."""
    picker = Picker(timing, policy)
    pending = deque()
    bundles = []
    stalls = 0
    ingress_free = 0
    banks = BankStride() if seed is None else BankSequence(seed)

    def fetch_at(bundle):
        if lead is None:
            return bundle.queued
        return bundle.deadline - (lookahead + 1) * slot_length

    for cycle in range(cycles):
        due = math.floor(len(bundles) * interval)
        if cycle >= due:
            if cycle < ingress_free or picker.free_entries == 0:
                stalls += 1
            else:
                index = len(bundles)
                bundle = Bundle(index, index % 2, banks.next(index % 2), cycle)
                bundle.queued = cycle + policy.enqueue
                # without a lead the deadline only ranks reads and refresh urgency
                slot = math.ceil((cycle + (lead or 600)) / slot_length)
                bundle.deadline = (slot + 1) * slot_length
                bundles.append(picker.offer(bundle))
                pending.append(bundle)
                ingress_free = cycle + 8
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--intervals", type=int, default=8, help="run length in refresh intervals")
    parser.add_argument("--round", type=int, default=Policy.round_bundles, help="bundles per round")
    parser.add_argument("--offered", type=float, default=12.0, help="cycles per bundle for the lead-time runs")
    args = parser.parse_args()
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
