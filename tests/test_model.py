"""Tests of the reference model and the case generator."""

import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
import lookup_model as model  # noqa: E402

BASE = 0x123_4567_8000
MASK = 0xFF


def occupied(fingerprint, pointer):
    return model.Slot(True, False, fingerprint, pointer).encode()


def deleted(fingerprint, pointer, is_occupied=True):
    return model.Slot(is_occupied, True, fingerprint, pointer).encode()


def unoccupied(fingerprint=0, pointer=0):
    return model.Slot(False, False, fingerprint, pointer).encode()


class Table:
    """A hand-built remote table for one or two lookups."""

    def __init__(self, retry_limit=3):
        self.config = model.Config(1, MASK, retry_limit)
        self.entries = []
        self.next_item = 0x0000_5000_0000

    def key(self, number):
        return bytes((number * 37 + index * 11) & 0xFF for index in range(32))

    def first(self, key):
        return model.bucket_address(key, BASE, MASK)

    def bucket(self, address, words, read=0, flags=0):
        words = list(words) + [0] * (model.SLOTS - len(words))
        self.entries.append(model.Entry(address, read, flags, model.make_bucket(words)))

    def item(self, key, beats=1, version=2, read=0, pointer=None, flags=0, tear=False):
        if pointer is None:
            pointer = self.next_item | (beats - 1)
            self.next_item += 0x1000
        data = model.make_item(key, version, bytes(range(beats * 64 - 44)), crc_adjust=1 if tear else 0)
        address = model.line_address(pointer)
        for index in range(beats):
            beat = data[64 * index:64 * index + 64]
            self.entries.append(model.Entry(address + 64 * index, read, flags if index == 0 else 0, beat))
        return pointer

    def lookup(self, key, tag=0x5A5, queue_pair=0x2C3):
        memory = model.RemoteMemory(self.entries)
        request = model.Request(key, BASE, queue_pair, tag)
        return model.lookup(request, self.config, memory), memory


def outcome(completion):
    return model.STATUS_NAMES[completion.status], completion.depth, completion.retries


def reads_of(memory, address):
    return [number for _, start, _, number in memory.log if start == address]


# Check values

def test_crc64_check_value():
    assert model.crc64_xz(b"123456789") == 0x995DC9BBDF1939FA


def test_crc32c_check_value():
    assert model.crc32c(b"123456789") == 0xE3069283


# Hash and bucket address

def test_bucket_address_wraps_at_48_bits():
    key = bytes(range(32))
    value = model.crc64_xz(key)
    mask = 0x3FF_FFFF_FFFF
    base = (1 << 42) - 3
    index = value & mask
    assert index >= 3
    assert model.bucket_address(key, base, mask) == (index - 3) << 6
    assert model.fingerprint(key) == value >> 50


def test_request_fields():
    request = model.Request(bytes([0xAB] + [0] * 31), 0x2AA_AAAA_AAAA, 0x3FF, 0xFED)
    value = request.encode()
    assert value & 0xFF == 0xAB
    assert value >> 256 & ((1 << 42) - 1) == 0x2AA_AAAA_AAAA
    assert value >> 298 & 0x3FF == 0x3FF
    assert value >> 308 == 0xFED
    assert model.Request.decode(value) == request


# Bucket scan

def test_hit_in_first_slot():
    table = Table()
    key = table.key(1)
    fingerprint = model.fingerprint(key)
    pointer = table.item(key, beats=3, version=6)
    table.bucket(table.first(key), [occupied(fingerprint, pointer)])
    completion, memory = table.lookup(key)
    assert outcome(completion) == ("hit", 1, 0)
    assert completion.pointer == pointer
    assert completion.version == 6
    assert len(completion.beats) == 3
    assert memory.log[1][1:3] == (model.line_address(pointer), 3)


def test_deleted_slots_are_skipped():
    table = Table()
    key = table.key(2)
    fingerprint = model.fingerprint(key)
    stale = table.item(key, version=4)
    pointer = table.item(key, version=8)
    table.bucket(table.first(key), [deleted(fingerprint, stale), deleted(0, 0, is_occupied=False),
                                    occupied(fingerprint, pointer)])
    completion, _ = table.lookup(key)
    assert outcome(completion) == ("hit", 1, 0)
    assert completion.pointer == pointer


def test_unoccupied_slot_ends_as_miss():
    table = Table()
    key = table.key(3)
    fingerprint = model.fingerprint(key)
    pointer = table.item(key)
    table.bucket(table.first(key), [occupied(fingerprint ^ 1, 0x40), unoccupied(fingerprint, pointer),
                                    occupied(fingerprint, pointer)])
    completion, memory = table.lookup(key)
    assert outcome(completion) == ("miss", 1, 0)
    assert (completion.pointer, completion.version, completion.beats) == (0, 0, [])
    assert len(memory.log) == 1


def test_unread_bucket_is_zero_and_misses():
    table = Table()
    completion, _ = table.lookup(table.key(4))
    assert outcome(completion) == ("miss", 1, 0)


def test_other_fingerprints_are_skipped():
    table = Table()
    key = table.key(5)
    fingerprint = model.fingerprint(key)
    others = [occupied(fingerprint ^ (1 << bit), 0x1000 * bit) for bit in range(6)]
    pointer = table.item(key, beats=4)
    table.bucket(table.first(key), others + [occupied(fingerprint, pointer)])
    completion, memory = table.lookup(key)
    assert outcome(completion) == ("hit", 1, 0)
    assert len(memory.log) == 2


@pytest.mark.parametrize("tail, expected", [("link", ("hit", 2, 0)), ("deleted", ("miss", 1, 0)),
                                            ("unoccupied", ("miss", 1, 0))])
def test_slot_seven(tail, expected):
    table = Table()
    key = table.key(6)
    fingerprint = model.fingerprint(key)
    second = 0x0000_7700_0000
    table.bucket(second, [occupied(fingerprint, table.item(key))])
    words = {"link": occupied(fingerprint, second | 0x2A), "deleted": deleted(3, second),
             "unoccupied": unoccupied(fingerprint, second)}
    table.bucket(table.first(key), [occupied(fingerprint ^ 2, 0)] * 7 + [words[tail]])
    completion, _ = table.lookup(key)
    assert outcome(completion) == expected


def chain_table(length, key_in, retry_limit=3):
    table = Table(retry_limit)
    key = table.key(7)
    fingerprint = model.fingerprint(key)
    addresses = [table.first(key)] + [0x0000_6000_0000 + 0x100 * depth for depth in range(1, length)]
    for depth, address in enumerate(addresses):
        words = [occupied(fingerprint ^ 4, 0x80)] * 7
        if depth + 1 == key_in:
            words[3] = occupied(fingerprint, table.item(key, beats=2))
        following = addresses[depth + 1] if depth + 1 < length else 0
        table.bucket(address, words + ([occupied(0, following)] if following else []))
    return table, key, addresses


def test_hit_in_fourth_bucket():
    table, key, _ = chain_table(4, key_in=4)
    completion, _ = table.lookup(key)
    assert outcome(completion) == ("hit", 4, 0)


def test_chain_limit_after_fourth_bucket():
    table, key, addresses = chain_table(5, key_in=5)
    completion, memory = table.lookup(key)
    assert outcome(completion) == ("chain limit", 4, 0)
    assert reads_of(memory, addresses[4]) == []


def test_miss_in_third_bucket():
    table, key, _ = chain_table(3, key_in=0)
    completion, _ = table.lookup(key)
    assert outcome(completion) == ("miss", 3, 0)


# Verify

@pytest.mark.parametrize("failure", ["crc", "odd"])
def test_failed_item_is_read_again(failure):
    table = Table()
    key = table.key(8)
    pointer = table.item(key, beats=2, version=5 if failure == "odd" else 4, tear=failure == "crc")
    table.item(key, beats=2, version=10, read=1, pointer=pointer)
    table.bucket(table.first(key), [occupied(model.fingerprint(key), pointer)])
    completion, memory = table.lookup(key)
    assert outcome(completion) == ("hit", 1, 1)
    assert completion.version == 10
    assert reads_of(memory, model.line_address(pointer)) == [0, 1]


def test_crc_and_version_come_before_key():
    table = Table()
    key = table.key(9)
    pointer = table.item(table.key(10), version=3)
    table.item(table.key(10), version=6, read=1, pointer=pointer, tear=True)
    table.item(key, version=12, read=2, pointer=pointer)
    table.bucket(table.first(key), [occupied(model.fingerprint(key), pointer)])
    completion, memory = table.lookup(key)
    assert outcome(completion) == ("hit", 1, 2)
    assert reads_of(memory, table.first(key)) == [0]


def test_key_mismatch_skips_unchanged_slot():
    table = Table()
    key = table.key(11)
    fingerprint = model.fingerprint(key)
    wrong = table.item(table.key(12))
    pointer = table.item(key)
    table.bucket(table.first(key), [occupied(fingerprint, wrong), occupied(fingerprint, pointer)])
    completion, memory = table.lookup(key)
    assert outcome(completion) == ("hit", 1, 0)
    assert completion.pointer == pointer
    assert reads_of(memory, table.first(key)) == [0, 1]


def test_same_pointer_with_new_fingerprint_is_unchanged():
    table = Table()
    key = table.key(13)
    fingerprint = model.fingerprint(key)
    wrong = table.item(table.key(14))
    table.bucket(table.first(key), [occupied(fingerprint, wrong)])
    table.bucket(table.first(key), [occupied(fingerprint ^ 8, wrong)], read=1)
    completion, _ = table.lookup(key)
    assert outcome(completion) == ("miss", 1, 0)


def test_moved_key_is_found():
    table = Table()
    key = table.key(15)
    fingerprint = model.fingerprint(key)
    old = table.item(table.key(16), beats=2)
    new = table.item(key, beats=4, version=20)
    table.bucket(table.first(key), [occupied(fingerprint, old)])
    table.bucket(table.first(key), [occupied(fingerprint, new)], read=1)
    completion, _ = table.lookup(key)
    assert outcome(completion) == ("hit", 1, 1)
    assert (completion.pointer, completion.version, len(completion.beats)) == (new, 20, 4)


def test_moved_key_at_retry_limit_is_inconsistent():
    table = Table(retry_limit=0)
    key = table.key(17)
    fingerprint = model.fingerprint(key)
    old = table.item(table.key(18), version=30)
    table.bucket(table.first(key), [occupied(fingerprint, old)])
    table.bucket(table.first(key), [occupied(fingerprint, table.item(key))], read=1)
    completion, _ = table.lookup(key)
    assert outcome(completion) == ("inconsistent", 1, 0)
    assert (completion.pointer, completion.version) == (old, 30)


@pytest.mark.parametrize("retry_limit", [0, 3])
def test_retry_limit(retry_limit):
    table = Table(retry_limit)
    key = table.key(19)
    pointer = table.item(key, beats=3, version=40, tear=True)
    table.item(key, beats=3, version=42, read=retry_limit + 1, pointer=pointer)
    table.bucket(table.first(key), [occupied(model.fingerprint(key), pointer)])
    completion, memory = table.lookup(key)
    assert outcome(completion) == ("inconsistent", 1, retry_limit)
    assert (completion.pointer, completion.version, completion.beats) == (pointer, 40, [])
    assert reads_of(memory, model.line_address(pointer)) == list(range(retry_limit + 1))


def test_last_retry_can_still_hit():
    table = Table(retry_limit=3)
    key = table.key(20)
    pointer = table.item(key, version=7)
    table.item(key, version=44, read=3, pointer=pointer)
    table.bucket(table.first(key), [occupied(model.fingerprint(key), pointer)])
    completion, _ = table.lookup(key)
    assert outcome(completion) == ("hit", 1, 3)


# Transport errors

def test_transport_error_on_bucket():
    table = Table()
    key = table.key(21)
    table.bucket(table.first(key), [occupied(model.fingerprint(key), table.item(key))], flags=1)
    completion, _ = table.lookup(key)
    assert outcome(completion) == ("transport error", 1, 0)


def test_transport_error_on_item_read_again():
    table = Table()
    key = table.key(22)
    pointer = table.item(key, beats=2, tear=True)
    table.item(key, beats=2, read=1, pointer=pointer, flags=1)
    table.bucket(table.first(key), [occupied(model.fingerprint(key), pointer)])
    completion, _ = table.lookup(key)
    assert outcome(completion) == ("transport error", 1, 1)
    assert (completion.pointer, completion.version) == (0, 0)


def test_transport_error_depth_is_last_bucket_requested():
    table, key, addresses = chain_table(3, key_in=3)
    table.bucket(addresses[2], [0], flags=1)
    table.entries = [entry for entry in table.entries if not (entry.address == addresses[2] and entry.flags == 0)]
    completion, _ = table.lookup(key)
    assert outcome(completion) == ("transport error", 3, 0)


# Completion record

def test_record_fields():
    completion = model.Completion(model.INCONSISTENT, tag=0xABC, queue_pair=0x155, pointer=0xFEDC_BA98_7643,
                                  version=0x89AB_CDEF, depth=3, retries=0x7E)
    record = completion.record()
    assert record & 0xF == 2
    assert record >> 4 & 0xF == 0
    assert record >> 8 & 0xFFF == 0xABC
    assert record >> 20 & 0x3FF == 0x155
    assert record >> 30 & 3 == 0
    assert record >> 32 & ((1 << 48) - 1) == 0xFEDC_BA98_7643
    assert record >> 80 & 0xFFFF_FFFF == 0x89AB_CDEF
    assert record >> 112 & 7 == 3
    assert record >> 115 & 1 == 0
    assert record >> 116 == 0x7E
    assert completion.lines()[1:] == [0, 0, 0, 0]


def test_hit_lines_carry_item_beats():
    table = Table()
    key = table.key(23)
    pointer = table.item(key, beats=2, version=2)
    table.bucket(table.first(key), [occupied(model.fingerprint(key), pointer)])
    completion, _ = table.lookup(key, tag=0x123, queue_pair=0x3A)
    lines = completion.lines()
    assert lines[0] & 0xFF == 0x20
    assert lines[1] & 0xFFFF_FFFF == 2
    assert lines[1] >> 64 & ((1 << 256) - 1) == int.from_bytes(key, "little")
    assert lines[3:] == [0, 0]


# Generator

def test_generator_is_deterministic(tmp_path):
    gen_cases.main(["--out", str(tmp_path / "first")])
    gen_cases.main(["--out", str(tmp_path / "second")])
    names = sorted(path.name for path in (tmp_path / "first").iterdir())
    assert names == sorted(gen_cases.BUILDERS)
    for name in names:
        for path in sorted((tmp_path / "first" / name).iterdir()):
            assert path.read_bytes() == (tmp_path / "second" / name / path.name).read_bytes(), path


def test_committed_cases_match_generator(tmp_path):
    gen_cases.main(["--out", str(tmp_path)])
    for name in gen_cases.BUILDERS:
        committed = ROOT / "tests" / "cases" / name
        for path in sorted((tmp_path / name).iterdir()):
            assert (committed / path.name).read_bytes() == path.read_bytes(), f"{name}/{path.name} is stale"


@pytest.mark.parametrize("name", sorted(gen_cases.BUILDERS))
def test_case_reloads_to_same_expectations(name):
    folder = ROOT / "tests" / "cases" / name
    config, requests, _, expected = model.load_case(folder)
    completions, wrong = model.check_case(folder)
    assert wrong == []
    assert len(completions) == len(requests) and len(expected) == 5 * len(requests)
    assert len({request.tag for request in requests}) == len(requests)
    assert config.control == 1 and config.table_mask != 0


def test_generator_refuses_shared_changing_line():
    case = gen_cases.CaseBuilder("shared", 1, table_mask=0xFF, retry_limit=3)
    base = case.base()
    key, first = case.new_key(base)
    fingerprint = model.fingerprint(key)
    case.store_bucket(first, [case.used(fingerprint, case.item(key, 1, reads=("torn", "good")))])
    case.post(key, base)
    case.post(key, base)
    with pytest.raises(AssertionError, match="changing lines"):
        case.build()


def test_generator_refuses_wrong_intent():
    case = gen_cases.CaseBuilder("intent", 2, table_mask=0xFF, retry_limit=3)
    base = case.base()
    key, _ = case.new_key(base)
    case.post(key, base, ("hit", 1, 0))
    with pytest.raises(AssertionError, match="meant"):
        case.build()


def test_flag_on_later_beat_is_no_error():
    table = Table()
    key = table.key(24)
    pointer = table.item(key, beats=2)
    table.entries[-1].flags = 1
    table.bucket(table.first(key), [occupied(model.fingerprint(key), pointer)])
    completion, _ = table.lookup(key)
    assert outcome(completion) == ("hit", 1, 0)
