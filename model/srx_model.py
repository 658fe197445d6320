import heapq
import math
import pathlib
import re
from dataclasses import dataclass, field

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "srx_pkg.sv"


def read_package_int(name, path=PACKAGE):
    text = pathlib.Path(path).read_text()
    match = re.search(r"localparam\s+int\s+" + name + r"\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise RuntimeError(f"{path}: no 'localparam int {name} = N;'")
    return int(match.group(1))


TAPS = read_package_int("TAPS")
if not 3 <= TAPS <= 7:
    raise RuntimeError(f"TAPS = {TAPS} is outside 3 to 7")

# frame and code
FRAME_SAMPLES = 2046
FRAME_LENGTH = 2048
FRAME_WORDS = 512
CHIPS = 1023
CODE_MODULUS = CHIPS << 32
PHASE_MODULUS = 1 << 32
GENERATOR_LEAD = 8
ENGINES = 4
SLOTS = 8
BLOCK_SYMBOLS = 32
MAX_PASSES = 8
PASS_SPACING = 570
PERIOD_START_GAP = 64
CFG_QUEUE_DEPTH = read_package_int("CFG_QUEUE_DEPTH")
CFG_READY_FREE = read_package_int("CFG_MAX_BEATS")

# clocks, in ADC sample slots
ADC_PERIOD_NS = 48.875
CORE_PERIOD_NS = 7.299

# record types and the split marker
REC_PERIOD_STATUS = 1
REC_MEASUREMENT = 2
REC_SYMBOL_BLOCK = 3
REC_ENGINE_STATUS = 4
STATUS_QUEUE = 4
SPLIT_MARKER = 0xFFFF0000

# engine register indices
REG_LOOP = 0x000
REG_FRAME_START = 0x001
REG_PERIOD = 0x002
REG_SLOT_BASE = 0x100
SLOT_CTRL = 0
SLOT_REF_SAMPLE = 1
SLOT_CODE_CHIP = 2
SLOT_CODE_FRAC = 3
SLOT_CODE_RATE = 4
SLOT_CARR_PHASE = 5
SLOT_CARR_RATE = 6

TOP_PASS_COUNT = 0x000
TOP_EPOCH_OFFSET = 0x001
TOP_STATUS_CLEAR = 0x002
TOP_CAPTURE_CTRL = 0x003
TARGET_TOP = 4
TARGET_ALL = 15
PACKET_TYPE = 0xC1

# carrier table, index a = phase >> 28
COS_TABLE = (8, 7, 4, 2, -2, -4, -7, -8, -8, -7, -4, -2, 2, 4, 7, 8)
SIN_TABLE = (2, 4, 7, 8, 8, 7, 4, 2, -2, -4, -7, -8, -8, -7, -4, -2)
COS_ARRAY = np.array(COS_TABLE, dtype=np.int64)
SIN_ARRAY = np.array(SIN_TABLE, dtype=np.int64)

# Gold code generator
G1_TAPS = (3, 10)
G2_TAPS = (2, 3, 6, 8, 9, 10)


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return max(low, min(high, value))


# Q as a frame captured with spectrum inversion holds it, with -128 taken to +127
def invert_q(sample_q):
    if isinstance(sample_q, np.ndarray):
        return np.where(sample_q == -128, 127, -sample_q)
    return 127 if sample_q == -128 else -sample_q


def wrap_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def truncating_divide(numerator, denominator):
    quotient = abs(numerator) // denominator
    return -quotient if numerator < 0 else quotient


# Gold codes

# a register state holds stage i in bit i-1
def lfsr_run(taps, steps=CHIPS):
    stages = [1] * 10
    outputs = []
    states = []
    for _ in range(steps):
        outputs.append(stages[9])
        states.append(sum(bit << i for i, bit in enumerate(stages)))
        feedback = 0
        for tap in taps:
            feedback ^= stages[tap - 1]
        stages = [feedback] + stages[:9]
    return outputs, states


_G1_OUT, _G1_STATE = lfsr_run(G1_TAPS)
_G2_OUT, _G2_STATE = lfsr_run(G2_TAPS)
_GOLD_CACHE = {}


def code_select_value(select):
    select &= 0x3FF
    return 0 if select == CHIPS else select


def gold_bits(select):
    select = code_select_value(select)
    return [_G1_OUT[k] ^ _G2_OUT[(k + select) % CHIPS] for k in range(CHIPS)]


def gold_code(select):
    select = code_select_value(select)
    if select not in _GOLD_CACHE:
        bits = np.array(gold_bits(select), dtype=np.int64)
        _GOLD_CACHE[select] = 1 - 2 * bits
    return _GOLD_CACHE[select]


def generator_states(chip_index, select):
    select = code_select_value(select)
    return _G1_STATE[chip_index % CHIPS], _G2_STATE[(chip_index + select) % CHIPS]


# slot and engine state

@dataclass
class SlotState:
    enabled: bool = False
    first_position: int = 0
    code_select: int = 0
    ref_sample: int = 0
    code_phase: int = 0
    code_rate: int = 0
    carr_phase: int = 0
    carr_rate: int = 0
    # demodulator
    open_i: int = 0
    open_q: int = 0
    open_valid: bool = False
    position: int = 0
    block_first: int = 0
    sequence: int = 0
    block_sequence: int = 0

    def restart_symbols(self):
        self.open_i = 0
        self.open_q = 0
        self.open_valid = False
        self.position = self.first_position
        self.block_first = self.first_position
        self.sequence = 0
        self.block_sequence = 0


@dataclass
class Loop:
    code_phase_gain: int = 0
    code_rate_gain: int = 0
    carr_phase_gain: int = 0
    carr_rate_gain: int = 0
    closed: bool = False

    @classmethod
    def from_register(cls, value):
        return cls(value & 0xF, (value >> 4) & 0x1F, (value >> 12) & 0xF, (value >> 16) & 0x1F, bool(value >> 31 & 1))

    def register(self):
        return (self.code_phase_gain | self.code_rate_gain << 4 | self.carr_phase_gain << 12
                | self.carr_rate_gain << 16 | int(self.closed) << 31)


@dataclass
class StartState:
    frame_start: int
    distance: int
    code_phase: int
    carr_phase: int
    generator_phase: int
    code_rate: int
    carr_rate: int
    code_select: int
    g1_state: int
    g2_state: int


def start_state(slot, frame_start, taps=TAPS):
    distance = ((frame_start - slot.ref_sample) % PHASE_MODULUS) & ((1 << 21) - 1)
    code_phase = (slot.code_phase + distance * slot.code_rate) % CODE_MODULUS
    carr_phase = (slot.carr_phase + distance * slot.carr_rate) % PHASE_MODULUS
    prompt = taps // 2
    generator_phase = (code_phase - (GENERATOR_LEAD - prompt) * slot.code_rate) % CODE_MODULUS
    g1_state, g2_state = generator_states(generator_phase >> 32, slot.code_select)
    return StartState(frame_start, distance, code_phase, carr_phase, generator_phase, slot.code_rate,
                      slot.carr_rate, code_select_value(slot.code_select), g1_state, g2_state)


# chips and epoch flags of generator samples -8 to count-1
def generator_run(start, count=FRAME_SAMPLES):
    steps = np.arange(GENERATOR_LEAD + count, dtype=np.int64)
    unwrapped = start.generator_phase + steps * start.code_rate
    index = (unwrapped % CODE_MODULUS) >> 32
    wraps = unwrapped // CODE_MODULUS
    epoch = np.zeros(steps.size, dtype=bool)
    epoch[1:] = wraps[1:] > wraps[:-1]
    return gold_code(start.code_select)[index], epoch


def carrier_run(phase, rate, count):
    n = np.arange(count, dtype=np.int64)
    index = ((phase + n * rate) % PHASE_MODULUS) >> 28
    return COS_ARRAY[index], SIN_ARRAY[index]


def wipe(sample_i, sample_q, cos, sin):
    return (sample_i * cos + sample_q * sin) >> 3, (sample_q * cos - sample_i * sin) >> 3


@dataclass
class Despread:
    start: StartState
    epochs: list
    all_epochs: list
    segment_length: list
    correlation: np.ndarray  # [tap][segment][0 for I, 1 for Q]
    prompt_chips: np.ndarray
    segment: np.ndarray
    taps: int

    @property
    def prompt_tap(self):
        return self.taps // 2

    def tap(self, offset, segment):
        values = self.correlation[self.prompt_tap + offset, segment]
        return int(values[0]), int(values[1])

    def early(self, segment):
        return self.tap(-1, segment)

    def prompt(self, segment):
        return self.tap(0, segment)

    def late(self, segment):
        return self.tap(1, segment)


def despread(slot, frame_start, corrected_i, corrected_q, taps=TAPS):
    start = start_state(slot, frame_start, taps)
    chips, generator_epoch = generator_run(start)
    prompt = taps // 2
    n = np.arange(FRAME_SAMPLES)
    epoch_flags = generator_epoch[n - prompt + GENERATOR_LEAD]
    all_epochs = [int(x) for x in np.nonzero(epoch_flags)[0]]
    epochs = all_epochs[:2]
    segment = np.zeros(FRAME_SAMPLES, dtype=np.int64)
    for boundary in epochs:
        segment[boundary:] += 1

    cos, sin = carrier_run(start.carr_phase, start.carr_rate, FRAME_SAMPLES)
    wiped_i, wiped_q = wipe(np.asarray(corrected_i[:FRAME_SAMPLES], dtype=np.int64),
                            np.asarray(corrected_q[:FRAME_SAMPLES], dtype=np.int64), cos, sin)

    correlation = np.zeros((taps, 3, 2), dtype=np.int64)
    masks = [segment == s for s in range(3)]
    for t in range(taps):
        tap_chips = chips[n - t + GENERATOR_LEAD]
        product_i = tap_chips * wiped_i
        product_q = tap_chips * wiped_q
        for s in range(3):
            correlation[t, s, 0] = product_i[masks[s]].sum()
            correlation[t, s, 1] = product_q[masks[s]].sum()
    segment_length = [int(m.sum()) for m in masks]
    prompt_chips = chips[n - prompt + GENERATOR_LEAD]
    return Despread(start, epochs, all_epochs, segment_length, correlation, prompt_chips, segment, taps)


def amplitudes(result):
    values = []
    for s in range(3):
        length = result.segment_length[s]
        if length == 0:
            values.append((0, 0))
            continue
        prompt_i, prompt_q = result.prompt(s)
        values.append((saturate(truncating_divide(prompt_i, length), 8),
                       saturate(truncating_divide(prompt_q, length), 8)))
    return values


def regenerate(result):
    amplitude = np.array(amplitudes(result), dtype=np.int64)
    cos, sin = carrier_run(result.start.carr_phase, result.start.carr_rate, FRAME_SAMPLES)
    amplitude_i = amplitude[result.segment, 0]
    amplitude_q = amplitude[result.segment, 1]
    value_i = (amplitude_i * cos - amplitude_q * sin) >> 3
    value_q = (amplitude_i * sin + amplitude_q * cos) >> 3
    replica_i = np.zeros(FRAME_LENGTH, dtype=np.int64)
    replica_q = np.zeros(FRAME_LENGTH, dtype=np.int64)
    replica_i[:FRAME_SAMPLES] = saturate(result.prompt_chips * value_i, 8)
    replica_q[:FRAME_SAMPLES] = saturate(result.prompt_chips * value_q, 8)
    return replica_i, replica_q


def cancel(input_i, input_q, replicas):
    total_i = np.zeros(FRAME_LENGTH, dtype=np.int64)
    total_q = np.zeros(FRAME_LENGTH, dtype=np.int64)
    for replica_i, replica_q in replicas:
        total_i += replica_i
        total_q += replica_q
    out_i = saturate(np.asarray(input_i, dtype=np.int64) - total_i, 12)
    out_q = saturate(np.asarray(input_q, dtype=np.int64) - total_q, 12)
    out_i[FRAME_SAMPLES:] = 0
    out_q[FRAME_SAMPLES:] = 0
    return out_i, out_q


@dataclass
class TrackResult:
    code_phase: int
    code_rate: int
    carr_phase: int
    carr_rate: int
    magnitude: int
    code_error: int
    carr_error: int


def discriminators(result):
    code_error = 0
    carr_error = 0
    magnitude = 0
    for s in range(3):
        early_i, early_q = result.early(s)
        prompt_i, prompt_q = result.prompt(s)
        late_i, late_q = result.late(s)
        code_error += (abs(early_i) + abs(early_q)) - (abs(late_i) + abs(late_q))
        carr_error += prompt_q if prompt_i >= 0 else -prompt_q
        magnitude += abs(prompt_i) + abs(prompt_q)
    return code_error, carr_error, magnitude


def track(slot, result, loop):
    code_error, carr_error, magnitude = discriminators(result)
    start = result.start
    code_phase = start.code_phase
    code_rate = slot.code_rate
    carr_phase = start.carr_phase
    carr_rate = slot.carr_rate
    if loop.closed:
        code_phase = (code_phase + (saturate(code_error, 24) << loop.code_phase_gain)) % CODE_MODULUS
        code_rate = (code_rate + (code_error >> loop.code_rate_gain)) % PHASE_MODULUS
        carr_phase = (carr_phase + (saturate(carr_error, 24) << loop.carr_phase_gain)) % PHASE_MODULUS
        carr_rate = (carr_rate + (carr_error >> loop.carr_rate_gain)) % PHASE_MODULUS
    slot.ref_sample = start.frame_start
    slot.code_phase = code_phase
    slot.code_rate = code_rate
    slot.carr_phase = carr_phase
    slot.carr_rate = carr_rate
    return TrackResult(code_phase, code_rate, carr_phase, carr_rate, magnitude, code_error, carr_error)


@dataclass
class Symbols:
    completed: list = field(default_factory=list)   # (position, sequence, I, Q)
    block: tuple = None                              # (first position, sequence, [(I, Q)])


# memory is the slot's 32 words of the soft-symbol macro, None where never written
def demodulate(slot, result, memory):
    symbols = Symbols()
    if result.start.distance != FRAME_SAMPLES:
        slot.open_valid = False

    def complete(add_i, add_q):
        total_i = wrap_signed(slot.open_i + add_i, 28)
        total_q = wrap_signed(slot.open_q + add_q, 28)
        value = (saturate(total_i >> 8, 16), saturate(total_q >> 8, 16))
        memory[slot.position] = value
        if slot.position == slot.block_first:
            slot.block_sequence = slot.sequence
        symbols.completed.append((slot.position, slot.sequence) + value)
        slot.sequence = (slot.sequence + 1) & 0xFFFF
        slot.position += 1
        if slot.position == BLOCK_SYMBOLS:
            symbols.block = (slot.block_first, slot.block_sequence, list(memory[slot.block_first:]))
            slot.position = 0
            slot.block_first = 0

    for s, _ in enumerate(result.epochs):
        prompt_i, prompt_q = result.prompt(s)
        if slot.open_valid:
            complete(prompt_i, prompt_q)
        slot.open_i = 0
        slot.open_q = 0
        slot.open_valid = True
    prompt_i, prompt_q = result.prompt(len(result.epochs))
    slot.open_i = wrap_signed(slot.open_i + prompt_i, 28)
    slot.open_q = wrap_signed(slot.open_q + prompt_q, 28)
    return symbols


# records

def measurement_record(engine, slot_index, period, result, update):
    return [
        REC_MEASUREMENT << 28 | engine << 26 | slot_index << 23 | len(result.epochs) << 20 | period & 0xFFFF,
        (update.code_phase >> 32) << 16 | (update.code_phase >> 16) & 0xFFFF,
        update.code_rate,
        update.carr_phase,
        update.carr_rate,
        to_unsigned(saturate(update.magnitude >> 8, 16), 16) << 16
        | to_unsigned(saturate(update.code_error >> 8, 16), 16),
    ] + tap_profile(result)


def tap_profile(result):
    words = []
    for t in range(result.taps):
        total = 0
        for s in range(3):
            values = result.correlation[t, s]
            total += abs(int(values[0])) + abs(int(values[1]))
        words.append(total)
    return words


def symbol_block_record(engine, slot_index, block):
    first, sequence, values = block
    if any(value is None for value in values):
        raise ValueError(f"engine {engine} slot {slot_index}: a symbol block holds a word of unknown content")
    words = [REC_SYMBOL_BLOCK << 28 | engine << 26 | slot_index << 23 | first << 16 | sequence]
    words += [to_unsigned(i, 16) << 16 | to_unsigned(q, 16) for i, q in values]
    return words


def engine_status_record(engine, period, despread_mask):
    return [REC_ENGINE_STATUS << 28 | engine << 26 | period & 0xFFFF, despread_mask]


def period_status_record(period, passes, frame_start, flags):
    return [REC_PERIOD_STATUS << 28 | passes << 16 | period & 0xFFFF, frame_start & 0xFFFFFFFF,
            PASS_SPACING * passes, flags]


# word packing

def pack_samples(sample_i, sample_q, bits):
    mask = (1 << bits) - 1
    words = []
    for w in range(len(sample_i) // 4):
        word = 0
        for m in range(4):
            n = 4 * w + m
            field_value = (int(sample_i[n]) & mask) | (int(sample_q[n]) & mask) << bits
            word |= field_value << (2 * bits * m)
        words.append(word)
    return words


def unpack_samples(words, bits):
    sample_i = []
    sample_q = []
    for word in words:
        for m in range(4):
            field_value = word >> (2 * bits * m)
            sample_i.append(wrap_signed(field_value, bits))
            sample_q.append(wrap_signed(field_value >> bits, bits))
    return np.array(sample_i, dtype=np.int64), np.array(sample_q, dtype=np.int64)


def corrected_words(sample_i, sample_q):
    return pack_samples(sample_i, sample_q, 12)


def replica_words(sample_i, sample_q):
    return pack_samples(sample_i, sample_q, 8)


def raw_words(sample_i, sample_q):
    return pack_samples(sample_i, sample_q, 8)


# engine

class Engine:
    def __init__(self, index, taps=TAPS):
        self.index = index
        self.taps = taps
        self.reset()

    def reset(self):
        self.loop = Loop()
        self.loop_register = 0
        self.frame_start = 0
        self.period_register = 0
        self.slots = [SlotState() for _ in range(SLOTS)]
        self.memory = [[None] * BLOCK_SYMBOLS for _ in range(SLOTS)]

    def write(self, index, data):
        data &= 0xFFFFFFFF
        if index == REG_LOOP:
            self.loop_register = data
            self.loop = Loop.from_register(data)
        elif index == REG_FRAME_START:
            self.frame_start = data
        elif index == REG_PERIOD:
            self.period_register = data
        elif REG_SLOT_BASE <= index < REG_SLOT_BASE + 16 * SLOTS and (index & 0xF) <= SLOT_CARR_RATE:
            slot = self.slots[(index - REG_SLOT_BASE) >> 4]
            field_index = index & 0xF
            if field_index == SLOT_CTRL:
                slot.enabled = bool(data >> 31)
                slot.first_position = (data >> 16) & 0x1F
                slot.code_select = code_select_value(data & 0x3FF)
                slot.restart_symbols()
            elif field_index == SLOT_REF_SAMPLE:
                slot.ref_sample = data
            elif field_index == SLOT_CODE_CHIP:
                slot.code_phase = ((data & 0x3FF) << 32 | slot.code_phase & 0xFFFFFFFF) % CODE_MODULUS
            elif field_index == SLOT_CODE_FRAC:
                slot.code_phase = (slot.code_phase >> 32) << 32 | data
            elif field_index == SLOT_CODE_RATE:
                slot.code_rate = data
            elif field_index == SLOT_CARR_PHASE:
                slot.carr_phase = data
            else:
                slot.carr_rate = data

    # None for a disabled slot
    def despread_pass(self, pass_index, corrected_i, corrected_q):
        slot = self.slots[pass_index]
        if not slot.enabled:
            return None
        period = self.period_register & 0xFFFF
        result = despread(slot, self.frame_start, corrected_i, corrected_q, self.taps)
        update = track(slot, result, self.loop)
        symbols = demodulate(slot, result, self.memory[pass_index])
        records = [measurement_record(self.index, pass_index, period, result, update)]
        if symbols.block is not None:
            records.append(symbol_block_record(self.index, pass_index, symbols.block))
        return {"despread": result, "update": update, "symbols": symbols, "records": records}


# trace, when given a list, gets the corrected frame, the replicas and the engine outputs of every pass
def process_period(engines, raw_i, raw_q, frame_start, period, passes, trace=None):
    for engine in engines:
        engine.write(REG_FRAME_START, frame_start)
        engine.write(REG_PERIOD, (period & 0xFFFF) | passes << 16)
    residual_i = saturate(np.asarray(raw_i, dtype=np.int64), 12)
    residual_q = saturate(np.asarray(raw_q, dtype=np.int64), 12)
    residual_i[FRAME_SAMPLES:] = 0
    residual_q[FRAME_SAMPLES:] = 0
    previous = [None] * len(engines)
    records = [[] for _ in engines]
    masks = [0] * len(engines)
    zero = (np.zeros(FRAME_LENGTH, dtype=np.int64), np.zeros(FRAME_LENGTH, dtype=np.int64))
    for pass_number in range(1, passes + 1):
        replicas = [regenerate(p["despread"]) if p is not None else zero for p in previous]
        corrected_i, corrected_q = cancel(residual_i, residual_q, replicas)
        outputs = []
        for e, engine in enumerate(engines):
            output = engine.despread_pass(pass_number - 1, corrected_i, corrected_q)
            if output is not None:
                records[e] += output["records"]
                masks[e] |= 1 << (pass_number - 1)
            outputs.append(output)
        if trace is not None:
            trace.append({"pass": pass_number, "corrected": (corrected_i, corrected_q), "replicas": replicas,
                          "outputs": outputs})
        previous = outputs
        residual_i, residual_q = corrected_i, corrected_q
    if passes > 0:
        for e in range(len(engines)):
            records[e].append(engine_status_record(e, period, masks[e]))
    return records


# top level: scenario and timeline

@dataclass
class Beat:
    slot: int
    data: int
    keep: int = 0xF
    last: bool = False


@dataclass
class Event:
    slot: int
    code: int
    argument: int = 0


@dataclass
class Scenario:
    adc: np.ndarray          # per slot: [16] valid, [15:8] Q, [7:0] I
    beats: list
    events: list
    bist: list = field(default_factory=list)   # (op, sel, addr, data)
    period_ns: float = CORE_PERIOD_NS


EVENT_CORE_RESET = 1
EVENT_ADC_RESET = 2
EVENT_READY = 3
EVENT_BIST = 4
EVENT_END = 5
EVENT_SCAN = 6
EVENT_ADC_PULSE = 7
EVENT_CORE_PULSE = 8
EVENT_BOTH_RESET = 9
ADC_RESETS = (EVENT_ADC_RESET, EVENT_ADC_PULSE)
CORE_RESETS = (EVENT_CORE_RESET, EVENT_CORE_PULSE)
PULSES = (EVENT_ADC_PULSE, EVENT_CORE_PULSE)

BIST_WRITE = 1
BIST_READ = 2
BIST_MASK = 3

# model latencies, in slots, for placing decisions in time
SAMPLE_LATENCY = 3.0
COMPLETE_LATENCY = 1.0
INVERT_EFFECT_CYCLES = 5
RESET_SYNC_CYCLES = 4
SCAN_SYNC_CYCLES = 2
TRACKER_CYCLES = 60
BIST_GUARD_CYCLES = 16
RACE_MARGIN = 40.0
OVERLAP_ADC_EDGES = 2


# slots from an event's slot to the edge after which its reset is released, none for a
# pulse, which ends before the next adc_clk edge
def reset_slots(event, cycle):
    if event.code in PULSES:
        return 0
    if event.code == EVENT_ADC_RESET:
        return event.argument
    if event.code == EVENT_BOTH_RESET:
        return reset_slots(nested_core_reset(event), cycle) + 1 + OVERLAP_ADC_EDGES
    return int(math.floor(0.25 + event.argument * cycle)) + 1


# adc_rst_n falls one slot ahead of core_rst_n and rises two adc edges after it
def nested_core_reset(event):
    return Event(event.slot + 1, EVENT_CORE_RESET, event.argument)


# adc edges from a reset's release to the one that takes the first sample; in scan
# mode the reset pins bypass the two synchronizer stages
def first_sample_edge(scan_mode):
    return 1 if scan_mode else 3


def first_sample_slot(event, cycle, scan_mode=False):
    return event.slot + reset_slots(event, cycle) + first_sample_edge(scan_mode)


def macro_bits(sel):
    if sel < 4:
        return 64
    return 48 if sel < 12 else 32


def symbol_word(value):
    return to_unsigned(value[0], 16) << 16 | to_unsigned(value[1], 16)


@dataclass
class Frame:
    start: int
    period: int
    start_time: float
    contiguous: bool
    invert: bool = False
    bank: int = None
    lost: str = None
    index: int = 0
    complete_time: float = None
    sample_i: np.ndarray = None
    sample_q: np.ndarray = None


class RaceError(RuntimeError):
    pass


# the timing of this run is good to a few slots only, so check_races lists
# every outcome that depends on the order of two moments closer than the margin
class Timeline:

    RACES = {
        "malformed": ("snapshot",),
        "loss": ("snapshot",),
        "core_reset": ("frame_complete", "frame_start", "period_start", "snapshot", "status_sent", "tlast",
                       "malformed"),
        "adc_reset": ("frame_complete", "frame_start", "period_start", "snapshot"),
        "bist_on": ("frame_complete", "frame_start", "period_start", "snapshot"),
        "bist_off": ("frame_complete", "frame_start"),
        "ready": ("frame_complete", "frame_start"),
        "ready_lower": ("status_sent", "snapshot"),
        "end": ("period_start", "status_sent", "frame_complete"),
    }

    def __init__(self, scenario, taps=TAPS, observer=None):
        self.scenario = scenario
        self.taps = taps
        self.observer = observer
        self.scan_mode = any(e.code == EVENT_SCAN for e in scenario.events)
        self.bist_lines = []
        self.cycle = scenario.period_ns / ADC_PERIOD_NS
        self.expected = []
        self.moments = []
        self.races = []
        self.tlasts = []
        self.contiguous_starts = set()
        self.log = []
        self.periods = []
        self.heap = []
        self.sequence = 0
        self.generation = 0
        self.end_time = None
        self.sample_epoch = 0
        self.core_reset_release = -1.0
        self.lost_total = 0
        self.malformed_total = 0
        self.ready_rate = 1.0
        self.cfg_index = 0
        self.cfg_token = 0
        self._power_on()

    def _power_on(self):
        self.engines = [Engine(e, self.taps) for e in range(ENGINES)]
        self.pass_count = 0
        self.offset = 0
        self.offset_pending = None
        self.invert = False
        self.invert_pending = None
        self.capture_ctrl = None
        self.core_flag = True
        self.adc_flag = False
        self.core_flag_new = True
        self.adc_flag_new = False
        self.overrun_flag = False
        self.bist_flag = False
        self.malformed = 0
        self.lost = 0
        self.frame_count = 0
        self.capturing = None
        self.contiguous_next = False
        self.banks = [None, None]
        self.bank_free_at = {}
        self.waiting = []
        self.period_busy = False
        self.bist = False
        self.queue_used = 0
        self.parser = "header"
        self.packet = None
        self.complete = []
        self.cfg_stalled = False
        self.cfg_release = None
        self.transmit = []
        self.transmit_time = 0.0
        self.drain_token = 0

    # event queue

    def push(self, time, kind, data=None, priority=5, generation=None):
        self.sequence += 1
        generation = self.generation if generation is None else generation
        heapq.heappush(self.heap, (time, priority, self.sequence, kind, generation, data))

    def moment(self, time, kind, detail=""):
        self.moments.append((time, kind, detail, (self.generation, self.sample_epoch)))

    def run(self):
        self._push_samples()
        kinds = {EVENT_CORE_RESET: ("core_reset", 0), EVENT_CORE_PULSE: ("core_reset", 0),
                 EVENT_ADC_RESET: ("adc_reset", 0), EVENT_ADC_PULSE: ("adc_reset", 0),
                 EVENT_READY: ("ready", 1), EVENT_BIST: ("bist_on", 1), EVENT_END: ("end", 9)}
        for event in self.scenario.events:
            if event.code == EVENT_SCAN:
                if event.slot != 0 or event.argument != 1:
                    raise ValueError("scan mode is set from slot 0 with argument 1 only")
                continue
            if event.code == EVENT_BOTH_RESET:
                self.push(event.slot + 0.25, "adc_reset", event, 0, generation=-1)
                self.push(event.slot + 1.25, "core_reset", nested_core_reset(event), 0, generation=-1)
                continue
            if event.code not in kinds:
                raise ValueError(f"unknown event {event.code}")
            kind, priority = kinds[event.code]
            self.push(event.slot + 0.25, kind, event, priority, generation=-1)
        if self.scenario.beats:
            self._push_cfg(float(self.scenario.beats[0].slot))
        while self.heap:
            time, _, _, kind, generation, data = heapq.heappop(self.heap)
            self._advance_drain(time)
            if generation not in (-1, self.generation):
                continue
            getattr(self, "_on_" + kind)(time, data)
            if kind == "end":
                break
        if self.end_time is None:
            raise RuntimeError("the scenario has no end event")
        return self

    # capture

    def _push_samples(self):
        adc = self.scenario.adc
        resets = sorted((e for e in self.scenario.events if e.code in CORE_RESETS + ADC_RESETS
                         + (EVENT_BOTH_RESET,)), key=lambda e: e.slot)
        first_allowed = first_sample_edge(self.scan_mode) - 1
        epoch = 0
        number = 0
        reset_index = 0
        for slot in range(len(adc)):
            while reset_index < len(resets) and resets[reset_index].slot < slot:
                event = resets[reset_index]
                first_allowed = first_sample_slot(event, self.cycle, self.scan_mode)
                epoch += 2 if event.code == EVENT_BOTH_RESET else 1
                number = 0
                reset_index += 1
            word = int(adc[slot])
            if slot < first_allowed or not word >> 16 & 1:
                continue
            data = (slot, epoch, number, wrap_signed(word, 8), wrap_signed(word >> 8, 8))
            self.push(slot + SAMPLE_LATENCY, "sample", data, priority=3, generation=-1)
            number += 1

    def _on_sample(self, time, data):
        slot, epoch, number, sample_i, sample_q = data
        if epoch != self.sample_epoch:
            return
        frame = self.capturing
        if frame is None:
            contiguous = self.contiguous_next
            self.contiguous_next = False
            if number % FRAME_SAMPLES != self.offset:
                return
            frame = Frame(number, self.frame_count, time, contiguous, self.invert)
            self.frame_count += 1
            self.moment(time, "frame_start", f"period {frame.period}, sample {number}")
            if contiguous:
                self.contiguous_starts.add(time)
            free = [b for b in range(2) if self.banks[b] is None]
            self._bank_race(time, free)
            if self.bist:
                self._lose(frame, "bist", time)
            elif not free:
                self._lose(frame, "overrun", time)
            else:
                frame.bank = free[0]
                self.banks[frame.bank] = frame
                frame.sample_i = np.zeros(FRAME_LENGTH, dtype=np.int64)
                frame.sample_q = np.zeros(FRAME_LENGTH, dtype=np.int64)
            self.capturing = frame
        if frame.lost is None:
            frame.sample_i[frame.index] = sample_i
            frame.sample_q[frame.index] = invert_q(sample_q) if frame.invert else sample_q
        frame.index += 1
        if frame.index == FRAME_SAMPLES:
            self.capturing = None
            if frame.lost is None:
                self.push(time + COMPLETE_LATENCY, "complete", frame, priority=3)
            self._take_pending()
            self.contiguous_next = (number + 1) % FRAME_SAMPLES == self.offset

    def _bank_race(self, time, free):
        if len(free) >= 2:
            return
        for bank, free_time in self.bank_free_at.items():
            if abs(free_time - time) >= RACE_MARGIN:
                continue
            if (not free and free_time > time) or (bank in free and free_time <= time):
                self.races.append((time, free_time, f"frame start and release of raw bank {bank}"))

    def _lose(self, frame, reason, time):
        frame.lost = reason
        if frame.bank is not None:
            self.banks[frame.bank] = None
            frame.bank = None
        self.lost += 1
        self.lost_total += 1
        if reason == "overrun":
            self.overrun_flag = True
        elif reason == "bist":
            self.bist_flag = True
        self.moment(time, "loss", f"period {frame.period} {reason}")
        self.log.append((time, f"frame of period {frame.period} (sample {frame.start}) lost: {reason}"))

    def _on_complete(self, time, frame):
        if frame.bank is None or self.banks[frame.bank] is not frame:
            return
        frame.complete_time = time
        self.moment(time, "frame_complete", f"period {frame.period}")
        self.waiting.append(frame)
        self._try_period(time, "complete")

    # periods

    def _try_period(self, time, cause):
        if self.period_busy or self.bist or not self.waiting:
            return
        self._start_period(time, self.waiting.pop(0), cause)

    def _start_period(self, time, frame, cause):
        self.period_busy = True
        self.moment(time, "period_start", f"period {frame.period} ({cause})")
        writes = [w for _, packet_writes in self.complete for w in packet_writes]
        self.complete = []
        self.capture_ctrl = None
        for target, index, data in writes:
            self._apply(time, target, index, data)
        if self.capture_ctrl is not None:
            self._set_invert(time, self.capture_ctrl, frame if cause == "complete" else None, len(writes))
        if writes:
            self.push(time + len(writes) * self.cycle, "cfg_free", (len(writes), time), priority=2)

        passes = min(self.pass_count & 0xF, MAX_PASSES)
        period = frame.period & 0xFFFF
        trace = [] if self.observer is not None else None
        records = process_period(self.engines, frame.sample_i, frame.sample_q, frame.start, period, passes, trace)
        entry = {"period": period, "frame_start": frame.start, "invert": frame.invert, "passes": passes,
                 "start": time, "cause": cause,
                 "writes": len(writes), "frame_complete": frame.complete_time, "generation": self.generation,
                 "status": [0, 0, 0, 0], "snapshot": None, "sent": None,
                 "records": [len(r) for r in records]}
        self.periods.append(entry)
        if self.observer is not None:
            self.observer(entry, trace)
        self.log.append((time, f"period {period} starts: sample {frame.start}, {passes} passes, "
                               f"{len(writes)} writes"))
        for e in range(ENGINES):
            for words in records[e]:
                self.expected.append((e, words))
        self.expected.append((STATUS_QUEUE, entry["status"]))

        if passes == 0:
            release = time + (len(writes) + 3) * self.cycle
            self._schedule_release(release, frame)
            self.push(release, "snapshot", entry, priority=2)
            self._queue_words(release, 4, "period", entry)
            return

        first_pass = time + (len(writes) + 4 + PERIOD_START_GAP) * self.cycle
        self._schedule_release(first_pass + PASS_SPACING * self.cycle, frame)
        entry["passes_end"] = first_pass + passes * PASS_SPACING * self.cycle
        per_pass = [[] for _ in range(passes)]
        for e in range(ENGINES):
            slot_index = 0
            for words in records[e][:-1]:
                if words[0] >> 28 == REC_MEASUREMENT:
                    slot_index = (words[0] >> 23) & 7
                per_pass[slot_index].append(len(words))
        for p in range(passes):
            ready = first_pass + ((p + 1) * PASS_SPACING + TRACKER_CYCLES) * self.cycle
            for length in per_pass[p]:
                self._queue_words(ready, length, "record", entry)
        ready = entry["passes_end"] + TRACKER_CYCLES * self.cycle
        for _ in range(ENGINES):
            self._queue_words(ready, 2, "engine_status", entry)
        self._queue_words(ready, 4, "period", entry)

    def _schedule_release(self, time, frame):
        self.bank_free_at[frame.bank] = time
        self.push(time, "bank_free", frame, priority=2)

    def _on_bank_free(self, time, frame):
        if frame.bank is not None and self.banks[frame.bank] is frame:
            self.banks[frame.bank] = None
        self.moment(time, "bank_free", f"period {frame.period}")

    def _status_flags(self):
        return (int(self.overrun_flag) | int(self.bist_flag) << 1 | int(self.core_flag) << 2
                | int(self.adc_flag) << 3 | min(self.malformed, 255) << 8 | min(self.lost, 255) << 16)

    def _on_snapshot(self, time, entry):
        entry["status"][:] = period_status_record(entry["period"], entry["passes"], entry["frame_start"],
                                                  self._status_flags())
        entry["snapshot"] = time
        self.overrun_flag = False
        self.bist_flag = False
        self.core_flag_new = False
        self.adc_flag_new = False
        self.malformed = 0
        self.lost = 0
        self.moment(time, "snapshot", f"period {entry['period']}")
        if "passes_end" in entry:
            self.moment(entry["passes_end"], "snapshot", f"period {entry['period']}, end of passes")

    # measurement stream

    def _queue_words(self, ready, words, kind, entry):
        self.transmit.append([ready, float(words), kind, entry])
        self.transmit.sort(key=lambda item: item[0])
        self._schedule_drain()

    def _advance_drain(self, until):
        while self.transmit and self.transmit_time < until:
            head = self.transmit[0]
            if head[0] > self.transmit_time:
                if head[0] >= until:
                    break
                self.transmit_time = head[0]
            if self.ready_rate <= 0.0:
                break
            needed = head[1] * self.cycle / self.ready_rate
            if self.transmit_time + needed <= until:
                self.transmit_time += needed
                self.transmit.pop(0)
                self._sent(self.transmit_time, head)
            else:
                head[1] -= (until - self.transmit_time) * self.ready_rate / self.cycle
                self.transmit_time = until
        self.transmit_time = max(self.transmit_time, until)

    def _sent(self, time, item):
        entry = item[3]
        if item[2] == "engine_status":
            entry["engine_status_left"] = entry.get("engine_status_left", ENGINES) - 1
            if entry["engine_status_left"] == 0:
                self._on_snapshot(time, entry)
        elif item[2] == "period":
            entry["sent"] = time
            self.moment(time, "status_sent", f"period {entry['period']}")
            self.period_busy = False
            self.push(time, "period_try", "status", priority=6)

    def _schedule_drain(self):
        self.drain_token += 1
        if not self.transmit or self.ready_rate <= 0.0:
            return
        start = max(self.transmit_time, self.transmit[0][0])
        self.push(start + self.transmit[0][1] * self.cycle / self.ready_rate + 1e-6, "drain", self.drain_token,
                  priority=7)

    def _on_drain(self, time, token):
        if token == self.drain_token:
            self._schedule_drain()

    def _on_period_try(self, time, cause):
        self._try_period(time, cause)
        self._schedule_drain()

    def _on_ready(self, time, event):
        mode = event.argument >> 24 & 0xFF
        percent = event.argument >> 16 & 0xFF
        rate = 1.0 if mode == 0 else (percent / 100.0 if mode == 1 else 0.0)
        self.moment(time, "ready", f"mode {mode}")

        # a record sent just after a faster meas_tready is a consequence, not a race
        if rate < self.ready_rate:
            self.moment(time, "ready_lower", f"mode {mode}")
        self.ready_rate = rate
        self._schedule_drain()

    # configuration stream

    def _push_cfg(self, time):
        self.cfg_token += 1
        self.push(time, "cfg", self.cfg_token, priority=4, generation=-1)

    def _on_cfg(self, time, token):
        if token != self.cfg_token or self.cfg_index >= len(self.scenario.beats):
            return
        if time < self.core_reset_release:
            self._push_cfg(self.core_reset_release)
            return
        # the free entries are tested before a header only, so a packet never stalls once started
        if self.parser == "header" and CFG_QUEUE_DEPTH - self.queue_used < CFG_READY_FREE:
            self.cfg_stalled = True
            return
        beat = self.scenario.beats[self.cfg_index]
        self.cfg_index += 1
        self._receive(time, beat)
        if self.cfg_index < len(self.scenario.beats):
            self._push_cfg(max(float(self.scenario.beats[self.cfg_index].slot), time + self.cycle))

    def _on_cfg_free(self, time, data):
        count, period_start = data
        self.queue_used -= count
        if self.cfg_stalled and CFG_QUEUE_DEPTH - self.queue_used >= CFG_READY_FREE:
            self.cfg_stalled = False
            self.cfg_release = (period_start, time)
            self._push_cfg(time)

    def _malformed(self, time, what):
        self.malformed += 1
        self.malformed_total += 1
        self.moment(time, "malformed", what)
        self.log.append((time, f"malformed packet: {what}"))

    def _released_by(self, beat):
        if self.cfg_release is not None and beat.slot <= self.cfg_release[1]:
            return self.cfg_release[0]
        return None

    def _receive(self, time, beat):
        data = beat.data & 0xFFFFFFFF
        if self.parser == "skip":
            if beat.last:
                self.parser = "header"
                self.moment(time, "malformed", "end of a dropped packet")
            return
        if self.parser == "header":
            target = data >> 20 & 0xF
            good = (data >> 24 == PACKET_TYPE and data >> 12 & 0xF == 0
                    and (target <= TARGET_TOP or target == TARGET_ALL) and beat.keep == 0xF)
            if not good or beat.last:
                self._malformed(time, "bad header" if not good else "TLAST on the header")
                self.parser = "header" if beat.last else "skip"
                return
            self.packet = {"target": target, "index": data & 0xFFF, "left": (data >> 16 & 0xF) + 1,
                           "writes": [], "bad": False, "released_by": self._released_by(beat)}
            self.parser = "data"
            return
        packet = self.packet
        packet["writes"].append((packet["target"], (packet["index"] + len(packet["writes"])) & 0xFFF, data))
        packet["bad"] |= beat.keep != 0xF
        if packet["released_by"] is None:
            packet["released_by"] = self._released_by(beat)
        packet["left"] -= 1
        self.queue_used += 1
        final = packet["left"] == 0
        if beat.last and final and not packet["bad"]:
            self.complete.append((time, packet["writes"]))
            self.tlasts.append((time, packet["released_by"]))
            self.moment(time, "tlast", f"{len(packet['writes'])} writes")
            self.parser = "header"
        elif beat.last or final:
            self.queue_used -= len(packet["writes"])
            what = "TKEEP" if packet["bad"] else ("early TLAST" if beat.last else "no TLAST on the last beat")
            self._malformed(time, what)
            self.parser = "header" if beat.last else "skip"

    def _apply(self, time, target, index, data):
        if target == TARGET_TOP:
            if index == TOP_PASS_COUNT:
                self.pass_count = data & 0xF
            elif index == TOP_EPOCH_OFFSET and data < FRAME_SAMPLES:
                self._set_offset(time, data & 0x7FF)
            elif index == TOP_CAPTURE_CTRL:
                self.capture_ctrl = bool(data & 1)
            elif index == TOP_STATUS_CLEAR:
                # a clear covers only resets that a status record has reported
                if data & 1 and not self.core_flag_new:
                    self.core_flag = False
                if data & 2 and not self.adc_flag_new:
                    self.adc_flag = False
            return
        for e in (range(ENGINES) if target == TARGET_ALL else [target]):
            self.engines[e].write(index, data)

    def _set_offset(self, time, value):
        if self.capturing is not None or self.contiguous_next:
            self.offset_pending = value
            self.moment(time, "offset", f"{value}, pending")
        else:
            self.offset = value
            self.offset_pending = None
            self.moment(time, "offset", f"{value}, at once")

    # CAPTURE_CTRL is staged, so only the last write of a period start reaches the capture. Like the
    # offset, a frame keeps the setting that held when the sample before its first one was read.
    def _set_invert(self, time, value, waited=None, writes=0):
        if value == (self.invert if self.invert_pending is None else self.invert_pending):
            return
        if self.capturing is not None or self.contiguous_next:
            self.invert_pending = value
            self.moment(time, "inversion", f"{int(value)}, pending")
            return
        if waited is not None:
            self._set_invert_timed(time, value, waited, writes)
            return
        self.invert = value
        self.invert_pending = None
        self.moment(time, "inversion", f"{int(value)}, at once")

    # When the period waited for its frame, that frame's last sample was read in cycle s - 1 and
    # sample k after it is read k ADC periods later, rounded to a core cycle and one cycle later
    # through the synchronizers. The setting takes effect in cycle s + 5 + W, so the model places
    # it against the read of the sample before the next frame, and calls a tie a race.
    def _set_invert_timed(self, time, value, frame, writes):
        last = frame.start + FRAME_SAMPLES - 1
        before = last + (self.offset - last - 1) % FRAME_SAMPLES
        distance = (before - last) / self.cycle
        earliest = math.floor(distance) - 1
        latest = math.ceil(distance)
        effect = INVERT_EFFECT_CYCLES + writes
        if latest < effect:
            self.invert_pending = value
            self.log.append((time, f"spectrum inversion {int(value)} from cycle s+{effect}, after the read "
                                   f"of sample {before} (by cycle s+{latest}), so from the frame after next"))
        elif earliest >= effect:
            self.invert = value
            self.invert_pending = None
            self.log.append((time, f"spectrum inversion {int(value)} from cycle s+{effect}, before the read "
                                   f"of sample {before} (from cycle s+{earliest}), so from the next frame"))
        else:
            self.races.append((time, time, f"spectrum inversion {int(value)} from cycle s+{effect} and the "
                                           f"read of sample {before} in cycles s+{earliest} to s+{latest}"))

    # at the end of a frame and at an ADC reset
    def _take_pending(self):
        if self.offset_pending is not None:
            self.offset = self.offset_pending
            self.offset_pending = None
        if self.invert_pending is not None:
            self.invert = self.invert_pending
            self.invert_pending = None

    # resets, bist and the end

    def _on_core_reset(self, time, event):
        self.moment(time, "core_reset")
        self.log.append((time, "core reset pulse" if event.code == EVENT_CORE_PULSE else "core reset"))
        for entry in self.periods:
            if entry["generation"] == self.generation and entry["snapshot"] is None:
                entry["status"][:] = period_status_record(entry["period"], entry["passes"], entry["frame_start"],
                                                          self._status_flags())
        for queue in range(STATUS_QUEUE + 1):
            self.expected.append((queue, [SPLIT_MARKER]))
        self.generation += 1
        self.sample_epoch += 1
        self.core_reset_release = (event.slot + reset_slots(event, self.cycle) + 0.25
                                   + (SCAN_SYNC_CYCLES if self.scan_mode else RESET_SYNC_CYCLES) * self.cycle)
        self._power_on()
        if self.cfg_index < len(self.scenario.beats):
            self._push_cfg(max(self.core_reset_release, float(self.scenario.beats[self.cfg_index].slot)))

    def _on_adc_reset(self, time, event):
        self.moment(time, "adc_reset")
        self.log.append((time, "ADC reset pulse" if event.code == EVENT_ADC_PULSE else "ADC reset"))
        frame = self.capturing
        if frame is not None and frame.lost is None:
            self._lose(frame, "adc", time)
        self.capturing = None
        self.contiguous_next = False
        self._take_pending()
        self.adc_flag = True
        self.adc_flag_new = True
        self.sample_epoch += 1

    def _on_bist_on(self, time, event):
        self.bist = True
        self.moment(time, "bist_on")
        self.log.append((time, "bist_en rises"))
        frame = self.capturing
        if frame is not None and frame.lost is None:
            self._lose(frame, "bist", time)
        self._play_bist()
        accesses = sum(1 for access in self.scenario.bist if access[0] != BIST_MASK)
        self.moment(time + (1 + 2 * BIST_GUARD_CYCLES + accesses) * self.cycle, "bist_off", "earliest")
        self.push(time + (8 + 2 * BIST_GUARD_CYCLES + 2 * accesses) * self.cycle, "bist_off", None, priority=1)

    # a write stores its data where the last mask line and the macro's width allow; a read
    # returns the macro's word, which must be known in every bit
    def _play_bist(self):
        words = {}
        mask = (1 << 64) - 1
        self.bist_lines = []
        for op, sel, addr, data in self.scenario.bist:
            if op == BIST_MASK:
                mask = data
                self.bist_lines.append((op, sel, addr, data))
                continue
            width = (1 << macro_bits(sel)) - 1
            value, known = self._macro_word(sel, addr, words)
            if op == BIST_WRITE:
                bits = mask & width
                value = value & ~bits | data & bits
                known |= bits
                self._store_macro_word(sel, addr, value, known, words)
                self.bist_lines.append((op, sel, addr, data & width))
            elif op == BIST_READ:
                if known != width:
                    raise ValueError(f"BIST read of macro {sel} address {addr} with unknown bits {width & ~known:x}")
                if data is not None and data != value:
                    raise ValueError(f"BIST read of macro {sel} address {addr}: {data:x} given, the model holds "
                                     f"{value:x}")
                self.bist_lines.append((op, sel, addr, value))
            else:
                raise ValueError(f"unknown BIST access {op}")

    # raw and residual words are known only once written in the session
    def _macro_word(self, sel, addr, words):
        if (sel, addr) in words:
            return words[(sel, addr)]
        if sel >= 12:
            value = self.engines[sel - 12].memory[addr >> 5][addr & 31]
            if value is not None:
                return symbol_word(value), (1 << 32) - 1
        return 0, 0

    def _store_macro_word(self, sel, addr, value, known, words):
        words[(sel, addr)] = (value, known)
        if sel >= 12:
            whole = known == (1 << 32) - 1
            symbol = (wrap_signed(value >> 16, 16), wrap_signed(value, 16)) if whole else None
            self.engines[sel - 12].memory[addr >> 5][addr & 31] = symbol

    def _on_bist_off(self, time, _):
        self.bist = False
        self.moment(time, "bist_off", "latest")
        self.log.append((time, "bist_en falls"))
        self._try_period(time, "bist")

    def _on_end(self, time, event):
        self.end_time = time
        self.moment(time, "end")
        self.log.append((time, "end of run"))
        for entry in self.periods:
            if entry["generation"] == self.generation and entry["sent"] is None:
                self.races.append((time, entry["start"], f"period {entry['period']} has records outstanding "
                                                         f"at the end of the run"))
        if self.cfg_index < len(self.scenario.beats):
            self.races.append((time, time, f"configuration beat {self.cfg_index} is not accepted by the end"))

    # races

    def check_races(self, margin=RACE_MARGIN):
        found = list(self.races)
        by_kind = {}
        tags = {}
        for time, kind, detail, tag in self.moments:
            by_kind.setdefault(kind, []).append((time, detail))
            tags[(time, kind, detail)] = tag

        def close(first, second):
            return abs(first - second) < margin

        # a reset is compared only with moments of the logic that it resets
        def same_side(kind, time, detail, partner, other, other_detail):
            tag = tags[(time, kind, detail)]
            other_tag = tags[(other, partner, other_detail)]
            if kind == "core_reset":
                return other_tag[0] == tag[0]
            if kind == "adc_reset" and partner in ("frame_start", "frame_complete"):
                return other_tag[1] == tag[1]
            return True

        for kind, partners in self.RACES.items():
            for time, detail in by_kind.get(kind, []):
                for partner in partners:
                    for other, other_detail in by_kind.get(partner, []):
                        if close(time, other) and same_side(kind, time, detail, partner, other, other_detail):
                            found.append((time, other, f"{kind} ({detail}) and {partner} ({other_detail})"))

        starts = by_kind.get("period_start", [])
        for time, released_by in self.tlasts:
            for other, detail in starts:
                if close(time, other) and not (released_by is not None and abs(released_by - other) < 1e-6):
                    found.append((time, other, f"TLAST of a configuration packet and period start ({detail})"))

        for entry in self.periods:
            if entry["sent"] is None:
                continue
            for other, detail in by_kind.get("frame_complete", []):
                if detail != f"period {entry['period']}" and close(entry["sent"], other):
                    found.append((entry["sent"], other, f"status of period {entry['period']} sent and frame "
                                                        f"complete ({detail})"))

        for kind, name in (("offset", "epoch offset"), ("inversion", "spectrum inversion")):
            for time, detail in by_kind.get(kind, []):
                for other, other_detail in by_kind.get("frame_start", []):
                    if close(time, other) and other not in self.contiguous_starts:
                        found.append((time, other, f"{name} {detail} and frame start ({other_detail})"))
                for other, other_detail in by_kind.get("frame_complete", []):
                    if close(time, other) and time < other:
                        found.append((time, other, f"{name} {detail} and frame complete ({other_detail})"))
        return found

    def assert_no_races(self, margin=RACE_MARGIN):
        found = self.check_races(margin)
        if found:
            lines = [f"  slot {a:.1f} and {b:.1f}: {text}" for a, b, text in found]
            raise RaceError(f"outcome depends on timing within {margin:.0f} slots:\n" + "\n".join(lines))

    # results

    def expect_lines(self):
        lines = []
        for queue, words in self.expected:
            for i, word in enumerate(words):
                lines.append(queue << 36 | int(i == len(words) - 1) << 32 | (word & 0xFFFFFFFF))
        return lines

    def records_per_queue(self):
        counts = [0] * (STATUS_QUEUE + 1)
        for queue, words in self.expected:
            if words != [SPLIT_MARKER]:
                counts[queue] += 1
        return counts
