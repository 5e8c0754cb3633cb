#!/usr/bin/env python3
# Reference model self-check

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dmap_model as model

START = 1000
FAR = 640 + 320 * 1000


def lonely_codebook():
    # Codeword 5 owns slots 3 and 9; every other codeword avoids both.
    spare = [slot for slot in range(32) if slot not in (3, 9)]
    pairs = [(a, b) for a in spare for b in spare if a < b][:255]
    return pairs[:5] + [(3, 9)] + pairs[5:]


def run_lanes(lane_words, weight_init=model.WEIGHT_INIT_RESET, shift=4, pairs=None):
    words = model.encode_codebook(pairs or lonely_codebook(), 6)
    core = model.Core(6, [words, words], model.log_table(), shift, weight_init)
    lanes = []
    for lane, entries in enumerate(lane_words):
        lanes.append([(time + lane, word) for time, word in entries])
    merge = model.run_stream(core, lanes)
    return core, merge


def markers_everywhere(epoch, time):
    return (time, model.marker_word(epoch, time))


def compare_words(expected, actual):
    mismatches = []
    for index in range(max(len(expected), len(actual))):
        want = expected[index] if index < len(expected) else None
        got = actual[index] if index < len(actual) else None
        if want != got:
            mismatches.append((index, want, got))
    return mismatches


# Scoring

def test_two_events():
    lanes = [[markers_everywhere(1, START)] for _ in range(4)]
    lanes[0].append((START + 3 * 8 + 2, model.event_word(1, START + 26)))
    lanes[2].append((START + 9 * 8, model.event_word(7, START + 72)))
    for lane in lanes:
        lane.append(markers_everywhere(2, START + 320))
    core, merge = run_lanes(lanes)
    assert core.llr == [0x2020202020E020E0], [hex(word) for word in core.llr]
    assert model.llr_values(core.llr[0]) == [-32, 32, -32, 32, 32, 32, 32, 32]
    assert merge.discard_count == 0 and core.late_count == 0


def test_saturation():
    lanes = [[markers_everywhere(1, START)] for _ in range(4)]
    for lane in range(3):
        lanes[lane].append((START + 24 + lane, model.event_word(lane, START + 24 + lane)))
    lanes[3].append((START + 75, model.event_word(2, START + 75)))
    for lane in lanes:
        lane.append(markers_everywhere(2, START + 320))
    core, _ = run_lanes(lanes, weight_init=0x7000)
    assert core.llr == [0x7F7F7F7F7F817F81], [hex(word) for word in core.llr]


def test_guard_sum_saturates():
    metrics = [0] * 32 + [30000, 30000, 10000, 0, 0, 0, 0, 0]
    assert model.guard_sum(metrics) == 65535


def test_arithmetic_shift():
    pairs = [(2, 3), (0, 1)] + [(a, b) for a in range(4, 32) for b in range(a + 1, 32)][:254]
    metrics = [5, 0, 4] + [0] * 37
    assert model.score_symbol(metrics, pairs, 4) == 0x00000000000000FF


def test_empty_run():
    lanes = [[markers_everywhere(1, START)] for _ in range(4)]
    lanes[1].append((START + 26, model.event_word(1, START + 26)))
    lanes[1].append((START + 4 * 320 + 72, model.event_word(1, START + 4 * 320 + 72)))
    for lane in lanes:
        lane.append(markers_everywhere(2, START + 6 * 320))
    core, _ = run_lanes(lanes)
    assert len(core.llr) == 6
    assert core.llr[1:4] == [0, 0, 0] and core.llr[5] == 0
    assert core.llr[0] != 0 and core.llr[4] != 0


def test_late_events():
    core = model.Core(6, [[0] * 64, [0] * 64], model.log_table())
    core.marker(3, START)
    core.event(0, 0, START + 2 * 320)
    core.event(0, 0, START + 5)
    core.event(0, 0, START - 1)
    assert core.late_count == 2
    assert len(core.llr) == 2


# Codebook format

def test_codebook_format():
    pairs = [(1, 2)] + [(3, 4)] * 6 + [(3, 4)] + [(5, 6)] * 248
    words = model.encode_codebook(pairs, 6)
    assert words[0] & 0x3FF == 0x041
    assert (words[1] >> 10) & 0x3FF == 0x083
    assert words[43:] == [0] * 21
    assert words[42] >> 40 == 0
    for p, used, last_fields in ((4, 64, 4), (5, 52, 1), (6, 43, 4)):
        words = model.encode_codebook([(index % 32, (index * 7) % 32) for index in range(256)], p)
        assert model.words_used(p) == used
        assert words[used - 1] != 0 and (used == 64 or words[used] == 0)
        assert words[used - 1] >> (10 * last_fields) == 0
        assert model.decode_codebook(words, p)[255] == (255 % 32, (255 * 7) % 32)


def test_codebook_ignores_upper_bits():
    pairs = [(index % 32, (index + 1) % 32) for index in range(256)]
    words = model.encode_codebook(pairs, 5)
    words = [word | (0x3FFF << 50) for word in words]
    words[52] = 0xFFFFFFFFFFFFFFFF
    assert model.decode_codebook(words, 5) == pairs


# Update engine

def test_log_table():
    table = model.log_table()
    assert table[0] == 0 and table[1] == 16 and table[16] == 177 and table[255] == 724


def test_sweep_formula():
    table = model.log_table()
    assert model.sweep_pixel(100, 10, table) == (60, 40, 228)
    assert model.sweep_pixel(5, 3, table) == (0, 12, 0)
    assert model.sweep_pixel(65535, 20000, table) == (0, 65535, 0)
    assert model.sweep_pixel(65535, 0, table) == (65535, 0, 724)
    assert model.flux_word(60, 40, 228) == 0x003C002800E4


def test_init_and_sweep():
    core = model.Core(6, [[0] * 64, [0] * 64], model.log_table(), weight_init=0x1234)
    assert core.flux_words()[17] == 0x1234
    core.hits[17] = (100, 10)
    core.update_sweep()
    assert core.last_sweep_hits[17] == 0x0064000A
    assert core.flux_words()[17] == 0x003C002800E4
    assert core.hit_words()[17] == 0


# Merge

def test_lost_marker_discards_lane():
    lanes = [[markers_everywhere(1, START)] for _ in range(4)]
    for lane in lanes:
        lane.append((START + 320, model.event_word(2, START + 320)))
        lane.append(markers_everywhere(2, START + 640))
        lane.append((START + 700, model.event_word(3, START + 700)))
        lane.append(markers_everywhere(3, START + FAR))
    del lanes[1][2]
    core, merge = run_lanes(lanes)
    assert merge.discard_count == 1
    assert merge.aligned == [True] * 4 and merge.current_epoch == 3
    assert len(core.llr) == 2 + (FAR - 640) // 320


def test_merge_waits_for_lagging_lane():
    lanes = [[markers_everywhere(1, START)] for _ in range(4)]
    lanes[0] += [(START + 30, model.event_word(1, START + 30)), (START + 100, model.event_word(2, START + 100))]
    lanes[3] += [(START + 50, model.event_word(3, START + 50))]
    lanes[1] += [(START + 100, model.event_word(4, START + 100))]
    for lane in lanes:
        lane.append(markers_everywhere(2, START + 320))
    lagging = [[(time + 200 * (lane == 3), word) for time, word in entries] for lane, entries in enumerate(lanes)]
    core = model.Core(6, [[0] * 64] * 2, model.log_table())
    merge = model.run_stream(core, lagging)
    events = [(item[3], item[1]) for item in merge.issued if item[0] == "event"]
    assert events == [(START + 30, 0), (START + 50, 3), (START + 100, 0), (START + 100, 1)], events
    assert core.late_count == 0


def test_event_wins_tie_with_marker():
    lanes = [[markers_everywhere(1, START)] for _ in range(4)]
    for lane in lanes:
        lane.append(markers_everywhere(2, START + 640))
        lane.append(markers_everywhere(3, START + FAR))
    lanes[1][1] = (START + 640, model.event_word(9, START + 640))
    core, merge = run_lanes(lanes)
    assert [item[0] for item in merge.issued[:3]] == ["marker", "event", "marker"]
    assert len(core.segments[0][2]) == 3


def test_window_across_half_wrap():
    # Lane 3 sends only the markers, so its stamp lags the two events by nearly half the wrap
    half = model.TIME_HALF
    lanes = [[markers_everywhere(1, START)] for _ in range(4)]
    lanes[0].append((START + half - 100, model.event_word(12, START + half - 100)))
    lanes[1].append((START + half, model.event_word(13, START + half - 196)))
    lanes[2].append((START + half - 300, model.event_word(14, START + half - 300)))
    for lane in lanes:
        lane.append((START + half + 100, model.marker_word(2, START + half - 40)))
    core, merge = run_lanes(lanes)
    events = [(item[3], item[1]) for item in merge.issued if item[0] == "event"]
    assert events == [(START + half - 300, 2), (START + half - 196, 1), (START + half - 100, 0)], events
    assert core.late_count == 0 and merge.discard_count == 0
    assert len(core.llr) == half // 320 + 1

    # Check the window against a stamp on either side of half the wrap
    window = model.Merge(core, 208)
    window.newest = [START, None, None, None]
    for lag in (208, half - 1):
        assert window._window_passed((START - lag) % model.TIME_MODULUS), lag
    for lag in (207, half, half + 1, half + 100, half + 207):
        assert not window._window_passed((START - lag) % model.TIME_MODULUS), lag


def test_silent_lane_stamp_is_cleared():
    # Lane 3 stops after marker 1; markers 2 to 4 leave without it on the window of the events after them
    epoch = 3000000
    lanes = [[markers_everywhere(1, START)] for _ in range(4)]
    for number in range(1, 4):
        at = START + number * epoch
        for lane in range(3):
            lanes[lane].append(markers_everywhere(number + 1, at))
            lanes[lane].append((at + 400, model.event_word(lane, at + 400)))
    last = START + 3 * epoch
    assert last - START > model.TIME_HALF

    # Send an event just before a symbol boundary on lane 2, which arrives after one just after it on lane 0
    lanes[2].append((last + 1800, model.event_word(20, last + 1598)))
    lanes[0].append((last + 1602, model.event_word(21, last + 1602)))
    for lane in range(4):
        lanes[lane].append(markers_everywhere(5, last + 3200))
    core, merge = run_lanes(lanes)
    events = [item[3] for item in merge.issued if item[0] == "event"]
    assert events == sorted(events), events
    assert core.late_count == 0 and merge.discard_count == 0, (core.late_count, merge.discard_count)
    assert [item[1] for item in merge.issued if item[0] == "marker"] == [1, 2, 3, 4, 5]
    assert merge.aligned == [True] * 4


class StampFreeMerge(model.Merge):
    # Faulty on purpose: an aligned lane without a time stamp does not hold the winner

    def _holds(self, lane, time):
        return self.newest[lane] is not None and model.is_older(self.newest[lane], time)


def test_aligned_lane_without_stamp_holds():
    # Lane 1 lacks marker 2 and lags by 150, so marker 2 leaves on the window while lane 1 presents marker 3
    lanes = [[markers_everywhere(epoch, START + at) for epoch, at in ((1, 0), (2, 400), (3, 500))] for _ in range(3)]
    del lanes[1][1]
    lanes[0].append((START + 830, model.event_word(5, START + 830)))
    lanes[1].append((START + 810, model.event_word(7, START + 810)))
    lanes[2].append((START + 900, model.event_word(9, START + 900)))
    for lane in lanes:
        lane.append(markers_everywhere(4, START + 1300))
    lags = [0, 150, 0]
    timed = [[(at + lags[lane], word) for at, word in words] for lane, words in enumerate(lanes)] + [[]]
    words = model.encode_codebook(lonely_codebook(), 6)

    # Hold lane 3 in reset throughout
    results = []
    for merge_type in (model.Merge, StampFreeMerge):
        core = model.Core(6, [words, words], model.log_table(), 4)
        merge = model.run_stream(core, timed, 320, [(0, "lane_reset", (3, 10 ** 6))], merge_type)
        results.append((core.late_count, [item[3] - START for item in merge.issued if item[0] == "event"]))
        assert [item[1] for item in merge.issued if item[0] == "marker"] == [1, 2, 3, 4]
        assert merge.discard_count == 0 and merge.aligned == [True, True, True, False]
    assert results[0] == (0, [810, 830, 900]), results[0]
    assert results[1] == (1, [830, 810, 900]), results[1]


# Overflow

def test_overflow_discards_words_taken_before_the_drop():
    # Marker 2 and two events wait behind a full output when every lane drops a word. The marker was taken before
    # the drop, so it must not realign the lanes: it and the events are discarded, the events after the gap are
    # discarded too, and only marker 3, taken after the drop, aligns the lanes again.
    words = model.encode_codebook(lonely_codebook(), 6)
    core = model.Core(6, [words, words], model.log_table())
    lanes = [[markers_everywhere(1, START), (START + 40 + lane, model.event_word(lane, START + 40))]
             for lane in range(4)]
    second = START + 2 * 320
    for lane in range(4):
        lanes[lane] += [(second + lane, model.marker_word(2, second)),
                        (second + 20 + lane, model.event_word(8, second + 20)),
                        (second + 40 + lane, model.event_word(9, second + 40)),
                        (second + 700 + lane, model.event_word(10, second + 700)),
                        markers_everywhere(3, second + 1280)]
    actions = [(START + 320, "stall", True), (second + 1000, "stall", False)]
    actions += [(second + 60 + lane, "overflow", lane) for lane in range(4)]
    merge = model.run_stream(core, lanes, actions=actions)
    assert [entry for entry in merge.issued if entry[0] == "marker"] == [("marker", 1, START), ("marker", 3, second + 1280)], merge.issued
    assert merge.discard_count == 4 * 4, merge.discard_count
    assert merge.overflow_counts == [1, 1, 1, 1] and merge.aligned == [True] * 4
    assert [epoch for epoch, _, _ in core.segments] == [1, 3]
    assert sorted(entry[2] for entry in merge.issued if entry[0] == "event") == [0, 1, 2, 3]
    assert all(core.hits[lane << 6 | pixel] == (0, 0) for lane in range(4) for pixel in (8, 9, 10))


def test_overflow_without_a_held_marker():
    # A lane that drops with no marker held rejoins at the next marker, and the other lanes are not touched
    lanes = [[markers_everywhere(1, START)] for _ in range(4)]
    for lane in range(4):
        lanes[lane] += [(START + 30 + lane, model.event_word(lane, START + 30 + 13 * lane)),
                        markers_everywhere(2, START + 640)]
    core = model.Core(6, [model.encode_codebook(lonely_codebook(), 6)] * 2, model.log_table())
    merge = model.run_stream(core, lanes, actions=[(START + 20, "overflow", 2)])
    assert merge.discard_count == 1 and merge.overflow_counts == [0, 0, 1, 0]
    assert [entry[2] for entry in merge.issued if entry[0] == "event"] == [0, 1, 3]
    assert merge.aligned == [True] * 4


# Checking the check

def test_wrong_expectation_is_reported():
    lanes = [[markers_everywhere(1, START)] for _ in range(4)]
    lanes[0].append((START + 26, model.event_word(1, START + 26)))
    lanes[2].append((START + 72, model.event_word(7, START + 72)))
    for lane in lanes:
        lane.append(markers_everywhere(2, START + 320))
    core, _ = run_lanes(lanes)
    wrong = [0x2020202020E020E1]
    assert compare_words(wrong, core.llr) == [(0, 0x2020202020E020E1, 0x2020202020E020E0)]
    assert compare_words(wrong + [0], core.llr)[-1] == (1, 0, None)


def main():
    failures = 0
    tests = [(name, function) for name, function in sorted(globals().items()) if name.startswith("test_")]
    for name, function in tests:
        try:
            function()
            print("PASS %s" % name)
        except AssertionError as error:
            failures += 1
            print("FAIL %s %s" % (name, error))
    print("%d of %d model checks passed" % (len(tests) - failures, len(tests)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
