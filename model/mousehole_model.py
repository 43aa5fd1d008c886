from dataclasses import dataclass, field
from functools import lru_cache

# FLIT FORMAT
FLIT_BYTES = 256
BEAT_BYTES = 64
BEAT_BITS = 512
FLIT_BEATS = 4
TLP_BYTES = 236
DLP_BYTE = 236
CRC_BYTE = 242
FEC_BYTE = 250
DLP_BYTES = CRC_BYTE - DLP_BYTE
CRC_BYTES = FEC_BYTE - CRC_BYTE

# SEQUENCE NUMBERS
SEQ_BITS = 10
SEQ_MODULO = 1 << SEQ_BITS
WINDOW = 128

# DLP FIELDS, bit offsets in the 48 DLP bits
DLP_TYPE = 0
DLP_SEQ = 2
DLP_ACK_VALID = 12
DLP_ACK_SEQ = 13
DLP_NAK_VALID = 23
DLP_NAK_SEQ = 24
FLIT_PAYLOAD = 0
FLIT_NOP = 1

# VERDICTS
VERDICT_CLEAN = 0
VERDICT_CORRECTED = 1
VERDICT_UNCORRECTABLE = 2
VERDICT_CRC_ERROR = 3

# CRC-64, x^64 + x^4 + x^3 + x + 1, over bytes 0 to 241
CRC_POLY = 0x1B
CRC_MESSAGE_BITS = 8 * CRC_BYTE
CRC_MASK = (1 << 64) - 1

# GF(2^8) AND THE CODE
GF_POLY = 0x11D
GF_ALPHA = 2
CODEWORDS = 3
CHECK_BYTES = 2

# FLIT LOCK
LOCK_GOOD_FLITS = 2
LOCK_LOSS_FLITS = 4

# NAK MATCHING
NAK_TABLE_ENTRIES = 8

# REPLAY QUEUE
REPLAY_QUEUE_ENTRIES = 4


# FLIT AND BEATS
def flit_to_int(flit):
    return int.from_bytes(bytes(flit), "little")


def flit_from_int(value):
    return bytearray(value.to_bytes(FLIT_BYTES, "little"))


def flit_to_hex(flit):
    return f"{flit_to_int(flit):0{2 * FLIT_BYTES}x}"


def flit_from_hex(text):
    return flit_from_int(int(text, 16))


def beat_of(flit, beat):
    return int.from_bytes(bytes(flit[BEAT_BYTES * beat:BEAT_BYTES * (beat + 1)]), "little")


def beats_of(flit):
    return [beat_of(flit, beat) for beat in range(FLIT_BEATS)]


def flit_from_beats(beats):
    flit = bytearray()
    for beat in beats:
        flit += beat.to_bytes(BEAT_BYTES, "little")
    return flit


def xor_flits(first, second):
    return bytearray(a ^ b for a, b in zip(first, second))


def zero_flit():
    return bytearray(FLIT_BYTES)


# CRC
def crc_xpow(power):
    value = 1
    for _ in range(power):
        carry = value >> 63
        value = (value << 1) & CRC_MASK
        if carry:
            value ^= CRC_POLY
    return value


@lru_cache(maxsize=None)
def crc_columns():
    # Column of message bit n is x^(64 + N - 1 - n) mod P, so walk n downwards.
    columns = [0] * CRC_MESSAGE_BITS
    value = crc_xpow(64)
    for n in range(CRC_MESSAGE_BITS - 1, -1, -1):
        columns[n] = value
        carry = value >> 63
        value = (value << 1) & CRC_MASK
        if carry:
            value ^= CRC_POLY
    return columns


@lru_cache(maxsize=None)
def crc_init_term():
    value = 0
    for power in range(64):
        value ^= crc_xpow(CRC_MESSAGE_BITS + power)
    return value


@lru_cache(maxsize=None)
def crc_byte_table(index):
    # CRC change for every value of message byte index
    columns = crc_columns()[8 * index:8 * index + 8]
    table = [0] * 256
    for value in range(1, 256):
        low = value & -value
        table[value] = table[value ^ low] ^ columns[low.bit_length() - 1]
    return table


def crc_of_pattern(message):
    value = 0
    for index in range(CRC_BYTE):
        if message[index]:
            value ^= crc_byte_table(index)[message[index]]
    return value


def crc_of_message(message):
    return crc_init_term() ^ crc_of_pattern(message)


def crc_field(flit):
    return int.from_bytes(bytes(flit[CRC_BYTE:FEC_BYTE]), "little")


def set_crc_field(flit, value):
    flit[CRC_BYTE:FEC_BYTE] = value.to_bytes(CRC_BYTES, "little")


def crc_residue(flit):
    return crc_of_message(flit) ^ crc_field(flit)


def crc_residue_of_pattern(pattern):
    return crc_of_pattern(pattern) ^ crc_field(pattern)


def crc_fixup(raw_residue, pattern):
    return raw_residue ^ crc_residue_of_pattern(pattern)


# GALOIS FIELD
def gf_mul(first, second):
    product = 0
    while second:
        if second & 1:
            product ^= first
        second >>= 1
        first <<= 1
        if first & 0x100:
            first ^= GF_POLY
    return product


@lru_cache(maxsize=None)
def gf_tables():
    exp = [0] * 255
    log = [None] * 256
    value = 1
    for power in range(255):
        exp[power] = value
        log[value] = power
        value = gf_mul(value, GF_ALPHA)
    return exp, log


def gf_exp(power):
    return gf_tables()[0][power % 255]


def gf_log(value):
    return gf_tables()[1][value]


def gf_div(numerator, denominator):
    if numerator == 0:
        return 0
    return gf_exp(gf_log(numerator) - gf_log(denominator))


# CODEWORD LAYOUT
def rs_codeword(byte_index):
    return byte_index % CODEWORDS


def rs_degree(byte_index):
    return (FLIT_BYTES - 1 - byte_index) // CODEWORDS


def rs_length(codeword):
    return len(codeword_bytes(codeword))


@lru_cache(maxsize=None)
def codeword_bytes(codeword):
    # Byte indices in order of degree
    indices = [index for index in range(FLIT_BYTES) if rs_codeword(index) == codeword]
    return sorted(indices, key=rs_degree)


def byte_at(codeword, degree):
    return codeword_bytes(codeword)[degree]


def check_byte_indices(codeword):
    return codeword_bytes(codeword)[:CHECK_BYTES]


def codeword_polynomial(flit, codeword):
    return [flit[index] for index in codeword_bytes(codeword)]


# REED-SOLOMON ENCODING
@lru_cache(maxsize=None)
def rs_generator():
    # (x + 1)(x + alpha), coefficients from degree 0 up
    return [GF_ALPHA, 1 ^ GF_ALPHA, 1]


def rs_remainder(coefficients):
    generator = rs_generator()
    remainder = list(coefficients)
    for degree in range(len(remainder) - 1, CHECK_BYTES - 1, -1):
        lead = remainder[degree]
        if lead:
            for step in range(CHECK_BYTES + 1):
                remainder[degree - CHECK_BYTES + step] ^= gf_mul(lead, generator[step])
    return remainder[:CHECK_BYTES]


def rs_check_values(flit, codeword):
    data = codeword_polynomial(flit, codeword)
    data[:CHECK_BYTES] = [0] * CHECK_BYTES
    return rs_remainder(data)


def set_check_bytes(flit):
    for codeword in range(CODEWORDS):
        values = rs_check_values(flit, codeword)
        for index, value in zip(check_byte_indices(codeword), values):
            flit[index] = value


def seal(flit):
    flit = bytearray(flit)
    set_crc_field(flit, crc_of_message(flit))
    set_check_bytes(flit)
    return flit


def seal_pattern(pattern):
    # A change of bytes 0 to 241 and the CRC and check bytes that follow it, with no CRC constant.
    pattern = bytearray(pattern)
    set_crc_field(pattern, crc_of_pattern(pattern))
    set_check_bytes(pattern)
    return pattern


# SYNDROMES AND CORRECTION
def syndromes(flit, codeword):
    s0 = 0
    s1 = 0
    exp, log = gf_tables()
    for degree, value in enumerate(codeword_polynomial(flit, codeword)):
        if value:
            s0 ^= value
            s1 ^= exp[(log[value] + degree) % 255]
    return s0, s1


@dataclass(frozen=True)
class CodewordResult:
    status: str  # clean, corrected or uncorrectable
    degree: int = 0
    value: int = 0


def decode_codeword(s0, s1, length):
    if s0 == 0 and s1 == 0:
        return CodewordResult("clean")
    if s0 == 0 or s1 == 0:
        return CodewordResult("uncorrectable")
    degree = (gf_log(s1) - gf_log(s0)) % 255
    if degree >= length:
        return CodewordResult("uncorrectable")
    return CodewordResult("corrected", degree, s0)


def correction_pattern(results):
    pattern = zero_flit()
    for codeword, result in enumerate(results):
        if result.status == "corrected":
            pattern[byte_at(codeword, result.degree)] = result.value
    return pattern


# DLP
@dataclass(frozen=True)
class Dlp:
    type: int = FLIT_PAYLOAD
    seq: int = 0
    ackv: int = 0
    ack: int = 0
    nakv: int = 0
    nak: int = 0


def dlp_to_int(dlp):
    value = dlp.type << DLP_TYPE
    value |= dlp.seq << DLP_SEQ
    value |= dlp.ackv << DLP_ACK_VALID
    value |= dlp.ack << DLP_ACK_SEQ
    value |= dlp.nakv << DLP_NAK_VALID
    value |= dlp.nak << DLP_NAK_SEQ
    return value


def dlp_field(value, offset, width):
    return (value >> offset) & ((1 << width) - 1)


def dlp_from_int(value):
    kind = dlp_field(value, DLP_TYPE, 2)
    if kind not in (FLIT_PAYLOAD, FLIT_NOP):
        return None
    return Dlp(
        type=kind,
        seq=dlp_field(value, DLP_SEQ, SEQ_BITS),
        ackv=dlp_field(value, DLP_ACK_VALID, 1),
        ack=dlp_field(value, DLP_ACK_SEQ, SEQ_BITS),
        nakv=dlp_field(value, DLP_NAK_VALID, 1),
        nak=dlp_field(value, DLP_NAK_SEQ, SEQ_BITS),
    )


def dlp_bytes(dlp):
    return dlp_to_int(dlp).to_bytes(DLP_BYTES, "little")


def flit_dlp_int(flit):
    return int.from_bytes(bytes(flit[DLP_BYTE:CRC_BYTE]), "little")


def decode_dlp(flit):
    return dlp_from_int(flit_dlp_int(flit))


def payload_dlp(seq, ack=None):
    if ack is None:
        return Dlp(FLIT_PAYLOAD, seq)
    return Dlp(FLIT_PAYLOAD, seq, 1, ack)


def nop_dlp(ack=None, nak=None):
    ackv = 0 if ack is None else 1
    nakv = 0 if nak is None else 1
    return Dlp(FLIT_NOP, 0, ackv, ack or 0, nakv, nak or 0)


# FLIT ENCODING
def encode_flit(tlp, dlp):
    if len(tlp) != TLP_BYTES:
        raise ValueError("a flit takes 236 TLP bytes")
    flit = zero_flit()
    flit[:TLP_BYTES] = tlp
    flit[DLP_BYTE:CRC_BYTE] = dlp_bytes(dlp)
    return seal(flit)


def encode_nop(dlp):
    return encode_flit(bytes(TLP_BYTES), dlp)


# RECEIVE CHECK AND VERDICT
@dataclass
class RxResult:
    verdict: int
    flit: bytearray  # corrected flit
    corrected: int  # one bit a codeword
    failed: int  # one bit a codeword
    pattern: bytearray  # correction applied
    crc_ok: bool
    dlp: Dlp = None  # good flits only

    @property
    def good(self):
        return self.verdict in (VERDICT_CLEAN, VERDICT_CORRECTED)


def verdict_of(corrected, failed, crc_ok):
    if failed:
        return VERDICT_UNCORRECTABLE
    if not crc_ok:
        return VERDICT_CRC_ERROR
    if corrected:
        return VERDICT_CORRECTED
    return VERDICT_CLEAN


def receive_flit(received):
    # Correctable codewords are corrected whatever the verdict, and uncorrectable ones pass as received.
    results = [decode_codeword(*syndromes(received, codeword), rs_length(codeword)) for codeword in range(CODEWORDS)]
    corrected = sum(1 << codeword for codeword, result in enumerate(results) if result.status == "corrected")
    failed = sum(1 << codeword for codeword, result in enumerate(results) if result.status == "uncorrectable")
    pattern = correction_pattern(results)
    flit = xor_flits(received, pattern)
    crc_ok = crc_fixup(crc_residue(received), pattern) == 0
    verdict = verdict_of(corrected, failed, crc_ok)
    result = RxResult(verdict, flit, corrected, failed, pattern, crc_ok)
    if result.good:
        result.dlp = decode_dlp(flit)
    return result


# SCHEDULE ENTRIES
@dataclass(frozen=True)
class ScheduleEntry:
    next: int = 0
    last: int = 1
    replays: int = 0
    nops: int = 0
    first: int = 0
    period: int = 1
    count: int = 1
    symbols: tuple = ()  # up to four (byte, value) pairs


def entry_to_int(entry):
    value = entry.next
    value |= entry.last << 8
    value |= entry.replays << 9
    value |= entry.nops << 10
    value |= entry.first << 16
    value |= entry.period << 32
    value |= entry.count << 48
    for slot, (index, xor) in enumerate(entry.symbols):
        value |= index << (64 + 16 * slot)
        value |= xor << (72 + 16 * slot)
    return value


def entry_from_int(value):
    symbols = []
    for slot in range(4):
        index = (value >> (64 + 16 * slot)) & 0xFF
        xor = (value >> (72 + 16 * slot)) & 0xFF
        symbols.append((index, xor))
    return ScheduleEntry(
        next=value & 0xFF,
        last=(value >> 8) & 1,
        replays=(value >> 9) & 1,
        nops=(value >> 10) & 1,
        first=(value >> 16) & 0xFFFF,
        period=(value >> 32) & 0xFFFF,
        count=(value >> 48) & 0xFF,
        symbols=tuple(symbols),
    )


def entry_pattern(entry):
    # Two symbols of one entry on one byte are XORed.
    pattern = zero_flit()
    for index, xor in entry.symbols:
        pattern[index] ^= xor
    return pattern


def entry_period(entry):
    return entry.period or 1


def entry_count(entry):
    return entry.count or 1


def is_eligible(entry, kind):
    if kind == "payload":
        return True
    if kind == "replay":
        return bool(entry.replays)
    if kind == "nop":
        return bool(entry.nops)
    raise ValueError(kind)


# ERROR INJECTION
def symbols_per_codeword(pattern):
    return [sum(1 for index in codeword_bytes(codeword) if pattern[index]) for codeword in range(CODEWORDS)]


def made_uncorrectable(pattern):
    return any(count >= 2 for count in symbols_per_codeword(pattern))


class Generator:
    def __init__(self, schedule):
        self.schedule = schedule
        self.running = False
        self.entry_index = 0
        self.loaded = None
        self.eligible = 0
        self.injections = 0

    def start(self, entry_index):
        self.running = True
        self.load(entry_index)

    def load(self, entry_index):
        # A loaded entry is held, so a later schedule write takes effect at its next load
        self.entry_index = entry_index
        self.loaded = entry_from_int(self.schedule[entry_index])
        self.eligible = 0
        self.injections = 0

    @property
    def entry(self):
        return self.loaded

    def is_due(self, entry):
        offset = self.eligible - entry.first
        return offset >= 0 and offset % entry_period(entry) == 0

    def advance(self, entry):
        self.injections += 1
        if self.injections < entry_count(entry):
            return
        if entry.last:
            self.running = False
        else:
            self.load(entry.next)

    def step(self, kind):
        # Pattern for one flit, or None
        if not self.running:
            return None
        entry = self.entry
        if not is_eligible(entry, kind):
            return None
        due = self.is_due(entry)
        self.eligible += 1
        if not due:
            return None
        self.advance(entry)
        return entry_pattern(entry)


@dataclass
class InjectResult:
    flit: bytearray
    pattern: bytearray
    injected: bool
    uncorrectable: bool
    record: int = None  # sequence number sent for NAK matching


class Injector:
    def __init__(self, generators=4, schedule=None):
        self.schedule = schedule if schedule is not None else [0] * 256
        self.generators = [Generator(self.schedule) for _ in range(generators)]
        self.enabled = True
        self.count_correctable = 0
        self.count_uncorrectable = 0

    def start(self, generator, entry_index):
        self.generators[generator].start(entry_index)

    def combined_pattern(self, kind):
        pattern = zero_flit()
        for generator in self.generators:
            part = generator.step(kind)
            if part is not None:
                pattern = xor_flits(pattern, part)
        return pattern

    def process(self, flit, kind, seq=None):
        # Generators stand still while injection is disabled.
        if not self.enabled:
            return InjectResult(bytearray(flit), zero_flit(), False, False)
        pattern = self.combined_pattern(kind)
        injected = any(pattern)
        uncorrectable = injected and made_uncorrectable(pattern)
        record = None
        if uncorrectable and kind != "nop":
            record = seq
        if injected and uncorrectable:
            self.count_uncorrectable += 1
        elif injected:
            self.count_correctable += 1
        return InjectResult(xor_flits(flit, pattern), pattern, injected, uncorrectable, record)


# ACK REFRESH OF A REPLAYED FLIT
ACK_FIELD_BITS = 1 + SEQ_BITS


def ack_field(ackv, ack):
    # The eleven ACK bits as they sit in DLP bits 22 to 12
    return (ack << 1) | ackv


@lru_cache(maxsize=None)
def ack_refresh_columns():
    # Beat 3 change for each of the eleven ACK bits, DLP, CRC and check bytes together
    columns = []
    for bit in range(ACK_FIELD_BITS):
        pattern = zero_flit()
        pattern[DLP_BYTE:CRC_BYTE] = (1 << (DLP_ACK_VALID + bit)).to_bytes(DLP_BYTES, "little")
        columns.append(beat_of(seal_pattern(pattern), 3))
    return tuple(columns)


def refresh_beat3(beat3, ackv, ack):
    old_field = dlp_field(beat3 >> (8 * (DLP_BYTE - 3 * BEAT_BYTES)), DLP_ACK_VALID, ACK_FIELD_BITS)
    change = old_field ^ ack_field(ackv, ack)
    for bit, column in enumerate(ack_refresh_columns()):
        if (change >> bit) & 1:
            beat3 ^= column
    return beat3


def refresh_flit(flit, ackv, ack):
    beats = beats_of(flit)
    beats[3] = refresh_beat3(beats[3], ackv, ack)
    return flit_from_beats(beats)


# HOST STREAM
def tlp_of_flit(stream, flit_number):
    # Flit f takes stream bytes 236f to 236f + 235
    start = TLP_BYTES * flit_number
    return bytes(stream[start:start + TLP_BYTES])


def last_host_beat(flit_number):
    # Host beat that holds the flit's last TLP byte
    return (TLP_BYTES * flit_number + TLP_BYTES - 1) // BEAT_BYTES


# PACING
class PacingCredit:
    def __init__(self, flits=8, cycles=36):
        self.flits = flits
        self.cycles = cycles or 4
        self.credit = self.cycles

    @property
    def ceiling(self):
        return self.cycles + self.flits - 1

    def may_start(self):
        return self.flits != 0 and self.credit >= self.cycles

    def cycle(self, start):
        # Growth and the start's charge land in the same cycle
        if start and not self.may_start():
            raise RuntimeError("flit started without credit")
        charge = self.cycles if start else 0
        self.credit = min(self.credit - charge + self.flits, self.ceiling)


def paced_starts(flits, cycles, total_cycles):
    # Start cycles of a transmitter that always has a flit to send, four cycles a slot
    pacing = PacingCredit(flits, cycles)
    starts = []
    busy_until = 0
    for cycle in range(total_cycles):
        start = cycle >= busy_until and pacing.may_start()
        if start:
            starts.append(cycle)
            busy_until = cycle + FLIT_BEATS
        pacing.cycle(start)
    return starts


# REPLAY TIMER
class ReplayTimer:
    def __init__(self, timeout=0x400):
        self.timeout = timeout
        self.count = 0

    def cycle(self, outstanding, ack_progress):
        # True in the cycle that the oldest outstanding flit is to be replayed
        if self.timeout == 0 or not outstanding or ack_progress:
            self.count = 0
            return False
        self.count += 1
        if self.count < self.timeout:
            return False
        self.count = 0
        return True


# SEQUENCE ARITHMETIC
def seq_add(seq, step):
    return (seq + step) % SEQ_MODULO


def seq_distance(start, end):
    return (end - start) % SEQ_MODULO


# TRANSMIT WINDOW AND REPLAY QUEUE
class TxWindow:
    def __init__(self):
        self.next_seq = 0
        self.oldest = 0
        self.replay_queue = []

    @property
    def outstanding(self):
        return seq_distance(self.oldest, self.next_seq)

    @property
    def full(self):
        return self.outstanding >= WINDOW

    def is_outstanding(self, seq):
        return seq_distance(self.oldest, seq) < self.outstanding

    def take_seq(self):
        if self.full:
            raise RuntimeError("window full")
        seq = self.next_seq
        self.next_seq = seq_add(seq, 1)
        return seq

    def partner_ack(self, ack):
        if not self.is_outstanding(ack):
            return False
        self.oldest = seq_add(ack, 1)
        self.replay_queue = [seq for seq in self.replay_queue if self.is_outstanding(seq)]
        return True

    def partner_nak(self, seq):
        if not self.is_outstanding(seq):
            return "ignored"
        if seq in self.replay_queue:
            return "queued already"
        if len(self.replay_queue) >= REPLAY_QUEUE_ENTRIES:
            return "dropped"
        self.replay_queue.append(seq)
        return "queued"

    def replay_timeout(self):
        if self.outstanding:
            return self.partner_nak(self.oldest)
        return "ignored"

    def next_replay(self):
        return self.replay_queue.pop(0) if self.replay_queue else None


# NAK MATCHING
@dataclass
class NakEntry:
    seq: int
    naked: bool = False


class NakTable:
    def __init__(self):
        self.entries = []
        self.matched = 0
        self.unmatched = 0
        self.missed = 0
        self.events = []  # (code, seq) logged

    def find(self, seq):
        for entry in self.entries:
            if entry.seq == seq:
                return entry
        return None

    def record(self, seq):
        # A number already held is made new again, so the NAK for the new loss counts.
        entry = self.find(seq)
        if entry is not None:
            self.entries.remove(entry)
        self.entries.append(NakEntry(seq))
        if len(self.entries) > NAK_TABLE_ENTRIES:
            self.entries.pop(0)

    def partner_nak(self, seq):
        entry = self.find(seq)
        if entry is None:
            self.unmatched += 1
            self.events.append(("unmatched", seq))
            return "unmatched"
        if entry.naked:
            return "repeated"
        entry.naked = True
        self.matched += 1
        return "matched"

    def partner_ack(self, ack):
        retired = [entry for entry in self.entries if seq_distance(entry.seq, ack) < WINDOW]
        for entry in retired:
            self.entries.remove(entry)
            if not entry.naked:
                self.missed += 1
                self.events.append(("missed", entry.seq))
        return [entry.seq for entry in retired]


# OWN RECEIVE SEQUENCE
class RxSequence:
    def __init__(self):
        self.expected = 0
        self.received = set()  # numbers ahead of the expected one
        self.nak_sent_for = None
        self.ack_valid = False

    @property
    def ack(self):
        return seq_add(self.expected, -1)

    def request_nak(self):
        if self.nak_sent_for == self.expected:
            return []
        self.nak_sent_for = self.expected
        return [("nak", self.expected)]

    def good_payload(self, seq):
        ahead = seq_distance(self.expected, seq)
        if ahead == 0:
            self.expected = seq_add(self.expected, 1)
            while self.expected in self.received:
                self.received.remove(self.expected)
                self.expected = seq_add(self.expected, 1)
            self.ack_valid = True
            return [("ack", self.ack)]
        if ahead <= WINDOW:
            self.received.add(seq)
            return self.request_nak()
        return [("ack", self.ack)] if self.ack_valid else []

    def bad_flit(self):
        return self.request_nak()


# FLIT LOCK
@dataclass
class Report:
    result: RxResult
    first_beat: int  # index of the flit's first valid beat


@dataclass
class Window:
    result: RxResult
    first_beat: int
    ready: int  # cycle of its verdict
    report: bool  # framed while locked
    search: bool  # framed while unlocked


class FlitLock:
    # The verdict of a window is known latency cycles after its last beat. A window is searched only when it was
    # framed while unlocked and after the last slip, and reported only when it was framed while locked and the lock
    # still holds at its verdict.
    def __init__(self, latency=0):
        self.latency = latency
        self.locked = False
        self.good_run = 0
        self.bad_run = 0
        self.slip_pending = False
        self.beats = []
        self.report_flag = False
        self.search_flag = False
        self.first_beat = 0
        self.in_flight = []
        self.time = 0
        self.beat_count = 0
        self.reports = []
        self.events = []  # (event, first beat of the deciding flit)
        self.lock_lost = 0

    def beat(self, value):
        self.cycle(True, value)

    def idle(self, cycles):
        for _ in range(cycles):
            self.cycle(False, 0)

    def cycle(self, valid, value):
        if valid:
            self.accept(value)
        while self.in_flight and self.in_flight[0].ready <= self.time:
            self.decide(self.in_flight.pop(0))
        self.time += 1

    def accept(self, value):
        # A slip drops the next valid beat, which moves every later window by one beat.
        index = self.beat_count
        self.beat_count += 1
        if self.slip_pending:
            self.slip_pending = False
            return
        if not self.beats:
            self.first_beat = index
            self.report_flag = self.locked
            self.search_flag = not self.locked
        self.beats.append(value)
        if len(self.beats) < FLIT_BEATS:
            return
        result = receive_flit(flit_from_beats(self.beats))
        window = Window(result, self.first_beat, self.time + self.latency, self.report_flag, self.search_flag)
        self.in_flight.append(window)
        self.beats = []

    def stop_search(self):
        for window in self.in_flight:
            window.search = False
        self.search_flag = False

    def decide(self, window):
        if window.report and self.locked:
            self.locked_flit(window)
        elif window.search and not self.locked:
            self.unlocked_flit(window)

    def unlocked_flit(self, window):
        if not window.result.good:
            self.good_run = 0
            self.slip_pending = True
            self.stop_search()
            return
        self.good_run += 1
        if self.good_run >= LOCK_GOOD_FLITS:
            self.locked = True
            self.good_run = 0
            self.bad_run = 0
            self.events.append(("lock acquired", window.first_beat))

    def locked_flit(self, window):
        self.reports.append(Report(window.result, window.first_beat))
        if window.result.good:
            self.bad_run = 0
            return
        self.bad_run += 1
        if self.bad_run >= LOCK_LOSS_FLITS:
            self.locked = False
            self.bad_run = 0
            self.lock_lost += 1
            self.events.append(("lock lost", window.first_beat))


# EVENT LOG
EVENT_UNCORRECTABLE = 1
EVENT_CRC_ERROR = 2
EVENT_NAK_UNMATCHED = 3
EVENT_NAK_MISSED = 4
EVENT_LOCK_ACQUIRED = 5
EVENT_LOCK_LOST = 6


def event_record(time, code, verdict=0, seq=0, corrected=0, failed=0):
    value = time & 0xFFFFFFFF
    value |= code << 32
    value |= verdict << 36
    value |= seq << 38
    value |= corrected << 48
    value |= failed << 51
    return value


def flit_event(time, result):
    # Event of a reported flit that is not good, or None
    if result.verdict == VERDICT_UNCORRECTABLE:
        code = EVENT_UNCORRECTABLE
    elif result.verdict == VERDICT_CRC_ERROR:
        code = EVENT_CRC_ERROR
    else:
        return None
    return event_record(time, code, result.verdict, 0, result.corrected, result.failed)


def log_enabled(mask, code):
    return bool((mask >> (code - 1)) & 1)


# LINK MONITOR
def partner_messages(dlp):
    # A NAK field in a payload flit is not read, since only NOP flits carry NAKs.
    messages = []
    if dlp is None:
        return messages
    if dlp.ackv:
        messages.append(("ack", dlp.ack))
    if dlp.type == FLIT_NOP and dlp.nakv:
        messages.append(("nak", dlp.nak))
    return messages


VERDICT_NAMES = ("clean", "corrected", "uncorrectable", "crc error")


class LinkMonitor:
    def __init__(self):
        self.naks = NakTable()
        self.sequence = RxSequence()
        self.verdicts = {name: 0 for name in VERDICT_NAMES}
        self.to_transmitter = []  # partner ack and nak, our ack and nak to send

    def made_uncorrectable(self, seq):
        self.naks.record(seq)

    def flit(self, result):
        # One reported flit, in order
        self.verdicts[VERDICT_NAMES[result.verdict]] += 1
        if not result.good:
            self.send(self.sequence.bad_flit())
            return
        for kind, seq in partner_messages(result.dlp):
            self.to_transmitter.append(("partner " + kind, seq))
            if kind == "ack":
                self.naks.partner_ack(seq)
            else:
                self.naks.partner_nak(seq)
        if result.dlp is not None and result.dlp.type == FLIT_PAYLOAD:
            self.send(self.sequence.good_payload(result.dlp.seq))

    def send(self, requests):
        self.to_transmitter += [("send " + kind, seq) for kind, seq in requests]
