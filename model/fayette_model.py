# ============================================================================
# fayette_model.py : bit-exact frame-level model of Fayette-BSG
# ============================================================================

import math
from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

FRAME_CYCLES      = 260
SLOTS             = 128
GROUPS            = 4
SATELLITES        = 4
CHANNELS          = 4
BEACONS_PER_GROUP = 32
SAMPLE_RATE       = 512_000
STEP_INTERVAL     = 1024
PHASES            = 32

FRAME_START_DELAY = 3      # epoch edge to cycle 0 of the new frame
PSUM_CYCLE        = 276    # psum_valid, from cycle 0 of its frame
OUTPUT_CYCLE      = 284    # dacN_frame, from cycle 0 of its frame
LATENCY           = FRAME_START_DELAY + OUTPUT_CYCLE

# A crosspoint write issued after an epoch must complete within this many
# cycles. The model refuses a partial sum registered inside the window, since
# the hardware could apply either value there.
APB_WINDOW        = 200

BIPHASE = 0
OQPSK   = 1

NOMINAL_RATE = {BIPHASE: 26_214, OQPSK: 1_258_291}
CHIP_RATE    = {BIPHASE: 800.0, OQPSK: 38_400.0}

OPCODE_WRITE = 1
OPCODE_ARM   = 2

TARGET_WORD0    = 0
TARGET_WORD1    = 1
TARGET_WORD2    = 2
TARGET_MESSAGE  = 3
TARGET_SCHEDULE = 4

XP_BASE = 0x100


class UndefinedRead(Exception):
    pass


class AmbiguousTiming(Exception):
    pass


# ----------------------------------------------------------------------------
# Bit fields
# ----------------------------------------------------------------------------

def wrap(value, bits):
    return value & ((1 << bits) - 1)


def signed(value, bits):
    value = wrap(value, bits)
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate16(value):
    return max(-32768, min(32767, value))


# ----------------------------------------------------------------------------
# Path-state line
# ----------------------------------------------------------------------------

# name, word, low bit, width, signed
LAYOUT = (
    ("D",  0,  0, 40, False),
    ("Dr", 0, 40, 18, True),
    ("Da", 0, 58,  6, True),
    ("P",  1,  0, 32, False),
    ("Pr", 1, 32, 30, True),
    ("G",  2,  0, 28, False),
    ("Gr", 2, 28, 16, True),
    ("Ga", 2, 44,  6, True),
    ("Pa", 2, 50, 14, True),
)


@dataclass(frozen=True)
class PathState:
    D:  int = 0
    Dr: int = 0
    Da: int = 0
    P:  int = 0
    Pr: int = 0
    Pa: int = 0
    G:  int = 0
    Gr: int = 0
    Ga: int = 0

    def words(self):
        words = [0, 0, 0]
        for name, word, low, width, is_signed in LAYOUT:
            value = getattr(self, name)
            if is_signed:
                in_range = -(1 << (width - 1)) <= value < (1 << (width - 1))
            else:
                in_range = 0 <= value < (1 << width)
            if not in_range:
                raise ValueError(f"{name} = {value} does not fit {width} bits")
            words[word] |= wrap(value, width) << low
        return words

    @classmethod
    def from_words(cls, words):
        values = {}
        for name, word, low, width, is_signed in LAYOUT:
            raw = (words[word] >> low) & ((1 << width) - 1)
            values[name] = signed(raw, width) if is_signed else raw
        return cls(**values)


def step_path(state, mode, second_order):
    return PathState(
        D=wrap(state.D + NOMINAL_RATE[mode] + (state.Dr >> 8), 40),
        Dr=signed(state.Dr + (state.Da if second_order else 0), 18),
        Da=state.Da,
        P=wrap(state.P + (state.Pr >> 2), 32),
        Pr=signed(state.Pr + (state.Pa if second_order else 0), 30),
        Pa=state.Pa,
        G=wrap(state.G + (state.Gr >> 8), 28),
        Gr=signed(state.Gr + (state.Ga if second_order else 0), 16),
        Ga=state.Ga,
    )


def step_segment(state, mode, frames, first_frame=0):
    """Step a path over frames, counting frame indices from a frame start."""
    for index in range(first_frame, first_frame + frames):
        state = step_path(state, mode, index % STEP_INTERVAL == 0)
    return state


# ----------------------------------------------------------------------------
# Segment encoding from physical figures
# ----------------------------------------------------------------------------

def encode_segment(mode, delay, code_doppler=0.0, carrier_doppler=0.0,
                   doppler_rate=0.0, amplitude=0.0, carrier_phase=0.0,
                   code_rate=0.0, amplitude_rate=0.0):
    """Fields of one path at the start of a segment.

    delay is in chips of the mode, so the code phase starts at -delay and a
    burst that began before the segment has a negative delay. Code Doppler is
    in chip/s beside the nominal rate, code rate in chip/s^2, carrier Doppler
    in Hz, Doppler rate in Hz/s, carrier phase in cycles, amplitude as a
    fraction of full scale and amplitude rate in full scale per second.
    """
    per_step = STEP_INTERVAL / SAMPLE_RATE ** 2
    return PathState(
        D=wrap(round(-delay * 2 ** 24), 40),
        Dr=round(code_doppler / SAMPLE_RATE * 2 ** 32),
        Da=round(code_rate * per_step * 2 ** 32),
        P=wrap(round(carrier_phase * 2 ** 32), 32),
        Pr=round(carrier_doppler / SAMPLE_RATE * 2 ** 34),
        Pa=round(doppler_rate * per_step * 2 ** 34),
        G=round(amplitude * 2 ** 28),
        Gr=round(amplitude_rate / SAMPLE_RATE * 2 ** 36),
        Ga=0,
    )


def describe_segment(state, mode):
    """Physical figures of a path's fields, the inverse of encode_segment."""
    per_step = STEP_INTERVAL / SAMPLE_RATE ** 2
    return {
        "delay": -signed(state.D, 40) / 2 ** 24,
        "code_doppler": state.Dr / 2 ** 32 * SAMPLE_RATE,
        "code_rate": state.Da / 2 ** 32 / per_step,
        "carrier_doppler": state.Pr / 2 ** 34 * SAMPLE_RATE,
        "doppler_rate": state.Pa / 2 ** 34 / per_step,
        "carrier_phase": state.P / 2 ** 32,
        "amplitude": state.G / 2 ** 28,
        "amplitude_rate": state.Gr / 2 ** 36 * SAMPLE_RATE,
    }


# ----------------------------------------------------------------------------
# Message and schedule words
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Schedule:
    enable: bool = False
    mode:   int = BIPHASE
    length: int = 0
    code_i: int = 0
    code_q: int = 0

    def words(self):
        word0 = (int(self.enable) << 31) | (self.mode << 30) | self.length
        word1 = (self.code_q << 16) | self.code_i
        return word0, word1

    @classmethod
    def from_words(cls, word0, word1):
        return cls(enable=bool(word0 >> 31 & 1), mode=word0 >> 30 & 1,
                   length=word0 & 0x1FF, code_i=word1 & 0xFFFF,
                   code_q=word1 >> 16 & 0xFFFF)


def message_words(bits):
    """Pack message bits, most significant first, into eight words."""
    words = [0] * 8
    for n, bit in enumerate(bits):
        if bit:
            words[n >> 5] |= 1 << (31 - (n & 31))
    return words


# ----------------------------------------------------------------------------
# Chip generation
# ----------------------------------------------------------------------------

BRANCH_I = 0
BRANCH_Q = 1


def chip(j, branch, schedule, read_bit):
    """Chip j of one branch; read_bit(n) returns message bit n."""
    if not schedule.enable or j < 0:
        return 0

    if schedule.mode == BIPHASE:
        n = j // 2
        if n >= schedule.length:
            return 0
        if branch == BRANCH_I:
            return 1
        return 1 if read_bit(n) ^ (j & 1) else -1

    n = 2 * (j // 256) + branch
    if n >= schedule.length:
        return 0
    code = schedule.code_i if branch == BRANCH_I else schedule.code_q
    return -1 if read_bit(n) ^ (code >> (j % 16) & 1) else 1


# ----------------------------------------------------------------------------
# Pulse-shaping interpolator
# ----------------------------------------------------------------------------

def pulse(t, span):
    return (1.0 - math.cos(2.0 * math.pi * t / span)) / span


def coefficient_table(span):
    if not 3 <= span <= 6:
        raise ValueError(f"INTERP_SPAN {span} is outside 3 to 6")
    return [[math.floor(2048.0 * pulse(i + m / PHASES, span) + 0.5)
             for m in range(PHASES)]
            for i in range(span)]


def interpolate(table, phase, chips):
    return sum(table[i][phase] * chips[i] for i in range(len(table)))


def branch_output(D, branch, schedule, read_bit, table, interpolator=interpolate):
    if branch == BRANCH_Q and schedule.mode == OQPSK:
        D = wrap(D - (1 << 23), 40)
    k = signed(D >> 24, 16)
    phase = (D >> 19) & (PHASES - 1)
    chips = [chip(k - i, branch, schedule, read_bit) for i in range(len(table))]
    return interpolator(table, phase, chips)


# ----------------------------------------------------------------------------
# Carrier rotator and gain
# ----------------------------------------------------------------------------

SINE_TABLE = [math.floor(4095.0 * math.sin(2.0 * math.pi * (i + 0.5) / 1024) + 0.5)
              for i in range(256)]


def sine(phi):
    quadrant = (phi >> 8) & 3
    index = phi & 255
    if quadrant == 0:
        return SINE_TABLE[index]
    if quadrant == 1:
        return SINE_TABLE[255 - index]
    if quadrant == 2:
        return -SINE_TABLE[index]
    return -SINE_TABLE[255 - index]


def cosine(phi):
    return sine((phi + 256) & 1023)


def rotate(y_i, y_q, phi):
    c = cosine(phi)
    s = sine(phi)
    return (y_i * c - y_q * s + (1 << 11)) >> 12, (y_i * s + y_q * c + (1 << 11)) >> 12


def apply_gain(r, g):
    return (r * g + (1 << 10)) >> 11


def path_sample(state, schedule, read_bit, table, interpolator=interpolate):
    y_i = branch_output(state.D, BRANCH_I, schedule, read_bit, table, interpolator)
    y_q = branch_output(state.D, BRANCH_Q, schedule, read_bit, table, interpolator)
    if schedule.mode == BIPHASE:
        y_i >>= 1
    r_i, r_q = rotate(y_i, y_q, (state.P >> 22) & 1023)
    g = (state.G >> 16) & 0xFFF
    return apply_gain(r_i, g), apply_gain(r_q, g)


# ----------------------------------------------------------------------------
# Crossbar
# ----------------------------------------------------------------------------

def crosspoint_value(settings):
    """XP register value from {satellite: gain exponent} of enabled crosspoints."""
    value = 0
    for satellite, exponent in settings.items():
        value |= (8 | exponent) << (4 * satellite)
    return value


def crosspoint_address(group, channel):
    return XP_BASE + 0x10 * group + 4 * channel


def crossbar(psums, registers):
    """Channel samples (i0, q0, .. i3, q3) from psums[g][s] = (I, Q)."""
    samples = []
    for channel in range(CHANNELS):
        x_i = 0
        x_q = 0
        for group in range(GROUPS):
            register = registers[group][channel]
            for satellite in range(SATELLITES):
                setting = register >> (4 * satellite) & 0xF
                if setting & 8:
                    x_i += psums[group][satellite][0] << (setting & 7)
                    x_q += psums[group][satellite][1] << (setting & 7)
        samples.append(saturate16((x_i + (1 << 6)) >> 7))
        samples.append(saturate16((x_q + (1 << 6)) >> 7))
    return samples


# ----------------------------------------------------------------------------
# Host commands
# ----------------------------------------------------------------------------

def write_command(group, target, address, data, reserved=0):
    header = (OPCODE_WRITE << 28) | (group << 26) | (target << 23) | (reserved << 8) | address
    return [header, data >> 32 & 0xFFFF_FFFF, data & 0xFFFF_FFFF]


def arm_command():
    return [OPCODE_ARM << 28, 0, 0]


def written_paths(last_cycle):
    """Paths written back by a cut frame whose last cycle is last_cycle."""
    return min(SLOTS, max(0, (last_cycle - 3) // 2 + 1))


# ----------------------------------------------------------------------------
# Partition memories
# ----------------------------------------------------------------------------

class Partition:
    def __init__(self):
        self.state = [[[None] * SLOTS for _ in range(3)] for _ in range(2)]
        self.message = [None] * 256
        self.schedule = [None] * 256
        self.steps = [[0] * SLOTS for _ in range(2)]

    def beacon_schedule(self, beacon):
        word0 = self.schedule[beacon << 3]
        word1 = self.schedule[(beacon << 3) | 1]
        if word0 is None:
            raise UndefinedRead(f"schedule word 0 of beacon {beacon} was never written")
        schedule = Schedule.from_words(word0, word1 or 0)
        if word1 is None and schedule.enable and schedule.mode == OQPSK:
            raise UndefinedRead(f"schedule word 1 of beacon {beacon} was never written")
        return schedule

    def path_state(self, bank, path):
        words = [self.state[bank][word][path] for word in range(3)]
        if None in words:
            return None
        return PathState.from_words(words)


# ----------------------------------------------------------------------------
# Core
# ----------------------------------------------------------------------------

@dataclass
class Sample:
    epoch:       int
    frame:       int
    psum_edge:   int
    output_edge: int
    values:      list = field(default_factory=list)


class Core:
    """Frame-level model of the core. Times are counted in clk_core edges, and
    the cycle that begins at edge X is called cycle X."""

    def __init__(self, span=4, interpolator=interpolate):
        self.span = span
        self.table = coefficient_table(span)
        self.interpolator = interpolator
        self.partitions = [Partition() for _ in range(GROUPS)]
        self.crosspoint_writes = []
        self.initial_crosspoints = [[0] * CHANNELS for _ in range(GROUPS)]
        self.active_bank = 0
        self.armed = False
        self.running = False
        self.epoch_count = 0
        self.epoch_edge = None
        self.frame_epoch = None
        self.frame_start = None
        self.frame_index = 0
        self.replay_limit = 0
        self.dropped = 0
        self.outputs = []
        self.message_reads = set()

    # host stream

    def host(self, words):
        if len(words) % 3:
            raise ValueError("a host stream holds whole commands of three words")
        for position in range(0, len(words), 3):
            self._command(*words[position:position + 3])

    def _command(self, header, high, low):
        opcode = header >> 28
        target = header >> 23 & 7
        if opcode == OPCODE_ARM:
            self.armed = True
            return
        if opcode != OPCODE_WRITE or target > TARGET_SCHEDULE:
            self.dropped += 1
            return
        if self.armed:
            raise AmbiguousTiming("a write behind an ARM waits for the swap")

        partition = self.partitions[header >> 26 & 3]
        address = header & 0xFF
        if target <= TARGET_WORD2:
            bank = self.active_bank ^ 1
            partition.state[bank][target][address & 0x7F] = (high << 32) | low
            return

        # Message and schedule writes land between two frames that the
        # frame-level model cannot name, so cases make them only while idle.
        if self.running:
            raise AmbiguousTiming("message and schedule writes are loaded while idle")
        if target == TARGET_MESSAGE:
            partition.message[address] = low
        else:
            partition.schedule[address] = low

    # register file

    def apb_write(self, address, data, after_edge=None):
        offset = address - XP_BASE
        if not (0 <= offset < 0x40 and offset % 4 == 0):
            return
        group = offset >> 4
        channel = (offset >> 2) & 3
        value = data & 0xFFFF
        if after_edge is None:
            self.initial_crosspoints[group][channel] = value
        else:
            self.crosspoint_writes.append((after_edge, group, channel, value))

    def crosspoints_at(self, edge):
        registers = [list(row) for row in self.initial_crosspoints]
        for after_edge, group, channel, value in self.crosspoint_writes:
            if after_edge <= edge < after_edge + APB_WINDOW:
                raise AmbiguousTiming(f"partial sum at edge {edge} falls inside a crosspoint write")
            if edge >= after_edge + APB_WINDOW:
                registers[group][channel] = value
        return registers

    # epochs and frames

    def epoch(self, edge):
        """Apply an epoch sampled at edge and return whether it swaps."""
        if self.epoch_edge is not None and edge - self.epoch_edge < 2:
            raise ValueError("epochs must be at least two cycles apart")
        swap = self.armed

        if self.running:
            last = edge + 2
            while self.frame_start + FRAME_CYCLES - 1 < last:
                self._frame()
            cycle = last - self.frame_start
            if cycle == FRAME_CYCLES - 1:
                self._frame()
                self.replay_limit = 0
            else:
                limit = self.replay_after_cut(self.replay_limit, cycle)
                self._frame(last_cycle=cycle)
                self.replay_limit = limit

        if swap:
            self.active_bank ^= 1
            self.armed = False
            self.running = True
            self.replay_limit = 0
        if self.running:
            self.frame_start = edge + FRAME_START_DELAY
            self.frame_index = 0
            self.frame_epoch = self.epoch_count

        self.epoch_edge = edge
        self.epoch_count += 1
        return swap

    def replay_after_cut(self, replay_limit, last_cycle):
        return max(replay_limit, written_paths(last_cycle))

    def finish(self, end_edge):
        """Run to end_edge; returns the samples that appear before it."""
        while self.running and self.frame_start + OUTPUT_CYCLE < end_edge:
            self._frame()
        return [sample for sample in self.outputs if sample.output_edge < end_edge]

    def _frame(self, last_cycle=None):
        complete = last_cycle is None
        limit = SLOTS if complete else written_paths(last_cycle)
        second_order = self.frame_index % STEP_INTERVAL == 0
        bank = self.active_bank
        psums = []

        for group, partition in enumerate(self.partitions):
            sums = [[0, 0] for _ in range(SATELLITES)]
            for path in range(SLOTS):
                beacon = path >> 2
                schedule = partition.beacon_schedule(beacon)
                state = partition.path_state(bank, path)

                # A silent beacon's chips are all 0, so its paths add exactly
                # zero whatever their lines hold, and cases leave them unwritten.
                if complete and schedule.enable:
                    if state is None:
                        raise UndefinedRead(f"path {path} of group {group} was never written")
                    read_bit = self._bit_reader(group, partition, beacon)
                    e_i, e_q = path_sample(state, schedule, read_bit, self.table, self.interpolator)
                    sums[path & 3][0] += e_i
                    sums[path & 3][1] += e_q

                if self.replay_limit <= path < limit and state is not None:
                    stepped = step_path(state, schedule.mode, second_order)
                    for word, value in enumerate(stepped.words()):
                        partition.state[bank][word][path] = value
                    partition.steps[bank][path] += 1

            psums.append([(signed(i, 20), signed(q, 20)) for i, q in sums])

        if complete:
            self.replay_limit = 0
            psum_edge = self.frame_start + PSUM_CYCLE
            values = crossbar(psums, self.crosspoints_at(psum_edge))
            self.outputs.append(Sample(self.frame_epoch, self.frame_index, psum_edge,
                                       self.frame_start + OUTPUT_CYCLE, values))
        self.frame_index += 1
        self.frame_start += FRAME_CYCLES

    def _bit_reader(self, group, partition, beacon):
        def read_bit(n):
            address = (beacon << 3) | (n >> 5)
            word = partition.message[address]
            if word is None:
                raise UndefinedRead(f"message word {address:#04x} of group {group} was never written")
            self.message_reads.add((group, address))
            return word >> (31 - (n & 31)) & 1
        return read_bit
