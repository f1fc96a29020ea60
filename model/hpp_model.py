import bisect
from collections import deque
from dataclasses import dataclass, field, replace

# FRAME GEOMETRY
ROW_WORDS = 1080
FRAME_WORDS = 9 * ROW_WORDS
DELAY = 192
H1_FIRST = 3 * ROW_WORDS
H2_FIRST = H1_FIRST + 12
H2_LAST = H1_FIRST + 23
H3_FIRST = H1_FIRST + 24
SWAP_LATE = 8 * ROW_WORDS + 1068
SWAP_EARLY = 180
SLOTS = 192
LANES = 16

# INTERPRETER STATES (STATUS_READ codes)
NORM, AIS, LOP, CONC, AISC, LOPC = 0, 1, 2, 4, 5, 6
HEAD_STATES = (NORM, AIS, LOP)
MEMBER_STATES = (CONC, AISC, LOPC)
STATE_NAMES = {NORM: "NORM", AIS: "AIS", LOP: "LOP", CONC: "CONC", AISC: "AIS-C", LOPC: "LOP-C"}
ALARM_STATES = {"LOP": (LOP, LOPC), "AIS": (AIS, AISC)}

I_BITS = 0x2AA
D_BITS = 0x155

# REQUEST OPS AND STATUS CODES
MAP_WRITE, SWAP, COUNT_READ, STATUS_READ, FLAGS_READ, FLAGS_CLEAR, SQUELCH = 1, 2, 3, 4, 5, 6, 7
OK, BAD_OP, BAD_LENGTH, BUSY, BAD_INDEX = 0, 1, 2, 3, 4
OP_WORDS = {MAP_WRITE: 3, SWAP: 1, COUNT_READ: 1, STATUS_READ: 1, FLAGS_READ: 1, FLAGS_CLEAR: 1, SQUELCH: 1}
SQUELCH_BIT = 11

# LINE PROGRAM WORD FLAGS
LINE_RESET = 1
SYS_RESET = 2
NO_FRAME = 4
NO_ROW = 8
FORCE_FRAME = 16
FORCE_ROW = 32
NO_MARKS = NO_FRAME | NO_ROW

# TIMING WINDOWS (line cycles)
SETTLE = 20            # a line event seen by the system side
RESET_TAIL = 48        # outputs that a reset may cut off
PASS_QUIET = 150       # pass certainly ended: 100 system cycles, one line cycle each at most, and SETTLE
SWEEP_WINDOW = 400     # counters updated after the last H2 word
LOAD_WINDOW = 40       # table load after its trigger word arrives
INIT_WINDOW = 160      # init sweep after sys_rst_n
UNALIGNED_SWAP = 40    # swap while not aligned
SQUELCH_LEAD = 50      # mapper words already on their way when a squelch request is sent
IDENTITY = 0xFEDCBA9876543210


class ModelError(Exception):
    """The stimulus asks for a case that the specification leaves open."""


def popcount(value):
    return bin(value).count("1")


# SLOT ORDER
def slot_place(n):
    return 4 * (n % 3) + n // 48, (n // 3) % 16


SLOT_AT = [[0] * LANES for _ in range(12)]
for _n in range(SLOTS):
    _w, _lane = slot_place(_n)
    SLOT_AT[_w][_lane] = _n


def position(idx):
    """Row (1 to 9), column and word position of frame word idx."""
    row, i = divmod(idx, ROW_WORDS)
    return row + 1, i // 12, i % 12


def offset(row, column):
    """Payload offset in the region, -1 for H3, None for other overhead."""
    if column < 2:
        return None
    if column == 2:
        return -1 if row == 4 else None
    base = (row - 4) * 87 if row >= 4 else (row + 5) * 87
    return base + column - 3


# PAYLOAD BYTES (the testbench uses the same formula)
def payload(fid, idx, lane):
    return (fid * 0x3B + idx * 7 + (idx >> 8) * 0x1D + lane * 0x11 + 0x5A) & 0xFF


def line_word(fid, idx, pointers):
    """The 16 bytes of a line word, lane 0 first."""
    if H1_FIRST <= idx <= H2_LAST:
        w = (idx - H1_FIRST) % 12
        shift = 8 if idx < H2_FIRST else 0
        return [(pointers[SLOT_AT[w][lane]] >> shift) & 0xFF for lane in range(LANES)]
    return [payload(fid, idx, lane) for lane in range(LANES)]


def rotl(value, count):
    return ((value << count) | (value >> (32 - count))) & 0xFFFFFFFF


def signature_step(signature, x):
    return ((rotl(signature, 5) ^ x) * 0x01000193) & 0xFFFFFFFF


def data_fold(data):
    d0 = (data >> 96) & 0xFFFFFFFF
    d1 = (data >> 64) & 0xFFFFFFFF
    d2 = (data >> 32) & 0xFFFFFFFF
    d3 = data & 0xFFFFFFFF
    return d0 ^ rotl(d1, 7) ^ rotl(d2, 13) ^ rotl(d3, 19)


# POINTER INTERPRETER
@dataclass(frozen=True)
class Context:
    state: int = LOP
    ptr: int = 0
    candidate: tuple = None
    match: int = 0
    loss: int = 0
    run: str = None     # kind of indication the loss count belongs to


@dataclass(frozen=True)
class Entry:
    state: int = LOP
    valid: bool = False
    ptr: int = 0
    inc: bool = False
    dec: bool = False

    def code(self):
        return (self.state << 13) | (self.valid << 12) | (self.inc << 11) | (self.dec << 10) | self.ptr

    def status_word(self):
        return (self.state << 29) | (self.valid << 28) | (self.inc << 27) | (self.dec << 26) | self.ptr

    def cleared(self):
        return replace(self, inc=False, dec=False)


def ndf_normal(ndf):
    return popcount(ndf ^ 0b0110) <= 1


def ndf_enabled(ndf):
    return popcount(ndf ^ 0b1001) <= 1


def classify(pointer, state, ptr):
    ndf = pointer >> 12
    value = pointer & 0x3FF
    if pointer == 0xFFFF:
        return "AIS"
    if ndf_enabled(ndf) and value == 0x3FF:
        return "CI"
    if ndf_enabled(ndf) and value <= 782:
        return "NDF"
    if state == NORM and ndf_normal(ndf):
        if value == ptr:
            return "NORMP"
        i_diff = popcount((value ^ ptr) & I_BITS)
        d_diff = popcount((value ^ ptr) & D_BITS)
        if i_diff >= 3 and d_diff <= 2:
            return "INC"
        if d_diff >= 3 and i_diff <= 2:
            return "DEC"
    if ndf_normal(ndf) and value <= 782:
        return "NEW"
    return "INV"


def interpret(ctx, pointer):
    """One frame of one slot: (next context, increment flag, decrement flag, event)."""
    event = classify(pointer, ctx.state, ctx.ptr)
    value = pointer & 0x3FF
    state, ptr = ctx.state, ctx.ptr
    candidate, match, loss, run = ctx.candidate, ctx.match, ctx.loss, ctx.run

    # match count
    if event in ("NEW", "AIS", "CI"):
        key = (event, value if event == "NEW" else None)
        if key == candidate:
            match = min(match + 1, 3)
        else:
            candidate, match = key, 1
    else:
        candidate, match = None, 0
    three = match == 3

    # loss count
    # A head counts invalid pointers (INV and NEW) and NDFs in runs of their own,
    # and an indication of the other kind starts its run again at 1.
    if state in MEMBER_STATES:
        kind = "loss" if event in ("INV", "NDF", "NEW") else None
    else:
        kind = {"INV": "invalid", "NEW": "invalid", "NDF": "NDF"}.get(event)
    if kind is None:
        run, loss = None, 0
    elif kind == run:
        loss = min(loss + 1, 8)
    else:
        run, loss = kind, 1
    lost = loss == 8

    # transitions
    nxt, inc, dec = state, False, False
    new_pointer = event == "NEW" and three
    if state == NORM:
        if event == "INC":
            ptr = 0 if ptr == 782 else ptr + 1
            inc = True
        elif event == "DEC":
            ptr = 782 if ptr == 0 else ptr - 1
            dec = True
        elif event == "NDF":
            ptr = value
            if lost:
                nxt = LOP
        elif new_pointer:
            ptr = value
        elif event == "AIS" and three:
            nxt = AIS
        elif event == "CI" and three:
            nxt = CONC
        elif lost:
            nxt = LOP
    elif state == LOP:
        if new_pointer:
            nxt, ptr = NORM, value
        elif event == "AIS" and three:
            nxt = AIS
        elif event == "CI" and three:
            nxt = CONC
    elif state == AIS:
        if new_pointer or event == "NDF":
            nxt, ptr = NORM, value
        elif event == "CI" and three:
            nxt = CONC
        elif lost:
            nxt = LOP
    elif state == CONC:
        if new_pointer:
            nxt, ptr = NORM, value
        elif event == "AIS" and three:
            nxt = AISC
        elif lost:
            nxt = LOPC
    elif state == AISC:
        if new_pointer:
            nxt, ptr = NORM, value
        elif event == "CI":
            nxt = CONC
        elif lost:
            nxt = LOPC
    elif state == LOPC:
        if new_pointer:
            nxt, ptr = NORM, value
        elif event == "CI" and three:
            nxt = CONC
        elif event == "AIS" and three:
            nxt = AISC

    if nxt != state or new_pointer:
        candidate, match, loss, run = None, 0, 0, None
    return Context(nxt, ptr, candidate, match, loss, run), inc, dec, event


def equivalent(a, b):
    """True when two contexts give the same entries for any later pointers."""
    if a == b:
        return True
    if a.state != b.state or a.ptr != b.ptr:
        return False

    # counts that no transition of the state reads
    def visible(ctx):
        candidate, match, loss, run = ctx.candidate, ctx.match, ctx.loss, ctx.run
        saturating = {AIS: "AIS", AISC: "AIS", CONC: "CI"}.get(ctx.state)
        if candidate is not None and candidate[0] == saturating:
            candidate, match = None, 0
        if ctx.state in (LOP, LOPC):
            loss = run = None
        return candidate, match, loss, run
    return visible(a) == visible(b)


def resolve(contexts, flags):
    """Entries of the next table from the contexts after a pass."""
    heads = [n for n in range(SLOTS) if contexts[n].state in HEAD_STATES]
    entries = [Entry(ctx.state) for ctx in contexts]

    # a path is valid only as a whole
    for head, end in zip(heads, heads[1:] + [SLOTS]):
        ctx = contexts[head]
        members = range(head + 1, end)
        valid = ctx.state == NORM and all(contexts[n].state == CONC for n in members)
        inc, dec = flags[head]
        entries[head] = Entry(ctx.state, valid, ctx.ptr, inc, dec)
        for n in members:
            entries[n] = Entry(contexts[n].state, valid, ctx.ptr, inc, dec)
    return tuple(entries)


def pass_alarms(states):
    """Path alarm flags that a pass sets when it leaves slots in these states."""
    states = set(states)
    return [name for name, alarm in ALARM_STATES.items() if states & set(alarm)]


def lane_flags(entries, idx):
    """SPE-valid and J1 masks of the word at frame word idx (bit 15 is lane 0)."""
    row, column, w = position(idx)
    off = offset(row, column)
    spe = j1 = 0
    if off is None:
        return 0, 0
    for lane in range(LANES):
        e = entries[SLOT_AT[w][lane]]
        if not e.valid:
            continue
        bit = 1 << (15 - lane)
        if off == -1:
            if e.dec:
                spe |= bit
                if e.state == NORM and e.ptr == 782:
                    j1 |= bit
        else:
            if not (off == 0 and e.inc):
                spe |= bit
            if e.state == NORM and off == e.ptr and not (e.inc and e.ptr == 0):
                j1 |= bit
    return spe, j1


# TIMELINES
class Timeline:
    """Changes of one value, each at an uncertain time [a, b]."""

    def __init__(self, initial):
        self.initial = initial
        self.changes = []

    def set(self, a, b, value):
        self.changes.append([a, b, value])
        return self.changes[-1]

    def window(self, r0, r1, what):
        """Values possible for a read somewhere in [r0, r1], as (first, last)."""
        before = self.initial
        moving = []
        for a, b, value in self.changes:
            if b < r0:
                before = value
            elif a <= r1:
                moving.append(value)
        distinct = []
        for value in [before] + moving:
            if not distinct or distinct[-1] != value:
                distinct.append(value)
        if len(distinct) > 2:
            raise ModelError(f"{what}: more than two values possible in [{r0}, {r1}]")
        return distinct[0], distinct[-1]


class StickyFlag:
    """A sticky flag whose set events have uncertain times, read as 0, 1 or None."""

    def __init__(self, bit):
        self.bit = bit
        self.value = 0
        self.events = []
        self.levels = []

    def add(self, kind, a, b):
        self.events.append([kind, a, b])
        if kind == "level":
            self.levels.append((a, b))

    def settle(self, r0):
        for event in list(self.events):
            kind, a, b = event
            sure = a + SETTLE if kind == "level" else b
            if sure < r0:
                self.value = 1 if kind != "maybe" or self.value == 1 else None
                self.events.remove(event)

    def moving(self, r1):
        return [e for e in self.events if e[1] <= r1]

    def read(self, r0, r1):
        self.settle(r0)
        if self.value != 1 and self.moving(r1):
            return None
        return self.value

    def clear(self, r0, r1, on_set=False):
        for a, b in self.levels:
            if a - SETTLE <= r1 and r0 <= b:
                raise ModelError(f"flag bit {self.bit} cleared at {r0} while it is being set")
        self.settle(r0)
        moving = self.moving(r1)

        # A clear that the case places in the cycle of a pass's last set leaves the flag set.
        if on_set:
            if not any(kind == "pulse" for kind, a, b in moving):
                raise ModelError(f"flag bit {self.bit} cleared on a set at {r0}, but no pass sets it then")
            return
        for event in moving:
            self.events.remove(event)
        self.value = None if moving else 0

    def reset(self, at):
        self.value = 0
        self.events = [e for e in self.events if e[1] >= at]


@dataclass
class Emitted:
    fid: int
    idx: int
    arrival: int
    table: int
    squelch: int = 0    # None where either state is right


@dataclass
class Segment:
    words: list = field(default_factory=list)
    optional: int = 0


class Block:
    """One testbench run: a line program, pointer words per frame, and requests."""

    def __init__(self, program, pointers, requests):
        self.program = program
        self.pointers = pointers
        self.requests = requests
        self.tables = [tuple(Entry() for _ in range(SLOTS))]
        self.table_index = {self.tables[0]: 0}
        self.segments = []

    def table_id(self, entries):
        if entries not in self.table_index:
            self.table_index[entries] = len(self.tables)
            self.tables.append(entries)
        return self.table_index[entries]

    # LINE SIDE
    def run_line(self):
        self.flags = {"LOA": StickyFlag(0), "DROP": StickyFlag(1), "ABORT": StickyFlag(2),
                      "LOP": StickyFlag(4), "AIS": StickyFlag(5)}
        self.aligned_line = Timeline(0)
        self.active_line = Timeline(0)
        self.count_line = [Timeline((0, 0)) for _ in range(SLOTS)]
        self.pass_done = []
        self.sys_resets = [[0, None]]
        self.align_changes = []
        self.emissions = []
        self.output_frames = []
        self.stops = []

        contexts = [Context() for _ in range(SLOTS)]
        counts = [(0, 0)] * SLOTS
        active = self.tables[0]
        active_id = 0
        aligned = False
        unaligned_since = 0
        pos = 0
        pending = deque()
        segment = None
        current_pass = None
        pass_result = None
        line_reset = sys_reset = True
        line_reset_start = None
        first_taken = 0
        open_clear = None
        cycle = 0

        def load(entries, a, b):
            nonlocal active, active_id, open_clear
            if open_clear is not None:
                open_clear[1] = max(open_clear[0], a - 1)
                open_clear = None
            if entries != active:
                active = entries
                active_id = self.table_id(entries)
                return self.active_line.set(a, b, active_id)
            return None

        def abort(at, kind):
            nonlocal current_pass
            if current_pass is None:
                return
            h2end = current_pass["h2end"]
            if h2end is not None:
                if at > h2end + PASS_QUIET:
                    current_pass = None
                    return
                if kind == "sys reset":
                    raise ModelError(f"{kind} at cycle {at} falls just after a pass")

                # The pass may have ended or been aborted, so it must change no slot.
                for n in range(SLOTS):
                    if not equivalent(current_pass["before"][n], contexts[n]):
                        raise ModelError(f"{kind} at cycle {at} just after a pass that changes slot {n}")
                current_pass["done"][2] = False
                self.flags["ABORT"].add("maybe", at, at + SETTLE)
                for event in current_pass["alarms"]:
                    event[0] = "maybe"
                current_pass = None
                return
            if kind == "sys reset":
                current_pass = None
                return
            certain = kind in ("realign", "loss") or at - current_pass["start"] >= 8
            self.flags["ABORT"].add("pulse" if certain else "maybe", at, at + SETTLE)
            states = set()
            for n in range(SLOTS):
                advanced = interpret(contexts[n], current_pass["pointers"][n])[0]
                if not equivalent(contexts[n], advanced):
                    raise ModelError(f"aborted pass at cycle {at} leaves slot {n} undefined")
                states.add(advanced.state)

            # any slot interpreted before the abort may set its flag
            for name in pass_alarms(states):
                self.flags[name].add("maybe", current_pass["start"], at + SETTLE)
            current_pass = None

        def drop_alignment(at, kind):
            nonlocal aligned, pending, segment, unaligned_since
            if not aligned:
                return
            aligned = False
            unaligned_since = at
            self.aligned_line.set(at, at + SETTLE, 0)
            self.align_changes.append(at)
            abort(at, kind)
            if kind in ("line reset", "sys reset"):
                segment.optional = sum(1 for e in segment.words if e.arrival + DELAY >= at - RESET_TAIL)
            elif len(pending) == DELAY:
                # the word due with this one may still leave
                fid, idx, arrival = pending[0]
                if idx in (0, H3_FIRST):
                    raise ModelError(f"cycle {at}: the optional last word is a frame start or a load")
                segment.words.append(Emitted(fid, idx, arrival, active_id))
                segment.optional = 1
            self.segments.append(segment)
            segment = None
            pending = deque()

        for command in self.program:
            if command[0] == "S":
                self.stops.append((cycle, command[1]))
                continue

            # a line reset's fall within its line cycle, which only the bench times
            if command[0] == "R":
                continue
            _, count, fid, idx0, flags = command
            for k in range(count):
                idx = idx0 + k
                was_line, was_sys = line_reset, sys_reset
                line_reset = bool(flags & LINE_RESET)
                sys_reset = bool(flags & SYS_RESET)

                # resets
                if sys_reset and not was_sys:
                    drop_alignment(cycle, "sys reset")
                    current_pass = None
                    self.sys_resets.append([cycle, None])
                    contexts = [Context() for _ in range(SLOTS)]
                    for n in range(SLOTS):
                        if counts[n] != (0, 0):
                            self.count_line[n].set(cycle, cycle, (0, 0))
                    counts = [(0, 0)] * SLOTS
                    load(self.tables[0], cycle, cycle)
                if was_sys and not sys_reset:
                    self.sys_resets[-1][1] = cycle
                    first_taken = max(first_taken, cycle + 2)
                    if not line_reset:
                        self.flags["DROP"].add("maybe", cycle, cycle + 2 * SETTLE)
                if line_reset and not was_line and not sys_reset:
                    drop_alignment(cycle, "line reset")
                    self.flags["LOA"].add("maybe", cycle, cycle + 2 * SETTLE)
                    line_reset_start = cycle
                if was_line and not line_reset:
                    first_taken = max(first_taken, cycle + 2)
                    if line_reset_start is not None:
                        self.flags["DROP"].add("level", line_reset_start, cycle + SETTLE)
                        line_reset_start = None

                # alignment
                taken = not line_reset and not sys_reset and cycle >= first_taken
                if taken:
                    is_frame = (idx == 0 and not flags & NO_FRAME) or bool(flags & FORCE_FRAME)
                    is_row = (idx % ROW_WORDS == 0 and not flags & NO_ROW) or bool(flags & FORCE_ROW)
                    accept = False
                    realigned = False
                    if not aligned:
                        accept = is_frame
                    else:
                        expect = (pos + 1) % FRAME_WORDS
                        if is_frame and expect != 0:
                            drop_alignment(cycle, "realign")
                            self.flags["LOA"].add("pulse", cycle, cycle + SETTLE)
                            accept = realigned = True
                        elif is_row and expect % ROW_WORDS != 0:
                            drop_alignment(cycle, "loss")
                            self.flags["LOA"].add("pulse", cycle, cycle + SETTLE)
                        else:
                            pos = expect
                            accept = True
                    if accept and not aligned:
                        aligned = True
                        pos = 0
                        self.aligned_line.set(cycle, cycle + SETTLE, 1)
                        self.align_changes.append(cycle)
                        segment = Segment()

                        # after a realignment the flags may clear at once or stay until the next load
                        cleared = tuple(e.cleared() for e in active)
                        if not realigned:
                            load(cleared, unaligned_since, cycle + SETTLE)
                        else:
                            open_clear = load(cleared, cycle, None)
                    if accept:
                        if idx != pos:
                            raise ModelError(f"cycle {cycle}: word {idx} of frame {fid} lands on {pos}")

                        # pointer pass
                        if current_pass is not None and current_pass["h2end"] is not None \
                                and cycle > current_pass["h2end"] + PASS_QUIET:
                            current_pass = None
                        if pos == H2_FIRST:
                            current_pass = {"start": cycle, "h2end": None, "pointers": self.pointers[fid]}
                        if pos == H2_LAST and current_pass is not None:
                            current_pass["h2end"] = cycle
                            current_pass["before"] = list(contexts)
                            pass_flags = []
                            for n in range(SLOTS):
                                contexts[n], inc, dec, _ = interpret(contexts[n], current_pass["pointers"][n])
                                pass_flags.append((inc, dec))
                            entries = resolve(contexts, pass_flags)
                            pass_result = (fid, entries)

                            # path alarms, set before the pass ends
                            current_pass["alarms"] = []
                            for name in pass_alarms(ctx.state for ctx in contexts):
                                self.flags[name].add("pulse", current_pass["start"], cycle + PASS_QUIET)
                                current_pass["alarms"].append(self.flags[name].events[-1])
                            for n in range(SLOTS):
                                e = entries[n]
                                if e.state in HEAD_STATES and (e.inc or e.dec):
                                    counts[n] = ((counts[n][0] + e.inc) % 1024, (counts[n][1] + e.dec) % 1024)
                                    self.count_line[n].set(cycle, cycle + SWEEP_WINDOW, counts[n])
                            self.pass_done.append([cycle, cycle + 150, True])
                            current_pass["done"] = self.pass_done[-1]

                        # delay line
                        pending.append((fid, idx, cycle))
                        if len(pending) > DELAY:
                            out_fid, out_idx, arrival = pending.popleft()
                            if out_idx == H3_FIRST:
                                if pass_result is None or pass_result[0] != out_fid:
                                    raise ModelError(f"cycle {cycle}: table load without a pass")
                                load(pass_result[1], cycle, cycle + LOAD_WINDOW)
                            if out_idx == 0:
                                self.output_frames.append(cycle)
                            self.emissions.append((cycle, out_idx))
                            segment.words.append(Emitted(out_fid, out_idx, arrival, active_id))
                cycle += 1
        if open_clear is not None:
            open_clear[1] = cycle

        # the last word sampled never reaches the FIFO, so the output it would send stays
        if segment is not None:
            if segment.words and self.emissions[-1][0] == cycle - 1:
                segment.words.pop()
                self.emissions.pop()
                if self.output_frames and self.output_frames[-1] == cycle - 1:
                    self.output_frames.pop()
            self.segments.append(segment)
        if current_pass is not None and current_pass["h2end"] is None:
            raise ModelError("the line program ends inside a pass")
        self.end_cycle = cycle

    # CONFIGURATION SIDE
    def window_of(self, at, long_read, extra):
        for start, end in self.sys_resets:
            if start <= at and (end is None or at < end + INIT_WINDOW):
                if end is None:
                    raise ModelError(f"request at {at} inside a reset that never ends")
                return max(at, end), max(at, end + INIT_WINDOW) + (640 if long_read else 64)
        return at, at + (extra if extra else (640 if long_read else 64))

    def aligned_at(self, t):
        value = 0
        for a, b, v in self.aligned_line.changes:
            if a <= t:
                value = v
        return value

    def run_config(self):
        pages = [[IDENTITY] * 12, [IDENTITY] * 12]
        self.versions = [tuple([IDENTITY] * 12)]
        version_of = {self.versions[0]: 0}
        active_page = 0
        active_version = 0
        pending_window = None
        self.swaps = []
        max_cleared = (-1, -1)
        resets_done = 0
        flags_seen = None
        squelch = 0
        self.squelch_changes = []
        self.responses = []

        def version(words):
            key = tuple(words)
            if key not in version_of:
                version_of[key] = len(self.versions)
                self.versions.append(key)
            return version_of[key]

        for request in self.requests:
            at, words = request["at"], request["words"]

            # clear as read, with the low byte of the last FLAGS_READ data word
            if request.get("echo"):
                if flags_seen is None or flags_seen[1] & 0xFF != 0xFF:
                    raise ModelError(f"clear at {at} echoes a read whose low byte is not known")
                words = [(FLAGS_CLEAR << 28) | (flags_seen[0] & 0xFF)]
            header = words[0]
            op = header >> 28
            index = header & 0xFF
            r0, r1 = self.window_of(at, op == COUNT_READ, request.get("window"))

            # system resets before this request
            while resets_done < len(self.sys_resets) and self.sys_resets[resets_done][0] <= at:
                start, end = self.sys_resets[resets_done]
                pages = [[IDENTITY] * 12, [IDENTITY] * 12]
                active_page, active_version, pending_window = 0, 0, None
                self.swaps.append(("reset", end))
                for flag in self.flags.values():
                    flag.reset(start)
                max_cleared = (start, start)
                squelch = 0
                resets_done += 1

            # swap pending
            if pending_window is None or pending_window[1] < r0:
                pending, pending_window = 0, None
            elif pending_window[0] > r1:
                pending = 1
            else:
                pending = None

            status = OK
            if op == 0 or op > SQUELCH:
                status = BAD_OP
            elif len(words) != OP_WORDS[op]:
                status = BAD_LENGTH
            elif (op == MAP_WRITE and index > 11) or (op in (COUNT_READ, STATUS_READ) and index > 191):
                status = BAD_INDEX
            elif op in (MAP_WRITE, SWAP):
                if pending is None:
                    raise ModelError(f"MAP_WRITE or SWAP at {at} while a swap may be ending")
                if pending:
                    status = BUSY

            response = {"at": at, "words": words, "header": (op << 28) | (status << 24) | index,
                        "data": False, "mask": 0, "a": 0, "b": 0, "r1": r1, "passes": 0,
                        "note": request.get("note", "")}
            if status == OK and op == MAP_WRITE:
                pages[1 - active_page][index] = (words[1] << 32) | words[2]
            elif status == OK and op == SWAP:
                new_version = version(pages[1 - active_page])
                effect = self.swap_effect(r0, r1)
                self.swaps.append(("swap", active_version, new_version, effect))
                active_page = 1 - active_page
                active_version = new_version
                pending_window = effect["pending"]
            elif status == OK and op == COUNT_READ:
                first, last = self.count_line[index].window(r0, r1, f"count of slot {index}")
                response.update(data=True, mask=0xFFFFFFFF,
                                a=(first[1] << 16) | first[0], b=(last[1] << 16) | last[0])
            elif status == OK and op == STATUS_READ:
                first, last = self.active_line.window(r0, r1, f"status of slot {index}")
                response.update(data=True, mask=0xFFFFFFFF,
                                a=self.tables[first][index].status_word(),
                                b=self.tables[last][index].status_word())
            elif status == OK and op == FLAGS_READ:
                value, mask = 0, 0xFFFF
                for flag in self.flags.values():
                    v = flag.read(r0, r1)
                    if v is None:
                        mask &= ~(1 << flag.bit)
                    elif v:
                        value |= 1 << flag.bit
                if pending is None:
                    mask &= ~((1 << 8) | (1 << 10))
                else:
                    shown = active_page if pending == 0 else 1 - active_page
                    value |= (pending << 8) | (shown << 10)
                value |= squelch << SQUELCH_BIT
                first, last = self.aligned_line.window(r0, r1, "aligned")
                if first != last:
                    mask &= ~(1 << 9)
                else:
                    value |= first << 9
                response.update(data=True, mask=mask, a=value, b=value,
                                passes=self.pass_checks(r0, r1, max_cleared))
                flags_seen = (value, mask)
            elif status == OK and op == FLAGS_CLEAR:
                on_set = request.get("on_set", 0)
                for flag in self.flags.values():
                    if index & (1 << flag.bit):
                        flag.clear(r0, r1, on_set=bool(on_set & (1 << flag.bit)))
                if index & 8:
                    max_cleared = (r0, r1)
            elif status == OK and op == SQUELCH:
                squelch = index & 1
                self.squelch_change(at, r0, r1, squelch)
            self.responses.append(response)

    def squelch_change(self, at, r0, r1, value):
        """A squelch change that takes effect on the mapper words emitted in [a, b]."""
        starts = [start for start, end in self.sys_resets]
        if any(at < start <= r1 for start in starts):
            raise ModelError(f"squelch at {at} is pending across a system reset")
        a = max([r0 - SQUELCH_LEAD] + [start for start in starts if start <= at])
        self.squelch_changes.append((at, value, a, r1 + 2))

    def squelch_at(self, cycle):
        """Squelch of a mapper word emitted in this line cycle, None where either state is right."""
        changes = [(start, 0, start, start) for start, end in self.sys_resets] + self.squelch_changes
        changes.sort(key=lambda change: change[0])
        value, moving = 0, set()
        for at, new, a, b in changes:
            if b < cycle:
                value, moving = new, set()
            elif a <= cycle:
                moving.add(new)
        return value if moving <= {value} else None

    def mark_squelch(self):
        for segment in self.segments:
            for e in segment.words:
                e.squelch = self.squelch_at(e.arrival + DELAY)

    def pass_checks(self, r0, r1, max_cleared):
        """Bits: 1 last >= 1, 2 largest >= last, 4 largest is 0, 8 last is 0."""
        reset_start = max([s for s, e in self.sys_resets if s <= r0], default=-1)
        done = [p for p in self.pass_done if p[0] > reset_start]

        # a pass cut short by a line event may or may not have ended
        sure = [p for p in done if p[2]]
        bits = 0
        if any(b < r0 for a, b, _ in sure):
            bits |= 1
        if any(b < r0 and a > max_cleared[1] for a, b, _ in sure):
            bits |= 2
        if not any(a <= r1 and b >= max_cleared[0] for a, b, _ in done):
            bits |= 4
        if not any(a <= r1 for a, b, _ in done):
            bits |= 8
        return bits

    def swap_effect(self, r0, r1):
        """Output frames at which a swap answered in [r0, r1] may take effect."""
        states = {self.aligned_at(t) for t in (r0, r1)}
        if len(states) > 1 or any(r0 - SETTLE <= c <= r1 + UNALIGNED_SWAP + SETTLE for c in self.align_changes):
            raise ModelError(f"swap at {r0} meets an alignment change")
        frames = self.output_frames
        if states == {0}:
            later = [f for f in frames if f > r1 + UNALIGNED_SWAP][:1]
            return {"frames": later, "either": False, "pending": (r0, r1 + UNALIGNED_SWAP)}
        align_start = max(c for c in self.align_changes if c <= r0)
        cycles = [c for c, _ in self.emissions]
        candidates = set()
        either = early = False
        for t in range(r0, r1 + 1):
            later = frames[bisect.bisect_right(frames, t):][:2]
            k = bisect.bisect_right(cycles, t) - 1
            if k >= 0 and cycles[k] > align_start:
                late = self.emissions[k][1] >= SWAP_LATE
            else:
                # Nothing sent yet since the aligning line_frame. An early swap holds for the
                # first output frame and may already show as done before it.
                late = t >= align_start + SWAP_EARLY
                early = early or not late
            if late:
                either = True
                candidates.update(later)
            else:
                candidates.update(later[:1])
        candidates = sorted(candidates)
        if len(candidates) > 2:
            raise ModelError(f"swap at {r0}: effect not within two frames")
        settled = len(candidates) == 2 or (candidates and not either)
        end = candidates[-1] + 30 if settled else 10 ** 12
        if any(r1 < c <= end for c in self.align_changes):
            raise ModelError(f"swap at {r0} is pending across an alignment change")
        first = candidates[0] - SETTLE if candidates else r1 + 1
        if early:
            first = min(first, r0)
        return {"frames": candidates, "either": either, "pending": (first, end)}

    def frame_pages(self):
        """Allowed page versions of each output frame, by the cycle it starts."""
        events = []
        for swap in self.swaps:
            if swap[0] == "reset":
                events.append((swap[1], "reset", (0,)))
                continue
            _, old, new, effect = swap
            frames = effect["frames"]
            if frames and effect["either"]:
                events.append((frames[0], "either", (old, new)))
                if len(frames) == 2:
                    events.append((frames[1], "new", (new,)))
            elif frames:
                events.append((frames[0], "new", (new,)))
        events.sort(key=lambda e: e[0])
        allowed = {}
        current = (0,)
        for start in self.output_frames:
            choice = None
            for when, kind, value in events:
                if when > start:
                    break
                if kind == "either" and when == start:
                    choice = value
                else:
                    current = value[-1:]
            allowed[start] = choice or current
        return allowed

    def run(self):
        self.run_line()
        self.run_config()
        self.mark_squelch()
        return self
