#!/usr/bin/env python3
"""Bit-exact reference model of the Rime-ACQ block."""

import argparse
import sys
from dataclasses import dataclass

import numpy as np

# snapshot and search sizes
SAMPLES = 20460
SEGMENTS = 10
SEGMENT_LENGTH = 2046
CHIPS = 10230
BANKS = 10
BANK_WORDS = 256
BANK_SAMPLES = 2048
SLOTS = 8
CODE_WORDS = 160
ALLOWED_LANES = (96, 112, 128)

# CM code generator, IS-GPS-200, Section 3.2.1.4
CM_BITS = 27
CM_MASK = (1 << CM_BITS) - 1
CM_POLYNOMIAL = 0o1112225171
CM_FEEDBACK = (CM_POLYNOMIAL >> 1) & CM_MASK

# carrier table, round(7 cos) and round(7 sin) of 2 pi k / 16
CARRIER_COS = np.array([7, 6, 5, 3, 0, -3, -5, -6, -7, -6, -5, -3, 0, 3, 5, 6], dtype=np.int32)
CARRIER_SIN = np.array([0, 3, 5, 6, 7, 6, 5, 3, 0, -3, -5, -6, -7, -6, -5, -3], dtype=np.int32)

# accumulator and combiner widths
SEGMENT_BITS = 14
COMBINER_BITS = 32
METRIC_BITS = 32

# sorter and report
SORTER_SLOTS = 4
EMPTY_METRIC = 0
EMPTY_DELAY = 0x7FFF
EMPTY_BIN = 0xFF

# timing in clk edges
PASS_CYCLES = 20480
START_DELAY = 256
REPORT_OFFSET = 21


def check_lanes(lanes):
    if lanes not in ALLOWED_LANES:
        raise ValueError(f"LANES must be one of {ALLOWED_LANES}, not {lanes}")
    return lanes


def passes_per_bin(lanes):
    return -(-SAMPLES // check_lanes(lanes))


def tail_lanes(lanes):
    return passes_per_bin(lanes) * lanes - SAMPLES


# sample bytes and snapshot packing

def sample_byte(i, q):
    return ((np.asarray(q, dtype=np.int64) & 0xF) << 4) | (np.asarray(i, dtype=np.int64) & 0xF)


def split_byte(byte):
    byte = np.asarray(byte, dtype=np.int64)
    i = byte & 0xF
    q = (byte >> 4) & 0xF
    return np.where(i > 7, i - 16, i), np.where(q > 7, q - 16, q)


def sample_address(n):
    return n // BANK_SAMPLES, (n % BANK_SAMPLES) // SLOTS, n % SLOTS


def pack_snapshot(i, q):
    """Returns the bank words (BANKS x BANK_WORDS, uint64) and a mask of the words capture writes."""
    data = np.zeros(BANKS * BANK_SAMPLES, dtype=np.uint64)
    data[:SAMPLES] = sample_byte(i, q).astype(np.uint64)
    data = data.reshape(BANKS, BANK_WORDS, SLOTS)

    words = np.zeros((BANKS, BANK_WORDS), dtype=np.uint64)
    for slot in range(SLOTS):
        words |= data[:, :, slot] << np.uint64(8 * slot)

    written = np.zeros(BANKS * BANK_WORDS, dtype=bool)
    written[: -(-SAMPLES // SLOTS)] = True
    return words, written.reshape(BANKS, BANK_WORDS)


def unpack_snapshot(words):
    words = np.asarray(words, dtype=np.uint64)
    slots = [(words >> np.uint64(8 * slot)) & np.uint64(0xFF) for slot in range(SLOTS)]
    data = np.stack(slots, axis=-1).reshape(-1)[:SAMPLES]
    return split_byte(data.astype(np.int64))


# CM code

def cm_shift(state):
    out = state & 1
    state >>= 1
    if out:
        state ^= CM_FEEDBACK
    return state


def cm_state_after(code_init, shifts):
    state = code_init & CM_MASK
    for _ in range(shifts):
        state = cm_shift(state)
    return state


def cm_chips(code_init, count=CHIPS):
    chips = np.zeros(count, dtype=np.uint8)
    state = code_init & CM_MASK
    for j in range(count):
        chips[j] = state & 1
        state = cm_shift(state)
    return chips


def code_ram_words(chips):
    words = [0] * CODE_WORDS
    for j, chip in enumerate(chips):
        words[j // 64] |= int(chip) << (j % 64)
    return words


def replica(chips):
    r = np.zeros(SAMPLES, dtype=np.int8)
    r[0::2] = 1 - 2 * np.asarray(chips, dtype=np.int8)
    return r


def code_value(r):
    """2-bit chain code {zero, sign} of replica values +1, 0, -1."""
    r = np.asarray(r)
    return np.where(r == 0, 0b10, np.where(r < 0, 0b01, 0b00))


def lane0_codes(rep, pass_index, lanes):
    n = np.arange(SAMPLES)
    return code_value(rep[(n - pass_index * lanes) % SAMPLES])


def preload_codes(rep, pass_index, lanes):
    offsets = np.arange(lanes - 1, -1, -1)
    return code_value(rep[(-pass_index * lanes - offsets) % SAMPLES])


# NCO and wipe-off

def bin_frequency(dop_start, dop_step, bin_index):
    return (dop_start + bin_index * dop_step) % (1 << 32)


def carrier_index(frequency, count=SAMPLES):
    n = np.arange(count, dtype=np.uint64)
    phase = (n * np.uint64(frequency % (1 << 32))) & np.uint64(0xFFFFFFFF)
    return (phase >> np.uint64(28)).astype(np.int64)


def sat4(value):
    return np.clip(value, -8, 7)


def wipe_off(i, q, frequency):
    k = carrier_index(frequency, len(i))
    c = CARRIER_COS[k]
    s = CARRIER_SIN[k]
    i = np.asarray(i, dtype=np.int32)
    q = np.asarray(q, dtype=np.int32)
    i1 = i * c + q * s
    q1 = q * c - i * s
    return sat4((i1 + 4) >> 3).astype(np.int16), sat4((q1 + 4) >> 3).astype(np.int16)


# correlation and combining

def check_range(name, value, bits, signed=True):
    low, high = (-(1 << (bits - 1)), (1 << (bits - 1)) - 1) if signed else (0, (1 << bits) - 1)
    if value.size and (value.min() < low or value.max() > high):
        raise OverflowError(f"{name} leaves its {bits}-bit range: {value.min()} .. {value.max()}")


def segment_sums(i2, q2, rep, delays):
    """Returns S_m as (len(delays), SEGMENTS) arrays of I and Q."""
    n = np.arange(SAMPLES)
    delays = np.asarray(delays, dtype=np.int64)
    code = rep[(n[None, :] - delays[:, None]) % SAMPLES]
    shape = (len(delays), SEGMENTS, SEGMENT_LENGTH)
    si = (code * i2[None, :]).reshape(shape).sum(axis=2, dtype=np.int64)
    sq = (code * q2[None, :]).reshape(shape).sum(axis=2, dtype=np.int64)
    check_range("S_m I", si, SEGMENT_BITS)
    check_range("S_m Q", sq, SEGMENT_BITS)
    return si, sq


def differential(si, sq):
    re = (si[:, 1:] * si[:, :-1] + sq[:, 1:] * sq[:, :-1]).sum(axis=1)
    im = (sq[:, 1:] * si[:, :-1] - si[:, 1:] * sq[:, :-1]).sum(axis=1)
    check_range("Re D", re, COMBINER_BITS)
    check_range("Im D", im, COMBINER_BITS)
    return re, im


def metric(re, im):
    value = np.abs(re) + np.abs(im)
    check_range("metric", value, METRIC_BITS, signed=False)
    return value


def pass_delays(pass_index, lanes):
    return pass_index * lanes + np.arange(lanes, dtype=np.int64)


def pass_metrics(i2, q2, rep, pass_index, lanes):
    delays = pass_delays(pass_index, lanes)
    re, im = differential(*segment_sums(i2, q2, rep, delays))
    return delays, metric(re, im)


# sorter and report

@dataclass(frozen=True)
class Beat:
    rank: int
    tag: int
    bin: int
    delay: int
    metric: int

    def word(self):
        return ((self.tag & 0xFF) << 64) | ((self.bin & 0xFF) << 56) | ((self.delay & 0x7FFF) << 40) \
            | ((self.metric & 0xFFFFFFFF) << 8) | (self.rank & 0xFF)

    def hex(self):
        return f"{self.word():018x}"


class Sorter:
    def __init__(self):
        self.slots = []

    def update(self, metrics, bin_index, delays):
        metrics = np.asarray(metrics, dtype=np.int64)
        delays = np.asarray(delays, dtype=np.int64)
        valid = delays < SAMPLES
        metrics, delays = metrics[valid], delays[valid]

        # best few of the pass, then merge
        order = np.lexsort((delays, -metrics))[:SORTER_SLOTS]
        offered = [(int(metrics[i]), bin_index, int(delays[i])) for i in order]
        merged = sorted(self.slots + offered, key=lambda c: (-c[0], c[1], c[2]))
        self.slots = merged[:SORTER_SLOTS]

    def report(self, tag):
        beats = []
        for rank in range(SORTER_SLOTS):
            if rank < len(self.slots):
                value, bin_index, delay = self.slots[rank]
                beats.append(Beat(rank, tag, bin_index, delay, value))
            else:
                beats.append(Beat(rank, tag, EMPTY_BIN, EMPTY_DELAY, EMPTY_METRIC))
        return beats


# search

@dataclass
class SearchSetup:
    code_init: int
    dop_start: int
    dop_step: int
    bin_count: int
    pass_first: int
    pass_count: int

    def search_size(self):
        return (self.bin_count & 0xFF) | ((self.pass_first & 0xFF) << 8) | ((self.pass_count & 0xFF) << 16)

    def check(self, lanes):
        if self.bin_count == 0 or self.pass_count == 0:
            raise ValueError("BIN_COUNT and PASS_COUNT must be at least 1")
        if self.pass_first + self.pass_count > passes_per_bin(lanes):
            raise ValueError("PASS_FIRST + PASS_COUNT exceeds the passes of a bin")


@dataclass
class PassResult:
    order: int
    bin: int
    pass_index: int
    delays: np.ndarray
    metrics: np.ndarray
    beats: list


def run_search(i, q, setup, lanes, tag):
    """Runs one search over a snapshot of samples and returns a PassResult for every pass in search order."""
    check_lanes(lanes)
    setup.check(lanes)
    rep = replica(cm_chips(setup.code_init))
    sorter = Sorter()

    results = []
    for bin_index in range(setup.bin_count):
        i2, q2 = wipe_off(i, q, bin_frequency(setup.dop_start, setup.dop_step, bin_index))
        for pass_index in range(setup.pass_first, setup.pass_first + setup.pass_count):
            delays, metrics = pass_metrics(i2, q2, rep, pass_index, lanes)
            sorter.update(metrics, bin_index, delays)
            results.append(PassResult(len(results), bin_index, pass_index, delays, metrics, sorter.report(tag)))
    return results


# timing

def acquire_start_edge(last_sample_edge):
    return last_sample_edge + START_DELAY


def search_start_edge(last_code_write_edge):
    return last_code_write_edge + START_DELAY


def read_edge(start_edge, order, sample=0):
    return start_edge + PASS_CYCLES * order + sample


def last_read_edge(start_edge, order):
    return read_edge(start_edge, order, SAMPLES - 1)


def report_edge(start_edge, order, rank, lanes):
    return last_read_edge(start_edge, order) + check_lanes(lanes) + REPORT_OFFSET + rank


def figures(lanes):
    return {
        "pass_cycles": read_edge(0, 1) - read_edge(0, 0),
        "report_latency": report_edge(0, 0, SORTER_SLOTS - 1, lanes) - last_read_edge(0, 0),
    }


def main(argv=None):
    parser = argparse.ArgumentParser(description="Rime-ACQ reference model figures")
    parser.add_argument("--lanes", type=int, default=128)
    parser.add_argument("--passes-per-bin", action="store_true", help="print the passes of one Doppler bin")
    parser.add_argument("--schedule", nargs=2, type=int, metavar=("T0", "PASSES"),
                        help="print the read and report edges of each pass from the first read edge T0")
    args = parser.parse_args(argv)

    try:
        check_lanes(args.lanes)
    except ValueError as error:
        parser.error(str(error))

    if args.passes_per_bin:
        print(f"passes_per_bin {passes_per_bin(args.lanes)}")
        return 0

    if args.schedule:
        start, count = args.schedule
        print("pass first_read last_read rank0 last_beat")
        for order in range(count):
            print(order, read_edge(start, order), last_read_edge(start, order),
                  report_edge(start, order, 0, args.lanes),
                  report_edge(start, order, SORTER_SLOTS - 1, args.lanes))
        return 0

    for name, value in figures(args.lanes).items():
        print(f"FIGURE {name} {value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
