#!/usr/bin/env python3
"""Bank lookup rate under sustained load"""

import argparse
import random
from collections import deque

CHANNELS = 8
BANKS = 4
RACE_ENTRIES = 32
RESULT_DELAY = 7


class Workload:
    """Cycle model of the ingress, bank queues, issue phases and completion channel."""

    def __init__(self, per_bank_queues=True, queue_depth=2, read_fraction=0.5,
                 completion_depth=16, seed=1, pattern="random"):
        self.per_bank_queues = per_bank_queues
        self.pattern = pattern
        self.queue_depth = queue_depth
        self.read_fraction = read_fraction
        self.completion_depth = completion_depth
        self.random = random.Random(seed)
        self.sent = [0] * CHANNELS

        self.offered = [self.new_request(channel) for channel in range(CHANNELS)]
        self.ingress = [None] * CHANNELS
        if per_bank_queues:
            self.queues = [[deque() for _ in range(BANKS)] for _ in range(CHANNELS)]
        else:
            self.queues = [[deque()] for _ in range(CHANNELS)]
        self.round_robin = [0] * BANKS

        self.race_in_use = 0
        self.completion_reserved = 0
        self.completion_ready = 0
        self.results = deque()
        self.lookups = [0] * BANKS

    def new_request(self, channel):
        count = self.sent[channel]
        self.sent[channel] += 1

        # Rotate each channel over the banks, alternating reads and evictions
        if self.pattern == "rotate":
            return (channel + count) % BANKS, count % 2 == 0
        return self.random.randrange(BANKS), self.random.random() < self.read_fraction

    def queue_for(self, channel, bank):
        return self.queues[channel][bank if self.per_bank_queues else 0]

    def head_for(self, channel, bank):
        queue = self.queue_for(channel, bank)
        if queue and queue[0][0] == bank:
            return queue[0]
        return None

    def step(self, cycle):
        # Retire results and send one completion
        while self.results and self.results[0][0] == cycle:
            _, is_read = self.results.popleft()
            if is_read:
                self.race_in_use -= 1
                self.completion_ready += 1
        if self.completion_ready:
            self.completion_ready -= 1
            self.completion_reserved -= 1

        # Issue on each bank's own phase
        for bank in range(BANKS):
            if bank % 2 != cycle % 2:
                continue
            for offset in range(CHANNELS):
                channel = (self.round_robin[bank] + offset) % CHANNELS
                head = self.head_for(channel, bank)
                if head is None:
                    continue
                is_read = head[1]
                if is_read and (self.race_in_use == RACE_ENTRIES
                                or self.completion_reserved == self.completion_depth):
                    continue
                self.queue_for(channel, bank).popleft()
                if is_read:
                    self.race_in_use += 1
                    self.completion_reserved += 1
                self.results.append((cycle + RESULT_DELAY, is_read))
                self.lookups[bank] += 1
                self.round_robin[bank] = (channel + 1) % CHANNELS
                break

        # Move ingress registers into their queues, then accept new requests
        for channel in range(CHANNELS):
            held = self.ingress[channel]
            if held is not None:
                queue = self.queue_for(channel, held[0])
                if len(queue) < self.queue_depth:
                    queue.append(held)
                    self.ingress[channel] = None
            if self.ingress[channel] is None:
                self.ingress[channel] = self.offered[channel]
                self.offered[channel] = self.new_request(channel)


def lowest_bank_rate(per_bank_queues, cycles, warmup, seed, read_fraction=0.5, pattern="random"):
    workload = Workload(per_bank_queues=per_bank_queues, read_fraction=read_fraction, seed=seed,
                        pattern=pattern)
    for cycle in range(warmup):
        workload.step(cycle)
    start = list(workload.lookups)
    for cycle in range(warmup, warmup + cycles):
        workload.step(cycle)
    rates = [1000.0 * (workload.lookups[bank] - start[bank]) / cycles for bank in range(BANKS)]
    return min(rates), rates


def main():
    parser = argparse.ArgumentParser(description="Lowest bank's lookups per 1000 core cycles")
    parser.add_argument("--cycles", type=int, default=100000)
    parser.add_argument("--warmup", type=int, default=2000)
    parser.add_argument("--seeds", type=int, default=3)
    parser.add_argument("--read-fraction", type=float, default=0.5,
                        help="share of reads in the random pattern")
    parser.add_argument("--pattern", choices=["random", "rotate", "both"], default="both",
                        help="uniform random banks, or each channel rotating over the banks")
    arguments = parser.parse_args()

    patterns = ["random", "rotate"] if arguments.pattern == "both" else [arguments.pattern]
    arrangements = [("queue per bank per channel", True), ("one queue per channel", False)]
    for pattern in patterns:
        seeds = range(1, arguments.seeds + 1) if pattern == "random" else [1]
        for name, per_bank_queues in arrangements:
            lowest = []
            for seed in seeds:
                rate, rates = lowest_bank_rate(per_bank_queues, arguments.cycles,
                                               arguments.warmup, seed,
                                               arguments.read_fraction, pattern)
                lowest.append(rate)
                banks = " ".join(f"{value:.1f}" for value in rates)
                print(f"{pattern} banks, {name}, seed {seed}: banks {banks}", flush=True)
            print(f"{pattern} banks, {name}: lowest bank {min(lowest):.1f} "
                  f"lookups per 1000 cycles", flush=True)


if __name__ == "__main__":
    main()
