"""Reference model of Iocaste-MRA at its ports and registers."""

GROUPS = 1024
CHUNKS = 512
COUNTERS = 2048
MEMBERSHIP_WORDS = 512
COPIES_PER_CHUNK = 6

PACKET_BITS = 28
BYTE_BITS = 36
PACKET_MASK = (1 << PACKET_BITS) - 1
BYTE_MASK = (1 << BYTE_BITS) - 1
COPY_COUNT_MAX = 4095

STATUS_OK = 0
STATUS_INVALID_GROUP = 1
STATUS_EMPTY_LIST = 2

OKAY = 0
ERROR = 1

# address map
GROUP_BASE = 0x00000
CHUNK_BASE = 0x10000
COUNTER_BASE = 0x20000
CLEAR_BASE = 0x24000
MEMBERSHIP_BASE = 0x30000
STATUS_ADDRESS = 0x40000
SNAPSHOT_LOW_ADDRESS = 0x40004
SNAPSHOT_HIGH_ADDRESS = 0x40008
SNAPSHOT_INDEX_ADDRESS = 0x4000C

# STATUS bits
GROUP_PENDING = 1 << 0
SNAPSHOT_HELD = 1 << 1
JOIN_SATURATED = 1 << 2
LEAVE_AT_ZERO = 1 << 3

JOIN = 1
LEAVE = 2


def group_entry(head, count, valid=True):
    return (head & 0x1FF) | ((count & 0x3FF) << 16) | (int(valid) << 31)


def chunk_word(copies, next_chunk, valid_copies=None):
    """A 128-bit chunk from (counter index, egress port) pairs."""
    word = 0
    for k, (index, port) in enumerate(copies):
        word |= ((index & 0x7FF) | ((port & 0x1F) << 11)) << (16 * k)
    if valid_copies is None:
        valid_copies = len(copies)
    word |= (valid_copies & 7) << 96
    word |= (next_chunk & 0x1FF) << 112
    return word


def descriptor(group, length, tag):
    return (group & 0x3FF) | ((length & 0xFFFF) << 16) | ((tag & 0xFFFF) << 32)


def membership_word(entry, operation):
    return (entry & 0x7FF) | ((operation & 3) << 16)


def counter_value(packets, bytes_):
    return (packets & PACKET_MASK) | ((bytes_ & BYTE_MASK) << PACKET_BITS)


def counter_fields(value):
    return value & PACKET_MASK, (value >> PACKET_BITS) & BYTE_MASK


def completion_word(tag, mask, count, status):
    return (tag & 0xFFFF) | ((mask & 0xFFFFFFFF) << 16) | (min(count, COPY_COUNT_MAX) << 48) | ((status & 3) << 60)


class MraModel:
    """Untimed model: every descriptor and membership update takes effect when it is given."""

    def __init__(self):
        self.groups = [0] * GROUPS
        self.chunks = [0] * CHUNKS
        self.counters = [0] * COUNTERS
        self.membership = [0] * COUNTERS
        self.staging = [None, None, None]
        self.snapshot = 0
        self.snapshot_index = 0
        self.snapshot_clear = False
        self.status = 0
        self.core_in_reset = False

    # list walk

    def walk(self, group):
        """Status and the (counter index, egress port) copies of one descriptor of group."""
        entry = self.groups[group & 0x3FF]
        if not entry >> 31:
            return STATUS_INVALID_GROUP, []
        count = (entry >> 16) & 0x3FF
        if count == 0:
            return STATUS_EMPTY_LIST, []
        copies = []
        chunk = entry & 0x1FF
        for _ in range(count):
            word = self.chunks[chunk]
            valid = min((word >> 96) & 7, COPIES_PER_CHUNK)
            for k in range(valid):
                field = (word >> (16 * k)) & 0xFFFF
                copies.append((field & 0x7FF, field >> 11))
            chunk = (word >> 112) & 0x1FF
        return STATUS_OK, copies

    # streams

    def descriptor(self, word):
        """Counts one descriptor and returns its completion word."""
        group = word & 0x3FF
        length = (word >> 16) & 0xFFFF
        tag = (word >> 32) & 0xFFFF
        status, copies = self.walk(group)
        mask = 0
        for index, port in copies:
            packets, bytes_ = counter_fields(self.counters[index])
            self.counters[index] = counter_value(packets + 1, bytes_ + length)
            mask |= 1 << port
        return completion_word(tag, mask, len(copies), status)

    def membership_update(self, word):
        entry = word & 0x7FF
        operation = (word >> 16) & 3
        count = self.membership[entry]
        if operation == JOIN:
            if count == 255:
                self.status |= JOIN_SATURATED
            else:
                self.membership[entry] = count + 1
        elif operation == LEAVE:
            if count == 0:
                self.status |= LEAVE_AT_ZERO
            else:
                self.membership[entry] = count - 1

    # resets

    def core_reset(self):
        """Clears STATUS but SNAPSHOT_HELD; contents, snapshot and staging register are kept."""
        self.status &= SNAPSHOT_HELD

    def counter_read_kept(self, index, clear):
        """A counter read that took effect but whose data the master did not take, cut off by either reset."""
        self._snapshot(index, clear)
        self.status |= SNAPSHOT_HELD

    # AHB-Lite

    def _snapshot(self, index, clear):
        self.snapshot = self.counters[index]
        self.snapshot_index = index
        self.snapshot_clear = clear
        if clear:
            self.counters[index] = 0

    def _decode(self, address):
        """(kind, index, word) of an aligned address, or None where nothing is mapped."""
        if GROUP_BASE <= address < GROUP_BASE + 4 * GROUPS:
            return "group", (address - GROUP_BASE) >> 2, 0
        if CHUNK_BASE <= address < CHUNK_BASE + 16 * CHUNKS:
            offset = address - CHUNK_BASE
            return "chunk", offset >> 4, (offset >> 2) & 3
        if COUNTER_BASE <= address < COUNTER_BASE + 8 * COUNTERS:
            offset = address - COUNTER_BASE
            return "counter", offset >> 3, (offset >> 2) & 1
        if CLEAR_BASE <= address < CLEAR_BASE + 8 * COUNTERS:
            offset = address - CLEAR_BASE
            return "clear", offset >> 3, (offset >> 2) & 1
        if MEMBERSHIP_BASE <= address < MEMBERSHIP_BASE + 4 * MEMBERSHIP_WORDS:
            return "membership", (address - MEMBERSHIP_BASE) >> 2, 0
        named = {STATUS_ADDRESS: "status", SNAPSHOT_LOW_ADDRESS: "snapshot_low",
                 SNAPSHOT_HIGH_ADDRESS: "snapshot_high", SNAPSHOT_INDEX_ADDRESS: "snapshot_index"}
        if address in named:
            return named[address], 0, 0
        return None

    def _checked(self, address, size):
        if self.core_in_reset or size != 2 or address & 3:
            return None
        return self._decode(address & 0xFFFFF)

    def ahb_read(self, address, size=2, privileged=True):
        """(response, data) of a read; a user read is one with ahb_hprot[1] low."""
        decoded = self._checked(address, size)
        if decoded is None:
            return ERROR, 0
        kind, index, word = decoded

        # refused for a user, since a low-word read replaces the snapshot even where it does not clear
        if not privileged and kind in ("counter", "clear") and word == 0:
            return ERROR, 0

        if kind == "group":
            return OKAY, self.groups[index]
        if kind == "chunk":
            return OKAY, (self.chunks[index] >> (32 * word)) & 0xFFFFFFFF
        if kind in ("counter", "clear"):
            if word == 0:
                self._snapshot(index, kind == "clear")
                return OKAY, self.snapshot & 0xFFFFFFFF
            return OKAY, self.snapshot >> 32
        if kind == "membership":
            counts = self.membership[4 * index:4 * index + 4]
            return OKAY, sum(count << (8 * k) for k, count in enumerate(counts))
        if kind == "status":
            return OKAY, self.status
        if kind == "snapshot_low":
            return OKAY, self.snapshot & 0xFFFFFFFF
        if kind == "snapshot_high":
            return OKAY, self.snapshot >> 32
        return OKAY, self.snapshot_index | (int(self.snapshot_clear) << 16)

    def ahb_write(self, address, data, size=2, privileged=True):
        """The response of a write; every user write is refused."""
        decoded = self._checked(address, size)
        if decoded is None or not privileged:
            return ERROR
        kind, index, word = decoded
        data &= 0xFFFFFFFF
        if kind == "group":
            self.groups[index] = data
        elif kind == "chunk":
            if word < 3:
                self.staging[word] = data
            else:
                if None in self.staging:
                    raise ValueError("chunk committed before its staging words were written")
                staged = self.staging[0] | (self.staging[1] << 32) | (self.staging[2] << 64)
                self.chunks[index] = staged | (data << 96)
        elif kind == "membership":
            for k in range(4):
                self.membership[4 * index + k] = (data >> (8 * k)) & 0xFF
        elif kind == "status":
            self.status &= ~(data & (SNAPSHOT_HELD | JOIN_SATURATED | LEAVE_AT_ZERO))
        else:
            return ERROR
        return OKAY
