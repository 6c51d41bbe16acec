#!/usr/bin/env python3
# ------------------------------------------------------------------
# generate_cases.py : bench cases written from the reference model
# ------------------------------------------------------------------
#
# Regenerate every case with
#     python3 model/generate_cases.py
# from the repository root.  The output replaces tests/cases/ and is
# identical on every run, because every case draws from its own fixed
# random seed.  Commit the result together with any change to this file
# or to the model.
#
# Workload size mix (1000 clusters in events of 20 to 50):
#     pixels per cluster   1-4 15%, 5-10 35%, 11-20 30%, 21-35 15%, 36-64 5%
#     seeds per cluster    0 10%, 1 30%, 2 30%, 3 18%, 4 12% (matched seeds)
# plus one seed outside every window in about a fifth of the modules.

import random
import shutil
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import cluster_splitter_model as model
from cluster_splitter_model import REGISTER_ADDRESS, COUNTER_NAMES, Settings

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
GENERATOR = "model/generate_cases.py"

DEFAULTS = Settings(threshold=3, scale=6, radius=2)
UNMAPPED = [0x018, 0x01C, 0x044, 0x100, 0xFFFC]

WORKLOAD_PIXELS = [((1, 4), 15), ((5, 10), 35), ((11, 20), 30),
                   ((21, 35), 15), ((36, 64), 5)]
WORKLOAD_SEEDS = [(0, 10), (1, 30), (2, 30), (3, 18), (4, 12)]

SMALL_PIXELS = [((1, 4), 40), ((5, 12), 60)]
DENSE_PIXELS = [((12, 24), 30), ((25, 40), 45), ((41, 64), 25)]
DENSE_SEEDS = [(2, 35), (3, 35), (4, 25), (5, 5)]

PIXEL_SLOTS = 6
SHORT_FOUR_SEED_CLUSTERS = 8

# ==================================================================
# Stream building
# ==================================================================


@dataclass
class Cluster:
    module: int
    row: int
    column: int
    flags: int = 0
    pixels: list = field(default_factory=list)      # (row, column, q)


def pick(rng, mix):
    choices, weights = zip(*mix)
    choice = rng.choices(choices, weights)[0]
    if isinstance(choice, tuple):
        return rng.randint(*choice)
    return choice


class Traffic:
    """One phase's two input streams."""

    def __init__(self, rng, junk=False):
        self.rng = rng
        self.junk = junk
        self.clusters = []                 # (last, data)
        self.seeds = []

    def reserved(self, width):
        return self.rng.getrandbits(width) if self.junk else 0

    def add_cluster(self, cluster, empty_slots=0.0):
        header = ((cluster.module << 52) | (cluster.row << 43)
                  | (cluster.column << 34) | (cluster.flags << 32)
                  | self.reserved(32))
        slots = []
        for pixel in cluster.pixels:
            while self.rng.random() < empty_slots:
                slots.append((self.rng.randrange(8), self.rng.randrange(8), 0))
            slots.append(pixel)

        words = [header]
        for start in range(0, len(slots), 6):
            word = self.reserved(4) << 60
            for k, (row, column, q) in enumerate(slots[start:start + 6]):
                word |= ((row << 7) | (column << 4) | q) << (10 * k)
            words.append(word)
        for index, word in enumerate(words):
            self.clusters.append((index == len(words) - 1, word))

    def add_raw_cluster(self, words):
        for index, word in enumerate(words):
            self.clusters.append((index == len(words) - 1, word))

    def add_cluster_marker(self, event):
        word = ((4095 << 52) | ((event & 0xFF) << 43)
                | (self.reserved(1) << 51) | self.reserved(43))
        self.clusters.append((True, word))

    def add_seed(self, module, row, column, slope_row, slope_column, track):
        self.seeds.append((module << 52) | (row << 40) | (column << 28)
                          | ((slope_row & 0xFF) << 20)
                          | ((slope_column & 0xFF) << 12) | track)

    def add_seed_marker(self, event):
        word = ((4095 << 52) | ((event & 0xFF) << 40)
                | (self.reserved(4) << 48) | self.reserved(40))
        self.seeds.append(word)

    def add_markers(self, event):
        self.add_cluster_marker(event)
        self.add_seed_marker(event)


# ==================================================================
# Cluster and seed shapes
# ==================================================================

def neighbours(row, column):
    for dr, dc, axis in ((1, 0, 0), (-1, 0, 0), (0, 1, 1), (0, -1, 1)):
        if 0 <= row + dr <= 7 and 0 <= column + dc <= 7:
            yield row + dr, column + dc, axis


def grow_pixels(rng, starts, size, slopes):
    """Grow a connected blob from the seed pixels, longer along the slopes."""
    row_weight = 1 + sum(abs(s[0]) for s in slopes) / (64 * max(1, len(slopes)))
    column_weight = 1 + sum(abs(s[1]) for s in slopes) / (64 * max(1, len(slopes)))
    occupied = []
    for start in starts:
        if start not in occupied and len(occupied) < size:
            occupied.append(start)
    while len(occupied) < min(size, 64):
        frontier = {}
        for row, column in occupied:
            for new_row, new_column, axis in neighbours(row, column):
                if (new_row, new_column) not in occupied:
                    weight = row_weight if axis == 0 else column_weight
                    frontier[(new_row, new_column)] = weight
        cells = sorted(frontier)
        occupied.append(rng.choices(cells, [frontier[c] for c in cells])[0])
    return occupied


def charge_profile(rng, cells, centres):
    pixels = []
    for row, column in cells:
        if centres:
            distance = min(max(abs(row - r), abs(column - c)) for r, c in centres)
            q = int(rng.gauss(12 - 3 * distance, 3))
        else:
            q = int(rng.gauss(6, 3))
        pixels.append((row, column, min(15, max(1, q))))
    rng.shuffle(pixels)
    return pixels


def crossing_offset(rng, origin, border_rate):
    """Relative crossing in 1/8 pixel, kept inside 0 to 4095 absolute."""
    if rng.random() < border_rate:
        low = max(-8, -8 * origin)
        high = min(71, 4095 - 8 * origin)
        choices = [v for v in range(low, high + 1) if v < 0 or v > 63]
        if choices:
            return rng.choice(choices)
    return rng.randint(0, min(63, 4095 - 8 * origin))


def windows_apart(a, b):
    return abs(a[0] - b[0]) >= 10 or abs(a[1] - b[1]) >= 10


def place_window(rng, taken, limit=504):
    for _ in range(200):
        origin = (rng.randint(0, limit), rng.randint(0, limit))
        if all(windows_apart(origin, other) for other in taken):
            return origin
    raise RuntimeError("no room for another window")


def outside_every_window(crossing, origins):
    for row, column in origins:
        rr = crossing[0] - 8 * row
        cc = crossing[1] - 8 * column
        if -8 <= rr <= 71 and -8 <= cc <= 71:
            return False
    return True


def random_slope(rng):
    return rng.randint(-128, 127)


def seeds_inside(rng, origin, count):
    """count seeds whose crossings lie inside the window at origin."""
    seeds = []
    for _ in range(count):
        rr, cc = rng.randint(0, 63), rng.randint(0, 63)
        seeds.append((8 * origin[0] + rr, 8 * origin[1] + cc,
                      random_slope(rng), random_slope(rng),
                      rng.randrange(4096)))
    return seeds


def four_seeds(rng, origin):
    return seeds_inside(rng, origin, 4)


def seed_centres(seeds, origin):
    return [((row - 8 * origin[0]) // 8, (column - 8 * origin[1]) // 8)
            for row, column, *_ in seeds]


def small_window(rng, traffic, module, origin, count=4):
    """count seeds of module inside the window at origin, queued now, and
    the window's cluster of at most one pixel word, returned."""
    seeds = seeds_inside(rng, origin, count)
    for seed in seeds:
        traffic.add_seed(module, *seed)
    centres = seed_centres(seeds, origin)
    cells = grow_pixels(rng, centres, rng.randint(1, PIXEL_SLOTS), [])
    return Cluster(module, *origin, rng.randrange(4),
                   charge_profile(rng, cells, centres))


@dataclass
class EventShape:
    modules: tuple = (6, 14)
    clusters_per_module: tuple = (1, 4)
    pixels: list = field(default_factory=lambda: WORKLOAD_PIXELS)
    seeds: list = field(default_factory=lambda: WORKLOAD_SEEDS)
    stray_rate: float = 0.2
    border_rate: float = 0.05
    empty_slots: float = 0.0
    module_range: tuple = (0, 4094)


def event_body(rng, traffic, shape, module_count=None, clusters=None):
    """Clusters and seeds of one event, markers not included.

    Returns the list of clusters so that a caller can reuse their places."""
    count = module_count or rng.randint(*shape.modules)
    low, high = shape.module_range
    modules = sorted(rng.sample(range(low, high + 1), count))
    made = []
    for module in modules:
        origins = []
        module_seeds = []
        for _ in range(rng.randint(*shape.clusters_per_module)):
            if clusters is not None and len(made) >= clusters:
                break
            origin = place_window(rng, origins)
            origins.append(origin)
            seed_count = pick(rng, shape.seeds)
            size = max(1, pick(rng, shape.pixels))

            centres = []
            slopes = []
            for _ in range(seed_count):
                rr = crossing_offset(rng, origin[0], shape.border_rate)
                cc = crossing_offset(rng, origin[1], shape.border_rate)
                slope = (random_slope(rng), random_slope(rng))
                slopes.append(slope)
                centres.append((min(7, max(0, rr // 8)), min(7, max(0, cc // 8))))
                module_seeds.append((8 * origin[0] + rr, 8 * origin[1] + cc,
                                     slope[0], slope[1], rng.randrange(4096)))
            if not centres:
                centres_start = [(rng.randrange(8), rng.randrange(8))]
            else:
                centres_start = centres
            cells = grow_pixels(rng, centres_start, size, slopes)
            cluster = Cluster(module, origin[0], origin[1], rng.randrange(4),
                              charge_profile(rng, cells, centres))
            made.append(cluster)
        if not origins:
            continue

        if rng.random() < shape.stray_rate:
            while True:
                crossing = (rng.randrange(4096), rng.randrange(4096))
                if outside_every_window(crossing, origins):
                    break
            module_seeds.append((*crossing, random_slope(rng),
                                 random_slope(rng), rng.randrange(4096)))

        rng.shuffle(module_seeds)
        for row, column, slope_row, slope_column, track in module_seeds:
            traffic.add_seed(module, row, column, slope_row, slope_column, track)
        for cluster in [c for c in made if c.module == module]:
            traffic.add_cluster(cluster, shape.empty_slots)
    return made


def random_events(rng, traffic, shape, clusters, first_event):
    """Events of random shape until the cluster count is reached."""
    event = first_event
    made = 0
    while made < clusters:
        made += len(event_body(rng, traffic, shape, clusters=clusters - made))
        traffic.add_markers(event)
        event += 1
    return event


# ==================================================================
# Phase output
# ==================================================================

@dataclass
class Phase:
    traffic: Traffic
    settings: Settings = field(default_factory=Settings)
    setup: list = None                  # (address, data), None = standard
    extra_reads: list = field(default_factory=list)
    cut: bool = False
    four_matches: bool = False          # every window matches four seeds
    counter_clear_value: int = 0


def standard_setup(settings, clear_value=0, junk=0):
    writes = [(REGISTER_ADDRESS["CONTROL"], 0x7),
              (REGISTER_ADDRESS["THRESHOLD"], settings.threshold | junk),
              (REGISTER_ADDRESS["CHARGE_SCALE"], settings.scale | junk),
              (REGISTER_ADDRESS["RADIUS"], settings.radius | junk)]
    writes += [(REGISTER_ADDRESS[name], clear_value) for name in COUNTER_NAMES]
    return writes


def setting_reads(settings):
    return [(REGISTER_ADDRESS["THRESHOLD"], settings.threshold),
            (REGISTER_ADDRESS["CHARGE_SCALE"], settings.scale),
            (REGISTER_ADDRESS["RADIUS"], settings.radius)]


def write_hex(path, entries, digits, what):
    lines = [f"// {what}: generated by {GENERATOR}, do not edit",
             f"{len(entries):0{digits}x}"]
    lines += [f"{entry:0{digits}x}" for entry in entries]
    path.write_text("\n".join(lines) + "\n")


def model_phase(name, phase):
    """Model one phase three ways and insist on one answer and a clean end."""
    traffic = phase.traffic
    reference = model.run(traffic.clusters, traffic.seeds, phase.settings)
    if not (reference.complete and reference.pending_items == 0
            and reference.pending_seeds == 0
            and reference.candidates_left == 0
            and not reference.marker_held):
        raise RuntimeError(f"{name}: streams do not drain to a clean end "
                           f"(complete {reference.complete}, items "
                           f"{reference.pending_items}, seeds "
                           f"{reference.pending_seeds})")

    variants = [("eager", 0)] + [("random", seed) for seed in range(3)]
    for policy, policy_seed in variants:
        other = model.run(traffic.clusters, traffic.seeds, phase.settings,
                          policy=policy, policy_seed=policy_seed)
        if other.words != reference.words or other.counters != reference.counters:
            raise RuntimeError(f"{name}: output depends on seed loading "
                               f"({policy} {policy_seed})")
    return reference


def write_phase(folder, name, phase):
    result = model_phase(name, phase)
    folder.mkdir(parents=True, exist_ok=True)
    traffic = phase.traffic

    clusters = [(int(last) << 64) | data for last, data in traffic.clusters]
    write_hex(folder / "clusters.hex", clusters, 17, "cluster stream")
    write_hex(folder / "seeds.hex", traffic.seeds, 16, "seed stream")
    write_hex(folder / "expected.hex", result.words, 16, "expected output")

    setup = phase.setup
    if setup is None:
        setup = standard_setup(phase.settings, phase.counter_clear_value)
    write_hex(folder / "setup.hex",
              [(address << 32) | data for address, data in setup], 12,
              "register writes before traffic")

    reads = []
    if not phase.cut:
        reads = [(REGISTER_ADDRESS[counter], result.counters[counter])
                 for counter in COUNTER_NAMES]
        reads.append((REGISTER_ADDRESS["STATUS"], 0))
        reads += phase.extra_reads
    write_hex(folder / "counters.hex",
              [(address << 32) | data for address, data in reads], 12,
              "register reads after traffic")

    return {"clusters": len(clusters), "seeds": len(traffic.seeds),
            "expected": len(result.words), "setup": len(setup),
            "counters": len(reads), "windows": result.counters["CLUSTERS_IN"],
            "result": result}


# ==================================================================
# Workload, idle and latency
# ==================================================================

def workload_case():
    rng = random.Random(1001)
    traffic = Traffic(rng)
    shape = EventShape(modules=(8, 16), clusters_per_module=(1, 4))
    random_events(rng, traffic, shape, 1000, first_event=0)
    return [Phase(traffic, DEFAULTS)]


def idle_case():
    settings = Settings(threshold=5, scale=9, radius=3)
    reads = setting_reads(settings) + [(address, 0) for address in UNMAPPED]
    return [Phase(Traffic(random.Random(1002)), settings, extra_reads=reads)]


def latency_case():
    """Isolated clusters, every one with a later module or the marker behind
    its seeds.  A quarter are full windows with four seeds.  The last event
    holds clusters of one pixel word with four seeds and no seed ahead."""
    rng = random.Random(1003)
    traffic = Traffic(rng)
    plan = [4] * 10 + [3] * 8 + [2] * 8 + [1] * 8 + [0] * 6
    rng.shuffle(plan)
    event = 0
    for start in range(0, len(plan), 8):
        group = plan[start:start + 8]
        modules = sorted(rng.sample(range(4095), len(group)))
        for module, seed_count in zip(modules, group):
            origin = (rng.randint(0, 504), rng.randint(0, 504))
            size = 64 if seed_count == 4 and rng.random() < 0.8 else rng.randint(4, 40)
            centres = []
            slopes = []
            for _ in range(seed_count):
                rr, cc = rng.randint(0, 63), rng.randint(0, 63)
                slope = (random_slope(rng), random_slope(rng))
                slopes.append(slope)
                centres.append((rr // 8, cc // 8))
                traffic.add_seed(module, 8 * origin[0] + rr, 8 * origin[1] + cc,
                                 slope[0], slope[1], rng.randrange(4096))
            starts = centres or [(rng.randrange(8), rng.randrange(8))]
            cells = grow_pixels(rng, starts, size, slopes)
            traffic.add_cluster(Cluster(module, *origin, rng.randrange(4),
                                        charge_profile(rng, cells, centres)))
            if rng.random() < 0.3:
                traffic.add_seed(min(4094, module + 1), 0, 0, 0, 0,
                                 rng.randrange(4096))
        traffic.add_markers(event)
        event += 1

    # A long cluster hides the match behind its pixel words, so the
    # uncontended worst case is a four-seed cluster of one pixel word.
    modules = sorted(rng.sample(range(4095), SHORT_FOUR_SEED_CLUSTERS))
    for module in modules:
        origin = (rng.randint(0, 504), rng.randint(0, 504))
        traffic.add_cluster(small_window(rng, traffic, module, origin))
    traffic.add_markers(event)
    return [Phase(traffic, DEFAULTS)]


def backpressure_case():
    rng = random.Random(1004)
    traffic = Traffic(rng)
    shape = EventShape(modules=(10, 18), clusters_per_module=(1, 4),
                       pixels=SMALL_PIXELS,
                       seeds=[(0, 5), (1, 25), (2, 35), (3, 20), (4, 15)],
                       stray_rate=0.6)
    random_events(rng, traffic, shape, 420, first_event=100)
    return [Phase(traffic, DEFAULTS)]


# ==================================================================
# Limits
# ==================================================================

def seeds_of_one_module(traffic, rng, module, count, matching):
    """count seeds of one module; indices in matching sit in the window at
    the origin (0, 0), the others far from it."""
    for index in range(count):
        if index in matching:
            row, column = rng.randint(0, 63), rng.randint(0, 63)
        else:
            row, column = rng.randint(1000, 4095), rng.randint(1000, 4095)
        traffic.add_seed(module, row, column, random_slope(rng),
                         random_slope(rng), rng.randrange(4096))


def blob(rng, size, starts=None):
    starts = starts or [(rng.randrange(8), rng.randrange(8))]
    cells = grow_pixels(rng, starts, size, [])
    return charge_profile(rng, cells, starts)


# Momentum lists, one module each: column-slope magnitudes in arrival order,
# tracks that differ from a draw, the seed under test and the other seeds in
# each of its windows.  The first window holds the last seed to arrive, so
# the whole list is built before any window of the module leaves.
MOMENTUM_LISTS = [
    # each seed ahead of all held ones
    (list(range(128, 0, -8)), {}, 0, [(15,), (), (1, 2), (7, 11)]),

    # sixteenth seed in place 14, ahead of seed 0 by its lower track
    (list(range(120, 0, -8)) + [120], {0: 3000, 15: 1000}, 0,
     [(15,), (), (1,)]),

    # sixteenth seed in place 7
    (list(range(120, 0, -8)) + [60], {}, 0, [(15,), (), (1, 14)]),

    # each seed behind all held ones, then four evictions, each new seed first
    (list(range(8, 136, 8)) + [6, 4, 2, 0], {}, 15, [(19,), (), (13, 14)]),

    # eighteen seeds, each ahead of all held ones, two evictions of the last
    # place
    ([127 - 7 * k for k in range(18)], {}, 2, [(17,), (), (3, 10), (15, 16)]),

    # sixteenth seed last, then an eviction from place 14 and a seed in place 7
    (list(range(120, 0, -8)) + [128, 60], {}, 15, [(16,), (), (1,)]),
]
MOMENTUM_CORNERS = ((0, 0), (0, -7), (-7, 0), (-7, -7))


def momentum_list_module(rng, traffic, module, magnitudes, tracks, target,
                         groups):
    """Seeds of module with the given column-slope magnitudes, in arrival
    order, and one window for each group, whose clusters are returned.

    Every window has the crossing of seed target in a corner pixel and the
    crossings of its group inside it, every one two rows from the others, so
    that each matched seed keeps its own crossing pixel as a piece.  The
    other seeds cross no window."""
    row, column = rng.randint(8, 500), rng.randint(8, 500)
    pixels = {target: (row, column)}
    origins = []
    for (row_step, column_step), group in zip(MOMENTUM_CORNERS, groups):
        origins.append((row + row_step, column + column_step))
        row_sign = -1 if row_step else 1
        column_sign = -1 if column_step else 1
        for rank, index in enumerate(group, 1):
            pixels[index] = (row + 2 * rank * row_sign,
                             column + rng.randint(2, 7) * column_sign)

    for index, magnitude in enumerate(magnitudes):
        if index in pixels:
            crossing = tuple(8 * pixel + rng.randrange(8)
                             for pixel in pixels[index])
        else:
            crossing = (rng.randrange(4096), rng.randrange(4096))
            while not outside_every_window(crossing, origins):
                crossing = (rng.randrange(4096), rng.randrange(4096))
        sign = -1 if magnitude == 128 or rng.random() < 0.5 else 1
        track = tracks.get(index, rng.randrange(4096))
        traffic.add_seed(module, *crossing, rng.randint(-7, 7),
                         sign * magnitude, track)

    clusters = []
    for origin, group in zip(origins, groups):
        centres = [(pixels[index][0] - origin[0], pixels[index][1] - origin[1])
                   for index in (target, *group)]
        cells = grow_pixels(rng, centres, len(centres) + rng.randint(2, 10), [])
        charges = [(r, c, 15 if (r, c) in centres else q)
                   for r, c, q in charge_profile(rng, cells, centres)]
        clusters.append(Cluster(module, *origin, rng.randrange(4), charges))
    return clusters


def limits_case():
    rng = random.Random(1005)
    traffic = Traffic(rng, junk=True)

    # sixteen seeds, then a later module / then the marker
    seeds_of_one_module(traffic, rng, 7, 16, {0, 5, 15})
    traffic.add_seed(9, 20, 20, 0, 0, 9)
    seeds_of_one_module(traffic, rng, 20, 16, {2, 3})
    traffic.add_cluster(Cluster(7, 0, 0, 1, blob(rng, 20)))
    traffic.add_cluster(Cluster(9, 0, 0, 2, blob(rng, 6)))
    traffic.add_cluster(Cluster(20, 0, 0, 3, blob(rng, 12)))
    traffic.add_markers(40)

    # seventeen and twenty-four seeds, evictions
    seeds_of_one_module(traffic, rng, 100, 17, {0, 8, 16})
    seeds_of_one_module(traffic, rng, 101, 3, {1})
    seeds_of_one_module(traffic, rng, 200, 24, set(range(0, 24, 2)))
    for module, size in ((100, 30), (100, 8), (101, 10), (200, 40), (200, 64)):
        traffic.add_cluster(Cluster(module, 0, 0, rng.randrange(4),
                                    blob(rng, size)))
    traffic.add_markers(41)

    # six matches in reverse momentum order, ties, edge windows
    for index, slope in enumerate((120, -100, 80, -60, 40, -20)):
        traffic.add_seed(300, 8 * index + 4, 8 * index + 4, random_slope(rng),
                         slope, 500 + index)
    traffic.add_cluster(Cluster(300, 0, 0, 0, blob(rng, 30, [(3, 3)])))
    for track, slope in ((7, 50), (3, -50), (3, 50), (3, -50), (0, -128)):
        traffic.add_seed(301, rng.randint(0, 63), rng.randint(0, 63), 0, slope,
                         track)
    traffic.add_cluster(Cluster(301, 0, 0, 0, blob(rng, 25, [(4, 4)])))
    for rr, cc in ((-8, 0), (71, 71), (-9, 0), (0, 72), (-8, -8), (71, -9)):
        traffic.add_seed(302, 8 * 200 + rr, 8 * 300 + cc, random_slope(rng),
                         random_slope(rng), rng.randrange(4096))
    traffic.add_cluster(Cluster(302, 200, 300, 0, blob(rng, 16)))
    traffic.add_seed(4094, 8 * 511 + 2, 8 * 511 + 7, 127, -128, 4095)
    traffic.add_seed(4094, 0, 0, -128, 127, 0)
    traffic.add_cluster(Cluster(4094, 511, 511, 3, blob(rng, 5, [(0, 0)])))
    traffic.add_cluster(Cluster(4094, 0, 0, 3, blob(rng, 5, [(0, 0)])))
    traffic.add_markers(42)

    # empty events: nothing, seeds only, clusters only
    traffic.add_markers(43)
    seeds_of_one_module(traffic, rng, 55, 5, {0, 1})
    traffic.add_markers(44)
    traffic.add_cluster(Cluster(0, 10, 10, 1, blob(rng, 9)))
    traffic.add_cluster(Cluster(55, 0, 0, 2, blob(rng, 9)))
    traffic.add_markers(45)

    # full windows, empty clusters, repeats, long pixel lists
    full = [(row, column) for row in range(8) for column in range(8)]
    seeds_of_one_module(traffic, rng, 600, 1, {0})
    seeds_of_one_module(traffic, rng, 602, 4, {0, 1, 2, 3})
    traffic.add_cluster(Cluster(599, 0, 0, 0, charge_profile(rng, full, [])))
    traffic.add_cluster(Cluster(600, 0, 0, 1, charge_profile(rng, full, [])))
    traffic.add_cluster(Cluster(602, 0, 0, 2,
                                charge_profile(rng, full, [(2, 2), (5, 5)])))
    traffic.add_raw_cluster([(603 << 52) | (7 << 43) | (9 << 34) | (2 << 32)])
    traffic.add_raw_cluster([(604 << 52) | (8 << 43) | (10 << 34), 0, 0])
    repeated = [(2, 2, 5), (3, 3, 4), (2, 2, 9), (3, 3, 0), (4, 4, 0)]
    repeated += [(rng.randrange(8), rng.randrange(8), rng.randint(0, 15))
                 for _ in range(114)]
    seeds_of_one_module(traffic, rng, 605, 3, {0, 1, 2})
    traffic.add_cluster(Cluster(605, 0, 0, 0, repeated))
    traffic.add_markers(46)

    # claimed pixels whose residual differs from their charge (dense splits)
    shape = EventShape(modules=(6, 6), clusters_per_module=(1, 2),
                       pixels=DENSE_PIXELS, seeds=DENSE_SEEDS, empty_slots=0.1)
    event = random_events(rng, traffic, shape, 12, first_event=47)

    # momentum list at the sixteenth seed and while full
    clusters = []
    for module, arrangement in enumerate(MOMENTUM_LISTS, 700):
        clusters += momentum_list_module(rng, traffic, module, *arrangement)
    for cluster in clusters:
        traffic.add_cluster(cluster)
    traffic.add_markers(event)
    return [Phase(traffic, DEFAULTS)]


# ==================================================================
# Markers
# ==================================================================

def markers_case():
    """Events 250 to 9, wrapping past 255.  Seed marker 255 is lost, and
    cluster marker 4 is lost.  Event 2 has no seed while event 3 has seeds
    placed in event 2's windows."""
    rng = random.Random(1006)
    traffic = Traffic(rng, junk=True)
    shape = EventShape(modules=(3, 6), clusters_per_module=(1, 2),
                       pixels=SMALL_PIXELS)

    for event in (250, 251, 252, 253):
        event_body(rng, traffic, shape)
        traffic.add_markers(event)

    # seed marker 255 lost: the event-0 seeds use modules that no event-255
    # window has, so the windows of 255 see the same seeds however far the
    # seed side has loaded
    low = EventShape(modules=(3, 5), clusters_per_module=(1, 2),
                     pixels=SMALL_PIXELS, module_range=(0, 1999))
    high = EventShape(modules=(3, 5), clusters_per_module=(1, 2),
                      pixels=SMALL_PIXELS, module_range=(2000, 4094))
    event_body(rng, traffic, low)
    traffic.add_markers(254)
    event_body(rng, traffic, low)
    traffic.add_cluster_marker(255)
    event_body(rng, traffic, high)
    traffic.add_markers(0)
    event_body(rng, traffic, shape)
    traffic.add_markers(1)

    # event 2 without seeds, event 3 with seeds inside event 2's windows
    later = Traffic(rng)
    made = event_body(rng, later, shape)
    for cluster in made:
        cells = grow_pixels(rng, [(rng.randrange(8), rng.randrange(8))], 6, [])
        traffic.add_cluster(Cluster(cluster.module, cluster.row, cluster.column,
                                    cluster.flags, charge_profile(rng, cells, [])))
    traffic.add_markers(2)
    traffic.clusters += later.clusters
    traffic.seeds += later.seeds
    traffic.add_markers(3)

    # cluster marker 4 lost
    event_body(rng, traffic, shape)
    traffic.add_seed_marker(4)
    for event in (5, 6, 7, 8, 9):
        event_body(rng, traffic, shape)
        traffic.add_markers(event)
    return [Phase(traffic, DEFAULTS)]


# ==================================================================
# Registers and split
# ==================================================================

def registers_case():
    rng = random.Random(1007)
    phases = []

    traffic = Traffic(rng)
    random_events(rng, traffic, EventShape(modules=(8, 14)), 300, first_event=10)
    phases.append(Phase(traffic, DEFAULTS,
                        extra_reads=setting_reads(DEFAULTS)))

    event = 30
    for settings, junk, clear in ((Settings(5, 9, 1), 0xABCDE0, 0xFFFFFFFF),
                                  (Settings(0, 15, 0), 0xFFFFFFF0, 0x1),
                                  (Settings(15, 1, 15), 0x10, 0x8000)):
        traffic = Traffic(rng)
        event = random_events(rng, traffic, EventShape(modules=(5, 8)), 40,
                              first_event=event)
        setup = [(address, rng.getrandbits(32)) for address in UNMAPPED]
        setup += [(REGISTER_ADDRESS["ID"], 0xFFFFFFFF),
                  (REGISTER_ADDRESS["STATUS"], 0xFFFFFFFF)]
        setup += standard_setup(settings, clear, junk)
        reads = setting_reads(settings) + [(address, 0) for address in UNMAPPED]
        phases.append(Phase(traffic, settings, setup=setup, extra_reads=reads))
    return phases


SPLIT_SETTINGS = [Settings(3, 6, 2), Settings(0, 0, 0), Settings(15, 15, 15),
                  Settings(1, 15, 0), Settings(15, 1, 8), Settings(8, 4, 1),
                  Settings(2, 10, 15), Settings(5, 3, 3)]


def crafted_split_clusters(rng, traffic, module):
    """Two clusters of one module, 20 pixels apart.

    The first has a pixel of charge 1 far from both seeds, outside every
    footprint.  In the second, seed B's crossing pixel has charge 1 and
    lies in seed A's ring, and a third pixel sits at a crossing centre
    (distance 0 for a leftover when R = 0)."""
    first = Cluster(module, 100, 100, 0,
                    [(1, 1, 12), (1, 2, 7), (2, 1, 5), (5, 5, 11), (5, 6, 6),
                     (6, 6, 2), (3, 7, 1), (7, 0, 2), (0, 6, 9)])
    second = Cluster(module, 120, 100, 0,
                     [(3, 2, 10), (3, 3, 1), (3, 4, 6), (4, 3, 8), (2, 3, 3)])
    seeds = [(8 * 100 + 12, 8 * 100 + 12, 0, 0, 0x0A1),
             (8 * 100 + 44, 8 * 100 + 44, 0, 16, 0x0B1),
             (8 * 120 + 28, 8 * 100 + 20, 8, 0, 0x0A2),
             (8 * 120 + 28, 8 * 100 + 28, 0, 8, 0x0B2),
             (8 * 120 + 36, 8 * 100 + 28, -128, -128, 0x0C2)]
    rng.shuffle(seeds)
    for row, column, slope_row, slope_column, track in seeds:
        traffic.add_seed(module, row, column, slope_row, slope_column, track)
    traffic.add_cluster(first)
    traffic.add_cluster(second)


def split_case():
    rng = random.Random(1008)
    phases = []
    shape = EventShape(modules=(4, 8), clusters_per_module=(1, 2),
                       pixels=DENSE_PIXELS, seeds=DENSE_SEEDS,
                       stray_rate=0.1, border_rate=0.1)
    event = 60
    for settings in SPLIT_SETTINGS:
        traffic = Traffic(rng)
        crafted_split_clusters(rng, traffic, 1)
        traffic.add_markers(event)
        event = random_events(rng, traffic, shape, 24, first_event=event + 1)
        phases.append(Phase(traffic, settings))
    return phases


# ==================================================================
# Resets
# ==================================================================

def reset_pairs(seed, behind):
    """Two pairs: a cut phase with other settings, then a phase from reset.

    behind selects which stream starts one event late in phase 3."""
    rng = random.Random(seed)
    shape = EventShape(modules=(5, 10), clusters_per_module=(1, 3))
    phases = []
    for pair, settings in enumerate((Settings(6, 4, 1), Settings(2, 11, 5))):
        traffic = Traffic(rng)
        random_events(rng, traffic, shape, 70, first_event=20 * pair)
        phases.append(Phase(traffic, settings, cut=True))

        traffic = Traffic(rng)
        first = 20 * pair + 10
        if pair == 1:
            skipped = Traffic(rng)
            event_body(rng, skipped, shape)
            if behind == "clusters":
                traffic.clusters += skipped.clusters
                traffic.add_cluster_marker(first)
            else:
                traffic.seeds += skipped.seeds
                traffic.add_seed_marker(first)
            first += 1
        random_events(rng, traffic, shape, 60, first_event=first)
        phases.append(Phase(traffic, DEFAULTS, setup=[]))
    return phases


def reset_core_case():
    return reset_pairs(1009, behind="clusters")


def reset_both_case():
    return reset_pairs(1010, behind="seeds")


def reset_sweep_case():
    """A lead-in event that the core reset cuts in each cycle in turn, and
    the event that follows every cut.  The lead-in runs at the reset values,
    so that it needs no register writes, and keeps the engines busy with
    full windows, four and five matches and a cluster without seeds."""
    rng = random.Random(1012)
    lead = Traffic(rng)
    full = [(row, column) for row in range(8) for column in range(8)]
    plan = ((40, 4, full), (41, 5, None), (42, 2, None), (43, 0, None),
            (44, 3, full), (45, 1, None))
    for module, seed_count, cells in plan:
        origin = (rng.randint(0, 504), rng.randint(0, 504))
        centres = []
        for _ in range(seed_count):
            rr, cc = rng.randint(0, 63), rng.randint(0, 63)
            centres.append((rr // 8, cc // 8))
            lead.add_seed(module, 8 * origin[0] + rr, 8 * origin[1] + cc,
                          random_slope(rng), random_slope(rng),
                          rng.randrange(4096))
        if cells is None:
            cells = grow_pixels(rng, centres or [(3, 3)], rng.randint(12, 30), [])
        lead.add_cluster(Cluster(module, *origin, rng.randrange(4),
                                 charge_profile(rng, cells, centres)))
    lead.add_markers(70)

    after = Traffic(rng)
    random_events(rng, after, EventShape(modules=(4, 6), clusters_per_module=(1, 2)),
                  8, first_event=71)
    return [Phase(lead, DEFAULTS, setup=[]), Phase(after, DEFAULTS, setup=[])]


def reset_reg_case():
    rng = random.Random(1011)
    phases = []
    event = 0
    for settings in (Settings(4, 7, 3), DEFAULTS):
        traffic = Traffic(rng)
        event = random_events(rng, traffic, EventShape(modules=(5, 10)), 70,
                              first_event=event)
        phases.append(Phase(traffic, settings,
                            extra_reads=setting_reads(settings)))
    return phases


# ==================================================================
# Four-seed rate and seeds ahead
# ==================================================================

LONG_CLUSTER_WORDS = 31
SEEDS_AHEAD_MAX = 16
NEIGHBOUR_AHEAD = (8, 12, 16)
NEIGHBOUR_MODULES = 3
MODULE_BITS = 12
MODULE_WINDOW_SEEDS = (8, 12, 16)
MODULE_WINDOWS_AHEAD = (0, 8, 16)
BAND_ROWS = 40


def padded_pixels(rng, pixels, words):
    """Fill exactly words pixel words with repeats and zero-charge slots.

    A repeat carries a new charge, and the later slot of a position wins."""
    slots = list(pixels)
    while len(slots) < PIXEL_SLOTS * words:
        if rng.random() < 0.5:
            row, column, _ = rng.choice(pixels)
            slots.append((row, column, rng.randint(1, 15)))
        else:
            slots.append((rng.randrange(8), rng.randrange(8), 0))
    rng.shuffle(slots)
    return slots


def four_seed_events(rng, traffic, clusters, per_event, long_clusters,
                     first_event):
    """Events whose every cluster has exactly four matched seeds.

    A quarter of the modules hold two clusters, so that a window also sees
    the four seeds of its neighbour, which lie outside it."""
    event = first_event
    made = 0
    while made < clusters:
        count = min(rng.randint(*per_event), clusters - made)
        modules = sorted(rng.sample(range(4095), count))
        placed = 0
        for module in modules:
            if placed == count:
                break
            windows = 2 if rng.random() < 0.25 and count - placed >= 2 else 1
            origins = []
            module_seeds = []
            module_clusters = []
            for _ in range(windows):
                origin = place_window(rng, origins)
                origins.append(origin)
                seeds = four_seeds(rng, origin)
                module_seeds += seeds
                centres = seed_centres(seeds, origin)
                if long_clusters:
                    size = rng.randint(40, 64)
                else:
                    size = rng.randint(1, 2 * PIXEL_SLOTS)
                cells = grow_pixels(rng, centres, size, [s[2:4] for s in seeds])
                pixels = charge_profile(rng, cells, centres)
                if long_clusters:
                    pixels = padded_pixels(rng, pixels, LONG_CLUSTER_WORDS)
                module_clusters.append(Cluster(module, *origin, rng.randrange(4),
                                               pixels))
            rng.shuffle(module_seeds)
            for seed in module_seeds:
                traffic.add_seed(module, *seed)
            for cluster in module_clusters:
                traffic.add_cluster(cluster)
            placed += windows
        made += placed
        traffic.add_markers(event)
        event += 1
    return event


def spread(rng, total, parts):
    """total split into parts positive counts."""
    cuts = sorted(rng.sample(range(1, total), parts - 1))
    return [b - a for a, b in zip([0] + cuts, cuts + [total])]


def seeds_ahead_events(rng, traffic, first_event):
    """One event for each count of seeds ahead, 0 to 16.

    Each event holds a cluster of one pixel word and a full window, both with
    four seeds, in alternating order.  Ahead of each cluster's seeds the queue
    holds that many seeds of modules without a cluster, spread over one to
    all of those modules."""
    full = [(row, column) for row in range(8) for column in range(8)]
    event = first_event
    for ahead in range(SEEDS_AHEAD_MAX + 1):
        shapes = ["small", "full"] if ahead % 2 == 0 else ["full", "small"]
        groups = [spread(rng, ahead, rng.randint(1, ahead)) if ahead else []
                  for _ in shapes]
        modules = sorted(rng.sample(range(4095),
                                    sum(len(g) + 1 for g in groups)))
        for shape, group in zip(shapes, groups):
            for count in group:
                module = modules.pop(0)
                for _ in range(count):
                    traffic.add_seed(module, rng.randrange(4096),
                                     rng.randrange(4096), random_slope(rng),
                                     random_slope(rng), rng.randrange(4096))
            module = modules.pop(0)
            origin = (rng.randint(0, 504), rng.randint(0, 504))
            seeds = four_seeds(rng, origin)
            for seed in seeds:
                traffic.add_seed(module, *seed)
            centres = seed_centres(seeds, origin)
            if shape == "full":
                cells = full
            else:
                cells = grow_pixels(rng, centres, rng.randint(1, PIXEL_SLOTS), [])
            traffic.add_cluster(Cluster(module, *origin, rng.randrange(4),
                                        charge_profile(rng, cells, centres)))
        traffic.add_markers(event)
        event += 1


def window_behind(rng, traffic, module, origin, ahead):
    """A cluster of one pixel word with four seeds of module, behind the
    (module, count) seeds of ahead.  Half of the seeds ahead cross the window
    itself, so only the module keeps them out of the match."""
    for earlier, count in ahead:
        for _ in range(count):
            if rng.random() < 0.5:
                row, column, *_ = four_seeds(rng, origin)[0]
            else:
                row, column = rng.randrange(4096), rng.randrange(4096)
            traffic.add_seed(earlier, row, column, random_slope(rng),
                             random_slope(rng), rng.randrange(4096))
    traffic.add_cluster(small_window(rng, traffic, module, origin))


def neighbour_ahead_events(rng, traffic, first_event):
    """One event for each count of NEIGHBOUR_AHEAD: a window of module M
    behind that many seeds of modules M-3 to M-1, at least two of each."""
    event = first_event
    for ahead in NEIGHBOUR_AHEAD:
        module = rng.randint(NEIGHBOUR_MODULES, 4094)
        origin = (rng.randint(0, 504), rng.randint(0, 504))
        counts = [count + 1 for count in
                  spread(rng, ahead - NEIGHBOUR_MODULES, NEIGHBOUR_MODULES)]
        window_behind(rng, traffic, module, origin,
                      zip(range(module - NEIGHBOUR_MODULES, module), counts))
        traffic.add_markers(event)
        event += 1
    return event


def module_bit_events(rng, traffic, first_event):
    """One event for each bit b of the module number: a window of a module M
    with bit b set, behind 16 seeds of modules that have bit b clear, share
    the bits of M above b and lie less than 2**b below M, so that bit b alone
    places them below M."""
    event = first_event
    for bit in range(MODULE_BITS):
        module = 4095
        while module == 4095:
            module = ((rng.randrange(1 << (MODULE_BITS - 1 - bit)) << (bit + 1))
                      | (1 << bit) | rng.randrange(1 << bit))
        low = module & ((1 << bit) - 1)
        candidates = range(module - (1 << bit), module - low)
        modules = sorted(rng.sample(candidates,
                                    rng.randint(1, min(len(candidates),
                                                       SEEDS_AHEAD_MAX))))
        counts = spread(rng, SEEDS_AHEAD_MAX, len(modules))
        origin = (rng.randint(0, 504), rng.randint(0, 504))
        window_behind(rng, traffic, module, origin, zip(modules, counts))
        traffic.add_markers(event)
        event += 1


def module_window_events(rng, traffic, first_event):
    """Events whose module M has two to four windows of one pixel word, each
    with its four seeds, queued behind 0, 8 or 16 seeds of modules M-3 to
    M-1.  The windows lie in row bands BAND_ROWS apart, so that every seed
    crosses its own window alone.  The seed stream of an event ends with one
    seed of module M+1 or with the marker alone.  The nine pairs of counts
    take the two endings in turn, and 16 with 16 is run with both."""
    plan = [(own, ahead) for own in MODULE_WINDOW_SEEDS
            for ahead in MODULE_WINDOWS_AHEAD]
    endings = [index % 2 == 1 for index in range(len(plan))]
    plan.append((MODULE_WINDOW_SEEDS[-1], MODULE_WINDOWS_AHEAD[-1]))
    endings.append(not endings[-1])

    event = first_event
    for (own, ahead), later_module in zip(plan, endings):
        module = rng.randint(NEIGHBOUR_MODULES, 4093)
        windows = own // 4
        first_row = rng.randint(0, 504 - BAND_ROWS * (windows - 1))
        origins = [(first_row + BAND_ROWS * band, rng.randint(0, 504))
                   for band in range(windows)]

        # seeds ahead, half across the windows
        counts = []
        if ahead:
            counts = [count + 1 for count in
                      spread(rng, ahead - NEIGHBOUR_MODULES, NEIGHBOUR_MODULES)]
        for earlier, count in zip(range(module - NEIGHBOUR_MODULES, module),
                                  counts):
            for _ in range(count):
                if rng.random() < 0.5:
                    row, column, *_ = four_seeds(rng, rng.choice(origins))[0]
                else:
                    row, column = rng.randrange(4096), rng.randrange(4096)
                traffic.add_seed(earlier, row, column, random_slope(rng),
                                 random_slope(rng), rng.randrange(4096))

        # windows of module M in order
        clusters = [small_window(rng, traffic, module, origin)
                    for origin in origins]
        for cluster in clusters:
            traffic.add_cluster(cluster)

        if later_module:
            row, column, *_ = four_seeds(rng, origins[-1])[0]
            traffic.add_seed(module + 1, row, column, random_slope(rng),
                             random_slope(rng), rng.randrange(4096))
        traffic.add_markers(event)
        event += 1


# Pairs of events for windows after a marker pair, as (seeds of earlier
# modules ahead, seeds in each window of module M, contents of the event
# before)
AFTER_MARKERS = [
    (1, (2,), "empty"),
    (16, (4, 4), "above"),
    (5, (3,), "below"),
    (16, (1,), "below"),
    (2, (4, 4), "empty"),
    (9, (2, 4), "above"),
]
AHEAD_MODULES_MAX = 3
AHEAD_MODULE_SPAN = 16


def pair_of_events(rng, traffic, event, before, ahead, module, own):
    """Event `event` with the contents of before, then event `event` + 1
    with windows of module in row bands, own[k] seeds in window k, queued
    behind the (module, count) seeds of ahead.  Half of the seeds ahead
    cross one of the windows, so only the module keeps them out.

    before is None for an empty event, ("seeds", module, count) for seeds
    of a module without a window, which the marker pair retires, or
    ("window", module) for a window with four seeds."""
    if before is not None and before[0] == "seeds":
        for _ in range(before[2]):
            traffic.add_seed(before[1], rng.randrange(4096), rng.randrange(4096),
                             random_slope(rng), random_slope(rng),
                             rng.randrange(4096))
    elif before is not None:
        origin = (rng.randint(0, 504), rng.randint(0, 504))
        traffic.add_cluster(small_window(rng, traffic, before[1], origin))
    traffic.add_markers(event)

    first_row = rng.randint(0, 504 - BAND_ROWS * (len(own) - 1))
    origins = [(first_row + BAND_ROWS * band, rng.randint(0, 504))
               for band in range(len(own))]
    for earlier, count in ahead:
        for _ in range(count):
            if rng.random() < 0.5:
                row, column, *_ = seeds_inside(rng, rng.choice(origins), 1)[0]
            else:
                row, column = rng.randrange(4096), rng.randrange(4096)
            traffic.add_seed(earlier, row, column, random_slope(rng),
                             random_slope(rng), rng.randrange(4096))
    clusters = [small_window(rng, traffic, module, origin, count)
                for origin, count in zip(origins, own)]
    for cluster in clusters:
        traffic.add_cluster(cluster)
    traffic.add_markers(event + 1)


def after_marker_events(rng, traffic):
    """Pairs of events, the second holding windows of one module whose
    seeds queue behind seeds of earlier modules.

    The first pair is an empty event 5, then one seed of module 190 outside
    the window and two seeds of module 200 in its window of two pixels.
    In the second, the pair retires three seeds of a module without a window
    and the next event holds four seeds of module 100, four of module 103
    and five of module 104 in two windows.  The rest follow AFTER_MARKERS,
    where the event before is empty or holds a window of a module above or
    below those of the next event."""
    traffic.add_markers(5)
    traffic.add_seed(190, 800, 800, 0, 0, 33)
    traffic.add_seed(200, 820, 820, 0, 0, 11)
    traffic.add_seed(200, 852, 852, 0, 0, 22)
    traffic.add_cluster(Cluster(200, 100, 100, 0, [(2, 2, 15), (6, 6, 15)]))
    traffic.add_markers(6)

    pair_of_events(rng, traffic, 7, ("seeds", 2000, 3), [(100, 4), (103, 4)],
                   104, (3, 2))

    event = 9
    for ahead, own, contents in AFTER_MARKERS:
        module = rng.randint(AHEAD_MODULE_SPAN, 4093)
        parts = rng.randint(1, min(AHEAD_MODULES_MAX, ahead))
        modules = sorted(rng.sample(range(module - AHEAD_MODULE_SPAN, module),
                                    parts))
        counts = spread(rng, ahead, parts)
        before = None
        if contents == "above":
            before = ("window", rng.randint(module + 1, 4094))
        elif contents == "below":
            before = ("window", rng.randint(0, modules[0] - 1))
        pair_of_events(rng, traffic, event, before, list(zip(modules, counts)),
                       module, own)
        event += 2


def seeds_case():
    """Phase 0: one event of 40 clusters of 31 pixel words, so that no
    marker word falls inside the stretch, then 200 clusters of one or two
    pixel words, all with four matched seeds.  Phase 1: clusters with 0 to
    16 seeds of earlier modules ahead of their own in the seed queue.
    Phase 2: clusters of one pixel word with 8, 12 and 16 seeds of the
    three modules just below their own ahead, then with 16 seeds ahead for
    each bit of the module number.  Phase 3: modules of two to four windows
    whose seeds are all queued before the first window arrives.  Phase 4:
    pairs of events, each queued whole before its clusters, whose second
    event starts with a window behind seeds of earlier modules, so that the
    matcher takes that window right after the marker pair with no seed
    moving in the queue in between."""
    rng = random.Random(1013)
    rate = Traffic(rng)
    event = four_seed_events(rng, rate, 40, (40, 40), True, first_event=120)
    four_seed_events(rng, rate, 200, (8, 24), False, first_event=event)

    ahead = Traffic(rng)
    seeds_ahead_events(rng, ahead, first_event=200)

    rng = random.Random(1014)
    neighbours_ahead = Traffic(rng)
    event = neighbour_ahead_events(rng, neighbours_ahead, first_event=220)
    module_bit_events(rng, neighbours_ahead, first_event=event)

    rng = random.Random(1015)
    module_windows = Traffic(rng)
    module_window_events(rng, module_windows, first_event=240)

    rng = random.Random(1016)
    after_markers = Traffic(rng)
    after_marker_events(rng, after_markers)
    return [Phase(rate, DEFAULTS, four_matches=True),
            Phase(ahead, DEFAULTS, four_matches=True),
            Phase(neighbours_ahead, DEFAULTS, four_matches=True),
            Phase(module_windows, DEFAULTS, four_matches=True),
            Phase(after_markers, DEFAULTS)]


def require_four_matches(name, result):
    for record in result.dispatches:
        if record.matches != 4:
            raise RuntimeError(f"{name}: a window with {record.matches} "
                               f"matched seeds")


# ==================================================================
# Main
# ==================================================================

RUNS = [
    ("workload", workload_case),
    ("idle", idle_case),
    ("latency", latency_case),
    ("backpressure", backpressure_case),
    ("limits", limits_case),
    ("markers", markers_case),
    ("registers", registers_case),
    ("split", split_case),
    ("reset_core", reset_core_case),
    ("reset_core/sweep", reset_sweep_case),
    ("reset_reg", reset_reg_case),
    ("reset_both", reset_both_case),
    ("seeds", seeds_case),
]


def distribution_text(result):
    pixels = {}
    seeds = {}
    for record in result.dispatches:
        for (low, high), _ in WORKLOAD_PIXELS:
            if low <= record.pixel_count <= high:
                pixels[(low, high)] = pixels.get((low, high), 0) + 1
        seeds[record.matches] = seeds.get(record.matches, 0) + 1
    total = len(result.dispatches)
    lines = [f"Workload: {total} clusters, THRESHOLD 3, CHARGE_SCALE 6, RADIUS 2",
             "",
             "Pixels per cluster    clusters   share"]
    for (low, high), _ in WORKLOAD_PIXELS:
        count = pixels.get((low, high), 0)
        lines.append(f"  {low:2d} to {high:2d}          {count:8d}   "
                     f"{100 * count / total:4.1f}%")
    lines += ["", "Seeds per cluster     clusters   share"]
    for matched in sorted(seeds):
        count = seeds[matched]
        lines.append(f"  {matched:8d}            {count:8d}   "
                     f"{100 * count / total:4.1f}%")
    mean_pixels = sum(r.pixel_count for r in result.dispatches) / total
    mean_seeds = sum(r.matches for r in result.dispatches) / total
    lines += ["", f"Mean pixels per cluster {mean_pixels:.1f}, "
                  f"mean seeds per cluster {mean_seeds:.2f}"]
    return "\n".join(lines) + "\n"


def main():
    global CASES
    if len(sys.argv) == 3 and sys.argv[1] == "--out":
        CASES = Path(sys.argv[2]).resolve()
    elif len(sys.argv) != 1:
        sys.exit("usage: generate_cases.py [--out FOLDER]")
    start = time.monotonic()
    if CASES.exists():
        shutil.rmtree(CASES)
    CASES.mkdir(parents=True)

    index = [f"# Case index: generated by {GENERATOR}, do not edit",
             "# folder                   windows  clusters    seeds  expected"
             "  setup  reads"]
    print(f"{'folder':26s} {'windows':>7s} {'clusters':>8s} {'seeds':>7s} "
          f"{'expected':>8s} {'setup':>5s} {'reads':>5s}")
    for run, build in RUNS:
        phases = build()
        for number, phase in enumerate(phases):
            label = run if len(phases) == 1 else f"{run}/phase{number}"
            sizes = write_phase(CASES / label, label, phase)
            row = (f"{label:26s} {sizes['windows']:7d} {sizes['clusters']:8d} "
                   f"{sizes['seeds']:7d} {sizes['expected']:8d} "
                   f"{sizes['setup']:5d} {sizes['counters']:5d}")
            index.append(row)
            print(row)
            if phase.four_matches:
                require_four_matches(label, sizes["result"])
            if run == "workload":
                text = distribution_text(sizes["result"])
                (CASES / run / "distribution.txt").write_text(
                    f"Generated by {GENERATOR}, do not edit\n\n" + text)
                workload_text = text

    (CASES / "index.txt").write_text("\n".join(index) + "\n")
    print()
    print(workload_text)
    print(f"generated in {time.monotonic() - start:.1f} s")


if __name__ == "__main__":
    main()
