#!/usr/bin/env python3
# ------------------------------------------------------------------
# test_model.py : hand-worked directed checks of the reference model
# ------------------------------------------------------------------
#
# Expected values were worked out by hand from the interface specification,
# and the working stays next to each case.  The word builders below follow
# the word tables and share no code with the model.

import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import cluster_splitter_model as model
from cluster_splitter_model import Settings

# corrupts one expected word, to see the check fail
INJECT_FAULT = "--inject-fault" in sys.argv

# ==================================================================
# Input and output word builders
# ==================================================================


def header(module, row, column, flags=0):
    return (module << 52) | (row << 43) | (column << 34) | (flags << 32)


def pixel_word(*slots):
    word = 0
    for k, (row, column, q) in enumerate(slots):
        word |= ((row << 7) | (column << 4) | q) << (10 * k)
    return word


def cluster(module, row, column, pixels, flags=0):
    """Header and pixel words, six slots a word, cl_last on the final one."""
    words = [header(module, row, column, flags)]
    for start in range(0, len(pixels), 6):
        words.append(pixel_word(*pixels[start:start + 6]))
    return [(index == len(words) - 1, word) for index, word in enumerate(words)]


def cluster_marker(event):
    return [(True, (4095 << 52) | (event << 43))]


def seed(module, row, column, slope_row, slope_column, track):
    return ((module << 52) | (row << 40) | (column << 28)
            | ((slope_row & 0xFF) << 20) | ((slope_column & 0xFF) << 12)
            | track)


def seed_marker(event):
    return (4095 << 52) | (event << 40)


def out_cluster(module, row, column, count, overflow=0, flags=0):
    return ((0b10 << 62) | (module << 50) | (row << 41) | (column << 32)
            | (count << 29) | (overflow << 28) | (flags << 26))


def out_piece(track, count, charge, row_sum, column_sum):
    return ((track << 50) | (count << 43) | (charge << 33)
            | (row_sum << 20) | (column_sum << 7))


def out_remainder(count, charge, row_sum, column_sum):
    return (0b01 << 62) | out_piece(0, count, charge, row_sum, column_sum)


def out_event_end(event, mismatch=0):
    return (0b11 << 62) | (4095 << 50) | (event << 42) | (mismatch << 41)


def counters(**values):
    result = dict.fromkeys(model.COUNTER_NAMES, 0)
    for name, value in values.items():
        result[name.upper()] = value
    return result


# ==================================================================
# Checking
# ==================================================================

class Mismatch(Exception):
    pass


def check_run(clusters, seeds, expected_words, expected_counters,
              settings=None, policies=("lazy", "eager", "random")):
    for policy in policies:
        result = model.run(clusters, seeds, settings, policy=policy)
        if not result.complete:
            raise Mismatch(f"{policy}: stream did not complete")
        if result.words != expected_words:
            lines = [f"{policy}: output differs"]
            for index in range(max(len(result.words), len(expected_words))):
                got = result.words[index] if index < len(result.words) else None
                want = (expected_words[index]
                        if index < len(expected_words) else None)
                mark = "  " if got == want else "<>"
                lines.append(f"  {mark} {index:2d} got "
                             f"{'-' if got is None else f'{got:016x}'} want "
                             f"{'-' if want is None else f'{want:016x}'}")
            raise Mismatch("\n".join(lines))
        if result.counters != expected_counters:
            differing = {name: (result.counters[name], expected_counters[name])
                         for name in model.COUNTER_NAMES
                         if result.counters[name] != expected_counters[name]}
            raise Mismatch(f"{policy}: counters (got, want) {differing}")


def check_equal(got, want, what):
    if got != want:
        raise Mismatch(f"{what}: got {got}, want {want}")


# ==================================================================
# Directed cases
# ==================================================================

def test_word_layout():
    # module 5, origin (10, 20), one piece, flags 2
    # 8000_0000_0000_0000 | 5<<50 = 0014_0000_0000_0000 | 10<<41 = 1400_0000_0000
    # | 20<<32 = 14_0000_0000 | 1<<29 = 2000_0000 | 2<<26 = 0800_0000
    check_equal(out_cluster(5, 10, 20, 1, 0, 2), 0x8014141428000000,
                "cluster word")
    # track 0x123, 3 pixels, charge 14, row sum 44, column sum 61
    # 0x123<<50 = 048C_0000_0000_0000 | 3<<43 = 1800_0000_0000
    # | 14<<33 = 1C_0000_0000 | 44<<20 = 02C0_0000 | 61<<7 = 1E80
    check_equal(out_piece(0x123, 3, 14, 44, 61), 0x048C181C02C01E80,
                "piece word")
    check_equal(out_event_end(0), 0xFFFC000000000000, "event-end word")


def test_one_seed_cluster():
    # One seed: every pixel goes to it and nothing is subtracted.
    # Pixels (3,4)=7 (3,5)=5 (4,4)=2: count 3, charge 14,
    # row sum 7*3+5*3+2*4 = 44, column sum 7*4+5*5+2*4 = 61.
    clusters = (cluster(5, 10, 20, [(3, 4, 7), (3, 5, 5), (4, 4, 2)], flags=2)
                + cluster_marker(0))
    seeds = [seed(5, 8 * 10 + 28, 8 * 20 + 36, 0, 0, 0x123), seed_marker(0)]
    expected = [0x8014141428000000, 0x048C181C02C01E80, 0xFFFC000000000000]
    if INJECT_FAULT:
        expected[1] ^= 1 << 33
    check_run(clusters, seeds, expected,
              counters(clusters_in=1, seeds_in=1, pieces_out=1, events_out=1))


def test_no_seed_cluster():
    # The module-3 seed retires.  The module-9 seed has rr = 72, one past
    # the matching window, so no seed matches and both pixels form the
    # remainder: count 2, charge 16, row and column sums 15*7 = 105.
    clusters = cluster(9, 0, 0, [(0, 0, 1), (7, 7, 15)]) + cluster_marker(1)
    seeds = [seed(3, 40, 40, 0, 0, 1), seed(9, 72, 0, 0, 0, 2),
             seed_marker(1)]
    expected = [out_cluster(9, 0, 0, 1),
                out_remainder(2, 16, 105, 105),
                out_event_end(1)]
    check_run(clusters, seeds, expected,
              counters(clusters_in=1, seeds_in=2, pieces_out=1, events_out=1))


TWO_SEED_PIXELS = [(1, 1, 8), (1, 2, 4), (0, 1, 2), (2, 2, 9),
                   (5, 5, 9), (5, 6, 5), (6, 5, 3),
                   (3, 7, 1), (2, 3, 7)]
# Seed B arrives first but has |slope_column| 16, so seed A (slope 0) is k = 0.
TWO_SEED_SEEDS = [seed(20, 44, 44, 0, 16, 0x00B),
                  seed(20, 12, 12, 0, 0, 0x00A),
                  seed_marker(2)]


def test_two_seed_split():
    # T = 3, S = 6, R = 2.  Origin (0, 0).
    # A: rr = cc = 12, hr = hc = 4.  12 mod 8 = 4, so rows 0 to 3.
    #    S at (1,1) only, S>>1 = 3 on the ring rows 0-2 x columns 0-2.
    # B: rr = cc = 44, hr = 4, hc = 4 + (16>>3) = 6.  Rows 4 to 7.
    #    S at (5,5) only (dc = 8 > 6 next to it), 3 on rows 4-6 x columns 4-6.
    # Updates: (1,1) 8-6 = 2 < 3 A, (1,2) 4-3 = 1 A, (0,1) 2-3 -> 0 A,
    #    (2,2) 9-3 = 6 stays, (5,5) 9-6 = 3 not below 3, (5,6) 5-3 = 2 B,
    #    (6,5) 3-3 = 0 B.  (3,7)=1 is below T but outside both footprints
    #    (row 3 has dr = 16 for A, B does not cover row 3), and (2,3) has
    #    dc = 16 for A, so both are untouched.
    # Leftovers (8R = 16): (2,2) A 8+8 = 16, B 48 -> A.  (5,5) B 0 -> B.
    #    (3,7) A 16+48 = 64, B 16+16 = 32 -> remainder.
    #    (2,3) A 8+16 = 24, B 24+16 = 40 -> remainder.
    # A: (1,1)8 (1,2)4 (0,1)2 (2,2)9 = 4 px, 23, rows 8+4+0+18 = 30,
    #    columns 8+8+2+18 = 36.
    # B: (5,5)9 (5,6)5 (6,5)3 = 3 px, 17, rows 45+25+18 = 88, columns 45+30+15 = 90.
    # Remainder: (3,7)1 (2,3)7 = 2 px, 8, rows 3+14 = 17, columns 7+21 = 28.
    clusters = cluster(20, 0, 0, TWO_SEED_PIXELS) + cluster_marker(2)
    expected = [out_cluster(20, 0, 0, 3),
                out_piece(0x00A, 4, 23, 30, 36),
                out_piece(0x00B, 3, 17, 88, 90),
                out_remainder(2, 8, 17, 28),
                out_event_end(2)]
    check_run(clusters, TWO_SEED_SEEDS, expected,
              counters(clusters_in=1, seeds_in=2, pieces_out=3, events_out=1))


def test_two_seed_split_radius_zero():
    # Same cluster with R = 0.  Every leftover goes to the remainder, also
    # (5,5) whose distance to B is 0.
    # A: (1,1)8 (1,2)4 (0,1)2 = 3 px, 14, rows 8+4 = 12, columns 8+8+2 = 18.
    # B: (5,6)5 (6,5)3 = 2 px, 8, rows 25+18 = 43, columns 30+15 = 45.
    # Remainder: (5,5)9 (2,2)9 (3,7)1 (2,3)7 = 4 px, 26,
    #    rows 45+18+3+14 = 80, columns 45+18+7+21 = 91.
    clusters = cluster(20, 0, 0, TWO_SEED_PIXELS) + cluster_marker(2)
    expected = [out_cluster(20, 0, 0, 3),
                out_piece(0x00A, 3, 14, 12, 18),
                out_piece(0x00B, 2, 8, 43, 45),
                out_remainder(4, 26, 80, 91),
                out_event_end(2)]
    check_run(clusters, TWO_SEED_SEEDS, expected,
              counters(clusters_in=1, seeds_in=2, pieces_out=3, events_out=1),
              settings=Settings(threshold=3, scale=6, radius=0))


def test_crossing_pixel_claimed_by_other_seed():
    # A at pixel (3,2) (rr 28, cc 20, track 1), B at (3,3) (rr 28, cc 28,
    # track 2), both slopes 0.  Rows 2 to 5 for both.
    # (3,3)=2: A ring 3 -> 0, taken by A although it is B's crossing pixel.
    # (3,2)=10: A centre 6 -> 4 stays, B ring 3 -> 1 -> B.
    # (3,4)=6: A dc = 16, untouched; B ring 3 -> 3, not below 3.
    #    Leftover: A 16, B 8 -> B.
    # A: 1 px, 2, rows 6, columns 6.  B: 2 px, 16, rows 30+18 = 48,
    # columns 20+24 = 44.
    clusters = (cluster(40, 0, 0, [(3, 2, 10), (3, 3, 2), (3, 4, 6)])
                + cluster_marker(3))
    seeds = [seed(40, 28, 20, 0, 0, 1), seed(40, 28, 28, 0, 0, 2),
             seed_marker(3)]
    expected = [out_cluster(40, 0, 0, 2),
                out_piece(1, 1, 2, 6, 6),
                out_piece(2, 2, 16, 48, 44),
                out_event_end(3)]
    check_run(clusters, seeds, expected,
              counters(clusters_in=1, seeds_in=2, pieces_out=2, events_out=1))


def test_sixteen_seeds_then_later_module():
    # Sixteen module-7 seeds fill the window, the next seed is module 9, so
    # the module-7 window is dispatched without eviction.  Seeds 0 and 15
    # match (crossings at pixels (0,0) and (7,7)), seeds 1-14 lie 800/8 rows
    # away.  Both slopes 0, tracks 1 and 16, so seed 0 is k = 0.
    # Seed 0: rr 4, rows 0-2, (0,0)=5 -> 5-6 -> 0 -> k0.
    # Seed 15: rr 60, rows 6-7, (7,7)=6 -> 0 -> k1.
    # Module 9: one seed, (3,3)=4 -> 1 px, 4, 12, 12.
    seeds = [seed(7, 4, 4, 0, 0, 1)]
    seeds += [seed(7, 800, 800, 0, 0, 2 + i) for i in range(14)]
    seeds += [seed(7, 60, 60, 0, 0, 16)]
    seeds += [seed(9, 28, 28, 0, 0, 3), seed_marker(4)]
    clusters = (cluster(7, 0, 0, [(0, 0, 5), (7, 7, 6)])
                + cluster(9, 0, 0, [(3, 3, 4)])
                + cluster_marker(4))
    expected = [out_cluster(7, 0, 0, 2),
                out_piece(1, 1, 5, 0, 0),
                out_piece(16, 1, 6, 42, 42),
                out_cluster(9, 0, 0, 1),
                out_piece(3, 1, 4, 12, 12),
                out_event_end(4)]
    check_run(clusters, seeds, expected,
              counters(clusters_in=2, seeds_in=17, pieces_out=3, events_out=1))


def test_seventeen_seeds_then_marker():
    # Seventeen module-7 seeds then the marker.  After sixteen loads the
    # window is full of module 7 and the next seed is module 7, so seed 0
    # (the only other match) is evicted and seed 16 loaded.  The next word
    # is the marker, so the window is dispatched with seed 16 alone: n = 1.
    # First window: (0,0)=5 (7,7)=6 -> 2 px, 11, rows 42, columns 42.
    # Second module-7 window still sees seed 16: (4,4)=3 -> 1 px, 3, 12, 12.
    seeds = [seed(7, 4, 4, 0, 0, 1)]
    seeds += [seed(7, 800, 800, 0, 0, 2 + i) for i in range(15)]
    seeds += [seed(7, 60, 60, 0, 0, 17), seed_marker(5)]
    clusters = (cluster(7, 0, 0, [(0, 0, 5), (7, 7, 6)])
                + cluster(7, 0, 0, [(4, 4, 3)])
                + cluster_marker(5))
    expected = [out_cluster(7, 0, 0, 1),
                out_piece(17, 2, 11, 42, 42),
                out_cluster(7, 0, 0, 1),
                out_piece(17, 1, 3, 12, 12),
                out_event_end(5)]
    check_run(clusters, seeds, expected,
              counters(clusters_in=2, seeds_in=17, pieces_out=2, events_out=1,
                       evicted_seeds=1))


def test_six_matches_reverse_momentum():
    # S = 0, so every prediction is 0 and every pixel is a leftover placed
    # by distance (8R = 16).  Six seeds arrive with |slope_column| 60, 50,
    # 40, 30, 20, 10 (tracks 100 to 105).  The four used are tracks 105,
    # 104, 103, 102, at pixels (0,0) (0,7) (7,0) (7,7); tracks 101 and 100
    # at (3,3) and (4,4) are dropped: overflow bit, OVERFLOW_SEEDS = 2.
    # (3,3)=5 is 48 or more from every used seed -> remainder.
    seeds = [seed(30, 36, 36, 0, -60, 100),
             seed(30, 28, 28, 0, 50, 101),
             seed(30, 60, 60, 0, -40, 102),
             seed(30, 60, 4, 0, 30, 103),
             seed(30, 4, 60, 0, 20, 104),
             seed(30, 4, 4, 0, -10, 105),
             seed_marker(6)]
    clusters = (cluster(30, 0, 0, [(0, 0, 1), (0, 7, 2), (7, 0, 3), (7, 7, 4),
                                   (3, 3, 5)])
                + cluster_marker(6))
    expected = [out_cluster(30, 0, 0, 5, overflow=1),
                out_piece(105, 1, 1, 0, 0),
                out_piece(104, 1, 2, 0, 14),
                out_piece(103, 1, 3, 21, 0),
                out_piece(102, 1, 4, 28, 28),
                out_remainder(1, 5, 15, 15),
                out_event_end(6)]
    check_run(clusters, seeds, expected,
              counters(clusters_in=1, seeds_in=6, pieces_out=5, events_out=1,
                       overflow_seeds=2),
              settings=Settings(threshold=3, scale=0, radius=2))


def test_momentum_ties():
    # S = 0, R = 15 (8R = 120).  Arrival s0..s4:
    #   s0 |-128| = 128 track 1 at (0,0)     s1 50 track 9 at (0,7)
    #   s2 |-50| = 50 track 4 at (7,0)       s3 50 track 4 at (7,7)
    #   s4 127 track 0 at (3,4)
    # Order s2, s3 (same slope and track, by arrival), s1, s4; s0 overflows.
    # (0,0)=1: distances s2 56, s3 112, s1 56, s4 24+32 = 56 -> lowest k, s2.
    # s2: (0,0)1 (7,0)3 = 2 px, 4, rows 21, columns 0.
    # s3: (7,7)4 -> 1, 4, 28, 28.  s1: (0,7)2 -> 1, 2, 0, 14.
    # s4: (3,4)5 -> 1, 5, 15, 20 (a seed piece with track 0).
    seeds = [seed(31, 4, 4, 0, -128, 1),
             seed(31, 4, 60, 0, 50, 9),
             seed(31, 60, 4, 0, -50, 4),
             seed(31, 60, 60, 0, 50, 4),
             seed(31, 28, 36, 0, 127, 0),
             seed_marker(7)]
    clusters = (cluster(31, 0, 0, [(0, 0, 1), (0, 7, 2), (7, 0, 3), (7, 7, 4),
                                   (3, 4, 5)])
                + cluster_marker(7))
    expected = [out_cluster(31, 0, 0, 4, overflow=1),
                out_piece(4, 2, 4, 21, 0),
                out_piece(4, 1, 4, 28, 28),
                out_piece(9, 1, 2, 0, 14),
                out_piece(0, 1, 5, 15, 20),
                out_event_end(7)]
    check_run(clusters, seeds, expected,
              counters(clusters_in=1, seeds_in=5, pieces_out=4, events_out=1,
                       overflow_seeds=1),
              settings=Settings(threshold=3, scale=0, radius=15))


def test_matching_window_edges():
    # Origin (10, 10): 8*origin = 80.  Seeds at (rr, cc) = (-8, 0) and
    # (71, 71) match, (-9, 0) and (0, 72) do not.  S = 0, R = 15.
    # (0,0)=4: distance to (-8, 0) is 12+4 = 16, to (71, 71) 134 -> track 1.
    # Track 2 owns nothing and sends no piece.
    seeds = [seed(50, 72, 80, 0, 0, 1),
             seed(50, 151, 151, 0, 0, 2),
             seed(50, 71, 80, 0, 0, 3),
             seed(50, 80, 152, 0, 0, 4),
             seed_marker(8)]
    clusters = cluster(50, 10, 10, [(0, 0, 4)]) + cluster_marker(8)
    expected = [out_cluster(50, 10, 10, 1),
                out_piece(1, 1, 4, 0, 0),
                out_event_end(8)]
    check_run(clusters, seeds, expected,
              counters(clusters_in=1, seeds_in=4, pieces_out=1, events_out=1),
              settings=Settings(threshold=3, scale=0, radius=15))


def test_footprint_rows_and_prediction():
    # Row choice: B = floor(rr/8), rows B-2..B+1 when rr mod 8 < 4.
    cases = {-8: [0], -5: [0], -4: [0, 1], 3: [0, 1], 4: [0, 1, 2],
             12: [0, 1, 2, 3], 11: [0, 1, 2], 60: [6, 7], 71: [7]}
    for rr, rows in cases.items():
        check_equal(model.footprint_rows(rr), rows, f"rows for rr {rr}")

    # slope_row -128: hr = 4 + 16 = 20.  Row 0 at rr = 24 has dr = 20 (S),
    # and with hc = 4, column 2 at cc = 12 has dc = 8 (S>>1 = 3).
    hr, hc = model.half_widths(model.unpack_seed(seed(1, 24, 4, -128, 0, 0), 0))
    check_equal((hr, hc), (20, 4), "half widths")
    check_equal(model.predicted_charge(0, 0, 24, 4, hr, hc, 7), 7, "centre")
    check_equal(model.predicted_charge(0, 1, 24, 4, hr, hc, 7), 3, "ring")
    check_equal(model.predicted_charge(0, 2, 24, 4, hr, hc, 7), 0, "outside")
    check_equal(model.predicted_charge(0, 2, 24, 12, hr, hc, 7), 3, "ring 2")


def test_repeated_positions_and_empty_slots():
    # (2,2) 5 then 9 -> 9.  (3,3) 4 then a zero-charge slot -> stays 4.
    # (4,4) only with charge 0 -> empty.  Remainder: 2 px, 13,
    # rows 18+12 = 30, columns 30.  Then a header-only cluster and one whose
    # only pixel word is empty: cluster words with a piece count of 0.
    clusters = (cluster(60, 1, 2, [(2, 2, 5), (3, 3, 4), (4, 4, 0),
                                   (2, 2, 9), (3, 3, 0), (0, 0, 0),
                                   (0, 0, 0)])
                + [(True, header(61, 3, 4, 1))]
                + [(False, header(62, 5, 6, 3)), (True, 0)]
                + cluster_marker(9))
    seeds = [seed_marker(9)]
    expected = [out_cluster(60, 1, 2, 1),
                out_remainder(2, 13, 30, 30),
                out_cluster(61, 3, 4, 0, flags=1),
                out_cluster(62, 5, 6, 0, flags=3),
                out_event_end(9)]
    check_run(clusters, seeds, expected,
              counters(clusters_in=3, pieces_out=1, events_out=1))


def test_lost_seed_marker():
    # Seeds: ev1 {10}, (marker 1 lost), ev2 {40}, M2, ev3 {50}, M3.
    # Clusters: ev1 {W10}, C1, ev2 {W20, W40}, C2, ev3 {W50}, C3.
    # W10 takes seed 10 (n = 1).  C1: the next seed marker is 2, d = 1, the
    # cluster stream is behind: mismatch, event end 1 with the bit, W20 and
    # W40 dropped.  C2 pairs with the held 2.  Ev3 is normal.
    # W10 origin (5,5), (2,2)=7 -> 1 px, 7, 14, 14.
    # W50 origin (1,2), (0,1)=3 (1,0)=2 -> 2 px, 5, rows 2, columns 3.
    seeds = [seed(10, 60, 60, 0, 0, 0x10),
             seed(40, 12, 12, 0, 0, 0x40), seed_marker(2),
             seed(50, 12, 28, 0, 0, 0x50), seed_marker(3)]
    clusters = (cluster(10, 5, 5, [(2, 2, 7)]) + cluster_marker(1)
                + cluster(20, 0, 0, [(1, 1, 1)])
                + cluster(40, 0, 0, [(1, 1, 1)]) + cluster_marker(2)
                + cluster(50, 1, 2, [(0, 1, 3), (1, 0, 2)]) + cluster_marker(3))
    expected = [out_cluster(10, 5, 5, 1),
                out_piece(0x10, 1, 7, 14, 14),
                out_event_end(1, mismatch=1),
                out_event_end(2),
                out_cluster(50, 1, 2, 1),
                out_piece(0x50, 2, 5, 2, 3),
                out_event_end(3)]
    check_run(clusters, seeds, expected,
              counters(clusters_in=4, seeds_in=3, pieces_out=2, events_out=3,
                       mismatched_events=1, discarded_clusters=2))


def test_lost_cluster_marker():
    # Seeds: ev1 {10} M1, ev2 {5} M2, ev3 {7} M3.
    # Clusters: ev1 {W10}, (marker 1 lost), ev2 {W5}, C2, ev3 {W7}, C3.
    # W10 takes seed 10.  W5 is dispatched at once on the held M1 and finds
    # no module-5 seed: remainder.  C2 against M1: d = 255, seed stream
    # behind: mismatch, seed 5 dropped, M2 held and equal: event end 2 with
    # the bit.  Ev3 is normal.
    seeds = [seed(10, 12, 12, 0, 0, 0xA1), seed_marker(1),
             seed(5, 36, 44, 0, 0, 0x05), seed_marker(2),
             seed(7, 4, 4, 0, 0, 0x07), seed_marker(3)]
    clusters = (cluster(10, 0, 0, [(1, 1, 1)])
                + cluster(5, 2, 3, [(4, 4, 9)]) + cluster_marker(2)
                + cluster(7, 0, 0, [(0, 0, 15)]) + cluster_marker(3))
    expected = [out_cluster(10, 0, 0, 1),
                out_piece(0xA1, 1, 1, 1, 1),
                out_cluster(5, 2, 3, 1),
                out_remainder(1, 9, 36, 36),
                out_event_end(2, mismatch=1),
                out_cluster(7, 0, 0, 1),
                out_piece(0x07, 1, 15, 0, 0),
                out_event_end(3)]
    check_run(clusters, seeds, expected,
              counters(clusters_in=3, seeds_in=3, pieces_out=3, events_out=2,
                       mismatched_events=1, discarded_seeds=1))


def test_seeds_full_event_ahead():
    # Ev1 has only a module-2 seed, ev2 no seed at all, ev3 a module-3 seed
    # whose crossing lies in the module-3 windows of all three events.  The
    # seed side loads as far as it can (policy "eager"), yet the held marker
    # keeps each event's seeds away from earlier events' windows: only W3
    # takes the seed.  (1,1)=6 -> 1 px, 6, 6, 6.
    seeds = [seed(2, 12, 12, 0, 0, 0x22), seed_marker(1),
             seed_marker(2),
             seed(3, 12, 12, 0, 0, 0x33), seed_marker(3)]
    clusters = (cluster(3, 0, 0, [(1, 1, 6)]) + cluster_marker(1)
                + cluster(3, 0, 0, [(1, 1, 6)]) + cluster_marker(2)
                + cluster(3, 0, 0, [(1, 1, 6)]) + cluster_marker(3))
    expected = [out_cluster(3, 0, 0, 1), out_remainder(1, 6, 6, 6),
                out_event_end(1),
                out_cluster(3, 0, 0, 1), out_remainder(1, 6, 6, 6),
                out_event_end(2),
                out_cluster(3, 0, 0, 1), out_piece(0x33, 1, 6, 6, 6),
                out_event_end(3)]
    check_run(clusters, seeds, expected,
              counters(clusters_in=3, seeds_in=2, pieces_out=3, events_out=3))


def test_event_numbers_wrap_cluster_behind():
    # Seed marker 255 lost.  C255 meets the held 0: d = (0 - 255) mod 256 = 1,
    # so the cluster stream is behind (not 255, which would drop seeds).
    # The event-255 window W1 was dispatched on the held marker 0 (no seed).
    # The event-0 window W2 is dropped, then C0 and C1 pair normally.
    seeds = [seed_marker(254), seed_marker(0), seed_marker(1)]
    clusters = (cluster_marker(254)
                + cluster(1, 0, 0, [(0, 1, 2)]) + cluster_marker(255)
                + cluster(2, 0, 0, [(0, 1, 2)]) + cluster_marker(0)
                + cluster_marker(1))
    expected = [out_event_end(254),
                out_cluster(1, 0, 0, 1), out_remainder(1, 2, 0, 2),
                out_event_end(255, mismatch=1),
                out_event_end(0),
                out_event_end(1)]
    check_run(clusters, seeds, expected,
              counters(clusters_in=2, pieces_out=1, events_out=4,
                       mismatched_events=1, discarded_clusters=1))


def test_event_numbers_wrap_seed_behind():
    # Cluster marker 255 lost.  Both module-4 windows are taken while
    # seed marker 255 is held, so both match the event-255 seed 0x44.
    # C0 meets the held 255: d = 255, the seed stream is behind.  Seed 0x45
    # is dropped, M0 is held and pairs, and the event-end word carries the
    # mismatch bit.
    seeds = [seed(4, 4, 4, 0, 0, 0x44), seed_marker(255),
             seed(4, 4, 4, 0, 0, 0x45), seed_marker(0)]
    clusters = (cluster(4, 0, 0, [(0, 0, 3)])
                + cluster(4, 0, 0, [(0, 0, 3)]) + cluster_marker(0))
    expected = [out_cluster(4, 0, 0, 1), out_piece(0x44, 1, 3, 0, 0),
                out_cluster(4, 0, 0, 1), out_piece(0x44, 1, 3, 0, 0),
                out_event_end(0, mismatch=1)]
    check_run(clusters, seeds, expected,
              counters(clusters_in=2, seeds_in=2, pieces_out=2, events_out=1,
                       mismatched_events=1, discarded_seeds=1))


def test_marker_header_without_last():
    # A marker header with cl_last low: the words after it up to cl_last are
    # ignored and the marker counts once.
    clusters = [(False, (4095 << 52) | (12 << 43)), (False, 0x123),
                (True, header(5, 0, 0))]
    seeds = [seed(5, 4, 4, 0, 0, 1), seed_marker(12)]
    expected = [out_event_end(12)]
    check_run(clusters, seeds, expected, counters(seeds_in=1, events_out=1))


def test_counter_wrap():
    # 65,537 seeds are accepted: SEEDS_IN wraps to 1.
    seeds = [seed(1, 0, 0, 0, 0, 0)] * 65537 + [seed_marker(3)]
    clusters = cluster_marker(3)
    check_run(clusters, seeds, [out_event_end(3)],
              counters(seeds_in=1, events_out=1), policies=("lazy",))


def test_unfinished_stream_reported():
    # A window whose module has no later seed and no marker cannot be
    # dispatched: the model says the run is incomplete.
    result = model.run(cluster(5, 0, 0, [(0, 0, 1)]), [seed(5, 4, 4, 0, 0, 1)])
    check_equal(result.complete, False, "complete")
    check_equal(result.words, [], "words")


# ==================================================================
# Runner
# ==================================================================

def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    passed = failed = 0
    for name, function in tests:
        try:
            function()
        except Mismatch as error:
            failed += 1
            print(f"FAIL {name}\n{error}")
        except Exception:
            failed += 1
            print(f"FAIL {name} (exception)")
            traceback.print_exc()
        else:
            passed += 1
            print(f"pass {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
