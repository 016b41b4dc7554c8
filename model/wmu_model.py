"""Transaction model of the write-merge unit: bank line buffers and the top, without cycle timing."""

from __future__ import annotations

from collections import deque
from dataclasses import dataclass, replace
from enum import IntEnum

LINE_BYTES = 64
QUARTER_BYTES = 16
LANES = 4
LINES = 128
INDEX_LSB = 3
INDEX_MASK = LINES - 1
ADDR_MASK = (1 << 40) - 1
SEQ_MODULUS = 1 << 16
WORD_MASK = (1 << 32) - 1
ALL_VALID = (1 << LINE_BYTES) - 1

BANKS = 8
LINKS = 2
LINK_DEPTH = 6
INGRESS_DEPTH = 3
SNOOP_DEPTH = 2
NORTH_BANKS = (0, 1, 4, 5)


class Op(IntEnum):
    WRITE = 0
    ATOMIC = 1
    CONFIG = 2
    RESERVED = 3


class Aop(IntEnum):
    ADD = 0
    AND = 1
    OR = 2
    XOR = 3
    SMIN = 4
    SMAX = 5
    UMIN = 6
    UMAX = 7
    SWAP = 8
    CAS = 9


class State(IntEnum):
    FREE = 0
    OPEN = 1
    HELD = 2


@dataclass(frozen=True)
class Request:
    op: Op
    addr: int = 0
    data: int = 0
    mask: int = 0
    aop: int = 0
    quarter: int = 0
    link: int = 0
    id: int = 0


@dataclass(frozen=True)
class Result:
    bank: int
    link: int
    id: int
    seq: int
    data: int


@dataclass(frozen=True)
class Writeback:
    addr: int
    seq: int
    nobuf: bool
    data: int


def index_of(addr: int) -> int:
    return (addr >> INDEX_LSB) & INDEX_MASK


def write_request(addr: int, data: int, mask: int, link: int = 0, id: int = 0) -> Request:
    return Request(Op.WRITE, addr=addr, data=data, mask=mask, link=link, id=id)


def atomic_request(addr: int, aop: int, quarter: int, operands: list[int], compares: list[int] | None = None,
                   link: int = 0, id: int = 0) -> Request:
    data = 0
    for lane, value in enumerate(operands):
        data |= (value & WORD_MASK) << (32 * lane)
    for lane, value in enumerate(compares or []):
        data |= (value & WORD_MASK) << (128 + 32 * lane)
    return Request(Op.ATOMIC, addr=addr, data=data, aop=aop, quarter=quarter, link=link, id=id)


def config_request(hash_select: int, enables: int) -> Request:
    return Request(Op.CONFIG, data=(hash_select & 1) | ((enables & 0xFF) << 8))


# Atomic unit

def _signed(value: int) -> int:
    return value - (1 << 32) if value & (1 << 31) else value


def atomic_lane(aop: int, old: int, operand: int, compare: int) -> int:
    if aop == Aop.ADD:
        return (old + operand) & WORD_MASK
    if aop == Aop.AND:
        return old & operand
    if aop == Aop.OR:
        return old | operand
    if aop == Aop.XOR:
        return old ^ operand
    if aop == Aop.SMIN:
        return old if _signed(old) <= _signed(operand) else operand
    if aop == Aop.SMAX:
        return old if _signed(old) >= _signed(operand) else operand
    if aop == Aop.UMIN:
        return min(old, operand)
    if aop == Aop.UMAX:
        return max(old, operand)
    if aop == Aop.SWAP:
        return operand
    if aop == Aop.CAS:
        return operand if old == compare else old
    return old


def atomic_quarter(aop: int, old: bytes, data: int) -> bytes:
    new = bytearray()
    for lane in range(LANES):
        old_word = int.from_bytes(old[4 * lane:4 * lane + 4], "little")
        operand = (data >> (32 * lane)) & WORD_MASK
        compare = (data >> (128 + 32 * lane)) & WORD_MASK
        new += atomic_lane(aop, old_word, operand, compare).to_bytes(4, "little")
    return bytes(new)


# Bank

class LineBuffer:
    def __init__(self) -> None:
        self.state = State.FREE
        self.addr = 0
        self.valid = 0
        self.data = bytearray(LINE_BYTES)
        self.seq = 0

    def line(self) -> int:
        return int.from_bytes(self.data, "little")


class Bank:
    """One bank partition at transaction level.

    Requests wait in the ingress buffer in order and only the oldest one is looked up.
    A snoop is looked up when the caller says so, ahead of every request not yet looked up.
    """

    def __init__(self, number: int = 0, ingress_depth: int = INGRESS_DEPTH) -> None:
        self.number = number
        self.ingress_depth = ingress_depth
        self.reset()

    def reset(self) -> None:
        self.buffers = [LineBuffer() for _ in range(LINES)]
        self.ingress: deque[Request] = deque()
        self.results: deque[Result] = deque()
        self.writebacks: deque[Writeback] = deque()

    def buffer_for(self, addr: int) -> LineBuffer:
        return self.buffers[index_of(addr)]

    def open_lines(self) -> int:
        return sum(1 for buffer in self.buffers if buffer.state != State.FREE)

    @property
    def idle(self) -> bool:
        return not self.ingress and not self.results and not self.writebacks and self.open_lines() == 0

    # Line life

    def _open(self, buffer: LineBuffer, addr: int) -> None:
        buffer.state = State.OPEN
        buffer.addr = addr
        buffer.valid = 0
        buffer.seq = 0

    def _free(self, buffer: LineBuffer) -> None:
        buffer.state = State.FREE

    def _merge_snoop(self, buffer: LineBuffer, data: int) -> None:
        snoop = data.to_bytes(LINE_BYTES, "little")
        for byte in range(LINE_BYTES):
            if not buffer.valid >> byte & 1:
                buffer.data[byte] = snoop[byte]

    def _write(self, buffer: LineBuffer, request: Request) -> bool:
        if buffer.state == State.FREE:
            self._open(buffer, request.addr)
        elif buffer.addr != request.addr or buffer.state == State.HELD:
            return False

        data = request.data.to_bytes(LINE_BYTES, "little")
        for byte in range(LINE_BYTES):
            if request.mask >> byte & 1:
                buffer.data[byte] = data[byte]
        buffer.valid |= request.mask
        buffer.seq = (buffer.seq + 1) % SEQ_MODULUS
        return True

    def _atomic(self, buffer: LineBuffer, request: Request) -> bool:
        if buffer.state == State.FREE:
            self._open(buffer, request.addr)
            return False
        if buffer.addr != request.addr:
            return False

        first = QUARTER_BYTES * request.quarter
        quarter_mask = ((1 << QUARTER_BYTES) - 1) << first
        if buffer.state == State.OPEN and buffer.valid & quarter_mask != quarter_mask:
            return False

        old = bytes(buffer.data[first:first + QUARTER_BYTES])
        buffer.data[first:first + QUARTER_BYTES] = atomic_quarter(request.aop, old, request.data)
        buffer.seq = (buffer.seq + 1) % SEQ_MODULUS
        self.results.append(Result(self.number, request.link, request.id, buffer.seq,
                                   int.from_bytes(old, "little")))

        if buffer.state == State.HELD:
            self.writebacks.append(Writeback(buffer.addr, buffer.seq, False, buffer.line()))
            self._free(buffer)
        return True

    # Lookups

    def push_request(self, request: Request) -> None:
        if request.op not in (Op.WRITE, Op.ATOMIC):
            raise ValueError(f"a bank takes writes and atomics, not {request.op!r}")
        if len(self.ingress) >= self.ingress_depth:
            raise OverflowError("ingress buffer full")
        self.ingress.append(replace(request, addr=request.addr & ADDR_MASK))

    def look_up_request(self) -> bool:
        request = self.ingress[0]
        buffer = self.buffer_for(request.addr)
        if request.op == Op.WRITE:
            accepted = self._write(buffer, request)
        else:
            accepted = self._atomic(buffer, request)
        if accepted:
            self.ingress.popleft()
        return accepted

    def run(self) -> None:
        while self.ingress and self.look_up_request():
            pass

    def request(self, request: Request) -> None:
        self.push_request(request)
        self.run()

    def look_up_snoop(self, addr: int, data: int) -> Writeback | None:
        addr &= ADDR_MASK
        buffer = self.buffer_for(addr)
        if buffer.state != State.OPEN or buffer.addr != addr:
            writeback = Writeback(addr, 0, True, 0)
            self.writebacks.append(writeback)
            return writeback

        self._merge_snoop(buffer, data)
        head = self.ingress[0] if self.ingress else None
        if head is not None and head.op == Op.ATOMIC and head.addr == addr:
            buffer.state = State.HELD
            buffer.valid = ALL_VALID
            return None

        writeback = Writeback(addr, buffer.seq, False, buffer.line())
        self.writebacks.append(writeback)
        self._free(buffer)
        return writeback

    def snoop(self, addr: int, data: int) -> Writeback | None:
        writeback = self.look_up_snoop(addr, data)
        self.run()
        return writeback


# Top

def hash_of(addr: int, hash_select: int) -> int:
    if hash_select == 0:
        return addr & 7
    value = 0
    for shift in range(0, 39, 3):
        value ^= (addr >> shift) & 7
    return value ^ ((addr >> 39) & 1)


def remap(value: int, enables: int) -> int:
    enabled = [bank for bank in range(BANKS) if enables >> bank & 1]
    return enabled[value % len(enabled)]


def result_lane(bank: int) -> int:
    return 0 if bank in NORTH_BANKS else 1


class Top:
    """Two client links, eight banks, result lanes, writebacks with completions and configuration.

    send() queues a client flit, snoop() delivers the home agent's snoop data, and dispatch()
    moves queued requests to their banks until nothing more can move.
    """

    def __init__(self, ingress_depth: int = INGRESS_DEPTH, bank_class: type[Bank] = Bank) -> None:
        self.banks = [bank_class(number, ingress_depth) for number in range(BANKS)]
        self.lanes: tuple[list[Result], ...] = ([], [])
        self.writebacks: list[Writeback] = []
        self.llc: dict[int, int] = {}
        self.dropped = 0
        self.configs_applied = 0
        self.reset()

    # A core reset clears the WMU but not what has already left it
    def reset(self) -> None:
        for bank in self.banks:
            bank.reset()
        self.hash_select = 1
        self.enables = 0xFF
        self.queues: tuple[deque[Request], ...] = tuple(deque() for _ in range(LINKS))
        self.pending_config: Request | None = None
        self.next_link = 0

    def bank_select(self, addr: int) -> int:
        return remap(hash_of(addr & ADDR_MASK, self.hash_select), self.enables)

    def bank_for(self, addr: int) -> Bank:
        return self.banks[self.bank_select(addr)]

    @property
    def empty(self) -> bool:
        return all(bank.idle for bank in self.banks)

    # Client and home agent side

    def send(self, link: int, request: Request) -> None:
        if request.op == Op.RESERVED:
            self.dropped += 1
            return
        queue = self.queues[link]
        if len(queue) >= LINK_DEPTH:
            raise OverflowError(f"link {link} receive queue full")
        queue.append(replace(request, link=link))

    def snoop(self, addr: int, data: int) -> Writeback | None:
        writeback = self.bank_for(addr).look_up_snoop(addr, data)
        self.dispatch()
        return writeback

    # Dispatch, in order within a link and round robin between links

    def _take_config(self) -> None:
        for link in range(LINKS):
            queue = self.queues[link]
            if self.pending_config is None and queue and queue[0].op == Op.CONFIG:
                self.pending_config = queue.popleft()

    def _apply_config(self) -> None:
        packet = self.pending_config
        self.hash_select = packet.data & 1
        enables = (packet.data >> 8) & 0xFF
        if enables:
            self.enables = enables
        self.pending_config = None
        self.configs_applied += 1

    def _dispatch_one(self, link: int) -> bool:
        queue = self.queues[link]
        if not queue or queue[0].op == Op.CONFIG:
            return False
        bank = self.bank_for(queue[0].addr)
        if len(bank.ingress) >= bank.ingress_depth:
            return False
        bank.push_request(queue.popleft())
        bank.run()
        return True

    def dispatch(self) -> None:
        moved = True
        while moved:
            moved = False
            for bank in self.banks:
                bank.run()
            self.deliver()

            self._take_config()
            if self.pending_config is not None:
                if not self.empty:
                    return
                self._apply_config()
                moved = True
                continue

            for offset in range(LINKS):
                link = (self.next_link + offset) % LINKS
                if self._dispatch_one(link):
                    self.next_link = (link + 1) % LINKS
                    moved = True
                    break

    # Results and writebacks leave the banks

    def deliver(self) -> None:
        for bank in self.banks:
            while bank.results:
                self.lanes[result_lane(bank.number)].append(bank.results.popleft())
            while bank.writebacks:
                writeback = bank.writebacks.popleft()
                self.writebacks.append(writeback)
                if not writeback.nobuf:
                    self.llc[writeback.addr] = writeback.data

    def results(self) -> list[Result]:
        return self.lanes[0] + self.lanes[1]
