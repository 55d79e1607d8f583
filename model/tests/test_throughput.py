"""Lookup rate model tests"""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

import throughput  # noqa: E402


def test_bank_queues_beat_one_queue_per_channel():
    per_bank, _ = throughput.lowest_bank_rate(True, 10000, 1000, seed=4)
    per_channel, _ = throughput.lowest_bank_rate(False, 10000, 1000, seed=4)
    print(f"lowest bank: {per_bank:.1f} with bank queues, {per_channel:.1f} with one queue")
    assert per_channel < 440 < per_bank <= 500


def test_rotating_banks_fill_every_slot():
    rate, rates = throughput.lowest_bank_rate(True, 4000, 200, seed=1, pattern="rotate")
    assert rate == 500.0
    assert rates == [500.0] * 4


def test_completion_channel_bounds_reads():
    # At three quarters reads the channel's one completion per cycle limits the banks
    rate, rates = throughput.lowest_bank_rate(True, 10000, 1000, seed=2, read_fraction=0.75)
    assert sum(rates) * 0.75 <= 1000 + 10
    assert rate < 350
