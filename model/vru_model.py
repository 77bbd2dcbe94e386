#!/usr/bin/env python3
"""Transaction model of the vault request unpacker.

Writes and write-backs are applied to the memory model in packet order, which
is the order the ordering tracker enforces for every address, so the data of
every write-back is known. Ids that the block chooses (the tracker slot of a
write, the line of an atomic read) are not predicted: each request carries an
``id_rule`` instead.
"""

import argparse
import sys
from dataclasses import dataclass, field

MASK64 = (1 << 64) - 1
MASK128 = (1 << 128) - 1

VAULTS = 16
TOKENS = 512
QUEUE_DEPTH = 64
LINES = 64
CREDIT_MAX = 63
VAULT_SHIFT_RESET = 7

# command codes
CMD_READ = 0x10
CMD_WRITE = 0x20
CMD_MASKED_WRITE = 0x30
CMD_AMO_ADD = 0x40
CMD_AMO_SWAP = 0x41
CMD_AMO_OR = 0x42
CMD_AMO_CAS = 0x43

# request kinds on req_kind
REQ_READ = 0
REQ_WRITE = 1
REQ_AMO_READ = 2
REQ_WRITE_BACK = 3

# id rules
ID_ZERO = 0
ID_SLOT = 1
ID_LINE = 2

# drop reasons, numbered as the bench numbers them
DROP_MALFORMED = 0
DROP_BOUNDARY = 1
DROP_CUT = 2
DROP_OVERFLOW = 3
DROP_FULL = 4
DROP_NAMES = ["malformed", "boundary", "cut", "overflow", "full"]

# register offsets
REG_ID = 0x000
REG_VAULT_MAP = 0x004
REG_DROP_MALFORMED = 0x010
REG_DROP_BOUNDARY = 0x014
REG_DROP_CUT = 0x018
REG_DROP_OVERFLOW = 0x01C
REG_CRD_UNEXPECTED = 0x020
REG_AMO_UNEXPECTED = 0x024
REG_DROP_FULL = 0x040
ID_VALUE = 0x56525503

COUNTER_REGS = [REG_DROP_MALFORMED, REG_DROP_BOUNDARY, REG_DROP_CUT,
                REG_DROP_OVERFLOW, REG_CRD_UNEXPECTED, REG_AMO_UNEXPECTED] + \
               [REG_DROP_FULL + 4 * v for v in range(VAULTS)]


def command(cmd):
    """Return (operation, size in bytes, LNG) of a command code, or None."""
    if 0x10 <= cmd <= 0x17:
        return ("read", 16 * (cmd - 0x10 + 1), 1)
    if 0x20 <= cmd <= 0x27:
        return ("write", 16 * (cmd - 0x20 + 1), cmd - 0x20 + 2)
    if cmd == CMD_MASKED_WRITE:
        return ("masked", 16, 2)
    if cmd in (CMD_AMO_ADD, CMD_AMO_SWAP, CMD_AMO_OR, CMD_AMO_CAS):
        return (("add", "swap", "or", "cas")[cmd - CMD_AMO_ADD], 16, 2)
    return None


def header(cmd, lng, tag, addr, reserved=0):
    return (cmd & 0xFF) | (lng & 0xF) << 8 | (tag & 0x1FF) << 12 | \
        (addr & ((1 << 34) - 1)) << 21 | (reserved & 0x1FF) << 55


def split_header(word):
    return {
        "cmd": word & 0xFF,
        "lng": word >> 8 & 0xF,
        "tag": word >> 12 & 0x1FF,
        "addr": word >> 21 & ((1 << 34) - 1),
        "reserved": word >> 55 & 0x1FF,
    }


def packet_flits(head, payload_words, tail=0):
    """Pack a header, payload words and a tail into flits of 128 bits."""
    words = [head] + list(payload_words) + [tail]
    assert len(words) % 2 == 0
    return [words[i] | words[i + 1] << 64 for i in range(0, len(words), 2)]


def line_init(line_addr):
    """Memory content of a 16-byte line that was never written.

    The bench's memory model uses the same function."""
    low = (line_addr * 0x9E3779B97F4A7C15 + 0x0123456789ABCDEF) & MASK64
    high = (low ^ 0xF0F0F0F0F0F0F0F0) * 3 & MASK64
    return low | high << 64


def atomic_alu(operation, line, operand):
    line_lo, line_hi = line & MASK64, line >> 64
    op_lo, op_hi = operand & MASK64, operand >> 64
    if operation == "add":
        return (line_lo + op_lo) & MASK64 | ((line_hi + op_hi) & MASK64) << 64
    if operation == "swap":
        return operand
    if operation == "or":
        return line | operand
    if operation == "cas":
        return (op_hi if line_lo == op_lo else line_lo) | line_hi << 64
    raise ValueError(operation)


class Memory:
    """Byte-addressed store of the vault switch, kept in 16-byte lines."""

    def __init__(self):
        self.lines = {}

    def read_line(self, line_addr):
        return self.lines.get(line_addr, line_init(line_addr))

    def write_block(self, block_addr, be, data):
        for half in range(2):
            mask = be >> 16 * half & 0xFFFF
            if not mask:
                continue
            line_addr = block_addr << 1 | half
            value = self.read_line(line_addr)
            for byte in range(16):
                if mask >> byte & 1:
                    shift = 8 * byte
                    new = data >> (128 * half + shift) & 0xFF
                    value = value & ~(0xFF << shift) | new << shift
            self.lines[line_addr] = value & MASK128


@dataclass
class Request:
    kind: int
    vault: int
    addr: int
    be: int
    data: int
    tag: int
    id_rule: int
    tokens: int
    packet: int


@dataclass
class Drop:
    reason: int
    tokens: int
    packet: int
    vault: int = 0


@dataclass
class Packet:
    number: int
    flits: list = field(default_factory=list)
    reason: int = None


class Vru:
    """Transaction model of one block between two resets of rst_core_n."""

    def __init__(self, vault_shift=VAULT_SHIFT_RESET, memory=None):
        self.vault_shift = vault_shift
        self.map_lock = False
        self.memory = memory if memory is not None else Memory()
        self.counters = {reg: 0 for reg in COUNTER_REGS}
        self.open = None
        self.cut_pending = False
        self.packets = 0
        self.events = []
        self.queue_fill = [0] * VAULTS
        self.queue_limited = False
        self.credits = [0] * VAULTS
        self.live_slots = [dict() for _ in range(VAULTS)]
        self.lines_waiting = set()

    # configuration
    def mapped(self, offset):
        return offset in (REG_ID, REG_VAULT_MAP) or offset in self.counters

    def write_register(self, offset, value, strobe=0xF, core_in_reset=False):
        if core_in_reset:
            return "SLVERR"
        if not self.mapped(offset):
            return "DECERR"
        if offset == REG_ID:
            return "SLVERR"
        if offset == REG_VAULT_MAP:
            # bytes without their strobe count as zero, and byte 0 must be written
            if self.map_lock or not strobe & 1:
                return "SLVERR"
            value &= sum(0xFF << 8 * byte for byte in range(4) if strobe >> byte & 1)
            shift = value & 0x1F
            if value >> 5 & 0x3FFFFFF or not 7 <= shift <= 30:
                return "SLVERR"
            self.vault_shift = shift
            self.map_lock = bool(value >> 31)
            return "OKAY"
        if strobe != 0xF:
            return "SLVERR"
        self.counters[offset] = 0
        return "OKAY"

    def read_register(self, offset, core_in_reset=False):
        if core_in_reset:
            return 0, "SLVERR"
        if not self.mapped(offset):
            return 0, "DECERR"
        if offset == REG_ID:
            return ID_VALUE, "OKAY"
        if offset == REG_VAULT_MAP:
            return self.vault_shift | self.map_lock << 31, "OKAY"
        return self.counters[offset], "OKAY"

    def count(self, reg):
        self.counters[reg] = min(self.counters[reg] + 1, (1 << 32) - 1)

    # link side
    def link_reset(self):
        """rst_lnk_n was asserted: the next flit carries the cut mark."""
        self.cut_pending = True

    def header_reason(self, head):
        """Drop reason found in a header, or None for a good one."""
        fields = split_header(head)
        info = command(fields["cmd"])
        if (info is None or fields["lng"] != info[2] or fields["reserved"] != 0
                or fields["addr"] & 0xF != 0):
            return DROP_MALFORMED
        if (fields["addr"] & 0x7F) + info[1] > 128:
            return DROP_BOUNDARY
        return None

    def end_open(self, cut):
        """Drop the open or discarded packet; ``cut`` when a sop or cut mark ends it."""
        packet = self.open
        self.open = None
        received = len(packet.flits)
        if packet.reason is None and cut:
            lng = split_header(packet.flits[0] & MASK64)["lng"]
            return self.drop(DROP_CUT, max(lng, received), packet.number)
        return self.drop(DROP_MALFORMED if packet.reason is None else packet.reason,
                         received, packet.number)

    def flit(self, sop, eop, data):
        """Take one flit and return the events it completes.

        A packet found bad before its eop is discarded up to its eop, the next
        sop or the next cut mark, and counted once under the first reason
        found. A run of flits without sop outside a packet is one malformed
        packet of the same kind."""
        out = []
        if self.cut_pending:
            self.cut_pending = False
            if self.open is not None:
                out.append(self.end_open(cut=True))
        if sop:
            if self.open is not None:
                out.append(self.end_open(cut=True))
            self.open = Packet(self.packets)
            self.packets += 1
            self.open.reason = self.header_reason(data & MASK64)
        elif self.open is None:
            self.open = Packet(self.packets, reason=DROP_MALFORMED)
            self.packets += 1
        self.open.flits.append(data)
        count = len(self.open.flits)
        lng = split_header(self.open.flits[0] & MASK64)["lng"]
        if eop:
            if self.open.reason is None and count == lng:
                out += self.close(self.open)
                self.open = None
            else:
                out.append(self.end_open(cut=False))
        elif self.open.reason is None and count == lng:
            self.open.reason = DROP_MALFORMED
        self.events += out
        return out

    def drop(self, reason, tokens, number, vault=0):
        if reason == DROP_FULL:
            self.count(REG_DROP_FULL + 4 * vault)
        else:
            self.count([REG_DROP_MALFORMED, REG_DROP_BOUNDARY, REG_DROP_CUT,
                        REG_DROP_OVERFLOW][reason])
        return Drop(reason, tokens, number, vault)

    def close(self, packet):
        """A packet with a good header ended by its eop at LNG flits."""
        n = len(packet.flits)
        fields = split_header(packet.flits[0] & MASK64)
        operation, size, _ = command(fields["cmd"])
        vault = fields["addr"] >> self.vault_shift & 0xF
        if self.queue_limited and self.queue_fill[vault] >= QUEUE_DEPTH:
            return [self.drop(DROP_FULL, n, packet.number, vault)]
        self.queue_fill[vault] += 1
        return self.split(packet, operation, size, fields, vault)

    def dequeue(self, vault):
        """A descriptor left the vault queue (only with queue_limited)."""
        self.queue_fill[vault] -= 1

    # request split
    def split(self, packet, operation, size, fields, vault):
        flits = packet.flits
        n = len(flits)
        words = [flits[0] >> 64] if n > 1 else []
        for k in range(1, n):
            words += [flits[k] & MASK64, flits[k] >> 64]
        payload = words[:size // 8] if n > 1 else []
        tail = flits[-1] >> 64
        addr, tag = fields["addr"], fields["tag"]
        region = addr >> 7
        offset = addr & 0x7F
        first_block = offset >> 5
        last_block = (offset + size - 1) >> 5
        half = addr >> 4 & 1
        chunks = n // 2
        number = packet.number

        def covered(block):
            be = 0
            for byte in range(32):
                position = 32 * block + byte
                if offset <= position < offset + size:
                    be |= 1 << byte
            return be

        def block_address(block):
            return region << 2 | block

        if operation == "read":
            out = []
            for block in range(first_block, last_block + 1):
                tokens = 1 if block == last_block else 0
                out.append(Request(REQ_READ, vault, block_address(block), covered(block),
                                   0, tag, ID_ZERO, tokens, number))
            return out

        if operation in ("write", "masked"):
            mask = tail & 0xFFFF if operation == "masked" else (1 << size) - 1
            last_word = len(payload) - 1
            out = []
            for block in range(first_block, last_block + 1):
                be = 0
                data = 0
                freed = 0
                for lane in range(4):
                    i = 4 * (block - first_block) + lane - 2 * half
                    if 0 <= i < len(payload):
                        data |= payload[i] << 64 * lane
                        for byte in range(8):
                            if mask >> (8 * i + byte) & 1:
                                be |= 1 << (8 * lane + byte)
                        # a chunk is freed by the request that reads its last word
                        chunk = i // 4
                        if i == min(4 * chunk + 3, last_word):
                            freed += 2 if chunk < chunks - 1 else n - 2 * (chunks - 1)
                out.append(Request(REQ_WRITE, vault, block_address(block), be, data, tag,
                                   ID_SLOT, freed, number))
                self.memory.write_block(block_address(block), be, data)
            return out

        # atomics: the line is the 16 bytes at ADDR, the operand payload words 0 and 1
        be = 0xFFFF << 16 * half
        block = first_block
        operand = payload[0] | payload[1] << 64
        line_addr = addr >> 4
        line = self.memory.read_line(line_addr)
        result = atomic_alu(operation, line, operand)
        read = Request(REQ_AMO_READ, vault, block_address(block), be, 0, tag, ID_LINE, 0, number)
        back = Request(REQ_WRITE_BACK, vault, block_address(block), be,
                       result << 128 * half, tag, ID_SLOT, 2, number)
        self.memory.write_block(block_address(block), be, result << 128 * half)
        return [read, back]

    # switch side
    def issued(self, kind, vault, ident, owed=1):
        """A request was granted; ``owed`` is the request count of its packet.

        An atomic read takes two credits, the second for its write-back,
        which takes none."""
        if kind == REQ_AMO_READ:
            self.credits[vault] -= 2
            self.lines_waiting.add(ident)
        elif kind == REQ_WRITE_BACK:
            self.live_slots[vault][ident] = 1
        else:
            self.credits[vault] -= 1
            if kind == REQ_WRITE and ident not in self.live_slots[vault]:
                self.live_slots[vault][ident] = owed
        return self.credits[vault] >= 0

    def credit(self, vault, retire, slot):
        """A credit on crd_*; returns False when it counts as unexpected.

        A credit at a full counter is not counted. A retire of a slot not in
        use still counts its credit. Either way the event counts once."""
        unexpected = False
        if self.credits[vault] >= CREDIT_MAX:
            unexpected = True
        else:
            self.credits[vault] += 1
        if retire:
            if slot in self.live_slots[vault]:
                self.live_slots[vault][slot] -= 1
                if self.live_slots[vault][slot] == 0:
                    del self.live_slots[vault][slot]
            else:
                unexpected = True
        if unexpected:
            self.count(REG_CRD_UNEXPECTED)
        return not unexpected

    def line_return(self, line):
        if line not in self.lines_waiting:
            self.count(REG_AMO_UNEXPECTED)
            return False
        self.lines_waiting.discard(line)
        return True


def requests_and_drops(events):
    requests = [e for e in events if isinstance(e, Request)]
    drops = [e for e in events if isinstance(e, Drop)]
    return requests, drops


def main():
    parser = argparse.ArgumentParser(description="print the predicted requests of a stimulus file")
    parser.add_argument("stimulus", help="flit file in the format gen_cases.py writes")
    args = parser.parse_args()
    model = Vru()
    with open(args.stimulus) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if not text:
                continue
            word = int(text, 16)
            if word >> 130 & 1:
                break
            model.flit(word >> 129 & 1, word >> 128 & 1, word & ((1 << 128) - 1))
    kinds = ["read", "write", "amo_read", "write_back"]
    for event in model.events:
        if isinstance(event, Request):
            print(f"packet {event.packet:4d} vault {event.vault:2d} {kinds[event.kind]:10s} "
                  f"addr {event.addr:08x} be {event.be:08x} tag {event.tag:3x} "
                  f"tokens {event.tokens} data {event.data:064x}")
        else:
            print(f"packet {event.packet:4d} drop {DROP_NAMES[event.reason]} tokens {event.tokens}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
