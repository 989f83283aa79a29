# =================================================================
# lenok_ref.py  reference model of the slice at its ports
# =================================================================

from dataclasses import dataclass, field

# Request and response codes
ACQUIRE, RELEASE, READ, CLEAN = range(4)
(ACQ_CURRENT, ACQ_STALE, REL_ACK, READ_MEMORY, FORWARD,
 PULL, RECALL, RETRY, CLEAN_ACK) = range(9)

# Sizes
NUM_L2       = 16
NUM_BANKS    = 8
NUM_WAYS     = 4
MAX_VERSION  = 4095
MAX_COUNT    = 15
ALL_L2       = (1 << NUM_L2) - 1
LINE_BYTES   = 64
BEAT_BYTES   = 32


def line_address(bank, set_index, tag, index=0):
    return (tag << 17) | (set_index << 9) | (bank << 6) | index


def region_of(line):
    return line >> 6


def bank_of(line):
    return (line >> 6) & 7


def set_of(line):
    return (line >> 9) & 0xFF


def region_base(region):
    return region << 6


def memory_byte(line, index):
    # Contents of a line that no L2 has written back, shared with the bench
    return (line * 31 + index * 7) & 0xFF


def mask_of(owners):
    return [n for n in range(NUM_L2) if owners >> n & 1]


@dataclass
class Message:
    dest: int
    code: int
    req: int = 0
    txn: int = 0
    line: int = 0
    version: int = 0
    owners: int = 0
    flag_a: int = 0
    flag_b: int = 0

    def text(self):
        return "expect %x %x %x %x %x %x %x %x %x" % (
            self.dest, self.code, self.req, self.txn, self.line,
            self.version, self.owners, self.flag_a, self.flag_b)


@dataclass
class Entry:
    version: int
    owners: int
    count: int


@dataclass
class Cache:
    adopted: dict = field(default_factory=dict)
    permission: set = field(default_factory=set)
    dirty: dict = field(default_factory=dict)
    last_read: dict = field(default_factory=dict)


# =================================================================
# Directory and outcome of each request
# =================================================================

class Directory:
    """Region entries of all banks, as the interface specification states them."""

    def __init__(self):
        self.entries = {}
        self.uncertain = set()
        self.ways = {}

    @staticmethod
    def set_key(region):
        return (region & 7, (region >> 3) & 0xFF)

    def place(self, region):
        # A release that allocates takes the lowest free way (design specification, section 3.5)
        key = self.set_key(region)
        if self.ways_used(region) == 0:
            self.ways[key] = [None] * NUM_WAYS
        if key in self.ways:
            ways = self.ways[key]
            ways[ways.index(None)] = region

    def ways_used(self, region):
        key = (region & 7, (region >> 3) & 0xFF)
        return sum(1 for other in self.entries
                   if (other & 7, (other >> 3) & 0xFF) == key)

    def set_members(self, region):
        key = (region & 7, (region >> 3) & 0xFF)
        return [other for other in self.entries
                if (other & 7, (other >> 3) & 0xFF) == key]

    def classify(self, op, src, seen, region):
        """Return the outcome kind of a request performed now."""
        entry = self.entries.get(region)
        if op == ACQUIRE:
            if entry is None:
                return "acquire_miss"
            return "acquire_current" if seen == entry.version else "acquire_stale"
        if op == READ:
            if entry is None:
                return "read_memory"
            others = entry.owners & ~(1 << src)
            if others == 0:
                return "read_memory"
            if bin(others).count("1") == 1:
                return "forward"
            return "merge"
        if op == CLEAN:
            return "clean_miss" if entry is None else "clean"
        if entry is None:
            return "allocate" if self.ways_used(region) < NUM_WAYS else "evict"
        if entry.version == MAX_VERSION:
            return "wrap"
        others = entry.owners & ~(1 << src)
        if others == 0:
            return "sole"
        if entry.count == MAX_COUNT or seen > entry.version - entry.count:
            return "owner_recall"
        return "concurrent"


# =================================================================
# Slice with sixteen L2s, one request completed at a time
# =================================================================

class System:
    """Serialized model: each request and everything it causes completes before the next."""

    def __init__(self):
        self.directory = Directory()
        self.caches = [Cache() for _ in range(NUM_L2)]
        self.memory = {}
        self.victim_sets = []

    # Memory and L2 copies
    def memory_line(self, line):
        if line not in self.memory:
            self.memory[line] = bytearray(memory_byte(line, i) for i in range(LINE_BYTES))
        return self.memory[line]

    def write(self, l2, line, index, value):
        cache = self.caches[l2]
        region = region_of(line)
        assert region in cache.permission, "L2 %d writes region %x without permission" % (l2, region)
        assert region not in self.directory.uncertain
        data, mask = cache.dirty.get(line, (bytearray(LINE_BYTES), 0))
        data[index] = value
        cache.dirty[line] = (data, mask | (1 << index))

    def write_back(self, l2, region, drop):
        cache = self.caches[l2]
        for line in [l for l in cache.dirty if region_of(l) == region]:
            data, mask = cache.dirty.pop(line)
            stored = self.memory_line(line)
            for i in range(LINE_BYTES):
                if mask >> i & 1:
                    stored[i] = data[i]
        cache.permission.discard(region)
        if drop:
            cache.adopted.pop(region, None)
            for line in [l for l in cache.last_read if region_of(l) == region]:
                del cache.last_read[line]

    def owner_copy(self, l2, line):
        copy = bytearray(self.memory_line(line))
        data, mask = self.caches[l2].dirty.get(line, (bytearray(LINE_BYTES), 0))
        for i in range(LINE_BYTES):
            if mask >> i & 1:
                copy[i] = data[i]
        return copy

    def pull_answer(self, l2, line):
        data, mask = self.caches[l2].dirty.get(line, (bytearray(LINE_BYTES), 0))
        beats = []
        for beat in range(2):
            beat_mask = (mask >> (beat * BEAT_BYTES)) & 0xFFFFFFFF
            if beat_mask:
                beats.append((beat, beat_mask, data[beat * BEAT_BYTES:(beat + 1) * BEAT_BYTES]))
        return beats

    def seen(self, l2, line):
        return self.caches[l2].adopted.get(region_of(line), 0)

    # One request
    def perform(self, op, src, txn, line, seen):
        """Return (messages, replies, victim) for one request, with all answers applied."""
        region = region_of(line)
        directory = self.directory
        assert region not in directory.uncertain
        kind = directory.classify(op, src, seen, region)
        if kind in ("allocate", "evict"):
            assert not any((other & 7, (other >> 3) & 0xFF) == (region & 7, (region >> 3) & 0xFF)
                           for other in directory.uncertain), "set with an unknown victim"
        entry = directory.entries.get(region)
        messages = []
        replies = []
        victim = None
        requester = dict(dest=src, req=src, txn=txn, line=line)
        cache = self.caches[src]

        if kind == "acquire_miss":
            messages.append(Message(code=ACQ_STALE, flag_a=1, **requester))
        elif kind in ("acquire_current", "acquire_stale"):
            code = ACQ_CURRENT if kind == "acquire_current" else ACQ_STALE
            messages.append(Message(code=code, version=entry.version, owners=entry.owners, **requester))
        elif kind == "read_memory":
            messages.append(Message(code=READ_MEMORY, **requester))
            cache.last_read[line] = bytes(self.memory_line(line))
        elif kind == "forward":
            owner = mask_of(entry.owners & ~(1 << src))[0]
            messages.append(Message(dest=owner, code=FORWARD, req=src, txn=txn, line=line))
            cache.last_read[line] = bytes(self.owner_copy(owner, line))
        elif kind == "merge":
            merged = bytearray(LINE_BYTES)
            valid = 0
            for owner in mask_of(entry.owners & ~(1 << src)):
                messages.append(Message(dest=owner, code=PULL, req=src, txn=txn, line=line))
                for beat, beat_mask, data in self.pull_answer(owner, line):
                    for i in range(BEAT_BYTES):
                        if beat_mask >> i & 1:
                            merged[beat * BEAT_BYTES + i] = data[i]
                    valid |= beat_mask << (beat * BEAT_BYTES)
            for beat in range(2):
                replies.append((src, txn, line, beat,
                                (valid >> (beat * BEAT_BYTES)) & 0xFFFFFFFF,
                                bytes(merged[beat * BEAT_BYTES:(beat + 1) * BEAT_BYTES])))
            read = bytearray(self.memory_line(line))
            for i in range(LINE_BYTES):
                if valid >> i & 1:
                    read[i] = merged[i]
            cache.last_read[line] = bytes(read)
        elif kind == "clean_miss":
            messages.append(Message(code=CLEAN_ACK, **requester))
        elif kind == "clean":
            entry.owners &= ~(1 << src)
            if entry.owners == 0:
                entry.count = 0
            messages.append(Message(code=CLEAN_ACK, version=entry.version, owners=entry.owners, **requester))
        elif kind == "allocate":
            directory.place(region)
            directory.entries[region] = Entry(1, 1 << src, 1)
            messages.append(Message(code=REL_ACK, version=1, owners=1 << src,
                                    flag_a=int(seen == 0), **requester))
        elif kind == "evict":
            # The victim follows the bank's pointer, which the model does not
            # know, so every way of the set becomes uncertain. The way order is
            # passed on when the set was filled from empty, so that the bench
            # can follow the pointer from one eviction to the next.
            members = directory.set_members(region)
            victim = (bank_of(line), set_of(line), members, directory.ways.pop(directory.set_key(region), None))
            for member in members:
                for l2 in range(NUM_L2):
                    self.write_back(l2, member, True)
                del directory.entries[member]
                directory.uncertain.add(member)
            directory.entries[region] = Entry(1, 1 << src, 1)
            messages.append(Message(code=REL_ACK, version=1, owners=1 << src,
                                    flag_a=int(seen == 0), **requester))
        elif kind == "wrap":
            for l2 in range(NUM_L2):
                messages.append(Message(dest=l2, code=RECALL, line=region_base(region), flag_a=1))
                self.write_back(l2, region, True)
            entry.version, entry.owners, entry.count = 1, 0, 0
            messages.append(Message(code=REL_ACK, version=1, owners=0, flag_b=1, **requester))
        elif kind == "sole":
            flag_a = int(seen == entry.version)
            entry.count = 1 if entry.owners == 0 else min(entry.count + 1, MAX_COUNT)
            entry.version += 1
            entry.owners = 1 << src
            messages.append(Message(code=REL_ACK, version=entry.version, owners=entry.owners,
                                    flag_a=flag_a, **requester))
        elif kind == "owner_recall":
            for owner in mask_of(entry.owners & ~(1 << src)):
                messages.append(Message(dest=owner, code=RECALL, line=region_base(region)))
                self.write_back(owner, region, False)
            # A releaser that was already an owner keeps dirty bytes of earlier
            # versions, so the count goes on and V - C still bounds them
            flag_a = int(seen == entry.version)
            entry.count = min(entry.count + 1, MAX_COUNT) if entry.owners >> src & 1 else 1
            entry.version += 1
            entry.owners = 1 << src
            messages.append(Message(code=REL_ACK, version=entry.version, owners=entry.owners,
                                    flag_a=flag_a, flag_b=1, **requester))
        elif kind == "concurrent":
            entry.version += 1
            entry.owners |= 1 << src
            entry.count = min(entry.count + 1, MAX_COUNT)
            messages.append(Message(code=REL_ACK, version=entry.version, owners=entry.owners, **requester))

        # L2 rules on the answers
        for message in messages:
            if message.code == REL_ACK and message.dest == src:
                if message.flag_a:
                    cache.adopted[region] = message.version
                cache.permission.add(region)
            elif message.code in (ACQ_CURRENT, ACQ_STALE):
                cache.adopted[region] = message.version
                if message.owners & ~(1 << src) == 0:
                    cache.permission.add(region)
                else:
                    cache.permission.discard(region)
        return messages, replies, victim

    def core_reset(self):
        for l2 in range(NUM_L2):
            for region in {region_of(line) for line in self.caches[l2].dirty}:
                self.write_back(l2, region, True)
            self.caches[l2] = Cache()
        self.directory = Directory()
