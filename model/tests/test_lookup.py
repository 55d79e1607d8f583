"""Directory lookup rule tests"""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

import registers  # noqa: E402
import snoop_filter_model as model  # noqa: E402
from snoop_filter_model import (BACK_INVAL, BI_ACK, EVICT, GRANT, READ_SHARED,  # noqa: E402
                                READ_UNIQUE, SHARED, SNP_INVALIDATE, SNP_SHARED, UNIQUE)

SET = 5


def line(tag, set_index=SET, bank=0):
    return model.make_line(tag, set_index, bank)


def send(slice_model, channel, opcode, address):
    assert slice_model.request(channel, opcode, channel, address)
    return slice_model.deliver_snoops(return_credits=True)


def lock_pairs(slice_model, pairing):
    slice_model.write_register(registers.PAIR_LOCK, pairing)
    assert slice_model.registers.active_pairing == pairing


def test_address_split():
    address = line(0x2AAAAAAB, 0x5C, 3)
    assert model.line_bank(address) == 3
    assert model.line_set(address) == 0x5C
    assert model.line_tag(address) == 0x2AAAAAAB
    assert model.pack_request(READ_UNIQUE, 6, address) >> 41 == 0x2 << 3 | 6


def test_read_shared_miss_allocates_in_own_group():
    slice_model = model.SnoopFilter()
    sent = send(slice_model, 4, READ_SHARED, line(1))
    assert sent == [(4, GRANT, line(1))]
    completion = slice_model.completions[-1]
    assert (completion.hit, completion.sharers, completion.other_group) == (False, 1 << 4, False)
    assert slice_model.banks[0].entry(SET, 4) == model.Entry(1, SHARED, 1 << 4)


def test_read_shared_hit_adds_sharer():
    slice_model = model.SnoopFilter()
    send(slice_model, 4, READ_SHARED, line(1))
    sent = send(slice_model, 5, READ_SHARED, line(1))
    assert sent == [(5, GRANT, line(1))]
    completion = slice_model.completions[-1]
    assert completion.hit
    assert completion.sharers == 0b0011_0000
    assert completion.snoop_vector == 0


def test_read_shared_hit_on_unique_snoops_owner():
    slice_model = model.SnoopFilter()
    send(slice_model, 2, READ_UNIQUE, line(1))
    sent = send(slice_model, 3, READ_SHARED, line(1))
    assert sent == [(2, SNP_SHARED, line(1)), (3, GRANT, line(1))]
    completion = slice_model.completions[-1]
    assert (completion.owner_valid, completion.owner, completion.snoop_vector) == (True, 2, 1 << 2)
    assert slice_model.entry_of(line(1), False) == model.Entry(1, SHARED, 0b1100)


def test_read_shared_by_owner_keeps_unique():
    slice_model = model.SnoopFilter()
    send(slice_model, 2, READ_UNIQUE, line(1))
    assert send(slice_model, 2, READ_SHARED, line(1)) == [(2, GRANT, line(1))]
    assert slice_model.entry_of(line(1), False) == model.Entry(1, UNIQUE, 0b100)


def test_read_shared_snoops_other_group_owner():
    slice_model = model.SnoopFilter()
    lock_pairs(slice_model, 0b0001)
    send(slice_model, 0, READ_UNIQUE, line(1))
    sent = send(slice_model, 4, READ_SHARED, line(1))
    assert sent == [(0, SNP_SHARED, line(1)), (4, GRANT, line(1))]
    completion = slice_model.completions[-1]
    assert (completion.hit, completion.other_group, completion.owner_valid) == (False, True, True)
    assert slice_model.entry_of(line(1), True) == model.Entry(1, SHARED, 0b1)
    assert slice_model.entry_of(line(1), False) == model.Entry(1, SHARED, 1 << 4)


def test_read_unique_invalidates_both_groups():
    slice_model = model.SnoopFilter()
    lock_pairs(slice_model, 0b0001)
    for channel in (0, 4, 5):
        send(slice_model, channel, READ_SHARED, line(1))
    sent = send(slice_model, 6, READ_UNIQUE, line(1))
    assert sorted(sent[:3]) == [(0, SNP_INVALIDATE, line(1)), (4, SNP_INVALIDATE, line(1)),
                                (5, SNP_INVALIDATE, line(1))]
    assert sent[3] == (6, GRANT, line(1))
    completion = slice_model.completions[-1]
    assert completion.snoop_vector == 0b0011_0001
    assert not completion.owner_valid
    assert completion.other_group
    assert slice_model.entry_of(line(1), True) is None
    assert slice_model.entry_of(line(1), False) == model.Entry(1, UNIQUE, 1 << 6)


def test_read_unique_from_lock_group_clears_split_entry():
    slice_model = model.SnoopFilter()
    lock_pairs(slice_model, 0b0010)
    send(slice_model, 5, READ_UNIQUE, line(1))
    sent = send(slice_model, 2, READ_UNIQUE, line(1))
    assert sent == [(5, SNP_INVALIDATE, line(1)), (2, GRANT, line(1))]
    completion = slice_model.completions[-1]
    assert (completion.core, completion.locked, completion.owner_valid, completion.owner) == \
        (2, True, True, 5)
    assert slice_model.entry_of(line(1), False) is None
    assert slice_model.entry_of(line(1), True) == model.Entry(1, UNIQUE, 1 << 2)


def test_evict_clears_sharer_and_invalidates_last():
    slice_model = model.SnoopFilter()
    send(slice_model, 4, READ_SHARED, line(1))
    send(slice_model, 5, READ_SHARED, line(1))
    assert send(slice_model, 4, EVICT, line(1)) == []
    assert slice_model.entry_of(line(1), False) == model.Entry(1, SHARED, 1 << 5)
    send(slice_model, 5, EVICT, line(1))
    assert slice_model.entry_of(line(1), False) is None
    assert slice_model.banks[0].words[SET] == [0] * 8

    # Ignore an eviction that misses
    send(slice_model, 5, EVICT, line(9))
    assert slice_model.completions[-1].line == line(1)


def test_victim_with_sharers_gets_back_invalidation():
    slice_model = model.SnoopFilter()
    for tag in range(1, 5):
        send(slice_model, 4, READ_SHARED, line(tag))
    send(slice_model, 5, READ_SHARED, line(1))
    assert [slice_model.banks[0].entry(SET, way).tag for way in range(4, 8)] == [1, 2, 3, 4]

    # Pointer at 0 picks way 4, the first split way at or after it
    sent = send(slice_model, 6, READ_SHARED, line(7))
    assert sent == [(6, GRANT, line(7)), (4, BACK_INVAL, line(1)), (5, BACK_INVAL, line(1))]
    assert slice_model.banks[0].entry(SET, 4) == model.Entry(7, SHARED, 1 << 6)
    assert slice_model.banks[0].pointer == 1
    assert [(entry.line, entry.pending) for entry in slice_model.race.entries] == \
        [(line(1), 0b0011_0000)]

    # Park a read of the victim until both acknowledges
    slice_model.request(7, READ_SHARED, 7, line(1))
    assert len(slice_model.waiting) == 1
    send(slice_model, 4, BI_ACK, line(1))
    assert len(slice_model.waiting) == 1
    send(slice_model, 5, BI_ACK, line(1))
    assert not slice_model.waiting
    assert slice_model.completions[-1].line == line(1)


def test_victim_pointer_skips_other_group():
    slice_model = model.SnoopFilter()
    for tag in range(1, 5):
        send(slice_model, 0, READ_SHARED, line(tag))
    # Skip the lock ways below the pointer, then take the way at the pointer
    slice_model.banks[0].pointer = 2
    sent = send(slice_model, 0, READ_SHARED, line(9))
    assert (0, BACK_INVAL, line(1)) in sent
    assert slice_model.banks[0].pointer == 3
    slice_model.banks[0].pointer = 6
    sent = send(slice_model, 1, READ_SHARED, line(10))
    assert (0, BACK_INVAL, line(3)) in sent
    assert slice_model.banks[0].pointer == 7


def test_group_with_no_ways():
    slice_model = model.SnoopFilter()
    assert slice_model.write_register(registers.WAY_MASK_LOCK, 0x00) == (registers.DONE, 0)
    assert slice_model.write_register(registers.WAY_MASK_SPLIT, 0xFF) == (registers.DONE, 0xFF)
    lock_pairs(slice_model, 0b0001)
    send(slice_model, 4, READ_UNIQUE, line(1))

    # Complete the pair's read unrecorded, without grant, and still snoop the owner
    sent = send(slice_model, 0, READ_SHARED, line(1))
    assert sent == [(4, SNP_SHARED, line(1))]
    completion = slice_model.completions[-1]
    assert (completion.hit, completion.sharers, completion.owner_valid) == (False, 0, True)
    assert slice_model.entry_of(line(1), False) == model.Entry(1, SHARED, 1 << 4)

    sent = send(slice_model, 0, READ_UNIQUE, line(1))
    assert sent == [(4, SNP_INVALIDATE, line(1))]
    assert slice_model.entry_of(line(1), False) is None


def test_lock_mode_folds_sharers():
    slice_model = model.SnoopFilter()
    lock_pairs(slice_model, 0b0100)
    assert not slice_model.ready(5)
    assert not slice_model.request(5, READ_SHARED, 5, line(1))
    send(slice_model, 4, READ_SHARED, line(1))
    send(slice_model, 0, READ_SHARED, line(1))
    lock_entry = slice_model.entry_of(line(1), True)
    assert lock_entry == model.Entry(1, SHARED, 1 << 4)
    completion = slice_model.completions[0]
    assert (completion.core, completion.locked, completion.sharers) == (4, True, 1 << 4)
    assert slice_model.completions[1].other_group

    # Send the pair's invalidation on channel 4 alone
    sent = send(slice_model, 1, READ_UNIQUE, line(1))
    assert sorted(sent) == [(0, SNP_INVALIDATE, line(1)), (1, GRANT, line(1)),
                            (4, SNP_INVALIDATE, line(1))]


def test_completion_packing():
    completion = model.Completion(line=line(3, 7, 2), core=6, unique=True, locked=False,
                                  snoop_vector=0x81, owner_valid=True, owner=7, sharers=0x40,
                                  hit=True, ecc_corrected=True, ecc_uncorrectable=False, bank=2,
                                  other_group=True)
    word = completion.pack()
    assert word & (1 << 41) - 1 == line(3, 7, 2)
    assert word >> 41 & 7 == 6
    assert word >> 46 & 0xFF == 0x81
    assert word >> 55 & 7 == 7
    assert word >> 58 & 0xFF == 0x40
    assert word >> 66 & 0x3F == 0b110011
    assert word >> 72 == 0


def test_bank_retry_window():
    bank = model.Bank(0)
    pairing = model.Pairing()
    for tag in range(1, 5):
        bank.lookup(model.Lookup(model.LOOKUP_READ_SHARED, 4, False, SET, tag), pairing, cycle=tag * 2)
    result = bank.lookup(model.Lookup(model.LOOKUP_READ_SHARED, 5, False, SET, 9), pairing, cycle=20)
    assert result.victim_valid and result.victim_tag == 1

    # Retry the victim's tag for the four later lookups only
    for cycle in (22, 24, 26, 28):
        probe = model.Lookup(model.LOOKUP_READ_SHARED, 6, True, SET, 1)
        assert bank.lookup(probe, pairing, cycle=cycle).retry
    later = bank.lookup(model.Lookup(model.LOOKUP_READ_SHARED, 6, False, SET, 1), pairing, cycle=30)
    assert not later.retry


def test_injected_single_error_is_corrected():
    slice_model = model.SnoopFilter()
    send(slice_model, 4, READ_SHARED, line(1))
    slice_model.write_register(registers.ECC_INJECT, 0b00_01)
    send(slice_model, 5, READ_SHARED, line(1))
    assert slice_model.read_register(registers.ECC_INJECT) == (registers.DONE, 0)
    send(slice_model, 6, READ_SHARED, line(1))
    completion = slice_model.completions[-1]
    assert completion.ecc_corrected and not completion.ecc_uncorrectable
    assert completion.sharers == 0b0111_0000
    assert slice_model.read_register(registers.ECC_CORRECTED) == (registers.DONE, 8)


def test_double_error_and_unused_state_count_as_uncorrectable():
    slice_model = model.SnoopFilter()
    send(slice_model, 4, READ_SHARED, line(1))
    slice_model.banks[0].corrupt(SET, 4, 0b11 << 20)
    send(slice_model, 5, READ_SHARED, line(1))
    completion = slice_model.completions[-1]
    assert completion.ecc_uncorrectable and not completion.hit
    assert completion.sharers == 1 << 5

    slice_model.banks[0].place(SET, 6, model.Entry(2, 0b11, 1 << 4))
    send(slice_model, 4, READ_SHARED, line(2))
    assert not slice_model.completions[-1].hit
    assert slice_model.read_register(registers.ECC_UNCORRECTABLE) == (registers.DONE, 2)
    assert slice_model.read_register(registers.STATUS)[1] >> 3 & 1


def test_bad_requests_are_counted_and_dropped():
    slice_model = model.SnoopFilter()
    assert slice_model.request(3, 0x7, 3, line(1))
    assert slice_model.request(3, READ_SHARED, 2, line(1))
    assert slice_model.completions == []
    assert slice_model.read_register(registers.BAD_REQUEST) == (registers.DONE, 2)


def test_payload_fields():
    slice_model = model.SnoopFilter()
    payload = model.pack_request(READ_UNIQUE, 6, line(3))
    assert slice_model.request_payload(6, payload)
    assert slice_model.completions[-1].core == 6
    assert model.pack_snoop(GRANT, line(3)) == 0x4 << 41 | line(3)
