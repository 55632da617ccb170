from dataclasses import dataclass

# in_desc_word kinds
KIND_BUNDLE = 0
KIND_CFG_WRITE = 1
KIND_CFG_READ = 2
KIND_RESERVED = 3

# drop and error-release reasons
RSN_SLOT_FULL = 1
RSN_SLOT_PAST = 2
RSN_ECC_DOUBLE = 3
RSN_NO_SLOT = 4
RSN_BAD_KIND = 5
RSN_TAG = 6
RSN_LANE_DOWN = 8
RSN_LATE = 9

# events
EVT_RESET_DONE = 1
EVT_LANE_DOWN = 2
EVT_LANE_UP = 3

# registers
REG_SLOT_NOW = 0x00
REG_SLOT_LENGTH = 0x01
REG_LOOKAHEAD = 0x02
REG_REFRESH_MODE = 0x03
REG_T_REFI = 0x04
REG_T_RFC_AB = 0x05
REG_T_RFC_PB = 0x06
REG_T_RCD = 0x07
REG_T_RP = 0x08
REG_T_RAS = 0x09
REG_T_RC = 0x0A
REG_T_WR = 0x0B
REG_T_RRD = 0x0C
REG_T_FAW = 0x0D
REG_READ_LATENCY = 0x0E
REG_WRITE_LATENCY = 0x0F
REG_T_WTR = 0x10
REG_T_RTW = 0x11
REG_ECC_INJECT = 0x12
REG_ECC_COUNT = 0x13
REG_LANE_STATUS = 0x14
REG_DROP_COUNT = 0x15

SLOT_MOD = 1024
WHEEL_SLOTS = 512
BUCKETS = 4
TAG_MOD = 16
BEATS = 8
MIN_SLOT_LENGTH = 36
FNV_PRIME = 0x01000193


@dataclass(frozen=True)
class Register:
    name: str
    bits: int
    reset: int
    access: str = "rw"
    minimum: int = 0
    maximum: int | None = None

    def legal(self, value):
        top = (1 << self.bits) - 1 if self.maximum is None else self.maximum
        return self.minimum <= value <= top


# access: rw, ro (a write is refused), clear (a write clears, whatever its value)
REGISTERS = {
    REG_SLOT_NOW: Register("SLOT_NOW", 10, 0),
    REG_SLOT_LENGTH: Register("SLOT_LENGTH", 10, 48, minimum=MIN_SLOT_LENGTH),
    REG_LOOKAHEAD: Register("LOOKAHEAD", 4, 8, minimum=1),
    REG_REFRESH_MODE: Register("REFRESH_MODE", 1, 0),
    REG_T_REFI: Register("T_REFI", 12, 3510),
    REG_T_RFC_AB: Register("T_RFC_AB", 9, 315),
    REG_T_RFC_PB: Register("T_RFC_PB", 9, 144),
    REG_T_RCD: Register("T_RCD", 6, 13),
    REG_T_RP: Register("T_RP", 6, 13),
    REG_T_RAS: Register("T_RAS", 6, 30),
    REG_T_RC: Register("T_RC", 7, 43),
    REG_T_WR: Register("T_WR", 6, 14),
    REG_T_RRD: Register("T_RRD", 4, 4),
    REG_T_FAW: Register("T_FAW", 6, 15),
    REG_READ_LATENCY: Register("READ_LATENCY", 6, 20),
    REG_WRITE_LATENCY: Register("WRITE_LATENCY", 5, 8, minimum=3),
    REG_T_WTR: Register("T_WTR", 5, 7),
    REG_T_RTW: Register("T_RTW", 6, 14),
    REG_ECC_INJECT: Register("ECC_INJECT", 15, 0),
    REG_ECC_COUNT: Register("ECC_COUNT", 32, 0, access="clear"),
    REG_LANE_STATUS: Register("LANE_STATUS", 32, 0, access="ro"),
    REG_DROP_COUNT: Register("DROP_COUNT", 16, 0, access="clear"),
}


# word formats

@dataclass(frozen=True)
class Descriptor:
    slot: int
    pc: int
    bank: int
    row: int
    col: int
    meta: int

    def word(self):
        return ((KIND_BUNDLE << 62) | (self.slot << 52) | (self.pc << 51) | (self.bank << 47)
                | (self.row << 33) | (self.col << 31) | (self.meta << 13))

    @classmethod
    def from_word(cls, word):
        return cls(slot=(word >> 52) & 0x3FF, pc=(word >> 51) & 1, bank=(word >> 47) & 0xF,
                   row=(word >> 33) & 0x3FFF, col=(word >> 31) & 3, meta=(word >> 13) & 0x3FFFF)

    def payload(self, wb_entry=0):
        # desc_t of vtm_pkg, slot in the low bits
        return (self.slot | (self.pc << 10) | (self.bank << 11) | (self.row << 15)
                | (self.col << 29) | (self.meta << 31) | (wb_entry << 49))


def word_kind(word):
    return (word >> 62) & 3


def config_write_word(address, value, apply_slot=0):
    return (KIND_CFG_WRITE << 62) | (address << 56) | (apply_slot << 46) | (value & 0xFFFFFFFF)


def config_read_word(address):
    return (KIND_CFG_READ << 62) | (address << 56)


def ecc_inject_value(bit_a=None, bit_b=None):
    value = 0
    if bit_a is not None:
        value |= 0x40 | bit_a
    if bit_b is not None:
        value |= 0x4000 | (bit_b << 8)
    return value


def beat_words(seed, beat):
    return [(seed + FNV_PRIME * (8 * beat + w)) & 0xFFFFFFFF for w in range(8)]


def beat_value(seed, beat):
    value = 0
    for w, word in enumerate(beat_words(seed, beat)):
        value |= word << (32 * w)
    return value


# SEC-DED (64,57)

PAYLOAD_POSITIONS = [p for p in range(1, 64) if p & (p - 1)]


def secded_encode(payload):
    code = 0
    for index, position in enumerate(PAYLOAD_POSITIONS):
        if (payload >> index) & 1:
            code |= 1 << position
    for k in range(6):
        parity = 0
        for position in range(1, 64):
            if position & (1 << k) and (code >> position) & 1:
                parity ^= 1
        code |= parity << (1 << k)
    overall = bin(code >> 1).count("1") & 1
    return code | overall


def secded_decode(code):
    """Return (status, payload), status one of 'ok', 'corrected', 'double'."""
    syndrome = 0
    for position in range(1, 64):
        if (code >> position) & 1:
            syndrome ^= position
    overall = bin(code).count("1") & 1
    if syndrome == 0 and overall == 0:
        status = "ok"
    elif overall == 1:
        status = "corrected"
        code ^= 1 << syndrome
    else:
        return "double", None
    payload = 0
    for index, position in enumerate(PAYLOAD_POSITIONS):
        payload |= ((code >> position) & 1) << index
    return status, payload


def inject_flips(code, inject):
    if inject & 0x40:
        code ^= 1 << (inject & 0x3F)
    if inject & 0x4000:
        code ^= 1 << ((inject >> 8) & 0x3F)
    return code


# stimulus

@dataclass
class Stim:
    """One record of a .stim file: 'C' configuration word or 'D' bundle."""
    kind: str
    cycle: int
    word: int
    tag: int = 0
    seed: int = 0


@dataclass
class Beat:
    tag: int
    seed: int
    index: int


@dataclass
class DescItem:
    cycle: int
    word: int
    tag: int = 0
    record: int = -1


def streams_from_stim(stims):
    descs, beats = [], []
    for index, stim in enumerate(stims):
        descs.append(DescItem(stim.cycle, stim.word, stim.tag, index))
        if stim.kind == "D":
            beats.extend(Beat(stim.tag, stim.seed, k) for k in range(BEATS))
    return descs, beats


# outcomes

@dataclass
class Outcome:
    code: str
    record: int
    slot: int = 0
    meta: int = 0
    seed: int = 0
    reason: int = 0
    address: int = 0
    value: int = 0
    error: int = 0
    write: int = 0
    dependent: str = ""

    def line(self):
        if self.code == "B":
            return f"B {self.slot:03x} {self.meta:05x} {self.seed:08x}"
        if self.code in ("E", "X"):
            return f"{self.code} {self.slot:03x} {self.meta:05x} {self.reason:x}"
        if self.code == "R":
            return f"R {self.address:02x} {self.value:08x} {self.error:x} {self.write:x}"
        raise ValueError(self.code)


@dataclass
class Margins:
    """Bounds that the specification leaves to the design, in core cycles."""
    exec_slack: int = 16
    bundle_gap: int = 17
    report_slack: int = 64
    encode_lag: int = 16
    startup_done: int = 800
    safe_lead: int = 600
    safe_window: int = 480
    lane_up_by: int = 300
    slot_spare: int = 8
    window_safe: int = 28


@dataclass
class Span:
    lo: int
    hi: int


class Timeline:
    """Slot numbers against x, the time since the SLOT_NOW load executed."""

    def __init__(self, slot, length):
        self.segments = [(0, slot, length)]

    def slot_at(self, x):
        chosen = self.segments[0]
        for segment in self.segments:
            if x >= segment[0]:
                chosen = segment
        start, slot, length = chosen
        return slot + max(0, x - start) // length

    def start_of(self, slot):
        chosen = self.segments[0]
        for segment in self.segments:
            if slot >= segment[1]:
                chosen = segment
        start, first, length = chosen
        return start + (slot - first) * length

    def length_of(self, slot):
        return self.start_of(slot + 1) - self.start_of(slot)

    def change(self, slot, length):
        start = self.start_of(slot)
        self.segments = [s for s in self.segments if s[1] < slot] + [(start, slot, length)]


@dataclass
class Epoch:
    timeline: Timeline
    t0: Span

    def x_span(self, span):
        return span.lo - self.t0.hi, span.hi - self.t0.lo


@dataclass
class Bundle:
    outcome: Outcome
    epoch: Epoch
    absolute: int
    accepted: Span
    min_return: int = 0
    counted: tuple = ()


@dataclass
class CountEvent:
    counter: str
    span: Span


# Execution times are intervals in bench cycles, because pipeline depths are left to the
# design. An outcome that differs across its interval is marked timing-dependent, not guessed.
class Model:
    def __init__(self, margins=None):
        self.margins = margins or Margins()
        self.registers = {address: reg.reset for address, reg in REGISTERS.items()}
        self.epoch = None
        self.epochs = []
        self.inject = 0
        self.inject_hazard = ""
        self.bundles = []
        self.fill = {}
        self.stale_slots = set()
        self.counts = []
        self.clears = []
        self.lookahead_history = [(0, self.registers[REG_LOOKAHEAD])]
        self.outcomes = []
        self.responses = []
        self.events = [EVT_RESET_DONE]

    # timing of the descriptor bus

    def run(self, stims):
        descs, beats = streams_from_stim(stims)
        return self.run_streams(descs, beats)

    def run_streams(self, descs, beats):
        m = self.margins
        previous = None
        span = Span(0, 0)
        block = Span(0, 0)
        last_bundle_span = None
        beat_index = 0
        for item in descs:
            kind = word_kind(item.word)
            gap_lo, gap_hi = (1, 2)
            if previous == KIND_BUNDLE and kind == KIND_BUNDLE:
                gap_lo, gap_hi = (BEATS, m.bundle_gap)
            lo = max(item.cycle, span.lo + gap_lo, block.lo)
            hi = max(item.cycle + m.exec_slack, span.hi + gap_hi, block.hi)
            span = Span(lo, hi)
            previous = kind

            if kind in (KIND_CFG_WRITE, KIND_CFG_READ):
                if (item.word >> 56) & 0x3F == REG_ECC_INJECT and last_bundle_span is not None:
                    if last_bundle_span.hi + m.encode_lag >= span.lo:
                        self.inject_hazard = "ECC_INJECT written while an earlier descriptor may not be encoded"
                response_span = self._config(item, span)
                self.responses.append(response_span)
                block = Span(max(block.lo, response_span.lo), max(block.hi, response_span.hi))
                continue
            if kind == KIND_RESERVED:
                fields = Descriptor.from_word(item.word)
                self._drop(item.record, fields.slot, fields.meta, RSN_BAD_KIND, span)
                continue

            desc = Descriptor.from_word(item.word)
            # realignment against the head of the data stream
            paired = False
            while beat_index < len(beats):
                head = beats[beat_index]
                if head.tag == item.tag:
                    paired = True
                    break
                distance = (head.tag - item.tag) % TAG_MOD
                if 1 <= distance <= 7:
                    break
                beat_index += 1
            if not paired:
                if beat_index < len(beats):
                    self._drop(item.record, desc.slot, desc.meta, RSN_TAG, span)
                else:
                    self.outcomes.append(Outcome("U", item.record, desc.slot, desc.meta,
                                                 dependent="descriptor never paired"))
                continue
            taken = beats[beat_index:beat_index + BEATS]
            beat_index += BEATS
            seed = taken[0].seed
            mixed = len(taken) < BEATS or any(b.seed != seed or b.index != k for k, b in enumerate(taken))
            last_bundle_span = span
            self._bundle(item.record, desc, seed, span, "beats of different bundles" if mixed else "")
        return self.result()

    # configuration

    def _config(self, item, span):
        word = item.word
        write = word_kind(word) == KIND_CFG_WRITE
        address = (word >> 56) & 0x3F
        value = word & 0xFFFFFFFF
        apply_slot = (word >> 46) & 0x3FF
        out = Outcome("R", item.record, address=address, write=int(write))
        self.outcomes.append(out)
        register = REGISTERS.get(address)
        response = Span(span.lo, span.hi)

        if register is None:
            out.error = 1
            out.value = 0
            return response

        if not write:
            out.value = self._read(address, span, out)
            return response

        if register.access == "ro":
            out.error = 1
            out.value = self._read(address, span, out)
            return response
        if register.access == "clear":
            self.clears.append(CountEvent(register.name, span))
            out.value = 0
            return response
        if not register.legal(value):
            out.error = 1
            out.value = self._read(address, span, out)
            if address == REG_SLOT_LENGTH and self.epoch is not None:
                # a refused change may be answered at once or at its apply slot
                waited = self._apply_span(apply_slot, span, out, check=False)
                if waited is not None:
                    response = Span(span.lo, waited.hi)
            return response

        if address == REG_SLOT_NOW:
            self._load_slot(value, span)
        elif address == REG_SLOT_LENGTH:
            if self.epoch is None:
                out.dependent = "SLOT_LENGTH change before the slot number is loaded"
                self.registers[address] = value
            else:
                waited = self._apply_span(apply_slot, span, out, check=True)
                if waited is not None:
                    self.epoch.timeline.change(self._absolute_apply, value)
                    response = waited
            self.registers[address] = value
        elif address == REG_ECC_INJECT:
            self.inject = value
            self.registers[address] = value
        else:
            self.registers[address] = value
            if address == REG_LOOKAHEAD:
                self.lookahead_history.append((span.lo, value))
        out.value = value
        return response

    def _apply_span(self, apply_slot, span, out, check):
        epoch = self.epoch
        x_lo, x_hi = epoch.x_span(span)
        ends = [epoch.timeline.slot_at(max(0, x)) for x in (x_lo, x_hi)]
        targets = []
        for now in ends:
            distance = (apply_slot - now) % SLOT_MOD
            targets.append((distance, now + distance))
        if check:
            if targets[0][1] != targets[1][1]:
                out.dependent = "SLOT_LENGTH apply slot meets the slot boundary"
            elif targets[0][0] == 0 or targets[0][0] >= WHEEL_SLOTS:
                out.dependent = "SLOT_LENGTH apply slot is current or past"
        absolute = targets[1][1]
        self._absolute_apply = absolute
        start = epoch.timeline.start_of(absolute)
        return Span(start + epoch.t0.lo, start + epoch.t0.hi + self.margins.exec_slack)

    def _load_slot(self, value, span):
        if self.epoch is not None:
            for bundle in self.bundles:
                if bundle.epoch is self.epoch and bundle.outcome.code == "B?":
                    x_end = self.epoch.timeline.start_of(bundle.absolute + 1)
                    if x_end + self.epoch.t0.hi > span.lo:
                        bundle.outcome.dependent = "SLOT_NOW reloaded before the bundle's slot ended"
                        self.stale_slots.add(bundle.absolute % SLOT_MOD)
        self.epoch = Epoch(Timeline(value, self.registers[REG_SLOT_LENGTH]), Span(span.lo, span.hi))
        self.epochs.append(self.epoch)
        self.registers[REG_SLOT_NOW] = value

    def _read(self, address, span, out):
        m = self.margins
        if address == REG_SLOT_NOW:
            if self.epoch is None:
                out.dependent = "SLOT_NOW read before it is loaded"
                return 0
            x_lo, x_hi = self.epoch.x_span(span)
            slots = {self.epoch.timeline.slot_at(max(0, x)) % SLOT_MOD for x in (x_lo, x_hi)}
            if len(slots) > 1 or x_lo < 0:
                out.dependent = "SLOT_NOW read at a slot boundary"
            return min(slots)
        if address == REG_LANE_STATUS:
            if span.lo < m.lane_up_by:
                out.dependent = "LANE_STATUS read before the lanes are surely up"
            return 0x3
        if address == REG_ECC_COUNT:
            corrected = self._count("corrected", "ECC_COUNT", span, out)
            double = self._count("uncorrectable", "ECC_COUNT", span, out)
            return ((double & 0xFFFF) << 16) | (corrected & 0xFFFF)
        if address == REG_DROP_COUNT:
            return self._count("drop", "DROP_COUNT", span, out) & 0xFFFF
        return self.registers[address]

    def _count(self, counter, register, span, out):
        # the last clear in packet order runs before this read
        clears = [c for c in self.clears if c.counter == register]
        clear = clears[-1].span if clears else None
        total = 0
        for event in self._events(counter):
            if event.lo > span.hi:
                continue
            if clear is not None and event.hi < clear.lo:
                continue
            if event.hi >= span.lo or (clear is not None and event.lo <= clear.hi):
                out.dependent = f"{register} read while a counted event may be pending"
                continue
            total += 1
        return total

    def _events(self, counter):
        spans = [e.span for e in self.counts if e.counter == counter]
        for bundle in self.bundles:
            if counter in bundle.counted:
                spans.append(self._ecc_span(bundle))
        return spans

    # descriptors

    def _drop(self, record, slot, meta, reason, span):
        out = Outcome("X", record, slot, meta, reason=reason)
        self.outcomes.append(out)
        m = self.margins
        self.counts.append(CountEvent("drop", Span(span.lo, span.hi + m.report_slack)))
        return out

    def _bundle(self, record, desc, seed, span, problem):
        if self.epoch is None:
            self._drop(record, desc.slot, desc.meta, RSN_NO_SLOT, span)
            return
        epoch = self.epoch
        x_lo, x_hi = epoch.x_span(span)
        verdicts = set()
        for x in (x_lo, x_hi):
            now = epoch.timeline.slot_at(max(0, x))
            distance = (desc.slot - now) % SLOT_MOD
            verdicts.add((distance >= WHEEL_SLOTS, now + distance))
        past, absolute = min(verdicts)
        dependent = "slot distance meets a slot boundary" if len(verdicts) > 1 or x_lo < 0 else ""

        if past:
            out = self._drop(record, desc.slot, desc.meta, RSN_SLOT_PAST, span)
            out.dependent = dependent
            return
        key = (id(epoch), absolute)
        if self.fill.get(key, 0) >= BUCKETS:
            out = self._drop(record, desc.slot, desc.meta, RSN_SLOT_FULL, span)
            out.dependent = dependent
            return
        if desc.slot in self.stale_slots:
            dependent = dependent or "slot count left from before a SLOT_NOW reload"
        self.fill[key] = self.fill.get(key, 0) + 1

        # accepted: encode, inject, decode
        code = inject_flips(secded_encode(desc.payload()), self.inject)
        if self.inject and self.inject_hazard:
            dependent = dependent or self.inject_hazard
        self.inject = 0
        self.inject_hazard = ""
        self.registers[REG_ECC_INJECT] = 0
        status, payload = secded_decode(code)

        out = Outcome("B?", record, desc.slot, desc.meta, seed=seed, dependent=dependent or problem)
        self.outcomes.append(out)
        bundle = Bundle(out, epoch, absolute, Span(span.lo, span.hi), min_return=self._min_return())
        if status == "double":
            out.code = "X"
            out.meta = 0
            out.reason = RSN_ECC_DOUBLE
            bundle.counted = ("uncorrectable", "drop")
        elif status == "corrected":
            assert payload == desc.payload()
            bundle.counted = ("corrected",)
        self.bundles.append(bundle)

    def _ecc_span(self, bundle):
        # decoded on entry to the window, by the start of its slot at the latest
        epoch = bundle.epoch
        start = epoch.timeline.start_of(bundle.absolute)
        hi = max(bundle.accepted.hi, start + epoch.t0.hi) + self.margins.report_slack
        return Span(bundle.accepted.lo, hi)

    def _min_return(self):
        r = self.registers
        write_done = BEATS - 1 + r[REG_WRITE_LATENCY] + 1 + min(r[REG_T_WR], 14)
        read_ready = min(r[REG_T_RP], 13) + min(r[REG_T_RCD], 13)
        return write_done + read_ready + r[REG_READ_LATENCY] + 4

    # release of accepted bundles, once every slot-length change is known

    def _release(self, bundle):
        m = self.margins
        out = bundle.outcome
        epoch = bundle.epoch
        timeline = epoch.timeline
        x_acc_lo, x_acc_hi = epoch.x_span(bundle.accepted)
        x_start = timeline.start_of(bundle.absolute)
        x_end = timeline.start_of(bundle.absolute + 1)
        if x_end <= x_acc_lo + bundle.min_return:
            out.code = "E"
            out.reason = RSN_LATE
            return
        out.code = "B"
        end = x_end + epoch.t0.hi
        before = [v for t, v in self.lookahead_history if t < bundle.accepted.lo]
        during = [v for t, v in self.lookahead_history if bundle.accepted.lo <= t <= end]
        lookahead = min(before[-1:] + during)
        fetch = timeline.start_of(bundle.absolute - lookahead)
        if x_start - x_acc_hi < m.safe_lead:
            out.dependent = out.dependent or "lead time below the safe margin"
        elif x_start < m.startup_done - epoch.t0.lo:
            out.dependent = out.dependent or "slot starts before the start-up sequence surely ends"
        elif x_end - max(fetch, x_acc_hi) < m.safe_window:
            out.dependent = out.dependent or "lookahead window too short for a read under refresh"
        length = timeline.length_of(bundle.absolute)
        sharing = sum(1 for b in self.bundles if b.epoch is epoch and b.absolute == bundle.absolute
                      and b.outcome.code in ("B", "B?"))
        if sharing * BEATS + m.slot_spare > length:
            out.dependent = out.dependent or "slot too short for its bundles"
        window = sum(1 for b in self.bundles if b.epoch is epoch and b.outcome.code in ("B", "B?")
                     and bundle.absolute - lookahead <= b.absolute <= bundle.absolute)
        if window > m.window_safe:
            out.dependent = out.dependent or "window may be full"

    def result(self):
        due = max([s.hi for s in self.responses] + [e.span.hi for e in self.counts] + [0])
        for bundle in self.bundles:
            if bundle.outcome.code == "B?":
                self._release(bundle)
            epoch = bundle.epoch
            end = epoch.timeline.start_of(bundle.absolute + 1) + epoch.t0.hi
            due = max(due, end + self.margins.report_slack, self._ecc_span(bundle).hi)
        return Result(self.outcomes, self.events, self.registers, due)


@dataclass
class Result:
    outcomes: list
    events: list
    registers: dict
    due: int = 0

    def dependent(self):
        return [o for o in self.outcomes if o.dependent]

    def of(self, code):
        return [o for o in self.outcomes if o.code == code]

    def lines(self):
        text = [f"V {code:x}" for code in self.events]
        text += [o.line() for o in self.outcomes if not o.dependent]
        return text


def parse_stim(text):
    stims = []
    for line in text.splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "C":
            stims.append(Stim("C", int(fields[1], 16), int(fields[2], 16)))
        elif fields[0] == "D":
            stims.append(Stim("D", int(fields[1], 16), int(fields[3], 16), int(fields[2], 16),
                              int(fields[4], 16)))
        else:
            raise ValueError(f"unsupported stimulus record: {line}")
    return stims


def format_stim(stim):
    if stim.kind == "C":
        return f"C {stim.cycle:06x} {stim.word:016x}"
    return f"D {stim.cycle:06x} {stim.tag:x} {stim.word:016x} {stim.seed:08x}"


if __name__ == "__main__":
    import sys
    result = Model().run(parse_stim(open(sys.argv[1]).read()))
    for line in result.lines():
        print(line)
    for outcome in result.dependent():
        print(f"# timing-dependent, record {outcome.record}: {outcome.dependent}")
