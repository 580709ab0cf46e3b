#!/usr/bin/env python3
# Quetzal-MUX reference model

import argparse
import sys
from dataclasses import dataclass

BUFFER_BYTES = 32768
WORD_BYTES = 16
BUFFER_WORDS = BUFFER_BYTES // WORD_BYTES
LIST_ENTRIES = 512
PADDING_LCID = 63
BEAT_DIGITS = 40

# lane flow control
BUFFER_BEATS = 12
STEP_DEPTH = 8

# STATUS bits
STATUS_DESC_ERR = 1 << 0
STATUS_DMA_ERR = 1 << 1
STATUS_TRUNC = 1 << 2


@dataclass(frozen=True)
class Revision:
    name: str
    credit_stop: int
    status_bits: int


REVISIONS = {
    "base": Revision("base", credit_stop=2, status_bits=STATUS_DESC_ERR | STATUS_DMA_ERR),
    "b1": Revision("b1", credit_stop=3, status_bits=STATUS_DESC_ERR | STATUS_DMA_ERR | STATUS_TRUNC),
}


@dataclass(frozen=True)
class Descriptor:
    user: int
    harq: int
    tbs: int
    pointer: int
    length: int
    priority: int

    @classmethod
    def decode(cls, value):
        return cls(
            user=value & 0xFFFF,
            harq=(value >> 16) & 0xF,
            tbs=(value >> 20) & 0x3FFFF,
            pointer=(value >> 38) & 0x1FF,
            length=(value >> 47) & 0x1FF,
            priority=(value >> 56) & 0x7,
        )

    def encode(self):
        assert 0 <= self.user < 1 << 16 and 0 <= self.harq < 16
        assert 0 <= self.tbs < 1 << 18 and 0 <= self.priority < 8
        assert 0 <= self.pointer < 512 and 0 <= self.length < 512
        return (self.user
                | self.harq << 16
                | self.tbs << 20
                | self.pointer << 38
                | self.length << 47
                | self.priority << 56)

    @property
    def tag(self):
        return self.priority << 20 | self.harq << 16 | self.user

    @property
    def in_error(self):
        return self.tbs == 0 or self.pointer + self.length > LIST_ENTRIES


@dataclass(frozen=True)
class Entry:
    address: int
    length: int
    lcid: int
    control: bool = False

    @classmethod
    def decode(cls, value):
        return cls(
            address=value & 0x7FFF,
            length=(value >> 16) & 0x7FFF,
            lcid=(value >> 32) & 0x3F,
            control=bool(value >> 40 & 1),
        )

    def encode(self):
        assert 0 <= self.address < BUFFER_BYTES and 0 <= self.length < 1 << 15
        assert 0 <= self.lcid < 64
        return self.address | self.length << 16 | self.lcid << 32 | int(self.control) << 40

    def subheader(self):
        if self.control:
            return bytes([self.lcid])
        if self.length < 256:
            return bytes([self.lcid, self.length])
        return bytes([0x40 | self.lcid, self.length >> 8, self.length & 0xFF])

    def size(self):
        return len(self.subheader()) + self.length


@dataclass(frozen=True)
class Block:
    tag: int
    data: bytes | None
    truncated: bool


@dataclass(frozen=True)
class Beat:
    tag: int
    count: int
    sop: bool
    eop: bool
    data: int

    def pack(self):
        return (self.tag << 135
                | self.count << 130
                | int(self.sop) << 129
                | int(self.eop) << 128
                | self.data)

    @classmethod
    def unpack(cls, value):
        return cls(
            tag=value >> 135 & 0x7FFFFF,
            count=value >> 130 & 0x1F,
            sop=bool(value >> 129 & 1),
            eop=bool(value >> 128 & 1),
            data=value & (1 << 128) - 1,
        )


def build_block(buffer, entries, descriptor):
    if descriptor.in_error:
        return Block(descriptor.tag, None, False)

    # add subPDUs while each fits whole
    block = bytearray()
    truncated = False
    for index in range(descriptor.pointer, descriptor.pointer + descriptor.length):
        entry = Entry.decode(entries[index])
        if len(block) + entry.size() > descriptor.tbs:
            truncated = True
            break
        block += entry.subheader()
        block += bytes(buffer[(entry.address + i) % BUFFER_BYTES] for i in range(entry.length))

    # pad the remainder
    remainder = descriptor.tbs - len(block)
    if remainder > 0:
        block.append(PADDING_LCID)
        block += bytes(remainder - 1)
    return Block(descriptor.tag, bytes(block), truncated)


def run(buffer, entries, descriptors):
    assert len(buffer) == BUFFER_BYTES and len(entries) == LIST_ENTRIES
    return [build_block(buffer, entries, d) for d in descriptors]


# credits of one step, counted in output beats
def step_credits(p0, p1):
    return -(-p1 // WORD_BYTES) - -(-p0 // WORD_BYTES)


def may_issue(revision, credits, outstanding):
    return credits > revision.credit_stop and outstanding < STEP_DEPTH


def credit_window(revision):
    return BUFFER_BEATS - revision.credit_stop


def beats_per_cycle(revision, round_trip):
    return min(1.0, credit_window(revision) / round_trip)


class Status:
    """STATUS as the register port sees it, one core cycle per call of cycle()."""

    def __init__(self, revision):
        self.revision = revision
        self.value = 0

    # A set in the cycle of a clearing write wins.
    def cycle(self, events=0, write=None):
        read = self.value
        cleared = self.value & ~write if write is not None else self.value
        self.value = (cleared | events) & self.revision.status_bits
        return read


def status_events(block):
    if block.data is None:
        return STATUS_DESC_ERR
    return STATUS_TRUNC if block.truncated else 0


def status_after(revision, blocks):
    status = Status(revision)
    for block in blocks:
        status.cycle(status_events(block))
    return status.value


def block_beats(block):
    count = (len(block.data) + WORD_BYTES - 1) // WORD_BYTES
    beats = []
    for k in range(count):
        chunk = block.data[k * WORD_BYTES:(k + 1) * WORD_BYTES]
        beats.append(Beat(block.tag, len(chunk), k == 0, k == count - 1,
                          int.from_bytes(chunk, "little")))
    return beats


def buffer_from_words(words):
    assert len(words) == BUFFER_WORDS
    return b"".join(w.to_bytes(WORD_BYTES, "little") for w in words)


def buffer_to_words(buffer):
    return [int.from_bytes(buffer[w * WORD_BYTES:(w + 1) * WORD_BYTES], "little")
            for w in range(BUFFER_WORDS)]


def read_hex(path):
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("//", 1)[0].strip()
            if not text:
                continue
            if text.startswith("@"):
                raise ValueError(f"{path}:{number}: address records are not used")
            values.extend(int(token, 16) for token in text.split())
    return values


def write_hex(path, values, digits, title):
    with open(path, "w") as handle:
        handle.write(f"// {title}\n")
        for value in values:
            assert 0 <= value < 1 << 4 * digits
            handle.write(f"{value:0{digits}x}\n")


def expected_lines(blocks):
    return [beat.pack() for block in blocks if block.data is not None
            for beat in block_beats(block)]


def meta_lines(blocks):
    good = [b for b in blocks if b.data is not None]
    beats = sum(len(block_beats(b)) for b in good)
    return [len(blocks), beats, len(blocks) - len(good), sum(len(b.data) for b in good)]


# hand-computed blocks
def self_test_blocks():
    buffer = bytearray(BUFFER_BYTES)
    buffer[0x100:0x103] = bytes([0xAA, 0xBB, 0xCC])
    for i in range(300):
        buffer[0x200 + i] = i & 0xFF
    buffer[0x400:0x402] = bytes([0x11, 0x22])
    buffer[0x500:0x504] = bytes([0x01, 0x02, 0x03, 0x04])
    buffer[BUFFER_BYTES - 1] = 0x5A
    buffer[0] = 0xA5

    # place list entries, some with reserved bits set
    entries = [0] * LIST_ENTRIES
    entries[0] = Entry(0x100, 3, 4).encode() | 1 << 15 | 1 << 31 | 1 << 39 | 1 << 63
    entries[1] = Entry(0x400, 2, 61, control=True).encode()
    entries[2] = Entry(0x200, 300, 5).encode()
    entries[3] = Entry(0x500, 4, 9).encode()
    entries[4] = Entry(0x500, 0, 7).encode()
    entries[5] = Entry(0x500, 0, 62, control=True).encode()
    entries[6] = Entry(BUFFER_BYTES - 1, 2, 3).encode()
    entries[7] = Entry(0x200, 255, 6).encode()
    entries[8] = Entry(0x200, 256, 6).encode()
    entries[511] = Entry(0x100, 1, 2).encode()

    def grant(tbs, pointer, length, user):
        return Descriptor(user=user, harq=user & 15, tbs=tbs, pointer=pointer,
                          length=length, priority=user & 7)

    ramp = bytes(i & 0xFF for i in range(300))
    cases = [
        ("8-bit L, full block", grant(5, 0, 1, 1),
         bytes([0x04, 0x03, 0xAA, 0xBB, 0xCC]), False),
        ("16-bit L", grant(303, 2, 1, 2),
         bytes([0x45, 0x01, 0x2C]) + ramp, False),
        ("control element", grant(3, 1, 1, 3),
         bytes([0x3D, 0x11, 0x22]), False),
        ("padding of 1", grant(6, 0, 1, 4),
         bytes([0x04, 0x03, 0xAA, 0xBB, 0xCC, 0x3F]), False),
        ("padding of 4", grant(9, 0, 1, 5),
         bytes([0x04, 0x03, 0xAA, 0xBB, 0xCC, 0x3F, 0, 0, 0]), False),
        ("8-bit L then control element", grant(8, 0, 2, 6),
         bytes([0x04, 0x03, 0xAA, 0xBB, 0xCC, 0x3D, 0x11, 0x22]), False),
        ("truncation by one byte", grant(7, 0, 2, 7),
         bytes([0x04, 0x03, 0xAA, 0xBB, 0xCC, 0x3F, 0x00]), True),
        ("truncation without padding", grant(5, 0, 2, 8),
         bytes([0x04, 0x03, 0xAA, 0xBB, 0xCC]), True),
        ("zero-length SDU and control element", grant(4, 4, 2, 9),
         bytes([0x07, 0x00, 0x3E, 0x3F]), False),
        ("list length 0", grant(3, 0, 0, 10),
         bytes([0x3F, 0, 0]), False),
        ("TBS 1 with an entry", grant(1, 0, 1, 11),
         bytes([0x3F]), True),
        ("address wraps", grant(4, 6, 1, 12),
         bytes([0x03, 0x02, 0x5A, 0xA5]), False),
        ("255 bytes, 8-bit L", grant(257, 7, 1, 13),
         bytes([0x06, 0xFF]) + ramp[:255], False),
        ("256 bytes, 16-bit L", grant(259, 8, 1, 14),
         bytes([0x46, 0x01, 0x00]) + ramp[:256], False),
        ("256 bytes in 258", grant(258, 8, 1, 15),
         bytes([0x3F]) + bytes(257), True),
        ("last entry", grant(3, 511, 1, 16),
         bytes([0x02, 0x01, 0xAA]), False),
        ("TBS 0", grant(0, 0, 1, 17), None, False),
        ("list past entry 511", grant(100, 510, 3, 18), None, False),
    ]

    failures = 0
    for name, descriptor, data, truncated in cases:
        decoded = Descriptor.decode(descriptor.encode() | 0x5A5A << 100 | 1 << 59)
        block = build_block(bytes(buffer), entries, decoded)
        good = (decoded == descriptor
                and block.data == data
                and block.truncated == truncated
                and block.tag == descriptor.tag)
        print(f"{'pass' if good else 'FAIL'}  {name}")
        if not good:
            failures += 1
            print(f"      expected {data.hex() if data else data} truncated={truncated}")
            print(f"      model    {block.data.hex() if block.data else block.data}"
                  f" truncated={block.truncated}")
    passed = len(cases) - failures

    # check beat packing by hand
    block = Block(tag=0x512345, data=bytes(range(17)), truncated=False)
    beats = block_beats(block)
    first = int.from_bytes(bytes(range(16)), "little")
    wanted = [(0x512345 << 135) | (16 << 130) | (1 << 129) | first,
              (0x512345 << 135) | (1 << 130) | (1 << 128) | 0x10]
    good = [b.pack() for b in beats] == wanted and [Beat.unpack(v) for v in wanted] == beats
    print(f"{'pass' if good else 'FAIL'}  beat packing")
    passed += good
    failures += not good

    # check STATUS after the blocks in both revisions
    blocks = [build_block(bytes(buffer), entries, d) for _, d, _, _ in cases]
    for revision, wanted in (("base", STATUS_DESC_ERR), ("b1", STATUS_DESC_ERR | STATUS_TRUNC)):
        good = status_after(REVISIONS[revision], blocks) == wanted
        print(f"{'pass' if good else 'FAIL'}  STATUS after the blocks, {revision}")
        passed += good
        failures += not good
    return passed, failures


# hand-computed credits and STATUS cycles of one revision
def self_test_revision(revision):
    base = revision.name == "base"
    checks = [
        ("credit window", credit_window(revision), 10 if base else 9),
        ("issue at 4 credits", may_issue(revision, 4, 0), True),
        ("issue at 3 credits", may_issue(revision, 3, 0), base),
        ("issue at 2 credits", may_issue(revision, 2, 0), False),
        ("issue with 7 steps out", may_issue(revision, 12, STEP_DEPTH - 1), True),
        ("issue with 8 steps out", may_issue(revision, 12, STEP_DEPTH), False),
        ("step in one beat", step_credits(1, 16), 0),
        ("step into a new beat", step_credits(16, 17), 1),
        ("19 bytes from residue 15", step_credits(15, 34), 2),
        ("subheader only at byte 0", step_credits(0, 2), 1),
        ("beats per cycle, round trip 9", beats_per_cycle(revision, 9), 1.0),
        ("beats per cycle, round trip 10", beats_per_cycle(revision, 10), 1.0 if base else 0.9),
    ]

    # drive STATUS cycle by cycle: (events, write) and the value read in that cycle
    trunc = STATUS_TRUNC if not base else 0
    steps = [
        ((0, None), 0),
        ((STATUS_TRUNC, None), 0),
        ((0, None), trunc),
        ((0, 0), trunc),
        ((0, ~STATUS_TRUNC & 0xFFFFFFFF), trunc),
        ((STATUS_DESC_ERR, STATUS_TRUNC), trunc),
        ((STATUS_TRUNC, STATUS_TRUNC), STATUS_DESC_ERR),
        ((0, None), STATUS_DESC_ERR | trunc),
        ((STATUS_DMA_ERR, STATUS_DESC_ERR | STATUS_DMA_ERR), STATUS_DESC_ERR | trunc),
        ((0, 0xFFFFFFFF), STATUS_DMA_ERR | trunc),
        ((0, None), 0),
    ]
    status = Status(revision)
    reads = [status.cycle(events, write) for (events, write), _ in steps]
    checks.append(("STATUS set, kept, cleared and set in the clearing cycle", reads,
                   [read for _, read in steps]))

    failures = 0
    for name, got, wanted in checks:
        good = got == wanted
        print(f"{'pass' if good else 'FAIL'}  {revision.name}: {name}")
        if not good:
            failures += 1
            print(f"      expected {wanted}, model {got}")
    return len(checks) - failures, failures


def self_test(names):
    passed, failures = self_test_blocks()
    for name in names:
        more_passed, more_failures = self_test_revision(REVISIONS[name])
        passed += more_passed
        failures += more_failures
    print(f"{passed} passed, {failures} failed")
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description="Quetzal-MUX reference model")
    parser.add_argument("--self-test", action="store_true", help="run the hand-computed blocks")
    parser.add_argument("--revision", choices=sorted(REVISIONS),
                        help="stepping whose credits and STATUS are tested (default: every one)")
    args = parser.parse_args()
    if not args.self_test:
        parser.error("nothing to do; the model is used as a module or with --self-test")
    return 0 if self_test([args.revision] if args.revision else list(REVISIONS)) else 1


if __name__ == "__main__":
    sys.exit(main())
