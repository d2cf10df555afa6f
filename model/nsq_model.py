import re
from dataclasses import dataclass
from pathlib import Path

# FORMATS AND SCHEDULE
RAILS = 4
RAIL_NAMES = ("XI", "XQ", "YI", "YQ")
SAMPLES_PER_BEAT = 16
BLOCK_SAMPLES = 64
WARMUP_SAMPLES = 8
USEFUL_SAMPLES = BLOCK_SAMPLES - WARMUP_SAMPLES
SLOTS = 16
ROUND_SAMPLES = SLOTS * USEFUL_SAMPLES
ROUND_BEATS = ROUND_SAMPLES // SAMPLES_PER_BEAT

# PORT TIMING
LATENCY_BEATS = 100         # output beat b leaves with input beat b + 100
OUTPUT_LAG_CYCLES = 6       # out_valid at edge e + 6 for an input sampled at edge e
OVERRUN_RUN = 6             # accepted valids in a row that set overrun
IDLE_CODE = 8
IDLE_OUTPUT_BEAT = int("8" * 64, 16)

# ORDER
DEFAULT_ORDER = 4
MIN_ORDER = 3
MAX_ORDER = 6
COEF_REGISTERS = 6
PACKAGE_PATH = Path(__file__).resolve().parent.parent / "rtl" / "nsq_pkg.sv"

# LFSR
LFSR_MASK = 0xFFFF
LFSR_SEED_LOW = 0x2B5


def read_order(path=PACKAGE_PATH):
    path = Path(path)
    if not path.exists():
        return DEFAULT_ORDER
    match = re.search(r"localparam\s+int\s+NSQ_ORDER\s*=\s*(\d+)\s*;", path.read_text())
    if match is None:
        return DEFAULT_ORDER
    order = int(match.group(1))
    if not MIN_ORDER <= order <= MAX_ORDER:
        raise ValueError(f"NSQ_ORDER {order} outside {MIN_ORDER}..{MAX_ORDER}")
    return order


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


# SETTINGS

@dataclass(frozen=True)
class Settings:
    rail_en: int = 0xF
    dither: tuple = (0, 0, 0, 0)
    coef: tuple = (0x40,)

    def __post_init__(self):
        if not 0 <= self.rail_en <= 0xF:
            raise ValueError(f"rail_en {self.rail_en:#x} is not 4 bits")
        if len(self.dither) != RAILS or any(not 0 <= a <= 63 for a in self.dither):
            raise ValueError(f"dither {self.dither} needs four amplitudes 0..63")
        if len(self.coef) > COEF_REGISTERS or any(not -128 <= c <= 127 for c in self.coef):
            raise ValueError(f"coef {self.coef} needs at most six values -128..127")

    def rail_enabled(self, rail):
        return bool(self.rail_en >> rail & 1)

    def coefficient(self, k):
        return self.coef[k - 1] if k <= len(self.coef) else 0

    def taps(self, order):
        for k in range(order + 1, COEF_REGISTERS + 1):
            if self.coefficient(k) != 0:
                raise ValueError(f"COEF_{k} = {self.coefficient(k)} beyond NSQ_ORDER {order}")
        return tuple(self.coefficient(k) for k in range(1, order + 1))

    def register_words(self):
        """RAIL_EN, DITHER, COEF_1 .. COEF_6 as the register port holds them."""
        dither_word = 0
        for rail, amplitude in enumerate(self.dither):
            dither_word |= amplitude << (8 * rail)
        coef_words = [self.coefficient(k) & 0xFF for k in range(1, COEF_REGISTERS + 1)]
        return [self.rail_en, dither_word] + coef_words

    @classmethod
    def from_register_words(cls, rail_en, dither_word, coef_words):
        dither = tuple(dither_word >> (8 * rail) & 0x3F for rail in range(RAILS))
        coef = tuple(signed(word, 8) for word in coef_words)
        while coef and coef[-1] == 0:
            coef = coef[:-1]
        return cls(rail_en & 0xF, dither, coef)


DEFAULT_SETTINGS = Settings()


def settings_for_round(sets, round_index):
    """sets: (from_round, Settings) pairs; the first from_round must be 0."""
    chosen = None
    for from_round, settings in sorted(sets, key=lambda entry: entry[0]):
        if from_round <= round_index:
            chosen = settings
    if chosen is None:
        raise ValueError("no set in force from round 0")
    return chosen


def switch_beat(round_index):
    """Input beat at whose acceptance round round_index's set becomes active (0 for round 0)."""
    return max(0, ROUND_BEATS * round_index - 1)


# LFSR AND DITHER

def engine_index(slot, rail):
    tile = slot % 8
    half = slot // 8
    return 8 * tile + 4 * half + rail


def lfsr_seed(index):
    return (index << 10) | LFSR_SEED_LOW


def lfsr_next(state):
    feedback = (state >> 15 ^ state >> 14 ^ state >> 12 ^ state >> 3) & 1
    return ((state << 1) & LFSR_MASK) | feedback


def dither_term(state, amplitude):
    return signed(state, 8) * amplitude // 8


# ENGINE ARITHMETIC

def quantize(partial):
    """V' (rounding offset included) to (y, E)."""
    level = clamp(partial >> 10, -8, 7)
    error = clamp(1024 * level - partial + 512, -1024, 1024) >> 6
    return level, error


def loop_sum(sample, dither, taps, history):
    """V' for one sample; history[k-1] holds E[i-k]."""
    total = 64 * sample + dither + 512
    for coefficient, error in zip(taps, history):
        total -= coefficient * error
    return total


class Engine:
    """One block slot of one rail, with its own LFSR."""

    def __init__(self, slot, rail):
        self.slot = slot
        self.rail = rail
        self.index = engine_index(slot, rail)
        self.state = lfsr_seed(self.index)
        self.processed = 0

    def run_block(self, samples, taps, amplitude):
        history = [0] * len(taps)
        codes = []
        for sample in samples:
            dither = dither_term(self.state, amplitude)
            partial = loop_sum(sample, dither, taps, history)
            level, error = quantize(partial)
            codes.append(level + 8)
            history = [error] + history[:-1]
            self.state = lfsr_next(self.state)
            self.processed += 1
        return codes


# BLOCK SCHEDULER

def block_first_sample(block):
    return USEFUL_SAMPLES * block - WARMUP_SAMPLES


class Quantizer:
    """The 64 engines of nsq_top from one core reset on."""

    def __init__(self, order=None):
        self.order = read_order() if order is None else order
        self.engines = [[Engine(slot, rail) for rail in range(RAILS)] for slot in range(SLOTS)]

    def run_round(self, round_index, rails, settings):
        """Returns the 896 codes per rail of the round; rails holds every sample from 0 on."""
        taps = settings.taps(self.order)
        codes = [[IDLE_CODE] * ROUND_SAMPLES for _ in range(RAILS)]
        for slot in range(SLOTS):
            block = SLOTS * round_index + slot
            first = block_first_sample(block)
            for rail in range(RAILS):
                if not settings.rail_enabled(rail):
                    continue
                samples = [rails[rail][n] if n >= 0 else 0 for n in range(first, first + BLOCK_SAMPLES)]
                block_codes = self.engines[slot][rail].run_block(samples, taps, settings.dither[rail])
                offset = slot * USEFUL_SAMPLES
                codes[rail][offset:offset + USEFUL_SAMPLES] = block_codes[WARMUP_SAMPLES:]
        return codes


def quantize_rails(rails, sets, order=None):
    """rails: four sample lists from core reset on; samples past the end count as zero."""
    length = len(rails[0])
    rounds = -(-length // ROUND_SAMPLES)
    padded = [list(rail) + [0] * (rounds * ROUND_SAMPLES - length) for rail in rails]
    quantizer = Quantizer(order)
    codes = [[] for _ in range(RAILS)]
    for round_index in range(rounds):
        round_codes = quantizer.run_round(round_index, padded, settings_for_round(sets, round_index))
        for rail in range(RAILS):
            codes[rail].extend(round_codes[rail])
    return [rail_codes[:length] for rail_codes in codes]


# BEAT PACKING

def unpack_input_beat(word):
    """512-bit in_data to samples[n][r]."""
    return [[signed(word >> (8 * (4 * n + r)), 8) for r in range(RAILS)] for n in range(SAMPLES_PER_BEAT)]


def pack_input_beat(samples):
    word = 0
    for n in range(SAMPLES_PER_BEAT):
        for r in range(RAILS):
            word |= (samples[n][r] & 0xFF) << (8 * (4 * n + r))
    return word


def unpack_output_beat(word):
    return [[word >> (4 * (4 * n + r)) & 0xF for r in range(RAILS)] for n in range(SAMPLES_PER_BEAT)]


def pack_output_beat(codes):
    word = 0
    for n in range(SAMPLES_PER_BEAT):
        for r in range(RAILS):
            word |= (codes[n][r] & 0xF) << (4 * (4 * n + r))
    return word


def beats_to_rails(beats):
    rails = [[] for _ in range(RAILS)]
    for word in beats:
        for sample in unpack_input_beat(word):
            for r in range(RAILS):
                rails[r].append(sample[r])
    return rails


def rails_to_input_beats(rails):
    beats = []
    for first in range(0, len(rails[0]), SAMPLES_PER_BEAT):
        beat = [[rails[r][first + n] for r in range(RAILS)] for n in range(SAMPLES_PER_BEAT)]
        beats.append(pack_input_beat(beat))
    return beats


def rails_to_beats(codes):
    beats = []
    for first in range(0, len(codes[0]), SAMPLES_PER_BEAT):
        beat = [[codes[r][first + n] for r in range(RAILS)] for n in range(SAMPLES_PER_BEAT)]
        beats.append(pack_output_beat(beat))
    return beats


def run(beats, sets=((0, DEFAULT_SETTINGS),), order=None):
    """Input beats (512-bit integers) since core reset to output beats; line b codes input beat b."""
    return rails_to_beats(quantize_rails(beats_to_rails(beats), sets, order))


# PORT SCHEDULE

def port_schedule(valid):
    """Maps in_valid per cycle, from the first cycle in which a beat can be accepted, to
    (cycle of out_valid, output beat or None) pairs; None means every lane carries code 8
    because overrun is set."""
    events = []
    accepted = 0
    run_length = 0
    overrun = False
    for cycle, high in enumerate(valid):
        if not high:
            run_length = 0
            continue
        run_length += 1
        if run_length >= OVERRUN_RUN:
            overrun = True
        if accepted >= LATENCY_BEATS:
            events.append((cycle + OUTPUT_LAG_CYCLES, None if overrun else accepted - LATENCY_BEATS))
        accepted += 1
    return events
