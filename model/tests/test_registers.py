"""Register map and ring node tests"""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

import registers  # noqa: E402
import snoop_filter_model as model  # noqa: E402
from registers import DONE, NOT_MAPPED, REFUSED, Frame  # noqa: E402


def test_reset_values():
    register_file = registers.RegisterFile(8)
    assert register_file.read(registers.ID) == (DONE, 0x53460108)
    assert register_file.read(registers.WAY_MASK_LOCK) == (DONE, 0x0F)
    assert register_file.read(registers.WAY_MASK_SPLIT) == (DONE, 0xF0)
    assert register_file.read(registers.PAIR_LOCK) == (DONE, 0)
    assert register_file.read(registers.STATUS) == (DONE, 1)
    assert registers.RegisterFile(12).read(registers.WAY_MASK_LOCK) == (DONE, 0x03F)
    assert registers.RegisterFile(12).read(registers.ID) == (DONE, 0x5346010C)


def test_overlapping_mask_is_refused_and_flagged():
    register_file = registers.RegisterFile(8)
    assert register_file.write(registers.WAY_MASK_LOCK, 0x1F) == (REFUSED, 0x0F)
    assert register_file.read(registers.STATUS)[1] & 0b100
    assert register_file.write(registers.WAY_MASK_SPLIT, 0xC0) == (DONE, 0xC0)
    assert register_file.write(registers.WAY_MASK_LOCK, 0x33F) == (DONE, 0x3F)
    assert register_file.write(registers.CLEAR, 0b01) == (DONE, 0)
    assert not register_file.read(registers.STATUS)[1] & 0b100


def test_mask_write_after_traffic_is_refused():
    slice_model = model.SnoopFilter()
    slice_model.request(0, model.BI_ACK, 0, 0x40)
    assert slice_model.write_register(registers.WAY_MASK_SPLIT, 0x80) == (REFUSED, 0xF0)


def test_counters_saturate_and_clear():
    register_file = registers.RegisterFile(8)
    for _ in range(3):
        register_file.count_ecc(0x7FFF, 1)
    assert register_file.read(registers.ECC_CORRECTED) == (DONE, 0xFFFF)
    assert register_file.read(registers.ECC_UNCORRECTABLE) == (DONE, 3)
    register_file.write(registers.CLEAR, 0b10)
    assert register_file.read(registers.ECC_CORRECTED) == (DONE, 0)
    assert not register_file.read(registers.STATUS)[1] & 0b1000


def test_unmapped_and_read_only_accesses():
    register_file = registers.RegisterFile(8)
    assert register_file.read(0x0A) == (NOT_MAPPED, 0)
    assert register_file.write(0x40, 1) == (NOT_MAPPED, 0)
    assert register_file.write(registers.ID, 0) == (REFUSED, 0x53460108)
    assert register_file.read(registers.CLEAR) == (DONE, 0)


def test_frame_bytes():
    frame = Frame(registers.KIND_WRITE, 3, registers.ECC_INJECT, 0x12345678)
    assert frame.to_bytes() == [0x83, 0x08, 0x78, 0x56, 0x34, 0x12]
    assert Frame.from_bytes(frame.to_bytes()) == frame


def test_ring_node_forwards_and_answers():
    slice_model = model.SnoopFilter()
    node = slice_model.ring

    # Forward requests for later nodes and all responses
    assert node.handle(Frame(registers.KIND_READ, 2, 0, 0)) == Frame(registers.KIND_READ, 1, 0, 0)
    response = Frame(registers.KIND_RESPONSE, 1, 0x55, 0)
    assert node.handle(response) == response

    # Answer a request whose hop count is zero
    answer = node.handle(Frame(registers.KIND_WRITE, 0, registers.PAIR_LOCK, 0x2))
    assert answer == Frame(registers.KIND_RESPONSE, DONE, registers.PAIR_LOCK, 0x22)
    answer = node.handle(Frame(registers.KIND_READ, 0, 0x33, 0))
    assert answer == Frame(registers.KIND_RESPONSE, NOT_MAPPED, 0x33, 0)


def test_ring_node_drops_a_short_frame():
    node = registers.RingNode(registers.RegisterFile(8))
    read_id = Frame(registers.KIND_READ, 0, registers.ID, 0).to_bytes()
    stream = [(1, value) for value in read_id[:4]] + [(0, 0)]
    stream += [(1, value) for value in read_id]
    leaving = node.receive_bytes(stream)
    assert leaving == [Frame(registers.KIND_RESPONSE, DONE, registers.ID, 0x53460108)]
