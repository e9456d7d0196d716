#!/usr/bin/env python3
"""Reference model of the lookup engine, one lookup at a time."""

import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

MASK_42 = (1 << 42) - 1
MASK_48 = (1 << 48) - 1
BEAT_BYTES = 64
SLOTS = 8

HIT = 0
MISS = 1
INCONSISTENT = 2
CHAIN_LIMIT = 3
TRANSPORT_ERROR = 4
STATUS_NAMES = {
    HIT: "hit",
    MISS: "miss",
    INCONSISTENT: "inconsistent",
    CHAIN_LIMIT: "chain limit",
    TRANSPORT_ERROR: "transport error",
}

MAX_DEPTH = 4


# CRC tables, reflected

def _crc_table(polynomial, width):
    table = []
    for byte in range(256):
        value = byte
        for _ in range(8):
            value = (value >> 1) ^ polynomial if value & 1 else value >> 1
        table.append(value & ((1 << width) - 1))
    return table


_CRC64_TABLE = _crc_table(0xC96C5795D7870F42, 64)
_CRC32C_TABLE = _crc_table(0x82F63B78, 32)


def crc64_xz(data):
    value = (1 << 64) - 1
    for byte in data:
        value = _CRC64_TABLE[(value ^ byte) & 0xFF] ^ (value >> 8)
    return value ^ ((1 << 64) - 1)


def crc32c(data):
    value = 0xFFFFFFFF
    for byte in data:
        value = _CRC32C_TABLE[(value ^ byte) & 0xFF] ^ (value >> 8)
    return value ^ 0xFFFFFFFF


# Hash and bucket address

def fingerprint(key):
    # Fingerprint 0 marks a slot that the table writer has claimed but not finished.
    return crc64_xz(key) >> 50 or 1


def bucket_index(key, table_mask):
    return crc64_xz(key) & MASK_42 & table_mask


def bucket_address(key, base, table_mask):
    return ((base + bucket_index(key, table_mask)) & MASK_42) << 6


# Slots and items

@dataclass(frozen=True)
class Slot:
    occupied: bool
    deleted: bool
    fingerprint: int
    pointer: int

    @classmethod
    def decode(cls, word):
        return cls(bool(word >> 63 & 1), bool(word >> 62 & 1), word >> 48 & 0x3FFF, word & MASK_48)

    def encode(self):
        return (self.occupied << 63) | (self.deleted << 62) | (self.fingerprint << 48) | self.pointer


def bucket_slots(beat):
    return [Slot.decode(int.from_bytes(beat[8 * s:8 * s + 8], "little")) for s in range(SLOTS)]


def make_bucket(words):
    return b"".join(word.to_bytes(8, "little") for word in words)


def item_beats(pointer):
    return (pointer & 3) + 1


def line_address(pointer):
    return pointer & MASK_48 & ~0x3F


def make_item(key, version, value, reserved=b"\0\0\0\0", crc_adjust=0):
    """Item bytes with a CRC-32C trailer; a nonzero crc_adjust is XORed into the trailer."""
    body = version.to_bytes(4, "little") + reserved + key + value
    trailer = crc32c(body) ^ crc_adjust
    return body + trailer.to_bytes(4, "little")


def item_version(data):
    return int.from_bytes(data[0:4], "little")


def item_key(data):
    return data[8:40]


def item_crc_good(data):
    return crc32c(data[:-4]) == int.from_bytes(data[-4:], "little")


# Remote memory

@dataclass
class Entry:
    address: int
    read: int
    flags: int
    data: bytes


class RemoteMemory:
    """64-byte beats that change with the READ number of each start address."""

    def __init__(self, entries=()):
        self.lines = {}
        self.counts = {}
        self.log = []
        for entry in entries:
            self.add(entry)

    def add(self, entry):
        versions = self.lines.setdefault(entry.address, [])
        versions.append(entry)
        versions.sort(key=lambda item: item.read)

    def _entry(self, address, number):
        chosen = None
        for entry in self.lines.get(address, ()):
            if entry.read <= number:
                chosen = entry
        return chosen

    def read(self, address, beats, owner=None):
        """One READ: returns (transport_error, list of beats)."""
        number = self.counts.get(address, 0)
        self.counts[address] = number + 1
        self.log.append((owner, address, beats, number))
        data = []
        error = False
        for index in range(beats):
            entry = self._entry(address + BEAT_BYTES * index, number)
            if index == 0 and entry is not None and entry.flags & 1:
                error = True
            data.append(entry.data if entry is not None else bytes(BEAT_BYTES))
        return error, data


# Requests, configuration and completions

@dataclass(frozen=True)
class Request:
    key: bytes
    base: int
    queue_pair: int
    tag: int

    def encode(self):
        return (int.from_bytes(self.key, "little")
                | (self.base & MASK_42) << 256
                | (self.queue_pair & 0x3FF) << 298
                | (self.tag & 0xFFF) << 308)

    @classmethod
    def decode(cls, value):
        key = (value & ((1 << 256) - 1)).to_bytes(32, "little")
        return cls(key, value >> 256 & MASK_42, value >> 298 & 0x3FF, value >> 308 & 0xFFF)


@dataclass(frozen=True)
class Config:
    control: int = 1
    table_mask: int = 0
    retry_limit: int = 3


@dataclass
class Completion:
    status: int
    tag: int
    queue_pair: int
    pointer: int = 0
    version: int = 0
    depth: int = 1
    retries: int = 0
    beats: list = field(default_factory=list)

    def record(self):
        return (self.status
                | len(self.beats) << 4
                | self.tag << 8
                | self.queue_pair << 20
                | (self.pointer & MASK_48) << 32
                | self.version << 80
                | self.depth << 112
                | self.retries << 116)

    def lines(self):
        """The record and four item beats, as 512-bit integers."""
        beats = [int.from_bytes(beat, "little") for beat in self.beats]
        return [self.record()] + beats + [0] * (4 - len(beats))


def decode_record(value):
    return {
        "status": value & 0xF,
        "beats": value >> 4 & 0xF,
        "tag": value >> 8 & 0xFFF,
        "queue_pair": value >> 20 & 0x3FF,
        "pointer": value >> 32 & MASK_48,
        "version": value >> 80 & 0xFFFFFFFF,
        "depth": value >> 112 & 0x7,
        "retries": value >> 116 & 0xFF,
    }


# Lookup

def lookup(request, config, memory, owner=None):
    key = request.key
    key_fingerprint = fingerprint(key)
    retries = 0
    last_pointer = 0
    last_version = 0

    def finish(status, **fields):
        return Completion(status, request.tag, request.queue_pair, retries=retries, depth=depth, **fields)

    depth = 1
    address = bucket_address(key, request.base, config.table_mask)
    error, data = memory.read(address, 1, owner)
    if error:
        return finish(TRANSPORT_ERROR)
    slots = bucket_slots(data[0])
    start = 0

    while True:

        # Scan slots 0 to 6
        match = None
        for index in range(start, SLOTS - 1):
            slot = slots[index]
            if slot.deleted:
                continue
            if not slot.occupied:
                return finish(MISS)
            if slot.fingerprint == key_fingerprint:
                match = index
                break

        # Overflow link
        if match is None:
            link = slots[SLOTS - 1]
            if not link.occupied or link.deleted:
                return finish(MISS)
            if depth == MAX_DEPTH:
                return finish(CHAIN_LIMIT)
            depth += 1
            address = line_address(link.pointer)
            error, data = memory.read(address, 1, owner)
            if error:
                return finish(TRANSPORT_ERROR)
            slots = bucket_slots(data[0])
            start = 0
            continue

        # Item read and verify
        pointer = slots[match].pointer
        while True:
            error, beats = memory.read(line_address(pointer), item_beats(pointer), owner)
            if error:
                return finish(TRANSPORT_ERROR)
            item = b"".join(beats)
            last_pointer = pointer
            last_version = item_version(item)
            if item_crc_good(item) and last_version % 2 == 0:
                break
            if retries >= config.retry_limit:
                return finish(INCONSISTENT, pointer=last_pointer, version=last_version)
            retries += 1

        if item_key(item) == key:
            return finish(HIT, pointer=pointer, version=last_version, beats=beats)

        # Key mismatch: read the bucket again and resume at the failed slot
        error, data = memory.read(address, 1, owner)
        if error:
            return finish(TRANSPORT_ERROR)
        slots = bucket_slots(data[0])
        again = slots[match]
        if again.pointer == pointer and again.occupied and not again.deleted:
            start = match + 1
            continue
        if retries >= config.retry_limit:
            return finish(INCONSISTENT, pointer=last_pointer, version=last_version)
        retries += 1
        start = match


def run(requests, config, memory):
    return [lookup(request, config, memory, owner=number) for number, request in enumerate(requests)]


# Case folders

def _read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def load_case(folder):
    folder = Path(folder)
    entry_count, request_count = _read_hex(folder / "sizes.hex")
    control, table_mask, retry_limit = _read_hex(folder / "config.hex")
    requests = [Request.decode(value) for value in _read_hex(folder / "requests.hex")]
    entries = []
    for value in _read_hex(folder / "memory.hex"):
        data = (value & ((1 << 512) - 1)).to_bytes(BEAT_BYTES, "little")
        entries.append(Entry(value >> 512 & MASK_48, value >> 560 & 0xFF, value >> 568 & 0xFF, data))
    expected = _read_hex(folder / "expected.hex")
    if len(entries) != entry_count or len(requests) != request_count or len(expected) != 5 * request_count:
        raise ValueError(f"{folder}: sizes.hex does not match the files")
    return Config(control, table_mask, retry_limit), requests, entries, expected


def check_case(folder):
    """Runs the model on a case folder and returns the numbers of the requests whose lines differ."""
    config, requests, entries, expected = load_case(folder)
    completions = run(requests, config, RemoteMemory(entries))
    wrong = []
    for number, completion in enumerate(completions):
        if completion.lines() != expected[5 * number:5 * number + 5]:
            wrong.append(number)
    return completions, wrong


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check case folders against the reference model.")
    parser.add_argument("folders", nargs="*", type=Path, help="case folders (default: every folder in tests/cases)")
    parser.add_argument("--trace", action="store_true", help="print every READ and completion")
    arguments = parser.parse_args(argv)
    folders = arguments.folders or sorted(path for path in CASES.iterdir() if path.is_dir())
    for folder in folders:
        if not (folder / "sizes.hex").is_file():
            parser.error(f"{folder} is not a case folder")

    failed = False
    for folder in folders:
        config, requests, entries, expected = load_case(folder)
        memory = RemoteMemory(entries)
        completions = run(requests, config, memory)
        counts = {}
        for number, completion in enumerate(completions):
            counts[completion.status] = counts.get(completion.status, 0) + 1
            good = completion.lines() == expected[5 * number:5 * number + 5]
            failed |= not good
            if arguments.trace or not good:
                fields = decode_record(completion.record())
                print(f"{folder.name} request {number} tag {fields['tag']:03x}: {STATUS_NAMES[completion.status]}, "
                      f"depth {completion.depth}, retries {completion.retries}{'' if good else ', DIFFERS'}")
                if arguments.trace:
                    for owner, address, beats, read in memory.log:
                        if owner == number:
                            print(f"    READ {address:012x} beats {beats} number {read}")
        summary = ", ".join(f"{STATUS_NAMES[status]} {counts[status]}" for status in sorted(counts))
        print(f"{folder.name}: {len(requests)} requests, {summary}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
