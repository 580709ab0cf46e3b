#!/usr/bin/env python3
# Quetzal-MUX test case generator

import argparse
import os
import random
import sys

from qmux_model import (BUFFER_BYTES, LIST_ENTRIES, WORD_BYTES, Descriptor, Entry,
                        buffer_to_words, expected_lines, meta_lines, run, write_hex)


ENTRY_RESERVED = ((1 << 64) - 1) & ~(0x7FFF | 0x7FFF << 16 | 0x3F << 32 | 1 << 40)
DESCRIPTOR_RESERVED = ((1 << 128) - 1) & ~((1 << 59) - 1)


class Case:
    def __init__(self, rng):
        self.rng = rng
        self.reserved_noise = False
        self.buffer = bytearray(rng.randbytes(BUFFER_BYTES))
        self.entries = [None] * LIST_ENTRIES
        self.next_entry = 0
        self.descriptors = []
        self.grant_words = []
        self.user_base = rng.randrange(1 << 16)

    def place(self, entries, pointer=None):
        if pointer is None:
            pointer = self.next_entry
            self.next_entry += len(entries)
        if pointer + len(entries) > LIST_ENTRIES:
            raise ValueError(f"list memory full at entry {pointer} + {len(entries)}")
        for i, entry in enumerate(entries):
            assert self.entries[pointer + i] is None, f"entry {pointer + i} used twice"
            self.entries[pointer + i] = entry.encode() | self.noise(ENTRY_RESERVED)
        return pointer

    def noise(self, mask):
        if not self.reserved_noise:
            return 0
        return self.rng.getrandbits(mask.bit_length()) & mask

    def grant(self, tbs, pointer, length, priority=None):
        user = (self.user_base + len(self.descriptors)) & 0xFFFF
        if priority is None:
            priority = self.rng.randrange(8)
        descriptor = Descriptor(user=user, harq=self.rng.randrange(16), tbs=tbs,
                                pointer=pointer, length=length, priority=priority)
        self.descriptors.append(descriptor)
        self.grant_words.append(descriptor.encode() | self.noise(DESCRIPTOR_RESERVED))

    def list_grant(self, tbs, entries, priority=None):
        self.grant(tbs, self.place(entries), len(entries), priority)

    # fill unused entries with noise so that an entry read past a list shows
    def finish(self):
        for index, value in enumerate(self.entries):
            if value is None:
                self.entries[index] = self.rng.getrandbits(64)
        tags = [d.tag for d in self.descriptors]
        assert len(set(tags)) == len(tags), "tags repeat"


class Mix:
    def __init__(self, rng, sdu_min, sdu_max):
        self.rng = rng
        self.sdu_min = sdu_min
        self.sdu_max = sdu_max

    def address(self):
        return self.rng.randrange(BUFFER_BYTES)

    def sdu(self, length):
        return Entry(self.address(), length, self.rng.randint(1, 32))

    # one SDU in eight is a control element or an RLC control PDU of 1 to 8 bytes
    def random_entry(self):
        if self.rng.randrange(8) == 0:
            length = self.rng.randint(1, 8)
            if self.rng.randrange(2):
                return Entry(self.address(), length, self.rng.randint(33, 62), control=True)
            return self.sdu(length)
        return self.sdu(self.rng.randint(self.sdu_min, self.sdu_max))

    def closing_entries(self, size):
        options = []
        if 1 <= size - 1 <= 8:
            options.append(Entry(self.address(), size - 1, self.rng.randint(33, 62), control=True))
        if 1 <= size - 2 <= 8:
            options.append(self.sdu(size - 2))
        if self.sdu_min <= size - 2 <= min(255, self.sdu_max):
            options.append(self.sdu(size - 2))
        if max(256, self.sdu_min) <= size - 3 <= self.sdu_max:
            options.append(self.sdu(size - 3))
        return options

    def can_continue(self, size):
        return size == 0 or bool(self.closing_entries(size)) or size > self.sdu_max + 3

    # draw entries until they fill size bytes, cutting the last one to fit
    def fill(self, size):
        entries = []
        left = size
        for _ in range(10000):
            if left == 0:
                return entries
            entry = self.random_entry()
            if entry.size() <= left and self.can_continue(left - entry.size()):
                entries.append(entry)
                left -= entry.size()
                continue
            options = self.closing_entries(left)
            if entry.size() > left and options:
                entries.append(self.rng.choice(options))
                left = 0
        raise RuntimeError(f"cannot fill {size} bytes")


def random_grants(case, count, tbs_min, tbs_max, sdu_min, sdu_max, overflow, padding):
    rng = case.rng
    mix = Mix(rng, sdu_min, sdu_max)
    kinds = ["overflow"] * overflow + ["padding"] * padding
    kinds += ["exact"] * (count - len(kinds))
    rng.shuffle(kinds)
    for kind in kinds:
        tbs = rng.randint(tbs_min, tbs_max)
        if kind == "exact":
            entries = mix.fill(tbs)
        elif kind == "padding":
            entries = mix.fill(tbs - rng.randint(1, 64))
        else:
            room = rng.randint(0, 64)
            entries = mix.fill(tbs - room)
            entries.append(mix.sdu(rng.randint(max(sdu_min, room), sdu_max)))
            entries += [mix.random_entry() for _ in range(rng.randint(0, 2))]
        case.list_grant(tbs, entries)


def workload(case):
    random_grants(case, count=64, tbs_min=256, tbs_max=4096, sdu_min=16, sdu_max=1500,
                  overflow=4, padding=8)
    return ("The random-grant workload: 64 grants of 256 to 4096 bytes. One SDU in eight is a "
            "control element or RLC control PDU of 1 to 8 bytes, the rest are 16 to 1500 bytes "
            "at random byte addresses. 52 lists fill their block exactly, 8 leave 1 to 64 bytes "
            "of padding and 4 overflow. Offer the grants back to back with every encoder "
            "always ready.")


def small(case):
    case.reserved_noise = True
    random_grants(case, count=24, tbs_min=64, tbs_max=600, sdu_min=1, sdu_max=400,
                  overflow=3, padding=4)
    return ("24 grants of 64 to 600 bytes with SDUs of 1 to 400 bytes, control elements, "
            "padding and overflow. It is short enough for reset, register and DMA runs. "
            "The reserved bits of every descriptor and list entry are random.")


def truncation(case):
    rng = case.rng

    def sdu(length, address=None):
        return Entry(rng.randrange(BUFFER_BYTES) if address is None else address,
                     length, rng.randint(1, 32))

    def control(length):
        return Entry(rng.randrange(BUFFER_BYTES), length, rng.randint(33, 62), control=True)

    # fit and padding
    case.list_grant(102, [sdu(100)])
    case.list_grant(103, [sdu(100)])
    case.list_grant(110, [sdu(100)])
    case.list_grant(16, [sdu(14)])
    case.list_grant(17, [sdu(14)])

    # subPDU one byte too long
    case.list_grant(93, [sdu(50), sdu(40)])
    case.list_grant(101, [sdu(100)])
    case.list_grant(102, [sdu(100), sdu(10), sdu(3)])

    # 8-bit and 16-bit L boundary
    case.list_grant(257, [sdu(255)])
    case.list_grant(259, [sdu(256)])
    case.list_grant(258, [sdu(256)])
    case.list_grant(258, [sdu(255)])
    case.list_grant(516, [sdu(255), sdu(256)])

    # padding only
    case.grant(1, 0, 0)
    case.list_grant(1, [sdu(1)])
    case.list_grant(1, [control(0)])
    case.grant(40, 0, 0)
    case.grant(1000, 0, 0)

    # control element at the end
    case.list_grant(39, [sdu(30), control(6)])
    case.list_grant(26, [sdu(20), control(1)])
    case.list_grant(12, [sdu(4), control(6)])

    # one step that ends two beats and a final partial beat
    case.list_grant(33, [sdu(13), sdu(16, address=WORD_BYTES * rng.randrange(2048))])

    # zero-length entries, wrap and the largest entry
    case.list_grant(10, [sdu(0), control(0), sdu(5)])
    case.list_grant(22, [sdu(20, address=BUFFER_BYTES - 8)])
    case.list_grant(50, [sdu(32767)])

    # TBS above 16 bits
    case.list_grant(65552, [sdu(300), control(8)])

    # list bounds
    case.place([sdu(7)], pointer=LIST_ENTRIES - 1)
    case.grant(9, LIST_ENTRIES - 1, 1)
    case.grant(100, 1, LIST_ENTRIES - 1)

    # error descriptors
    case.grant(0, 0, 1)
    case.grant(100, LIST_ENTRIES - 2, 3)
    case.grant(100, 2, LIST_ENTRIES - 1)

    return ("Truncation and padding limits: exact fit, padding of 1 and more bytes, a subPDU one "
            "byte too long, truncation with no room left for padding, 255- and 256-byte SDUs, "
            "TBS 1, list length 0, a control element at the end, an aligned 16-byte SDU "
            "that starts at residue 15 and ends the block (33 bytes), zero-length entries, an "
            "address that wraps, a 32767-byte entry, TBS 65552, entry 511, a list of 511 "
            "entries, and error descriptors (TBS 0, list past entry 511) that give no block.")


def one_grant(case, entries):
    case.list_grant(sum(e.size() for e in entries), entries)


def r1_one_byte(case):
    rng = case.rng
    one_grant(case, [Entry(rng.randrange(BUFFER_BYTES), 1, rng.randint(1, 32))
                     for _ in range(200)])
    return ("One grant of 200 SDUs of one byte at random addresses (3 output bytes per word "
            "read). Run it with the encoder stalled and released.")


def r1_aligned16(case):
    rng = case.rng
    start = rng.randrange(2048)
    one_grant(case, [Entry((start + i) % 2048 * WORD_BYTES, 16, rng.randint(1, 32))
                     for i in range(100)])
    return ("One grant of 100 word-aligned 16-byte SDUs in consecutive words (18 output bytes "
            "per word read). Run it with the encoder stalled and released.")


def r1_offset12(case):
    rng = case.rng
    start = rng.randrange(2048)
    one_grant(case, [Entry(((start + 2 * i) % 2048) * WORD_BYTES + 12, 8, rng.randint(1, 32))
                     for i in range(100)])
    return ("One grant of 100 SDUs of 8 bytes at byte offset 12 of a word, so each reads two "
            "words and gives 10 output bytes. Run it with the encoder stalled and released.")


def r2_adjacent(case):
    rng = case.rng
    for parity in (0, 1):
        entries = []
        for i in range(60):
            word = 2 * i + parity
            if i % 5 == 4:
                entries.append(Entry(word * WORD_BYTES + rng.randrange(16), 1, rng.randint(1, 32)))
            else:
                entries.append(Entry(word * WORD_BYTES, 16, rng.randint(1, 32)))
        one_grant(case, entries)
    return ("Two grants offered back to back. The first reads the even words 0 to 118 and "
            "the second the odd words 1 to 119, so the lanes walk adjacent banks and each bank "
            "is idle between reads. Every fifth SDU is one byte long to open gaps in time.")


def s2_seventeen(case):
    rng = case.rng
    start = rng.randrange(1024)
    one_grant(case, [Entry((start + i) % 1024 * 2 * WORD_BYTES, 17, rng.randint(1, 32))
                     for i in range(64)])
    return ("One grant of 64 word-aligned SDUs of 17 bytes, each reading two words and giving "
            "19 output bytes.")


CASES = {
    "workload": (workload, 1),
    "small": (small, 2),
    "truncation": (truncation, 3),
    "r1_one_byte": (r1_one_byte, 4),
    "r1_aligned16": (r1_aligned16, 5),
    "r1_offset12": (r1_offset12, 6),
    "r2_adjacent": (r2_adjacent, 7),
    "s2_seventeen": (s2_seventeen, 8),
}


def generate(name, seed, out):
    case = Case(random.Random(seed))
    description = CASES[name][0](case)
    case.finish()
    blocks = run(bytes(case.buffer), case.entries, [Descriptor.decode(w) for w in case.grant_words])
    expected = expected_lines(blocks)
    meta = meta_lines(blocks)
    truncated = sum(b.truncated for b in blocks)

    # write the files
    os.makedirs(out, exist_ok=True)
    title = f"generated by model/gen_cases.py --case {name} --seed {seed} --out tests/cases/{name}"
    write_hex(os.path.join(out, "buffer.hex"), buffer_to_words(case.buffer), 32, title)
    write_hex(os.path.join(out, "list.hex"), case.entries, 16, title)
    write_hex(os.path.join(out, "grants.hex"), case.grant_words, 32, title)
    write_hex(os.path.join(out, "expected.hex"), expected, 40, title)
    write_hex(os.path.join(out, "meta.hex"), meta, 8, title)
    with open(os.path.join(out, "README"), "w") as handle:
        handle.write(f"Test case {name}, {title}.\n\n{description}\n\n")
        handle.write(f"Grants: {meta[0]} ({meta[2]} in error, {truncated} truncated). "
                     f"Expected: {meta[1]} beats, {meta[3]} bytes.\n")
    print(f"{name}: seed {seed}, {meta[0]} grants, {meta[2]} in error, {truncated} truncated, "
          f"{meta[1]} beats, {meta[3]} bytes -> {out}")


def main():
    parser = argparse.ArgumentParser(description="write Quetzal-MUX test cases")
    parser.add_argument("--case", choices=sorted(CASES))
    parser.add_argument("--seed", type=int)
    parser.add_argument("--out")
    parser.add_argument("--all", action="store_true", help="regenerate every committed case")
    parser.add_argument("--root", default="tests/cases", help="case folder for --all")
    args = parser.parse_args()

    if args.all:
        for name, (_, seed) in CASES.items():
            generate(name, seed, os.path.join(args.root, name))
        return 0
    if not args.case:
        parser.error("give --case NAME or --all")
    seed = CASES[args.case][1] if args.seed is None else args.seed
    generate(args.case, seed, args.out or os.path.join(args.root, args.case))
    return 0


if __name__ == "__main__":
    sys.exit(main())
