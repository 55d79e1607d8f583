"""Race table and snoop queue tests"""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

import registers  # noqa: E402
import snoop_filter_model as model  # noqa: E402
from snoop_filter_model import BACK_INVAL, BI_ACK, EVICT, GRANT, READ_SHARED  # noqa: E402

SET = 9


def line(tag, set_index=SET, bank=1):
    return model.make_line(tag, set_index, bank)


def send(slice_model, channel, opcode, address, deliver=True):
    assert slice_model.request(channel, opcode, channel, address)
    if deliver:
        return slice_model.deliver_snoops(return_credits=True)
    return []


def victimize(slice_model, holder, set_index=SET):
    """Leave line 1 of the set back-invalidated to the holder, pending its acknowledge."""
    send(slice_model, holder, READ_SHARED, line(1, set_index))
    for tag in (2, 3, 4):
        send(slice_model, 5, READ_SHARED, line(tag, set_index))
    return send(slice_model, 5, READ_SHARED, line(100, set_index))


def test_eviction_crossing_back_invalidation_is_dropped():
    slice_model = model.SnoopFilter()
    slice_model.write_register(registers.PAIR_LOCK, 0b0001)
    send(slice_model, 0, READ_SHARED, line(1))
    sent = victimize(slice_model, 4)
    assert (4, BACK_INVAL, line(1)) in sent

    # Drop the evicting core's eviction, let another core's eviction issue
    send(slice_model, 4, EVICT, line(1))
    assert slice_model.dropped_evictions == 1
    assert slice_model.entry_of(line(1), True) == model.Entry(1, model.SHARED, 0b1)
    send(slice_model, 0, EVICT, line(1))
    assert slice_model.dropped_evictions == 1
    assert slice_model.entry_of(line(1), True) is None

    send(slice_model, 4, BI_ACK, line(1))
    assert slice_model.race.entries == []


def test_back_invalidation_acknowledge_matching():
    slice_model = model.SnoopFilter()
    send(slice_model, 4, READ_SHARED, line(1))
    send(slice_model, 6, READ_SHARED, line(1))
    victimize(slice_model, 4)
    assert [(entry.line, entry.pending) for entry in slice_model.race.entries] == \
        [(line(1), 0b0101_0000)]

    # Drop acknowledges of another line or from a core not targeted
    send(slice_model, 4, BI_ACK, line(2))
    send(slice_model, 7, BI_ACK, line(1))
    assert slice_model.race.entries[0].pending == 0b0101_0000

    send(slice_model, 6, BI_ACK, line(1))
    assert slice_model.race.entries[0].pending == 0b0001_0000
    send(slice_model, 4, BI_ACK, line(1))
    assert slice_model.race.entries == []

    # Drop a second acknowledge of the same back-invalidation
    send(slice_model, 4, BI_ACK, line(1))
    assert slice_model.race.entries == []


def test_acknowledge_clears_oldest_entry_of_the_line():
    race = model.RaceTable()
    race.add(0x40, 0b0001)
    race.add(0x40, 0b0011)
    assert race.acknowledge(0x40, 0)
    assert [entry.pending for entry in race.entries] == [0b0011]
    assert not race.acknowledge(0x40, 2)
    assert race.acknowledge(0x40, 1)
    assert race.acknowledge(0x40, 0)
    assert race.free() == 32


def test_full_race_table_parks_reads_not_evictions():
    slice_model = model.SnoopFilter()
    for set_index in range(32):
        victimize(slice_model, 4, set_index)
    assert slice_model.race.free() == 0

    # Park a read that needs a race entry
    send(slice_model, 6, READ_SHARED, line(50, 40))
    assert len(slice_model.waiting) == 1

    # Let an eviction issue without a race entry
    send(slice_model, 5, EVICT, line(2, 0))
    assert slice_model.entry_of(line(2, 0), False) is None

    # Free the entry of set 0, whose victim was line 1 because the pointer started at 0
    send(slice_model, 4, BI_ACK, line(1, 0))
    assert not slice_model.waiting
    assert slice_model.completions[-1].line == line(50, 40)


def test_grant_precedes_later_back_invalidation():
    slice_model = model.SnoopFilter()
    send(slice_model, 4, READ_SHARED, line(1), deliver=False)
    for tag in (2, 3, 4, 100):
        send(slice_model, 5, READ_SHARED, line(tag), deliver=False)
    sent = slice_model.deliver_snoops(return_credits=True)
    on_channel = [(opcode, address) for channel, opcode, address in sent if channel == 4]
    assert on_channel == [(GRANT, line(1)), (BACK_INVAL, line(1))]


def test_credits_hold_the_queue_head():
    slice_model = model.SnoopFilter()
    for tag in range(1, 7):
        send(slice_model, 4, READ_SHARED, line(tag, tag), deliver=False)
    send(slice_model, 2, READ_SHARED, line(1, 20), deliver=False)
    assert len(slice_model.deliver_snoops()) == 4
    assert slice_model.deliver_snoops() == []

    # Release one entry per returned credit, in queue order
    slice_model.return_credit(4)
    assert slice_model.deliver_snoops() == [(4, GRANT, line(5, 5))]
    slice_model.return_credit(4)
    assert slice_model.deliver_snoops() == [(4, GRANT, line(6, 6)), (2, GRANT, line(1, 20))]


def test_full_snoop_queue_parks_reads():
    slice_model = model.SnoopFilter()
    slice_model.snoops.credits[3] = 0
    for index in range(127):
        send(slice_model, 3, READ_SHARED, line(index, index % 256), deliver=False)
    assert slice_model.snoops.space() == 1
    send(slice_model, 3, READ_SHARED, line(500, 1), deliver=False)
    assert len(slice_model.waiting) == 1

    slice_model.snoops.credits[3] = 4
    slice_model.deliver_snoops(return_credits=True)
    assert not slice_model.waiting
    assert len(slice_model.completions) == 128
