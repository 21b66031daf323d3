#!/usr/bin/env python3
"""Bit-exact reference model of the acquisition engine, with event-level timing."""

import argparse
import math
import sys
from dataclasses import dataclass, field, replace

import numpy as np

# Geometry
WORDS_PER_BANK = 2048
SAMPLES_PER_BANK = 8192
PHASES = 2048
PASS_CYCLES = 384
LANES = 16
SEGMENTS = 3
SEGMENT_SAMPLES = 2048
PASS_SAMPLES = SEGMENTS * SEGMENT_SAMPLES
BIN_LIMIT = 64
TOP_RECORDS = 4

# Arithmetic limits
PHASE_MASK = (1 << 24) - 1
ENERGY_MAX = (1 << 24) - 1
SAMPLE_LIMIT = 7
DUMP_SHIFT = 6
DROP_COUNT_MAX = 255

# Packets and registers
HEADER_PATTERN = 0x8080_8080_8080
OP_WRITE = 0x01
OP_START = 0x02
REG_CODE_SEED = 0x00
REG_DOPPLER = 0x01
REG_THRESHOLD = 0x02

LFSR_A_TAPS = (0, 1, 3, 4)
LFSR_B_TAPS = (0, 1, 6, 7)
LFSR_MASK = (1 << 13) - 1

# Stimulus commands shared with the testbench
CMD_WORD = 0x00
CMD_RESET = 0x01
CMD_READY = 0x02
CMD_IDLE = 0x03
CMD_WAIT_RECORDS = 0x04
CMD_MARK = 0x05
CMD_END = 0xFF

READY_HIGH = 0
READY_LOW = 1
READY_TOGGLE = 2
READY_RANDOM = 3
READY_FOLLOWS_VALID = 4
READY_MODES = (READY_HIGH, READY_LOW, READY_TOGGLE, READY_RANDOM, READY_FOLLOWS_VALID)

# Records offered on hof_data plus the one behind it
OUTPUT_DEPTH = 2


# Sizing

def check_correlators(correlators):
    if correlators % 2 or not 16 <= correlators <= 40:
        raise ValueError(f"CORRELATORS must be even and within 16 to 40, not {correlators}")


def group_count(correlators):
    check_correlators(correlators)
    return -(-PHASES // (8 * correlators))


def group_offsets(correlators):
    span = 8 * correlators
    return [min(span * group, PHASES - span) for group in range(group_count(correlators))]


def clamp_bins(bins):
    return min(max(bins, 1), BIN_LIMIT)


def preload_cycles(correlators):
    return correlators // 2 + 1


def pass_cycles(correlators, bins):
    return clamp_bins(bins) * group_count(correlators) * PASS_CYCLES


def tail_cycles(correlators):
    return correlators // 2 + 9 * correlators + 2100


def search_cycles(correlators, bins):
    return pass_cycles(correlators, bins) + tail_cycles(correlators)


# Spreading code

def lfsr_bits(seed, taps, count):
    state = seed & LFSR_MASK
    bits = np.empty(count, dtype=np.uint8)
    for index in range(count):
        bits[index] = state & 1
        feedback = 0
        for tap in taps:
            feedback ^= (state >> tap) & 1
        state = (state >> 1) | (feedback << 12)
    return bits


def lfsr_period(seed, taps):
    state = seed & LFSR_MASK
    for step in range(1, LFSR_MASK + 2):
        feedback = 0
        for tap in taps:
            feedback ^= (state >> tap) & 1
        state = (state >> 1) | (feedback << 12)
        if state == seed & LFSR_MASK:
            return step
    return None


def code_chips(seed_a, seed_b, count):
    return lfsr_bits(seed_a, LFSR_A_TAPS, count) ^ lfsr_bits(seed_b, LFSR_B_TAPS, count)


# Derotation

def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def trig_tables():
    cosine = []
    sine = []
    for index in range(256):
        angle = 2 * math.pi * index / 256
        for table, value in ((cosine, 63 * math.cos(angle)), (sine, 63 * math.sin(angle))):
            # A product this close to a half would round by floating-point luck.
            if abs(abs(value) % 1 - 0.5) < 1e-6:
                raise ArithmeticError(f"table entry {index} is too close to a half")
            table.append(round_half_away(value))
    return np.array(cosine, dtype=np.int64), np.array(sine, dtype=np.int64)


COSINE, SINE = trig_tables()


def quantize(product):
    magnitude = (np.abs(product) + 512) >> 10
    return np.clip(np.sign(product) * magnitude, -SAMPLE_LIMIT, SAMPLE_LIMIT)


def derotate(sample_i, sample_q, phase):
    index = np.asarray(phase) >> 16
    cosine = COSINE[index]
    sine = SINE[index]
    rotated_i = quantize(sample_i * cosine + sample_q * sine)
    rotated_q = quantize(sample_q * cosine - sample_i * sine)
    return rotated_i, rotated_q


def bin_increment(start, step, bin_index):
    return (start + bin_index * step) & PHASE_MASK


def unpack_samples(words):
    raw = np.asarray(words, dtype="<u8").view(np.int8).reshape(-1, 2)
    return raw[:, 0].astype(np.int64), raw[:, 1].astype(np.int64)


# Configuration

@dataclass(frozen=True)
class Config:
    seed_a: int = 0x0001
    seed_b: int = 0x0001
    doppler_start: int = 0xFE_0000
    doppler_step: int = 0x00_1000
    bins: int = 64
    threshold: int = 0x0800
    records: int = 0

    def write(self, address, value):
        if address == REG_CODE_SEED:
            return replace(self, seed_a=value & LFSR_MASK, seed_b=(value >> 16) & LFSR_MASK)
        if address == REG_DOPPLER:
            return replace(self,
                           doppler_start=value & PHASE_MASK,
                           doppler_step=(value >> 24) & PHASE_MASK,
                           bins=(value >> 48) & 0x7F)
        if address == REG_THRESHOLD:
            return replace(self, threshold=value & 0xFFFF, records=(value >> 16) & 3)
        return self

    def snapshot(self, tag):
        return Snapshot(tag, self.seed_a, self.seed_b, self.doppler_start, self.doppler_step,
                        clamp_bins(self.bins), self.threshold, record_limit(self.records))


@dataclass(frozen=True)
class Snapshot:
    tag: int
    seed_a: int
    seed_b: int
    doppler_start: int
    doppler_step: int
    bins: int
    threshold: int
    records: int = TOP_RECORDS


def record_limit(records):
    # RECORDS 0 stands for four, which keeps the reset value at release 1.1's behaviour.
    return records & 3 or TOP_RECORDS


def code_seed_value(seed_a, seed_b):
    return (seed_a & LFSR_MASK) | (seed_b & LFSR_MASK) << 16


def doppler_value(start, step, bins):
    return (start & PHASE_MASK) | (step & PHASE_MASK) << 24 | (bins & 0x7F) << 48


def threshold_value(threshold, records=0):
    return (threshold & 0xFFFF) | (records & 3) << 16


def header(opcode, argument):
    return HEADER_PATTERN << 16 | (opcode & 0xFF) << 8 | (argument & 0xFF)


# Records

@dataclass(frozen=True)
class Record:
    tag: int
    rank: int = 0
    detection: bool = False
    last: bool = True
    dropped: bool = False
    phase: int = 0
    bin: int = 0
    energy: int = 0

    @property
    def value(self):
        return ((self.tag & 0xFF) << 56 | (self.rank & 3) << 54 | int(self.detection) << 53
                | int(self.last) << 52 | int(self.dropped) << 51 | (self.phase & 0x7FF) << 32
                | (self.bin & 0x3F) << 24 | (self.energy & ENERGY_MAX))

    @classmethod
    def from_value(cls, value):
        return cls(tag=value >> 56 & 0xFF, rank=value >> 54 & 3, detection=bool(value >> 53 & 1),
                   last=bool(value >> 52 & 1), dropped=bool(value >> 51 & 1),
                   phase=value >> 32 & 0x7FF, bin=value >> 24 & 0x3F, energy=value & ENERGY_MAX)

    def __str__(self):
        if self.dropped:
            return f"tag {self.tag:02x} dropped, count {self.energy}"
        kind = "detection" if self.detection else "no detection"
        return (f"tag {self.tag:02x} rank {self.rank} {kind}{', last' if self.last else ''}:"
                f" phase {self.phase} bin {self.bin} energy {self.energy}")


def dropped_record(tag, count):
    return Record(tag=tag, dropped=True, energy=min(count, DROP_COUNT_MAX))


# Correlation

def half_chips(correlators):
    """Code half chip of each correlator in each cycle and lane of a pass, indexed [j, 16t + l]."""
    span = 8 * correlators
    return span + np.arange(PASS_SAMPLES)[None, :] - np.arange(span)[:, None]


def code_matrix(seed_a, seed_b, correlators):
    span = 8 * correlators
    chips = code_chips(seed_a, seed_b, (span + PASS_SAMPLES) // 2 + 1)
    signs = 1 - 2 * chips.astype(np.int32)
    return signs[half_chips(correlators) >> 1]


def pass_sample_indices(correlators):
    """Sample read in each cycle and lane of every group's pass, indexed [group, 16t + l]."""
    span = 8 * correlators
    offsets = np.array(group_offsets(correlators))
    return offsets[:, None] + span + np.arange(PASS_SAMPLES)[None, :]


def derotated_passes(sample_i, sample_q, snapshot, correlators):
    """Derotated samples of every pass, as columns (I and Q) of one matrix."""
    index = pass_sample_indices(correlators)
    group_i = sample_i[index]
    group_q = sample_q[index]
    sample = np.arange(PASS_SAMPLES, dtype=np.int64)

    columns = np.empty((PASS_SAMPLES, snapshot.bins, index.shape[0], 2), dtype=np.int32)
    for bin_index in range(snapshot.bins):
        increment = bin_increment(snapshot.doppler_start, snapshot.doppler_step, bin_index)
        phase = (increment * sample) & PHASE_MASK
        rotated_i, rotated_q = derotate(group_i, group_q, phase[None, :])
        columns[:, bin_index, :, 0] = rotated_i.T
        columns[:, bin_index, :, 1] = rotated_q.T
    return columns.reshape(PASS_SAMPLES, -1)


def pass_energies(sample_i, sample_q, snapshot, correlators):
    """Final energy of every correlator in every pass, indexed [bin, group, correlator]."""
    span = 8 * correlators
    groups = group_count(correlators)
    code = code_matrix(snapshot.seed_a, snapshot.seed_b, correlators)
    columns = derotated_passes(sample_i, sample_q, snapshot, correlators)

    noncoherent = None
    for segment in range(SEGMENTS):
        window = slice(segment * SEGMENT_SAMPLES, (segment + 1) * SEGMENT_SAMPLES)
        # einsum keeps the product in integers and runs far faster than matmul on int32.
        dump = np.einsum("jm,mk->jk", code[:, window], columns[window])
        dump = dump.reshape(span, snapshot.bins, groups, 2).astype(np.int64)
        energy = ((dump >> DUMP_SHIFT) ** 2).sum(axis=-1)
        if noncoherent is None:
            noncoherent = energy
        else:
            noncoherent = np.minimum(noncoherent + energy, ENERGY_MAX)
    return noncoherent.transpose(1, 2, 0)


# Tally and threshold scan

def tally(energies, correlators):
    span = 8 * correlators
    best = np.zeros(PHASES, dtype=np.int64)
    best_bin = np.zeros(PHASES, dtype=np.int64)
    for bin_index in range(energies.shape[0]):
        for group, offset in enumerate(group_offsets(correlators)):
            window = slice(offset, offset + span)
            energy = energies[bin_index, group]
            if bin_index == 0:
                best[window] = energy
                best_bin[window] = 0
            else:
                better = energy > best[window]
                best[window] = np.where(better, energy, best[window])
                best_bin[window] = np.where(better, bin_index, best_bin[window])
    return best, best_bin


def local_maxima(energy):
    energy = np.asarray(energy)
    rising = np.ones(len(energy), dtype=bool)
    rising[1:] = energy[1:] > energy[:-1]
    holding = np.ones(len(energy), dtype=bool)
    holding[:-1] = energy[:-1] >= energy[1:]
    return np.flatnonzero(rising & holding)


def ranked_candidates(energy):
    candidates = local_maxima(energy)
    return sorted((int(phase) for phase in candidates), key=lambda phase: (-int(energy[phase]), phase))[:TOP_RECORDS]


def scan_records(tag, threshold, energy, best_bin, records=TOP_RECORDS):
    mean = int(np.sum(energy, dtype=np.int64)) // PHASES
    candidates = ranked_candidates(energy)
    detections = [phase for phase in candidates if int(energy[phase]) * 256 > threshold * mean][:records]
    if not detections:
        phase = candidates[0]
        return [Record(tag=tag, phase=phase, bin=int(best_bin[phase]), energy=int(energy[phase]))]
    return [Record(tag=tag, rank=rank, detection=True, last=rank == len(detections) - 1,
                   phase=phase, bin=int(best_bin[phase]), energy=int(energy[phase]))
            for rank, phase in enumerate(detections)]


def search(words, snapshot, correlators=32):
    """Records of one searched burst, bit-exact."""
    if len(words) != WORDS_PER_BANK:
        raise ValueError("a bank holds 2,048 words")
    sample_i, sample_q = unpack_samples(words)
    energies = pass_energies(sample_i, sample_q, snapshot, correlators)
    best, best_bin = tally(energies, correlators)
    return scan_records(snapshot.tag, snapshot.threshold, best, best_bin, snapshot.records)


# Event-level engine

@dataclass
class Timing:
    """Latencies the specification gives only roughly, so scenarios can be checked against several."""
    start_latency: int = 4
    tail_offset: int = 0
    queue_capacity: int = 5
    ready_interval: int = 2
    drop_delay: int = 2


@dataclass
class Bank:
    state: str = "free"
    words: list = field(default_factory=list)
    snapshot: Snapshot = None
    full_cycle: int = 0


@dataclass
class Search:
    bank: int
    snapshot: Snapshot
    start: int
    free_cycle: int
    record_cycle: int
    records: list
    entered: int = 0


class ModelError(Exception):
    pass


class Engine:
    def __init__(self, correlators=32, timing=None, cache=None):
        check_correlators(correlators)
        self.correlators = correlators
        self.timing = timing or Timing()
        self.cache = {} if cache is None else cache
        self.now = 0
        self.events = []
        self.delivered = []
        self.marks = {}
        self.ready_mode = READY_HIGH
        self.ready_since = 0
        self.last_delivery = -1
        self._clear(0)

    def _clear(self, cycle):
        self.config = Config()
        self.pending_write = None
        self.banks = [Bank(), Bank()]
        self.full_order = []
        self.capture = None
        self.search = None
        self.idle_since = cycle
        self.queue = []
        self.dropped = None
        self.output = []
        self.ignore_until = -1

    def log(self, kind, **details):
        self.events.append((self.now, kind, details))

    def phase(self):
        if self.search is not None:
            return "scan" if self.now >= self.search.free_cycle else "search"
        if self.capture is not None:
            return "capture"
        if self.waiting():
            return "hand-off"
        return "idle"

    def waiting(self):
        return bool(self.queue or self.output) or self.dropped is not None

    def held_search_records(self):
        return len(self.queue) + sum(not record.dropped for _, record in self.output)

    # Inputs

    def reset(self, assert_cycle, release_edge):
        self.advance(assert_cycle)
        if self.ready_mode != READY_LOW and self.waiting():
            raise ModelError(f"reset at cycle {assert_cycle} while records may still be taken")
        self.log("reset", during=self.phase(),
                 lost=[str(record) for _, record in self.output + self.queue]
                 + ([str(self._dropped_record())] if self.dropped else []))
        self._clear(release_edge)
        self.now = release_edge
        self.ignore_until = release_edge + 2

    def set_ready(self, cycle, mode):
        if mode not in READY_MODES:
            raise ModelError(f"unknown ready mode {mode}")
        self.advance(cycle)
        self.ready_mode = mode
        self.ready_since = cycle

    def mark(self, cycle, tag):
        self.advance(cycle)
        self.marks[tag] = cycle

    def word(self, edge, value):
        self.advance(edge)
        if edge <= self.ignore_until:
            self.log("ignored", value=f"{value:016x}")
            return
        if self.pending_write is not None:
            self.config = self.config.write(self.pending_write, value)
            self.log("write", address=self.pending_write, value=f"{value:016x}", during=self.phase())
            self.pending_write = None
            return
        if value >> 16 == HEADER_PATTERN:
            opcode = value >> 8 & 0xFF
            argument = value & 0xFF
            if opcode == OP_WRITE:
                self.pending_write = argument
            elif opcode == OP_START:
                self._start(argument)
            else:
                self.log("unknown opcode", opcode=opcode)
            return
        if self.capture is not None:
            bank = self.banks[self.capture]
            bank.words.append(value)
            if len(bank.words) == WORDS_PER_BANK:
                bank.state = "full"
                bank.full_cycle = edge
                self.full_order.append(self.capture)
                self.log("full", tag=bank.snapshot.tag, bank=self.capture)
                self.capture = None

    def _start(self, tag):
        free = [index for index, bank in enumerate(self.banks) if bank.state == "free"]
        if self.capture is not None:
            reason = "capture running"
        elif not free:
            reason = "no free bank"
        elif self.dropped is not None:
            reason = "dropped record in its slot"
        else:
            bank = self.banks[free[0]]
            bank.state = "capturing"
            bank.words = []
            bank.snapshot = self.config.snapshot(tag)
            self.capture = free[0]
            self.log("start", tag=tag, outcome=f"accepted into bank {free[0]}")
            return

        self.log("start", tag=tag, outcome="dropped", reason=reason)
        if self.dropped is None:
            self.dropped = {"tag": tag, "count": 1, "cycle": self.now}
        else:
            self.dropped["count"] = min(self.dropped["count"] + 1, DROP_COUNT_MAX)

    def _dropped_record(self):
        return dropped_record(self.dropped["tag"], self.dropped["count"])

    # Internal events

    def _next_event(self):
        choices = []
        timing = self.timing

        if self.search is None and self.full_order:
            bank = self.banks[self.full_order[0]]
            cycle = max(bank.full_cycle, self.idle_since) + timing.start_latency
            choices.append((max(cycle, self.now), 0, self._start_search))

        search = self.search
        if search is not None:
            if self.banks[search.bank].state == "searching":
                choices.append((max(search.free_cycle, self.now), 1, self._free_bank))
            if self.held_search_records() < timing.queue_capacity:
                cycle = search.record_cycle + search.entered
                choices.append((max(cycle, self.now), 2, self._enter_record))

        # Slot and queue move on whatever hof_ready does
        if len(self.output) < OUTPUT_DEPTH:
            if self.dropped is not None:
                choices.append((max(self.dropped["cycle"] + 1, self.now), 3, self._move_dropped))
            if self.queue:
                choices.append((max(self.queue[0][0], self.now), 4, self._move_queued))

        if self.ready_mode != READY_LOW and self.output:
            interval = 1 if self.ready_mode in (READY_HIGH, READY_FOLLOWS_VALID) else timing.ready_interval
            earliest = max(self.last_delivery + interval, self.ready_since + 1)
            choices.append((max(earliest, self.output[0][0], self.now), 5, self._deliver))

        return min(choices, key=lambda choice: choice[:2]) if choices else None

    def advance(self, cycle):
        while True:
            event = self._next_event()
            if event is None or event[0] > cycle:
                break
            self.now = event[0]
            event[2]()
        self.now = max(self.now, cycle)

    def _start_search(self):
        index = self.full_order.pop(0)
        bank = self.banks[index]
        bank.state = "searching"
        snapshot = bank.snapshot
        passes = pass_cycles(self.correlators, snapshot.bins)
        key = (tuple(bank.words), snapshot, self.correlators)
        if key not in self.cache:
            self.cache[key] = search(bank.words, snapshot, self.correlators)
        self.search = Search(
            bank=index, snapshot=snapshot, start=self.now,
            free_cycle=self.now + preload_cycles(self.correlators) + passes,
            record_cycle=self.now + passes + tail_cycles(self.correlators) - 8 + self.timing.tail_offset,
            records=self.cache[key])
        self.log("search", tag=snapshot.tag, bank=index, bins=snapshot.bins)

    def _free_bank(self):
        bank = self.banks[self.search.bank]
        bank.state = "free"
        bank.words = []
        self.log("bank free", bank=self.search.bank)

    def _enter_record(self):
        search = self.search
        self.queue.append((self.now, search.records[search.entered]))
        search.entered += 1
        if search.entered == len(search.records):
            self.log("scan done", tag=search.snapshot.tag)
            self.search = None
            self.idle_since = self.now

    # A drop is placed at its START's edge and leaves the slot one edge later, as the drops of
    # consecutive STARTs do in the hardware. drop_delay only moves the cycle it can be taken.
    def _move_dropped(self):
        self.output.append((self.dropped["cycle"] + self.timing.drop_delay, self._dropped_record()))
        self.dropped = None

    def _move_queued(self):
        entered, record = self.queue.pop(0)
        self.output.append((entered + 1, record))

    def _deliver(self):
        record = self.output.pop(0)[1]
        self.delivered.append((self.now, record))
        self.last_delivery = self.now

    # Synchronisation with the testbench

    def wait_records(self, count):
        while len(self.delivered) < count:
            event = self._next_event()
            if event is None:
                raise ModelError(f"waiting for record {count}, but only {len(self.delivered)} can arrive")
            self.now = event[0]
            event[2]()
        return self.delivered[count - 1][0]

    def finish(self):
        self.advance(self.now)
        while True:
            event = self._next_event()
            if event is None:
                break
            self.now = event[0]
            event[2]()
        if self.waiting() or self.search is not None:
            raise ModelError("records still wait at the end of the run (hof_ready low?)")
        if self.capture is not None:
            self.log("capture unfinished", tag=self.banks[self.capture].snapshot.tag)
        return self.now

    def search_figure(self):
        """Cycles from each MARK to the last record of its tag, as the workload run measures them."""
        figures = {}
        for tag, start in self.marks.items():
            ends = [cycle for cycle, record in self.delivered
                    if record.tag == tag and not record.dropped and record.last and cycle >= start]
            if ends:
                figures[tag] = ends[0] - start
        return figures


# Stimulus replay

def decode_entry(line):
    value = int(line, 16)
    return value >> 88 & 0xFF, value >> 72 & 0xFFFF, value & (1 << 64) - 1


def encode_entry(command, gap, argument):
    return f"{command << 88 | gap << 72 | argument:024x}"


def replay(entries, correlators=32, timing=None, cache=None):
    """Runs (command, gap, argument) entries through the engine as the testbench presents them."""
    engine = Engine(correlators, timing, cache)
    edge = 0
    for command, gap, argument in entries:
        if command == CMD_WORD:
            edge += 1 + gap
            engine.word(edge, argument)
        elif command == CMD_RESET:
            length = argument & 0xFFFF
            if length < 8:
                raise ModelError("reset shorter than eight cycles")
            assert_cycle = edge + 1 + gap
            edge = assert_cycle + length
            engine.reset(assert_cycle, edge)
        elif command == CMD_READY:
            engine.set_ready(edge, argument & 0xFFFF)
        elif command == CMD_IDLE:
            edge += argument & 0xFFFF_FFFF
        elif command == CMD_WAIT_RECORDS:
            edge = max(edge, engine.wait_records(argument & 0xFFFF))
        elif command == CMD_MARK:
            engine.mark(edge, argument & 0xFF)
        elif command == CMD_END:
            engine.finish()
            return engine
        else:
            raise ModelError(f"unknown stimulus command {command:#x}")
    raise ModelError("stimulus has no END entry")


def read_stimulus(path):
    with open(path) as stream:
        return [decode_entry(line) for line in stream if line.strip() and not line.startswith("//")]


# Command line

def main(argv=None):
    parser = argparse.ArgumentParser(prog="acq_model.py")
    commands = parser.add_subparsers(dest="command", required=True)

    cycles = commands.add_parser("cycles", help="expected search time")
    cycles.add_argument("--correlators", type=int, default=32)
    cycles.add_argument("--bins", type=int, default=64)

    run = commands.add_parser("replay", help="expected records of a stim.hex file")
    run.add_argument("stimulus")
    run.add_argument("--correlators", type=int, default=32)
    run.add_argument("--verbose", action="store_true")

    options = parser.parse_args(argv)
    try:
        check_correlators(options.correlators)
    except ValueError as error:
        parser.error(str(error))

    if options.command == "cycles":
        correlators = options.correlators
        bins = clamp_bins(options.bins)
        print(f"correlators {correlators}")
        print(f"groups {group_count(correlators)}")
        print(f"bins {bins}")
        print(f"pass_cycles {pass_cycles(correlators, bins)}")
        print(f"search_cycles {search_cycles(correlators, bins)}")
        return 0

    engine = replay(read_stimulus(options.stimulus), options.correlators)
    for cycle, record in engine.delivered:
        if options.verbose:
            print(f"{record.value:016x}  cycle {cycle:7d}  {record}")
        else:
            print(f"{record.value:016x}")
    if options.verbose:
        for cycle, kind, details in engine.events:
            print(f"# {cycle:7d} {kind} {details}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
