"""Checks of the reference model against the specification's rules and worked examples."""

import math
import sys
from decimal import ROUND_HALF_UP, Decimal
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))

import acq_model as model  # noqa: E402
import gen_cases  # noqa: E402

EVEN_SIZES = range(16, 41, 2)


def noise_words(seed, sigma=30.0):
    rng = np.random.default_rng(seed)
    samples = np.clip(np.rint(rng.normal(0.0, sigma, (model.SAMPLES_PER_BANK, 2))), -127, 127).astype(np.int8)
    return [int(word) for word in samples.reshape(-1).view("<u8")]


# Slow reference, written per cycle and lane as the hardware sees it

def step_lfsr(state, taps):
    feedback = 0
    for tap in taps:
        feedback ^= state >> tap & 1
    return state >> 1 | feedback << 12


def chip_stream(seed_a, seed_b):
    state_a, state_b = seed_a, seed_b
    while True:
        yield (state_a ^ state_b) & 1
        state_a = step_lfsr(state_a, (0, 1, 3, 4))
        state_b = step_lfsr(state_b, (0, 1, 6, 7))


def table_entry(value):
    return int(Decimal(value).quantize(Decimal(1), rounding=ROUND_HALF_UP))


SLOW_COSINE = [table_entry(63 * math.cos(2 * math.pi * k / 256)) for k in range(256)]
SLOW_SINE = [table_entry(63 * math.sin(2 * math.pi * k / 256)) for k in range(256)]


def round_saturate(product):
    magnitude = (abs(product) + 512) // 1024
    return max(-7, min(7, magnitude if product >= 0 else -magnitude))


def signed_byte(value):
    return value - 256 if value & 0x80 else value


def slow_energies(words, snapshot, correlators, bin_index, group, selected):
    span = 8 * correlators
    offset = min(span * group, 2048 - span)
    increment = (snapshot.doppler_start + bin_index * snapshot.doppler_step) % (1 << 24)

    # Preload 4N + 8 chips, then eight new chips per cycle.
    chips = chip_stream(snapshot.seed_a, snapshot.seed_b)
    half_chips = []
    for _ in range(4 * correlators + 8):
        chip = next(chips)
        half_chips += [chip, chip]
    window = half_chips[1:]

    accumulators = {j: [0, 0] for j in selected}
    totals = {j: 0 for j in selected}
    for cycle in range(384):
        if cycle:
            fresh = []
            for _ in range(8):
                chip = next(chips)
                fresh += [chip, chip]
            window = window[16:] + fresh
        assert len(window) == span + 15

        for lane in range(16):
            sample = offset + span + 16 * cycle + lane
            part = words[sample // 4] >> 16 * (sample % 4)
            value_i = signed_byte(part & 0xFF)
            value_q = signed_byte(part >> 8 & 0xFF)
            phase = increment * (16 * cycle + lane) % (1 << 24)
            cosine = SLOW_COSINE[phase >> 16]
            sine = SLOW_SINE[phase >> 16]
            rotated_i = round_saturate(value_i * cosine + value_q * sine)
            rotated_q = round_saturate(value_q * cosine - value_i * sine)
            for j in selected:
                tile, local = divmod(j, correlators)
                tile_code = window[correlators * (7 - tile):correlators * (7 - tile) + correlators + 15]
                sign = -1 if tile_code[correlators - 1 - local + lane] else 1
                accumulators[j][0] += sign * rotated_i
                accumulators[j][1] += sign * rotated_q

        if cycle % 128 == 127:
            for j in selected:
                dump_i, dump_q = accumulators[j]
                energy = (dump_i >> 6) ** 2 + (dump_q >> 6) ** 2
                totals[j] = energy if cycle == 127 else min(totals[j] + energy, (1 << 24) - 1)
                accumulators[j] = [0, 0]
    return [totals[j] for j in selected]


# Spreading code

def test_lfsr_periods():
    assert model.lfsr_period(1, model.LFSR_A_TAPS) == 8191
    assert model.lfsr_period(1, model.LFSR_B_TAPS) == 8191


def test_first_chip_is_seed_bit_zero():
    assert list(model.lfsr_bits(0b1_0110_0000_0101, model.LFSR_A_TAPS, 3)) == [1, 0, 1]


# Derotation

def test_derotation_example():
    rotated_i, rotated_q = model.derotate(np.array(100), np.array(-20), np.array(0))
    assert (int(rotated_i), int(rotated_q)) == (6, -1)


def test_tables_match_formula():
    assert list(model.COSINE) == SLOW_COSINE
    assert list(model.SINE) == SLOW_SINE
    assert max(map(abs, SLOW_COSINE + SLOW_SINE)) == 63


def test_rounding_and_saturation():
    products = np.array([511, 512, -512, -1535, -1536, 127 * 63, -127 * 63])
    assert list(model.quantize(products)) == [0, 1, -1, -1, -2, 7, -7]


# Pass arithmetic

def test_group_example_at_32():
    correlators = 32
    indices = model.pass_sample_indices(correlators)[3]
    assert model.group_offsets(correlators)[3] == 768
    assert list(indices) == list(range(1024, 7168))
    assert (indices[0] // 4, indices[-1] // 4) == (256, 1791)

    correlator = 40
    assert divmod(correlator, correlators) == (1, 8)
    assert model.group_offsets(correlators)[3] + correlator == 808
    chips = model.code_chips(1, 1, 4096)
    expected = 1 - 2 * chips[np.arange(216, 6360) >> 1].astype(np.int32)
    assert np.array_equal(model.code_matrix(1, 1, correlators)[correlator], expected)


@pytest.mark.parametrize("correlators", EVEN_SIZES)
def test_pass_schedule(correlators):
    span = 8 * correlators
    indices = model.pass_sample_indices(correlators)
    for group_samples in indices:
        assert group_samples[0] % 16 == 0
        words = group_samples.reshape(384, 16) // 4
        first = words[:, 0]
        assert np.all(first % 4 == 0)
        for lane_word in range(4):
            assert np.all(words[:, 4 * lane_word:4 * lane_word + 4] == (first + lane_word)[:, None])
        assert np.all((first + 3) // 8 == first // 8)
        assert group_samples[-1] <= 8191

    phases = set()
    for offset in model.group_offsets(correlators):
        phases.update(range(offset, offset + span))
    assert phases == set(range(2048))


@pytest.mark.parametrize("correlators", EVEN_SIZES)
def test_every_half_chip_is_valid(correlators):
    half_chip = model.half_chips(correlators)
    assert half_chip.shape == (8 * correlators, 6144)
    assert half_chip.min() == 1
    assert half_chip.max() == 8 * correlators + 6143


@pytest.mark.parametrize("correlators", [15, 17, 31, 33, 39, 41])
def test_odd_size_rejected(correlators):
    with pytest.raises(ValueError):
        model.group_count(correlators)
    with pytest.raises(ValueError):
        model.Engine(correlators)


def test_search_cycles():
    assert model.pass_cycles(32, 64) == 196_608
    assert model.pass_cycles(16, 64) == 393_216
    assert model.search_cycles(32, 64) == 196_608 + 16 + 288 + 2100


def test_cycles_command(capsys):
    model.main(["cycles", "--correlators", "32", "--bins", "64"])
    assert "pass_cycles 196608" in capsys.readouterr().out.splitlines()


# Correlation

@pytest.mark.parametrize("correlators, bin_index, group, selected", [
    (32, 1, 3, [0, 1, 40, 255]),
    (32, 0, 7, [0, 131, 254]),
    (24, 1, 10, [0, 63, 64, 191]),
])
def test_fast_path_matches_slow_loop(correlators, bin_index, group, selected):
    snapshot = model.Config(0x0ACE, 0x1357, 0xFF_3A71, 0x00_2C93, 2).snapshot(0)
    words = gen_cases.burst_words(0x0ACE, 0x1357, [
        gen_cases.Arrival(model.group_offsets(correlators)[group] + selected[1], 0xFF_3A71, 60.0)],
        noise=30.0, seed=11)
    sample_i, sample_q = model.unpack_samples(words)
    fast = model.pass_energies(sample_i, sample_q, snapshot, correlators)[bin_index, group, selected]
    assert list(fast) == slow_energies(words, snapshot, correlators, bin_index, group, selected)


def test_unpacking_order():
    word = 0x7F81_0102_FF80_0A05
    sample_i, sample_q = model.unpack_samples([word])
    assert list(sample_i) == [5, -128, 2, -127]
    assert list(sample_q) == [10, -1, 1, 127]


# Tally and threshold

def test_tally_keeps_earlier_bin_on_tie():
    correlators = 32
    energies = np.full((3, 8, 256), 50, dtype=np.int64)
    energies[1, 0, 5] = 50
    energies[1, 0, 6] = 51
    energies[2, 0, 6] = 51
    best, best_bin = model.tally(energies, correlators)
    assert (best[5], best_bin[5]) == (50, 0)
    assert (best[6], best_bin[6]) == (51, 1)


def three_peaks():
    energy = np.full(2048, 10, dtype=np.int64)
    energy[699:702] = [10_000, 40_000, 10_000]
    energy[1499:1502] = [750, 3_000, 750]
    energy[299:302] = [600, 2_500, 600]
    return energy


def test_three_peak_case():
    energy = three_peaks()
    assert model.ranked_candidates(energy)[:3] == [700, 1500, 300]
    records = model.scan_records(0x10, 0x0800, energy, np.zeros(2048, dtype=np.int64))
    assert [(record.phase, record.rank, record.detection, record.last) for record in records] == [
        (700, 0, True, False), (1500, 1, True, False), (300, 2, True, True)]


def test_local_maximum_edges_and_ties():
    energy = np.zeros(2048, dtype=np.int64)
    energy[0] = 9
    energy[2047] = 9
    energy[1000:1002] = [9, 9]
    assert list(model.local_maxima(energy)) == [0, 1000, 2047]
    assert model.ranked_candidates(energy) == [0, 1000, 2047]


def four_peaks():
    energy = three_peaks()
    energy[1099:1102] = [500, 2_000, 500]
    return energy


@pytest.mark.parametrize("records, sent", [(1, 1), (2, 2), (3, 3), (0, 4)])
def test_records_caps_detections(records, sent):
    records_out = model.scan_records(0x10, 0x0800, four_peaks(), np.zeros(2048, dtype=np.int64),
                                     model.record_limit(records))
    assert [(record.phase, record.rank, record.detection, record.last) for record in records_out] == [
        (phase, rank, True, rank == sent - 1) for rank, phase in enumerate([700, 1500, 300, 1100][:sent])]


@pytest.mark.parametrize("records", range(4))
def test_records_above_detections(records):
    records_out = model.scan_records(0x10, 0x0800, three_peaks(), np.zeros(2048, dtype=np.int64),
                                     model.record_limit(records))
    sent = min(model.record_limit(records), 3)
    assert [(record.rank, record.last) for record in records_out] == [(rank, rank == sent - 1)
                                                                      for rank in range(sent)]


@pytest.mark.parametrize("records", range(4))
def test_records_without_detection(records):
    snapshot = model.Config(0x0321, 0x1F00, 0x10_0000, 0x1000, 2, records=records).snapshot(0x20)
    records_out = model.search(noise_words(5), snapshot)
    assert [(record.rank, record.detection, record.last) for record in records_out] == [(0, False, True)]


def test_no_detection_gives_one_record():
    snapshot = model.Config(0x0321, 0x1F00, 0x10_0000, 0x1000, 2).snapshot(0x20)
    records = model.search(noise_words(5), snapshot)
    assert len(records) == 1
    assert (records[0].rank, records[0].detection, records[0].last) == (0, False, True)


def test_record_layout():
    record = model.Record(tag=0xA5, rank=2, detection=True, last=True, phase=2047, bin=63, energy=0xFF_FFFF)
    assert record.value == 0xA5B0_07FF_3FFF_FFFF
    assert model.Record.from_value(record.value) == record
    assert model.dropped_record(0x44, 300).value == 0x4418_0000_0000_00FF


# Packets, capture and hand-off

def feed(engine, values, start_edge=10):
    edge = start_edge
    for value in values:
        engine.word(edge, value)
        edge += 1
    return edge


def test_register_writes_and_clamp():
    engine = model.Engine()
    assert engine.config == model.Config(1, 1, 0xFE_0000, 0x1000, 64, 0x0800)
    for bins, clamped in ((0, 1), (1, 1), (64, 64), (100, 64), (127, 64)):
        engine = model.Engine()
        feed(engine, [model.header(model.OP_WRITE, model.REG_DOPPLER), model.doppler_value(0, 0, bins),
                      model.header(model.OP_START, 7)])
        assert engine.banks[0].snapshot.bins == clamped


@pytest.mark.parametrize("records", range(4))
def test_threshold_write_sets_records(records):
    engine = model.Engine()
    assert engine.config.records == 0
    value = 0xFFFF_FFFF_FFFC_0000 | model.threshold_value(0x0A80, records)
    feed(engine, [model.header(model.OP_WRITE, model.REG_THRESHOLD), value, model.header(model.OP_START, 3)])
    assert (engine.config.threshold, engine.config.records) == (0x0A80, records)
    assert engine.banks[0].snapshot.records == (records or 4)


def test_records_copy_taken_at_start():
    engine = model.Engine()
    edge = feed(engine, [model.header(model.OP_WRITE, model.REG_THRESHOLD), model.threshold_value(0x0800, 1),
                         model.header(model.OP_START, 1)] + [0] * 100)
    edge = feed(engine, [model.header(model.OP_WRITE, model.REG_THRESHOLD), model.threshold_value(0x0800, 3)]
                + [0] * 1948, edge)
    assert engine.banks[0].state == "full"
    feed(engine, [model.header(model.OP_START, 2)], edge)
    assert [bank.snapshot.records for bank in engine.banks] == [1, 3]


def test_write_data_is_never_a_command():
    engine = model.Engine()
    feed(engine, [model.header(model.OP_WRITE, 0x05), model.header(model.OP_START, 9),
                  model.header(0x07, 0), model.header(model.OP_WRITE, model.REG_THRESHOLD), 0x1234])
    assert engine.capture is None
    assert engine.config == model.Config(threshold=0x1234)


def test_headers_are_not_captured():
    engine = model.Engine()
    edge = feed(engine, [model.header(model.OP_START, 1)] + [0] * 10
                + [model.header(model.OP_WRITE, 0), 0x0005_0003, model.header(0x09, 0)])
    assert len(engine.banks[0].words) == 10
    assert (engine.config.seed_a, engine.config.seed_b) == (3, 5)
    feed(engine, [0] * 2038, edge)
    assert engine.banks[0].state == "full"


def test_dropped_count_saturates():
    engine = model.Engine()
    engine.set_ready(0, model.READY_LOW)
    feed(engine, [model.header(model.OP_START, tag & 0xFF) for tag in range(1, 302)])
    engine.set_ready(400, model.READY_HIGH)
    engine.finish()

    # Drops 2 and 3 each leave the slot for the empty output stage, and the other 298 share the slot.
    assert [record for _, record in engine.delivered] == [
        model.dropped_record(2, 1), model.dropped_record(3, 1), model.Record(tag=4, dropped=True, energy=255)]


# Output stage of two records

def test_drop_in_stall_is_offered_at_once():
    engine = model.Engine()
    engine.set_ready(0, model.READY_LOW)
    feed(engine, [model.header(model.OP_START, 1), model.header(model.OP_START, 2)])
    engine.advance(20)
    assert engine.dropped is None
    assert [record for _, record in engine.output] == [model.dropped_record(2, 1)]

    feed(engine, [model.header(model.OP_START, 3)], 30)
    engine.advance(40)
    assert [record for _, record in engine.output] == [model.dropped_record(2, 1), model.dropped_record(3, 1)]
    engine.set_ready(50, model.READY_HIGH)
    engine.finish()
    assert [record for _, record in engine.delivered] == [model.dropped_record(2, 1), model.dropped_record(3, 1)]


def test_six_drops_in_a_stall_form_three_records():
    engine = model.Engine()
    engine.set_ready(0, model.READY_LOW)
    edge = feed(engine, [model.header(model.OP_START, 0x20)] + [0] * 100)
    feed(engine, [model.header(model.OP_START, tag) for tag in range(0x21, 0x27)], edge)
    engine.advance(edge + 20)
    assert [record for _, record in engine.output] == [model.dropped_record(0x21, 1), model.dropped_record(0x22, 1)]
    assert engine.dropped["tag"] == 0x23 and engine.dropped["count"] == 4


def test_dropped_record_at_output_does_not_block_start():
    engine = model.Engine()
    engine.set_ready(0, model.READY_LOW)
    edge = feed(engine, [model.header(model.OP_START, 1), model.header(model.OP_START, 2)] + [0] * 2048)
    feed(engine, [model.header(model.OP_START, 3)], edge + 10)
    assert engine.capture == 1
    assert engine.banks[1].snapshot.tag == 3
    assert [record for _, record in engine.output] == [model.dropped_record(2, 1)]


def test_drops_merge_while_two_records_are_held():
    engine = model.Engine()
    engine.set_ready(0, model.READY_LOW)
    edge = feed(engine, [model.header(model.OP_START, 1), model.header(model.OP_START, 2)])
    edge = feed(engine, [model.header(model.OP_START, 3)], edge + 10)
    for tag in (4, 5, 6):
        edge = feed(engine, [model.header(model.OP_START, tag)], edge + 10)
    assert len(engine.output) == model.OUTPUT_DEPTH
    assert engine.dropped == {"tag": 4, "count": 3, "cycle": 33}

    # The capture ends, and a START still finds the record in its slot.
    edge = feed(engine, [0] * 2048, edge + 10)
    feed(engine, [model.header(model.OP_START, 7)], edge + 10)
    assert engine.events[-1][2] == {"tag": 7, "outcome": "dropped", "reason": "dropped record in its slot"}
    assert engine.dropped["count"] == 4

    engine.set_ready(edge + 20, model.READY_HIGH)
    engine.finish()
    assert [record for _, record in engine.delivered if record.dropped] == [
        model.dropped_record(2, 1), model.dropped_record(3, 1), model.dropped_record(4, 4)]


def test_ready_follows_valid_takes_every_record():
    engine = model.Engine()
    engine.set_ready(0, model.READY_LOW)
    feed(engine, [model.header(model.OP_START, tag) for tag in range(1, 10)])
    engine.set_ready(100, model.READY_FOLLOWS_VALID)
    engine.finish()
    assert [(cycle, record) for cycle, record in engine.delivered] == [
        (101, model.dropped_record(2, 1)), (102, model.dropped_record(3, 1)), (103, model.dropped_record(4, 6))]


def test_replay_takes_ready_mode_four():
    entries = [(model.CMD_RESET, 0, 8), (model.CMD_READY, 0, 0x5EED << 16 | model.READY_FOLLOWS_VALID),
               (model.CMD_WORD, 2, model.header(model.OP_START, 1)),
               (model.CMD_WORD, 0, model.header(model.OP_START, 2)), (model.CMD_END, 0, 0)]
    engine = model.replay(entries)
    assert engine.ready_mode == model.READY_FOLLOWS_VALID
    assert [record for _, record in engine.delivered] == [model.dropped_record(2, 1)]


@pytest.mark.parametrize("argument", [5, 7, 0x0C, 0x0104])
def test_unknown_ready_mode_refused(argument):
    entries = [(model.CMD_RESET, 0, 8), (model.CMD_READY, 0, argument), (model.CMD_END, 0, 0)]
    with pytest.raises(model.ModelError, match="unknown ready mode"):
        model.replay(entries)
    with pytest.raises(model.ModelError):
        model.Engine().set_ready(0, argument)
    with pytest.raises(ValueError):
        gen_cases.Stimulus().ready(argument)


def test_words_before_third_edge_after_reset_are_ignored():
    engine = model.Engine()
    engine.reset(1, 9)
    engine.word(11, model.header(model.OP_START, 1))
    engine.word(12, model.header(model.OP_START, 2))
    assert engine.banks[0].snapshot.tag == 2


# Generated cases

def test_cases_are_current():
    assert gen_cases.main(["--check"]) == 0


# Order between tags in locked expect.hex files

SEARCH_50 = [model.Record(tag=0x50, rank=rank, detection=True, last=rank == 1, phase=rank).value for rank in range(2)]
DROPPED_54 = model.dropped_record(0x54, 255).value
DROPPED_81 = model.dropped_record(0x81, 1).value


def write_records(directory, name, values):
    path = directory / name
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("".join(f"{value:016x}\n" for value in values))


@pytest.mark.parametrize("name, committed, differs, reordered", [
    ("stall/expect.hex", SEARCH_50 + [DROPPED_54, DROPPED_81], [], []),
    ("stall/expect.hex", [DROPPED_54] + SEARCH_50 + [DROPPED_81], [], ["stall/expect.hex"]),
    ("stall/expect.hex", [DROPPED_54] + SEARCH_50[::-1] + [DROPPED_81], ["stall/expect.hex"], []),
    ("stall/expect.hex", [DROPPED_81] + SEARCH_50 + [DROPPED_54], ["stall/expect.hex"], []),
    ("stall/expect.hex", [DROPPED_54] + SEARCH_50, ["stall/expect.hex"], []),
    ("stall/stim.hex", [DROPPED_54] + SEARCH_50 + [DROPPED_81], ["stall/stim.hex"], []),
    ("records_write/expect.hex", [DROPPED_54] + SEARCH_50 + [DROPPED_81], ["records_write/expect.hex"], []),
    ("ready_follows_valid/expect.hex", [DROPPED_54] + SEARCH_50 + [DROPPED_81],
     ["ready_follows_valid/expect.hex"], []),
])
def test_only_locked_records_may_change_order_between_tags(tmp_path, name, committed, differs, reordered):
    write_records(tmp_path / "fresh", name, SEARCH_50 + [DROPPED_54, DROPPED_81])
    write_records(tmp_path / "committed", name, committed)
    assert gen_cases.compare(tmp_path / "fresh", tmp_path / "committed") == (differs, reordered)


@pytest.mark.parametrize("text", [
    f"{DROPPED_54:016x}\n{SEARCH_50[0]:016x}\n{SEARCH_50[1]:016x}",
    f"{DROPPED_54:016x}\nxx\n{SEARCH_50[0]:016x}\n{SEARCH_50[1]:016x}\n",
])
def test_unreadable_locked_records_differ(tmp_path, text):
    write_records(tmp_path / "fresh", "stall/expect.hex", SEARCH_50 + [DROPPED_54])
    (tmp_path / "committed" / "stall").mkdir(parents=True)
    (tmp_path / "committed" / "stall" / "expect.hex").write_text(text)
    assert gen_cases.compare(tmp_path / "fresh", tmp_path / "committed") == (["stall/expect.hex"], [])
