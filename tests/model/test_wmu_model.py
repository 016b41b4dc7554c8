"""Tests of the transaction model."""

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import wmu_model as wm  # noqa: E402

LINE_A = 0x12_3456_7008
LINE_B = LINE_A + (1 << 10)
SNOOP_A = int.from_bytes(bytes(range(0x40, 0x80)), "little")
SNOOP_B = int.from_bytes(bytes(range(0x80, 0xC0)), "little")


def byte_mask(*bytes_):
    return sum(1 << byte for byte in bytes_)


def line_with(values, fill=0):
    data = bytearray([fill] * wm.LINE_BYTES)
    for byte, value in values.items():
        data[byte] = value
    return int.from_bytes(data, "little")


def merge(snoop, values):
    data = bytearray(snoop.to_bytes(wm.LINE_BYTES, "little"))
    for byte, value in values.items():
        data[byte] = value
    return int.from_bytes(data, "little")


def quarter_of(line, quarter):
    return (line >> (128 * quarter)) & ((1 << 128) - 1)


def same_bank_other_index(top, addr):
    for offset in range(1, 4096):
        other = addr + (offset << 3)
        if wm.index_of(other) != wm.index_of(addr) and top.bank_select(other) == top.bank_select(addr):
            return other
    raise AssertionError("no line found")


def same_bank_same_index(top, addr):
    for offset in range(1, 4096):
        other = addr + (offset << 10)
        if top.bank_select(other) == top.bank_select(addr):
            return other
    raise AssertionError("no line found")


# Writes

def test_write_opens_then_merges():
    bank = wm.Bank()
    bank.request(wm.write_request(LINE_A, line_with({0: 0x11, 5: 0x55}), byte_mask(0, 5)))
    bank.request(wm.write_request(LINE_A, line_with({5: 0x66, 9: 0x99}), byte_mask(5, 9)))
    buffer = bank.buffer_for(LINE_A)
    assert buffer.state == wm.State.OPEN
    assert buffer.valid == byte_mask(0, 5, 9)
    assert buffer.seq == 2

    writeback = bank.snoop(LINE_A, SNOOP_A)
    assert writeback == wm.Writeback(LINE_A, 2, False, merge(SNOOP_A, {0: 0x11, 5: 0x66, 9: 0x99}))
    assert buffer.state == wm.State.FREE
    assert bank.open_lines() == 0


def test_write_with_empty_mask_opens_and_counts():
    bank = wm.Bank()
    bank.request(wm.write_request(LINE_A, line_with({0: 0xFF}), 0))
    assert bank.buffer_for(LINE_A).seq == 1
    assert bank.snoop(LINE_A, SNOOP_A) == wm.Writeback(LINE_A, 1, False, SNOOP_A)


def test_write_waits_for_other_line_at_its_index():
    bank = wm.Bank()
    bank.request(wm.write_request(LINE_A, line_with({0: 0x11}), byte_mask(0)))
    bank.request(wm.write_request(LINE_B, line_with({1: 0x22}), byte_mask(1)))
    assert len(bank.ingress) == 1

    assert bank.snoop(LINE_A, SNOOP_A).seq == 1
    assert not bank.ingress
    assert bank.buffer_for(LINE_B).addr == LINE_B
    assert bank.snoop(LINE_B, SNOOP_B) == wm.Writeback(LINE_B, 1, False, merge(SNOOP_B, {1: 0x22}))


def test_sequence_number_wraps():
    bank = wm.Bank()
    bank.request(wm.write_request(LINE_A, 0, byte_mask(0)))
    bank.buffer_for(LINE_A).seq = 0xFFFF
    bank.request(wm.write_request(LINE_A, 0, byte_mask(1)))
    assert bank.snoop(LINE_A, SNOOP_A).seq == 0


# Atomics

LANE_CASES = [
    (wm.Aop.ADD, 0xFFFF_FFFF, 2, 0, 1),
    (wm.Aop.AND, 0xF0F0_1234, 0x0FF0_FFFF, 0, 0x00F0_1234),
    (wm.Aop.OR, 0xF000_0001, 0x0000_0010, 0, 0xF000_0011),
    (wm.Aop.XOR, 0xFFFF_0000, 0x0F0F_0F0F, 0, 0xF0F0_0F0F),
    (wm.Aop.SMIN, 0xFFFF_FFFE, 1, 0, 0xFFFF_FFFE),
    (wm.Aop.SMAX, 0xFFFF_FFFE, 1, 0, 1),
    (wm.Aop.UMIN, 0xFFFF_FFFE, 1, 0, 1),
    (wm.Aop.UMAX, 0xFFFF_FFFE, 1, 0, 0xFFFF_FFFE),
    (wm.Aop.SWAP, 7, 9, 0, 9),
    (wm.Aop.CAS, 7, 9, 7, 9),
    (wm.Aop.CAS, 7, 9, 8, 7),
]


@pytest.mark.parametrize("aop, old, operand, compare, new", LANE_CASES)
def test_atomic_lane(aop, old, operand, compare, new):
    assert wm.atomic_lane(aop, old, operand, compare) == new


@pytest.mark.parametrize("aop", range(10, 16))
def test_atomic_read_codes_leave_the_line(aop):
    bank = wm.Bank()
    bank.request(wm.write_request(LINE_A, SNOOP_A, wm.ALL_VALID))
    bank.request(wm.atomic_request(LINE_A, aop, 2, [1, 2, 3, 4]))
    result = bank.results.popleft()
    assert result.data == quarter_of(SNOOP_A, 2)
    assert result.seq == 2
    assert bank.snoop(LINE_A, 0).data == SNOOP_A


def test_atomic_runs_on_valid_quarter_with_lanes():
    bank = wm.Bank()
    old = [0x10, 0xFFFF_FFFF, 0x8000_0000, 5]
    quarter = b"".join(value.to_bytes(4, "little") for value in old)
    bank.request(wm.write_request(LINE_A, int.from_bytes(quarter, "little") << 128, 0xFFFF << 16))
    bank.request(wm.atomic_request(LINE_A, wm.Aop.ADD, 1, [1, 1, 1, 1], link=1, id=0x42))

    result = bank.results.popleft()
    assert (result.link, result.id, result.seq) == (1, 0x42, 2)
    assert result.data == int.from_bytes(quarter, "little")
    new = bank.buffer_for(LINE_A).data[16:32]
    assert [int.from_bytes(new[4 * lane:4 * lane + 4], "little") for lane in range(4)] == [0x11, 0, 0x8000_0001, 6]


def test_atomic_on_missing_bytes_holds_line():
    bank = wm.Bank()
    bank.request(wm.write_request(LINE_A, line_with({0: 0xAA, 40: 0xBB}), byte_mask(0, 40)))
    bank.request(wm.atomic_request(LINE_A, wm.Aop.SWAP, 0, [0x0102_0304] * 4))
    assert not bank.results
    assert len(bank.ingress) == 1

    assert bank.look_up_snoop(LINE_A, SNOOP_A) is None
    assert bank.buffer_for(LINE_A).state == wm.State.HELD
    assert not bank.writebacks

    bank.run()
    result = bank.results.popleft()
    assert result.seq == 2
    assert result.data == quarter_of(merge(SNOOP_A, {0: 0xAA, 40: 0xBB}), 0)
    writeback = bank.writebacks.popleft()
    assert writeback.seq == 2 and not writeback.nobuf
    assert quarter_of(writeback.data, 0) == int.from_bytes(bytes([4, 3, 2, 1]) * 4, "little")
    assert quarter_of(writeback.data, 2) == quarter_of(merge(SNOOP_A, {40: 0xBB}), 2)
    assert bank.idle


def test_atomic_to_free_line_opens_with_sequence_zero():
    bank = wm.Bank()
    bank.request(wm.atomic_request(LINE_A, wm.Aop.ADD, 3, [1, 0, 0, 0]))
    buffer = bank.buffer_for(LINE_A)
    assert (buffer.state, buffer.seq, buffer.valid) == (wm.State.OPEN, 0, 0)
    assert not bank.results

    bank.snoop(LINE_A, SNOOP_A)
    result = bank.results.popleft()
    assert (result.seq, result.data) == (1, quarter_of(SNOOP_A, 3))
    assert bank.writebacks.popleft().seq == 1


# Snoops

def test_snoop_overtakes_waiting_write():
    bank = wm.Bank()
    bank.push_request(wm.write_request(LINE_A, line_with({0: 0x11}), byte_mask(0)))
    assert bank.look_up_snoop(LINE_A, SNOOP_A) == wm.Writeback(LINE_A, 0, True, 0)
    bank.run()
    assert bank.buffer_for(LINE_A).seq == 1


def test_snoop_for_other_line_or_held_line_gets_nobuf():
    bank = wm.Bank()
    bank.request(wm.write_request(LINE_A, 0, byte_mask(20)))
    assert bank.look_up_snoop(LINE_B, SNOOP_B).nobuf

    bank.push_request(wm.atomic_request(LINE_A, wm.Aop.ADD, 0, [1, 1, 1, 1]))
    assert bank.look_up_snoop(LINE_A, SNOOP_A) is None
    assert bank.look_up_snoop(LINE_A, SNOOP_A) == wm.Writeback(LINE_A, 0, True, 0)


def test_snoop_without_atomic_at_head_writes_back():
    bank = wm.Bank()
    bank.request(wm.write_request(LINE_A, 0, byte_mask(20)))
    bank.push_request(wm.write_request(LINE_A, 0, byte_mask(21)))
    bank.push_request(wm.atomic_request(LINE_A, wm.Aop.ADD, 0, [1, 1, 1, 1]))
    assert bank.look_up_snoop(LINE_A, SNOOP_A).seq == 1


# Counterexamples of the Murphi models

def check_write_gap_write(bank_class):
    bank = bank_class()
    bank.request(wm.write_request(LINE_A, line_with({0: 0x11}), byte_mask(0)))
    bank.request(wm.write_request(LINE_A, line_with({1: 0x22}), byte_mask(1)))
    assert bank.snoop(LINE_A, SNOOP_A) == wm.Writeback(LINE_A, 2, False, merge(SNOOP_A, {0: 0x11, 1: 0x22}))


def check_reopen_after_writeback(bank_class):
    bank = bank_class()
    bank.request(wm.write_request(LINE_B, line_with({0: 0x33}), byte_mask(0)))
    assert bank.snoop(LINE_B, SNOOP_B).seq == 1

    bank.request(wm.atomic_request(LINE_A, wm.Aop.SWAP, 0, [0xA5A5_A5A5] * 4))
    assert not bank.results

    bank.snoop(LINE_A, SNOOP_A)
    result = bank.results.popleft()
    assert (result.seq, result.data) == (1, quarter_of(SNOOP_A, 0))
    assert bank.writebacks.popleft().seq == 1


def test_bank_write_gap_write():
    check_write_gap_write(wm.Bank)


def test_bank_reopen_after_writeback():
    check_reopen_after_writeback(wm.Bank)


def test_top_completion_with_writeback():
    top = wm.Top()
    top.send(1, wm.write_request(LINE_A, line_with({0: 0x11}), byte_mask(0)))
    top.dispatch()
    top.send(0, wm.write_request(LINE_A, line_with({0: 0x22}), byte_mask(0)))

    first = top.snoop(LINE_A, SNOOP_A)
    assert first == wm.Writeback(LINE_A, 1, False, merge(SNOOP_A, {0: 0x11}))
    assert top.llc[LINE_A] == first.data

    second = top.snoop(LINE_A, top.llc[LINE_A])
    assert second == wm.Writeback(LINE_A, 1, False, merge(SNOOP_A, {0: 0x22}))
    assert top.llc[LINE_A] == second.data
    assert sum(writeback.seq for writeback in top.writebacks) == 2


# Top

def test_hash_and_remap():
    assert wm.hash_of(0b101, 0) == 5
    assert wm.hash_of(0b001_010, 1) == 3
    assert wm.hash_of(1 << 39, 1) == 1
    assert wm.hash_of((1 << 39) | (0b111 << 36), 1) == 0b110
    assert wm.remap(5, 0b1010_0101) == 2
    assert wm.remap(3, 0b1000_0000) == 7


def test_result_lanes_follow_bank_halves():
    top = wm.Top()
    for bank in range(wm.BANKS):
        addr = next(a for a in range(0, 4096, 8) if top.bank_select(a) == bank)
        top.send(0, wm.write_request(addr, 0, wm.ALL_VALID))
        top.send(0, wm.atomic_request(addr, wm.Aop.ADD, 0, [1, 1, 1, 1], id=bank))
        top.dispatch()
    assert [result.id for result in top.lanes[0]] == [0, 1, 4, 5]
    assert [result.id for result in top.lanes[1]] == [2, 3, 6, 7]


def test_configuration_waits_for_open_lines():
    top = wm.Top()
    line_c = LINE_A + 1
    top.send(0, wm.write_request(LINE_A, line_with({0: 0x11}), byte_mask(0)))
    top.send(0, wm.config_request(0, 0b0000_0011))
    top.send(0, wm.write_request(line_c, line_with({0: 0x22}), byte_mask(0)))
    top.send(1, wm.write_request(LINE_A, line_with({1: 0x33}), byte_mask(1)))
    top.dispatch()

    old_bank = top.bank_select(LINE_A)
    assert top.configs_applied == 0
    assert top.banks[old_bank].buffer_for(LINE_A).seq == 1
    assert len(top.queues[0]) == 1 and len(top.queues[1]) == 1

    top.snoop(LINE_A, SNOOP_A)
    assert top.configs_applied == 1
    assert (top.hash_select, top.enables) == (0, 0b11)
    assert top.bank_for(LINE_A).number == (LINE_A & 7) % 2
    assert top.bank_for(LINE_A).buffer_for(LINE_A).valid == byte_mask(1)
    assert top.bank_for(line_c).number == 1
    assert top.bank_for(line_c).buffer_for(line_c).valid == byte_mask(0)


def test_configuration_with_no_enables_keeps_them():
    top = wm.Top()
    top.send(1, wm.config_request(0, 0b0101_0000))
    top.send(1, wm.config_request(1, 0))
    top.dispatch()
    assert top.configs_applied == 2
    assert (top.hash_select, top.enables) == (1, 0b0101_0000)


def test_reserved_flit_is_dropped():
    top = wm.Top()
    top.send(0, wm.Request(wm.Op.RESERVED, addr=LINE_A))
    top.dispatch()
    assert top.dropped == 1 and top.empty


def test_waiting_request_holds_its_link():
    top = wm.Top()
    other_index = same_bank_other_index(top, LINE_A)
    conflict = same_bank_same_index(top, LINE_A)
    top.send(0, wm.write_request(LINE_A, 0, byte_mask(0)))
    top.send(0, wm.write_request(conflict, 0, byte_mask(0)))
    for byte in range(3):
        top.send(0, wm.write_request(other_index, 0, byte_mask(byte)))
    top.dispatch()

    bank = top.bank_for(LINE_A)
    assert len(bank.ingress) == 3
    assert len(top.queues[0]) == 1
    top.snoop(LINE_A, SNOOP_A)
    assert not top.queues[0]
    assert bank.buffer_for(other_index).seq == 3


# Random traffic on one link against a flat memory

def initial_line(addr):
    return int.from_bytes(random.Random(addr).randbytes(wm.LINE_BYTES), "little")


def run_random_traffic(seed, bank_class=wm.Bank, ingress_depth=wm.INGRESS_DEPTH, count=300):
    rng = random.Random(seed)
    snoop_rng = random.Random(seed + 1000)
    top = wm.Top(ingress_depth, bank_class)
    lines = [LINE_A, same_bank_same_index(top, LINE_A), same_bank_other_index(top, LINE_A), LINE_A + 8 * 77]
    memory = {addr: bytearray(initial_line(addr).to_bytes(wm.LINE_BYTES, "little")) for addr in lines}
    expected = {}
    sent = {addr: 0 for addr in lines}

    def apply(request):
        line = memory[request.addr]
        sent[request.addr] += 1
        if request.op == wm.Op.WRITE:
            data = request.data.to_bytes(wm.LINE_BYTES, "little")
            for byte in range(wm.LINE_BYTES):
                if request.mask >> byte & 1:
                    line[byte] = data[byte]
        else:
            first = 16 * request.quarter
            old = bytes(line[first:first + 16])
            expected[request.id] = int.from_bytes(old, "little")
            line[first:first + 16] = wm.atomic_quarter(request.aop, old, request.data)

    def snoop_any():
        addr = snoop_rng.choice(lines)
        top.snoop(addr, top.llc.get(addr, initial_line(addr)))

    for number in range(count):
        addr = rng.choice(lines)
        if rng.random() < 0.3:
            request = wm.atomic_request(addr, rng.randrange(16), rng.randrange(4),
                                        [rng.getrandbits(32) for _ in range(4)],
                                        [rng.choice([0, rng.getrandbits(32)]) for _ in range(4)], id=number)
        else:
            mask = rng.choice([wm.ALL_VALID, rng.getrandbits(64), 0xFFFF << 16 * rng.randrange(4)])
            request = wm.write_request(addr, rng.getrandbits(512), mask, id=number)

        while len(top.queues[0]) >= wm.LINK_DEPTH:
            snoop_any()
        top.send(0, request)
        apply(request)
        top.dispatch()
        if snoop_rng.random() < 0.3:
            snoop_any()

    for _ in range(50):
        if top.empty and not top.queues[0]:
            break
        for addr in lines:
            top.snoop(addr, top.llc.get(addr, initial_line(addr)))
    assert top.empty and not top.queues[0], "traffic did not drain"

    results = {result.id: result.data for result in top.results()}
    assert results == expected
    for addr in lines:
        if sent[addr]:
            assert top.llc[addr] == int.from_bytes(memory[addr], "little")
        covered = sum(w.seq for w in top.writebacks if w.addr == addr and not w.nobuf)
        assert covered == sent[addr]
    return top


@pytest.mark.parametrize("seed", range(4))
def test_random_traffic_matches_flat_memory(seed):
    run_random_traffic(seed)


def test_ingress_depth_two_gives_same_outcome():
    deep = run_random_traffic(7)
    shallow = run_random_traffic(7, ingress_depth=2)
    assert shallow.llc == deep.llc
    assert [(r.id, r.data) for r in shallow.results()] == [(r.id, r.data) for r in deep.results()]


# The checks must fail on a wrong bank

class SnoopOverwritesBank(wm.Bank):
    def _merge_snoop(self, buffer, data):
        buffer.data[:] = data.to_bytes(wm.LINE_BYTES, "little")


class KeepsValidBank(wm.Bank):
    def _open(self, buffer, addr):
        valid = buffer.valid
        super()._open(buffer, addr)
        buffer.valid = valid


def run_bank_checks(bank_class):
    check_write_gap_write(bank_class)
    check_reopen_after_writeback(bank_class)
    run_random_traffic(0, bank_class)


def test_checks_pass_on_the_model():
    run_bank_checks(wm.Bank)


@pytest.mark.parametrize("bank_class", [SnoopOverwritesBank, KeepsValidBank])
def test_checks_catch_a_wrong_bank(bank_class):
    with pytest.raises(AssertionError):
        run_bank_checks(bank_class)
