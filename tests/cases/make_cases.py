#!/usr/bin/env python3
# =================================================================
# make_cases.py  directed bench cases from the reference model
# =================================================================

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "ref"))

from lenok_ref import (ACQUIRE, RELEASE, READ, CLEAN, RECALL, MAX_VERSION,  # noqa: E402
                       System, line_address, region_base, region_of)

BANNER = """# =================================================================
# directed.txt  directed cases with expected outcomes
# =================================================================
# Written by make_cases.py from the reference model, do not edit.
"""


class CaseWriter:
    def __init__(self):
        self.system = System()
        self.lines = []
        self.txn = [0] * 16

    def next_txn(self, l2):
        self.txn[l2] = (self.txn[l2] + 1) & 0xFF
        return self.txn[l2]

    def case(self, name):
        self.lines.append("case %s" % name)

    def write(self, l2, line, index, value):
        self.system.write(l2, line, index, value)
        self.lines.append("write %x %x %x %x" % (l2, line, index, value))

    def emit(self, messages, replies, victim):
        for message in messages:
            if victim is not None and message.code == RECALL:
                continue
            if victim is not None and message.dest == message.req:
                if victim[3] is not None:
                    self.lines.append("victim_ways %x %x %s" % (
                        victim[0], victim[1], " ".join("%x" % region_base(r) for r in victim[3])))
                self.lines.append("expect_victim %x %x" % (victim[0], victim[1]))
            self.lines.append(message.text())
        for dest, txn, line, beat, mask, data in replies:
            self.lines.append("reply %x %x %x %x %x %s" % (
                dest, txn, line, beat, mask, bytes(reversed(data)).hex()))

    def request(self, l2, op, line, seen=None):
        if seen is None:
            seen = self.system.seen(l2, line)
        txn = self.next_txn(l2)
        self.lines.append("req %x %x %x %x %x" % (l2, op, line, seen, txn))
        self.emit(*self.system.perform(op, l2, txn, line, seen))
        self.lines.append("step")

    def same_cycle(self, first, second):
        # first is sent on lane 0 and second on lane 1 in one cycle
        words = []
        results = []
        for l2, op, line, seen in (first, second):
            txn = self.next_txn(l2)
            words.append("%x %x %x %x %x" % (l2, op, line, seen, txn))
            results.append(self.system.perform(op, l2, txn, line, seen))
        self.lines.append("same " + " ".join(words))
        for result in results:
            self.emit(*result)
        self.lines.append("step")

    def burst(self, l2, line, count, seen):
        # Pipelined releases of one sole owner, each checked by the scoreboard
        base = self.next_txn(l2)
        for _ in range(count):
            self.system.perform(RELEASE, l2, 0, line, seen)
        self.txn[l2] = (base + count) & 0xFF
        self.lines.append("burst %x %x %x %x %x" % (l2, line, count, seen, base))
        self.lines.append("step")

    def acquire_victim(self, l2, seen):
        txn = self.next_txn(l2)
        self.lines.append("acquire_victim %x %x %x" % (l2, seen, txn))
        self.lines.append("step")

    def read_value(self, l2, line, index):
        value = self.system.caches[l2].last_read[line][index]
        self.lines.append("read_value %x %x %x %x" % (l2, line, index, value))

    def core_reset(self):
        self.system.core_reset()
        self.lines.append("core_reset")

    def text(self):
        return BANNER + "\n".join(self.lines) + "\nend\n"


def outcome_cases(w):
    a = line_address(0, 0x11, 0x1A001)
    b = line_address(1, 0x12, 0x1A002)

    w.case("acquire_not_in_directory")
    w.request(0, ACQUIRE, a)

    w.case("release_allocates_first_version")
    w.request(1, RELEASE, a)

    w.case("release_allocates_with_nonzero_seen")
    w.request(2, RELEASE, b, seen=7)

    w.case("acquire_current")
    w.request(1, ACQUIRE, a)

    w.case("acquire_stale")
    w.request(4, ACQUIRE, a, seen=0)

    w.case("release_sole_owner_seen_current")
    w.request(1, RELEASE, a)

    w.case("release_sole_owner_seen_old")
    w.request(1, RELEASE, a, seen=0)

    w.case("read_forward_to_single_owner")
    w.request(3, READ, a + 5)

    w.case("read_by_sole_owner_goes_to_memory")
    w.request(1, READ, a + 5)
    w.read_value(1, a + 5, 7)

    w.case("read_not_in_directory_goes_to_memory")
    w.request(3, READ, line_address(2, 0x13, 0x1A003, 9))

    w.case("clean_not_in_directory")
    w.request(7, CLEAN, line_address(3, 0x14, 0x1A004))

    w.case("clean_by_non_owner")
    w.request(7, CLEAN, a)

    w.case("clean_by_last_owner_empties_owners")
    w.request(1, CLEAN, a)

    w.case("release_after_owners_emptied")
    w.request(6, RELEASE, a, seen=0)


def writer_cases(w):
    c = line_address(4, 0x21, 0x2B001)
    w.case("concurrent_writers_release")
    w.request(5, ACQUIRE, c)
    w.request(2, ACQUIRE, c)
    w.write(2, c, 0, 0xA1)
    w.write(2, c, 3, 0xA2)
    w.request(2, RELEASE, c)
    w.write(5, c, 33, 0xB1)
    w.write(5, c, 1, 0xB2)
    w.request(5, RELEASE, c)

    w.case("concurrent_release_keeps_old_version")
    w.request(5, ACQUIRE, c)

    w.case("concurrent_writers_merged_read")
    w.request(9, READ, c)
    for index in (0, 1, 3, 33, 40):
        w.read_value(9, c, index)

    d = line_address(5, 0x22, 0x2B002)
    w.case("merge_with_empty_pull_answer")
    for l2 in (4, 6, 9):
        w.request(l2, ACQUIRE, d)
    w.write(4, d, 2, 0xC4)
    w.request(4, RELEASE, d)
    w.request(6, RELEASE, d)
    w.write(9, d, 60, 0xC9)
    w.request(9, RELEASE, d)
    w.request(11, READ, d)
    for index in (2, 60, 61):
        w.read_value(11, d, index)

    f = line_address(6, 0x23, 0x2B003)
    w.case("ordered_writers_release_recalls")
    w.request(2, ACQUIRE, f)
    w.write(2, f, 10, 0xA1)
    w.write(2, f + 1, 11, 0xA3)
    w.request(2, RELEASE, f)
    w.request(5, ACQUIRE, f)
    w.request(5, RELEASE, f)
    w.write(5, f, 10, 0xB2)
    w.request(5, RELEASE, f)

    w.case("ordered_writers_read_newest")
    w.request(9, ACQUIRE, f)
    w.request(9, READ, f)
    w.read_value(9, f, 10)
    w.request(11, READ, f + 1)
    w.read_value(11, f + 1, 11)

    g = line_address(7, 0x24, 0x2B004)
    w.case("release_count_saturates")
    for l2 in range(15):
        w.request(l2, RELEASE, g, seen=0)
    w.request(15, RELEASE, g, seen=0)

    # L2 4 releases again after writing X = 1, so its owner recall of L2 7
    # keeps the count, and L2 2's release, ordered after X = 1 through its
    # acquire, recalls L2 4 before L2 2 writes X = 2
    r = line_address(5, 0x26, 0x2B006)
    w.case("owner_recall_by_an_owner_keeps_count")
    w.request(4, ACQUIRE, r)
    w.request(7, ACQUIRE, r)
    w.write(4, r, 10, 0x01)
    w.request(4, RELEASE, r)
    w.write(7, r, 40, 0x5C)
    w.request(7, RELEASE, r)
    w.request(2, ACQUIRE, r)
    w.request(4, RELEASE, r)
    w.request(2, RELEASE, r)
    w.write(2, r, 10, 0x02)
    w.request(2, RELEASE, r)
    w.request(9, ACQUIRE, r)
    w.request(9, READ, r)
    for index in (10, 40):
        w.read_value(9, r, index)

    h = line_address(2, 0x25, 0x2B005)
    w.case("same_cycle_lane_zero_first")
    w.same_cycle((0, RELEASE, h, 0), (1, RELEASE, h, 0))
    w.request(3, ACQUIRE, h, seen=0)


def eviction_cases(w):
    bank, set_index = 3, 0x31
    regions = [line_address(bank, set_index, 0x3C000 + n) for n in range(5)]
    w.case("eviction_of_a_full_set")
    for line in regions[:4]:
        w.request(3, RELEASE, line)
    w.request(7, RELEASE, regions[4])

    w.case("acquire_of_evicted_region_is_stale")
    w.acquire_victim(3, 1)
    w.request(7, ACQUIRE, regions[4])

    # Five full sets of bank 0, each evicted once. The victim pointer is kept
    # per bank, so the victims rotate through the ways across the sets.
    w.case("eviction_victim_rotation")
    for n in range(5):
        rotation = [line_address(0, 0x41 + n, 0x3D000 + k) for k in range(5)]
        for line in rotation[:4]:
            w.request(2 + n, RELEASE, line)
        w.request(9, RELEASE, rotation[4])

    wrapped = line_address(1, 0x32, 0x3C010)
    w.case("version_wrap")
    w.request(6, RELEASE, wrapped)
    w.burst(6, wrapped, MAX_VERSION - 1, 0)
    w.request(8, ACQUIRE, wrapped, seen=0)
    w.request(6, RELEASE, wrapped, seen=0)
    w.request(8, ACQUIRE, wrapped)
    w.request(8, RELEASE, wrapped)


def reset_cases(w):
    a = line_address(0, 0x11, 0x1A001)
    c = line_address(4, 0x21, 0x2B001)
    w.case("core_reset_empties_directory")
    w.core_reset()
    w.request(6, ACQUIRE, a, seen=0)
    w.request(3, READ, c)
    for index in (0, 1, 33):
        w.read_value(3, c, index)
    w.request(9, READ, line_address(6, 0x23, 0x2B003))
    w.read_value(9, line_address(6, 0x23, 0x2B003), 10)


def main():
    w = CaseWriter()
    outcome_cases(w)
    writer_cases(w)
    eviction_cases(w)
    reset_cases(w)
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "directed.txt")
    with open(path, "w") as handle:
        handle.write(w.text())
    assert region_of(0) == 0


if __name__ == "__main__":
    main()
