#!/usr/bin/env python3
"""Writes the testbench cases in tests/cases/ from the reference model."""

import argparse
import filecmp
import re
import sys
import tempfile
import textwrap
from dataclasses import dataclass
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import acq_model as model  # noqa: E402

PACKAGE = ROOT / "rtl" / "acq_pkg.sv"
# An ECO's copy of this script runs under build/, so the cases are found from the project root.
CASES_DIR = Path("tests") / "cases"
COMMAND = "python3 tests/gen_cases.py"


# Design size

def package_correlators(path=PACKAGE):
    """CORRELATORS as the RTL package sets it, so the cases follow the design's size."""
    try:
        text = path.read_text()
    except OSError as error:
        raise SystemExit(f"gen_cases.py: cannot read {path}: {error.strerror}")
    found = re.findall(r"^\s*localparam\s+int\s+CORRELATORS\s*=\s*(\d+)\s*;", text, re.MULTILINE)
    if len(found) != 1:
        raise SystemExit(f"gen_cases.py: expected one 'localparam int CORRELATORS = <number>;' in {path}, "
                         f"found {len(found)}")
    correlators = int(found[0])
    try:
        model.check_correlators(correlators)
    except ValueError as error:
        raise SystemExit(f"gen_cases.py: {path}: {error}")
    return correlators


CORRELATORS = package_correlators()


# Each case must give the same records and decisions under every timing variant.
VARIANTS = [
    model.Timing(),
    model.Timing(start_latency=1, tail_offset=-1500, queue_capacity=4, ready_interval=1, drop_delay=1),
    model.Timing(start_latency=40, tail_offset=1500, queue_capacity=6, ready_interval=4, drop_delay=40),
]


# Bursts

@dataclass
class Arrival:
    phase: int
    increment: int
    amplitude: float
    carrier: float = 0.5


def signed24(value):
    value &= model.PHASE_MASK
    return value - (1 << 24) if value >> 23 else value


def burst_words(seed_a, seed_b, arrivals, noise, seed):
    """2,048 sample words holding the given preamble arrivals plus Gaussian noise."""
    rng = np.random.default_rng(seed)
    sample = np.arange(model.SAMPLES_PER_BANK, dtype=np.int64)
    chips = model.code_chips(seed_a, seed_b, 4096)
    signs = 1.0 - 2.0 * chips

    signal = np.zeros(model.SAMPLES_PER_BANK, dtype=complex)
    for arrival in arrivals:
        half_chip = sample - arrival.phase
        present = (half_chip >= 0) & (half_chip < model.SAMPLES_PER_BANK)
        code = np.where(present, signs[np.clip(half_chip, 0, model.SAMPLES_PER_BANK - 1) >> 1], 0.0)
        rotation = (signed24(arrival.increment) * sample) & model.PHASE_MASK
        angle = 2 * np.pi * rotation / (1 << 24) + arrival.carrier
        signal += arrival.amplitude * code * np.exp(1j * angle)

    disturbance = rng.normal(0.0, noise, (model.SAMPLES_PER_BANK, 2))
    in_phase = np.clip(np.rint(signal.real + disturbance[:, 0]), -127, 127).astype(np.int8)
    quadrature = np.clip(np.rint(signal.imag + disturbance[:, 1]), -127, 127).astype(np.int8)
    interleaved = np.stack([in_phase, quadrature], axis=1).reshape(-1)
    return [int(word) for word in interleaved.view("<u8")]


# Stimulus

class Stimulus:
    def __init__(self):
        self.entries = []
        self.after_reset = False

    def add(self, command, gap=0, argument=0):
        self.entries.append((command, gap, argument))

    def reset(self, cycles=8, gap=0):
        self.add(model.CMD_RESET, gap, cycles)
        self.after_reset = True

    def word(self, value, gap=None):
        # The first word after a reset goes to E0 + 3, the first edge that may take it, unless told otherwise.
        if gap is None:
            gap = 2 if self.after_reset else 0
        self.after_reset = False
        self.add(model.CMD_WORD, gap, value)

    def words(self, values):
        for value in values:
            self.word(value)

    def write(self, address, value, gap=None):
        self.word(model.header(model.OP_WRITE, address), gap)
        self.word(value)

    def start(self, tag, gap=None):
        self.word(model.header(model.OP_START, tag), gap)

    def ready(self, mode, seed=0):
        if mode not in model.READY_MODES:
            raise ValueError(f"unknown ready mode {mode}")
        self.add(model.CMD_READY, 0, (seed & 0xFFFF) << 16 | mode)

    def idle(self, cycles):
        self.add(model.CMD_IDLE, 0, cycles)

    def wait_records(self, count):
        self.add(model.CMD_WAIT_RECORDS, 0, count)

    def mark(self, tag):
        self.add(model.CMD_MARK, 0, tag)

    def end(self):
        self.add(model.CMD_END)


@dataclass
class Case:
    name: str
    summary: str
    stimulus: Stimulus
    checks: list


def records_of(engine, tag, dropped=False):
    return [record for _, record in engine.delivered if record.tag == tag and record.dropped == dropped]


def events_of(engine, kind):
    return [details for _, event_kind, details in engine.events if event_kind == kind]


def config_values(seed_a, seed_b, start, step, bins, threshold=0x0800, records=0):
    return [(model.REG_CODE_SEED, model.code_seed_value(seed_a, seed_b)),
            (model.REG_DOPPLER, model.doppler_value(start, step, bins)),
            (model.REG_THRESHOLD, model.threshold_value(threshold, records))]


def configure(stimulus, values):
    for address, value in values:
        stimulus.write(address, value)


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


def expect_detections(engine, tag, phases_and_bins):
    records = records_of(engine, tag)
    found = [(record.phase, record.bin) for record in records if record.detection]
    expect(found == phases_and_bins, f"tag {tag:#04x}: detections {found}, wanted {phases_and_bins}")


def direct_search(words, tag, seed_a, seed_b, start, step, bins, threshold=0x0800, records=0):
    config = model.Config(seed_a, seed_b, start, step, bins, threshold, records)
    return model.search(words, config.snapshot(tag), CORRELATORS)


# Correlator targets
# A fault inside one correlator changes only the energies of the phases it tests, and a search reports
# no more than four of them. So arrivals sit on planned correlators, given as (tile, local index).
# Target k of the plan is local correlator k mod N of tile (k + k / 8) mod 8, so the plan reaches every
# local index and spreads them over the tiles. A few more targets name single correlators.

def planned(first, count):
    return [((k + k // 8) % 8, k % CORRELATORS) for k in range(first, first + count)]


def target_phase(target, group):
    tile, local = target
    return model.group_offsets(CORRELATORS)[group] + tile * CORRELATORS + local


def target_phases(targets):
    """One phase per target, in successive groups short of the last two, whose phases may overlap."""
    groups = model.group_count(CORRELATORS) - 2
    return [target_phase(target, index % groups) for index, target in enumerate(targets)]


def despread_terms(words, snapshot, phase, bin_index):
    """Code signs and despread I and Q samples of the one correlator that tests this phase in this bin, each as
    [segment, cycle, lane]."""
    (tile, local), = tested_by(phase)
    correlator = tile * CORRELATORS + local
    offset = phase - correlator
    sample_i, sample_q = model.unpack_samples(words)
    index = offset + 8 * CORRELATORS + np.arange(model.PASS_SAMPLES)
    increment = model.bin_increment(snapshot.doppler_start, snapshot.doppler_step, bin_index)
    rotated_i, rotated_q = model.derotate(sample_i[index], sample_q[index],
                                          (increment * np.arange(model.PASS_SAMPLES)) & model.PHASE_MASK)
    code = model.code_matrix(snapshot.seed_a, snapshot.seed_b, CORRELATORS)[correlator]
    shape = (model.SEGMENTS, model.SEGMENT_SAMPLES // model.LANES, model.LANES)
    return code.reshape(shape), (code * rotated_i).reshape(shape), (code * rotated_q).reshape(shape)


def noncoherent_sums(totals_i, totals_q):
    """Noncoherent sum after each segment, from the segments' coherent totals."""
    sums = []
    for total_i, total_q in zip(totals_i, totals_q):
        energy = (int(total_i) >> model.DUMP_SHIFT) ** 2 + (int(total_q) >> model.DUMP_SHIFT) ** 2
        sums.append(min(sums[-1] + energy, model.ENERGY_MAX) if sums else energy)
    return sums


def partial_sums(words, snapshot, phase, bin_index):
    """Noncoherent sum after each segment, for the one correlator that tests this phase in this bin."""
    _, terms_i, terms_q = despread_terms(words, snapshot, phase, bin_index)
    return noncoherent_sums(terms_i.sum(axis=(1, 2)), terms_q.sum(axis=(1, 2)))


def tested_by(phase):
    """(tile, local index) of every correlator whose pass tests this phase."""
    testers = []
    for offset in model.group_offsets(CORRELATORS):
        if offset <= phase < offset + 8 * CORRELATORS:
            testers.append(divmod(phase - offset, CORRELATORS))
    return testers


# Cases

def workload_case():
    stimulus = Stimulus()
    reset_config = model.Config()
    reset_start, reset_step = reset_config.doppler_start, reset_config.doppler_step
    seed_a, seed_b = 0x0ACE, 0x1357
    start, step = 0xFD_8000, 0x00_1400
    threshold = 0x0600
    first_phases = target_phases(planned(31, 4))
    first_bins = [40, 12, 63, 0]
    second_phases = target_phases(planned(35, 4))
    second_bins = [63, 0, 21, 47]

    # The first burst is searched with the reset values of every register. Its strongest arrival
    # takes the noncoherent sums past 65,536 after two segments.
    first = burst_words(reset_config.seed_a, reset_config.seed_b, [
        Arrival(phase, model.bin_increment(reset_start, reset_step, bin_index), amplitude, carrier)
        for phase, bin_index, amplitude, carrier in zip(first_phases, first_bins, (110.0, 40.0, 34.0, 28.0),
                                                         (0.5, 2.0, -1.1, 0.4))
    ], noise=24.0, seed=101)
    second = burst_words(seed_a, seed_b, [
        Arrival(phase, model.bin_increment(start, step, bin_index), amplitude, carrier)
        for phase, bin_index, amplitude, carrier in zip(second_phases, second_bins, (50.0, 36.0, 30.0, 22.0),
                                                         (1.2, -0.7, 2.6, 0.1))
    ], noise=24.0, seed=102)
    first_records = len(model.search(first, reset_config.snapshot(0x01), CORRELATORS))

    stimulus.reset()
    stimulus.ready(model.READY_HIGH)
    stimulus.start(0x01)
    stimulus.words(first)
    stimulus.mark(0x01)
    configure(stimulus, config_values(seed_a, seed_b, start, step, 100, threshold))
    stimulus.start(0x02)
    stimulus.words(second)
    stimulus.wait_records(first_records)
    stimulus.mark(0x02)
    stimulus.end()

    def checks(engine):
        release = engine.events[0][0] + 8
        starts = [(cycle, details) for cycle, kind, details in engine.events if kind == "start"]
        expect(starts[0][0] == release + 3 and starts[0][1]["outcome"].startswith("accepted"),
               "tag 01 must be accepted at E0 + 3")
        expect_detections(engine, 0x01, list(zip(first_phases, first_bins)))
        expect_detections(engine, 0x02, list(zip(second_phases, second_bins)))
        searches = events_of(engine, "search")
        expect([search["bins"] for search in searches] == [64, 64], "both searches must run 64 bins")
        sums = partial_sums(first, reset_config.snapshot(0x01), first_phases[0], first_bins[0])
        expect(sums[-1] == records_of(engine, 0x01)[0].energy, f"partial sums {sums} do not end in the record")
        expect(sums[1] >> 16 & 1, f"the strong arrival's sum after two segments is {sums[1]}, bit 16 clear")

    return Case("workload", "A START at E0 + 3 after the first reset, searched with the reset values of "
                "every register (64 bins), then a search with new seeds, Doppler, threshold and BINS 100 "
                "(clamped to 64), back to back with hof_ready high. Four detections each, in bins 0 to 63, "
                "the strongest with bit 16 of its noncoherent sum set. MARK entries start the search-time "
                "measurement of tags 01 and 02.",
                stimulus, [checks])


def detect_case():
    stimulus = Stimulus()
    seed_a, seed_b = 0x1B2D, 0x0F0F
    start, step = 0x00_3000, 0x00_2000
    strong_phase, *weaker_phases = target_phases(planned(28, 3))
    strong = Arrival(strong_phase, model.bin_increment(start, step, 2), 60.0)
    weaker = [Arrival(weaker_phases[0], model.bin_increment(start, step, 1), 18.0, carrier=2.5),
              Arrival(weaker_phases[1], model.bin_increment(start, step, 3), 16.0, carrier=-1.0)]
    words = burst_words(seed_a, seed_b, [strong] + weaker, noise=24.0, seed=201)

    stimulus.reset()
    stimulus.ready(model.READY_HIGH)
    configure(stimulus, config_values(seed_a, seed_b, start, step, 4))
    stimulus.start(0x10)
    stimulus.words(words)
    stimulus.end()

    def checks(engine):
        expect_detections(engine, 0x10, [(strong_phase, 2), (weaker_phases[0], 1), (weaker_phases[1], 3)])

        # The strong peak's neighbours must outrank the weaker arrivals, or the case tests nothing.
        snapshot = model.Config(seed_a, seed_b, start, step, 4).snapshot(0x10)
        sample_i, sample_q = model.unpack_samples(words)
        energies = model.pass_energies(sample_i, sample_q, snapshot, CORRELATORS)
        best, _ = model.tally(energies, CORRELATORS)
        expect(min(best[strong_phase - 1], best[strong_phase + 1]) > max(best[phase] for phase in weaker_phases),
               "neighbours do not outrank the weaker arrivals")

    return Case("detect", f"One strong arrival at phase {strong_phase} and bin 2 and two weaker ones whose "
                "energies lie below the strong one's half-chip neighbours. Three detections, 4 bins.",
                stimulus, [checks])


def nodetect_case():
    stimulus = Stimulus()
    seed_a, seed_b = 0x0321, 0x1F00
    start, step = 0x10_0000, 0x00_1000
    noise_only = burst_words(seed_a, seed_b, [], noise=40.0, seed=301)
    leaking = [burst_words(seed_a, seed_b, [Arrival(phase, model.bin_increment(start, step, 1), 60.0)],
                           noise=24.0, seed=seed)
               for phase, seed in ((640, 302), (1410, 303))]

    stimulus.reset()
    stimulus.ready(model.READY_HIGH)
    configure(stimulus, config_values(seed_a, seed_b, start, step, 2))
    stimulus.start(0x20)
    stimulus.words(noise_only)
    stimulus.wait_records(1)
    stimulus.write(model.REG_DOPPLER, model.doppler_value(start, step, 0))
    stimulus.start(0x21)
    stimulus.words(leaking[0])
    stimulus.idle(2000)
    stimulus.write(model.REG_DOPPLER, model.doppler_value(start, step, 1))
    stimulus.start(0x22)
    stimulus.words(leaking[1])
    stimulus.end()

    def checks(engine):
        records = records_of(engine, 0x20)
        expect(len(records) == 1 and not records[0].detection, "noise must give one record without detection")
        for tag, words, phase in ((0x21, leaking[0], 640), (0x22, leaking[1], 1410)):
            found = records_of(engine, tag)
            expect(all(record.bin == 0 for record in found), f"tag {tag:#04x} must report bin 0 only")
            expect(found[0].phase == phase, f"tag {tag:#04x} must name phase {phase}")
            # Two bins would report bin 1, which shows the clamp at the ports.
            wider = direct_search(words, tag, seed_a, seed_b, start, step, 2)
            expect(wider[0].bin == 1, f"tag {tag:#04x} is not stronger in bin 1")

    return Case("nodetect", "Noise only with 2 bins (one record, detection clear), then bursts with "
                "BINS 0 (clamped to 1) and BINS 1 whose arrival lies in bin 1, so only bin 0 may be reported.",
                stimulus, [checks])


def config_case():
    stimulus = Stimulus()
    first_seeds = (0x0155, 0x1AAA)
    first_doppler = (0x00_8000, 0x00_1800, 2)
    second_seeds = (0x0777, 0x1234)
    second_doppler = (0xFF_0000, 0x00_2400, 1)
    high_threshold = 0x4000

    first = burst_words(*first_seeds, [
        Arrival(1000, model.bin_increment(first_doppler[0], first_doppler[1], 1), 50.0),
    ], noise=24.0, seed=401)
    second = burst_words(*second_seeds, [
        Arrival(1800, second_doppler[0], 60.0, carrier=0.9),
        Arrival(50, second_doppler[0], 12.0, carrier=-2.2),
    ], noise=24.0, seed=402)
    first_records = len(direct_search(first, 0x30, *first_seeds, *first_doppler))

    stimulus.reset()
    stimulus.ready(model.READY_HIGH)
    configure(stimulus, config_values(*first_seeds, *first_doppler))
    stimulus.start(0x30)
    stimulus.words(first[:700])
    stimulus.write(model.REG_DOPPLER, model.doppler_value(*second_doppler))
    stimulus.words(first[700:1000])
    stimulus.write(0x05, model.header(model.OP_START, 0x99))
    stimulus.words(first[1000:1200])
    stimulus.word(model.header(0x07, 0x00))
    stimulus.word(model.header(0x00, 0x30))
    stimulus.words(first[1200:])
    stimulus.idle(1500)
    stimulus.write(model.REG_CODE_SEED, model.code_seed_value(*second_seeds))
    stimulus.wait_records(first_records)
    stimulus.write(model.REG_THRESHOLD, high_threshold)
    stimulus.start(0x31)
    stimulus.words(second)
    stimulus.end()

    def checks(engine):
        expect_detections(engine, 0x30, [(1000, 1)])
        expect_detections(engine, 0x31, [(1800, 0)])
        writes = events_of(engine, "write")
        expect([write["during"] for write in writes[3:6]] == ["capture", "capture", "search"],
               f"writes did not land during the capture and the search: {writes[3:6]}")
        looser = direct_search(second, 0x31, *second_seeds, *second_doppler)
        expect(sum(record.detection for record in looser) == 2, "the old threshold must detect both arrivals")

    return Case("config", "WRITEs during a capture (DOPPLER, an unknown address whose data is a START "
                "header) and an unknown opcode, a WRITE during the search, then a START in the cycle after a "
                "THRESHOLD data word. Tag 31 must use the new seeds, Doppler and threshold.",
                stimulus, [checks])


def drops_case():
    stimulus = Stimulus()
    seed_a, seed_b = 0x1111, 0x0222
    start, step = 0xFF_8000, 0x00_2000
    first_phase = target_phase((2, 22), 4)

    # This carrier leaves two of the first arrival's I segment totals a few counts from a multiple of 64,
    # so a negation carry that is off by one in its correlator changes the reported energy.
    second_phase = target_phase(planned(39, 1)[0], 0)
    first = burst_words(seed_a, seed_b, [Arrival(first_phase, model.bin_increment(start, step, 1), 50.0,
                                                 carrier=2.5)],
                        noise=24.0, seed=501)
    second = burst_words(seed_a, seed_b, [Arrival(second_phase, model.bin_increment(start, step, 0), 50.0,
                                                  carrier=-0.4)],
                         noise=24.0, seed=502)

    stimulus.reset()
    stimulus.ready(model.READY_HIGH)
    configure(stimulus, config_values(seed_a, seed_b, start, step, 2))
    stimulus.start(0x40)
    stimulus.words(first[:1000])
    stimulus.start(0x41)
    stimulus.words(first[1000:])
    stimulus.start(0x42, gap=4)
    stimulus.words(second)
    stimulus.idle(200)
    stimulus.start(0x43)
    stimulus.end()

    def checks(engine):
        expect_detections(engine, 0x40, [(first_phase, 1)])
        expect_detections(engine, 0x42, [(second_phase, 0)])
        for tag in (0x41, 0x43):
            expect(records_of(engine, tag, dropped=True) == [model.dropped_record(tag, 1)],
                   f"tag {tag:#04x} must be dropped alone")
        starts = {event["tag"]: event.get("reason") for event in events_of(engine, "start")}
        expect(starts[0x41] == "capture running" and starts[0x43] == "no free bank", f"drop reasons {starts}")

    return Case("drops", "A START during a capture and a START with no free bank, both dropped, and a "
                "burst that waits in its bank while the first is searched. 2 bins.",
                stimulus, [checks])


def four_arrivals(seed_a, seed_b, increment, phases, seed):
    amplitudes = (48.0, 38.0, 30.0, 24.0)
    arrivals = [Arrival(phase, increment, amplitude, carrier=0.7 * index)
                for index, (phase, amplitude) in enumerate(zip(phases, amplitudes))]
    return burst_words(seed_a, seed_b, arrivals, noise=20.0, seed=seed)


def stall_case():
    stimulus = Stimulus()
    seed_a, seed_b = 0x0F35, 0x16C9
    start, step = 0x00_2000, 0x00_1000
    bursts = {tag: target_phases(planned(4 * index, 4))
              for index, tag in enumerate((0x50, 0x51, 0x52, 0x53, 0x80))}
    words = {tag: four_arrivals(seed_a, seed_b, start, phases, 600 + tag) for tag, phases in bursts.items()}
    storm = 300

    stimulus.reset()
    stimulus.ready(model.READY_LOW)
    configure(stimulus, config_values(seed_a, seed_b, start, step, 1))
    stimulus.start(0x50)
    stimulus.words(words[0x50])
    stimulus.start(0x51)
    stimulus.words(words[0x51])
    stimulus.idle(12000)
    stimulus.start(0x52)
    stimulus.words(words[0x52])
    stimulus.start(0x53)
    stimulus.words(words[0x53])
    for index in range(storm):
        stimulus.start(0x54 + index)
    stimulus.idle(1000)
    stimulus.ready(model.READY_HIGH)
    stimulus.wait_records(17)
    stimulus.ready(model.READY_TOGGLE)
    stimulus.start(0x80)
    stimulus.words(words[0x80][:1500])
    stimulus.start(0x81)
    stimulus.words(words[0x80][1500:])
    stimulus.end()

    def checks(engine):
        for tag, phases in bursts.items():
            expect_detections(engine, tag, [(phase, 0) for phase in phases])
        expect(records_of(engine, 0x54, dropped=True) == [model.dropped_record(0x54, 255)],
               "the storm must end in one dropped record with count 255")
        expect(records_of(engine, 0x81, dropped=True) == [model.dropped_record(0x81, 1)],
               "tag 81 must be dropped alone")
        expect(len(engine.delivered) == 22, f"{len(engine.delivered)} records, wanted 22")

    return Case("stall", "hof_ready low across four bursts of four detections each (1 bin). The queue "
                "fills, the second scan waits, both banks fill, and 300 STARTs merge into one dropped record "
                "(tag 54, count 255). Then hof_ready high, and a last burst with hof_ready toggling.",
                stimulus, [checks])


def reset_case():
    stimulus = Stimulus()
    old_seeds = (0x0ABC, 0x1DEF)
    old_doppler = (0x12_0000, 0x00_3000, 1)
    reset_config = model.Config()
    reset_start, reset_step = reset_config.doppler_start, reset_config.doppler_step
    final_doppler = (model.bin_increment(reset_start, reset_step, 1), reset_step, 1)
    lost = burst_words(*old_seeds, [Arrival(444, old_doppler[0], 50.0)], noise=24.0, seed=701)
    middle = burst_words(reset_config.seed_a, reset_config.seed_b, [], noise=24.0, seed=702)
    final_phases = target_phases([(7, 1), (6, 1)])
    final = burst_words(reset_config.seed_a, reset_config.seed_b, [
        Arrival(final_phases[0], final_doppler[0], 55.0),
        Arrival(final_phases[1], final_doppler[0], 25.0, carrier=1.9),
    ], noise=24.0, seed=703)

    stimulus.reset()
    stimulus.ready(model.READY_LOW)
    configure(stimulus, config_values(*old_seeds, *old_doppler, threshold=0x0400))
    stimulus.start(0x70)
    stimulus.words(lost)
    stimulus.idle(11000)

    stimulus.reset()
    stimulus.ready(model.READY_HIGH)
    stimulus.start(0x7E, gap=1)
    stimulus.start(0x71)
    stimulus.words(middle[:100])
    stimulus.start(0x72)
    stimulus.wait_records(1)
    stimulus.words(middle[100:600])

    stimulus.reset()
    stimulus.word(model.header(model.OP_WRITE, model.REG_DOPPLER), gap=1)
    stimulus.start(0x73)
    stimulus.words(middle[:50])
    stimulus.start(0x74)
    stimulus.words(middle[50:])
    stimulus.idle(10000)

    # The WRITE at E0 + 3 moves bin 0 onto the arrivals' frequency and cuts the search to one bin.
    stimulus.reset()
    stimulus.start(0x7F, gap=1)
    stimulus.write(model.REG_DOPPLER, model.doppler_value(*final_doppler))
    stimulus.start(0x75)
    stimulus.words(final)
    stimulus.end()

    def checks(engine):
        resets = [event["during"] for event in events_of(engine, "reset")]
        expect(resets == ["idle", "hand-off", "capture", "search"], f"resets landed in {resets}")
        expect(len(events_of(engine, "ignored")) == 3, "the words at E0 + 2 must be ignored")
        last_reset = [cycle for cycle, kind, _ in engine.events if kind == "reset"][-1]
        writes = [cycle for cycle, kind, _ in engine.events if kind == "write"]
        expect(writes[-1] == last_reset + 8 + 4, "the last WRITE's header must be taken at E0 + 3")
        for tag in (0x70, 0x71, 0x73, 0x7E, 0x7F):
            expect(not records_of(engine, tag) and not records_of(engine, tag, True), f"tag {tag:#04x} must be lost")
        for tag in (0x72, 0x74):
            expect(records_of(engine, tag, dropped=True) == [model.dropped_record(tag, 1)],
                   f"tag {tag:#04x} must show that the START at E0 + 3 was taken")
        expect(events_of(engine, "search")[-1]["bins"] == 1, "the last burst must search one bin")
        expect_detections(engine, 0x75, [(phase, 0) for phase in final_phases])
        # Without the WRITE the same burst would be searched in 64 bins and report bin 1.
        unchanged = model.search(final, reset_config.snapshot(0x75), CORRELATORS)
        expect(unchanged[0].bin == 1, "a search with the reset values must report another bin")

    return Case("reset", "Resets in mid-hand-off (records waiting with hof_ready low), in mid-capture and "
                "in mid-search. After each, a word at E0 + 2 is ignored, and the word at E0 + 3 is taken: a "
                "START after the second and third reset (shown by a START dropped during its capture), and "
                "after the last a WRITE that sets DOPPLER to one bin on the arrivals' frequency.",
                stimulus, [checks])


def small_case():
    stimulus = Stimulus()
    seed_a, seed_b = 0x02F1, 0x1C0D
    start, step = 0xFF_A000, 0x00_2000
    bin0 = model.bin_increment(start, step, 0)
    bin1 = model.bin_increment(start, step, 1)

    # The first group boundary, and the start of the last group, which is pulled back over the one before
    boundary = model.group_offsets(CORRELATORS)[1]
    last_start = model.group_offsets(CORRELATORS)[-1]

    edges = burst_words(seed_a, seed_b, [Arrival(0, bin0, 50.0), Arrival(2047, bin0, 35.0, carrier=-1.3)],
                        noise=24.0, seed=801)
    lower = burst_words(seed_a, seed_b, [Arrival(boundary - 1, bin1, 50.0),
                                         Arrival(last_start, bin0, 30.0, carrier=2.4)],
                        noise=24.0, seed=802)
    upper = burst_words(seed_a, seed_b, [Arrival(boundary, bin0, 50.0),
                                         Arrival(last_start - 1, bin1, 35.0, carrier=0.2)],
                        noise=24.0, seed=803)

    stimulus.reset()
    stimulus.ready(model.READY_HIGH)
    configure(stimulus, config_values(seed_a, seed_b, start, step, 1))
    stimulus.start(0x90)
    stimulus.words(edges)
    stimulus.write(model.REG_DOPPLER, model.doppler_value(start, step, 2))
    stimulus.start(0x91)
    stimulus.words(lower)
    stimulus.wait_records(2)
    stimulus.start(0x92)
    stimulus.words(upper)
    stimulus.end()

    def checks(engine):
        expect_detections(engine, 0x90, [(0, 0), (2047, 0)])
        expect_detections(engine, 0x91, [(boundary - 1, 1), (last_start, 0)])
        expect_detections(engine, 0x92, [(boundary, 0), (last_start - 1, 1)])

    return Case("small", "Short searches (BINS 1 and 2) with detections at phases 0 and 2,047, on both "
                f"sides of the first group boundary ({boundary - 1}/{boundary}) and of the start of the "
                f"pulled-back last group ({last_start - 1}/{last_start}), in bins 0 and 1.",
                stimulus, [checks])


def random_case():
    stimulus = Stimulus()
    seed_a, seed_b = 0x1ACE, 0x0B55
    start, step = 0x00_0800, 0x00_1000
    first_phases = target_phases(planned(20, 4))
    second_phases = target_phases(planned(24, 4))[::-1]
    first = four_arrivals(seed_a, seed_b, start, first_phases, 901)
    second = four_arrivals(seed_a, seed_b, start, second_phases, 902)

    stimulus.reset()
    stimulus.ready(model.READY_RANDOM, seed=0x5EED)
    configure(stimulus, config_values(seed_a, seed_b, start, step, 1))
    stimulus.start(0xA0)
    stimulus.words(first)
    stimulus.start(0xA1)
    stimulus.words(second[:300])
    stimulus.start(0xA2)
    stimulus.words(second[300:])
    stimulus.end()

    def checks(engine):
        expect_detections(engine, 0xA0, [(phase, 0) for phase in first_phases])
        expect_detections(engine, 0xA1, [(phase, 0) for phase in second_phases])
        expect(records_of(engine, 0xA2, dropped=True) == [model.dropped_record(0xA2, 1)], "tag A2 must be dropped")

    return Case("random", "Two bursts of four detections each (the second strongest at the highest phase) "
                "and one drop, with hof_ready pseudo-random (seed 5EED).", stimulus, [checks])


CASE_BUILDERS = [workload_case, detect_case, nodetect_case, config_case, drops_case, stall_case, reset_case,
                 small_case, random_case]


# RECORDS cases: the record cap in the THRESHOLD register

def expect_capped(engine, tag, words, seeds, doppler, limit):
    """The burst's records are the first RECORDS detections of an uncapped search, the last with last set."""
    full = [record for record in direct_search(words, tag, *seeds, *doppler) if record.detection]
    wanted = full[:model.record_limit(limit)]
    expect(len(full) > 0, f"tag {tag:#04x} has no detection to cap")
    found = records_of(engine, tag)
    expect([(record.phase, record.bin, record.energy) for record in found]
           == [(record.phase, record.bin, record.energy) for record in wanted],
           f"tag {tag:#04x}: records {[str(record) for record in found]}, wanted the first {len(wanted)} of "
           f"{[str(record) for record in full]}")
    expect([(record.rank, record.detection, record.last) for record in found]
           == [(rank, True, rank == len(wanted) - 1) for rank in range(len(wanted))],
           f"tag {tag:#04x}: ranks or flags of {[str(record) for record in found]}")
    return len(full)


def records_case():
    stimulus = Stimulus()
    seeds = (0x05A3, 0x1E21)
    doppler = (0x00_1800, 0x00_1000, 1)
    limits = {0xB0: 1, 0xB1: 2, 0xB2: 3, 0xB3: 0}
    phases = {tag: target_phases(planned(40 + 4 * index, 4)) for index, tag in enumerate(limits)}
    words = {tag: four_arrivals(*seeds, doppler[0], phases[tag], 1000 + tag) for tag in limits}
    values = config_values(*seeds, *doppler, records=limits[0xB0])

    stimulus.reset()
    stimulus.ready(model.READY_HIGH)
    configure(stimulus, values[:2])

    # Every bit of the THRESHOLD word above RECORDS is set, and must be ignored.
    stimulus.write(model.REG_THRESHOLD, values[2][1] | 0xFFFF_FFFF_FFFC_0000)
    stimulus.start(0xB0)
    stimulus.words(words[0xB0])
    stimulus.write(model.REG_THRESHOLD, model.threshold_value(0x0800, limits[0xB1]))
    stimulus.start(0xB1)
    stimulus.words(words[0xB1])
    stimulus.wait_records(1)
    stimulus.idle(200)
    stimulus.write(model.REG_THRESHOLD, model.threshold_value(0x0800, limits[0xB2]))
    stimulus.start(0xB2)
    stimulus.words(words[0xB2])
    stimulus.wait_records(3)
    stimulus.idle(200)
    stimulus.write(model.REG_THRESHOLD, model.threshold_value(0x0800, limits[0xB3]))
    stimulus.start(0xB3)
    stimulus.words(words[0xB3])
    stimulus.end()

    def checks(engine):
        for tag, limit in limits.items():
            found = expect_capped(engine, tag, words[tag], seeds, doppler, limit)
            expect(found == 4, f"tag {tag:#04x} has {found} detections, wanted four")
        writes = events_of(engine, "write")
        expect([write["during"] for write in writes[4:6]] == ["search", "search"],
               f"the RECORDS 3 and 0 writes did not land during searches: {writes[4:6]}")
        expect(len(engine.delivered) == 10, f"{len(engine.delivered)} records, wanted 10")

    return Case("records", "RECORDS 1, 2, 3 and 0 (four) on four bursts of four detections each (1 bin), "
                "hof_ready high. The first THRESHOLD word has every bit above RECORDS set. The WRITEs of RECORDS 3 "
                "and 0 come during the search of a burst with RECORDS 2 and 3, which keeps its own.",
                stimulus, [checks])


def records_write_case():
    stimulus = Stimulus()
    seeds = (0x1C07, 0x0A5A)
    doppler = (0xFF_C000, 0x00_1000, 1)
    first_phases = target_phases(planned(56, 4))
    second_phases = target_phases(planned(60, 2))
    first = four_arrivals(*seeds, doppler[0], first_phases, 1100)
    second = burst_words(*seeds, [Arrival(second_phases[0], doppler[0], 44.0),
                                  Arrival(second_phases[1], doppler[0], 30.0, carrier=1.7)],
                         noise=20.0, seed=1101)

    stimulus.reset()
    stimulus.ready(model.READY_HIGH)
    configure(stimulus, config_values(*seeds, *doppler, records=2))
    stimulus.start(0xC0)
    stimulus.words(first[:1000])
    stimulus.write(model.REG_THRESHOLD, model.threshold_value(0x0800, 1))
    stimulus.words(first[1000:])
    stimulus.idle(1000)

    # hof_ready falls, so the dropped records of C2 and C3 wait at the output while both capped searches fill
    # the queue behind them.
    stimulus.ready(model.READY_LOW)
    stimulus.write(model.REG_THRESHOLD, model.threshold_value(0x0800, 3))
    stimulus.start(0xC1)
    stimulus.words(second[:500])
    stimulus.start(0xC2)
    stimulus.start(0xC3)
    stimulus.words(second[500:])
    stimulus.idle(12000)
    stimulus.start(0xC4)
    stimulus.idle(100)
    stimulus.ready(model.READY_HIGH)
    stimulus.end()

    def checks(engine):
        found = expect_capped(engine, 0xC0, first, seeds, doppler, 2)
        expect(found == 4, f"tag C0 has {found} detections, wanted four")
        found = expect_capped(engine, 0xC1, second, seeds, doppler, 3)
        expect(found == 2, f"tag C1 has {found} detections, wanted two")

        # C2's record leaves its slot for the empty output at the edge where C3's drop arrives, so C3 starts
        # a record of its own.
        for tag in (0xC2, 0xC3):
            expect(records_of(engine, tag, dropped=True) == [model.dropped_record(tag, 1)],
                   f"tag {tag:#04x} must be dropped alone")
        starts = {event["tag"]: event.get("reason") for event in events_of(engine, "start")}
        expect(starts == {0xC0: None, 0xC1: None, 0xC2: "capture running", 0xC3: "capture running",
                          0xC4: None}, f"drop reasons {starts}")
        writes = events_of(engine, "write")
        expect([write["during"] for write in writes[3:5]] == ["capture", "search"],
               f"the RECORDS writes did not land during the capture and the search: {writes[3:5]}")

        # Dropped records at the output do not hold back a START, and C4's capture gets no words.
        unfinished = [event["tag"] for event in events_of(engine, "capture unfinished")]
        expect(unfinished == [0xC4], f"captures left unfinished: {unfinished}")
        expect(not records_of(engine, 0xC4) and not records_of(engine, 0xC4, True), "tag C4 must send nothing")

        # Both searches fill the queue behind the dropped records, which leave first.
        first_delivery = engine.delivered[0][0]
        scans = [cycle for cycle, kind, _ in engine.events if kind == "scan done"]
        expect(len(scans) == 2 and scans[-1] < first_delivery, "both scans must end before hof_ready rises")
        order = [(record.tag, record.dropped) for _, record in engine.delivered[:2]]
        expect(order == [(0xC2, True), (0xC3, True)], f"the dropped records must leave first, not {order}")
        expect(len(engine.delivered) == 6, f"{len(engine.delivered)} records, wanted 6")

    return Case("records_write", "WRITEs of RECORDS during a capture (RECORDS 2 kept) and during the "
                "search (RECORDS 3 for the next START), 1 bin. hof_ready low while both searches send, four "
                "detections capped at two and two detections under RECORDS 3. STARTs on consecutive words "
                "during the capture give a dropped record each (tags C2 and C3, count 1), because C2's leaves "
                "its slot for the empty output as C3's drop arrives. Both wait at the output, so a later START "
                "(C4) finds the slot empty and is accepted, and its capture gets no words.",
                stimulus, [checks])


RECORDS_CASE_BUILDERS = [records_case, records_write_case]


# Faults of one correlator
# Bit 0 of a quad or half sum moves a segment total by at most one a cycle, and the dump drops the six
# lowest bits, so a record shows such a fault only where the fault carries a total across a multiple of 64.
# A lane's code bit also enters its quad sum as the carry of the negation, and a stuck carry moves the
# total by one in about half the cycles.

def fault_energies(words, snapshot, phase, bin_index):
    """Energy of the correlator that tests this phase, and the same with bit 0 of one of its sums or one
    lane's carry faulty."""
    code, *despread = despread_terms(words, snapshot, phase, bin_index)
    terms = dict(zip("IQ", despread))
    totals = {name: values.sum(axis=(1, 2)) for name, values in terms.items()}
    negated = (code < 0).astype(np.int64)
    energies = {}

    def faulty_energy(name, change):
        changed = dict(totals)
        changed[name] = totals[name] + change.sum(axis=1)
        return noncoherent_sums(changed["I"], changed["Q"])[-1]

    for name, values in terms.items():
        sums = [(f"half {half}", values[:, :, 8 * half:8 * half + 8].sum(axis=2)) for half in range(2)]
        sums += [(f"quad {quad}", values[:, :, 4 * quad:4 * quad + 4].sum(axis=2)) for quad in range(4)]
        for label, cycle_sums in sums:
            odd = cycle_sums & 1
            for fault, change in (("inverted", 1 - 2 * odd), ("stuck at 0", -odd), ("stuck at 1", 1 - odd)):
                energies[f"{name} {label} {fault}"] = faulty_energy(name, change)

        for lane in range(model.LANES):
            carry = negated[:, :, lane]
            for fault, change in (("stuck at 0", -carry), ("stuck at 1", 1 - carry)):
                energies[f"{name} carry {lane} {fault}"] = faulty_energy(name, change)
    return noncoherent_sums(totals["I"], totals["Q"])[-1], energies


# Hand-off to a receiver that raises hof_ready only while hof_valid is high
# The same burst carries the correlator targets whose faults the check below holds to the records.

def ready_follows_valid_case():
    stimulus = Stimulus()
    seeds = (0x0D1E, 0x1357)
    start, step = 0x00_1000, 0x00_1000
    targets = [(4, 15), (3, 35), (6, 33), (0, 18)]
    phases = target_phases(targets)

    # The noise seed is one of the few that let every fault below reach the records.
    words = burst_words(*seeds, [Arrival(phase, start, amplitude, carrier=0.7 * index)
                                 for index, (phase, amplitude) in enumerate(zip(phases, (48.0, 38.0, 30.0, 24.0)))],
                        noise=20.0, seed=1326)
    snapshot = model.Config(*seeds, start, step, 1).snapshot(0xD0)

    stimulus.reset()
    stimulus.ready(model.READY_FOLLOWS_VALID)
    configure(stimulus, config_values(*seeds, start, step, 1))
    stimulus.start(0xD0)
    stimulus.words(words[:1000])
    stimulus.start(0xD1)
    stimulus.words(words[1000:])
    stimulus.end()

    def checks(engine):
        starts = {event["tag"]: event.get("reason") for event in events_of(engine, "start")}
        expect(starts == {0xD0: None, 0xD1: "capture running"}, f"drop reasons {starts}")
        expect_detections(engine, 0xD0, [(phase, 0) for phase in phases])
        searched = records_of(engine, 0xD0)
        expect([(record.rank, record.last) for record in searched] == [(rank, rank == 3) for rank in range(4)],
               f"tag D0 ranks {[str(record) for record in searched]}")

        # Correlator faults
        for target, phase, record in zip(targets, phases, searched):
            energy, faulty = fault_energies(words, snapshot, phase, 0)
            expect(energy == record.energy, f"phase {phase}: correlator energy {energy}, record {record}")

            # An inverted bit moves a total far less than a stuck one, so only the first target's half sums
            # are held to it.
            hidden = [fault for fault, value in faulty.items()
                      if value == energy and ("stuck" in fault or target == targets[0] and "half" in fault)]
            expect(not hidden, f"correlator {target} at phase {phase} hides {hidden}")

        # Nothing is offered before the drop, so hof_ready has never been high when its record leaves.
        records = [record for _, record in engine.delivered]
        expect(records == [model.dropped_record(0xD1, 1)] + searched,
               f"records {[str(record) for record in records]}, wanted D1 dropped and then D0's")
        scans = [cycle for cycle, kind, _ in engine.events if kind == "scan done"]
        expect(engine.delivered[0][0] < scans[0], "the dropped record must leave before the scan ends")

    testers = ", ".join(f"u_tile_{tile} correlator {local}" for tile, local in targets[:-1])
    testers += f" and u_tile_{targets[-1][0]} correlator {targets[-1][1]}"
    return Case("ready_follows_valid", "hof_ready equal to hof_valid from the first cycle (ready mode 4), so it "
                "is high only while a record is offered, which a valid/ready receiver may do. One burst (1 bin) "
                f"with detections at phases {', '.join(map(str, phases))}, tested by {testers}, and a START "
                "between its words 1,000 and 1,001, dropped during the capture while nothing is offered (tag "
                "D1, count 1). The dropped record leaves first, and the search's four records follow. Bit 0 of "
                "any quad or half sum of the four correlators or any lane's carry stuck at 0 or 1, or bit 0 of "
                "a half sum of the first inverted, changes a record.",
                stimulus, [checks])


HANDOFF_CASE_BUILDERS = [ready_follows_valid_case]


# Checking and writing

def outcome(engine):
    """What the testbench can see: each tag's records in order, and each START's fate."""
    per_tag = {}
    for _, record in engine.delivered:
        per_tag.setdefault((record.tag, record.dropped), []).append(record.value)
    decisions = [(kind, details.get("tag"), details.get("outcome"), details.get("during"))
                 for _, kind, details in engine.events if kind in ("start", "reset")]
    return per_tag, decisions


def run_case(case, cache):
    engines = [model.replay(case.stimulus.entries, CORRELATORS, timing, cache) for timing in VARIANTS]
    reference = outcome(engines[0])
    for timing, engine in zip(VARIANTS[1:], engines[1:]):
        if outcome(engine) != reference:
            raise AssertionError(f"{case.name}: outcome depends on timing ({timing})")
    for check in case.checks:
        for engine in engines:
            check(engine)
    return engines[0]


def write_case(directory, case, engine):
    directory.mkdir(parents=True, exist_ok=True)
    with open(directory / "stim.hex", "w") as stream:
        for entry in case.stimulus.entries:
            stream.write(model.encode_entry(*entry) + "\n")
    with open(directory / "expect.hex", "w") as stream:
        for _, record in engine.delivered:
            stream.write(f"{record.value:016x}\n")


def reported_correlators(engines):
    """(tile, local index) of every correlator whose phase a detection reports, outside the overlap."""
    reported = set()
    for engine in engines:
        for _, record in engine.delivered:
            testers = tested_by(record.phase)
            if record.detection and len(testers) == 1:
                reported.add(testers[0])
    return reported


def check_reach(reported):
    missing = sorted(set(range(CORRELATORS)) - {local for _, local in reported})
    if missing:
        raise AssertionError(f"no detection falls on local correlators {missing}")


def readme_text(rows, reported):
    lines = [
        "Testbench cases",
        "===============",
        "",
        f"These files are generated by ``{COMMAND}`` from the reference model",
        f"(model/acq_model.py) with N = {CORRELATORS}. Do not edit them by hand. The generator",
        "uses fixed seeds and writes the same bytes on every run, and",
        f"``{COMMAND} --check`` compares a fresh set with the committed one",
        "byte for byte, except for the expected records of the locked cases.",
        "",
        "Each case directory holds ``stim.hex`` (one command per line, 24 hex digits)",
        "and ``expect.hex`` (one record per line, 16 hex digits, in the order the",
        "model hands them off). Each case is replayed by the model under three",
        "timing assumptions (search start latency, search tail within 1,500 cycles",
        "either way, queue depth 4 to 6, hand-off spacing), and the generator fails",
        "if any record or any accept or drop decision changes between them.",
        "",
    ]
    lines += textwrap.wrap(
        f"The stimulus and expected records of {', '.join(LOCKED_CASES[:-1])}, and the stimulus of "
        f"{LOCKED_CASES[-1]}, are locked, because the released testbench runs them as they are. The "
        "testbench matches each record that it receives with the first unmatched expected record of the "
        "same tag and kind (search or dropped), so the order between tags does not matter to it. For a "
        "locked expect.hex the check therefore also accepts an order between tags that differs from the "
        "model's, as long as each tag's records, and the dropped records among themselves, come in the "
        "model's order. It prints a line naming every such file.", 78)
    lines += [
        "",
        "stall/expect.hex is locked and keeps the earlier model's order between",
        "tags, with the dropped record (tag 54, count 255) first. The engine hands",
        "that record off third, after the two search records of tag 50 that its",
        "output stage already holds when hof_ready rises, and the model does the",
        "same.",
        "",
        "The cycle count is the model's estimate of the run's length up to END. The",
        "search figure is the model's estimate of the longest MARK-to-last-record",
        "interval, where the case has MARK entries.",
        "",
        "A fault inside one correlator shows only where a reported record comes",
        "from that correlator. The detections fall on every local index of the",
        f"tile and on {len(reported)} of the {8 * CORRELATORS} correlators, and the generator fails",
        "if a local index is left out.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 10 60 8 10 10",
        "",
        "   * - case",
        "     - content",
        "     - records",
        "     - cycles",
        "     - search figure",
    ]
    for name, summary, records, cycles, figure in rows:
        lines += [f"   * - {name}", f"     - {summary}", f"     - {records}", f"     - {cycles:,}",
                  f"     - {figure:,}" if figure else "     -"]
    return "\n".join(lines) + "\n"


def generate(output):
    cache = {}
    rows = []
    engines = []
    for builder in CASE_BUILDERS + RECORDS_CASE_BUILDERS + HANDOFF_CASE_BUILDERS:
        case = builder()
        engine = run_case(case, cache)
        engines.append(engine)
        write_case(output / case.name, case, engine)
        figures = engine.search_figure()
        rows.append((case.name, case.summary, len(engine.delivered), engine.now,
                     max(figures.values()) if figures else None))
        print(f"{case.name:19s} {len(case.stimulus.entries):6d} entries {len(engine.delivered):3d} records"
              f" {engine.now:8d} cycles")
    reported = reported_correlators(engines)
    check_reach(reported)
    print(f"detections on {len(reported)} correlators")
    (output / "README.rst").write_text(readme_text(rows, reported))


# Locked files
# The released testbench runs these as they are. Its matching takes each record against the first unmatched
# expectation of the same tag and kind, so a locked expect.hex may keep another order between tags.

LOCKED_CASES = ["workload", "detect", "nodetect", "config", "drops", "stall", "reset", "small", "random",
                "records", "records_write"]
LOCKED_FILES = ({f"{case}/{name}" for case in LOCKED_CASES for name in ("stim.hex", "expect.hex")}
                - {"records_write/expect.hex"})


def record_values(path):
    lines = path.read_text().split("\n")
    if lines[-1]:
        raise ValueError(f"{path}: no newline at the end")
    values = []
    for number, line in enumerate(lines[:-1], 1):
        if not re.fullmatch(r"[0-9a-f]{16}", line):
            raise ValueError(f"{path}: line {number} is not a record")
        values.append(int(line, 16))
    return values


def record_streams(values):
    """Records per (tag, dropped), and the dropped records alone, each in file order."""
    per_tag = {}
    for value in values:
        per_tag.setdefault((value >> 56, value >> 51 & 1), []).append(value)
    return per_tag, [value for value in values if value >> 51 & 1]


def same_per_tag(fresh, committed):
    try:
        return record_streams(record_values(fresh)) == record_streams(record_values(committed))
    except ValueError:
        return False


def compare(generated, committed):
    """Files that differ, and locked expect.hex files that differ only in the order between tags."""
    differences = []
    reordered = []
    for path in sorted(generated.rglob("*")):
        if path.is_file():
            name = path.relative_to(generated).as_posix()
            twin = committed / name
            if twin.is_file() and filecmp.cmp(path, twin, shallow=False):
                continue
            if name in LOCKED_FILES and path.name == "expect.hex" and twin.is_file() and same_per_tag(path, twin):
                reordered.append(name)
            else:
                differences.append(name)
    return differences, reordered


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    parser.add_argument("--check", action="store_true", help="compare a fresh set with the one in --out")
    options = parser.parse_args(argv)

    if not options.check:
        generate(options.out)
        return 0

    with tempfile.TemporaryDirectory() as scratch:
        generate(Path(scratch))
        differences, reordered = compare(Path(scratch), options.out)
    for name in reordered:
        print(f"order between tags differs from the model's: {name} (locked, each tag's records match)")
    for name in differences:
        print(f"differs: {name}")
    print("cases up to date" if not differences else f"{len(differences)} files differ")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
