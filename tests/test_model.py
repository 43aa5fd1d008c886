import random
import re
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import make_cases  # noqa: E402
import mousehole_model as model  # noqa: E402


@pytest.fixture
def rng():
    return random.Random(1936)


def random_tlp(rng):
    return bytes(rng.randrange(256) for _ in range(model.TLP_BYTES))


def random_dlp(rng):
    fields = [rng.randrange(2), rng.randrange(1024), rng.randrange(2), rng.randrange(1024), rng.randrange(2)]
    return model.Dlp(*fields, rng.randrange(1024))


def random_flit(rng):
    return model.encode_flit(random_tlp(rng), random_dlp(rng))


def single_symbol(index, value):
    pattern = model.zero_flit()
    pattern[index] = value
    return pattern


# CONSTANTS AGAINST THE PACKAGE
def package_constant(name):
    text = (ROOT / "rtl" / "mousehole_pkg.sv").read_text()
    match = re.search(rf"localparam\b[^;=]*\b{name}\s*=\s*([^;]+);", text)
    if match is None:
        raise AssertionError(f"{name} not found in the package")
    literal = match.group(1).strip().replace("_", "")
    if "'" not in literal:
        return int(literal)
    base, digits = literal.split("'")[1][0].lower(), literal.split("'")[1][1:]
    return int(digits, {"h": 16, "d": 10, "b": 2}[base])


@pytest.mark.parametrize(
    "name",
    ["CRC_POLY", "GF_POLY", "FLIT_BYTES", "TLP_BYTES", "DLP_BYTE", "CRC_BYTE", "FEC_BYTE", "SEQ_BITS", "WINDOW",
     "DLP_TYPE", "DLP_SEQ", "DLP_ACK_VALID", "DLP_ACK_SEQ", "DLP_NAK_VALID", "DLP_NAK_SEQ", "FLIT_PAYLOAD", "FLIT_NOP",
     "VERDICT_CLEAN", "VERDICT_CORRECTED", "VERDICT_UNCORRECTABLE", "VERDICT_CRC_ERROR", "EVENT_UNCORRECTABLE",
     "EVENT_CRC_ERROR", "EVENT_NAK_UNMATCHED", "EVENT_NAK_MISSED", "EVENT_LOCK_ACQUIRED", "EVENT_LOCK_LOST"],
)
def test_constants_match_package(name):
    assert getattr(model, name) == package_constant(name)


# CRC
def serial_crc(message):
    # Shift register, all ones at the start, message bit n = bit n%8 of byte n/8 in order of n
    register = model.CRC_MASK
    for n in range(model.CRC_MESSAGE_BITS):
        bit = (message[n // 8] >> (n % 8)) & 1
        feedback = (register >> 63) ^ bit
        register = (register << 1) & model.CRC_MASK
        if feedback:
            register ^= model.CRC_POLY
    return register


def polynomial_crc(message):
    # C(x) = (x^N I(x) + x^64 M(x)) mod P(x) with integers as GF(2) polynomials
    size = model.CRC_MESSAGE_BITS
    message_polynomial = 0
    for n in range(size):
        if (message[n // 8] >> (n % 8)) & 1:
            message_polynomial |= 1 << (size - 1 - n)
    value = (model.CRC_MASK << size) ^ (message_polynomial << 64)
    poly = (1 << 64) | model.CRC_POLY
    for degree in range(value.bit_length() - 1, 63, -1):
        if (value >> degree) & 1:
            value ^= poly << (degree - 64)
    return value


def test_crc_matches_serial_register_and_definition(rng):
    messages = [bytes(model.CRC_BYTE), bytes([0xFF] * model.CRC_BYTE)]
    messages += [bytes(rng.randrange(256) for _ in range(model.CRC_BYTE)) for _ in range(3)]
    for message in messages:
        expected = polynomial_crc(message)
        assert model.crc_of_message(message) == expected
        assert serial_crc(message) == expected


def test_crc_is_linear_apart_from_its_constant(rng):
    for _ in range(10):
        first = bytes(rng.randrange(256) for _ in range(model.CRC_BYTE))
        second = bytes(rng.randrange(256) for _ in range(model.CRC_BYTE))
        both = bytes(a ^ b for a, b in zip(first, second))
        assert model.crc_of_message(both) == model.crc_of_message(first) ^ model.crc_of_pattern(second)


def test_crc_field_byte_order():
    flit = model.zero_flit()
    model.set_crc_field(flit, 0x0102030405060708)
    assert list(flit[model.CRC_BYTE:model.FEC_BYTE]) == [8, 7, 6, 5, 4, 3, 2, 1]


# GALOIS FIELD AND CODE
def test_alpha_is_primitive():
    powers = {model.gf_exp(power) for power in range(255)}
    assert len(powers) == 255
    assert model.gf_exp(8) == model.GF_POLY & 0xFF


def test_generator_roots():
    generator = model.rs_generator()
    for root in (1, model.GF_ALPHA):
        value = 0
        for degree, coefficient in enumerate(generator):
            value ^= model.gf_mul(coefficient, model.gf_exp(model.gf_log(root) * degree))
        assert value == 0


def test_codeword_layout():
    assert [model.rs_length(codeword) for codeword in range(3)] == [86, 85, 85]
    assert model.check_byte_indices(0) == [255, 252]
    assert model.check_byte_indices(1) == [253, 250]
    assert model.check_byte_indices(2) == [254, 251]
    for index in range(model.FLIT_BYTES):
        assert model.byte_at(model.rs_codeword(index), model.rs_degree(index)) == index


def test_encode_gives_zero_syndromes_and_crc(rng):
    for _ in range(20):
        flit = random_flit(rng)
        assert all(model.syndromes(flit, codeword) == (0, 0) for codeword in range(3))
        assert model.crc_residue(flit) == 0
        assert model.receive_flit(flit).verdict == model.VERDICT_CLEAN


def test_check_bytes_follow_from_data_syndromes(rng):
    # r1 = (S0 + S1) / (1 + alpha), r0 = S0 + r1, over the data part alone
    for _ in range(10):
        flit = random_flit(rng)
        for codeword in range(3):
            data = bytearray(flit)
            for index in model.check_byte_indices(codeword):
                data[index] = 0
            s0, s1 = model.syndromes(data, codeword)
            r1 = model.gf_div(s0 ^ s1, 1 ^ model.GF_ALPHA)
            r0 = s0 ^ r1
            low, high = model.check_byte_indices(codeword)
            assert (flit[low], flit[high]) == (r0, r1)


# CORRECTION AND VERDICTS
def test_every_single_symbol_error_is_corrected(rng):
    flit = random_flit(rng)
    for index in range(model.FLIT_BYTES):
        result = model.receive_flit(model.xor_flits(flit, single_symbol(index, rng.randrange(1, 256))))
        assert result.verdict == model.VERDICT_CORRECTED
        assert result.flit == flit
        assert result.corrected == 1 << model.rs_codeword(index)
        assert result.failed == 0


def test_every_error_value_is_corrected(rng):
    flit = random_flit(rng)
    for index in (0, 1, 2, 241, 242, 249, 250, 255):
        for value in range(1, 256):
            result = model.receive_flit(model.xor_flits(flit, single_symbol(index, value)))
            assert result.verdict == model.VERDICT_CORRECTED
            assert result.flit == flit


def test_one_symbol_in_each_codeword_is_corrected(rng):
    flit = random_flit(rng)
    for _ in range(20):
        pattern = model.zero_flit()
        for codeword in range(3):
            pattern[rng.choice(model.codeword_bytes(codeword))] = rng.randrange(1, 256)
        result = model.receive_flit(model.xor_flits(flit, pattern))
        assert result.verdict == model.VERDICT_CORRECTED
        assert result.corrected == 0b111
        assert result.flit == flit


def test_crc_fixup_equals_crc_of_corrected_flit(rng):
    flit = random_flit(rng)
    for _ in range(30):
        received = bytearray(flit)
        for _ in range(rng.randrange(1, 5)):
            received[rng.randrange(model.FLIT_BYTES)] ^= rng.randrange(1, 256)
        result = model.receive_flit(received)
        assert result.crc_ok == (model.crc_residue(result.flit) == 0)


def test_crc_fixup_is_linear(rng):
    for _ in range(10):
        received = bytearray(rng.randrange(256) for _ in range(model.FLIT_BYTES))
        pattern = bytearray(rng.randrange(256) for _ in range(model.FLIT_BYTES))
        fixed = model.crc_fixup(model.crc_residue(received), pattern)
        assert fixed == model.crc_residue(model.xor_flits(received, pattern))


def test_two_symbols_in_one_codeword_are_never_passed(rng):
    flit = random_flit(rng)
    seen = set()
    for _ in range(150):
        codeword = rng.randrange(3)
        first, second = rng.sample(model.codeword_bytes(codeword), 2)
        pattern = single_symbol(first, rng.randrange(1, 256))
        pattern[second] = rng.randrange(1, 256)
        verdict = model.receive_flit(model.xor_flits(flit, pattern)).verdict
        assert verdict in (model.VERDICT_UNCORRECTABLE, model.VERDICT_CRC_ERROR)
        seen.add(verdict)
    assert seen == {model.VERDICT_UNCORRECTABLE, model.VERDICT_CRC_ERROR}


def test_codeword_change_is_seen_by_crc_only(rng):
    flit = random_flit(rng)
    for codeword in range(3):
        degree = rng.randrange(model.rs_length(codeword) - 2)
        pattern = make_cases.codeword_change(codeword, degree, rng.randrange(1, 256))
        result = model.receive_flit(model.xor_flits(flit, pattern))
        assert (result.corrected, result.failed) == (0, 0)
        assert result.verdict == model.VERDICT_CRC_ERROR


def test_all_zero_flit_fails_crc():
    result = model.receive_flit(model.zero_flit())
    assert (result.corrected, result.failed) == (0, 0)
    assert result.verdict == model.VERDICT_CRC_ERROR
    assert result.dlp is None


def test_verdict_table():
    assert model.verdict_of(0, 0, True) == model.VERDICT_CLEAN
    assert model.verdict_of(0b010, 0, True) == model.VERDICT_CORRECTED
    assert model.verdict_of(0b010, 0b100, True) == model.VERDICT_UNCORRECTABLE
    assert model.verdict_of(0, 0b001, False) == model.VERDICT_UNCORRECTABLE
    assert model.verdict_of(0b001, 0, False) == model.VERDICT_CRC_ERROR
    assert model.verdict_of(0, 0, False) == model.VERDICT_CRC_ERROR


# DLP
def test_dlp_bit_positions():
    dlp = model.Dlp(model.FLIT_NOP, 0, 1, 0x155, 1, 0x2AA)
    value = 1 | (1 << 12) | (0x155 << 13) | (1 << 23) | (0x2AA << 24)
    assert model.dlp_to_int(dlp) == value
    assert model.dlp_bytes(dlp) == value.to_bytes(6, "little")
    assert model.dlp_to_int(model.payload_dlp(0x3FF)) == 0x3FF << 2


def test_dlp_round_trip(rng):
    for _ in range(50):
        dlp = random_dlp(rng)
        flit = model.encode_flit(random_tlp(rng), dlp)
        assert model.decode_dlp(flit) == dlp
        assert model.receive_flit(flit).dlp == dlp


def test_reserved_flit_types_have_no_dlp():
    for kind in (2, 3):
        assert model.dlp_from_int(kind | (5 << 2)) is None


# ACK REFRESH
def test_ack_refresh_equals_full_encode(rng):
    for _ in range(20):
        tlp = random_tlp(rng)
        seq = rng.randrange(1024)
        stored = model.encode_flit(tlp, model.payload_dlp(seq, rng.randrange(1024)))
        ack = rng.randrange(1024)
        ackv = rng.randrange(2)
        fresh = model.encode_flit(tlp, model.Dlp(model.FLIT_PAYLOAD, seq, ackv, ack))
        assert model.refresh_flit(stored, ackv, ack) == fresh
        assert model.beats_of(fresh)[:3] == model.beats_of(stored)[:3]


def test_ack_refresh_columns_lie_in_beat3():
    for column in model.ack_refresh_columns():
        flit = model.flit_from_beats([0, 0, 0, column])
        assert all(value == 0 for value in flit[:model.DLP_BYTE])
        assert model.receive_flit(model.xor_flits(model.zero_flit(), flit)).corrected == 0


# INJECTION
def schedule_with(*entries):
    schedule = [0] * 256
    for index, entry in entries:
        schedule[index] = model.entry_to_int(entry)
    return schedule


def test_schedule_entry_fields():
    entry = model.ScheduleEntry(7, 0, 1, 0, 0x1234, 0x5678, 0x9A, ((10, 0x11), (20, 0x22), (30, 0x33), (255, 0xFF)))
    value = model.entry_to_int(entry)
    assert value & 0xFF == 7
    assert (value >> 9) & 1 == 1
    assert (value >> 16) & 0xFFFF == 0x1234
    assert (value >> 32) & 0xFFFF == 0x5678
    assert (value >> 48) & 0xFF == 0x9A
    assert (value >> 64) & 0xFFFF == 0x110A
    assert value >> 112 == 0xFFFF
    assert model.entry_from_int(value) == entry


def test_generator_first_period_count_and_chain():
    first_entry = model.ScheduleEntry(next=3, last=0, first=2, period=3, count=2, symbols=((5, 0x01),))
    second_entry = model.ScheduleEntry(next=0, last=1, first=0, period=0, count=0, symbols=((6, 0x02),))
    generator = model.Generator(schedule_with((1, first_entry), (3, second_entry)))
    generator.start(1)
    hits = [generator.step("payload") is not None for _ in range(10)]
    assert hits == [False, False, True, False, False, True, True, False, False, False]
    assert not generator.running


def test_generator_holds_its_loaded_entry():
    entry = model.ScheduleEntry(next=0, last=0, first=1, period=1, count=2, symbols=((5, 0x01),))
    rewritten = model.ScheduleEntry(next=0, last=1, first=0, period=0, count=0, symbols=((6, 0x02),))
    schedule = schedule_with((0, entry))
    generator = model.Generator(schedule)
    generator.start(0)
    schedule[0] = model.entry_to_int(rewritten)
    patterns = [generator.step("payload") for _ in range(4)]
    assert patterns[0] is None
    assert patterns[1][5] == 0x01 and patterns[2][5] == 0x01
    assert patterns[3][6] == 0x02 and not generator.running


def test_generator_eligibility():
    entry = model.ScheduleEntry(last=1, replays=1, nops=0, first=1, count=1, symbols=((0, 1),))
    generator = model.Generator(schedule_with((0, entry)))
    generator.start(0)
    assert generator.step("nop") is None
    assert generator.step("replay") is None
    assert generator.step("nop") is None
    assert generator.step("replay") is not None


def test_made_uncorrectable_rule():
    assert not model.made_uncorrectable(single_symbol(0, 1))
    assert not model.made_uncorrectable(model.xor_flits(single_symbol(0, 1), single_symbol(1, 1)))
    assert model.made_uncorrectable(model.xor_flits(single_symbol(0, 1), single_symbol(3, 1)))
    assert model.made_uncorrectable(model.xor_flits(single_symbol(250, 1), single_symbol(253, 9)))


def test_injector_records_payload_flits_made_uncorrectable(rng):
    entry = model.ScheduleEntry(last=1, replays=1, nops=1, count=3, symbols=((0, 0x10), (3, 0x20)))
    injector = model.Injector(2, schedule_with((0, entry)))
    injector.start(0, 0)
    flit = random_flit(rng)
    outcomes = [injector.process(flit, kind, seq) for kind, seq in (("nop", None), ("payload", 9), ("replay", 4))]
    assert [outcome.record for outcome in outcomes] == [None, 9, 4]
    assert all(outcome.uncorrectable for outcome in outcomes)
    assert injector.count_uncorrectable == 3
    assert model.receive_flit(outcomes[1].flit).verdict in (model.VERDICT_UNCORRECTABLE, model.VERDICT_CRC_ERROR)


def test_injector_patterns_of_generators_add(rng):
    entry = model.ScheduleEntry(last=1, count=1, symbols=((40, 0x0F),))
    injector = model.Injector(2, schedule_with((0, entry)))
    injector.start(0, 0)
    injector.start(1, 0)
    outcome = injector.process(random_flit(rng), "payload", 1)
    assert not outcome.injected
    assert injector.count_correctable == 0


def test_injector_stands_still_while_disabled(rng):
    entry = model.ScheduleEntry(last=1, count=1, symbols=((40, 0x0F),))
    injector = model.Injector(1, schedule_with((0, entry)))
    injector.start(0, 0)
    injector.enabled = False
    assert not injector.process(random_flit(rng), "payload", 1).injected
    injector.enabled = True
    outcome = injector.process(random_flit(rng), "payload", 2)
    assert outcome.injected and not outcome.uncorrectable
    assert injector.count_correctable == 1


# TRANSMIT WINDOW
def test_window_ack_and_nak():
    window = model.TxWindow()
    window.oldest = window.next_seq = 1000
    sequence = [window.take_seq() for _ in range(40)]
    assert sequence[-1] == 15
    assert not window.partner_ack(999)
    assert window.partner_ack(1010)
    assert window.oldest == 1011
    assert window.partner_nak(1005) == "ignored"
    outcomes = [window.partner_nak(seq) for seq in (1011, 1011, 2, 3, 4, 5)]
    assert outcomes == ["queued", "queued already", "queued", "queued", "queued", "dropped"]
    assert window.partner_ack(2)
    assert window.replay_queue == [3, 4]


def test_window_holds_at_most_128():
    window = model.TxWindow()
    for _ in range(model.WINDOW):
        window.take_seq()
    assert window.full
    with pytest.raises(RuntimeError):
        window.take_seq()


# NAK MATCHING
def test_nak_table_matched_unmatched_missed():
    table = model.NakTable()
    for seq in (10, 11, 12):
        table.record(seq)
    assert table.partner_nak(11) == "matched"
    assert table.partner_nak(11) == "repeated"
    assert table.partner_nak(50) == "unmatched"
    assert table.partner_ack(9) == []
    assert table.partner_ack(11) == [10, 11]
    assert (table.matched, table.unmatched, table.missed) == (1, 1, 1)
    assert table.events == [("unmatched", 50), ("missed", 10)]


def test_nak_table_keeps_last_eight():
    table = model.NakTable()
    for seq in range(1020, 1033):
        table.record(seq % 1024)
    assert [entry.seq for entry in table.entries] == [seq % 1024 for seq in range(1025, 1033)]
    assert table.partner_nak(1024 % 1024) == "unmatched"
    assert table.partner_ack(3) == [1, 2, 3]


# OWN RECEIVE SEQUENCE
def test_rx_sequence_ack_nak_and_duplicates():
    sequence = model.RxSequence()
    assert sequence.good_payload(0) == [("ack", 0)]
    assert sequence.good_payload(2) == [("nak", 1)]
    assert sequence.good_payload(3) == []
    assert sequence.bad_flit() == []
    assert sequence.good_payload(1) == [("ack", 3)]
    assert sequence.bad_flit() == [("nak", 4)]
    assert sequence.good_payload(2) == [("ack", 3)]


# FLIT LOCK
def nop_stream(count):
    return [model.encode_nop(model.nop_dlp(ack=index)) for index in range(count)]


def feed(lock, flits, lead=()):
    for value in lead:
        lock.beat(value)
    for flit in flits:
        for value in model.beats_of(flit):
            lock.beat(value)


@pytest.mark.parametrize("offset", [0, 1, 2, 3])
def test_lock_on_nop_flits_at_every_phase(offset, rng):
    flits = nop_stream(12)
    lock = model.FlitLock()
    feed(lock, flits, [rng.getrandbits(512) for _ in range(offset)])
    assert lock.locked
    reported = [report.result.dlp.ack for report in lock.reports]
    assert reported and all(report.result.good for report in lock.reports)
    assert reported == list(range(12 - len(reported), 12))
    assert all((report.first_beat - offset) % 4 == 0 for report in lock.reports)


def test_first_two_good_flits_are_not_reported():
    lock = model.FlitLock()
    feed(lock, nop_stream(5))
    assert lock.events == [("lock acquired", 4)]
    assert [report.result.dlp.ack for report in lock.reports] == [2, 3, 4]


def test_four_bad_flits_drop_the_lock(rng):
    lock = model.FlitLock()
    feed(lock, nop_stream(4))
    bad = [bytearray(rng.randrange(256) for _ in range(256)) for _ in range(3)]
    feed(lock, bad + nop_stream(1))
    assert lock.locked
    feed(lock, bad + bad[:1])
    assert not lock.locked
    assert lock.lock_lost == 1
    assert [report.result.good for report in lock.reports[-4:]] == [False] * 4
    feed(lock, nop_stream(2))
    assert lock.locked


def feed_cycles(lock, flits, rng, lead=0, busy=1.0):
    # Beats with random gaps in valid, then enough idle cycles for the last verdicts
    beats = [rng.getrandbits(512) for _ in range(lead)]
    beats += [value for flit in flits for value in model.beats_of(flit)]
    for value in beats:
        while rng.random() >= busy:
            lock.cycle(False, 0)
        lock.cycle(True, value)
    lock.idle(lock.latency + 1)


@pytest.mark.parametrize("offset", [0, 1, 2, 3])
@pytest.mark.parametrize("busy", [1.0, 0.6])
def test_lock_with_verdict_latency(offset, busy, rng):
    lock = model.FlitLock(latency=7)
    feed_cycles(lock, nop_stream(16), rng, offset, busy)
    assert lock.locked
    reported = [report.result.dlp.ack for report in lock.reports]
    assert reported and all(report.result.good for report in lock.reports)
    assert reported == list(range(16 - len(reported), 16))


def test_windows_framed_before_lock_are_not_reported(rng):
    lock = model.FlitLock(latency=7)
    feed_cycles(lock, nop_stream(8), rng)
    assert lock.events == [("lock acquired", 4)]
    assert [report.result.dlp.ack for report in lock.reports] == [4, 5, 6, 7]


def test_lock_loss_with_verdict_latency(rng):
    lock = model.FlitLock(latency=7)
    bad = [bytearray(rng.randrange(256) for _ in range(256)) for _ in range(4)]
    feed_cycles(lock, nop_stream(6) + bad + nop_stream(3), rng)
    assert lock.lock_lost == 1
    assert [report.result.good for report in lock.reports] == [True, True] + [False] * 4
    assert not lock.locked


# COMMITTED VECTORS
def test_committed_vectors_are_generated():
    for name, text in make_cases.case_files().items():
        path = ROOT / "tests" / "cases" / name
        assert path.read_text() == text, f"{path} differs from model/make_cases.py; run make cases"


def vector_lines(name):
    text = (ROOT / "tests" / "cases" / name).read_text()
    return [line.split(" //")[0] for line in text.splitlines() if not line.startswith("//")]


def test_vectors_read_back_as_the_layout_says():
    flits = vector_lines("rx_flits.hex")
    expected = vector_lines("rx_expected.hex")
    status = vector_lines("rx_status.hex")
    assert len(flits) == len(expected) == len(status)
    for flit, corrected, word in zip(flits, expected, status):
        assert len(flit) == len(corrected) == 512 and len(word) == 4
        result = model.receive_flit(model.flit_from_hex(flit))
        assert model.flit_to_hex(result.flit) == corrected
        assert int(word, 16) == result.verdict | (result.corrected << 2) | (result.failed << 5)
    for line in vector_lines("ack_refresh.hex"):
        value = int(line, 16)
        before = (value >> 16) & ((1 << 512) - 1)
        after = value >> 528
        stored = model.flit_from_beats([0, 0, 0, before])
        stored_ack = model.dlp_field(model.flit_dlp_int(stored), model.DLP_ACK_VALID, model.ACK_FIELD_BITS)
        assert (before == after) == (stored_ack == value & 0x7FF)
        assert model.refresh_beat3(before, value & 1, (value >> 1) & 0x3FF) == after


def test_vector_cases_have_their_intended_verdicts():
    # The first key found in a case name gives the verdict that the case was made for.
    intended = [("uncorrectable", 2), ("miscorrected", 3), ("codeword_change", 3), ("late", 3), ("all_zero", 3),
                ("clean", 0), ("one_symbol", 1)]
    status = [line for line in make_cases.case_files()["rx_status.hex"].splitlines() if not line.startswith("//")]
    verdicts = set()
    for line in status:
        word, name = line.split(" // ")
        verdict = int(word, 16) & 3
        verdicts.add(verdict)
        keys = [value for key, value in intended if key in name]
        assert keys, name
        assert verdict == keys[0], name
    assert verdicts == {0, 1, 2, 3}
    assert len(status) <= 48


# LINK MONITOR
def test_partner_messages_read_nak_from_nop_flits_only():
    assert model.partner_messages(model.Dlp(model.FLIT_PAYLOAD, 4, 1, 3, 1, 2)) == [("ack", 3)]
    assert model.partner_messages(model.nop_dlp(ack=7, nak=8)) == [("ack", 7), ("nak", 8)]
    assert model.partner_messages(model.nop_dlp(nak=8)) == [("nak", 8)]
    assert model.partner_messages(None) == []


def test_link_monitor_matches_and_acknowledges(rng):
    monitor = model.LinkMonitor()
    monitor.made_uncorrectable(6)
    flits = [
        model.encode_flit(random_tlp(rng), model.payload_dlp(0, 5)),
        model.encode_nop(model.nop_dlp(ack=5, nak=6)),
        model.zero_flit(),
        model.encode_flit(random_tlp(rng), model.payload_dlp(1, 6)),
    ]
    for flit in flits:
        monitor.flit(model.receive_flit(flit))
    assert monitor.to_transmitter == [
        ("partner ack", 5), ("send ack", 0), ("partner ack", 5), ("partner nak", 6), ("send nak", 1),
        ("partner ack", 6), ("send ack", 1),
    ]
    assert (monitor.naks.matched, monitor.naks.unmatched, monitor.naks.missed) == (1, 0, 0)
    assert monitor.verdicts == {"clean": 3, "corrected": 0, "uncorrectable": 0, "crc error": 1}


# HOST STREAM AND PACING
def test_flit_boundaries_repeat_every_16_flits():
    stream = bytes(range(256)) * 16
    assert model.tlp_of_flit(stream, 1)[:2] == bytes([236, 237])
    offsets = [(model.TLP_BYTES * flit) % model.BEAT_BYTES for flit in range(17)]
    assert offsets[16] == offsets[0] and len(set(offsets[:16])) == 16
    assert all(offset % 4 == 0 for offset in offsets)
    assert [model.last_host_beat(flit) for flit in (0, 1, 2, 3, 15)] == [3, 7, 11, 14, 58]


def test_default_pacing_gives_eight_flits_in_36_cycles():
    starts = model.paced_starts(8, 36, 36 * 100)
    assert len(starts) in (800, 801)
    assert all(later - earlier >= 4 for earlier, later in zip(starts, starts[1:]))


@pytest.mark.parametrize("flits, cycles", [(1, 4), (8, 32), (9, 36), (255, 4)])
def test_pacing_at_full_rate(flits, cycles):
    starts = model.paced_starts(flits, cycles, 400)
    assert starts == list(range(0, 400, 4))


def test_pacing_zero_flits_stops_and_zero_cycles_is_four():
    assert model.paced_starts(0, 36, 100) == []
    assert model.PacingCredit(1, 0).cycles == 4


def test_replay_timer():
    timer = model.ReplayTimer(3)
    fired = [timer.cycle(outstanding=True, ack_progress=False) for _ in range(7)]
    assert fired == [False, False, True, False, False, True, False]
    assert not timer.cycle(outstanding=True, ack_progress=True)
    assert timer.count == 0
    assert not any(model.ReplayTimer(0).cycle(True, False) for _ in range(10))


# EVENT LOG
def test_event_record_fields():
    record = model.event_record(0x89ABCDEF, model.EVENT_CRC_ERROR, 3, 0x3FF, 0b101, 0b010)
    assert record & 0xFFFFFFFF == 0x89ABCDEF
    assert (record >> 32) & 0xF == 2
    assert (record >> 36) & 0x3 == 3
    assert (record >> 38) & 0x3FF == 0x3FF
    assert (record >> 48) & 0x7 == 0b101
    assert (record >> 51) & 0x7 == 0b010
    assert record >> 54 == 0


def test_flit_events_follow_verdicts():
    assert model.flit_event(5, model.receive_flit(model.zero_flit())) == model.event_record(5, 2, 3)
    assert model.flit_event(5, model.receive_flit(model.encode_nop(model.nop_dlp(ack=1)))) is None
    assert model.log_enabled(0x3F, model.EVENT_LOCK_LOST)
    assert not model.log_enabled(0x1F, model.EVENT_LOCK_LOST)


def test_pacing_credit_saturates_when_idle():
    pacing = model.PacingCredit(8, 36)
    for _ in range(20):
        pacing.cycle(False)
    assert pacing.credit == 43
    pacing.cycle(True)
    assert pacing.credit == 15
