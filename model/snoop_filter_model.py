"""Snoop filter slice reference model"""

from collections import deque
from dataclasses import dataclass, field

import registers
import secded

CORES = 8
PAIRS = 4
BANKS = 4
SETS = 256
TAG_BITS = 31
LINE_BITS = 41
RACE_ENTRIES = 32
SNOOP_QUEUE_DEPTH = 128
SNOOP_CREDITS = 4
READS_PER_CORE = 8
VICTIM_HOLD_CYCLES = 8

# Entry states
INVALID = 0b00
SHARED = 0b01
UNIQUE = 0b10
STATE_NEVER_WRITTEN = 0b11

# Request opcodes
READ_SHARED = 0x1
READ_UNIQUE = 0x2
EVICT = 0x3
BI_ACK = 0x4

# Snoop opcodes
SNP_SHARED = 0x1
SNP_INVALIDATE = 0x2
BACK_INVAL = 0x3
GRANT = 0x4

# Bank lookup opcodes
LOOKUP_READ_SHARED = 0
LOOKUP_READ_UNIQUE = 1
LOOKUP_EVICT = 2
LOOKUP_WALK_LOCK = 3
LOOKUP_WALK_UNLOCK = 4
LOOKUP_INIT = 5

LOOKUP_OF_REQUEST = {
    READ_SHARED: LOOKUP_READ_SHARED,
    READ_UNIQUE: LOOKUP_READ_UNIQUE,
    EVICT: LOOKUP_EVICT,
}


def line_bank(line):
    return line >> 1 & 0x3


def line_set(line):
    return line >> 3 & 0xFF


def line_tag(line):
    return (line >> 11) << 1 | line & 1


def make_line(tag, set_index, bank):
    return (tag >> 1) << 11 | set_index << 3 | bank << 1 | tag & 1


def bits_of(vector):
    return [bit for bit in range(CORES) if vector >> bit & 1]


def ways_of(mask, ways):
    return [way for way in range(ways) if mask >> way & 1]


# Channel payloads

def pack_request(opcode, core, line):
    return (opcode & 0xF) << 44 | (core & 0x7) << 41 | line & ((1 << LINE_BITS) - 1)


def unpack_request(payload):
    return payload >> 44 & 0xF, payload >> 41 & 0x7, payload & ((1 << LINE_BITS) - 1)


def pack_snoop(opcode, line):
    return (opcode & 0x7) << 41 | line & ((1 << LINE_BITS) - 1)


@dataclass
class Entry:
    tag: int = 0
    state: int = INVALID
    sharers: int = 0

    @property
    def valid(self):
        return self.state in (SHARED, UNIQUE)

    def pack(self):
        if self.state == INVALID:
            return 0
        return self.tag | self.state << 31 | self.sharers << 33

    @classmethod
    def unpack(cls, data):
        return cls(data & ((1 << TAG_BITS) - 1), data >> 31 & 0x3, data >> 33 & 0xFF)


@dataclass
class Pairing:
    """Active pairing and way masks as the banks see them."""

    pair_lock: int = 0
    mask_lock: int = 0x0F
    mask_split: int = 0xF0

    def locked(self, core):
        return bool(self.pair_lock >> (core // 2) & 1)

    def normalize(self, core):
        return core & ~1 if self.locked(core) else core

    def group_mask(self, locked):
        return self.mask_lock if locked else self.mask_split


@dataclass
class Lookup:
    opcode: int
    core: int = 0
    locked: bool = False
    set_index: int = 0
    tag: int = 0
    pair: int = 0


@dataclass
class Result:
    opcode: int
    core: int = 0
    set_index: int = 0
    tag: int = 0
    retry: bool = False
    again: bool = False
    recorded: bool = False
    snoop_vector: int = 0
    snoop_unique: bool = False
    owner_valid: bool = False
    owner: int = 0
    sharers: int = 0
    hit: bool = False
    other_group: bool = False
    victim_valid: bool = False
    victim_tag: int = 0
    victim_vector: int = 0
    ecc_corrected: int = 0
    ecc_uncorrectable: int = 0


class Bank:
    """One bank partition's directory: 256 sets of WAYS SEC-DED entries."""

    def __init__(self, index, ways=8):
        if ways % 2 or not 6 <= ways <= 12:
            raise ValueError(f"WAYS must be even and 6 to 12, got {ways}")
        self.index = index
        self.ways = ways
        self.initialize()

    def initialize(self):
        self.words = [[0] * self.ways for _ in range(SETS)]
        self.pointer = 0
        self.held_victims = []

    # Directory access

    def read_set(self, set_index):
        entries = []
        corrected = 0
        uncorrectable = 0
        for word in self.words[set_index]:
            decoded = secded.decode(word)
            if decoded.status == secded.UNCORRECTABLE:
                uncorrectable += 1
                entries.append(Entry())
                continue
            if decoded.status == secded.CORRECTED:
                corrected += 1
            entry = Entry.unpack(decoded.data)
            if entry.state == STATE_NEVER_WRITTEN:
                uncorrectable += 1
                entry = Entry()
            entries.append(entry)
        return entries, corrected, uncorrectable

    def write_set(self, set_index, entries, inject=0):
        flip = {0: 0, 1: 0b01, 2: 0b11}[inject]
        self.words[set_index] = [secded.encode(entry.pack()) ^ flip for entry in entries]

    def corrupt(self, set_index, way, bit_mask):
        self.words[set_index][way] ^= bit_mask

    def entry(self, set_index, way):
        return Entry.unpack(secded.decode(self.words[set_index][way]).data)

    def place(self, set_index, way, entry):
        self.words[set_index][way] = secded.encode(entry.pack())

    # Way choice

    def find(self, entries, tag, mask):
        for way in ways_of(mask, self.ways):
            if entries[way].valid and entries[way].tag == tag:
                return way
        return None

    def free_way(self, entries, mask, taken=()):
        for way in ways_of(mask, self.ways):
            if not entries[way].valid and way not in taken:
                return way
        return None

    def choose_victim(self, mask):
        # Wrap the pointer at WAYS so that every way can be reached from it
        candidates = ways_of(mask, self.ways)
        after = [way for way in candidates if way >= self.pointer]
        victim = after[0] if after else candidates[0]
        self.pointer = (self.pointer + 1) % self.ways
        return victim

    # Victim hold window

    def held(self, set_index, tag, cycle):
        if cycle is None:
            return False
        self.held_victims = [item for item in self.held_victims if item[2] >= cycle]
        return any(item[0] == set_index and item[1] == tag and item[2] >= cycle
                   for item in self.held_victims)

    def hold_victim(self, set_index, tag, cycle):
        if cycle is not None:
            self.held_victims.append((set_index, tag, cycle + VICTIM_HOLD_CYCLES))

    # Lookup

    def lookup(self, request, pairing, cycle=None, inject=0):
        """Run one lookup or walk step; cycle is when lookup_valid was high."""
        if request.opcode in (LOOKUP_WALK_LOCK, LOOKUP_WALK_UNLOCK):
            return self.walk_step(request, pairing, inject)
        if request.opcode == LOOKUP_INIT:
            self.write_set(request.set_index, [Entry()] * self.ways)
            return Result(LOOKUP_INIT, set_index=request.set_index)

        result = Result(request.opcode, request.core, request.set_index, request.tag)
        if self.held(request.set_index, request.tag, cycle):
            result.retry = True
            return result

        entries, result.ecc_corrected, result.ecc_uncorrectable = self.read_set(request.set_index)
        own_mask = pairing.group_mask(request.locked)
        other_mask = pairing.group_mask(not request.locked)
        own_way = self.find(entries, request.tag, own_mask)
        other_way = self.find(entries, request.tag, other_mask)
        requester = 1 << request.core
        result.hit = own_way is not None
        result.other_group = other_way is not None

        if request.opcode == LOOKUP_EVICT:
            self.evict(entries, own_way, requester, result)
        else:
            self.read(entries, own_way, other_way, own_mask, requester, request, result)
            if result.victim_valid:
                self.hold_victim(request.set_index, result.victim_tag, cycle)

        self.write_set(request.set_index, entries, inject)
        return result

    def evict(self, entries, own_way, requester, result):
        if own_way is None:
            return
        entry = entries[own_way]
        entry.sharers &= ~requester
        if entry.sharers == 0:
            entries[own_way] = Entry()
        result.sharers = entries[own_way].sharers

    def read(self, entries, own_way, other_way, own_mask, requester, request, result):
        unique = request.opcode == LOOKUP_READ_UNIQUE
        result.snoop_unique = unique

        # Gather snoops from the own group's entry
        if own_way is not None:
            entry = entries[own_way]
            others = entry.sharers & ~requester
            if entry.state == UNIQUE and others:
                result.owner_valid = True
                result.owner = bits_of(others)[0]
            if unique:
                result.snoop_vector |= others
            elif entry.state == UNIQUE and others:
                result.snoop_vector |= others
                entry.state = SHARED

        # Gather snoops from the other group's entry
        if other_way is not None:
            other = entries[other_way]
            if other.state == UNIQUE:
                result.owner_valid = True
                result.owner = bits_of(other.sharers)[0]
            if unique:
                result.snoop_vector |= other.sharers
                entries[other_way] = Entry()
            elif other.state == UNIQUE:
                result.snoop_vector |= other.sharers
                other.state = SHARED

        # Complete unrecorded when the group has no ways
        if own_mask == 0:
            return
        result.recorded = True

        # Record the requester in its own group
        if own_way is not None:
            entry = entries[own_way]
            if unique:
                entry.state = UNIQUE
                entry.sharers = requester
            else:
                entry.sharers |= requester
            result.sharers = entry.sharers
            return

        # Allocate on a miss
        way = self.free_way(entries, own_mask)
        if way is None:
            way = self.choose_victim(own_mask)
            victim = entries[way]
            result.victim_valid = True
            result.victim_tag = victim.tag
            result.victim_vector = victim.sharers
        entries[way] = Entry(request.tag, UNIQUE if unique else SHARED, requester)
        result.sharers = requester

    def walk_step(self, request, pairing, inject=0):
        """Move one pair's bits between groups in one set, with at most one drop."""
        lock = request.opcode == LOOKUP_WALK_LOCK
        result = Result(request.opcode, set_index=request.set_index)
        entries, result.ecc_corrected, result.ecc_uncorrectable = self.read_set(request.set_index)

        low = 1 << 2 * request.pair
        pair_bits = low | low << 1
        old_mask = pairing.mask_split if lock else pairing.mask_lock
        new_mask = pairing.mask_lock if lock else pairing.mask_split

        for way in ways_of(old_mask, self.ways):
            entry = entries[way]
            if not entry.valid or not entry.sharers & pair_bits:
                continue

            # Fold on lock, unfold on unlock
            moved = low if lock else pair_bits
            drop = not lock and entry.state == UNIQUE
            target = None
            if not drop:
                target = self.find(entries, entry.tag, new_mask)
                if target is None:
                    target = self.free_way(entries, new_mask)
                    drop = target is None

            if drop and result.victim_valid:
                result.again = True
                continue

            # Take the pair's bits out of the old group
            held_bits = entry.sharers & pair_bits
            entry.sharers &= ~pair_bits
            state = entry.state
            if entry.sharers == 0:
                entries[way] = Entry()

            if drop:
                result.victim_valid = True
                result.victim_tag = entry.tag
                result.victim_vector = held_bits if lock else low
                continue

            # Merge or place in the new group
            if entries[target].valid:
                entries[target].sharers |= moved
                entries[target].state = SHARED
            else:
                entries[target] = Entry(entry.tag, state, moved)

        self.write_set(request.set_index, entries, inject)
        return result


@dataclass
class RaceEntry:
    line: int
    pending: int


class RaceTable:
    """Back-invalidations waiting for acknowledgement, by line."""

    def __init__(self, size=RACE_ENTRIES):
        self.size = size
        self.entries = []

    def free(self):
        return self.size - len(self.entries)

    def add(self, line, vector):
        if not self.free():
            raise RuntimeError("race table overflow")
        self.entries.append(RaceEntry(line, vector))

    def holds(self, line):
        return any(entry.line == line for entry in self.entries)

    def pending_for(self, line, core):
        return any(entry.line == line and entry.pending >> core & 1 for entry in self.entries)

    def acknowledge(self, line, core):
        """Clear the core's bit in the oldest matching entry; False when none matches."""
        for entry in self.entries:
            if entry.line == line and entry.pending >> core & 1:
                entry.pending &= ~(1 << core)
                if entry.pending == 0:
                    self.entries.remove(entry)
                return True
        return False


@dataclass
class SnoopEntry:
    line: int
    opcode: int
    targets: int
    grant_valid: bool = False
    grant_core: int = 0

    def channels(self):
        vector = self.targets
        if self.grant_valid:
            vector |= 1 << self.grant_core
        return vector


class SnoopQueue:
    """Multicast snoop and back-invalidation FIFO with per-channel credits."""

    def __init__(self, depth=SNOOP_QUEUE_DEPTH):
        self.depth = depth
        self.entries = deque()
        self.credits = [SNOOP_CREDITS] * CORES
        self.idle_channels = 0

    def space(self):
        return self.depth - len(self.entries)

    def push(self, entry):
        if not self.space():
            raise RuntimeError("snoop queue overflow")
        self.entries.append(entry)

    def targets_any(self, vector):
        return any(entry.channels() & vector for entry in self.entries)

    def set_idle(self, vector):
        self.idle_channels = vector
        for channel in bits_of(vector):
            self.credits[channel] = SNOOP_CREDITS

    def send(self):
        """Send entries from the head while every channel they need has a credit."""
        sent = []
        while self.entries:
            entry = self.entries[0]
            channels = bits_of(entry.channels())
            if any(self.credits[channel] == 0 for channel in channels):
                break
            self.entries.popleft()
            for channel in bits_of(entry.targets):
                self.credits[channel] -= 1
                sent.append((channel, entry.opcode, entry.line))
            if entry.grant_valid:
                self.credits[entry.grant_core] -= 1
                sent.append((entry.grant_core, GRANT, entry.line))
        return sent

    def return_credit(self, channel):
        if self.idle_channels >> channel & 1:
            return
        if self.credits[channel] >= SNOOP_CREDITS:
            raise RuntimeError(f"credit returned on channel {channel} beyond {SNOOP_CREDITS}")
        self.credits[channel] += 1


@dataclass
class Completion:
    line: int
    core: int
    unique: bool
    locked: bool
    snoop_vector: int
    owner_valid: bool
    owner: int
    sharers: int
    hit: bool
    ecc_corrected: bool
    ecc_uncorrectable: bool
    bank: int
    other_group: bool

    def pack(self):
        return (self.line
                | self.core << 41
                | int(self.unique) << 44
                | int(self.locked) << 45
                | self.snoop_vector << 46
                | int(self.owner_valid) << 54
                | (self.owner if self.owner_valid else 0) << 55
                | self.sharers << 58
                | int(self.hit) << 66
                | int(self.ecc_corrected) << 67
                | int(self.ecc_uncorrectable) << 68
                | self.bank << 69
                | int(self.other_group) << 71)


@dataclass
class Read:
    channel: int
    opcode: int
    line: int


@dataclass
class Rebuild:
    target: int
    locking: int
    unlocking: int
    steps: deque = field(default_factory=deque)
    step_counts: list = field(default_factory=lambda: [0] * BANKS)
    drops: int = 0


class SnoopFilter:
    """One slice at transaction level: every request completes before the next."""

    def __init__(self, ways=8):
        self.ways = ways
        self.registers = registers.RegisterFile(ways)
        self.registers.pairing_hook = self.start_pairing_change
        self.ring = registers.RingNode(self.registers)
        self.banks = [Bank(index, ways) for index in range(BANKS)]
        self.reset()

    def reset(self):
        self.registers.reset()
        for bank in self.banks:
            bank.initialize()
        self.race = RaceTable()
        self.snoops = SnoopQueue()
        self.completions = []
        self.waiting = deque()
        self.rebuild = None
        self.dropped_evictions = 0
        self.last_rebuild = None

    # Configuration views

    def pairing(self):
        return Pairing(self.registers.active_pairing, self.registers.mask_lock,
                       self.registers.mask_split)

    def idle_channels(self, pair_lock):
        return sum(1 << (2 * pair + 1) for pair in range(PAIRS) if pair_lock >> pair & 1)

    # Request channel

    def ready(self, channel):
        return not self.idle_channels(self.registers.active_pairing) >> channel & 1

    def request_payload(self, channel, payload):
        return self.request(channel, *unpack_request(payload))

    def request(self, channel, opcode, core, line):
        """Offer one request; returns False when req_ready is low."""
        if not self.ready(channel):
            return False
        self.registers.traffic_seen = True

        # Drop reserved opcodes and wrong core IDs
        if opcode not in (READ_SHARED, READ_UNIQUE, EVICT, BI_ACK) or core != channel:
            self.registers.count_bad_request()
            return True

        source = self.pairing().normalize(channel)
        if opcode == BI_ACK:
            self.race.acknowledge(line, source)
        elif opcode == EVICT:
            self.evict(channel, source, line)
        else:
            if sum(read.channel == channel for read in self.waiting) >= READS_PER_CORE:
                raise RuntimeError(f"core {channel} has more than {READS_PER_CORE} reads outstanding")
            self.waiting.append(Read(channel, opcode, line))

        self.service()
        return True

    def evict(self, channel, source, line):
        # Drop evictions of a changing pair during a rebuild
        if self.rebuild is not None and self.changing_cores() >> channel & 1:
            self.dropped_evictions += 1
            return

        # Drop an eviction that crossed a back-invalidation to the same core
        if self.race.pending_for(line, source):
            self.dropped_evictions += 1
            return

        pairing = self.pairing()
        lookup = Lookup(LOOKUP_EVICT, source, pairing.locked(channel), line_set(line), line_tag(line))
        self.bank_lookup(line_bank(line), lookup, pairing)

    # Snoop channel

    def deliver_snoops(self, return_credits=False):
        """Send what the credits allow; an L2 that frees its credits at once may be assumed."""
        sent = []
        while True:
            batch = self.snoops.send()
            sent.extend(batch)
            if return_credits:
                for channel, _, _ in batch:
                    self.snoops.return_credit(channel)
            self.service()
            if not batch or not return_credits:
                return sent

    def return_credit(self, channel):
        self.snoops.return_credit(channel)
        self.service()

    # Register ring

    def write_register(self, address, value):
        return self.registers.write(address, value)

    def read_register(self, address):
        return self.registers.read(address)

    # Issue

    def bank_lookup(self, bank, lookup, pairing):
        inject = 0
        if self.registers.ecc_inject & 0x3 and self.registers.ecc_inject >> 2 == bank:
            inject = self.registers.ecc_inject & 0x3
            self.registers.ecc_inject = 0
        result = self.banks[bank].lookup(lookup, pairing, inject=inject)
        self.registers.count_ecc(result.ecc_corrected, result.ecc_uncorrectable)
        return result

    def can_issue(self, read):
        return (self.race.free() > 0
                and self.snoops.space() >= 2
                and not self.race.holds(read.line))

    def issue(self, read):
        pairing = self.pairing()
        locked = pairing.locked(read.channel)
        source = pairing.normalize(read.channel)
        bank = line_bank(read.line)
        lookup = Lookup(LOOKUP_OF_REQUEST[read.opcode], source, locked,
                        line_set(read.line), line_tag(read.line))
        result = self.bank_lookup(bank, lookup, pairing)

        # Queue the read's snoops with its grant, then the victim's back-invalidation
        opcode = SNP_INVALIDATE if result.snoop_unique else SNP_SHARED
        if result.snoop_vector or result.recorded:
            self.snoops.push(SnoopEntry(read.line, opcode, result.snoop_vector,
                                        result.recorded, source))
        if result.victim_valid and result.victim_vector:
            victim_line = make_line(result.victim_tag, result.set_index, bank)
            self.snoops.push(SnoopEntry(victim_line, BACK_INVAL, result.victim_vector))
            self.race.add(victim_line, result.victim_vector)

        self.completions.append(Completion(
            line=read.line, core=source, unique=read.opcode == READ_UNIQUE, locked=locked,
            snoop_vector=result.snoop_vector, owner_valid=result.owner_valid, owner=result.owner,
            sharers=result.sharers, hit=result.hit, ecc_corrected=result.ecc_corrected > 0,
            ecc_uncorrectable=result.ecc_uncorrectable > 0, bank=bank,
            other_group=result.other_group))

    def service(self):
        """Advance the rebuild and issue waiting reads until nothing more can move."""
        progress = True
        while progress:
            progress = False
            if self.rebuild is not None:
                progress = self.advance_rebuild()
                continue
            for read in list(self.waiting):
                if self.can_issue(read):
                    self.waiting.remove(read)
                    self.issue(read)
                    progress = True
                    break

    # Pairing change

    def changing_cores(self):
        if self.rebuild is None:
            return 0
        pairs = self.rebuild.locking | self.rebuild.unlocking
        return sum(0b11 << 2 * pair for pair in range(PAIRS) if pairs >> pair & 1)

    def start_pairing_change(self, target):
        active = self.registers.active_pairing
        rebuild = Rebuild(target, target & ~active & 0xF, active & ~target & 0xF)
        for pair in range(PAIRS):
            if (rebuild.locking | rebuild.unlocking) >> pair & 1:
                opcode = LOOKUP_WALK_LOCK if rebuild.locking >> pair & 1 else LOOKUP_WALK_UNLOCK
                for set_index in range(SETS):
                    for bank in range(BANKS):
                        rebuild.steps.append((bank, Lookup(opcode, set_index=set_index, pair=pair)))
        self.rebuild = rebuild
        self.service()

    def switch_ready(self):
        # Wait for acknowledges that a locking pair's odd channel still owes
        odd_channels = sum(1 << (2 * pair + 1) for pair in range(PAIRS)
                           if self.rebuild.locking >> pair & 1)
        if any(entry.pending & odd_channels for entry in self.race.entries):
            return False
        return not self.snoops.targets_any(odd_channels)

    def advance_rebuild(self):
        rebuild = self.rebuild
        progress = False
        while rebuild.steps and self.race.free() > 0 and self.snoops.space() > 0:
            bank, lookup = rebuild.steps[0]
            result = self.bank_lookup(bank, lookup, self.pairing())
            rebuild.step_counts[bank] += 1
            if result.victim_valid:
                victim_line = make_line(result.victim_tag, result.set_index, bank)
                self.snoops.push(SnoopEntry(victim_line, BACK_INVAL, result.victim_vector))
                self.race.add(victim_line, result.victim_vector)
                rebuild.drops += 1
            if not result.again:
                rebuild.steps.popleft()
            progress = True

        if not rebuild.steps and self.switch_ready():
            self.registers.active_pairing = rebuild.target
            self.registers.change_in_progress = False
            self.snoops.set_idle(self.idle_channels(rebuild.target))
            self.last_rebuild = rebuild
            self.rebuild = None
            progress = True
        return progress

    # Inspection

    def entry_of(self, line, locked):
        """Entry for a line in one group's ways, or None."""
        bank = self.banks[line_bank(line)]
        entries, _, _ = bank.read_set(line_set(line))
        way = bank.find(entries, line_tag(line), self.pairing().group_mask(locked))
        return None if way is None else entries[way]
