"""Register ring and register map"""

from dataclasses import dataclass, field

# Register addresses
ID = 0x00
PAIR_LOCK = 0x01
WAY_MASK_LOCK = 0x02
WAY_MASK_SPLIT = 0x03
STATUS = 0x04
ECC_CORRECTED = 0x05
ECC_UNCORRECTABLE = 0x06
BAD_REQUEST = 0x07
ECC_INJECT = 0x08
CLEAR = 0x09

NAMES = {
    ID: "ID",
    PAIR_LOCK: "PAIR_LOCK",
    WAY_MASK_LOCK: "WAY_MASK_LOCK",
    WAY_MASK_SPLIT: "WAY_MASK_SPLIT",
    STATUS: "STATUS",
    ECC_CORRECTED: "ECC_CORRECTED",
    ECC_UNCORRECTABLE: "ECC_UNCORRECTABLE",
    BAD_REQUEST: "BAD_REQUEST",
    ECC_INJECT: "ECC_INJECT",
    CLEAR: "CLEAR",
}

# Frame header kinds
KIND_READ = 0b01
KIND_WRITE = 0b10
KIND_RESPONSE = 0b11

# Response status
DONE = 0
NOT_MAPPED = 1
REFUSED = 2

FRAME_BYTES = 6
COUNTER_LIMIT = 0xFFFF
ID_PREFIX = 0x534601


@dataclass
class Frame:
    kind: int
    header_field: int
    address: int
    data: int

    def to_bytes(self):
        header = (self.kind & 0x3) << 6 | self.header_field & 0x3F
        return [header, self.address & 0xFF] + [self.data >> 8 * i & 0xFF for i in range(4)]

    @classmethod
    def from_bytes(cls, frame_bytes):
        if len(frame_bytes) != FRAME_BYTES:
            raise ValueError(f"a frame has {FRAME_BYTES} bytes, got {len(frame_bytes)}")
        data = sum(frame_bytes[2 + i] << 8 * i for i in range(4))
        return cls(frame_bytes[0] >> 6, frame_bytes[0] & 0x3F, frame_bytes[1], data)


def saturating_add(counter, amount):
    return min(COUNTER_LIMIT, counter + amount)


@dataclass
class RegisterFile:
    """Core-domain configuration and status, reset only by the core reset."""

    ways: int = 8
    active_pairing: int = 0
    requested_pairing: int = 0
    change_in_progress: bool = False
    mask_lock: int = 0
    mask_split: int = 0
    init_done: bool = True
    mask_refused: bool = False
    uncorrectable_seen: bool = False
    mbist_ran: bool = False
    mbist_fail: bool = False
    ecc_corrected: int = 0
    ecc_uncorrectable: int = 0
    bad_request: int = 0
    ecc_inject: int = 0
    traffic_seen: bool = False
    pairing_hook: object = field(default=None, repr=False)

    def __post_init__(self):
        self.reset()

    def reset(self):
        half = self.ways // 2
        self.active_pairing = 0
        self.requested_pairing = 0
        self.change_in_progress = False
        self.mask_lock = (1 << half) - 1
        self.mask_split = ((1 << self.ways) - 1) ^ self.mask_lock
        self.mask_refused = False
        self.uncorrectable_seen = False
        self.mbist_ran = False
        self.mbist_fail = False
        self.ecc_corrected = 0
        self.ecc_uncorrectable = 0
        self.bad_request = 0
        self.ecc_inject = 0
        self.traffic_seen = False

    def way_mask(self):
        return (1 << self.ways) - 1

    def status_value(self):
        return (int(self.init_done)
                | int(self.change_in_progress) << 1
                | int(self.mask_refused) << 2
                | int(self.uncorrectable_seen) << 3
                | int(self.mbist_ran) << 4
                | int(self.mbist_fail) << 5)

    def count_ecc(self, corrected, uncorrectable):
        self.ecc_corrected = saturating_add(self.ecc_corrected, corrected)
        self.ecc_uncorrectable = saturating_add(self.ecc_uncorrectable, uncorrectable)
        if uncorrectable:
            self.uncorrectable_seen = True

    def count_bad_request(self):
        self.bad_request = saturating_add(self.bad_request, 1)

    def read(self, address):
        """Return (status, value) of a register read."""
        values = {
            ID: ID_PREFIX << 8 | self.ways & 0xFF,
            PAIR_LOCK: (self.active_pairing
                        | self.requested_pairing << 4
                        | int(self.change_in_progress) << 8),
            WAY_MASK_LOCK: self.mask_lock,
            WAY_MASK_SPLIT: self.mask_split,
            STATUS: self.status_value(),
            ECC_CORRECTED: self.ecc_corrected,
            ECC_UNCORRECTABLE: self.ecc_uncorrectable,
            BAD_REQUEST: self.bad_request,
            ECC_INJECT: self.ecc_inject,
            CLEAR: 0,
        }
        if address not in values:
            return NOT_MAPPED, 0
        return DONE, values[address]

    def write(self, address, value):
        """Return (status, value after the access) of a register write."""
        if address not in NAMES:
            return NOT_MAPPED, 0

        # Pairing request
        if address == PAIR_LOCK:
            requested = value & 0xF
            if self.change_in_progress:
                return REFUSED, self.read(PAIR_LOCK)[1]
            if requested != self.active_pairing:
                self.requested_pairing = requested
                self.change_in_progress = True
                if self.pairing_hook is not None:
                    self.pairing_hook(requested)
            return DONE, self.read(PAIR_LOCK)[1]

        # Way masks, set once before traffic
        if address in (WAY_MASK_LOCK, WAY_MASK_SPLIT):
            mask = value & self.way_mask()
            other = self.mask_split if address == WAY_MASK_LOCK else self.mask_lock
            if mask & other or self.traffic_seen:
                self.mask_refused = True
                return REFUSED, self.read(address)[1]
            if address == WAY_MASK_LOCK:
                self.mask_lock = mask
            else:
                self.mask_split = mask
            return DONE, mask

        # Error injection and clear
        if address == ECC_INJECT:
            self.ecc_inject = value & 0xF
            return DONE, self.ecc_inject
        if address == CLEAR:
            if value & 1:
                self.mask_refused = False
            if value & 2:
                self.uncorrectable_seen = False
                self.ecc_corrected = 0
                self.ecc_uncorrectable = 0
                self.bad_request = 0
            return DONE, 0

        # Read-only registers ignore writes
        return REFUSED, self.read(address)[1]


class RingNode:
    """The slice's node on the daisy-chained register ring, at frame level."""

    def __init__(self, registers):
        self.registers = registers

    def handle(self, frame):
        """Return the frame that leaves the node for one frame that arrives."""
        if frame.kind == KIND_RESPONSE:
            return frame
        if frame.kind not in (KIND_READ, KIND_WRITE):
            raise ValueError(f"header kind {frame.kind:#04b} is never used")
        if frame.header_field != 0:
            return Frame(frame.kind, frame.header_field - 1, frame.address, frame.data)

        # Access the core-domain register and answer
        if frame.kind == KIND_READ:
            status, value = self.registers.read(frame.address)
        else:
            status, value = self.registers.write(frame.address, frame.data)
        return Frame(KIND_RESPONSE, status, frame.address, value)

    def receive_bytes(self, stream):
        """Take (valid, byte) pairs, one per ring cycle, and return the frames that leave."""
        leaving = []
        pending = []
        for valid, value in stream:
            if not valid:
                # Drop a frame cut short by a gap in valid
                pending = []
                continue
            pending.append(value & 0xFF)
            if len(pending) == FRAME_BYTES:
                leaving.append(self.handle(Frame.from_bytes(pending)))
                pending = []
        return leaving
