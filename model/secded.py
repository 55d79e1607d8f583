#!/usr/bin/env python3
"""Directory entry SEC-DED code"""

import argparse
import random
from typing import NamedTuple

DATA_BITS = 57
CHECK_BITS = 6
WORD_BITS = 64
DATA_MASK = (1 << DATA_BITS) - 1
PARITY_BIT = 63

CLEAN = "clean"
CORRECTED = "corrected"
UNCORRECTABLE = "uncorrectable"

# Data bit j sits at the j-th codeword position that is not a power of two
DATA_POSITIONS = [position for position in range(1, 64) if position & (position - 1)]
CHECK_MASKS = [
    sum(1 << j for j, position in enumerate(DATA_POSITIONS) if position >> i & 1)
    for i in range(CHECK_BITS)
]


class Decoded(NamedTuple):
    data: int
    status: str
    position: int
    syndrome: int


def parity(value):
    return value.bit_count() & 1


def hamming_check(data):
    check = 0
    for i, mask in enumerate(CHECK_MASKS):
        check |= parity(data & mask) << i
    return check


def encode(data):
    if data < 0 or data > DATA_MASK:
        raise ValueError(f"data {data:#x} does not fit in {DATA_BITS} bits")
    word = data | hamming_check(data) << DATA_BITS
    return word | parity(word) << PARITY_BIT


def word_bit(position):
    """Bit of the 64-bit macro word that holds a codeword position."""
    if position == 0:
        return PARITY_BIT
    if position & (position - 1) == 0:
        return DATA_BITS + position.bit_length() - 1
    return DATA_POSITIONS.index(position)


def decode(word):
    data = word & DATA_MASK
    stored = word >> DATA_BITS & ((1 << CHECK_BITS) - 1)
    syndrome = hamming_check(data) ^ stored
    overall = parity(word)

    if syndrome == 0 and overall == 0:
        return Decoded(data, CLEAN, -1, 0)
    if overall == 0:
        return Decoded(data, UNCORRECTABLE, -1, syndrome)

    # Correct the single bit, which may be a check bit or the parity bit
    corrected = word ^ 1 << word_bit(syndrome)
    return Decoded(corrected & DATA_MASK, CORRECTED, syndrome, syndrome)


def test_vectors(count=16, seed=1):
    """Data words and their codewords: corner cases first, then random words."""
    corners = [0, DATA_MASK, 1, 1 << (DATA_BITS - 1), 0x0AAAAAAAAAAAAAA & DATA_MASK,
               0x1555555555555555 & DATA_MASK]
    generator = random.Random(seed)
    data_words = corners[:count]
    while len(data_words) < count:
        data_words.append(generator.getrandbits(DATA_BITS))
    return [(data, encode(data)) for data in data_words]


def error_vectors(count=8, seed=2):
    """Corrupted codewords with the expected data and status after decode."""
    generator = random.Random(seed)
    vectors = []
    for index in range(count):
        data = generator.getrandbits(DATA_BITS)
        word = encode(data)
        first = generator.randrange(WORD_BITS)
        if index % 2 == 0:
            vectors.append((word ^ 1 << first, data, CORRECTED))
        else:
            second = (first + 1 + generator.randrange(WORD_BITS - 1)) % WORD_BITS
            corrupted = word ^ 1 << first ^ 1 << second
            vectors.append((corrupted, corrupted & DATA_MASK, UNCORRECTABLE))
    return vectors


def main():
    parser = argparse.ArgumentParser(description="SEC-DED (64,57) vectors for the directory entry")
    parser.add_argument("--vectors", type=int, default=8, help="number of clean vectors to print")
    parser.add_argument("--errors", type=int, default=0, help="number of corrupted words to print")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    # Print clean vectors as SystemVerilog literals
    for data, word in test_vectors(arguments.vectors, arguments.seed):
        print(f"57'h{data:015x} 64'h{word:016x}")

    # Print corrupted words with the expected outcome
    for word, data, status in error_vectors(arguments.errors, arguments.seed + 1):
        print(f"64'h{word:016x} 57'h{data:015x} {status}")


if __name__ == "__main__":
    main()
