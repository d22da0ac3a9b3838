# ============================================================================
# tme_ref.py                    Transaction reference model of the engine
# ============================================================================

TILES = 8
SLOTS = 1024
LANES = 4
POS_MOD = 4096

CTX_NONE = 0xFFFF
SRC_ANY = 0xFFFF
TAG_ANY = 0xFFFFFFFF

LIVE = "live"
CLAIMED = "claimed"
WITHDRAWN = "withdrawn"

POSTED = "posted"
DROPPED = "dropped"
REFUSED = "refused"


# ----------------------------------------------------------------------------
# Keys and beats
# ----------------------------------------------------------------------------

def make_key(context, source, tag):
    return ((context & 0xFFFF) << 48) | ((source & 0xFFFF) << 32) | (tag & 0xFFFFFFFF)


def key_fields(key):
    return (key >> 48) & 0xFFFF, (key >> 32) & 0xFFFF, key & 0xFFFFFFFF


def tile_of(key):
    return (key >> 48) & 0x7


def matches(entry_key, header_key):
    entry_ctx, entry_src, entry_tag = key_fields(entry_key)
    header_ctx, header_src, header_tag = key_fields(header_key)
    if entry_ctx != header_ctx or entry_ctx == CTX_NONE:
        return False
    if entry_src != SRC_ANY and entry_src != header_src:
        return False
    return entry_tag == TAG_ANY or entry_tag == header_tag


def visible(horizon, position):
    distance = (horizon - position) % POS_MOD
    return 1 <= distance <= POS_MOD // 2


def header_beat(key, sequence, reserved=0):
    return ((reserved & 0xFFFFFFFF) << 96) | ((sequence & 0xFFFFFFFF) << 64) | (key & (2**64 - 1))


def result_beat(sequence, match, slot, tile, horizon):
    if not match:
        slot = 0
    return ((int(bool(match)) << 63)
            | ((horizon % POS_MOD) << 48)
            | ((tile & 0x7) << 42)
            | ((slot & 0x3FF) << 32)
            | (sequence & 0xFFFFFFFF))


def decode_result(beat):
    return {
        "sequence": beat & 0xFFFFFFFF,
        "slot": (beat >> 32) & 0x3FF,
        "tile": (beat >> 42) & 0x7,
        "zero_47_45": (beat >> 45) & 0x7,
        "horizon": (beat >> 48) & 0xFFF,
        "zero_62_60": (beat >> 60) & 0x7,
        "match": (beat >> 63) & 0x1,
    }


# ----------------------------------------------------------------------------
# Posted list of one tile
# ----------------------------------------------------------------------------

class Entry:
    def __init__(self, key, position, cycle):
        self.key = key
        self.position = position
        self.cycle = cycle
        self.state = LIVE


class TileList:
    # Positions are kept as unbounded counts and reduced to 12 bits only
    # where the hardware sees them, so wrap errors show up as mismatches.

    def __init__(self, index):
        self.index = index
        self.posted = 0
        self.head = 0
        self.lower_head = 0
        self.entries = {}
        self.refusals = 0
        self.refusing = False

    def occupancy(self, head=None):
        if head is None:
            return self.posted - self.head
        return (self.posted - head) % POS_MOD

    def free_slots(self, head=None):
        return SLOTS - self.occupancy(head)

    def is_hole(self, position, settled=None):
        entry = self.entries.get(position)
        if entry is None or entry.state == LIVE:
            return False
        return settled is None or settled(entry)

    def head_settled(self, settled):
        # Lowest head the hardware can hold when only the holes accepted by
        # settled() have reached the bank. It moves forward only, so it is kept.
        while self.lower_head + LANES <= self.posted:
            if not all(self.is_hole(self.lower_head + lane, settled) for lane in range(LANES)):
                break
            self.lower_head += LANES
        return self.lower_head

    def advance_head(self):
        while self.head + LANES <= self.posted:
            if not all(self.is_hole(self.head + lane) for lane in range(LANES)):
                break
            self.head += LANES

    # One refusal makes the tile refuse everything after it until software
    # clears the tile's ERROR bit, so the refused entries are a tail.
    def post(self, key, cycle, head=None):
        if self.refusing or self.free_slots(head) <= 0:
            self.refusing = True
            self.refusals += 1
            return None
        entry = Entry(key, self.posted, cycle)
        self.entries[self.posted] = entry
        self.posted += 1
        return entry

    def choose(self, header_key, horizon):
        for position in range(self.head, min(horizon, self.posted)):
            entry = self.entries.get(position)
            if entry is None or entry.state != LIVE:
                continue
            if not matches(entry.key, header_key):
                continue
            if not visible(horizon % POS_MOD, position % POS_MOD):
                raise AssertionError("12-bit visibility disagrees at position %d" % position)
            return entry
        return None

    def find_slot(self, slot):
        for position in range(self.head, self.posted):
            if position % SLOTS == slot:
                return self.entries.get(position)
        return None



# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------

class Result:
    def __init__(self, sequence, tile, horizon, entry, cycle):
        self.sequence = sequence
        self.tile = tile
        self.horizon = horizon
        self.entry = entry
        self.cycle = cycle

    @property
    def match(self):
        return self.entry is not None

    @property
    def slot(self):
        return self.entry.position % SLOTS if self.entry else 0

    @property
    def beat(self):
        return result_beat(self.sequence, self.match, self.slot, self.tile, self.horizon)


class Engine:
    def __init__(self):
        self.reset()

    def reset(self):
        self.tiles = [TileList(tile) for tile in range(TILES)]
        self.results = []
        self.dropped = 0
        self.refused = 0
        self.posted = 0
        self.reserved_headers = 0
        self.error = 0
        self.cycle = 0

    # entries

    def entry(self, key, cycle=None, head=None):
        if cycle is not None:
            self.cycle = cycle
        context = key_fields(key)[0]
        if context == CTX_NONE:
            self.dropped += 1
            self.error |= 0x1
            return DROPPED, None

        tile = self.tiles[tile_of(key)]
        entry = tile.post(key, self.cycle, head)
        if entry is None:
            self.refused += 1
            self.error |= 0x2 | (0x100 << tile.index)
            return REFUSED, None
        self.posted += 1
        return POSTED, entry

    # headers

    def header(self, key, sequence, cycle=None):
        if cycle is not None:
            self.cycle = cycle
        tile = self.tiles[tile_of(key)]
        horizon = tile.posted
        entry = None
        if key_fields(key)[0] == CTX_NONE:
            self.reserved_headers += 1
            self.error |= 0x4
        else:
            entry = tile.choose(key, horizon)
        if entry is not None:
            entry.state = CLAIMED
        result = Result(sequence, tile.index, horizon, entry, self.cycle)
        self.results.append(result)
        tile.advance_head()
        return result

    def step(self, cycle, entries=(), headers=()):
        outcomes = [self.entry(key, cycle) for key in entries]
        results = [self.header(key, sequence, cycle) for key, sequence in headers]
        return outcomes, results

    # withdraw

    def withdraw(self, tile_index, slot, cycle=None):
        if cycle is not None:
            self.cycle = cycle
        tile = self.tiles[tile_index]
        entry = tile.find_slot(slot)
        if entry is None or entry.state != LIVE:
            return False
        entry.state = WITHDRAWN
        tile.advance_head()
        return True

    # registers

    def clear_errors(self, mask, cycle=None):
        if cycle is not None:
            self.cycle = cycle
        self.error &= ~mask & 0xFFFF
        for tile in self.tiles:
            if mask & (0x100 << tile.index):
                tile.refusing = False

    def tile_pos_register(self, tile_index):
        tile = self.tiles[tile_index]
        return ((tile.head % POS_MOD) << 16) | (tile.posted % POS_MOD)

    def tile_free_register(self, tile_index):
        return self.tiles[tile_index].free_slots()

    def results_of_tile(self, tile_index):
        return [result for result in self.results if result.tile == tile_index]
