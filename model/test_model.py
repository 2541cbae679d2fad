import math
from pathlib import Path

import numpy as np
import pytest

import rime_model as model

CM_TABLE = Path(__file__).resolve().parent.parent / "tests" / "cases" / "cm_initial_end_states.txt"


def cm_table():
    rows = []
    for line in CM_TABLE.read_text().splitlines():
        line = line.split("#")[0].strip()
        if line:
            prn, initial, end = line.split()
            rows.append((int(prn), int(initial, 8), int(end, 8)))
    return rows


def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def test_cm_table_has_prns_1_to_5():
    assert [row[0] for row in cm_table()] == [1, 2, 3, 4, 5]


@pytest.mark.parametrize("prn, initial, end", cm_table())
def test_cm_end_state(prn, initial, end):
    assert model.cm_state_after(initial, model.CHIPS - 1) == end, f"PRN {prn}"


def test_cm_chips_follow_state():
    initial = cm_table()[0][1]
    chips = model.cm_chips(initial)
    state = initial
    for j in range(model.CHIPS):
        assert chips[j] == state & 1
        state = model.cm_shift(state)
    assert len(chips) == model.CHIPS


def test_code_ram_words():
    chips = model.cm_chips(cm_table()[1][1])
    words = model.code_ram_words(chips)
    assert len(words) == model.CODE_WORDS
    for j in (0, 63, 64, 5000, 10175, 10176, 10229):
        assert (words[j // 64] >> (j % 64)) & 1 == chips[j]
    assert words[159] >> 54 == 0


def test_replica():
    chips = model.cm_chips(cm_table()[2][1])
    r = model.replica(chips)
    assert r.shape == (model.SAMPLES,)
    assert np.array_equal(r[0::2], np.where(chips == 0, 1, -1))
    assert not r[1::2].any()


def test_code_value():
    assert list(model.code_value([1, 0, -1])) == [0b00, 0b10, 0b01]


def test_code_chain_from_preload():
    lanes = 96
    r = model.replica(model.cm_chips(cm_table()[3][1]))
    for pass_index in (0, 5, model.passes_per_bin(lanes) - 1):
        chain = [None] * lanes
        for value in model.preload_codes(r, pass_index, lanes):
            chain = [value] + chain[:-1]
        lane0 = model.lane0_codes(r, pass_index, lanes)
        delays = model.pass_delays(pass_index, lanes)
        assert chain[0] == lane0[0]
        for n in range(300):
            if n:
                chain = [lane0[n]] + chain[:-1]
            assert np.array_equal(chain, model.code_value(r[(n - delays) % model.SAMPLES]))


def test_sample_byte():
    assert int(model.sample_byte(-1, 2)) == 0x2F
    assert int(model.sample_byte(7, -8)) == 0x87
    i, q = model.split_byte(0x87)
    assert (int(i), int(q)) == (7, -8)


def test_snapshot_packing():
    rng = np.random.default_rng(7)
    i = rng.integers(-8, 8, model.SAMPLES)
    q = rng.integers(-8, 8, model.SAMPLES)
    words, written = model.pack_snapshot(i, q)
    assert words.shape == (model.BANKS, model.BANK_WORDS)

    for n in (0, 7, 8, 2047, 2048, 10000, 18431, 18432, 20459):
        bank, word, slot = model.sample_address(n)
        byte = (int(words[bank, word]) >> (8 * slot)) & 0xFF
        assert byte == int(model.sample_byte(i[n], q[n]))
    assert model.sample_address(20459) == (9, 253, 3)
    assert int(words[9, 253]) >> 32 == 0

    assert written.sum() == 2558
    assert written[8].all() and written[9, 253] and not written[9, 254:].any()

    i_back, q_back = model.unpack_snapshot(words)
    assert np.array_equal(i_back, i) and np.array_equal(q_back, q)


def test_carrier_table():
    for k in range(16):
        cos_value = 7 * math.cos(2 * math.pi * k / 16)
        sin_value = 7 * math.sin(2 * math.pi * k / 16)
        assert abs(abs(cos_value) % 1 - 0.5) > 1e-9 and abs(abs(sin_value) % 1 - 0.5) > 1e-9
        assert model.CARRIER_COS[k] == round_half_away(cos_value)
        assert model.CARRIER_SIN[k] == round_half_away(sin_value)


def test_carrier_index():
    assert np.array_equal(model.carrier_index(1 << 28, 40), np.arange(40) % 16)
    assert np.array_equal(model.carrier_index(-(1 << 28), 40), (-np.arange(40)) % 16)
    assert model.bin_frequency(-5, 3, 1) == (1 << 32) - 2


def test_wipe_off_against_scalar():
    rng = np.random.default_rng(11)
    i = rng.integers(-8, 8, 4000)
    q = rng.integers(-8, 8, 4000)
    for frequency in (0, 123456789, (-98765) % (1 << 32), 0x7FFFFFFF):
        i2, q2 = model.wipe_off(i, q, frequency)
        for n in range(0, 4000, 7):
            k = ((n * frequency) % (1 << 32)) >> 28
            c, s = int(model.CARRIER_COS[k]), int(model.CARRIER_SIN[k])
            i1 = int(i[n]) * c + int(q[n]) * s
            q1 = int(q[n]) * c - int(i[n]) * s
            assert i2[n] == min(7, max(-8, (i1 + 4) // 8))
            assert q2[n] == min(7, max(-8, (q1 + 4) // 8))


def test_wipe_off_saturates():
    i2, q2 = model.wipe_off(np.array([-8, -8, 7, -8]), np.array([-8, -8, 7, 7]), 1 << 29)
    assert list(i2) == [-7, -8, 6, 7]
    assert list(q2) == [-7, 0, -6, 1]


def test_segment_sums_against_scalar():
    rng = np.random.default_rng(3)
    i2 = rng.integers(-8, 8, model.SAMPLES).astype(np.int16)
    q2 = rng.integers(-8, 8, model.SAMPLES).astype(np.int16)
    r = model.replica(model.cm_chips(cm_table()[4][1]))
    delays = [0, 1, 12345, 20459, 20470]
    si, sq = model.segment_sums(i2, q2, r, delays)
    for row, delay in enumerate(delays):
        for m in (0, 4, 9):
            expect_i = expect_q = 0
            for n in range(m * model.SEGMENT_LENGTH, (m + 1) * model.SEGMENT_LENGTH):
                code = int(r[(n - delay) % model.SAMPLES])
                expect_i += int(i2[n]) * code
                expect_q += int(q2[n]) * code
            assert (si[row, m], sq[row, m]) == (expect_i, expect_q)


def test_combiner_range():
    largest = np.full((1, model.SEGMENTS), 8184, dtype=np.int64)
    re, im = model.differential(largest, -largest)
    assert (int(re[0]), int(im[0])) == (9 * 2 * 8184 ** 2, 0)
    si = np.array([[8184, -8184] * 5])
    re, im = model.differential(si, si)
    assert int(model.metric(re, im)[0]) == 9 * 2 * 8184 ** 2
    with pytest.raises(OverflowError):
        model.check_range("S_m I", np.array([8192]), model.SEGMENT_BITS)


def test_sorter_order_and_empty_slots():
    sorter = model.Sorter()
    sorter.update([5, 9, 5], 1, [30, 40, 20])
    beats = sorter.report(3)
    assert [(b.metric, b.bin, b.delay) for b in beats[:3]] == [(9, 1, 40), (5, 1, 20), (5, 1, 30)]
    assert (beats[3].metric, beats[3].bin, beats[3].delay) == (0, 0xFF, 0x7FFF)

    sorter.update([5, 5, 100], 0, [50, 20460, 20479])
    assert [(b.metric, b.bin, b.delay) for b in sorter.report(3)] == \
        [(9, 1, 40), (5, 0, 50), (5, 1, 20), (5, 1, 30)]


def test_beat_word():
    beat = model.Beat(rank=3, tag=0xA5, bin=0x12, delay=0x7FFF, metric=0xDEADBEEF)
    assert beat.hex() == "a5127fffdeadbeef03"
    assert model.Beat(0, 1, 0, 20459, 0).word() >> 40 == (1 << 24) | 20459


def test_zero_snapshot_ties():
    zeros = np.zeros(model.SAMPLES, dtype=np.int64)
    setup = model.SearchSetup(cm_table()[0][1], 0, 1 << 20, 2, 0, 1)
    for result in model.run_search(zeros, zeros, setup, 128, tag=1):
        assert [(b.metric, b.bin, b.delay, b.rank) for b in result.beats] == [(0, 0, d, d) for d in range(4)]


def test_correlation_peak():
    rng = np.random.default_rng(5)
    lanes, delay, doppler = 128, 200, 2 * (1 << 21) + 4000
    r = np.roll(model.replica(model.cm_chips(cm_table()[2][1])), delay)
    r[r == 0] = rng.choice([-1, 1], model.SAMPLES // 2)
    angle = 2 * np.pi * (np.arange(model.SAMPLES) * doppler % (1 << 32)) / (1 << 32) + 0.4
    i = np.round(5 * r * np.cos(angle)).astype(np.int64)
    q = np.round(5 * r * np.sin(angle)).astype(np.int64)

    setup = model.SearchSetup(cm_table()[2][1], (1 << 21), (1 << 21), 3, 1, 2)
    results = model.run_search(i, q, setup, lanes, tag=1)
    best = results[-1].beats
    assert (best[0].bin, best[0].delay) == (1, delay)
    assert best[0].metric > 20 * best[1].metric
    peak_pass = [result for result in results if result.bin == 1 and result.pass_index == 1][0]
    assert int(np.argmax(peak_pass.metrics)) == delay - lanes


def test_search_size_checks():
    setup = model.SearchSetup(1, 0, 0, 1, 158, 2)
    setup.check(128)
    with pytest.raises(ValueError):
        model.SearchSetup(1, 0, 0, 1, 159, 2).check(128)
    with pytest.raises(ValueError):
        model.SearchSetup(1, 0, 0, 0, 0, 1).check(128)


@pytest.mark.parametrize("lanes", model.ALLOWED_LANES)
def test_timing(lanes):
    assert model.figures(lanes) == {"pass_cycles": 20480, "report_latency": lanes + 24}
    start = model.acquire_start_edge(1000)
    assert model.read_edge(start, 2, 5) == 1000 + 256 + 2 * 20480 + 5
    assert model.report_edge(start, 0, 0, lanes) == start + 20459 + lanes + 21
    assert model.search_start_edge(500) == 756


def test_lanes_allowed():
    assert [model.passes_per_bin(lanes) for lanes in (96, 112, 128)] == [214, 183, 160]
    assert [model.tail_lanes(lanes) for lanes in (96, 112, 128)] == [84, 36, 20]
    with pytest.raises(ValueError):
        model.check_lanes(144)
