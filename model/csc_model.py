#!/usr/bin/env python3
# ============================================================================
# csc_model.py : reference model of the cache at its ports
# ============================================================================

"""Reference model of Hillock-CSC as seen at its ports and registers.

The model holds what a stage's context must be, not how the banks keep it.
The testbench checks the same rules cycle by cycle. Run this file to run the
self-test.
"""

import random

# ----------------------------------------------------------------------------
# Sizes and codes
# ----------------------------------------------------------------------------
NUM_STAGES = 4
CONN_BITS = 20
WORD_BITS = 56
CONTEXT_BITS = 112
SLOT_BITS = 128
BANK_WAYS = 4
DIRECTORY_WAYS = 8
HIT_LATENCY = 6
HIT_LATENCY_LIMIT = 9
UPDATE_LATENCY_LIMIT = 11

# Shared word at a reader (interface specification, section 6.4): a lookup
# transferred at edge j returns an owner word written at j - SHARED_SETTLE or
# later, and none written after its response edge minus SHARED_EARLIEST
SHARED_SETTLE = 7
SHARED_EARLIEST = 10

# Resets (interface specification, section 7): ports keep working for this
# many edges after the pin falls, and each pin is held low this long
CORE_RESET_GRACE = 6
REGISTER_RESET_GRACE = 4
RESET_MINIMUM = 16

OP_READ = 0
OP_WRITE = 1
OP_EVICT = 2
OP_RESERVED = 3

WORD_MASK = (1 << WORD_BITS) - 1
CONTEXT_MASK = (1 << CONTEXT_BITS) - 1

SHARE_OWNER_RESET = 1
SHARE_READERS_RESET = 0b1100

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------
# name: (offset, reset value, writable bits, access)
REGISTERS = {
    "CTRL":       (0x00, 0x0000_0001, 0x0000_0001, "RW"),
    "STATUS":     (0x04, 0x0000_0001, 0x0000_0000, "RO"),
    "SHARE":      (0x08, 0x0000_00C1, 0x0000_00F3, "RW"),
    "CONN_INVAL": (0x0C, 0x0000_0000, 0x000F_FFFF, "RW"),
    "ECC_INJECT": (0x10, 0x0000_0000, 0x0003_3FFF, "RW"),
    "ECC_CORR":   (0x40, 0x0000_0000, 0x0000_0000, "RC"),
    "ECC_DET":    (0x44, 0x0000_0000, 0x0000_0000, "RC"),
}
for _stage in range(NUM_STAGES):
    REGISTERS["HIT_COUNT%d" % _stage] = (0x20 + 4 * _stage, 0, 0, "RC")
    REGISTERS["MISS_COUNT%d" % _stage] = (0x30 + 4 * _stage, 0, 0, "RC")

RESP_OKAY = 0
RESP_SLVERR = 2


def register_at(address):
    """Address bits 1:0 are ignored."""
    for name, entry in REGISTERS.items():
        if entry[0] == address & 0xFC:
            return name
    return None


def strobe_mask(strobe):
    mask = 0
    for byte in range(4):
        if strobe >> byte & 1:
            mask |= 0xFF << (8 * byte)
    return mask


class Registers:
    """Register values and AXI answers. The core's copies of CTRL and SHARE
    live in the cache model."""

    def __init__(self):
        self.reset(core_enable=1, core_share=0xC1)

    def reset(self, core_enable, core_share):
        """Register reset alone: reset values, except that CTRL and SHARE
        show the core's copies."""
        self.values = {name: entry[1] for name, entry in REGISTERS.items()}
        self.values["CTRL"] = core_enable
        self.values["SHARE"] = core_share

    def read(self, address, status=0x1):
        name = register_at(address)
        if name is None:
            return 0, RESP_SLVERR
        if name == "STATUS":
            return status, RESP_OKAY
        return self.values[name], RESP_OKAY

    def write(self, address, data, strobe=0xF, status=0x1):
        name = register_at(address)
        if name is None:
            return RESP_SLVERR
        offset, _, writable, access = REGISTERS[name]
        if access == "RO":
            return RESP_OKAY
        if access == "RC":
            if strobe:
                self.values[name] = 0
            return RESP_OKAY
        if name == "SHARE" and self.values["CTRL"] & 1:
            return RESP_SLVERR
        if name == "CONN_INVAL" and (status & 0b110 or not status & 0b1):
            return RESP_SLVERR
        mask = strobe_mask(strobe) & writable
        self.values[name] = (self.values[name] & ~mask) | (data & mask)
        return RESP_OKAY


# ----------------------------------------------------------------------------
# Context words
# ----------------------------------------------------------------------------
def word0(context):
    return context & WORD_MASK


def word1(context):
    return (context >> WORD_BITS) & WORD_MASK


def join(high, low):
    return ((high & WORD_MASK) << WORD_BITS) | (low & WORD_MASK)


def memory_initial(conn_id, stage):
    """Contents of memory before any write-back (the testbench uses the same
    function: a multiplicative hash of the connection and the stage)."""
    value = 0
    seed = (conn_id * 4 + stage + 1) & 0xFFFF_FFFF
    for part in range(4):
        seed = (seed * 1_103_515_245 + 12_345) & 0xFFFF_FFFF
        value |= seed << (32 * part)
    return value & CONTEXT_MASK


# ----------------------------------------------------------------------------
# SEC-DED outcome of flipped check bits
# ----------------------------------------------------------------------------
def ecc_outcome(flipped_check_bits):
    """Outcome of reading a word whose stored check bits had this many bits
    flipped: none, corrected or detected. Three or more flips are undefined."""
    if flipped_check_bits == 0:
        return "none"
    if flipped_check_bits == 1:
        return "corrected"
    if flipped_check_bits == 2:
        return "detected"
    return "undefined"


def inject_outcomes(mask):
    """Outcomes for both words from a 14-bit ECC_INJECT mask."""
    low = bin(mask & 0x7F).count("1")
    high = bin((mask >> 7) & 0x7F).count("1")
    return ecc_outcome(low), ecc_outcome(high)


# ----------------------------------------------------------------------------
# Cache model
# ----------------------------------------------------------------------------
class Cache:
    """Expected contexts of every stage, the DMA engine's memory and the
    history of the shared word."""

    def __init__(self):
        self.memory = {}
        self.owner = SHARE_OWNER_RESET
        self.readers = SHARE_READERS_RESET
        self.core_reset()

    # memory as the DMA engine keeps it: four 128-bit slots per beat
    def slot(self, conn_id, stage):
        beat = self.memory.get(conn_id)
        if beat is None:
            return memory_initial(conn_id, stage)
        return beat[stage]

    def write_back(self, conn_id, mask, slots):
        beat = [self.slot(conn_id, stage) for stage in range(NUM_STAGES)]
        for stage in range(NUM_STAGES):
            if mask >> stage & 1:
                beat[stage] = slots[stage] & CONTEXT_MASK
        self.memory[conn_id] = beat

    def fill_beat(self, conn_id):
        return [self.slot(conn_id, stage) for stage in range(NUM_STAGES)]

    # resets
    def core_reset(self):
        """Dirty contexts are lost: every stage sees memory again."""
        self.context = {}
        self.shared = {}
        self.held = {}

    def is_reader(self, stage):
        return stage != self.owner and (self.readers >> stage & 1) == 1

    def set_share(self, owner, readers, enabled):
        if enabled:
            return RESP_SLVERR
        self.owner = owner
        self.readers = readers
        return RESP_OKAY

    # expected contexts
    def private(self, stage, conn_id):
        return self.context.get((stage, conn_id), self.slot(conn_id, stage))

    def shared_history(self, conn_id):
        history = self.shared.get(conn_id)
        if history is None:
            history = [(-1_000_000, word1(self.slot(conn_id, self.owner)))]
            self.shared[conn_id] = history
        return history

    def view(self, stage, conn_id):
        """The newest context of a stage, taking the newest shared word."""
        context = self.private(stage, conn_id)
        if self.is_reader(stage):
            return join(self.shared_history(conn_id)[-1][1], word0(context))
        return context

    def allowed_shared(self, conn_id, accepted, answered):
        """Shared words that a reader may return for a lookup transferred at
        edge `accepted` whose response leaves at edge `answered`: the newest
        word written at least SHARED_SETTLE edges before the lookup, and every
        later one written no later than SHARED_EARLIEST edges before the
        response. A reader also never returns an older word than before."""
        history = self.shared_history(conn_id)
        allowed = []
        for index, (edge, word) in enumerate(history):
            newer = history[index + 1][0] if index + 1 < len(history) else None
            settled = newer is None or newer > accepted - SHARED_SETTLE
            if edge <= answered - SHARED_EARLIEST and settled:
                allowed.append(word)
        return allowed

    # lookups
    def lookup(self, stage, conn_id, opcode, wdata, edge):
        """Applies one transferred lookup and returns (data, hit flags
        allowed). Data of a reader's word 1 is the newest shared word; the
        testbench widens it with allowed_shared."""
        key = (stage, conn_id)
        held = self.held.get(key, False)
        if opcode == OP_EVICT:
            self.held[key] = False
            if not held:
                return 0, {0}
            return self.view(stage, conn_id), {1}

        if opcode == OP_WRITE:
            stored = wdata & CONTEXT_MASK
            if self.is_reader(stage):
                stored = join(word1(self.private(stage, conn_id)), word0(wdata))
            self.context[key] = stored
            if stage == self.owner:
                self.shared_history(conn_id).append((edge, word1(wdata)))
        self.held[key] = True
        return self.view(stage, conn_id), ({1} if held else {0})

    def dropped(self, stage, conn_id):
        """A line leaves a bank (victim, inclusion or CONN_INVAL). Its
        context is written back, so only the next hit flag changes."""
        self.held[(stage, conn_id)] = False


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
def self_test():
    cache = Cache()
    conn = 0x12345
    stage0 = memory_initial(conn, 0)

    # first read misses and returns memory
    data, hits = cache.lookup(0, conn, OP_READ, 0, edge=10)
    assert data == stage0 and hits == {0}
    data, hits = cache.lookup(0, conn, OP_READ, 0, edge=11)
    assert hits == {1}

    # owner write reaches a reader's word 1, the reader keeps it on writes
    owner_context = join(0xABCDEF, 0x123)
    cache.lookup(1, conn, OP_WRITE, owner_context, edge=20)
    assert word1(cache.view(2, conn)) == 0xABCDEF
    reader_write = join(0x999999, 0x456)
    data, _ = cache.lookup(2, conn, OP_WRITE, reader_write, edge=21)
    assert word1(data) == 0xABCDEF and word0(data) == 0x456
    assert word1(cache.view(0, conn)) == word1(stage0)

    # update window: owner write at edge 20
    old = word1(memory_initial(conn, 1))
    assert set(cache.allowed_shared(conn, 25, 31)) == {old, 0xABCDEF}
    assert cache.allowed_shared(conn, 25, 29) == [old]
    assert cache.allowed_shared(conn, 27, 33) == [0xABCDEF]

    # evict of a held line returns it, of an absent line returns zero
    data, hits = cache.lookup(0, conn, OP_EVICT, 0, edge=50)
    assert data == stage0 and hits == {1}
    data, hits = cache.lookup(0, conn, OP_EVICT, 0, edge=51)
    assert data == 0 and hits == {0}

    # core reset loses dirty contexts
    cache.core_reset()
    assert cache.view(1, conn) == memory_initial(conn, 1)
    cache.write_back(conn, 0b0010, [0, owner_context, 0, 0])
    assert cache.view(1, conn) == owner_context
    assert word1(cache.view(3, conn)) == 0xABCDEF

    # SHARE only while disabled
    assert cache.set_share(0, 0b1100, enabled=True) == RESP_SLVERR
    assert cache.set_share(0, 0b1100, enabled=False) == RESP_OKAY
    assert cache.is_reader(2) and not cache.is_reader(1)

    # ECC injection
    assert inject_outcomes(0b0000001_0000001) == ("corrected", "corrected")
    assert inject_outcomes(0b0000011_0000000) == ("none", "detected")

    # register map
    assert register_at(0x08) == "SHARE" and register_at(0x24) == "HIT_COUNT1"
    assert register_at(0x0B) == "SHARE" and register_at(0x14) is None
    registers = Registers()
    assert registers.read(0x14) == (0, RESP_SLVERR)
    assert registers.write(0x08, 0x32) == RESP_SLVERR
    assert registers.write(0x00, 0xFFFF_FFFE) == RESP_OKAY
    assert registers.read(0x00) == (0, RESP_OKAY)
    assert registers.write(0x08, 0xFFFF_FF32) == RESP_OKAY
    assert registers.read(0x08) == (0x32, RESP_OKAY)
    assert registers.write(0x08, 0xC1, strobe=0) == RESP_OKAY
    assert registers.read(0x08) == (0x32, RESP_OKAY)
    assert registers.write(0x10, 0x0001_0000, strobe=0b0100) == RESP_OKAY
    assert registers.read(0x10) == (0x0001_0000, RESP_OKAY)
    registers.values["HIT_COUNT0"] = 5
    assert registers.write(0x20, 0, strobe=0) == RESP_OKAY
    assert registers.read(0x20) == (5, RESP_OKAY)
    assert registers.write(0x20, 0) == RESP_OKAY
    assert registers.read(0x20) == (0, RESP_OKAY)
    assert registers.write(0x0C, 0x101, status=0b100) == RESP_SLVERR
    registers.reset(core_enable=1, core_share=0xC0)
    assert registers.read(0x08) == (0xC0, RESP_OKAY)

    generator = random.Random(1)
    for _ in range(1000):
        conn_id = generator.randrange(1 << CONN_BITS)
        for stage in range(NUM_STAGES):
            assert memory_initial(conn_id, stage) >> CONTEXT_BITS == 0
    print("csc_model self-test passed")


if __name__ == "__main__":
    self_test()
