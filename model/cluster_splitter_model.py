# ------------------------------------------------------------------
# cluster_splitter_model.py : untimed bit-exact model of the splitter
# ------------------------------------------------------------------

import random
from collections import deque
from dataclasses import dataclass, field

MARKER_MODULE = 4095
CANDIDATE_ENTRIES = 16
MAX_SEEDS_USED = 4
MATCH_LOW = -8
MATCH_HIGH = 71

KIND_SEED_PIECE = 0b00
KIND_REMAINDER = 0b01
KIND_CLUSTER = 0b10
KIND_EVENT_END = 0b11

# ==================================================================
# Registers
# ==================================================================

REGISTER_ADDRESS = {
    "ID":                 0x000,
    "CONTROL":            0x004,
    "THRESHOLD":          0x008,
    "CHARGE_SCALE":       0x00C,
    "RADIUS":             0x010,
    "STATUS":             0x014,
    "CLUSTERS_IN":        0x020,
    "SEEDS_IN":           0x024,
    "PIECES_OUT":         0x028,
    "EVENTS_OUT":         0x02C,
    "EVICTED_SEEDS":      0x030,
    "OVERFLOW_SEEDS":     0x034,
    "MISMATCHED_EVENTS":  0x038,
    "DISCARDED_CLUSTERS": 0x03C,
    "DISCARDED_SEEDS":    0x040,
}

COUNTER_NAMES = [
    "CLUSTERS_IN",
    "SEEDS_IN",
    "PIECES_OUT",
    "EVENTS_OUT",
    "EVICTED_SEEDS",
    "OVERFLOW_SEEDS",
    "MISMATCHED_EVENTS",
    "DISCARDED_CLUSTERS",
    "DISCARDED_SEEDS",
]

COUNTER_MASK = 0xFFFF


@dataclass
class Settings:
    threshold: int = 3
    scale: int = 6
    radius: int = 2


# ==================================================================
# Input words
# ==================================================================

def bits(word, msb, lsb):
    return (word >> lsb) & ((1 << (msb - lsb + 1)) - 1)


def signed8(value):
    return value - 256 if value & 0x80 else value


@dataclass
class Window:
    module: int
    origin_row: int
    origin_column: int
    flags: int
    charge: list                       # 8 x 8, charge[row][column]


@dataclass
class ClusterMarker:
    event: int


@dataclass
class Seed:
    module: int
    crossing_row: int
    crossing_column: int
    slope_row: int
    slope_column: int
    track: int
    arrival: int = 0


def unpack_seed(word, arrival):
    return Seed(module=bits(word, 63, 52),
                crossing_row=bits(word, 51, 40),
                crossing_column=bits(word, 39, 28),
                slope_row=signed8(bits(word, 27, 20)),
                slope_column=signed8(bits(word, 19, 12)),
                track=bits(word, 11, 0),
                arrival=arrival)


def seed_marker_event(word):
    return bits(word, 47, 40)


def is_seed_marker(word):
    return bits(word, 63, 52) == MARKER_MODULE


def fill_pixel_slots(charge, word):
    for slot in range(6):
        value = bits(word, 10 * slot + 9, 10 * slot)
        row = bits(value, 9, 7)
        column = bits(value, 6, 4)
        q = bits(value, 3, 0)

        # zero-charge slots never overwrite an earlier slot
        if q != 0:
            charge[row][column] = q


def parse_cluster_stream(words):
    """Cut (last, data) words into windows and cluster markers.

    A header of module 4095 is taken as a marker even when cl_last is low,
    and the words after it are ignored up to the next cl_last.  Words after
    the final cl_last (an unfinished cluster) are not part of the stream."""
    items = []
    position = 0
    while position < len(words):
        end = position
        while end < len(words) and not words[end][0]:
            end += 1
        if end == len(words):
            break

        header = words[position][1]
        module = bits(header, 63, 52)
        if module == MARKER_MODULE:
            items.append(ClusterMarker(event=bits(header, 50, 43)))
        else:
            charge = [[0] * 8 for _ in range(8)]
            for _, pixel_word in words[position + 1:end + 1]:
                fill_pixel_slots(charge, pixel_word)
            items.append(Window(module=module,
                                origin_row=bits(header, 51, 43),
                                origin_column=bits(header, 42, 34),
                                flags=bits(header, 33, 32),
                                charge=charge))
        position = end + 1
    return items


# ==================================================================
# Output words
# ==================================================================

def cluster_word(window, piece_count, overflow):
    return ((KIND_CLUSTER << 62)
            | (window.module << 50)
            | (window.origin_row << 41)
            | (window.origin_column << 32)
            | (piece_count << 29)
            | (int(overflow) << 28)
            | (window.flags << 26))


def piece_word(kind, track, pixel_count, charge_sum, row_sum, column_sum):
    return ((kind << 62)
            | (track << 50)
            | (pixel_count << 43)
            | (charge_sum << 33)
            | (row_sum << 20)
            | (column_sum << 7))


def event_end_word(event, mismatch):
    return ((KIND_EVENT_END << 62)
            | (MARKER_MODULE << 50)
            | (event << 42)
            | (int(mismatch) << 41))


# ==================================================================
# Split of one cluster (interface 3.2)
# ==================================================================

def relative_crossing(seed, window):
    rr = seed.crossing_row - 8 * window.origin_row
    cc = seed.crossing_column - 8 * window.origin_column
    return rr, cc


def half_widths(seed):
    hr = 4 + (abs(seed.slope_row) >> 3)
    hc = 4 + (abs(seed.slope_column) >> 3)
    return hr, hc


def footprint_rows(rr):
    base = rr // 8
    if rr % 8 < 4:
        rows = range(base - 2, base + 2)
    else:
        rows = range(base - 1, base + 3)
    return [row for row in rows if 0 <= row <= 7]


def predicted_charge(row, column, rr, cc, hr, hc, scale):
    dr = abs(8 * row + 4 - rr)
    dc = abs(8 * column + 4 - cc)
    if dr <= hr and dc <= hc:
        return scale
    if dr <= hr + 8 and dc <= hc + 8:
        return scale >> 1
    return 0


def update_residuals(charge, crossings, widths, settings):
    residual = [row[:] for row in charge]
    owner = [[None] * 8 for _ in range(8)]
    for k, ((rr, cc), (hr, hc)) in enumerate(zip(crossings, widths)):
        for row in footprint_rows(rr):
            for column in range(8):
                p = predicted_charge(row, column, rr, cc, hr, hc,
                                     settings.scale)
                if p == 0:
                    continue
                residual[row][column] = max(residual[row][column] - p, 0)
                if (owner[row][column] is None
                        and charge[row][column] != 0
                        and residual[row][column] < settings.threshold):
                    owner[row][column] = k
    return owner


def leftover_distance(row, column, rr, cc):
    return abs(8 * row + 4 - rr) + abs(8 * column + 4 - cc)


def reassign_leftovers(charge, owner, crossings, settings):
    for row in range(8):
        for column in range(8):
            if charge[row][column] == 0 or owner[row][column] is not None:
                continue
            distances = [leftover_distance(row, column, rr, cc)
                         for rr, cc in crossings]
            nearest = min(distances)

            # R = 0 turns reassignment off, even for a leftover at distance 0
            if settings.radius > 0 and nearest <= 8 * settings.radius:
                owner[row][column] = distances.index(nearest)
            else:
                owner[row][column] = "remainder"


def split_cluster(window, seeds, settings):
    """Return the owner map: seed index, "remainder" or None (empty)."""
    charge = window.charge
    n = len(seeds)
    if n == 0:
        return [["remainder" if q else None for q in row] for row in charge]
    if n == 1:
        return [[0 if q else None for q in row] for row in charge]

    crossings = [relative_crossing(seed, window) for seed in seeds]
    widths = [half_widths(seed) for seed in seeds]
    owner = update_residuals(charge, crossings, widths, settings)
    reassign_leftovers(charge, owner, crossings, settings)
    return owner


# ==================================================================
# Output of one cluster (interface 3.3)
# ==================================================================

def piece_sums(charge, owner, key):
    pixel_count = charge_sum = row_sum = column_sum = 0
    for row in range(8):
        for column in range(8):
            if owner[row][column] == key:
                q = charge[row][column]
                pixel_count += 1
                charge_sum += q
                row_sum += q * row
                column_sum += q * column
    return pixel_count, charge_sum, row_sum, column_sum


def cluster_output(window, seeds, overflow, settings):
    owner = split_cluster(window, seeds, settings)
    pieces = []
    for k, seed in enumerate(seeds):
        sums = piece_sums(window.charge, owner, k)
        if sums[0] > 0:
            pieces.append(piece_word(KIND_SEED_PIECE, seed.track, *sums))
    sums = piece_sums(window.charge, owner, "remainder")
    if sums[0] > 0:
        pieces.append(piece_word(KIND_REMAINDER, 0, *sums))
    return [cluster_word(window, len(pieces), overflow)] + pieces


# ==================================================================
# Join of the two streams (interface 3.1)
# ==================================================================

class StreamExhausted(Exception):
    """The head item needs a seed word that the input does not hold."""


@dataclass
class DispatchRecord:
    window: Window
    matches: int
    seeds: list
    pixel_count: int


@dataclass
class Result:
    words: list
    counters: dict
    complete: bool
    pending_items: int
    pending_seeds: int
    candidates_left: int
    marker_held: bool
    dispatches: list = field(default_factory=list)


class Join:
    """Applies the join rules to the head of the cluster stream.

    The seed side may load ahead of what the rules need (policy "eager" or
    "random").  For streams ordered by module within every event this gives
    the same output as loading only on demand ("lazy"), and the case
    generator checks that for every case it writes."""

    def __init__(self, seed_words, settings, policy="lazy", policy_seed=0):
        self.queue = deque((word, arrival)
                           for arrival, word in enumerate(seed_words))
        self.settings = settings
        self.policy = policy
        self.random = random.Random(policy_seed)
        self.candidates = []
        self.held_marker = None
        self.discarding_windows = False
        self.words = []
        self.dispatches = []
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.counters["SEEDS_IN"] = sum(1 for word in seed_words
                                        if not is_seed_marker(word))

    # seed loading
    def load_next_seed(self):
        if not self.queue:
            raise StreamExhausted
        word, arrival = self.queue.popleft()
        if is_seed_marker(word):
            self.held_marker = seed_marker_event(word)
        else:
            self.candidates.append(unpack_seed(word, arrival))

    def window_full(self):
        return len(self.candidates) == CANDIDATE_ENTRIES

    def next_seed_module(self):
        if not self.queue:
            raise StreamExhausted
        return bits(self.queue[0][0], 63, 52)

    def load_ahead(self):
        if self.policy == "lazy":
            return
        room = CANDIDATE_ENTRIES - len(self.candidates)
        if self.policy == "random":
            room = self.random.randint(0, room)
        while room > 0 and self.held_marker is None and self.queue:
            self.load_next_seed()
            room -= 1

    # rule 1
    def retire_earlier_modules(self, module):
        self.candidates = [seed for seed in self.candidates
                           if seed.module >= module]

    def dispatch_evidence(self, module):
        if self.held_marker is not None:
            return True
        if any(seed.module > module for seed in self.candidates):
            return True
        return self.window_full() and self.next_seed_module() != module

    def evict_oldest(self):
        self.candidates.pop(0)
        self.counters["EVICTED_SEEDS"] += 1
        self.load_next_seed()

    def take_window(self, window):
        module = window.module
        while True:
            self.retire_earlier_modules(module)
            if self.dispatch_evidence(module):
                break
            if self.window_full():
                # full, every entry of this module, next seed of it too
                self.evict_oldest()
            else:
                self.load_next_seed()
        self.dispatch(window)

    # rules 2 and 3
    def matches_window(self, seed, window):
        rr, cc = relative_crossing(seed, window)
        return (seed.module == window.module
                and MATCH_LOW <= rr <= MATCH_HIGH
                and MATCH_LOW <= cc <= MATCH_HIGH)

    @staticmethod
    def momentum_order(seeds):
        return sorted(seeds, key=lambda seed: (abs(seed.slope_column),
                                               seed.track, seed.arrival))

    def dispatch(self, window):
        matches = [seed for seed in self.candidates
                   if self.matches_window(seed, window)]
        ranked = self.momentum_order(matches)
        used = ranked[:MAX_SEEDS_USED]
        overflow = len(ranked) > MAX_SEEDS_USED
        if overflow:
            self.counters["OVERFLOW_SEEDS"] += len(ranked) - MAX_SEEDS_USED

        words = cluster_output(window, used, overflow, self.settings)
        self.words.extend(words)
        self.counters["PIECES_OUT"] += len(words) - 1
        pixel_count = sum(1 for row in window.charge for q in row if q)
        self.dispatches.append(DispatchRecord(window, len(ranked), used,
                                              pixel_count))

    # rule 4
    def hold_seed_marker(self):
        while self.held_marker is None:
            self.load_next_seed()
            self.candidates.clear()

    def drop_seeds_to_marker(self):
        while True:
            if not self.queue:
                raise StreamExhausted
            word, _ = self.queue.popleft()
            if is_seed_marker(word):
                self.held_marker = seed_marker_event(word)
                return
            self.counters["DISCARDED_SEEDS"] += 1

    def send_event_end(self, event, mismatch):
        self.words.append(event_end_word(event, mismatch))
        self.counters["EVENTS_OUT"] += 1

    def pair_markers(self, marker):
        self.candidates.clear()
        self.hold_seed_marker()
        mismatch = False
        while True:
            d = (self.held_marker - marker.event) % 256
            if d == 0:
                self.send_event_end(marker.event, mismatch)
                self.held_marker = None
                return
            self.counters["MISMATCHED_EVENTS"] += 1
            if d <= 128:
                # cluster stream behind
                self.send_event_end(marker.event, True)
                self.discarding_windows = True
                return

            # seed stream behind
            mismatch = True
            self.held_marker = None
            self.drop_seeds_to_marker()

    # head of the cluster stream
    def take(self, item):
        self.load_ahead()
        if isinstance(item, Window):
            if self.discarding_windows:
                self.counters["DISCARDED_CLUSTERS"] += 1
            else:
                self.take_window(item)
        else:
            self.discarding_windows = False
            self.pair_markers(item)


def run(cluster_words, seed_words, settings=None, policy="lazy",
        policy_seed=0):
    """Model one phase.

    cluster_words is a list of (last, data) pairs, seed_words a list of
    64-bit words.  The result holds the output words in order and the nine
    counters, 16 bits wide.  complete is False when the head of the cluster
    stream waits for a seed word that never comes."""
    settings = settings or Settings()
    items = parse_cluster_stream(cluster_words)
    join = Join(seed_words, settings, policy, policy_seed)
    join.counters["CLUSTERS_IN"] = sum(1 for item in items
                                       if isinstance(item, Window))

    taken = 0
    complete = True
    try:
        for item in items:
            join.take(item)
            taken += 1
    except StreamExhausted:
        complete = False

    counters = {name: value & COUNTER_MASK
                for name, value in join.counters.items()}
    return Result(words=join.words,
                  counters=counters,
                  complete=complete,
                  pending_items=len(items) - taken,
                  pending_seeds=len(join.queue),
                  candidates_left=len(join.candidates),
                  marker_held=join.held_marker is not None,
                  dispatches=join.dispatches)
