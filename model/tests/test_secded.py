"""SEC-DED entry code tests"""

import itertools
import random
import subprocess
import sys
from pathlib import Path

MODEL = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(MODEL))

import secded  # noqa: E402

SAMPLE_DATA = [0, secded.DATA_MASK, 1, 0x123456789ABCDEF & secded.DATA_MASK,
               0x0F0F0F0F0F0F0F0 & secded.DATA_MASK]


def single_error_failures(data_words):
    failures = []
    for data in data_words:
        word = secded.encode(data)
        for bit in range(secded.WORD_BITS):
            decoded = secded.decode(word ^ 1 << bit)
            if decoded.status != secded.CORRECTED or decoded.data != data:
                failures.append((data, bit, decoded))
    return failures


def test_hand_computed_codeword():
    # Data bit 0 sits at position 3, so it sets check bits 0 and 1 and the parity bit
    assert secded.encode(1) == 1 | 0b11 << 57 | 1 << 63
    assert secded.encode(0) == 0


def test_data_positions():
    assert len(secded.DATA_POSITIONS) == 57
    assert secded.DATA_POSITIONS[:5] == [3, 5, 6, 7, 9]
    assert secded.word_bit(0) == 63
    assert [secded.word_bit(1 << i) for i in range(6)] == [57, 58, 59, 60, 61, 62]


def test_clean_words_decode():
    generator = random.Random(5)
    for data in SAMPLE_DATA + [generator.getrandbits(57) for _ in range(200)]:
        decoded = secded.decode(secded.encode(data))
        assert decoded == secded.Decoded(data, secded.CLEAN, -1, 0)


def test_every_single_bit_error_is_corrected():
    generator = random.Random(6)
    data_words = SAMPLE_DATA + [generator.getrandbits(57) for _ in range(20)]
    failures = single_error_failures(data_words)
    print(f"single errors checked: {len(data_words) * 64}")
    assert failures == []


def test_single_error_position_reported():
    word = secded.encode(0x1234)
    for position in range(64):
        decoded = secded.decode(word ^ 1 << secded.word_bit(position))
        assert decoded.position == position


def test_every_double_error_of_one_word_is_detected():
    word = secded.encode(0x0ABCDEF0123456 & secded.DATA_MASK)
    pairs = list(itertools.combinations(range(64), 2))
    for first, second in pairs:
        decoded = secded.decode(word ^ 1 << first ^ 1 << second)
        assert decoded.status == secded.UNCORRECTABLE, (first, second)
    print(f"double errors checked: {len(pairs)}")


def test_random_double_errors_are_detected():
    generator = random.Random(7)
    for _ in range(3000):
        word = secded.encode(generator.getrandbits(57))
        first, second = generator.sample(range(64), 2)
        assert secded.decode(word ^ 1 << first ^ 1 << second).status == secded.UNCORRECTABLE


def test_sweep_catches_a_wrong_check_mask(monkeypatch):
    # Swap one data bit between two check equations; the sweep must report it
    masks = list(secded.CHECK_MASKS)
    masks[0] ^= 1 << 10
    masks[1] ^= 1 << 10
    monkeypatch.setattr(secded, "CHECK_MASKS", masks)
    assert single_error_failures([0x1234]) != []


def test_vectors_are_codewords():
    vectors = secded.test_vectors(12)
    assert len(vectors) == 12
    assert vectors[0] == (0, 0)
    for data, word in vectors:
        assert secded.decode(word) == secded.Decoded(data, secded.CLEAN, -1, 0)
    for word, data, status in secded.error_vectors(6):
        decoded = secded.decode(word)
        assert decoded.status == status
        assert decoded.data == data


def test_vector_printout():
    output = subprocess.run([sys.executable, str(MODEL / "secded.py"), "--vectors", "3",
                             "--errors", "2"], capture_output=True, text=True, check=True)
    lines = output.stdout.splitlines()
    assert lines[0] == "57'h000000000000000 64'h0000000000000000"
    assert len(lines) == 5
    assert lines[3].endswith("corrected")
    assert lines[4].endswith("uncorrectable")
