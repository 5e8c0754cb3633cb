# Ledsham-DMAP reference model

import math
from collections import deque
from operator import itemgetter

TIME_MODULUS = 1 << 24
TIME_HALF = 1 << 23
SYMBOL_UNITS = 320
SLOT_UNITS = 8
SLOT_COUNT = 40
PULSE_SLOTS = 32
EPOCH_MODULUS = 64
LANES = 4
PIXELS = 256
CODEWORDS = 256
MAX16 = 65535
LLR_LIMIT = 127
WEIGHT_INIT_RESET = 0x0100


def sat16(value):
    return min(value, MAX16)


def is_older(a, b):
    return 1 <= (b - a) % TIME_MODULUS <= TIME_HALF - 1


def is_newer_epoch(epoch, current):
    return 1 <= (epoch - current) % EPOCH_MODULUS <= 31


# Lane words

def event_word(pixel, time):
    return (pixel & 63) << 24 | time % TIME_MODULUS


def marker_word(epoch, time):
    return 1 << 31 | (epoch % EPOCH_MODULUS) << 24 | time % TIME_MODULUS


def split_word(word):
    return (word >> 31) & 1, (word >> 24) & 63, word & (TIME_MODULUS - 1)


# Tables

def words_used(p):
    return -(-CODEWORDS // p)


def log_table():
    table = []
    for r in range(256):
        value = math.floor(256 * math.log(1 + r / 16) + 0.5)
        table.append(min(value, MAX16))
    return table


def encode_codebook(pairs, p):
    if p not in (4, 5, 6):
        raise ValueError("P must be 4, 5 or 6")
    words = [0] * 64
    for index, (a, b) in enumerate(pairs):
        word, field = divmod(index, p)
        words[word] |= ((b & 31) << 5 | (a & 31)) << (10 * field)
    return words


def decode_codebook(words, p):
    pairs = []
    for index in range(CODEWORDS):
        word, field = divmod(index, p)
        bits = (words[word] >> (10 * field)) & 0x3FF
        pairs.append((bits & 31, bits >> 5))
    return pairs


# Scoring

BIT_ZERO_INDEXES = [itemgetter(*[i for i in range(CODEWORDS) if not (i >> k) & 1]) for k in range(8)]
BIT_ONE_INDEXES = [itemgetter(*[i for i in range(CODEWORDS) if (i >> k) & 1]) for k in range(8)]


def guard_sum(metrics):
    return sat16(sum(metrics[PULSE_SLOTS:SLOT_COUNT]))


def score_symbol(metrics, pairs, shift):
    pattern = [metrics[a] + metrics[b] for a, b in pairs]
    word = 0
    for k in range(8):
        best_zero = max(BIT_ZERO_INDEXES[k](pattern))
        best_one = max(BIT_ONE_INDEXES[k](pattern))
        llr = (best_zero - best_one) >> shift
        llr = max(-LLR_LIMIT, min(LLR_LIMIT, llr))
        word |= (llr & 0xFF) << (8 * k)
    return word


def llr_values(word):
    values = []
    for k in range(8):
        byte = (word >> (8 * k)) & 0xFF
        values.append(byte - 256 if byte & 0x80 else byte)
    return values


# Update engine

def flux_word(signal, background, weight):
    return signal << 32 | background << 16 | weight


def hit_word(pulse, guard):
    return pulse << 16 | guard


def sweep_pixel(pulse, guard, table):
    background = sat16(4 * guard)
    signal = pulse - background if pulse > background else 0
    ratio = min(255, (16 * signal) // (background + 1))
    return signal, background, table[ratio]


# Core: symbols, metrics, scoring, hit counts

class Core:

    def __init__(self, p, codebook_words, table, shift=4, weight_init=WEIGHT_INIT_RESET):
        self.p = p
        self.codebooks = [decode_codebook(words, p) for words in codebook_words]
        self.table = list(table)
        self.shift = shift
        self.llr = []
        self.segments = []
        self.guard_sums = {}
        self.reset(weight_init)

    def reset(self, weight_init=WEIGHT_INIT_RESET):
        self.select = 0
        self.late_count = 0
        self.guard_sum = 0
        self.epoch_start = None
        self.open_symbol = None
        self.metrics = [0] * SLOT_COUNT
        self.has_event = False
        self.tag = 0
        self.init_sweep(weight_init)

    def init_sweep(self, weight_init):
        self.flux = [(0, 0, weight_init)] * PIXELS
        self.hits = [(0, 0)] * PIXELS

    def update_sweep(self):
        self.last_sweep_hits = self.hit_words()
        for pixel in range(PIXELS):
            pulse, guard = self.hits[pixel]
            self.flux[pixel] = sweep_pixel(pulse, guard, self.table)
            self.hits[pixel] = (0, 0)
        self.last_sweep_flux = self.flux_words()

    def load_codebook(self, number, words):
        self.codebooks[number] = decode_codebook(words, self.p)

    def flux_words(self):
        return [flux_word(*entry) for entry in self.flux]

    def hit_words(self):
        return [hit_word(*entry) for entry in self.hits]

    def _emit(self, word):
        self.llr.append(word)
        self.segments[-1][2].append(word)

    def _complete_open(self):
        if self.has_event:
            self._emit(score_symbol(self.metrics, self.codebooks[self.tag], self.shift))
            self.guard_sum = guard_sum(self.metrics)
            self.guard_sums[len(self.llr) - 1] = self.guard_sum
        else:
            self._emit(0)
        self.metrics = [0] * SLOT_COUNT
        self.has_event = False

    def _advance_to(self, symbol):
        self._complete_open()
        for _ in range(symbol - self.open_symbol - 1):
            self._emit(0)
        self.open_symbol = symbol

    def marker(self, epoch, time):
        if self.epoch_start is not None:
            last = (time - 1 - self.epoch_start) % TIME_MODULUS
            last = last // SYMBOL_UNITS if last < TIME_HALF else -1
            self._advance_to(max(last, self.open_symbol) + 1)
        self.segments.append((epoch, time, []))
        self.epoch_start = time
        self.open_symbol = 0
        self.metrics = [0] * SLOT_COUNT
        self.has_event = False

    def event(self, lane, pixel, time):
        # An event before its epoch's start changes only the late count; one of
        # a completed symbol has passed the weighting and counts in the hits too
        offset = (time - self.epoch_start) % TIME_MODULUS
        if offset >= TIME_HALF:
            self.late_count = sat16(self.late_count + 1)
            return
        symbol, rest = divmod(offset, SYMBOL_UNITS)
        slot = rest // SLOT_UNITS
        global_pixel = lane << 6 | pixel
        if symbol < self.open_symbol:
            self.late_count = sat16(self.late_count + 1)
            self._count_hit(global_pixel, slot)
            return
        if symbol > self.open_symbol:
            self._advance_to(symbol)
        if not self.has_event:
            self.tag = self.select
            self.has_event = True
        self.metrics[slot] = sat16(self.metrics[slot] + self.flux[global_pixel][2])
        self._count_hit(global_pixel, slot)

    def _count_hit(self, global_pixel, slot):
        pulse, guard = self.hits[global_pixel]
        if slot < PULSE_SLOTS:
            pulse = sat16(pulse + 1)
        else:
            guard = sat16(guard + 1)
        self.hits[global_pixel] = (pulse, guard)


# Merge: alignment, barrier and window at the stream level

# Words reach the merge at their arrival times and the merge acts at once.
# Cycle timing, back-pressure and lane-buffer overflow are not modelled: with
# every lane aligned and no overflow the issued stream is the time-sorted
# stream. Outcomes that depend on cycle timing, such as a lane rejoining after
# a reset, are found by running the model with several arrival timings. A
# caller that knows when the output is full and which words a full lane drops
# says so through stall() and overflow().

class Merge:

    def __init__(self, core, window=320):
        self.core = core
        self.window = window
        self.discard_count = 0
        self.overflow_counts = [0] * LANES
        self.current_rejoins = 0
        self.issued = []
        self.reset()

    def reset(self):
        self.buffers = [deque() for _ in range(LANES)]
        self.newest = [None] * LANES
        self.aligned = [False] * LANES
        self.drop_older = [False] * LANES
        self.in_reset = [False] * LANES
        self.stale = [0] * LANES
        self.current_epoch = None
        self.last_event_time = None
        self.blocked = False
        self.stalled = False

    def _discard(self, lane):
        self.buffers[lane].popleft()
        self.discard_count = sat16(self.discard_count + 1)

    def arrive(self, lane, word):
        if self.in_reset[lane]:
            return
        self.buffers[lane].append(word)
        self.newest[lane] = word & (TIME_MODULUS - 1)

    def flush_lane(self, lane):
        self.buffers[lane].clear()
        self.newest[lane] = None
        self.aligned[lane] = False
        self.drop_older[lane] = False
        self.stale[lane] = 0

    def overflow(self, lane):
        # A full lane dropped a word: every word it holds was taken before the drop and is discarded when reached,
        # markers included, so the lane aligns only at a marker taken after the drop
        if self.in_reset[lane]:
            return
        self.overflow_counts[lane] = sat16(self.overflow_counts[lane] + 1)
        self.aligned[lane] = False
        self.drop_older[lane] = False
        self.stale[lane] = len(self.buffers[lane])

    def stall(self, on):
        # A full output issues nothing, while unaligned lanes still align and discard
        self.stalled = on

    def _align_unaligned(self):
        for lane in range(LANES):
            buffer = self.buffers[lane]
            while buffer and not self.aligned[lane]:
                marker, field, _ = split_word(buffer[0])
                if self.stale[lane]:
                    self.stale[lane] -= 1
                    self._discard(lane)
                elif not marker or self.blocked:
                    self._discard(lane)
                elif self.current_epoch is None or is_newer_epoch(field, self.current_epoch):
                    self.aligned[lane] = True
                elif field == self.current_epoch:
                    self.current_rejoins += 1
                    buffer.popleft()
                    self.aligned[lane] = True
                    self.drop_older[lane] = True
                else:
                    self._discard(lane)
            while self.drop_older[lane] and buffer:
                marker, _, time = split_word(buffer[0])
                if not marker and self.last_event_time is not None and is_older(time, self.last_event_time):
                    self._discard(lane)
                else:
                    self.drop_older[lane] = False

    def _winner(self, lanes):
        best = None
        for lane in lanes:
            marker, _, time = split_word(self.buffers[lane][0])
            if best is None:
                best = (lane, marker, time)
                continue
            if is_older(time, best[2]) or (time == best[2] and best[1] and not marker):
                best = (lane, marker, time)
        return best

    def _holds(self, lane, time):
        # An aligned lane with no word holds the winner while its newest word is older or it has none
        newest = self.newest[lane]
        return newest is None or is_older(newest, time)

    def _window_passed(self, time):
        for lane in range(LANES):
            newest = self.newest[lane]
            if not self.in_reset[lane] and newest is not None:
                age = (newest - time) % TIME_MODULUS
                if self.window <= age < TIME_HALF:
                    return True
        return False

    def _step(self):
        self._align_unaligned()
        if self.stalled:
            return False
        aligned = [lane for lane in range(LANES) if self.aligned[lane]]
        presenting = [lane for lane in aligned if self.buffers[lane] and not self.drop_older[lane]]
        if not presenting:
            return False
        lane, marker, time = self._winner(presenting)
        caught_up = [n for n in aligned if n not in presenting and not self._holds(n, time)]
        everyone = len(presenting) + len(caught_up) == len(aligned)
        if not marker:
            if not (everyone or self._window_passed(time)):
                return False
            _, pixel, _ = split_word(self.buffers[lane].popleft())
            self.last_event_time = time
            self.issued.append(("event", lane, pixel, time))
            self.core.event(lane, pixel, time)
            return True
        _, epoch, _ = split_word(self.buffers[lane][0])
        holders = [n for n in presenting if split_word(self.buffers[n][0])[:2] == (1, epoch)]
        # The barrier waits for every lane out of reset, aligned or not
        barrier = [n for n in range(LANES) if not self.in_reset[n]]
        if len(holders) < len(barrier) and not self._window_passed(time):
            return False
        for n in aligned:
            if n in holders:
                self.buffers[n].popleft()
            else:
                self.aligned[n] = False

        # Forget the stamp of every live lane that missed the marker, so that a silent lane's old stamp never
        # comes to count as far ahead once the time has moved on by half the wrap
        for n in barrier:
            if n not in holders:
                self.newest[n] = None
        self.current_epoch = epoch
        self.issued.append(("marker", epoch, time))
        self.core.marker(epoch, time)
        return True

    def settle(self):
        while self._step():
            pass


# Stream runner

def window_reset(p):
    # About 310 ns at the sustained symbol rate, a multiple of 8 time units
    return {4: 208, 5: 256, 6: 320}[p]


def run_stream(core, lanes, window=320, actions=(), merge_type=Merge):
    # lanes: four lists of (arrival, word) in send order; actions: (time, name, argument)
    merge = merge_type(core, window)
    arrivals = []
    for lane, words in enumerate(lanes):
        for order, (arrival, word) in enumerate(words):
            arrivals.append((arrival, 1, lane, order, word))
    for order, (time, name, argument) in enumerate(actions):
        arrivals.append((time, 0, name, order, argument))
    arrivals.sort(key=lambda item: (item[0], item[1], item[3]))
    pending_release = []
    initializing_until = None

    for time, kind, who, _, payload in arrivals:
        while pending_release and pending_release[0][0] <= time:
            _, lane = pending_release.pop(0)
            merge.in_reset[lane] = False
        if initializing_until is not None and time >= initializing_until:
            initializing_until = None
            merge.blocked = False
        if kind == 1:
            merge.arrive(who, payload)
        elif who == "select":
            merge.settle()
            core.select = payload
        elif who == "codebook":
            merge.settle()
            core.load_codebook(*payload)
        elif who == "sweep":
            merge.settle()
            core.update_sweep()
        elif who == "stall":
            merge.settle()
            merge.stall(payload)
        elif who == "overflow":
            merge.settle()
            merge.overflow(payload)
        elif who == "lane_reset":
            lane, length = payload
            merge.settle()
            merge.flush_lane(lane)
            merge.in_reset[lane] = True
            pending_release.append((time + length, lane))
            pending_release.sort()
        elif who == "core_reset":
            length, initialization = payload
            merge.reset()
            merge.discard_count = 0
            core.reset(WEIGHT_INIT_RESET)
            core.segments.append(("reset", None, []))
            for lane in range(LANES):
                merge.in_reset[lane] = True
                pending_release.append((time + length, lane))
            pending_release.sort()
            merge.blocked = True
            initializing_until = time + length + initialization
        merge.settle()

    return merge
