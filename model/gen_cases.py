#!/usr/bin/env python3
"""Writes the test case folders under tests/cases/ from the reference model."""

import argparse
import random
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import lookup_model as model  # noqa: E402

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


class CaseBuilder:

    def __init__(self, name, seed, table_mask, retry_limit):
        self.name = name
        self.random = random.Random(seed)
        self.config = model.Config(1, table_mask, retry_limit)
        self.entries = {}
        self.claimed = set()
        self.requests = []
        self.intents = []
        self.tags = list(range(1 << 12))
        self.random.shuffle(self.tags)

    # Address space

    def claim(self, address, lines):
        wanted = [address + model.BEAT_BYTES * line for line in range(lines)]
        if address + model.BEAT_BYTES * lines > 1 << 48 or any(line in self.claimed for line in wanted):
            return False
        self.claimed.update(wanted)
        return True

    def free_line(self):
        while True:
            address = self.random.getrandbits(42) << 6
            if self.claim(address, 1):
                return address

    def free_item(self):
        # Every item gets four lines whatever its length, so no item runs into another READ's lines.
        while True:
            address = self.random.getrandbits(40) << 8
            if self.claim(address, 4):
                return address

    def new_key(self, base):
        while True:
            key = self.random.randbytes(32)
            address = model.bucket_address(key, base, self.config.table_mask)
            if self.claim(address, 1):
                return key, address

    def base(self):
        return self.random.getrandbits(42)

    # Slots

    def other_fingerprint(self, fingerprint):
        # A finished slot never holds fingerprint 0.
        while True:
            value = self.random.getrandbits(14)
            if value not in (0, fingerprint):
                return value

    def pointer(self):
        return self.random.getrandbits(42) << 6 | self.random.getrandbits(2)

    def used(self, fingerprint, pointer):
        return model.Slot(True, False, fingerprint, pointer).encode()

    def other(self, fingerprint):
        return self.used(self.other_fingerprint(fingerprint), self.pointer())

    def others(self, fingerprint, count):
        return [self.other(fingerprint) for _ in range(count)]

    def ahead(self, fingerprint):
        # A slot ahead of the key's own: another key, a claimed slot or a deleted one
        draw = self.random.random()
        if draw < 0.7:
            return self.other(fingerprint)
        if draw < 0.8:
            return self.claimed_slot()
        return self.removed()

    def claimed_slot(self, pointer=None):
        # Claimed by the table writer: occupied, fingerprint 0, the new item still being written.
        if pointer is None:
            pointer = self.pointer()
        return model.Slot(True, False, 0, pointer).encode()

    def removed(self, fingerprint=None, pointer=None, occupied=True):
        if fingerprint is None:
            fingerprint = self.random.getrandbits(14)
        if pointer is None:
            pointer = self.pointer()
        return model.Slot(occupied, True, fingerprint, pointer).encode()

    def vacant(self, fingerprint=None, pointer=None):
        # An unoccupied slot may still hold a stale fingerprint and pointer.
        if fingerprint is None:
            return 0
        if pointer is None:
            pointer = self.pointer()
        return model.Slot(False, False, fingerprint, pointer).encode()

    def link(self, address, low_bits=0):
        return model.Slot(True, False, self.random.getrandbits(14), address | low_bits).encode()

    # Memory

    def store(self, address, data, read=0, flags=0):
        for index in range(len(data) // model.BEAT_BYTES):
            line = address + model.BEAT_BYTES * index
            beat = data[model.BEAT_BYTES * index:model.BEAT_BYTES * (index + 1)]
            self.entries[(line, read)] = model.Entry(line, read, flags if index == 0 else 0, beat)

    def store_bucket(self, address, slots, tail=0, read=0, flags=0):
        assert len(slots) < model.SLOTS
        words = list(slots) + [0] * (model.SLOTS - 1 - len(slots)) + [tail]
        self.store(address, model.make_bucket(words), read, flags)

    def chain(self, first, buckets, tail=0, low_bits=0):
        addresses = [first] + [self.free_line() for _ in buckets[1:]]
        for depth, slots in enumerate(buckets):
            last = depth == len(buckets) - 1
            self.store_bucket(addresses[depth], slots, tail if last else self.link(addresses[depth + 1], low_bits))
        return addresses

    def even_version(self):
        return self.random.getrandbits(31) << 1

    def item_data(self, key, beats, version):
        value = self.random.randbytes(beats * model.BEAT_BYTES - 44)
        return model.make_item(key, version, value, reserved=self.random.randbytes(4))

    def tear(self, data):
        # Multi-beat items are torn by a stale later beat, single beats by one changed byte.
        beats = len(data) // model.BEAT_BYTES
        if beats > 1:
            index = self.random.randrange(1, beats)
            stale = self.random.randbytes(model.BEAT_BYTES)
            data = data[:index * 64] + stale + data[(index + 1) * 64:]
        else:
            position = self.random.randrange(8, len(data) - 4)
            data = data[:position] + bytes([data[position] ^ 0x10]) + data[position + 1:]
        assert not model.item_crc_good(data)
        return data

    def item(self, key, beats, reads=("good",), version=None, address=None):
        """Stores one item as seen by READs 0, 1, 2 and so on, and returns its pointer."""
        if address is None:
            address = self.free_item()
        if version is None:
            version = self.even_version()
        for read, kind in enumerate(reads):
            flags = 0
            if kind == "good":
                data = self.item_data(key, beats, version)
            elif kind == "odd":
                data = self.item_data(key, beats, version | 1)
            elif kind == "torn":
                data = self.tear(self.item_data(key, beats, version))
            elif kind == "other":
                data = self.item_data(self.random.randbytes(32), beats, version)
            elif kind == "error":
                data = self.item_data(key, beats, version)
                flags = 1
            else:
                raise ValueError(kind)
            self.store(address, data, read, flags)
            version = (version + 2) & 0xFFFFFFFE
        return address | (beats - 1)

    # Requests

    def post(self, key, base, expect=None):
        tag = self.tags[len(self.requests)]
        self.requests.append(model.Request(key, base, self.random.getrandbits(10), tag))
        self.intents.append(expect)

    # Output

    def build(self):
        entries = [self.entries[place] for place in sorted(self.entries)]
        memory = model.RemoteMemory(entries)
        completions = model.run(self.requests, self.config, memory)

        for number, (intent, completion) in enumerate(zip(self.intents, completions)):
            if intent is None:
                continue
            status, depth, retries = intent
            found = (model.STATUS_NAMES[completion.status], completion.depth, completion.retries)
            if found != (status, depth, retries):
                raise AssertionError(f"{self.name} request {number}: meant {intent}, model gives {found}")

        # Lines that change must be read by one lookup, always from the same start address
        changing = {entry.address for entry in entries if entry.read > 0}
        readers = {}
        for owner, address, beats, _ in memory.log:
            for index in range(beats):
                line = address + model.BEAT_BYTES * index
                if line in changing:
                    readers.setdefault(line, set()).add((owner, address))
        shared = [line for line, owners in readers.items() if len(owners) > 1]
        if shared:
            raise AssertionError(f"{self.name}: changing lines read by several lookups: {shared[:4]}")

        return entries, completions

    def write(self, root):
        entries, completions = self.build()
        folder = root / self.name
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)

        def lines(name, values, digits):
            text = "".join(f"{value:0{digits}x}\n" for value in values)
            (folder / name).write_text(text)

        lines("sizes.hex", [len(entries), len(self.requests)], 8)
        lines("config.hex", [self.config.control, self.config.table_mask, self.config.retry_limit], 16)
        lines("requests.hex", [request.encode() for request in self.requests], 80)
        lines("expected.hex", [line for completion in completions for line in completion.lines()], 128)
        lines("memory.hex", [entry.flags << 568 | entry.read << 560 | entry.address << 512
                             | int.from_bytes(entry.data, "little") for entry in entries], 144)
        return completions


# Cases

def basic():
    case = CaseBuilder("basic", 101, table_mask=0x30000000FFF, retry_limit=3)
    bases = [0x00000400000, case.base(), 0x3FFFFFFFF80]

    def fresh(number):
        key, first = case.new_key(bases[number % len(bases)])
        return key, first, model.fingerprint(key), bases[number % len(bases)]

    # Hits at the first slot, every item length
    for beats in (1, 2, 3, 4, 1, 2, 3, 4):
        key, first, fp, base = fresh(beats)
        case.store_bucket(first, [case.used(fp, case.item(key, beats))] + case.others(fp, 3))
        case.post(key, base, ("hit", 1, 0))

    # Hits behind other, deleted and unoccupied-deleted slots
    for beats in (1, 2, 3, 4):
        key, first, fp, base = fresh(beats)
        slots = [case.other(fp), case.removed(), case.removed(occupied=False), case.other(fp)]
        case.random.shuffle(slots)
        case.store_bucket(first, slots + [case.used(fp, case.item(key, beats)), case.other(fp)])
        case.post(key, base, ("hit", 1, 0))

    # Hit in slot 6 of a full bucket
    for beats in (2, 4):
        key, first, fp, base = fresh(beats)
        case.store_bucket(first, case.others(fp, 6) + [case.used(fp, case.item(key, beats))])
        case.post(key, base, ("hit", 1, 0))

    # A deleted slot with the key and a stale item is skipped
    key, first, fp, base = fresh(0)
    stale = case.item(key, 2)
    case.store_bucket(first, [case.other(fp), case.removed(fp, stale), case.used(fp, case.item(key, 3))])
    case.post(key, base, ("hit", 1, 0))
    key, first, fp, base = fresh(1)
    case.store_bucket(first, [case.removed(fp, case.item(key, 1)), case.vacant()])
    case.post(key, base, ("miss", 1, 0))

    # Versions at both ends, item pointer with bit 47 set
    for version in (0, 0xFFFFFFFE):
        key, first, fp, base = fresh(version)
        case.store_bucket(first, [case.used(fp, case.item(key, 2, version=version))])
        case.post(key, base, ("hit", 1, 0))
    key, first, fp, base = fresh(2)
    high = 0xFFFF_FFFF_FF00
    assert case.claim(high, 4)
    case.store_bucket(first, [case.other(fp), case.used(fp, case.item(key, 4, address=high))])
    case.post(key, base, ("hit", 1, 0))

    # Misses in the first bucket
    key, first, fp, base = fresh(0)
    case.post(key, base, ("miss", 1, 0))
    key, first, fp, base = fresh(1)
    case.store_bucket(first, [case.vacant(fp, case.item(key, 1)), case.vacant(fp)])
    case.post(key, base, ("miss", 1, 0))
    for beats in (1, 3):
        key, first, fp, base = fresh(beats)
        case.store_bucket(first, [case.other(fp), case.vacant(), case.used(fp, case.item(key, beats))])
        case.post(key, base, ("miss", 1, 0))
    key, first, fp, base = fresh(2)
    case.store_bucket(first, case.others(fp, 7))
    case.post(key, base, ("miss", 1, 0))
    key, first, fp, base = fresh(0)
    case.store_bucket(first, [case.removed() for _ in range(7)])
    case.post(key, base, ("miss", 1, 0))

    # Slot 7 deleted or unoccupied is not followed, and never matches
    key, first, fp, base = fresh(1)
    behind = case.free_line()
    case.store_bucket(behind, [case.used(fp, case.item(key, 1))])
    case.store_bucket(first, case.others(fp, 7), case.removed(pointer=behind))
    case.post(key, base, ("miss", 1, 0))
    key, first, fp, base = fresh(2)
    case.store_bucket(first, case.others(fp, 7), case.vacant(fp, case.item(key, 2)))
    case.post(key, base, ("miss", 1, 0))

    # Fingerprint collisions with other keys
    for beats in (1, 4):
        key, first, fp, base = fresh(beats)
        wrong = case.used(fp, case.item(key, beats, reads=("other",)))
        case.store_bucket(first, [case.other(fp), wrong, case.used(fp, case.item(key, beats))])
        case.post(key, base, ("hit", 1, 0))
    key, first, fp, base = fresh(0)
    case.store_bucket(first, [case.used(fp, case.item(key, 2, reads=("other",))), case.vacant()])
    case.post(key, base, ("miss", 1, 0))
    key, first, fp, base = fresh(1)
    wrong = [case.used(fp, case.item(key, 1 + index, reads=("other",))) for index in range(3)]
    case.store_bucket(first, wrong[:2] + [case.removed(fp)] + wrong[2:] + [case.other(fp),
                                                                             case.used(fp, case.item(key, 3))])
    case.post(key, base, ("hit", 1, 0))

    # The first matching slot wins
    key, first, fp, base = fresh(0)
    case.store_bucket(first, [case.other(fp), case.used(fp, case.item(key, 2)), case.used(fp, case.item(key, 4))])
    case.post(key, base, ("hit", 1, 0))

    # Collision in slot 6 goes on to the next bucket
    key, first, fp, base = fresh(2)
    wrong = case.used(fp, case.item(key, 2, reads=("other",)))
    case.chain(first, [case.others(fp, 6) + [wrong], [case.used(fp, case.item(key, 2))]])
    case.post(key, base, ("hit", 2, 0))

    # Chains of two to four buckets
    for depth in (2, 3, 4):
        for beats in (1, 2, 3, 4):
            key, first, fp, base = fresh(depth + beats)
            position = case.random.randrange(7)
            last = case.others(fp, position) + [case.used(fp, case.item(key, beats))]
            buckets = [case.others(fp, 7) for _ in range(depth - 1)] + [last]
            case.chain(first, buckets, low_bits=(beats * 13) & 0x3F)
            case.post(key, base, ("hit", depth, 0))
        key, first, fp, base = fresh(depth)
        buckets = [case.others(fp, 7) for _ in range(depth - 1)] + [case.others(fp, 2)]
        case.chain(first, buckets)
        case.post(key, base, ("miss", depth, 0))
    key, first, fp, base = fresh(0)
    buckets = [case.others(fp, 7), case.others(fp, 7)]
    case.chain(first, buckets, tail=case.removed())
    case.post(key, base, ("miss", 2, 0))
    for beats in (1, 3):
        key, first, fp, base = fresh(beats)
        wrong = case.used(fp, case.item(key, beats, reads=("other",)))
        buckets = [case.others(fp, 7), case.others(fp, 7), [case.removed(), wrong] + case.others(fp, 5)]
        buckets.append([case.other(fp), case.used(fp, case.item(key, beats))])
        case.chain(first, buckets)
        case.post(key, base, ("hit", 4, 0))

    # Chain limit after the fourth bucket, with the key in a fifth
    for number in range(3):
        key, first, fp, base = fresh(number)
        fifth = case.free_line()
        case.store_bucket(fifth, [case.used(fp, case.item(key, 1 + number))])
        buckets = [case.others(fp, 7) for _ in range(4)]
        case.chain(first, buckets, tail=case.link(fifth, 0x15 * number))
        case.post(key, base, ("chain limit", 4, 0))

    # Two lookups of one key, static data
    for beats, depth in ((3, 1), (2, 2), (0, 1)):
        key, first, fp, base = fresh(beats)
        if beats:
            buckets = [case.others(fp, 7) for _ in range(depth - 1)] + [[case.used(fp, case.item(key, beats))]]
            case.chain(first, buckets)
            intent = ("hit", depth, 0)
        else:
            case.store_bucket(first, case.others(fp, 3))
            intent = ("miss", 1, 0)
        case.post(key, base, intent)
        case.post(key, base, intent)

    return case


def retries():
    case = CaseBuilder("retries", 202, table_mask=0xFFFF, retry_limit=3)
    base = case.base()

    def fresh():
        key, first = case.new_key(base)
        return key, first, model.fingerprint(key)

    def single(reads, beats, intent, position=0):
        key, first, fp = fresh()
        pointer = case.item(key, beats, reads=reads)
        case.store_bucket(first, case.others(fp, position) + [case.used(fp, pointer)] + case.others(fp, position < 6))
        case.post(key, base, intent)

    # Torn and odd-version items that become good
    single(("torn", "good"), 1, ("hit", 1, 1))
    single(("torn", "good"), 2, ("hit", 1, 1), 3)
    single(("torn", "good"), 4, ("hit", 1, 1), 6)
    single(("torn", "torn", "good"), 3, ("hit", 1, 2))
    single(("torn", "torn", "torn", "good"), 4, ("hit", 1, 3), 2)
    single(("odd", "good"), 1, ("hit", 1, 1))
    single(("odd", "good"), 3, ("hit", 1, 1), 5)
    single(("odd", "odd", "good"), 2, ("hit", 1, 2))
    single(("odd", "torn", "odd", "good"), 4, ("hit", 1, 3), 1)
    single(("torn", "odd", "good"), 2, ("hit", 1, 2), 4)

    # Retries exhausted
    single(("torn", "torn", "torn", "torn"), 1, ("inconsistent", 1, 3))
    single(("torn", "torn", "torn", "torn"), 4, ("inconsistent", 1, 3), 2)
    single(("odd", "odd", "odd", "odd"), 2, ("inconsistent", 1, 3))
    single(("odd", "torn", "odd", "torn"), 3, ("inconsistent", 1, 3), 5)

    # Retried item in the third bucket
    key, first, fp = fresh()
    last = case.others(fp, 2) + [case.used(fp, case.item(key, 2, reads=("torn", "odd", "good")))]
    case.chain(first, [case.others(fp, 7), case.others(fp, 7), last])
    case.post(key, base, ("hit", 3, 2))

    # Torn item in the second bucket
    for beats in (2, 3):
        key, first, fp = fresh()
        last = case.others(fp, 6) + [case.used(fp, case.item(key, beats, reads=("torn", "good")))]
        case.chain(first, [case.others(fp, 7), last])
        case.post(key, base, ("hit", 2, 1))

    # Key mismatch with the slot unchanged on the re-read
    for beats in (1, 3):
        key, first, fp = fresh()
        wrong = case.used(fp, case.item(key, beats, reads=("other",)))
        case.store_bucket(first, [case.other(fp), wrong, case.removed(), case.used(fp, case.item(key, beats))])
        case.post(key, base, ("hit", 1, 0))
    key, first, fp = fresh()
    case.store_bucket(first, [case.used(fp, case.item(key, 2, reads=("other",))), case.vacant()])
    case.post(key, base, ("miss", 1, 0))
    key, first, fp = fresh()
    wrong = case.used(fp, case.item(key, 1, reads=("other",)))
    case.chain(first, [case.others(fp, 6) + [wrong], [case.other(fp), case.used(fp, case.item(key, 4))]])
    case.post(key, base, ("hit", 2, 0))

    # Same pointer with a new fingerprint counts as unchanged
    key, first, fp = fresh()
    pointer = case.item(key, 2, reads=("other",))
    case.store_bucket(first, [case.used(fp, pointer)])
    case.store_bucket(first, [case.used(case.other_fingerprint(fp), pointer)], read=1)
    case.post(key, base, ("miss", 1, 0))

    # Torn item that then holds another key
    key, first, fp = fresh()
    wrong = case.used(fp, case.item(key, 3, reads=("torn", "other")))
    case.store_bucket(first, [wrong, case.used(fp, case.item(key, 1))])
    case.post(key, base, ("hit", 1, 1))

    # Another slot changes between the read and the re-read
    key, first, fp = fresh()
    wrong = case.used(fp, case.item(key, 2, reads=("other",)))
    filler = case.other(fp)
    case.store_bucket(first, [wrong, filler, case.vacant()])
    case.store_bucket(first, [wrong, filler, case.used(fp, case.item(key, 2))], read=1)
    case.post(key, base, ("hit", 1, 0))

    # Key mismatch in the second bucket re-reads that bucket
    key, first, fp = fresh()
    wrong = case.used(fp, case.item(key, 4, reads=("other",)))
    addresses = case.chain(first, [case.others(fp, 7), [case.other(fp), wrong, case.vacant()]])
    case.store_bucket(addresses[1], [case.other(fp), case.used(fp, case.item(key, 4)), case.vacant()], read=1)
    case.post(key, base, ("hit", 2, 1))

    # Moved key: the slot holds a new pointer on the re-read
    for beats, position in ((1, 0), (2, 3), (4, 6)):
        key, first, fp = fresh()
        old = case.item(key, beats, reads=("other",))
        new = case.item(key, beats)
        others = case.others(fp, position)
        case.store_bucket(first, others + [case.used(fp, old)])
        case.store_bucket(first, others + [case.used(fp, new)], read=1)
        case.post(key, base, ("hit", 1, 1))

    # Unchanged slot 6, then a moved key in the next bucket
    key, first, fp = fresh()
    wrong = case.used(fp, case.item(key, 2, reads=("other",)))
    old = case.item(key, 3, reads=("other",))
    addresses = case.chain(first, [case.others(fp, 6) + [wrong], [case.used(fp, old)]])
    case.store_bucket(addresses[1], [case.used(fp, case.item(key, 3))], read=1)
    case.post(key, base, ("hit", 2, 1))

    # Moved twice
    key, first, fp = fresh()
    pointers = [case.item(key, 2, reads=("other",)), case.item(key, 3, reads=("other",)), case.item(key, 1)]
    for read, pointer in enumerate(pointers):
        case.store_bucket(first, [case.other(fp), case.used(fp, pointer)], read=read)
    case.post(key, base, ("hit", 1, 2))

    # Moved slot that is now deleted or unoccupied
    key, first, fp = fresh()
    old = case.item(key, 2, reads=("other",))
    tail = [case.other(fp), case.used(fp, case.item(key, 3))]
    case.store_bucket(first, [case.used(fp, old)] + tail)
    case.store_bucket(first, [case.removed(fp, old)] + tail, read=1)
    case.post(key, base, ("hit", 1, 1))
    key, first, fp = fresh()
    old = case.item(key, 1, reads=("other",))
    case.store_bucket(first, [case.other(fp), case.used(fp, old)])
    case.store_bucket(first, [case.other(fp), case.vacant()], read=1)
    case.post(key, base, ("miss", 1, 1))

    # Moved key after the retries are used up
    key, first, fp = fresh()
    old = case.item(key, 2, reads=("torn", "odd", "torn", "other"))
    case.store_bucket(first, [case.used(fp, old)])
    case.store_bucket(first, [case.used(fp, case.item(key, 2))], read=1)
    case.post(key, base, ("inconsistent", 1, 3))
    key, first, fp = fresh()
    pointers = [case.item(key, 1 + read, reads=("other",)) for read in range(4)] + [case.item(key, 1)]
    for read, pointer in enumerate(pointers):
        case.store_bucket(first, case.others(fp, 2) + [case.used(fp, pointer)], read=read)
    case.post(key, base, ("inconsistent", 1, 3))
    key, first, fp = fresh()
    old = case.item(key, 4, reads=("odd", "odd", "other"))
    new = case.item(key, 1, reads=("torn", "good"))
    case.store_bucket(first, [case.used(fp, old)])
    case.store_bucket(first, [case.used(fp, new)], read=1)
    case.post(key, base, ("inconsistent", 1, 3))

    # Plain hits and misses between them
    for beats in (1, 2, 3, 4):
        single(("good",), beats, ("hit", 1, 0), beats)
    key, first, fp = fresh()
    case.post(key, base, ("miss", 1, 0))

    return case


def retry_zero():
    case = CaseBuilder("retry_zero", 303, table_mask=0xFF, retry_limit=0)
    base = case.base()

    def fresh():
        key, first = case.new_key(base)
        return key, first, model.fingerprint(key)

    for reads, beats, intent in ((("torn", "good"), 1, ("inconsistent", 1, 0)),
                                 (("torn", "good"), 4, ("inconsistent", 1, 0)),
                                 (("odd", "good"), 2, ("inconsistent", 1, 0)),
                                 (("odd", "good"), 3, ("inconsistent", 1, 0)),
                                 (("odd", "odd"), 4, ("inconsistent", 1, 0)),
                                 (("good",), 2, ("hit", 1, 0))):
        key, first, fp = fresh()
        case.store_bucket(first, [case.other(fp), case.used(fp, case.item(key, beats, reads=reads))])
        case.post(key, base, intent)

    # An unchanged slot needs no retry, a moved key does
    key, first, fp = fresh()
    wrong = case.used(fp, case.item(key, 2, reads=("other",)))
    case.store_bucket(first, [wrong, case.used(fp, case.item(key, 1))])
    case.post(key, base, ("hit", 1, 0))
    key, first, fp = fresh()
    old = case.item(key, 3, reads=("other",))
    case.store_bucket(first, [case.used(fp, old)])
    case.store_bucket(first, [case.used(fp, case.item(key, 3))], read=1)
    case.post(key, base, ("inconsistent", 1, 0))
    key, first, fp = fresh()
    old = case.item(key, 1, reads=("other",))
    case.store_bucket(first, [case.other(fp), case.used(fp, old), case.used(fp, case.item(key, 2))])
    case.store_bucket(first, [case.other(fp), case.vacant(), case.used(fp, case.item(key, 2))], read=1)
    case.post(key, base, ("inconsistent", 1, 0))

    return case


def errors():
    case = CaseBuilder("errors", 404, table_mask=0x3FF, retry_limit=3)
    base = case.base()

    def fresh():
        key, first = case.new_key(base)
        return key, first, model.fingerprint(key)

    # Bucket reads, even when the data would give a hit
    for beats in (1, 2, 4):
        key, first, fp = fresh()
        case.store_bucket(first, [case.used(fp, case.item(key, beats))], flags=1)
        case.post(key, base, ("transport error", 1, 0))

    # Item reads of every length
    for beats in (1, 2, 3, 4):
        key, first, fp = fresh()
        case.store_bucket(first, [case.other(fp), case.used(fp, case.item(key, beats, reads=("error",)))])
        case.post(key, base, ("transport error", 1, 0))

    # Second and later buckets of a chain
    for depth in (2, 3, 4):
        key, first, fp = fresh()
        buckets = [case.others(fp, 7) for _ in range(depth - 1)] + [[case.used(fp, case.item(key, 2))]]
        addresses = case.chain(first, buckets)
        case.store_bucket(addresses[-1], buckets[-1], flags=1)
        case.post(key, base, ("transport error", depth, 0))
    key, first, fp = fresh()
    case.chain(first, [case.others(fp, 7), [case.used(fp, case.item(key, 3, reads=("error",)))]])
    case.post(key, base, ("transport error", 2, 0))

    # Empty bucket, and the key's item after a collision
    key, first, fp = fresh()
    case.store_bucket(first, [], flags=1)
    case.post(key, base, ("transport error", 1, 0))
    key, first, fp = fresh()
    wrong = case.used(fp, case.item(key, 1, reads=("other",)))
    case.store_bucket(first, [wrong, case.used(fp, case.item(key, 4, reads=("error",)))])
    case.post(key, base, ("transport error", 1, 0))
    key, first, fp = fresh()
    buckets = [case.others(fp, 7) for _ in range(3)] + [[case.used(fp, case.item(key, 1, reads=("error",)))]]
    case.chain(first, buckets)
    case.post(key, base, ("transport error", 4, 0))

    # Item re-reads
    for reads, beats, retries in ((("torn", "error"), 1, 1), (("odd", "error"), 3, 1),
                                  (("torn", "odd", "error"), 4, 2), (("torn", "torn", "torn", "error"), 2, 3)):
        key, first, fp = fresh()
        case.store_bucket(first, [case.used(fp, case.item(key, beats, reads=reads))])
        case.post(key, base, ("transport error", 1, retries))

    # Bucket re-reads after a key mismatch
    key, first, fp = fresh()
    slots = [case.used(fp, case.item(key, 2, reads=("other",))), case.used(fp, case.item(key, 2))]
    case.store_bucket(first, slots)
    case.store_bucket(first, slots, read=1, flags=1)
    case.post(key, base, ("transport error", 1, 0))
    key, first, fp = fresh()
    slots = [case.used(fp, case.item(key, 1, reads=("torn", "other")))]
    addresses = case.chain(first, [case.others(fp, 7), slots])
    case.store_bucket(addresses[1], slots, read=1, flags=1)
    case.post(key, base, ("transport error", 2, 1))

    key, first, fp = fresh()
    slots = [case.other(fp), case.used(fp, case.item(key, 2, reads=("other",)))]
    addresses = case.chain(first, [case.others(fp, 7), case.others(fp, 7), slots])
    case.store_bucket(addresses[2], slots, read=1, flags=1)
    case.post(key, base, ("transport error", 3, 0))

    # Moved key whose item read fails
    key, first, fp = fresh()
    case.store_bucket(first, [case.used(fp, case.item(key, 2, reads=("other",)))])
    case.store_bucket(first, [case.used(fp, case.item(key, 2, reads=("error",)))], read=1)
    case.post(key, base, ("transport error", 1, 1))

    # Good lookups between the errors
    for beats in (1, 2, 3, 4, 4):
        key, first, fp = fresh()
        case.store_bucket(first, case.others(fp, beats) + [case.used(fp, case.item(key, beats))])
        case.post(key, base, ("hit", 1, 0))
    for _ in range(3):
        key, first, fp = fresh()
        case.store_bucket(first, case.others(fp, 2))
        case.post(key, base, ("miss", 1, 0))

    order = list(range(len(case.requests)))
    case.random.shuffle(order)
    case.requests = [case.requests[number] for number in order]
    case.intents = [case.intents[number] for number in order]
    return case


def workload():
    case = CaseBuilder("workload", 515, table_mask=0xFFFFF, retry_limit=3)
    base = case.base()

    # One-beat items, so no response waits behind another's beats and every one arrives on time
    for _ in range(3000):
        key, first = case.new_key(base)
        fp = model.fingerprint(key)
        ahead = [case.ahead(fp) for _ in range(case.random.randrange(4))]
        found = ahead + [case.used(fp, case.item(key, 1))] + case.others(fp, case.random.randrange(3))
        case.store_bucket(first, found)
        case.post(key, base, ("hit", 1, 0))

    return case


def workload_mixed():
    case = CaseBuilder("workload_mixed", 505, table_mask=0xFFFFF, retry_limit=3)
    base = case.base()
    kinds = ["hit"] * 2400 + ["miss"] * 450 + ["chain"] * 150
    case.random.shuffle(kinds)

    for kind in kinds:
        key, first = case.new_key(base)
        fp = model.fingerprint(key)
        count = case.random.randrange(4)
        ahead = [case.ahead(fp) for _ in range(count)]
        if kind == "miss":
            if case.random.random() < 0.2:
                case.store_bucket(first, case.others(fp, 7))
            else:
                case.store_bucket(first, ahead)
            case.post(key, base, ("miss", 1, 0))
            continue
        beats = case.random.choices((1, 2, 3, 4), weights=(1, 3, 3, 3))[0]
        found = ahead + [case.used(fp, case.item(key, beats))] + case.others(fp, case.random.randrange(3))
        if kind == "hit":
            case.store_bucket(first, found)
            case.post(key, base, ("hit", 1, 0))
        else:
            case.chain(first, [case.others(fp, 7), found])
            case.post(key, base, ("hit", 2, 0))

    return case


def stress():
    case = CaseBuilder("stress", 606, table_mask=0x3FFFFFFFFFF, retry_limit=3)
    bases = [case.base(), case.base()]
    kinds = ["hit"] * 300 + ["miss"] * 300
    case.random.shuffle(kinds)

    for number, kind in enumerate(kinds):
        base = bases[number % 2]
        key, first = case.new_key(base)
        fp = model.fingerprint(key)
        slots = case.others(fp, case.random.randrange(4))
        if case.random.random() < 0.25:
            slots.insert(case.random.randrange(len(slots) + 1), case.claimed_slot())
        if kind == "hit":
            slots.append(case.used(fp, case.item(key, 4)))
        case.store_bucket(first, slots)
        case.post(key, base, (kind, 1, 0))

    return case


def mixed():
    """Random chains, collisions, torn items, moved keys and errors, with outcomes left to the model."""
    case = CaseBuilder("mixed", 707, table_mask=0xFFFFFF, retry_limit=2)
    base = case.base()
    failures = ("torn", "odd")

    for _ in range(300):
        key, first = case.new_key(base)
        fp = model.fingerprint(key)
        depth = case.random.choices((1, 2, 3, 4, 5), weights=(10, 4, 3, 2, 1))[0]
        present = depth <= 4 and case.random.random() < 0.8
        moved = present and case.random.random() < 0.15

        # Item reads of the key, and its old place when it moves
        beats = case.random.randrange(1, 5)
        failed_reads = case.random.choices((0, 1, 2, 3), (10, 3, 2, 1))[0]
        reads = [case.random.choice(failures) for _ in range(failed_reads)]
        reads.append("error" if case.random.random() < 0.04 else "good")
        pointer = case.item(key, beats, reads=reads)
        if moved:
            old = case.item(key, case.random.randrange(1, 5), reads=("other",))

        # Buckets, the last holding the key unless it is missing
        def noise():
            draw = case.random.random()
            if draw < 0.5:
                return case.other(fp)
            if draw < 0.6:
                return case.claimed_slot()
            if draw < 0.85:
                return case.removed(fp if draw < 0.7 else None)
            return case.used(fp, case.item(key, case.random.randrange(1, 5), reads=("other",)))

        buckets = [[noise() for _ in range(7)] for _ in range(min(depth, 4) - 1)]
        last = [noise() for _ in range(case.random.randrange(7))]
        if present:
            last.append(case.used(fp, old if moved else pointer))
        elif depth > 4:
            last += [noise() for _ in range(7 - len(last))]
        buckets.append(last)

        tail = 0
        if depth > 4:
            tail = case.link(case.free_line())
        elif case.random.random() < 0.2:
            tail = case.removed()
        addresses = case.chain(first, buckets, tail=tail)

        # Moved key and failed bucket reads
        if moved:
            case.store_bucket(addresses[-1], last[:-1] + [case.used(fp, pointer)], tail, read=1)
        if case.random.random() < 0.04:
            victim = case.random.randrange(len(addresses))
            case.entries[(addresses[victim], 0)].flags = 1

        case.post(key, base)

    return case


BUILDERS = {builder.__name__: builder
            for builder in (basic, retries, retry_zero, errors, workload, workload_mixed, stress, mixed)}


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the test case folders.")
    parser.add_argument("names", nargs="*", help=f"cases to write, of {', '.join(BUILDERS)} (default: all)")
    parser.add_argument("--out", type=Path, default=CASES, help="folder that receives the case folders")
    arguments = parser.parse_args(argv)
    unknown = [name for name in arguments.names if name not in BUILDERS]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}")

    for name in arguments.names or BUILDERS:
        case = BUILDERS[name]()
        completions = case.write(arguments.out)
        counts = {}
        for completion in completions:
            label = model.STATUS_NAMES[completion.status]
            counts[label] = counts.get(label, 0) + 1
        summary = ", ".join(f"{label} {count}" for label, count in sorted(counts.items()))
        print(f"{name}: {len(case.requests)} requests, {len(case.entries)} memory entries, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
