# ============================================================================
# rnc_model.py : transaction-level reference model of rnc
# ============================================================================

import random

# ----------------------------------------------------------------------------
# Sizes and flit fields
# ----------------------------------------------------------------------------

PORTS        = 4
BANKS        = 8
SETS         = 64
WAYS         = 4
ENTRIES      = 16
POOL_ENTRIES = 64

MASK64 = (1 << 64) - 1
PTR_MASK = (1 << 36) - 1

TYPE_REQUEST = 0b01
TYPE_FILL    = 0b10
TYPE_CONFIG  = 0b11

REG_CHIP_ID    = 0
REG_INVALIDATE = 1

FREE, WAITING, FILLING, REPLAYING = range(4)


def bank_of(ptr):
    return (ptr & 7) ^ ((ptr >> 9) & 7)


def set_of(ptr):
    return (ptr >> 3) & 0x3F


def tag_of(ptr):
    return ptr >> 9


def field(flit, high, low):
    return (flit >> low) & ((1 << (high - low + 1)) - 1)


# ----------------------------------------------------------------------------
# Home chip contents
# ----------------------------------------------------------------------------

# A node is four 64-bit words, each a splitmix64 of {ptr, version, 18'b0, k}.
# Pointers with bit 27 set are poisoned: the top bits of their words look
# like a chip ID write, a fill header, an invalidate and a request flit, so a
# data flit read as a header changes a register or loses a packet.
POISON_BIT = 27
POISON_TOPS = (0b110000, None, 0b110001, None)
POISON_TYPES = (None, 0b10, None, 0b01)


def mix64(value):
    z = (value + 0x9E3779B97F4A7C15) & MASK64
    z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
    return z ^ (z >> 31)


def node_word(ptr, version, k):
    word = mix64((ptr << 28) | ((version & 0xFF) << 20) | k)
    if (ptr >> POISON_BIT) & 1:
        if POISON_TOPS[k] is not None:
            word = (word & ((1 << 58) - 1)) | (POISON_TOPS[k] << 58)
        else:
            word = (word & ((1 << 62) - 1)) | (POISON_TYPES[k] << 62)
    return word


def node_of(ptr, version):
    node = 0
    for k in range(4):
        node |= node_word(ptr, version, k) << (64 * k)
    return node


# ----------------------------------------------------------------------------
# Flit packing
# ----------------------------------------------------------------------------

def request_flit(chip_id, epoch, bank, index, gen, ptr):
    return ((TYPE_REQUEST << 62) | (chip_id << 54) | (epoch << 50) | (bank << 47)
            | (index << 43) | (gen << 40) | ptr)


def fill_header(epoch, bank, index, gen, ptr, source=0, spare=0):
    return ((TYPE_FILL << 62) | (source << 54) | (epoch << 50) | (bank << 47)
            | (index << 43) | (gen << 40) | (spare << 36) | ptr)


def config_flit(register, data, spare=0):
    return (TYPE_CONFIG << 62) | (register << 58) | (spare << 16) | (data & 0xFFFF)


def fill_packet(header, node):
    return [header] + [(node >> (64 * k)) & MASK64 for k in range(4)]


def packet_length(first_flit):
    return 5 if (first_flit >> 62) == TYPE_FILL else 1


# ----------------------------------------------------------------------------
# One cache bank
# ----------------------------------------------------------------------------

class Entry:
    def __init__(self):
        self.state = FREE
        self.ptr = 0
        self.gen = 0
        self.way = 0
        self.walks = []


class Bank:
    def __init__(self, number):
        self.number = number
        self.clear()

    def clear(self):
        self.valid = [[False] * WAYS for _ in range(SETS)]
        self.tags = [[0] * WAYS for _ in range(SETS)]
        self.data = [[0] * WAYS for _ in range(SETS)]
        self.plru = [0] * SETS
        self.entries = [Entry() for _ in range(ENTRIES)]
        self.pool_used = 0

    # pseudo-LRU: bit 0 picks the pair, bit 1 the way of pair 0, bit 2 of pair 1
    def touch(self, set_index, way):
        bits = self.plru[set_index]
        pair = way >> 1
        bits = (bits & ~1) | (pair ^ 1)
        pair_bit = 1 << (1 + pair)
        bits = (bits & ~pair_bit) | (((way & 1) ^ 1) << (1 + pair))
        self.plru[set_index] = bits

    def reserved(self, set_index):
        return {entry.way for entry in self.entries
                if entry.state != FREE and set_of(entry.ptr) == set_index}

    def victim(self, set_index):
        taken = self.reserved(set_index)
        if len(taken) == WAYS:
            return None
        bits = self.plru[set_index]
        pair = bits & 1
        if {2 * pair, 2 * pair + 1} <= taken:
            pair ^= 1
        way = 2 * pair + ((bits >> (1 + pair)) & 1)
        if way in taken:
            way ^= 1
        return way

    def lookup(self, ptr):
        set_index = set_of(ptr)
        for way in range(WAYS):
            if self.valid[set_index][way] and self.tags[set_index][way] == tag_of(ptr):
                return way
        return None

    def match(self, ptr):
        for index, entry in enumerate(self.entries):
            if entry.state != FREE and entry.ptr == ptr:
                return index
        return None

    def free_entry(self):
        for index, entry in enumerate(self.entries):
            if entry.state == FREE:
                return index
        return None

    def idle(self):
        return all(entry.state == FREE for entry in self.entries)

    def sweep(self):
        self.valid = [[False] * WAYS for _ in range(SETS)]


# ----------------------------------------------------------------------------
# The block
# ----------------------------------------------------------------------------

class Rnc:
    """Walker requests in, responses and flits out, at transaction level.

    Each call returns a list of events: ('response', port, tag, node),
    ('request', flit) and ('ack', flit). A walk that retries stays in its
    port's retry queue inside the model until reissue() takes it again.
    """

    def __init__(self):
        self.banks = [Bank(number) for number in range(BANKS)]
        self.framer_left = 0
        self.stats = {"hit": 0, "merge": 0, "alloc": 0, "retry": 0, "replay": 0,
                      "fill_kept": 0, "fill_dropped": 0, "resend": 0, "ack": 0}
        self.core_reset(link=True)

    # ------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------

    def core_reset(self, link=False):
        """A core reset frees every miss-table entry and keeps its
        generation. With link=True it is a reset of both, which restarts
        the generations."""
        for bank in self.banks:
            kept = [entry.gen for entry in bank.entries]
            bank.clear()
            if not link:
                for entry, gen in zip(bank.entries, kept):
                    entry.gen = gen
        self.chip_id = 0
        self.epoch = 0
        self.configured = False
        self.token = 0
        self.closed = False
        self.invalidate_pending = False
        self.retry_queues = [[] for _ in range(PORTS)]
        self.assembly = []
        self.dropping = True

    def link_reset(self):
        self.framer_left = 0
        self.assembly = []
        self.dropping = True
        events = []
        for bank in self.banks:
            for index, entry in enumerate(bank.entries):
                if entry.state == WAITING:
                    entry.gen = (entry.gen + 1) & 7
                    self.stats["resend"] += 1
                    events.append(("request", request_flit(self.chip_id, self.epoch, bank.number,
                                                           index, entry.gen, entry.ptr)))
        return events

    def ports_open(self):
        return self.configured and not self.closed

    # ------------------------------------------------------------------
    # Walker requests
    # ------------------------------------------------------------------

    def request(self, port, ptr, tag):
        """One walk through stage T. Returns (outcome, events)."""
        bank = self.banks[bank_of(ptr)]
        set_index = set_of(ptr)
        way = bank.lookup(ptr)

        # hit
        if way is not None:
            bank.touch(set_index, way)
            self.stats["hit"] += 1
            return "hit", [("response", port, tag, bank.data[set_index][way])]

        # merge or retry on a matching entry
        index = bank.match(ptr)
        if index is not None:
            entry = bank.entries[index]
            if entry.state in (WAITING, FILLING) and bank.pool_used < POOL_ENTRIES:
                entry.walks.append((port, tag))
                bank.pool_used += 1
                self.stats["merge"] += 1
                return "merge", []
            return self.retry(port, ptr, tag)

        # allocate
        index = bank.free_entry()
        way = bank.victim(set_index)
        if index is None or way is None or bank.pool_used >= POOL_ENTRIES:
            return self.retry(port, ptr, tag)
        entry = bank.entries[index]
        entry.state = WAITING
        entry.ptr = ptr
        entry.gen = (entry.gen + 1) & 7
        entry.way = way
        entry.walks = [(port, tag)]
        bank.pool_used += 1
        self.stats["alloc"] += 1
        return "alloc", [("request", request_flit(self.chip_id, self.epoch, bank.number,
                                                  index, entry.gen, ptr))]

    def retry(self, port, ptr, tag):
        self.retry_queues[port].append((ptr, tag))
        self.stats["retry"] += 1
        return "retry", []

    def reissue(self, port):
        """Reissue the head of a port's retry queue, ahead of new requests."""
        if not self.retry_queues[port]:
            return None, []
        ptr, tag = self.retry_queues[port].pop(0)
        return self.request(port, ptr, tag)

    # ------------------------------------------------------------------
    # Inbound flits
    # ------------------------------------------------------------------

    def link_in(self, flit):
        """One inbound flit. The framer marks first flits; the assembler
        drops flits after a reset until a marked one."""
        first = self.framer_left == 0
        self.framer_left = (packet_length(flit) if first else self.framer_left) - 1
        if first:
            self.dropping = False
            self.assembly = []
        if self.dropping:
            return []
        self.assembly.append(flit)
        if len(self.assembly) < packet_length(self.assembly[0]):
            return []
        packet, self.assembly = self.assembly, []
        kind = packet[0] >> 62
        if kind == TYPE_FILL:
            return self.fill(packet)
        if kind == TYPE_CONFIG:
            return self.config(field(packet[0], 61, 58), field(packet[0], 15, 0))
        return []

    def config(self, register, data):
        if register == REG_CHIP_ID:
            self.chip_id = data & 0xFF
            self.epoch = (data >> 8) & 0xF
            self.configured = True
            return []
        if register == REG_INVALIDATE:
            self.token = (data >> 8) & 0xFF
            self.closed = True
            self.invalidate_pending = True
            return self.try_invalidate()
        return []

    def try_invalidate(self):
        if not self.invalidate_pending:
            return []
        if any(self.retry_queues) or not all(bank.idle() for bank in self.banks):
            return []
        for bank in self.banks:
            bank.sweep()
        self.invalidate_pending = False
        self.closed = False
        self.stats["ack"] += 1
        return [("ack", config_flit(REG_INVALIDATE, (self.token << 8) | self.chip_id))]

    def fill(self, packet):
        header = packet[0]
        bank = self.banks[field(header, 49, 47)]
        index = field(header, 46, 43)
        gen = field(header, 42, 40)
        ptr = field(header, 35, 0)
        entry = bank.entries[index]
        if (field(header, 53, 50) != self.epoch or entry.state != WAITING
                or entry.ptr != ptr or entry.gen != gen):
            self.stats["fill_dropped"] += 1
            return []
        self.stats["fill_kept"] += 1

        # fill write into the reserved way
        node = sum(packet[1 + k] << (64 * k) for k in range(4))
        set_index = set_of(ptr)
        bank.valid[set_index][entry.way] = True
        bank.tags[set_index][entry.way] = tag_of(ptr)
        bank.data[set_index][entry.way] = node
        bank.touch(set_index, entry.way)

        # replays in list order, then the entry is freed
        events = []
        for port, tag in entry.walks:
            events.append(("response", port, tag, node))
            self.stats["replay"] += 1
        bank.pool_used -= len(entry.walks)
        entry.walks = []
        entry.state = FREE
        return events + self.try_invalidate()


# ----------------------------------------------------------------------------
# Home chip
# ----------------------------------------------------------------------------

class Home:
    """Serves request flits with fills of the current tree version."""

    def __init__(self, seed=1):
        self.version = 0
        self.pending = []
        self.random = random.Random(seed)

    def take(self, flit):
        ptr = field(flit, 35, 0)
        header = fill_header(field(flit, 53, 50), field(flit, 49, 47), field(flit, 46, 43),
                             field(flit, 42, 40), ptr)
        self.pending.append(fill_packet(header, node_of(ptr, self.version)))

    def next_fill(self, order="random"):
        if not self.pending:
            return None
        if order == "random":
            return self.pending.pop(self.random.randrange(len(self.pending)))
        if order == "reverse":
            return self.pending.pop()
        return self.pending.pop(0)


# ----------------------------------------------------------------------------
# Self-check of the collision rules
# ----------------------------------------------------------------------------

def self_check():
    failures = []

    def expect(condition, text):
        if not condition:
            failures.append(text)

    def deliver(rnc, packet):
        events = []
        for flit in packet:
            events += rnc.link_in(flit)
        return events

    rnc = Rnc()
    home = Home()
    deliver(rnc, [config_flit(REG_CHIP_ID, 0x305)])
    expect(rnc.chip_id == 5 and rnc.epoch == 3 and rnc.configured, "chip ID write")

    # two walks to one missing pointer
    ptr = 0x12_0000_040
    outcome, events = rnc.request(0, ptr, 1)
    expect(outcome == "alloc" and len(events) == 1, "first walk allocates")
    flit = events[0][1]
    expect(field(flit, 61, 54) == 5 and field(flit, 53, 50) == 3, "source and epoch")
    outcome, _ = rnc.request(2, ptr, 7)
    expect(outcome == "merge", "second walk merges")
    home.take(flit)
    packet = home.next_fill()
    events = deliver(rnc, packet)
    expect([event[1:3] for event in events] == [(0, 1), (2, 7)], "replays in arrival order")
    expect(all(event[3] == node_of(ptr, 0) for event in events), "replayed node")
    outcome, events = rnc.request(1, ptr, 9)
    expect(outcome == "hit" and events[0][3] == node_of(ptr, 0), "hit after fill")
    expect(deliver(rnc, packet) == [], "fill for an entry that is not waiting")

    # five misses to one set
    ptrs = [(tag << 9) | (17 << 3) for tag in range(1, 6)]
    ptrs = [ptr ^ bank_of(ptr) for ptr in ptrs]
    results = [rnc.request(3, ptr, 20 + n) for n, ptr in enumerate(ptrs)]
    expect([outcome for outcome, _ in results] == ["alloc"] * 4 + ["retry"],
           "four reserved ways, fifth retries")

    # link reset resends with a new generation, old fill dropped
    first = results[0][1][0][1]
    flits = rnc.link_reset()
    expect(len(flits) == 4, "every waiting entry resends")
    old = fill_header(3, field(first, 49, 47), field(first, 46, 43), field(first, 42, 40),
                      ptrs[0])
    expect(deliver(rnc, fill_packet(old, 0)) == [], "earlier generation dropped")
    for event in flits:
        home.take(event[1])
    while home.pending:
        deliver(rnc, home.next_fill())
    outcome, _ = rnc.reissue(3)
    expect(outcome == "alloc", "fifth allocates once a way is free")

    # wrong epoch
    flit = rnc.request(0, 0x55_0000_0C3, 40)[1][0][1]
    stale = fill_header(4, field(flit, 49, 47), field(flit, 46, 43), field(flit, 42, 40),
                        field(flit, 35, 0))
    expect(deliver(rnc, fill_packet(stale, 0)) == [], "other epoch dropped")

    # framer after a core reset mid-fill
    deliver(rnc, packet[:3])
    rnc.core_reset()
    expect(not rnc.ports_open(), "ports closed after core reset")
    expect(deliver(rnc, packet[3:]) == [] and rnc.chip_id == 0, "data flits dropped")
    deliver(rnc, [config_flit(REG_CHIP_ID, 0x409)])
    expect(rnc.ports_open() and rnc.chip_id == 9, "chip ID rewritten")

    # invalidate waits for outstanding misses
    flit = rnc.request(1, 0x21_0000_101, 50)[1][0][1]
    expect(deliver(rnc, [config_flit(REG_INVALIDATE, 0x5A00)]) == [], "invalidate waits")
    expect(not rnc.ports_open(), "invalidate closes the ports")
    home.take(flit)
    events = deliver(rnc, home.next_fill())
    expect([event[0] for event in events] == ["response", "ack"], "replay, then acknowledge")
    expect(field(events[1][1], 7, 0) == 9, "acknowledge carries the chip ID")
    expect(field(events[1][1], 15, 8) == 0x5A, "acknowledge carries the token")

    # invalidate lost in a core reset, written again after register 0
    rnc.core_reset()
    expect(rnc.token == 0, "core reset clears the token")
    deliver(rnc, [config_flit(REG_CHIP_ID, 0x409)])
    events = deliver(rnc, [config_flit(REG_INVALIDATE, 0x5A00)])
    expect([event[0] for event in events] == ["ack"] and field(events[0][1], 15, 0) == 0x5A09,
           "register 0 then register 1 give one acknowledge")
    expect(rnc.request(1, 0x21_0000_101, 51)[0] == "alloc", "swept line misses")

    # a fill requested before a core reset, with the epoch back
    ptr = 0x67_0000_2C5
    before = rnc.request(2, ptr, 60)[1][0][1]
    rnc.core_reset()
    deliver(rnc, [config_flit(REG_CHIP_ID, 0x709)])
    rnc.core_reset()
    deliver(rnc, [config_flit(REG_CHIP_ID, 0x409)])
    after = rnc.request(2, ptr, 61)[1][0][1]
    expect(field(after, 42, 40) == (field(before, 42, 40) + 1) & 7,
           "core resets keep the generation")
    home = Home()
    home.take(before)
    expect(deliver(rnc, home.next_fill()) == [], "fill from before the core resets dropped")
    home.take(after)
    expect([event[0] for event in deliver(rnc, home.next_fill())] == ["response"],
           "fill of the new request kept")

    # a reset of both restarts the generations
    before = rnc.request(2, ptr ^ (1 << 20), 62)[1][0][1]
    rnc.core_reset(link=True)
    deliver(rnc, [config_flit(REG_CHIP_ID, 0x409)])
    after = rnc.request(2, ptr ^ (1 << 20), 63)[1][0][1]
    expect(field(before, 46, 43) == field(after, 46, 43) and field(after, 42, 40) == 1,
           "reset of both restarts the generation")

    # unknown register and reserved types
    deliver(rnc, [config_flit(5, 0x777), 0x0, 1 << 62])
    expect(rnc.chip_id == 9 and rnc.epoch == 4, "unknown packets dropped")
    return failures


if __name__ == "__main__":
    import sys
    problems = self_check()
    for problem in problems:
        print("model check failed:", problem)
    print("model self-check: %d passed, %d failed" % (0 if problems else 1, len(problems)))
    sys.exit(1 if problems else 0)
