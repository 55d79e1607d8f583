"""Pairing change rebuild tests"""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

import registers  # noqa: E402
import snoop_filter_model as model  # noqa: E402
from snoop_filter_model import (BACK_INVAL, BI_ACK, EVICT, READ_SHARED, READ_UNIQUE,  # noqa: E402
                                SHARED, UNIQUE)

SET = 17


def line(tag, set_index=SET, bank=2):
    return model.make_line(tag, set_index, bank)


def send(slice_model, channel, opcode, address):
    assert slice_model.request(channel, opcode, channel, address)
    return slice_model.deliver_snoops(return_credits=True)


def change(slice_model, pairing):
    status, _ = slice_model.write_register(registers.PAIR_LOCK, pairing)
    assert status == registers.DONE
    return slice_model.deliver_snoops(return_credits=True)


def test_lock_folds_pair_into_lock_ways():
    slice_model = model.SnoopFilter()
    for channel in (0, 1, 4):
        send(slice_model, channel, READ_SHARED, line(1))
    send(slice_model, 1, READ_UNIQUE, line(2))

    assert change(slice_model, 0b0001) == []
    assert slice_model.registers.active_pairing == 0b0001
    assert slice_model.last_rebuild.step_counts == [256] * 4
    assert slice_model.entry_of(line(1), True) == model.Entry(1, SHARED, 0b1)
    assert slice_model.entry_of(line(1), False) == model.Entry(1, SHARED, 1 << 4)
    assert slice_model.entry_of(line(2), True) == model.Entry(2, UNIQUE, 0b1)
    assert slice_model.entry_of(line(2), False) is None
    assert not slice_model.ready(1)


def test_lock_drops_when_no_lock_way_is_free():
    slice_model = model.SnoopFilter()
    change(slice_model, 0b0010)
    for tag in range(1, 5):
        send(slice_model, 2, READ_SHARED, line(tag))
    send(slice_model, 0, READ_SHARED, line(9))
    send(slice_model, 1, READ_SHARED, line(9))

    # Drop the pair's bits and wait for the odd channel's acknowledge before the switch
    sent = change(slice_model, 0b0011)
    assert sent == [(0, BACK_INVAL, line(9)), (1, BACK_INVAL, line(9))]
    assert slice_model.entry_of(line(9), False) is None
    assert slice_model.read_register(registers.PAIR_LOCK)[1] == 0x1 << 8 | 0x3 << 4 | 0x2
    assert slice_model.read_register(registers.STATUS)[1] >> 1 & 1

    # Hold reads and drop the changing pair's evictions until the switch
    send(slice_model, 4, READ_SHARED, line(30))
    send(slice_model, 0, EVICT, line(1, 3))
    assert len(slice_model.waiting) == 1
    assert slice_model.dropped_evictions == 1
    assert slice_model.write_register(registers.PAIR_LOCK, 0)[0] == registers.REFUSED

    send(slice_model, 1, BI_ACK, line(9))
    assert slice_model.registers.active_pairing == 0b0011
    assert not slice_model.waiting
    send(slice_model, 0, BI_ACK, line(9))
    assert slice_model.race.entries == []


def test_unlock_back_invalidates_unique_and_unfolds_shared():
    slice_model = model.SnoopFilter()
    change(slice_model, 0b0001)
    send(slice_model, 0, READ_UNIQUE, line(1))
    send(slice_model, 0, READ_SHARED, line(2))
    send(slice_model, 4, READ_SHARED, line(2))

    sent = change(slice_model, 0b0000)
    assert sent == [(0, BACK_INVAL, line(1))]
    assert slice_model.registers.active_pairing == 0
    assert slice_model.last_rebuild.step_counts == [256] * 4
    assert slice_model.entry_of(line(1), True) is None
    assert slice_model.entry_of(line(1), False) is None
    assert slice_model.entry_of(line(2), True) is None
    assert slice_model.entry_of(line(2), False) == model.Entry(2, SHARED, 0b0001_0011)
    assert slice_model.ready(1)

    # Park a read of the dropped line until channel 0 acknowledges
    send(slice_model, 1, READ_SHARED, line(1))
    assert len(slice_model.waiting) == 1
    send(slice_model, 0, BI_ACK, line(1))
    assert slice_model.entry_of(line(1), False) == model.Entry(1, SHARED, 0b10)


def test_unlock_repeats_a_step_for_each_further_drop():
    slice_model = model.SnoopFilter()
    change(slice_model, 0b0001)
    send(slice_model, 0, READ_UNIQUE, line(1))
    send(slice_model, 0, READ_UNIQUE, line(2))

    sent = change(slice_model, 0b0000)
    assert sent == [(0, BACK_INVAL, line(1)), (0, BACK_INVAL, line(2))]
    assert slice_model.last_rebuild.step_counts == [256, 256, 257, 256]
    assert slice_model.last_rebuild.drops == 2


def test_unlock_drops_when_no_split_way_is_free():
    slice_model = model.SnoopFilter()
    change(slice_model, 0b0001)
    for tag, channel in zip(range(1, 5), range(4, 8)):
        send(slice_model, channel, READ_SHARED, line(tag))
    send(slice_model, 0, READ_SHARED, line(9))
    send(slice_model, 6, READ_SHARED, line(2))

    sent = change(slice_model, 0b0000)
    assert sent == [(0, BACK_INVAL, line(9))]
    assert slice_model.entry_of(line(9), True) is None
    assert slice_model.entry_of(line(2), False) == model.Entry(2, SHARED, 0b0110_0000)


def test_lock_merges_into_existing_lock_entry():
    slice_model = model.SnoopFilter()
    change(slice_model, 0b0100)
    send(slice_model, 4, READ_SHARED, line(1))
    send(slice_model, 1, READ_SHARED, line(1))
    send(slice_model, 3, READ_SHARED, line(1))

    change(slice_model, 0b0101)
    assert slice_model.entry_of(line(1), True) == model.Entry(1, SHARED, 0b0001_0001)
    assert slice_model.entry_of(line(1), False) == model.Entry(1, SHARED, 0b1000)


def test_walk_waits_for_a_race_entry():
    slice_model = model.SnoopFilter()
    slice_model.race.size = 1
    change(slice_model, 0b0001)
    send(slice_model, 0, READ_UNIQUE, line(1))
    send(slice_model, 0, READ_UNIQUE, line(2, SET + 1))

    # Stall the walk on the first drop until its acknowledge frees the only entry
    sent = change(slice_model, 0b0000)
    assert sent == [(0, BACK_INVAL, line(1))]
    assert slice_model.rebuild is not None
    sent = send(slice_model, 0, BI_ACK, line(1))
    assert sent == [(0, BACK_INVAL, line(2, SET + 1))]
    assert slice_model.rebuild is not None
    send(slice_model, 0, BI_ACK, line(2, SET + 1))
    assert slice_model.rebuild is None
    assert slice_model.last_rebuild.step_counts == [256] * 4
