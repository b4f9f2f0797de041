import argparse
import random
import sys
from collections import Counter, deque

THREADS = 8
READY_THREADS = 6  # active threads that make a cycle count for the issue rate
LANES = 4
ACC_BITS = 40
BANK_WORDS = 256
OP_LIST_WORDS = 256
FRAME_WORDS = 4
MAX_FRAME_ISSUES = 100000

OP_MAC = 0x1
OP_WB = 0x2
OP_ST = 0x3
OP_LD = 0x4
OP_CPY = 0x5
OP_SETP = 0x6
OP_EOF = 0x7

BANK_COEF0 = 0
BANK_COEF1 = 1
BANK_STATE0 = 2
BANK_STATE1 = 3
BANK_FRAME = 4
BANK_OPS = 5


class UnknownValue(Exception):
    pass


# SIZES

def bank_region_words(threads):
    per_bank = (threads + 1) // 2
    words = 1
    while words * 2 * per_bank <= BANK_WORDS:
        words *= 2
    return words


def op_region_words(threads):
    words = 1
    while words * 2 * threads <= OP_LIST_WORDS:
        words *= 2
    return words


# ARITHMETIC

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def wrap_acc(value):
    return signed(value, ACC_BITS)


def rne(value, shift):
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat16(value):
    return max(-32768, min(32767, value))


def writeback(acc, shift):
    return sat16(rne(acc, shift))


def classify_writeback(acc, shift):
    # Tie and saturation classes, used to check the coverage of generated data
    classes = []
    if shift > 0:
        quotient = acc >> shift
        remainder = acc - (quotient << shift)
        if remainder == 1 << (shift - 1):
            parity = "odd" if quotient & 1 else "even"
            sign = "neg" if acc < 0 else "pos"
            classes.append(f"tie_{parity}_{sign}")
    rounded = rne(acc, shift)
    if rounded > 32767:
        classes.append("sat_pos")
    elif rounded < -32768:
        classes.append("sat_neg")
    return classes


def pack(lanes):
    word = 0
    for lane, sample in enumerate(lanes):
        word |= (sample & 0xFFFF) << (16 * lane)
    return word


def unpack(word):
    return [signed(word >> (16 * lane), 16) for lane in range(LANES)]


# ENCODING

def mac(count, pl=0, vec=0, cstep=0, wstep=0):
    assert 1 <= count <= 32
    return OP_MAC << 28 | (count - 1) << 23 | pl << 22 | vec << 21 | cstep << 19 | wstep << 18


def wb(rd, shift, clr=0, pl=0, pld=0):
    return OP_WB << 28 | rd << 26 | shift << 21 | clr << 20 | pl << 19 | pld << 17


def st(rs, dst, pl=0, pld=0):
    return OP_ST << 28 | rs << 26 | dst << 24 | pl << 19 | pld << 17


def ld(rd, src):
    return OP_LD << 28 | rd << 26 | src << 24


def cpy(count):
    assert 1 <= count <= 32
    return OP_CPY << 28 | (count - 1) << 23


def setp(cp=None, wp=None, sp_offset=None):
    word = OP_SETP << 28
    if cp is not None:
        word |= 1 << 27 | (cp & 0xFF) << 17
    if wp is not None:
        word |= 1 << 26 | (wp & 0xF) << 13
    if sp_offset is not None:
        word |= 1 << 25 | (sp_offset & 0x3F) << 7
    return word


def eof():
    return OP_EOF << 28


# Field masks of each opcode; the other bits of an op word are ignored
USED_BITS = {
    OP_MAC: 0xF0000000 | 0x0FFC0000,
    OP_WB: 0xF0000000 | 0x0FFE0000,
    OP_ST: 0xF0000000 | 0x0F0E0000,
    OP_LD: 0xF0000000 | 0x0F000000,
    OP_CPY: 0xF0000000 | 0x0F800000,
    OP_SETP: 0xF0000000 | 0x0FFFFF80,
    OP_EOF: 0xF0000000,
}


def used_bits(word):
    return USED_BITS.get(word >> 28 & 0xF, 0xF0000000)


def decode(word):
    opcode = word >> 28 & 0xF
    fields = {"opcode": opcode, "count": 1}
    if opcode == OP_MAC:
        fields.update(count=(word >> 23 & 0x1F) + 1, pl=word >> 22 & 1, vec=word >> 21 & 1,
                      cstep=word >> 19 & 3, wstep=word >> 18 & 1)
    elif opcode == OP_WB:
        fields.update(rd=word >> 26 & 3, shift=word >> 21 & 0x1F, clr=word >> 20 & 1,
                      pl=word >> 19 & 1, pld=word >> 17 & 3)
    elif opcode == OP_ST:
        fields.update(rs=word >> 26 & 3, dst=word >> 24 & 3, pl=word >> 19 & 1, pld=word >> 17 & 3)
    elif opcode == OP_LD:
        fields.update(rd=word >> 26 & 3, src=word >> 24 & 3)
    elif opcode == OP_CPY:
        fields.update(count=(word >> 23 & 0x1F) + 1)
    elif opcode == OP_SETP:
        fields.update(set_cp=word >> 27 & 1, set_wp=word >> 26 & 1, set_sp=word >> 25 & 1,
                      cp=word >> 17 & 0xFF, wp=word >> 13 & 0xF, sp_offset=word >> 7 & 0x3F)
    return fields


def disassemble(word):
    fields = decode(word)
    opcode = fields["opcode"]
    if opcode == OP_MAC:
        steps = {0: "none", 1: "+1", 2: "-1", 3: "none"}
        return (f"MAC  count {fields['count']}, pl {fields['pl']}, "
                f"{'vector' if fields['vec'] else 'broadcast'}, cstep {steps[fields['cstep']]}, "
                f"wstep {fields['wstep']}")
    if opcode == OP_WB:
        text = f"WB   v{fields['rd']}, shift {fields['shift']}, clr {fields['clr']}"
        return text + (f", pl -> v{fields['pld']}" if fields["pl"] else "")
    if opcode == OP_ST:
        destination = {0: "frame out", 1: "state[HP++]", 2: "none", 3: "none"}[fields["dst"]]
        text = f"ST   v{fields['rs']} -> {destination}"
        return text + (f", pl -> v{fields['pld']}" if fields["pl"] else "")
    if opcode == OP_LD:
        source = {0: "state[SP++]", 1: "frame in[IW++]", 2: "coef[CP]", 3: "none"}[fields["src"]]
        return f"LD   v{fields['rd']} <- {source}"
    if opcode == OP_CPY:
        return f"CPY  count {fields['count']}"
    if opcode == OP_SETP:
        parts = []
        if fields["set_cp"]:
            parts.append(f"CP={fields['cp']}")
        if fields["set_wp"]:
            parts.append(f"WP={fields['wp']}")
        if fields["set_sp"]:
            parts.append(f"SP=HP{fields['sp_offset'] - 64:+d}" if fields["sp_offset"] >= 32
                         else f"SP=HP+{fields['sp_offset']}")
        return "SETP " + " ".join(parts)
    if opcode == OP_EOF:
        return "EOF"
    return f"NOP  (opcode {opcode:#x})"


# FIR WORKLOAD PROGRAM

def fir_program():
    broadcast_mac = mac(32, pl=1, vec=0, cstep=2, wstep=1)
    return [
        cpy(4),
        setp(cp=31, wp=1, sp_offset=-12),
        ld(0, 0),
        ld(1, 0),
        broadcast_mac,
        setp(cp=31, wp=5, sp_offset=-11),
        wb(3, 15, clr=1, pl=1, pld=1),
        st(3, 0, pl=1, pld=2),
        broadcast_mac,
        setp(cp=31, wp=9, sp_offset=-10),
        wb(0, 15, clr=1, pl=1, pld=2),
        st(0, 0, pl=1, pld=3),
        broadcast_mac,
        setp(cp=31, wp=13, sp_offset=-9),
        wb(1, 15, clr=1, pl=1, pld=3),
        st(1, 0, pl=1, pld=0),
        broadcast_mac,
        wb(2, 15, clr=1),
        st(2, 0),
        eof(),
    ]


def program_issues(words):
    total = 0
    for word in words:
        fields = decode(word)
        total += fields["count"]
        if fields["opcode"] == OP_EOF:
            return total
    raise ValueError("program has no EOF")


# FUNCTIONAL MODEL

# Vector registers that an issue reads at RD (the MAC window, the store source) and the one that
# it writes at WB
def register_use(state, fields):
    opcode = fields["opcode"]
    if opcode == OP_MAC:
        first = state.wp >> 2
        return frozenset({first, (first + 1) % 4}), None
    if opcode == OP_ST:
        return frozenset({fields["rs"]}), None
    if opcode == OP_WB:
        return frozenset(), fields["rd"]
    return frozenset(), None


class ThreadState:
    def __init__(self):
        self.v = [None] * 4  # register file contents are not assumed after reset
        self.acc = [0] * LANES
        self.cp = 0
        self.wp = 0
        self.sp = 0
        self.hp = 0
        self.iw = 0
        self.ow = 0


class Machine:
    def __init__(self, op_list, coef_banks, state_banks, enable=None, threads=THREADS):
        self.threads = threads
        self.enable = (1 << threads) - 1 if enable is None else enable
        self.op_list = list(op_list) + [0] * (OP_LIST_WORDS - len(op_list))
        self.coef = [list(coef_banks[0]), list(coef_banks[1])]
        self.state = [list(state_banks[0]), list(state_banks[1])]
        self.frame_buffer = [None] * BANK_WORDS
        self.region_words = bank_region_words(threads)
        self.op_words = op_region_words(threads)
        self.thread_state = [ThreadState() for _ in range(threads)]
        self.write_slot = [0] * threads
        self.output_half = [0] * threads
        self.traces = [[] for _ in range(threads)]
        self.issues = 0
        self.writeback_classes = Counter()
        self.shifts_used = Counter()

    # Frame handling

    def band_open(self, band):
        return band < self.threads and self.enable >> band & 1

    def offer_frame(self, band, beats):
        if len(beats) != FRAME_WORDS or not self.band_open(band):
            return None
        slot = self.write_slot[band]
        self.write_slot[band] ^= 1
        for word_index, word in enumerate(beats):
            self.frame_buffer[band * 16 + slot * 4 + word_index] = word
        half = self.output_half[band]
        self.output_half[band] ^= 1
        # Words of the half that this frame does not store are unknown to the bench
        for word_index in range(FRAME_WORDS):
            self.frame_buffer[band * 16 + 8 + half * 4 + word_index] = None
        self.run_frame(band, slot, half)
        output = self.frame_buffer[band * 16 + 8 + half * 4: band * 16 + 12 + half * 4]
        if any(word is None for word in output):
            raise UnknownValue(f"band {band}: output word not stored by the frame")
        return output

    # Thread program

    def run_frame(self, thread, slot, half):
        state = self.thread_state[thread]
        state.iw = 0
        state.ow = 0
        pc = 0
        trace = []
        while True:
            word = self.op_list[thread * self.op_words + pc]
            fields = decode(word)
            for repeat in range(fields["count"]):
                register_reads, register_write = register_use(state, fields)
                reads, writes = self.execute(thread, state, fields, slot, half)
                last = repeat == fields["count"] - 1
                is_eof = fields["opcode"] == OP_EOF
                trace.append((reads, writes, last and not is_eof, is_eof, register_reads, register_write))
            if len(trace) > MAX_FRAME_ISSUES:
                raise RuntimeError(f"thread {thread}: no EOF within {MAX_FRAME_ISSUES} issues")
            if fields["opcode"] == OP_EOF:
                break
            pc = (pc + 1) % self.op_words
        self.traces[thread].append(trace)
        self.issues += len(trace)

    def read_register(self, state, register):
        if state.v[register] is None:
            raise UnknownValue(f"v{register} read before it was written")
        return state.v[register]

    def execute(self, thread, state, fields, slot, half):
        parity = thread & 1
        base = (thread >> 1) * self.region_words
        region_mask = self.region_words - 1
        coef_bank = BANK_COEF0 + parity
        state_bank = BANK_STATE0 + parity
        input_base = thread * 16 + slot * 4
        output_base = thread * 16 + 8 + half * 4
        reads = set()
        writes = set()
        opcode = fields["opcode"]

        def state_read():
            word = self.state[parity][base + (state.sp & region_mask)]
            state.sp = (state.sp + 1) % 64
            reads.add(state_bank)
            return word

        if opcode == OP_MAC:
            first = state.wp >> 2
            offset = state.wp & 3
            window = []
            for lane in range(LANES):
                position = offset + lane
                register = (first + position // 4) % 4
                window.append(unpack(self.read_register(state, register))[position % 4])
            coef_word = unpack(self.coef[parity][base + ((state.cp >> 2) & region_mask)])
            reads.add(coef_bank)
            if fields["vec"]:
                coefficients = coef_word
            else:
                coefficients = [coef_word[state.cp & 3]] * LANES
            for lane in range(LANES):
                state.acc[lane] = wrap_acc(state.acc[lane] + window[lane] * coefficients[lane])
            if fields["pl"] and offset == 1:
                state.v[(first + 2) % 4] = state_read()
            state.wp = (state.wp + fields["wstep"]) % 16
            step = 4 if fields["vec"] else 1
            if fields["cstep"] == 1:
                state.cp = (state.cp + step) % 256
            elif fields["cstep"] == 2:
                state.cp = (state.cp - step) % 256

        elif opcode == OP_WB:
            result = []
            for lane in range(LANES):
                result.append(writeback(state.acc[lane], fields["shift"]))
                for name in classify_writeback(state.acc[lane], fields["shift"]):
                    self.writeback_classes[name, fields["shift"]] += 1
            self.shifts_used[fields["shift"]] += 1
            if fields["clr"]:
                state.acc = [0] * LANES
            # The parallel load is written at OPA, the result later at WB
            if fields["pl"]:
                state.v[fields["pld"]] = state_read()
            state.v[fields["rd"]] = pack(result)

        elif opcode == OP_ST:
            data = self.read_register(state, fields["rs"])
            loaded = state_read() if fields["pl"] else None
            if fields["dst"] == 0:
                self.frame_buffer[output_base + state.ow] = data
                state.ow = (state.ow + 1) % 4
                writes.add(BANK_FRAME)
            elif fields["dst"] == 1:
                self.state[parity][base + (state.hp & region_mask)] = data
                state.hp = (state.hp + 1) % 64
                writes.add(state_bank)
            if fields["pl"]:
                state.v[fields["pld"]] = loaded

        elif opcode == OP_LD:
            source = fields["src"]
            if source == 0:
                state.v[fields["rd"]] = state_read()
            elif source == 1:
                state.v[fields["rd"]] = self.frame_buffer[input_base + state.iw]
                state.iw = (state.iw + 1) % 4
                reads.add(BANK_FRAME)
            elif source == 2:
                state.v[fields["rd"]] = self.coef[parity][base + ((state.cp >> 2) & region_mask)]
                reads.add(coef_bank)

        elif opcode == OP_CPY:
            word = self.frame_buffer[input_base + state.iw]
            state.iw = (state.iw + 1) % 4
            self.state[parity][base + (state.hp & region_mask)] = word
            state.hp = (state.hp + 1) % 64
            reads.add(BANK_FRAME)
            writes.add(state_bank)

        elif opcode == OP_SETP:
            if fields["set_cp"]:
                state.cp = fields["cp"]
            if fields["set_wp"]:
                state.wp = fields["wp"]
            if fields["set_sp"]:
                state.sp = (state.hp + fields["sp_offset"]) % 64

        return frozenset(reads), frozenset(writes)


# SCHEDULE MODEL

class Schedule:
    FIFO_DEPTH = 4  # stream input and output skid FIFOs
    STARVE_CYCLES = 8
    OUTPUT_LATENCY = 5  # frame-buffer grant to m_axis beat
    SLOT_CAP = 2  # input frames a band holds

    def __init__(self, threads, enable, traces):
        self.threads = threads
        self.enable = enable
        self.traces = traces

    def band_open(self, band):
        return band < self.threads and self.enable >> band & 1

    def run(self, records, paced=False, limit=2_000_000):
        self.start(records, paced)
        self.cycle = 0
        while True:
            self.step()
            if self.finished():
                break
            self.cycle += 1
            if self.cycle > limit:
                raise RuntimeError("schedule did not finish")
        return self.result()

    def start(self, records, paced):
        threads = self.threads
        self.records = records
        self.paced = paced
        self.later = {}

        # Slot bookings per bank: cycle -> what booked it (read, store, fetch, port)
        self.booked = [dict() for _ in range(BANK_OPS + 1)]

        # Threads
        self.active = [False] * threads
        self.last_issue = [-100] * threads
        self.last_write = [None] * threads
        self.op_valid_from = [None] * threads
        self.trace = [None] * threads
        self.position = [0] * threads
        self.frame_index = [0] * threads
        self.last_thread = threads - 1
        self.fetch_queue = deque()

        # Frame tracker
        self.complete = [deque() for _ in range(threads)]
        self.slots_used = [0] * threads
        self.half_free = [[True, True] for _ in range(threads)]
        self.next_half = [0] * threads
        self.frame_sets = [[] for _ in range(threads)]

        # Stream input
        self.beats = [(index, beat, beat == record["beats"] - 1)
                      for index, record in enumerate(records) for beat in range(record["beats"])]
        self.source = 0
        self.tready = True
        self.pin = None
        self.fifo = deque()
        self.context = None
        self.tlast_cycles = {}

        # Stream output
        self.ready_halves = deque()
        self.reads_issued = 0
        self.in_flight = deque()
        self.last_beat = -1

        # Frame-buffer port arbitration
        self.wait_since = {"in": None, "out": None}
        self.port_turn = 0

        # Frame sets
        self.set_expected = Counter(record["set"] for record in records
                                    if record["beats"] == FRAME_WORDS and self.band_open(record["band"]))
        self.set_sent = Counter()
        self.set_done_cycle = {}
        self.set_last_tlast = {}
        self.outputs_sent = 0

        # Counters and logs
        self.ready_cycles = 0
        self.issued_ready = 0
        self.conflict_cycles = 0
        self.write_throughs = 0
        self.conflicts = Counter()
        self.conflict_kinds = Counter()
        self.active_profile = Counter()
        self.wake_cycles = []
        self.eof_cycles = []
        self.issue_log = []
        self.grant_log = []

    def at(self, cycle, action):
        self.later.setdefault(cycle, []).append(action)

    def step(self):
        for action in self.later.pop(self.cycle, []):
            action()
        self.output_beat()
        self.wake()
        active_count = sum(self.active)
        self.active_profile[active_count] += 1
        issued = self.select()
        if active_count >= READY_THREADS:
            self.ready_cycles += 1
            self.issued_ready += issued
        self.wake_fetch()
        write_request, popped = self.input_head()
        self.frame_ports(write_request, popped)
        self.input_accept()

    def finished(self):
        return (self.source == len(self.beats) and self.pin is None and not self.fifo
                and not any(self.active) and not any(self.complete) and not self.ready_halves
                and not self.in_flight and self.outputs_sent == sum(self.set_expected.values()))

    # Stream output beat

    def output_beat(self):
        if not self.in_flight or self.in_flight[0][0] > self.cycle:
            return
        _, last_of_half, band, half, frame_set = self.in_flight.popleft()
        self.last_beat = self.cycle
        if last_of_half:
            self.at(self.cycle + 1, lambda: self.half_free[band].__setitem__(half, True))
            self.set_sent[frame_set] += 1
            self.outputs_sent += 1
            if self.set_sent[frame_set] == self.set_expected[frame_set]:
                self.set_done_cycle[frame_set] = self.cycle

    # Wake

    def wake(self):
        for thread in range(self.threads):
            if self.active[thread] or not self.enable >> thread & 1:
                continue
            pending = self.complete[thread]
            if pending and pending[0] <= self.cycle and self.half_free[thread][self.next_half[thread]]:
                pending.popleft()
                self.half_free[thread][self.next_half[thread]] = False
                self.active[thread] = True
                self.trace[thread] = self.traces[thread][self.frame_index[thread]]
                self.position[thread] = 0
                self.op_valid_from[thread] = None
                self.fetch_queue.append((thread, self.cycle))
                self.wake_cycles.append((self.cycle, thread))

    # SEL

    def blocked_slots(self, reads, writes, fetch):
        cycle = self.cycle
        frame_reserved = any(since is not None and cycle - since >= self.STARVE_CYCLES
                             for since in self.wait_since.values())
        ops_reserved = bool(self.fetch_queue) and cycle - self.fetch_queue[0][1] >= self.STARVE_CYCLES
        blocked = set()
        for bank in reads:
            if cycle + 1 in self.booked[bank]:
                blocked.add((bank, self.booked[bank][cycle + 1]))
            elif bank == BANK_FRAME and frame_reserved:
                blocked.add((bank, "port"))
        for bank in writes:
            if cycle + 3 in self.booked[bank]:
                blocked.add((bank, self.booked[bank][cycle + 3]))
        if fetch and (cycle + 1 in self.booked[BANK_OPS] or ops_reserved):
            blocked.add((BANK_OPS, "fetch"))
        return blocked

    def select(self):
        cycle = self.cycle
        chosen = None
        passed_over = set()
        for step in range(self.threads):
            thread = (self.last_thread + 1 + step) % self.threads
            if not self.active[thread] or self.op_valid_from[thread] is None:
                continue
            if self.op_valid_from[thread] > cycle or cycle < self.last_issue[thread] + 5:
                continue
            blocked = self.blocked_slots(*self.trace[thread][self.position[thread]][:3])
            if blocked:
                passed_over |= {(bank, kind) for bank, kind in blocked if bank != BANK_OPS}
                continue
            chosen = thread
            break
        if passed_over:
            self.conflict_cycles += 1
            for bank, kind in passed_over:
                self.conflicts[bank] += 1
                self.conflict_kinds[bank, kind] += 1
        if chosen is None:
            return 0

        thread = chosen
        reads, writes, fetch, is_eof, register_reads, register_write = self.trace[thread][self.position[thread]]
        # A register written at WB is read in the same cycle only by the next issue five cycles on
        if cycle == self.last_issue[thread] + 5 and self.last_write[thread] in register_reads:
            self.write_throughs += 1
        self.last_write[thread] = register_write
        for bank in reads:
            self.booked[bank][cycle + 1] = "read"
        for bank in writes:
            self.booked[bank][cycle + 3] = "store"
        if fetch:
            self.booked[BANK_OPS][cycle + 1] = "fetch"
            self.op_valid_from[thread] = cycle + 3
        self.last_issue[thread] = cycle
        self.last_thread = thread
        self.position[thread] += 1
        self.issue_log.append((cycle, thread, reads, writes, fetch))
        if is_eof:
            self.end_of_frame(thread)
        return 1

    def end_of_frame(self, thread):
        self.active[thread] = False
        half = self.next_half[thread]
        self.next_half[thread] ^= 1
        frame_set = self.frame_sets[thread][self.frame_index[thread]]
        self.frame_index[thread] += 1
        self.eof_cycles.append((self.cycle, thread, frame_set))
        self.at(self.cycle + 1, lambda: self.release_slot(thread))
        self.at(self.cycle + 1, lambda: self.ready_halves.append((thread, half, frame_set)))

    def release_slot(self, band):
        self.slots_used[band] -= 1

    # Wake fetch into an op-list slot that no issue needs

    def wake_fetch(self):
        if self.fetch_queue and self.cycle + 1 not in self.booked[BANK_OPS]:
            thread, _ = self.fetch_queue.popleft()
            self.booked[BANK_OPS][self.cycle + 1] = "fetch"
            self.op_valid_from[thread] = self.cycle + 3

    # Stream input FIFO head

    def input_head(self):
        if not self.fifo:
            return False, False
        index, beat, _ = self.fifo[0]
        band = self.records[index]["band"]
        if beat == 0 and self.context is None:
            if not self.band_open(band):
                self.context = "discard"
            elif self.slots_used[band] < self.SLOT_CAP:
                self.slots_used[band] += 1
                self.context = "open"
            else:
                self.context = "stalled"
        elif self.context == "stalled" and self.slots_used[band] < self.SLOT_CAP:
            self.slots_used[band] += 1
            self.context = "open"
        if self.context == "open" and beat < FRAME_WORDS:
            return True, False
        return False, self.context in ("open", "discard")

    # Frame-buffer ports after the pipeline

    def frame_ports(self, write_request, popped):
        cycle = self.cycle
        output_request = (bool(self.ready_halves) and self.reads_issued < FRAME_WORDS
                          and len(self.in_flight) < self.FIFO_DEPTH + 1)
        requests = {"in": write_request, "out": output_request}
        for name, requesting in requests.items():
            if not requesting:
                self.wait_since[name] = None
            elif self.wait_since[name] is None:
                self.wait_since[name] = cycle

        grant = None
        if cycle + 1 not in self.booked[BANK_FRAME]:
            candidates = [name for name, requesting in requests.items() if requesting]
            if len(candidates) == 2:
                grant = candidates[self.port_turn]
                self.port_turn ^= 1
            elif candidates:
                grant = candidates[0]
        if grant is not None:
            self.booked[BANK_FRAME][cycle + 1] = "port"
            self.wait_since[grant] = None
            self.grant_log.append((cycle, grant))

        if grant == "in":
            popped = True
            index, beat, last = self.fifo[0]
            if last and beat == FRAME_WORDS - 1:
                record = self.records[index]
                self.complete[record["band"]].append(cycle + 2)
                self.frame_sets[record["band"]].append(record["set"])
        if grant == "out":
            band, half, frame_set = self.ready_halves[0]
            self.reads_issued += 1
            last_of_half = self.reads_issued == FRAME_WORDS
            self.in_flight.append((cycle + self.OUTPUT_LATENCY, last_of_half, band, half, frame_set))
            if last_of_half:
                self.ready_halves.popleft()
                self.reads_issued = 0
        if popped:
            index, beat, last = self.fifo.popleft()
            if last:
                band = self.records[index]["band"]
                if self.context == "open" and beat != FRAME_WORDS - 1:
                    self.at(cycle + 1, lambda: self.release_slot(band))
                self.context = None

    # Stream input handshake

    def released(self, frame_set):
        if not self.paced or frame_set == self.records[0]["set"]:
            return True
        previous = frame_set - 1
        if self.set_expected[previous] == 0:
            return True
        return previous in self.set_done_cycle and self.set_done_cycle[previous] < self.cycle

    def input_accept(self):
        if self.pin is not None:
            self.fifo.append(self.pin)
            self.pin = None
        if self.tready and self.source < len(self.beats):
            index, beat, last = self.beats[self.source]
            record = self.records[index]
            if beat > 0 or self.released(record["set"]):
                self.pin = self.beats[self.source]
                self.source += 1
                if last:
                    self.tlast_cycles[index] = self.cycle
                    if record["beats"] == FRAME_WORDS and self.band_open(record["band"]):
                        self.set_last_tlast[record["set"]] = self.cycle
        self.tready = len(self.fifo) + (self.pin is not None) <= self.FIFO_DEPTH - 1

    def result(self):
        set_cycles = {frame_set: done - self.set_last_tlast[frame_set]
                      for frame_set, done in self.set_done_cycle.items()}
        return {
            "cycles": self.cycle + 1,
            "issued": len(self.issue_log),
            "ready_cycles": self.ready_cycles,
            "issued_ready": self.issued_ready,
            "issue_rate": self.issued_ready / self.ready_cycles if self.ready_cycles else None,
            "set_cycles": set_cycles,
            "conflict_cycles": self.conflict_cycles,
            "write_throughs": self.write_throughs,
            "conflicts": dict(self.conflicts),
            "conflict_kinds": dict(self.conflict_kinds),
            "wakes": len(self.wake_cycles),
            "wake_cycles": self.wake_cycles,
            "eof_cycles": self.eof_cycles,
            "tlast_cycles": self.tlast_cycles,
            "issue_log": self.issue_log,
            "grant_log": self.grant_log,
            "active_profile": dict(self.active_profile),
            "last_beat": self.last_beat,
        }


# DISCARDED FRAMES

def frame_discarded(band, beats, enabled, threads=THREADS):
    return band >= threads or not enabled or beats != FRAME_WORDS


# Each frame is (band, beats, enabled). enabled is the band's THREAD_ENABLE bit when the first beat is
# taken, which for a frame that waited at the FIFO head is when it leaves the head. The rest of a
# frame cut by a core reset is a frame of its own.
def discarded_frames(frames, threads=THREADS):
    return sum(frame_discarded(band, beats, enabled, threads) for band, beats, enabled in frames)


# WORKLOAD FIGURES

def workload_machine(coef_banks, state_banks, threads=THREADS):
    region_words = op_region_words(threads)
    op_list = [0] * OP_LIST_WORDS
    for thread in range(threads):
        for index, word in enumerate(fir_program()):
            op_list[thread * region_words + index] = word
    return Machine(op_list, coef_banks, state_banks, threads=threads)


def workload_records(frame_sets, threads=THREADS, seed=1):
    generator = random.Random(seed)
    records = []
    for frame_set in range(frame_sets):
        bands = list(range(threads))
        generator.shuffle(bands)
        for band in bands:
            data = [generator.getrandbits(64) for _ in range(FRAME_WORDS)]
            records.append({"band": band, "beats": FRAME_WORDS, "data": data, "set": frame_set})
    return records


def run_functional(machine, records):
    outputs = []
    for record in records:
        result = machine.offer_frame(record["band"], record["data"][:record["beats"]])
        if result is not None:
            outputs.append((record["band"], result))
    return outputs


def workload_figures(records, coef_banks, state_banks, threads=THREADS):
    machine = workload_machine(coef_banks, state_banks, threads)
    run_functional(machine, records)
    schedule = Schedule(threads, machine.enable, machine.traces)
    paced = schedule.run(records, paced=True)
    sustained = schedule.run(records, paced=False)
    return machine, paced, sustained


ASSUMPTIONS = """\
Schedule model assumptions:
- One issue a cycle. Round robin starting after the last issued thread. A thread issues at
  most once every 5 cycles.
- Bank slots: reads at SEL+1, stores and CPY destinations at SEL+3. A candidate whose slot
  is booked is skipped that cycle. Coefficient and state banks are split by thread parity.
- Op list: an issue that ends an op needs the read in slot SEL+1. The op is ready for SEL
  two cycles after its fetch slot. EOF needs no fetch.
- Wake: the tracker sees the TLAST word written and wakes the thread one cycle after the
  write slot. The first op is fetched in the next free op-list slot after the wake.
- Stream input: back-to-back beats with tvalid held high. Pin register, 4-entry FIFO,
  registered tready. Every beat of a valid frame takes a frame-buffer port slot.
- Stream output: m_axis_tready held high. The 4 reads of a half start the cycle after its
  EOF issue. Each beat is on m_axis 5 cycles after its read grant, and at most 5 words are
  between grant and beat (4-entry FIFO and the output register). Reads and writes of the
  stream ports share the frame buffer round robin, after the pipeline.
- Pipeline drain is covered because the last WB and ST of a frame issue before its EOF.
- Load port and register port traffic is ignored; memories are loaded before the frames.
- Frame-set cycles = cycle of the last output beat of the set minus the cycle in which the
  set's last TLAST was accepted. Paced: each set starts after the previous set's last
  output beat. Sustained: all sets back to back, the stream stalling when a band holds two
  frames.
- Issue rate = issues in cycles with 6 or more threads active / those cycles."""


def report(frame_sets, orders, threads):
    generator = random.Random(1)
    coef_banks = [[generator.getrandbits(64) for _ in range(BANK_WORDS)] for _ in range(2)]
    state_banks = [[generator.getrandbits(64) for _ in range(BANK_WORDS)] for _ in range(2)]

    # FIR program
    for index, word in enumerate(fir_program()):
        print(f"{index:2d}  {word:08x}  {disassemble(word)}")
    per_band = program_issues(fir_program())
    print(f"FIR program: {len(fir_program())} words, {per_band} issues a band, "
          f"{per_band * threads} a frame set of {threads} bands")

    # Schedule over several band orders
    set_cycles = []
    paced_rates = []
    sustained_rates = []
    sustained_sets = []
    for seed in range(1, orders + 1):
        records = workload_records(frame_sets, threads, seed=seed)
        _, paced, sustained = workload_figures(records, coef_banks, state_banks, threads)
        set_cycles += paced["set_cycles"].values()
        paced_rates.append((paced["issued_ready"], paced["ready_cycles"]))
        sustained_rates.append((sustained["issued_ready"], sustained["ready_cycles"]))
        sustained_sets.append([sustained["set_cycles"][s] for s in sorted(sustained["set_cycles"])])

    def rate(pairs):
        issued = sum(pair[0] for pair in pairs)
        cycles = sum(pair[1] for pair in pairs)
        worst = min(pair[0] / pair[1] for pair in pairs)
        return f"{issued / cycles:.4f} ({issued}/{cycles}, lowest run {worst:.4f})"

    print(f"{orders} shuffled band orders, {frame_sets} frame sets each")
    print(f"Paced frame-set cycles: {min(set_cycles)} to {max(set_cycles)}")
    print(f"Issue rate with 6 or more threads active, paced: {rate(paced_rates)}")
    print(f"Issue rate with 6 or more threads active, sustained: {rate(sustained_rates)}")
    print(f"Sustained frame-set cycles of the first order: {sustained_sets[0]}")
    sustained_issued = sum(pair[0] for pair in sustained_rates)
    sustained_cycles = sum(pair[1] for pair in sustained_rates)
    print(f"FIGURE model_frame_set_cycles {max(set_cycles)}")
    print(f"FIGURE model_issue_permille {1000 * sustained_issued // sustained_cycles}")
    print(ASSUMPTIONS)


def main():
    parser = argparse.ArgumentParser(description="Print the schedule model's workload figures.")
    parser.add_argument("--sets", type=int, default=3, help="frame sets a run")
    parser.add_argument("--orders", type=int, default=20, help="shuffled band orders")
    parser.add_argument("--threads", type=int, default=THREADS, help="thread count")
    arguments = parser.parse_args()
    report(arguments.sets, arguments.orders, arguments.threads)
    return 0


if __name__ == "__main__":
    sys.exit(main())
