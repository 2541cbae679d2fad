#!/usr/bin/env python3
"""Writes the testbench vectors in tests/cases from the reference model."""

import argparse
import filecmp
import re
import sys
import tempfile
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

import rime_model as model

REPO = Path(__file__).resolve().parent.parent
CM_TABLE = REPO / "tests" / "cases" / "cm_initial_end_states.txt"
SAMPLE_RATE = 1.023e6
NOISE_SIGMA = 2.0
TAG = 1


def default_lanes():
    top = REPO / "rtl" / "rime_acq.sv"
    if top.exists():
        found = re.search(r"parameter\s+(?:int\s+(?:unsigned\s+)?)?LANES\s*=\s*(\d+)", top.read_text())
        if found:
            return int(found.group(1))
    return 128


def initial_states():
    states = {}
    for line in CM_TABLE.read_text().splitlines():
        line = line.split("#")[0].strip()
        if line:
            prn, initial, _ = line.split()
            states[int(prn)] = int(initial, 8)
    return states


def frequency_word(hertz):
    return round(hertz / SAMPLE_RATE * (1 << 32))


@dataclass
class Signal:
    prn: int
    delay: int
    doppler: float
    amplitude: float


@dataclass
class Case:
    name: str
    i: np.ndarray
    q: np.ndarray
    setup: model.SearchSetup
    expect: list = field(default_factory=list)


def uniform(generator, count):
    return ((generator.random_raw(count) >> np.uint64(11)).astype(np.float64) + 0.5) / float(1 << 53)


def synthesize(signals, seed):
    # PCG64 raw words are stable across numpy releases, unlike its distribution methods
    generator = np.random.PCG64(seed)
    n = np.arange(model.SAMPLES)
    radius = np.sqrt(-2.0 * np.log(uniform(generator, model.SAMPLES)))
    angle = 2.0 * np.pi * uniform(generator, model.SAMPLES)
    i = NOISE_SIGMA * radius * np.cos(angle)
    q = NOISE_SIGMA * radius * np.sin(angle)

    states = initial_states()
    for signal in signals:
        chips = model.replica(model.cm_chips(states[signal.prn])).astype(np.float64)
        chips[1::2] = np.where(uniform(generator, model.SAMPLES // 2) < 0.5, -1.0, 1.0)
        chips = np.roll(chips, signal.delay)
        carrier = 2.0 * np.pi * (signal.doppler / SAMPLE_RATE * n + uniform(generator, 1)[0])
        i += signal.amplitude * chips * np.cos(carrier)
        q += signal.amplitude * chips * np.sin(carrier)

    return (np.clip(np.floor(i + 0.5), -8, 7).astype(np.int64),
            np.clip(np.floor(q + 0.5), -8, 7).astype(np.int64))


# cases

def workload_signals(lanes):
    main = Signal(1, 2 * lanes + 37, -470.0, 0.6)
    weak = Signal(1, lanes + 90, -1030.0, 0.35)
    other = Signal(2, 41 * lanes + 77, 1270.0, 0.6)
    return main, weak, other


def workload(lanes, states):
    main, weak, other = workload_signals(lanes)
    i, q = synthesize([main, weak, other], seed=101)
    setup = model.SearchSetup(states[1], frequency_word(-1000.0), frequency_word(500.0), 2, 0, 4)
    expect = [
        (1, 0, (0, weak.delay)),
        (6, 0, (1, main.delay)),
        (6, 1, (0, weak.delay)),
    ]
    return Case("workload", i, q, setup, expect)


def search_prn(lanes, states, snapshot):
    other = workload_signals(lanes)[2]
    setup = model.SearchSetup(states[2], frequency_word(1250.0), frequency_word(500.0), 2, 40, 2)
    return Case("search_prn", snapshot.i, snapshot.q, setup, [(1, 0, (0, other.delay))])


def edges(lanes, states):
    passes = model.passes_per_bin(lanes)
    first = (passes - 2) * lanes
    last = (passes - 1) * lanes
    assert model.tail_lanes(lanes) > 0

    # the tail signal aliases onto lane LANES-1 of the last pass, which must stay out of the sorter
    signals = [
        Signal(1, first, 270.0, 0.50),
        Signal(1, last - 1, 230.0, 0.55),
        Signal(1, last, 260.0, 0.60),
        Signal(1, model.SAMPLES - 1, 240.0, 0.65),
        Signal(1, passes * lanes - 1 - model.SAMPLES, 250.0, 1.0),
        Signal(1, first, 780.0, 0.80),
        Signal(1, last - 1, 720.0, 0.85),
        Signal(1, first + 61, 250.0, 0.45),
    ]
    i, q = synthesize(signals, seed=202)
    setup = model.SearchSetup(states[1], frequency_word(250.0), frequency_word(500.0), 2, passes - 2, 2)
    # Lane 61 is in the subgroup of lanes 60 to 63, which no other case's peak passes through
    expect = [
        (0, None, (0, first)),
        (0, None, (0, last - 1)),
        (0, None, (0, first + 61)),
        (1, None, (0, last)),
        (1, None, (0, model.SAMPLES - 1)),
        (2, None, (1, first)),
        (2, None, (1, last - 1)),
    ]
    return Case("edges", i, q, setup, expect)


def zeros(lanes, states):
    blank = np.zeros(model.SAMPLES, dtype=np.int64)
    setup = model.SearchSetup(states[1], frequency_word(-1000.0), frequency_word(500.0), 2, 0, 2)
    expect = [(k, rank, (0, rank)) for k in range(4) for rank in range(4)]
    return Case("zeros", blank, blank, setup, expect)


def build_cases(lanes):
    states = initial_states()
    first = workload(lanes, states)
    return [first, edges(lanes, states), search_prn(lanes, states, first), zeros(lanes, states)]


def check_case(case, results, lanes):
    """Confirms that the placed peaks land where the case means them to."""
    problems = []
    for order, rank, (bin_index, delay) in case.expect:
        found = [(b.bin, b.delay) for b in results[order].beats]
        if rank is None and (bin_index, delay) not in found:
            problems.append(f"pass {order}: bin {bin_index} delay {delay} not reported")
        if rank is not None and found[rank] != (bin_index, delay):
            problems.append(f"pass {order} rank {rank}: {found[rank]} instead of {(bin_index, delay)}")

    # The last pass starts its code pointers near the end of the code, so its lanes must show in a report
    if case.name == "workload":
        last = case.setup.pass_first + case.setup.pass_count - 1
        shown = [result.order for result in results if result.pass_index == last
                 and any(last * lanes <= b.delay < (last + 1) * lanes for b in result.beats)]
        if not shown:
            problems.append(f"no lane of pass {last} reaches a report")

    if case.name == "zeros" and any(b.metric for result in results for b in result.beats):
        problems.append("nonzero metric from an all-zero snapshot")

    if case.name == "edges":
        problems += check_bin_change_preload(case, results, lanes)
        tail = results[1].delays >= model.SAMPLES
        if results[1].metrics[tail].max() <= results[1].beats[0].metric:
            problems.append("tail lane does not carry the largest metric of its pass")
        if results[1].delays[tail][np.argmax(results[1].metrics[tail])] != (case.setup.pass_first + 2) * lanes - 1:
            problems.append("tail peak is not on lane LANES-1")
    return problems


def preload_metric(case, bin_index, pass_index, lane, preload_pass, lanes):
    """Metric of one lane whose first samples use the preload of preload_pass instead of its own."""
    rep = model.replica(model.cm_chips(case.setup.code_init)).astype(np.int64)
    i2, q2 = model.wipe_off(case.i, case.q, model.bin_frequency(case.setup.dop_start, case.setup.dop_step, bin_index))
    n = np.arange(model.SAMPLES)
    code = rep[(n - pass_index * lanes - lane) % model.SAMPLES]
    code[:lane] = rep[(n[:lane] - preload_pass * lanes - lane) % model.SAMPLES]
    si = (code * i2).reshape(model.SEGMENTS, -1).sum(axis=1)
    sq = (code * q2).reshape(model.SEGMENTS, -1).sum(axis=1)
    re, im = model.differential(si[None, :], sq[None, :])
    return int(model.metric(re, im)[0])


def check_bin_change_preload(case, results, lanes):
    # The first pass of bin 1 must show its own lane LANES-1 at rank 0, so that a preload taken from
    # any pass but PASS_FIRST changes a reported metric
    first = results[case.setup.pass_count]
    lane = lanes - 1
    delay = first.pass_index * lanes + lane
    beat = first.beats[0]
    if (first.bin, first.pass_index, beat.bin, beat.delay) != (1, case.setup.pass_first, 1, delay):
        return [f"first pass of bin 1 does not report its lane {lane} at rank 0"]
    if preload_metric(case, 1, first.pass_index, lane, first.pass_index, lanes) != beat.metric:
        return ["preload metric does not reproduce the model"]
    wrong = [p for p in (0, first.pass_index - 1, first.pass_index + 1, first.pass_index + 2)
             if preload_metric(case, 1, first.pass_index, lane, p, lanes) == beat.metric]
    return [f"a preload from pass {p} leaves the bin 1 report unchanged" for p in wrong]


# output

def write_case(folder, case, results, lanes):
    header = f"// generated by model/gen_vectors.py for LANES = {lanes}, do not edit\n"
    samples = model.sample_byte(case.i, case.q)
    (folder / f"{case.name}.samples.hex").write_text(header + "".join(f"{int(b):02x}\n" for b in samples))

    setup = [case.setup.code_init, case.setup.dop_start, case.setup.dop_step, case.setup.search_size(), lanes]
    (folder / f"{case.name}.setup.hex").write_text(header + "".join(f"{v & 0xFFFFFFFF:08x}\n" for v in setup))

    # replica codes {zero, sign} by position, for the bench's preload check
    codes = model.code_value(model.replica(model.cm_chips(case.setup.code_init)))
    (folder / f"{case.name}.replica.hex").write_text(header + "".join(f"{int(c):x}\n" for c in codes))

    beats = [beat.hex() for result in results for beat in result.beats]
    (folder / f"{case.name}.expect.hex").write_text(header + "".join(f"{b}\n" for b in beats))


def generate(folder, lanes):
    folder.mkdir(parents=True, exist_ok=True)
    failed = False
    for case in build_cases(lanes):
        results = model.run_search(case.i, case.q, case.setup, lanes, TAG)
        for problem in check_case(case, results, lanes):
            print(f"{case.name}: {problem}", file=sys.stderr)
            failed = True
        write_case(folder, case, results, lanes)
    return not failed


def compare(generated, committed):
    names = sorted({p.name for p in generated.glob("*.hex")} | {p.name for p in committed.glob("*.hex")})
    differences = []
    for name in names:
        fresh, old = generated / name, committed / name
        if not old.exists():
            differences.append(f"{name}: missing from {committed}")
        elif not fresh.exists():
            differences.append(f"{name}: not generated any more")
        elif not filecmp.cmp(fresh, old, shallow=False):
            differences.append(f"{name}: differs")
    return differences


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, default=None, help="LANES (default from rtl/rime_acq.sv, else 128)")
    parser.add_argument("--out", type=Path, default=REPO / "tests" / "cases")
    parser.add_argument("--check", action="store_true", help="regenerate into a temporary folder and compare")
    args = parser.parse_args(argv)

    lanes = args.lanes if args.lanes is not None else default_lanes()
    try:
        model.check_lanes(lanes)
    except ValueError as error:
        parser.error(str(error))

    if not args.check:
        return 0 if generate(args.out, lanes) else 1

    with tempfile.TemporaryDirectory() as scratch:
        scratch = Path(scratch)
        if not generate(scratch, lanes):
            return 1
        differences = compare(scratch, args.out)
    for line in differences:
        print(line)
    print(f"vectors at LANES = {lanes}: {'differ' if differences else 'up to date'}")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
