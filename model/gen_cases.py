#!/usr/bin/env python3
# ============================================================================
# gen_cases.py                  Directed and seeded testbench cases
# ============================================================================

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tme_ref as ref

BATCH = 24
STAGES = BATCH // 4
GRANT_CYCLES = 16
WITHDRAW_CYCLES = 64
CLEAR_CYCLES = 40
MIN_GAP = 2
SLACK = 1.25


class CaseError(Exception):
    pass


# ----------------------------------------------------------------------------
# Case description
# ----------------------------------------------------------------------------

ENTRY, HEADER, WITHDRAW, CLEAR = 0, 1, 2, 3


class Case:
    def __init__(self, name, text):
        self.name = name
        self.text = text
        self.events = []
        self.sequence = 0x100
        self.cycle = 0

    def at(self, cycle):
        self.cycle = cycle
        return self

    def wait(self, cycles):
        self.cycle += cycles
        return self

    def entry(self, context, source, tag, gap=MIN_GAP, cycle=None):
        if cycle is not None:
            self.cycle = cycle
        self.events.append((self.cycle, ENTRY, ref.make_key(context, source, tag)))
        self.cycle += gap

    def header(self, context, source, tag, gap=MIN_GAP, cycle=None, sequence=None, reserved=0):
        if cycle is not None:
            self.cycle = cycle
        if sequence is None:
            sequence = self.sequence
            self.sequence += 1
        key = ref.make_key(context, source, tag)
        self.events.append((self.cycle, HEADER, (key, sequence, reserved)))
        self.cycle += gap

    def withdraw(self, tile, slot, gap=MIN_GAP, cycle=None):
        if cycle is not None:
            self.cycle = cycle
        self.events.append((self.cycle, WITHDRAW, (tile, slot)))
        self.cycle += gap

    def clear_errors(self, mask, gap=MIN_GAP, cycle=None):
        if cycle is not None:
            self.cycle = cycle
        self.events.append((self.cycle, CLEAR, mask))
        self.cycle += gap


# ----------------------------------------------------------------------------
# Timing bounds
# ----------------------------------------------------------------------------

class Waiting:
    def __init__(self, cycle, words, result):
        self.cycle = cycle
        self.words = words
        self.result = result
        self.entry = result.entry
        self.start = None
        self.done = None


class TileTiming:
    # A pessimistic estimate of when each batch of one tile has finished its
    # claims, built on the specification's batch period with 25 % slack. It
    # is used only to reject a case whose outcome would depend on timing.

    def __init__(self, index):
        self.index = index
        self.waiting = []
        self.running = []
        self.busy_until = 0
        self.quiet_until = -1

    def close(self, now, settle):
        while self.waiting:
            start = max(self.busy_until, self.waiting[0].cycle) + GRANT_CYCLES
            if start >= now:
                return
            batch = [item for item in self.waiting[:BATCH] if item.cycle < start]
            words = max(item.words for item in batch)
            claims = sum(1 for item in batch if item.entry is not None)
            period = words * 9 / 8 + 2 * claims + len(batch) / 4 + STAGES + 7 + 22
            self.busy_until = start + math.ceil(SLACK * period)
            for item in batch:
                item.start = start
                item.done = self.busy_until
                if item.entry is not None:
                    settle[(self.index, item.entry.position)] = self.busy_until
            self.running.extend(batch)
            del self.waiting[:len(batch)]

    def in_flight(self, now):
        self.running = [item for item in self.running if item.done >= now]
        return self.waiting + self.running

    def withdraw_is_determinate(self, now, entry):
        # A withdraw may meet headers of its tile only where none of them can
        # change its outcome: the entry is posted past all their horizons, or
        # it was taken by a header whose scan was granted before the command.
        headers = self.in_flight(now)
        if not headers or entry is None:
            return True
        if entry.state == ref.LIVE:
            return all(entry.position >= item.result.horizon for item in headers)
        for item in headers:
            if item.entry is entry:
                return item.start is not None and item.start + GRANT_CYCLES <= now
        return True


def play(case):
    engine = ref.Engine()
    timing = [TileTiming(tile) for tile in range(ref.TILES)]
    settle = {}
    last_cycle = {ENTRY: None, HEADER: None}
    withdraw_free = 0
    clears = sorted((event[0], event[2]) for event in case.events if event[1] == CLEAR)
    lines = []
    notes = []

    def settled(tile_index):
        return lambda entry: settle.get((tile_index, entry.position), math.inf) <= cycle

    for cycle, kind, payload in sorted(case.events, key=lambda event: (event[0], event[1])):
        if cycle < 0:
            raise CaseError("%s: negative cycle" % case.name)
        for tile_timing in timing:
            tile_timing.close(cycle, settle)

        # stream spacing
        if kind in last_cycle:
            previous = last_cycle[kind]
            if previous is not None and cycle - previous < MIN_GAP:
                raise CaseError("%s: transfers at %d and %d closer than %d cycles"
                                % (case.name, previous, cycle, MIN_GAP))
            last_cycle[kind] = cycle

        # entry
        if kind == ENTRY:
            key = payload
            tile = engine.tiles[ref.tile_of(key)]
            for clear_cycle, mask in clears:
                if mask & (0x100 << tile.index) and clear_cycle - MIN_GAP <= cycle <= clear_cycle + CLEAR_CYCLES:
                    raise CaseError("%s: entry at %d meets the ERROR clear at %d"
                                    % (case.name, cycle, clear_cycle))
            if ref.key_fields(key)[0] != ref.CTX_NONE and not tile.refusing:
                lowest = tile.head_settled(settled(tile.index))
                if (tile.free_slots() <= 0) != (tile.free_slots(lowest) <= 0):
                    raise CaseError("%s: refusal at cycle %d depends on claim timing"
                                    % (case.name, cycle))
            outcome, entry = engine.entry(key, cycle)
            lines.append("E %06x %016x" % (cycle, key))
            if outcome != ref.POSTED:
                notes.append("# entry at %06x %s" % (cycle, outcome))

        # header
        elif kind == HEADER:
            key, sequence, reserved = payload
            tile_index = ref.tile_of(key)
            tile_timing = timing[tile_index]
            tile = engine.tiles[tile_index]
            if cycle <= tile_timing.quiet_until:
                raise CaseError("%s: header at %d meets a withdraw" % (case.name, cycle))
            if len(tile_timing.waiting) >= BATCH:
                raise CaseError("%s: tile %d gather buffer full at %d"
                                % (case.name, tile_index, cycle))
            lowest = tile.head_settled(settled(tile_index))
            words = max(1, (tile.posted - 1) // ref.LANES - lowest // ref.LANES + 1)
            result = engine.header(key, sequence, cycle)
            tile_timing.waiting.append(Waiting(cycle, words, result))
            lines.append("H %06x %032x" % (cycle, ref.header_beat(key, sequence, reserved)))

        # ERROR clear, played by the same sequencer as the withdraws
        elif kind == CLEAR:
            if cycle < withdraw_free:
                raise CaseError("%s: ERROR clear at %d while a withdraw is busy" % (case.name, cycle))
            engine.clear_errors(payload, cycle)
            withdraw_free = cycle + CLEAR_CYCLES
            lines.append("X %06x %04x" % (cycle, payload))

        # withdraw
        else:
            tile_index, slot = payload
            if cycle < withdraw_free:
                raise CaseError("%s: withdraw at %d while one is busy" % (case.name, cycle))
            tile = engine.tiles[tile_index]
            entry = tile.find_slot(slot)
            if not timing[tile_index].withdraw_is_determinate(cycle, entry):
                raise CaseError("%s: withdraw at %d meets a batch of tile %d"
                                % (case.name, cycle, tile_index))
            live = engine.withdraw(tile_index, slot, cycle)
            done = max(cycle, timing[tile_index].busy_until) + WITHDRAW_CYCLES
            if live:
                settle[(tile_index, entry.position)] = done
            timing[tile_index].quiet_until = done
            withdraw_free = done
            lines.append("W %06x %x %03x" % (cycle, tile_index, slot))
            notes.append("# withdraw at %06x tile %x slot %03x was_live %d"
                         % (cycle, tile_index, slot, int(live)))

    for result in engine.results:
        lines.append("R %016x" % result.beat)

    # closing figures
    notes.append("# counts posted %d dropped %d refused %d headers %d matched %d"
                 % (engine.posted, engine.dropped, engine.refused, len(engine.results),
                    sum(1 for result in engine.results if result.match)))
    for tile in engine.tiles:
        if tile.posted:
            notes.append("# tile %x free %04d pos %03x head %03x"
                         % (tile.index, tile.free_slots(), tile.posted % ref.POS_MOD,
                            tile.head % ref.POS_MOD))
    return engine, lines, notes


# ----------------------------------------------------------------------------
# Directed cases
# ----------------------------------------------------------------------------

def fill(case, context, count, source=0x0007, base_tag=0x10000, gap=MIN_GAP):
    for index in range(count):
        case.entry(context, source, base_tag + index, gap=gap)


def case_entry_after_header():
    case = Case("r1_entry_after_header",
                "header first, matching entries posted during its scan")
    fill(case, 0x0001, 256)
    case.wait(20)
    case.header(0x0001, 0x0002, 0x000A)
    case.wait(8)
    case.entry(0x0001, 0x0002, 0x000A)
    case.wait(8)
    case.header(0x0001, 0x0002, 0x000A)
    case.wait(8)
    case.entry(0x0001, 0x0002, 0x000A)
    case.wait(800)
    case.header(0x0001, 0x0002, 0x000A)
    case.header(0x0001, 0x0002, 0x000A)
    return case


def case_same_cycle():
    case = Case("same_cycle_entry_header",
                "entry and header in one cycle, entry counted first")
    case.entry(0x0002, 0x0001, 0x0001, cycle=10)
    case.header(0x0002, 0x0001, 0x0001, cycle=10)
    case.header(0x0002, 0x0001, 0x0001, cycle=12)
    case.entry(0x0002, 0x0001, 0x0001, cycle=13)
    case.entry(0x0003, 0x0001, 0x0001, cycle=40)
    case.header(0x0002, 0x0001, 0x0001, cycle=40)
    case.header(0x0003, 0x0001, 0x0001, cycle=42)
    case.entry(0x000A, 0x0004, 0x0004, cycle=60)
    case.header(0x0002, 0x0004, 0x0004, cycle=60)
    case.header(0x000A, 0x0004, 0x0004, cycle=62)
    return case


def case_wildcards():
    case = Case("wildcard_order",
                "specific and wildcard entries taken in posting order")
    case.entry(0x0004, 0x0005, 0x00000007)
    case.entry(0x0004, ref.SRC_ANY, 0x00000007)
    case.entry(0x0004, 0x0005, ref.TAG_ANY)
    case.entry(0x0004, ref.SRC_ANY, ref.TAG_ANY)
    case.wait(40)
    for _ in range(5):
        case.header(0x0004, 0x0005, 0x00000007, gap=30)

    case.entry(0x0004, ref.SRC_ANY, ref.TAG_ANY)
    case.entry(0x0004, 0x0005, 0x00000007)
    case.entry(0x000C, ref.SRC_ANY, ref.TAG_ANY)
    case.wait(40)
    case.header(0x0004, 0x0009, 0x00000007, gap=30)
    case.header(0x0004, 0x0009, 0x00000007, gap=30)
    case.header(0x0004, 0x0005, 0x00000007, gap=30)

    case.entry(0x0004, 0x0005, 0x00000008)
    case.entry(0x0004, ref.SRC_ANY, 0x00000008)
    case.wait(40)
    case.header(0x0004, ref.SRC_ANY, 0x00000008, gap=30)
    case.header(0x0004, ref.SRC_ANY, 0x00000008, gap=30)
    case.header(0x000C, ref.SRC_ANY, ref.TAG_ANY, gap=30)
    return case


def case_two_headers():
    case = Case("two_headers_one_entry",
                "headers of one batch and of two batches on one entry")
    case.entry(0x0005, 0x0001, 0x00000003)
    case.wait(20)
    case.header(0x0005, 0x0001, 0x00000003)
    case.header(0x0005, 0x0001, 0x00000003)
    case.wait(300)

    case.entry(0x0005, 0x0001, ref.TAG_ANY)
    case.entry(0x0005, 0x0001, 0x00000003)
    case.wait(20)
    case.header(0x0005, 0x0001, 0x00000003)
    case.wait(300)
    case.header(0x0005, 0x0001, 0x00000003)
    case.wait(300)
    case.header(0x0005, 0x0001, 0x00000004)
    case.wait(300)

    # Hold the tile in a long scan so that the next headers close as one
    # full batch and the claims have to pass through all six stages.
    fill(case, 0x0005, 400)
    for _ in range(12):
        case.entry(0x0005, 0x0002, ref.TAG_ANY)
    case.wait(20)
    case.header(0x0005, 0x0003, 0x00000000)
    for _ in range(BATCH):
        case.header(0x0005, 0x0002, 0x00000011)
    return case


def case_reserved():
    case = Case("reserved_values",
                "reserved contexts, reserved header bits and full-width sequences")
    case.entry(0xFFFF, 0x0001, 0x00000001)
    case.entry(0x0007, 0x0001, 0x00000001)
    case.entry(0xFFF7, 0x0001, 0x00000001)
    case.entry(0xFFFF, ref.SRC_ANY, ref.TAG_ANY)
    case.entry(0x0007, 0x0001, 0x00000001)
    case.wait(40)
    case.header(0xFFFF, 0x0001, 0x00000001, gap=30, sequence=0xFFFFFFFF)
    case.header(0xFFFF, ref.SRC_ANY, ref.TAG_ANY, gap=30, sequence=0x00000000)
    case.header(0xFFF7, 0x0001, 0x00000001, gap=30, sequence=0x80000000)
    case.header(0x0007, 0x0001, 0x00000001, gap=30, sequence=0x7FFFFFFF, reserved=0xFFFFFFFF)
    case.header(0x0007, 0x0001, 0x00000001, gap=30, sequence=0xA5A5A5A5, reserved=0x12345678)
    case.header(0x0007, 0x0001, 0x00000001, gap=30, sequence=0x5A5A5A5A)
    return case


def case_withdraw():
    case = Case("withdraw_live_and_claimed",
                "withdraw of a live, a claimed and an empty slot")
    case.entry(0x0006, 0x0001, 0x00000001)
    case.entry(0x0006, 0x0001, 0x00000001)
    case.entry(0x0006, 0x0002, 0x00000002)
    case.entry(0x0006, 0x0003, 0x00000003)
    case.entry(0x0006, 0x0004, 0x00000004)
    case.wait(40)
    case.withdraw(6, 0x000)
    case.wait(200)
    case.header(0x0006, 0x0001, 0x00000001)
    case.wait(400)
    case.withdraw(6, 0x001)
    case.wait(200)
    case.header(0x0006, 0x0001, 0x00000001)
    case.wait(400)
    case.withdraw(6, 0x064)
    case.wait(200)
    case.withdraw(6, 0x002)
    case.wait(200)
    case.withdraw(6, 0x003)
    case.wait(200)
    case.header(0x0006, 0x0002, 0x00000002)
    case.header(0x0006, 0x0003, 0x00000003)
    case.header(0x0006, 0x0004, 0x00000004)
    return case


def case_ring_wrap():
    case = Case("r4_ring_wrap_head_word",
                "full ring behind a partly claimed head word, then wrap")
    target = (0x0003, 0x0009, 0x00000055)
    case.entry(0x0003, 0x0001, 0x00000100)
    case.entry(0x0003, 0x0001, 0x00000101)
    case.entry(*target)
    case.entry(0x0003, 0x0001, 0x00000103)
    case.entry(0x0003, 0x0001, 0x00000104)
    case.entry(*target)
    case.header(0x0003, 0x0001, 0x00000100, gap=30)
    case.header(0x0003, 0x0001, 0x00000101, gap=30)
    fill(case, 0x0003, ref.SLOTS - 6)
    case.wait(1500)

    case.entry(*target)
    case.wait(40)
    case.header(*target)
    case.wait(1500)

    case.header(0x0003, 0x0001, 0x00000103)
    case.wait(1500)
    case.clear_errors(0x0800)
    case.wait(60)

    for _ in range(5):
        case.entry(*target)
    case.wait(40)
    case.header(*target)
    case.wait(600)
    case.header(*target)
    return case


def case_full_tile():
    case = Case("r5_full_tile_refusal",
                "full tile refuses entries while other tiles keep posting")
    fill(case, 0x0000, ref.SLOTS, source=0x0001, base_tag=0)
    for index in range(3):
        case.entry(0x0000, 0x0002, 0x00000002)
        case.entry(0x0001 + index, 0x0002, 0x00000002)
    case.wait(40)
    case.header(0x0000, 0x0001, 0x00000000)
    case.wait(1500)

    case.entry(0x0000, 0x0002, 0x00000002)
    case.wait(40)
    for tag in range(1, 4):
        case.header(0x0000, 0x0001, tag, gap=8)
    case.wait(1500)

    # The head word is free now, but the tile refuses until its bit is cleared.
    case.entry(0x0000, 0x0003, ref.TAG_ANY)
    case.entry(0x0001, 0x0003, 0x00000003)
    case.wait(60)
    case.clear_errors(0x0102)
    case.wait(60)

    for _ in range(5):
        case.entry(0x0000, 0x0002, 0x00000002)
    case.wait(40)
    case.header(0x0000, 0x0002, 0x00000002)
    case.header(0x0001, 0x0002, 0x00000002)
    case.header(0x0002, 0x0002, 0x00000002)
    case.header(0x0000, 0x0003, 0x00000003)
    case.header(0x0001, 0x0003, 0x00000003)
    return case


def case_stuck_head():
    case = Case("r6_stuck_head_entry",
                "one live entry at the head holds the capacity behind it")
    case.entry(0x0004, 0x0001, 0x00000000)
    for tag in range(1, 8):
        case.entry(0x0004, 0x0001, tag)
    case.wait(20)
    for tag in range(1, 8):
        case.header(0x0004, 0x0001, tag, gap=6)
    fill(case, 0x0004, ref.SLOTS - 8)
    case.wait(1500)

    case.entry(0x0004, 0x0003, 0x00000003)
    case.wait(40)
    case.header(0x0004, 0x0001, 0x00000000)
    case.wait(1500)
    case.clear_errors(0x1000)
    case.wait(60)

    for _ in range(9):
        case.entry(0x0004, 0x0003, 0x00000003)
    case.wait(40)
    case.header(0x0004, 0x0003, 0x00000003)
    return case


def case_position_wrap():
    case = Case("posting_count_wrap",
                "posting count and horizon pass 4096 in one tile")
    context = 0x0006
    for index in range(ref.POS_MOD + 8):
        case.entry(context, 0x0001, index, cycle=7 * index)
        case.header(context, 0x0001, index, cycle=7 * index + 3)
    case.wait(40)
    case.entry(context, 0x0001, 0x00000FFF)
    case.header(context, 0x0001, 0x00000FFF)
    case.header(context, 0x0001, 0x00000FFF)
    return case


# ----------------------------------------------------------------------------
# Cases from the protocol models
# ----------------------------------------------------------------------------

def case_stale_slot_withdraw():
    # Runs after r5_full_tile_refusal, which leaves every word of tile 0
    # written with entries that the reset between the cases made stale.
    case = Case("cx_withdraw_stale_slot",
                "withdraw of a slot past the tail over old bank contents")
    case.withdraw(0, 0x200, cycle=20)
    case.wait(200)
    case.header(0x0000, 0x0001, 0x00000200)
    case.wait(200)
    case.entry(0x0000, 0x0001, 0x00000200)
    case.wait(40)
    case.header(0x0000, 0x0001, 0x00000200)
    return case


def case_withdraw_in_flight():
    case = Case("cx_withdraw_entry_in_flight",
                "withdraw in the cycle its entry is posted")
    case.entry(0x0006, 0x0001, 0x00000001, cycle=100)
    case.withdraw(6, 0x000, cycle=100)
    case.wait(200)
    case.header(0x0006, 0x0001, 0x00000001)
    case.entry(0x0006, 0x0001, 0x00000001)
    case.wait(200)
    case.header(0x0006, 0x0001, 0x00000001)
    return case


def case_withdraw_during_scan():
    case = Case("cx_withdraw_during_scan",
                "withdraw of the entry that the running scan gives away")
    case.entry(0x0005, 0x0001, 0x00000077)
    fill(case, 0x0005, 400)
    case.wait(20)
    start = case.cycle
    case.header(0x0005, 0x0001, 0x00000077)
    case.withdraw(5, 0x000, cycle=start + 40)
    case.wait(800)
    case.header(0x0005, 0x0001, 0x00000077)
    return case


def case_full_ring_head_word():
    case = Case("cx_full_ring_head_word",
                "full ring whose empty tail register shares the head word")
    fill(case, 0x0002, ref.SLOTS, source=0x0001, base_tag=0)
    case.wait(40)
    case.header(0x0002, 0x0001, 0x00000001)
    case.wait(1500)
    case.withdraw(2, 0x002)
    case.wait(200)
    case.header(0x0002, 0x0001, 0x00000002)
    case.header(0x0002, 0x0001, 0x00000003)
    case.wait(1500)

    case.entry(0x0002, 0x0003, 0x00000003)
    case.wait(40)
    case.header(0x0002, 0x0001, 0x00000000)
    case.wait(1500)
    case.clear_errors(0x0402)
    case.wait(60)

    for _ in range(5):
        case.entry(0x0002, 0x0003, 0x00000003)
    case.wait(40)
    case.header(0x0002, 0x0003, 0x00000003)
    return case


def case_withdraw_behind_header():
    case = Case("cx_withdraw_behind_waiting_header",
                "withdraws of entries posted after a header waiting for its scan")
    fill(case, 0x0003, 400)
    case.wait(20)
    start = case.cycle
    case.header(0x0003, 0x0002, 0x00000000, cycle=start)
    case.header(0x0003, 0x0004, 0x00000004, cycle=start + 4)
    for offset in (6, 8, 10):
        case.entry(0x0003, 0x0004, 0x00000004, cycle=start + offset)
    case.withdraw(3, 400, cycle=start + 30)
    case.withdraw(3, 401, cycle=start + 400)
    case.wait(1500)
    case.header(0x0003, 0x0004, 0x00000004)
    return case


DIRECTED = [
    case_entry_after_header,
    case_same_cycle,
    case_wildcards,
    case_two_headers,
    case_reserved,
    case_withdraw,
    case_ring_wrap,
    case_full_tile,
    case_stale_slot_withdraw,
    case_stuck_head,
    case_position_wrap,
    case_withdraw_in_flight,
    case_withdraw_during_scan,
    case_full_ring_head_word,
    case_withdraw_behind_header,
]


# ----------------------------------------------------------------------------
# Seeded random cases
# ----------------------------------------------------------------------------

CONTEXTS = [0x0000, 0x0001, 0x0009, 0x0002, 0x0003, 0x0104, 0x0005, 0x000D,
            0x0006, 0x0007, 0xFFF7]
SOURCES = [0x0001, 0x0002, 0x0003, ref.SRC_ANY]
TAGS = [0x00000000, 0x00000001, 0xABCD0001, ref.TAG_ANY]


def random_key(rng, contexts, wild):
    source = rng.choice(SOURCES if rng.random() < wild else SOURCES[:-1])
    tag = rng.choice(TAGS if rng.random() < wild else TAGS[:-1])
    return rng.choice(contexts), source, tag


def random_case(name, seed, cycles, contexts, wild, reserved, entry_gap, header_gap):
    rng = random.Random(seed)
    case = Case(name, "seeded random traffic, seed %s" % seed)
    entry_cycle = rng.randrange(0, 8)
    header_cycle = rng.randrange(0, 8)
    while min(entry_cycle, header_cycle) < cycles:
        if entry_cycle <= header_cycle:
            if rng.random() < reserved:
                key = (0xFFFF, rng.choice(SOURCES), rng.choice(TAGS))
            else:
                key = random_key(rng, contexts, wild)
            case.entry(*key, cycle=entry_cycle)
            entry_cycle += rng.randrange(MIN_GAP, entry_gap + 1)
        else:
            if rng.random() < reserved:
                key = (0xFFFF, rng.choice(SOURCES), rng.choice(TAGS))
            else:
                key = random_key(rng, contexts, wild / 4)
            case.header(*key, cycle=header_cycle, sequence=rng.getrandbits(32),
                        reserved=rng.getrandbits(32) if rng.random() < 0.1 else 0)
            header_cycle += rng.randrange(MIN_GAP, header_gap + 1)
    return case


RANDOM = [
    ("random_all_tiles", "tme-all-tiles", 3000, CONTEXTS, 0.3, 0.02, 8, 10),
    ("random_two_contexts", "tme-two-contexts", 2000, [0x0001, 0x0009], 0.3, 0.0, 16, 12),
    ("random_wildcards", "tme-wildcards", 2000, [0x0002, 0x000A, 0x0003], 0.8, 0.02, 10, 10),
]


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def build_cases():
    cases = [maker() for maker in DIRECTED]
    for settings in RANDOM:
        cases.append(random_case(*settings))
    return cases


def render(cases):
    out = [
        "# " + "=" * 76,
        "# bench.data                    Testbench cases with expected results",
        "# " + "=" * 76,
        "# Generated by model/gen_cases.py from model/tme_ref.py. Do not edit it.",
        "# Run make cases to regenerate it.",
        "#",
        "# E cycle key, H cycle beat, W cycle tile slot, X cycle ERROR bits to clear,",
        "# R result beat (hex)",
    ]
    for case in cases:
        engine, lines, notes = play(case)
        last = max(event[0] for event in case.events)
        out.append("")
        out.append("C %s" % case.name)
        out.append("# %s, %d cycles" % (case.text, last + 1))
        out.extend(lines)
        out.extend(notes)
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", default="tests/cases/bench.data")
    args = parser.parse_args()
    text = render(build_cases())
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    try:
        main()
    except CaseError as error:
        sys.exit("gen_cases: %s" % error)
