#!/usr/bin/env python3
# ============================================================================
# make_cases.py : generates the testbench cases in tests/cases
# ============================================================================

import argparse
import dataclasses
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import fayette_model as fm  # noqa: E402

# Carrier of the 406 MHz distress band, which scales carrier Doppler to code Doppler
CARRIER_HZ = 406.05e6

# Path-state writes land in four host windows a frame, so a load of n writes
# while running takes n / 4 frames. The epoch that follows a load comes a
# quarter later than that and two frames more, which leaves the testbench
# time to read STATUS before it.
WRITES_PER_FRAME = 4
LOAD_MARGIN_FRAMES = 2

# Samples must not appear this close to the end of a run, so that the
# testbench and the model agree on which samples the run holds.
RUN_END_MARGIN = 40

# Biphase-L beacons of each group that share one carrier in the workload
CLUSTER_SIZE = 12


# ----------------------------------------------------------------------------
# Beacons
# ----------------------------------------------------------------------------

@dataclasses.dataclass
class Beacon:
    group:    int
    index:    int
    schedule: fm.Schedule
    bits:     list
    paths:    list

    @property
    def mode(self):
        return self.schedule.mode


def burst_chips(mode, length):
    return 2 * length if mode == fm.BIPHASE else 128 * length


def random_bits(rng, count):
    return [rng.getrandbits(1) for _ in range(count)]


def make_beacon(rng, group, index, mode, length, bits=None, code_i=None, code_q=None):
    schedule = fm.Schedule(
        enable=True, mode=mode, length=length,
        code_i=rng.getrandbits(16) if code_i is None else code_i,
        code_q=rng.getrandbits(16) if code_q is None else code_q)
    if bits is None:
        bits = random_bits(rng, 256)
    return Beacon(group, index, schedule, bits, [])


def satellite_paths(rng, mode, code_phase, spread, amplitudes, second_order=False, carriers=None):
    """Four paths of one beacon, seen through satellites at different ranges.

    carriers, where given, holds each satellite's Doppler, Doppler rate and
    carrier phase, common to every beacon of a cluster.
    """
    ratio = fm.CHIP_RATE[mode] / CARRIER_HZ
    paths = []
    for satellite, amplitude in enumerate(amplitudes):
        if carriers:
            doppler, rate, phase = carriers[satellite]
        else:
            doppler = rng.uniform(-10e3, 10e3)
            rate = rng.uniform(-110.0, 30.0)
            phase = rng.random()
        state = fm.encode_segment(
            mode,
            delay=-(code_phase + rng.uniform(-spread, spread)),
            code_doppler=doppler * ratio,
            carrier_doppler=doppler,
            doppler_rate=rate,
            amplitude=amplitude,
            carrier_phase=phase,
            code_rate=rate * ratio,
            amplitude_rate=rng.uniform(-0.05, 0.05))
        if second_order:
            state = dataclasses.replace(state, Da=rng.randint(-31, 31), Ga=rng.randint(-31, 31))
        paths.append(state)
    return paths


def placed_path(rng, mode, code_phase, amplitude):
    """One path at a given code phase, with a random trajectory."""
    ratio = fm.CHIP_RATE[mode] / CARRIER_HZ
    doppler = rng.uniform(-10e3, 10e3)
    rate = rng.uniform(-110.0, 30.0)
    state = fm.encode_segment(
        mode,
        delay=-code_phase,
        code_doppler=doppler * ratio,
        carrier_doppler=doppler,
        doppler_rate=rate,
        amplitude=amplitude,
        carrier_phase=rng.random(),
        code_rate=rate * ratio,
        amplitude_rate=rng.uniform(-0.05, 0.05))
    return dataclasses.replace(state, Da=rng.randint(-31, 31), Ga=rng.randint(-31, 31))


# ----------------------------------------------------------------------------
# Paths on a rounding edge
# ----------------------------------------------------------------------------

# Steps of the values that a sample reads: the interpolator phase u[23:19],
# the carrier phase index P[31:22] and the gain G[27:16]
PHASE_STEP   = 1 << 19
CARRIER_STEP = 1 << 22
GAIN_STEP    = 1 << 16

# Second-order coefficients with every bit but the sign set, and the sign alone
LOW_ACCEL  = {"Da": 31, "Pa": 8191, "Ga": 31}
HIGH_ACCEL = {"Da": -32, "Pa": -8192, "Ga": -32}


def stepped(state, mode, steps):
    """The state read in the frame after the frames whose step flags are given."""
    for step in steps:
        state = fm.step_path(state, mode, step)
    return state


def aim_path(state, mode, steps, low, phase_edge, carrier_edge, gain_edge):
    """Moves a path so that D, P and G lie next to a step of the sample's
    interpolator phase, carrier phase and gain in frame len(steps).

    A low path sits exactly on the steps, with the low bits of P and G in the
    frame before all ones, so that any decrease crosses a step. A high path
    sits one LSB below them, with those bits all zero, so that any increase
    does. The rates of the last stepped frame carry D, P and G across
    with nothing left over below the LSB of their sums.
    """
    offset = 0 if low else -1
    rates = {
        "Dr": 256 * (state.Dr // 256) + (0 if low else 255),
        "Pr": (state.Pr >> 24 << 24) + (4 if low else -1),
        "Gr": 256 if low else -1,
    }
    widths = {"Dr": 18, "Pr": 30, "Gr": 16}
    accels = {"Dr": state.Da, "Pr": state.Pa, "Gr": state.Ga}
    taken = sum(1 for step in steps[:-1] if step)
    first = {}
    for name, rate in rates.items():
        value = rate - taken * accels[name]
        if not -(1 << (widths[name] - 1)) <= value < (1 << (widths[name] - 1)):
            raise ValueError(f"{name} = {value} does not fit")
        first[name] = value

    moved = stepped(dataclasses.replace(state, D=0, P=0, G=0, **first), mode, steps)
    state = dataclasses.replace(
        state,
        D=fm.wrap(phase_edge * PHASE_STEP + offset - moved.D, 40),
        P=fm.wrap(carrier_edge * CARRIER_STEP + offset - moved.P, 32),
        G=fm.wrap(gain_edge * GAIN_STEP + offset - moved.G, 28),
        **first)

    final = stepped(state, mode, steps)
    before = stepped(state, mode, steps[:-1])
    assert final.D == fm.wrap(phase_edge * PHASE_STEP + offset, 40)
    assert final.P == fm.wrap(carrier_edge * CARRIER_STEP + offset, 32)
    assert final.G == fm.wrap(gain_edge * GAIN_STEP + offset, 28)
    assert (before.Dr, before.Pr, before.Gr) == (rates["Dr"], rates["Pr"], rates["Gr"])
    return state


def sample_moves(state, beacon, table, low):
    """Whether one LSB across the edge, in D, P or G alone, changes the sample."""
    def read_bit(n):
        return beacon.bits[n]

    base = fm.path_sample(state, beacon.schedule, read_bit, table)
    move = -1 if low else 1
    for name, width in (("D", 40), ("P", 32), ("G", 28)):
        changed = dataclasses.replace(state, **{name: fm.wrap(getattr(state, name) + move, width)})
        if fm.path_sample(changed, beacon.schedule, read_bit, table) == base:
            return False
    return True


# ----------------------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------------------

class CaseBuilder:
    def __init__(self, name, span, about, message_filter=None):
        self.name = name
        self.about = about
        self.core = fm.Core(span)
        self.message_filter = message_filter
        self.beacons = []
        self.load0 = []
        self.apb0 = []
        self.events = []
        self.loads = {}
        self.edge = None
        self.pending_load = None
        self.samples = None
        self.cycles = 0

    def add(self, beacon):
        self.beacons.append(beacon)
        return beacon

    def path_commands(self, beacon, paths=None, address_flag=0, reserved=0):
        words = []
        for satellite, state in enumerate(paths or beacon.paths):
            path = 4 * beacon.index + satellite
            for target, data in enumerate(state.words()):
                words += fm.write_command(beacon.group, target, path | address_flag, data, reserved)
        return words

    def initial_load(self, extra=(), path_options=None, arm=None, schedule_order=None):
        """Path-state, message and schedule words, extra commands, then ARM."""
        words = []
        for beacon in self.beacons:
            options = (path_options or {}).get((beacon.group, beacon.index), {})
            words += self.path_commands(beacon, **options)

        for beacon in self.beacons:
            for number, value in enumerate(fm.message_words(beacon.bits)):
                address = (beacon.index << 3) | number
                if self.message_filter is None or (beacon.group, address) in self.message_filter:
                    words += fm.write_command(beacon.group, fm.TARGET_MESSAGE, address, value)

        enabled = {(beacon.group, beacon.index): beacon for beacon in self.beacons}
        for group in range(fm.GROUPS):
            for index in schedule_order or range(fm.BEACONS_PER_GROUP):
                beacon = enabled.get((group, index))
                schedule = beacon.schedule if beacon else fm.Schedule()
                word0, word1 = schedule.words()
                words += fm.write_command(group, fm.TARGET_SCHEDULE, index << 3, word0)
                if beacon:
                    words += fm.write_command(group, fm.TARGET_SCHEDULE, (index << 3) | 1, word1)

        words += list(extra)
        words += arm or fm.arm_command()
        self.core.host(words)
        self.load0 = words

    def crosspoints(self, registers):
        for group in range(fm.GROUPS):
            for channel in range(fm.CHANNELS):
                value = registers[group][channel]
                if value:
                    address = fm.crosspoint_address(group, channel)
                    self.apb0.append((address, value))
                    self.core.apb_write(address, value)

    def epoch(self, gap):
        if self.edge is None:
            if gap != 0 or not self.core.armed:
                raise ValueError("the first epoch has gap 0 and follows an ARM")
            self.edge = 0
        else:
            if self.pending_load and gap < self.pending_load:
                raise ValueError(f"{self.name}: epoch {gap} cycles after a load that needs {self.pending_load}")
            self.edge += gap
        self.pending_load = None
        swap = self.core.epoch(self.edge)
        self.events.append(f"epoch {gap} {int(swap)}")
        return swap

    def load(self, words):
        if words[-3:] != fm.arm_command():
            raise ValueError("a load while running ends with its ARM")
        name = f"load{len(self.loads) + 1}.hex"
        self.loads[name] = words
        self.core.host(words)
        self.events.append(f"load {name}")
        writes = len(words) // 3 - 1
        frames = math.ceil(writes / WRITES_PER_FRAME * 1.25) + LOAD_MARGIN_FRAMES
        self.pending_load = frames * fm.FRAME_CYCLES

    def apb(self, address, data):
        self.core.apb_write(address, data, after_edge=self.edge)
        self.events.append(f"apb {address:03x} {data:08x}")

    def run(self, cycles):
        end = self.edge + cycles
        self.samples = self.core.finish(end)
        edges = [sample.output_edge for sample in self.core.outputs]
        edges.append(self.core.frame_start + fm.OUTPUT_CYCLE)
        for edge in edges:
            if abs(edge - end) < RUN_END_MARGIN:
                raise ValueError(f"{self.name}: a sample appears {edge - end} cycles from the end")
        self.events.append(f"run {cycles}")
        self.cycles = end

    def active_paths(self):
        return 4 * sum(1 for beacon in self.beacons if beacon.schedule.enable)

    def check_latency(self):
        """Frame f of epoch k appears 287 + 260 f cycles after epoch k."""
        epochs = {}
        for sample in self.samples:
            epochs.setdefault(sample.epoch, []).append(sample)
        edges = []
        edge = 0
        for line in self.events:
            if line.startswith("epoch"):
                edge += int(line.split()[1])
                edges.append(edge)
        for epoch, samples in epochs.items():
            for sample in samples:
                expected = edges[epoch] + fm.LATENCY + fm.FRAME_CYCLES * sample.frame
                if sample.output_edge != expected:
                    raise ValueError(f"{self.name}: sample {epoch}/{sample.frame} at {sample.output_edge}, not {expected}")

    # The testbench reads these files, and their formats must not change.
    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        for old in folder.iterdir():
            old.unlink()

        def hex_lines(words):
            return "".join(f"{word:08x}\n" for word in words)

        (folder / "load0.hex").write_text(hex_lines(self.load0))
        for name, words in self.loads.items():
            (folder / name).write_text(hex_lines(words))
        (folder / "apb.txt").write_text("".join(f"{address:03x} {data:08x}\n" for address, data in self.apb0))
        (folder / "events.txt").write_text("".join(line + "\n" for line in self.events))
        (folder / "expect.txt").write_text("".join(
            f"{sample.epoch} {sample.frame} " + " ".join(str(value) for value in sample.values) + "\n"
            for sample in self.samples))
        (folder / "meta.txt").write_text(
            f"span {self.core.span}\nactive_paths {self.active_paths()}\nframes {len(self.samples)}\n")
        (folder / "about.txt").write_text(
            f"Generated by model/make_cases.py with INTERP_SPAN {self.core.span}. Do not edit.\n"
            + self.about.strip() + "\n")

    def summary(self):
        values = [value for sample in self.samples for value in sample.values]
        peak = max((abs(value) for value in values), default=0)
        clipped = sum(1 for value in values if value in (32767, -32768))
        commands = len(self.load0) // 3
        return (f"{self.name:15s} frames {len(self.samples):3d}  cycles {self.cycles:6d}  "
                f"load0 {commands:5d} commands  peak {peak:6d}  saturated {clipped}")


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def case_workload(span, message_filter):
    rng = random.Random(1)
    case = CaseBuilder("workload", span, """
All 512 paths active on four channels, both modes, every crosspoint enabled,
realistic trajectories, and two later epochs on the frame grid for the
epoch-to-output latency and the sustained rate. The residual carriers of a
cluster of biphase-L beacons share each satellite's Doppler and phase, so
they add coherently and drive the channels into saturation at some frames.
""", message_filter)

    # The cluster's carriers are in phase with each other at frame 6 and turn
    # by about a quarter cycle over the case.
    cluster = []
    for _ in range(fm.SATELLITES):
        doppler = rng.uniform(9.3e3, 9.9e3)
        cluster.append((doppler, rng.uniform(-60.0, 0.0), 0.375 - 6 * doppler / fm.SAMPLE_RATE))
    for group in range(fm.GROUPS):
        clustered = 0
        for index in range(fm.BEACONS_PER_GROUP):
            mode = rng.choice((fm.BIPHASE, fm.OQPSK))
            length = rng.choice((112, 144)) if mode == fm.BIPHASE else rng.choice((202, 250))
            beacon = case.add(make_beacon(rng, group, index, mode, length))
            chips = burst_chips(mode, length)
            place = rng.random()
            carriers = None
            if mode == fm.BIPHASE and clustered < CLUSTER_SIZE:
                clustered += 1
                place = 1.0
                carriers = cluster
            if place < 0.08:
                code_phase = rng.uniform(-2.0, span + 1.0)
            elif place < 0.14:
                code_phase = chips + rng.uniform(-span - 1.0, 1.0)
            else:
                code_phase = rng.uniform(0.2, 0.95) * chips
            spread = 4.0 if mode == fm.BIPHASE else 150.0
            if place < 0.14:
                spread = 1.0
            amplitudes = [rng.uniform(0.5, 0.999) for _ in range(fm.SATELLITES)]
            beacon.paths = satellite_paths(rng, mode, code_phase, spread, amplitudes, carriers=carriers)

    case.initial_load()
    case.crosspoints([[fm.crosspoint_value({s: rng.choice((3, 4, 4)) for s in range(fm.SATELLITES)})
                       for _ in range(fm.CHANNELS)]
                      for _ in range(fm.GROUPS)])

    case.epoch(0)
    case.epoch(4 * fm.FRAME_CYCLES)
    case.epoch(4 * fm.FRAME_CYCLES)
    case.run(fm.LATENCY + 3 * fm.FRAME_CYCLES + 130)
    return case


def case_swap_midburst(span, message_filter):
    rng = random.Random(2)
    case = CaseBuilder("swap_midburst", span, """
Three beacons of each mode in mid-burst. A second segment that continues
each code phase and carrier phase, with a lower amplitude and new rates, is
loaded while running and swapped in at an epoch on the grid, with chip and
bit transitions around the swap.
""", message_filter)

    frames_before_swap = 26
    placement = [
        (0, 3, fm.OQPSK, 250, 256 * 40 - 2.0),
        (0, 17, fm.BIPHASE, 144, 121.0 - 0.04),
        (1, 8, fm.BIPHASE, 112, 57.5),
        (2, 25, fm.OQPSK, 202, 7000.4),
        (3, 0, fm.OQPSK, 250, 256 * 90 - 1.95),
        (3, 30, fm.BIPHASE, 144, 200.0 - 0.045),
    ]
    for group, index, mode, length, code_phase in placement:
        beacon = case.add(make_beacon(rng, group, index, mode, length))
        amplitudes = [rng.uniform(0.4, 0.95) for _ in range(fm.SATELLITES)]
        beacon.paths = satellite_paths(rng, mode, code_phase, 0.01, amplitudes, second_order=True)

    case.initial_load()
    registers = [[0] * fm.CHANNELS for _ in range(fm.GROUPS)]
    for group in range(fm.GROUPS):
        for channel in range(fm.CHANNELS):
            registers[group][channel] = fm.crosspoint_value({channel: 7, (channel + 1) % 4: 5})
    case.crosspoints(registers)

    case.epoch(0)

    words = []
    for beacon in case.beacons:
        segment = []
        for state in beacon.paths:
            state = fm.step_segment(state, beacon.mode, frames_before_swap)
            segment.append(dataclasses.replace(
                state,
                G=round(state.G * rng.uniform(0.6, 0.9)),
                Dr=state.Dr + rng.randint(-300, 300),
                Pr=state.Pr + rng.randint(-1_500_000, 1_500_000),
                Pa=rng.randint(-7000, 1500),
                Gr=rng.randint(-6000, 6000),
                Da=rng.randint(-31, 31),
                Ga=rng.randint(-31, 31)))
        words += case.path_commands(beacon, segment)
    case.load(words + fm.arm_command())

    case.epoch(frames_before_swap * fm.FRAME_CYCLES)
    case.run(fm.LATENCY + 3 * fm.FRAME_CYCLES + 130)
    return case


def off_grid(frames, last_cycle):
    """Gap to an epoch that cuts frame number frames at last_cycle."""
    return fm.FRAME_CYCLES * frames + last_cycle + 1


def case_epoch_phase(span, message_filter):
    rng = random.Random(3)
    case = CaseBuilder("epoch_phase", span, """
Epochs off the frame grid that cut frames short with last cycles 5, 99, 128,
258, 0 and 3, two of them 100 cycles apart, with and without a bank swap.
Paths on both sides of every replay limit are active, a crosspoint write
follows an off-grid epoch, and a swap returns to the first bank with an ARM
alone. The second segment has new gains, and the last write of partition g
before its ARM goes to word g mod 3. Later cuts keep the bank: one in cycle
1 after complete frames, three in a row in cycles 125, 30 and 2, where the
last two write back fewer paths than the replay limit of 62, and one in
cycle 0 after complete frames.
""", message_filter)

    placement = [
        (0, 0, fm.OQPSK, 250, 5000.3),
        (0, 15, fm.BIPHASE, 144, 80.6),
        (1, 12, fm.BIPHASE, 112, 30.2),
        (1, 31, fm.OQPSK, 202, 12000.7),
        (2, 12, fm.OQPSK, 250, 20000.1),
        (3, 0, fm.BIPHASE, 144, 150.9),
    ]
    for group, index, mode, length, code_phase in placement:
        beacon = case.add(make_beacon(rng, group, index, mode, length))
        amplitudes = [rng.uniform(0.5, 0.95) for _ in range(fm.SATELLITES)]
        beacon.paths = satellite_paths(rng, mode, code_phase, 2.0, amplitudes, second_order=True)

    case.initial_load()
    registers = [[fm.crosspoint_value({s: 7 for s in range(fm.SATELLITES)})
                  if (group + channel) % 2 == 0 else fm.crosspoint_value({channel: 6})
                  for channel in range(fm.CHANNELS)]
                 for group in range(fm.GROUPS)]
    case.crosspoints(registers)

    case.epoch(0)
    case.epoch(off_grid(2, 5))
    case.epoch(100)
    case.epoch(off_grid(3, 128))

    case.apb(fm.crosspoint_address(1, 2), fm.crosspoint_value({0: 3, 1: 7, 3: 2}))
    case.apb(fm.crosspoint_address(3, 0), 0)
    words = []
    for beacon in case.beacons:
        segment = [dataclasses.replace(state, P=rng.getrandbits(32), Pr=state.Pr // 2 + rng.randint(-10_000, 10_000),
                                       G=round(state.G * rng.uniform(0.5, 0.8)))
                   for state in beacon.paths]
        words += case.path_commands(beacon, segment)

    # Each partition's last write goes to word (partition mod 3) of its last
    # path, whose first bank the ARM alone then brings back
    commands = [words[i:i + 3] for i in range(0, len(words), 3)]
    for group in range(fm.GROUPS):
        own = [command for command in commands if command[0] >> 26 & 3 == group]
        last = next(command for command in own
                    if command[0] & 0x7F == own[-1][0] & 0x7F and command[0] >> 23 & 7 == group % 3)
        commands.remove(last)
        commands.append(last)
    case.load([word for command in commands for word in command] + fm.arm_command())

    case.epoch(off_grid(26, 258))
    case.load(fm.arm_command())
    case.epoch(off_grid(2, 0))
    case.epoch(off_grid(1, 3))

    case.epoch(off_grid(2, 1))
    case.epoch(off_grid(1, 125))
    case.epoch(off_grid(0, 30))
    case.epoch(off_grid(0, 2))
    case.epoch(off_grid(3, 0))
    case.run(fm.LATENCY + 3 * fm.FRAME_CYCLES + 130)
    return case


def case_interp_phases(span, message_filter):
    rng = random.Random(4)
    case = CaseBuilder("interp_phases", span, """
Paths whose code phases start on each of the 32 interpolator phases and
sweep them, with all-ones chips (channel 0), OQPSK chip transitions
(channel 1), biphase-L (channel 2) and the edges of a burst (channel 3).
""", message_filter)

    def phased_paths(mode, first_chip, beacon_number):
        paths = []
        for satellite in range(fm.SATELLITES):
            phase = 4 * beacon_number + satellite
            code_phase = first_chip + (phase + rng.uniform(0.1, 0.9)) / fm.PHASES
            doppler = rng.uniform(-2000.0, 2000.0)
            paths.append(fm.encode_segment(
                mode, delay=-code_phase, carrier_doppler=doppler,
                amplitude=rng.uniform(0.4, 0.95), carrier_phase=rng.random()))
        return paths

    for number in range(8):
        index = 4 * number + (number % 4)
        beacon = case.add(make_beacon(rng, 0, index, fm.OQPSK, 250, bits=[0] * 256, code_i=0, code_q=0))
        beacon.paths = phased_paths(fm.OQPSK, 256 * rng.randint(1, 100) + rng.randint(8, 200), number)

    for number in range(8):
        index = 4 * number + 1
        beacon = case.add(make_beacon(rng, 1, index, fm.OQPSK, 250))
        beacon.paths = phased_paths(fm.OQPSK, rng.randint(8, 31000), number)

    for number in range(8):
        index = 4 * number + 2
        beacon = case.add(make_beacon(rng, 2, index, fm.BIPHASE, 144))
        beacon.paths = phased_paths(fm.BIPHASE, rng.randint(8, 270), number)

    edges = [
        (fm.OQPSK, 250, -1),
        (fm.OQPSK, 250, span - 2),
        (fm.BIPHASE, 144, 0),
        (fm.BIPHASE, 144, 1),
        (fm.OQPSK, 202, 128 * 202 - 1),
        (fm.BIPHASE, 112, 2 * 112 + 1),
        (fm.BIPHASE, 256, 2 * 256 - 1),
        (fm.OQPSK, 256, 128 * 256 - 2),
    ]
    for number, (mode, length, first_chip) in enumerate(edges):
        index = 4 * number + 3
        beacon = case.add(make_beacon(rng, 3, index, mode, length))
        beacon.paths = phased_paths(mode, first_chip, number)

    case.initial_load()
    registers = [[fm.crosspoint_value({s: 7 for s in range(fm.SATELLITES)}) if group == channel else 0
                  for channel in range(fm.CHANNELS)]
                 for group in range(fm.GROUPS)]
    case.crosspoints(registers)

    case.epoch(0)
    case.run(fm.LATENCY + 7 * fm.FRAME_CYCLES + 130)
    return case


def case_first_load(span, message_filter):
    rng = random.Random(5)
    case = CaseBuilder("first_load", span, """
The plain start: a load after reset into memories that hold nothing, with
full messages and schedules, an ARM, and the first epoch, which starts
playing with no host window before it.
""")

    for group in range(fm.GROUPS):
        for index, mode, length in ((3 + 7 * group, fm.BIPHASE, 144), (20 + 3 * group, fm.OQPSK, 250)):
            beacon = case.add(make_beacon(rng, group, index, mode, length))
            code_phase = rng.uniform(0.1, 0.9) * burst_chips(mode, length)
            amplitudes = [rng.uniform(0.3, 0.95) for _ in range(fm.SATELLITES)]
            beacon.paths = satellite_paths(rng, mode, code_phase, 3.0, amplitudes)

    case.initial_load()
    registers = [[fm.crosspoint_value({channel: 7}) for channel in range(fm.CHANNELS)]
                 for _ in range(fm.GROUPS)]
    case.crosspoints(registers)

    case.epoch(0)
    case.run(fm.LATENCY + 3 * fm.FRAME_CYCLES + 130)
    return case


def case_small(span, message_filter):
    rng = random.Random(6)
    case = CaseBuilder("small", span, """
Two beacons, one of each mode, for the reset tests. The load also holds
three commands that must be dropped (opcodes 0 and 3, target 5), writes
with reserved header bits and path address bit 7 set, and an ARM with
nonzero data words.
""", message_filter)

    oqpsk = case.add(make_beacon(rng, 0, 5, fm.OQPSK, 250))
    oqpsk.paths = satellite_paths(rng, fm.OQPSK, 9000.5, 100.0, [0.9, 0.7, 0.5, 0.8])
    biphase = case.add(make_beacon(rng, 3, 26, fm.BIPHASE, 144))
    biphase.paths = satellite_paths(rng, fm.BIPHASE, 100.3, 3.0, [0.6, 0.95, 0.75, 0.85])

    dropped = (
        [(3 << 28) | (0 << 26) | (0 << 23) | 20, 0xDEAD_BEEF, 0x0BAD_F00D]
        + [(1 << 28) | (3 << 26) | (5 << 23) | 105, 0x1234_5678, 0x9ABC_DEF0]
        + [(0 << 28) | (0 << 26) | (2 << 23) | 21, 0xFFFF_FFFF, 0xFFFF_FFFF])
    arm = [(2 << 28) | (1 << 26) | (4 << 23) | 0x55, 0xA5A5_A5A5, 0x5A5A_5A5A]
    case.initial_load(
        extra=dropped,
        path_options={(0, 5): {"address_flag": 0x80}, (3, 26): {"reserved": 0x5A5A}},
        arm=arm)
    if case.core.dropped != 3:
        raise ValueError("small: the three dropped commands were not dropped")

    registers = [[0] * fm.CHANNELS for _ in range(fm.GROUPS)]
    registers[0] = [fm.crosspoint_value({0: 7, 1: 7}), fm.crosspoint_value({2: 7, 3: 7}),
                    fm.crosspoint_value({0: 6, 2: 5}), 0]
    registers[3] = [0, fm.crosspoint_value({0: 7, 1: 7}), fm.crosspoint_value({2: 7, 3: 7}),
                    fm.crosspoint_value({1: 6, 3: 5})]
    case.crosspoints(registers)

    case.epoch(0)
    case.run(fm.LATENCY + 2 * fm.FRAME_CYCLES + 130)
    return case


def case_burst_edges(span, message_filter):
    rng = random.Random(7)
    case = CaseBuilder("burst_edges", span, """
Every partition holds the same set of paths. Biphase-L and OQPSK paths sit
at the end of their bursts, one chip apart, so that every tap of both
branches meets the first bit past the end, and others lie long past the end,
before the start and at the start of a burst, with message lengths from 0 to
256. Beacons 21 and 22 are disabled, with their lengths and paths in
mid-burst. Beacons 14 (biphase-L), 15 and 31 (OQPSK) carry the largest
second-order coefficients, with D, P and G placed next to a step of the
interpolator phase, carrier phase and gain in frame 2 of each epoch, which
follows the second-order step of frame 0. Beacon 31's schedule is written
first. Only beacons that can play get their message words. Channel n carries
partition n at unity and the other partitions at gain exponents 0 to 6, with
no sample saturated.
""", message_filter)

    table = fm.coefficient_table(span)
    epoch_frames = 4
    step_flags = [frame % epoch_frames == 0 for frame in range(2 * epoch_frames)]

    for group in range(fm.GROUPS):
        # Biphase-L paths from 4 chips before the end of their bursts to 19 chips past it
        lengths = [256, 1, 37, 112, 144, 255]
        rng.shuffle(lengths)
        for number, length in enumerate(lengths):
            beacon = case.add(make_beacon(rng, group, number, fm.BIPHASE, length))
            for satellite in range(fm.SATELLITES):
                offset = 4 * number + satellite - 4
                code_phase = 2 * length + offset + rng.uniform(0.02, 0.98)
                beacon.paths.append(placed_path(rng, fm.BIPHASE, code_phase, rng.uniform(0.3, 0.6)))

        # OQPSK bursts at the end of the I chips and of the Q chips, with even and odd lengths
        ends = [(250, "I"), (256, "I"), (201, "I"), (255, "I"), (201, "Q"), (3, "Q"), (2, "I"), (1, "I")]
        for number, (length, branch) in enumerate(ends):
            beacon = case.add(make_beacon(rng, group, 6 + number, fm.OQPSK, length))
            end = 256 * ((length + 1) // 2) if branch == "I" else 256 * (length // 2) + 0.5
            for satellite in range(fm.SATELLITES):
                offset = (4 * number + satellite) % (span + 4) - 2
                code_phase = end + offset + rng.uniform(0.02, 0.98)
                beacon.paths.append(placed_path(rng, fm.OQPSK, code_phase, rng.uniform(0.3, 0.6)))

        # Starts of bursts, long before and long after them, and an empty message
        far = [(fm.BIPHASE, 144, [-1.5, 0.2, 2.6, 4.9]),
               (fm.OQPSK, 250, [-1.7, 0.4, 2.5, 5.1]),
               (fm.BIPHASE, 100, [-3000.3, -6.5, 30000.4, 2 * 100 + 30.6]),
               (fm.OQPSK, 200, [-20000.2, 128 * 200 + 40.3, 128 * 200 + 700.8, 32000.5]),
               (fm.BIPHASE, 0, [0.5, 3.5, 60.2, 200.7])]
        for number, (mode, length, code_phases) in enumerate(far):
            beacon = case.add(make_beacon(rng, group, 16 + number, mode, length))
            for code_phase in code_phases:
                beacon.paths.append(placed_path(rng, mode, code_phase, rng.uniform(0.3, 0.6)))

        # Disabled beacons with their messages, schedules and paths in mid-burst
        for index, mode, length in ((21, fm.BIPHASE, 144), (22, fm.OQPSK, 250)):
            beacon = case.add(make_beacon(rng, group, index, mode, length))
            beacon.schedule = dataclasses.replace(beacon.schedule, enable=False)
            for _ in range(fm.SATELLITES):
                code_phase = rng.uniform(0.2, 0.8) * burst_chips(mode, length)
                beacon.paths.append(placed_path(rng, mode, code_phase, 0.9))

        # Paths on rounding edges in frame 2 of each epoch
        for index, mode, length in ((14, fm.BIPHASE, 144), (15, fm.OQPSK, 250), (31, fm.OQPSK, 202)):
            beacon = case.add(make_beacon(rng, group, index, mode, length))
            for satellite in range(fm.SATELLITES):
                low = satellite % 2 == 0
                frame = 2 if satellite < 2 else epoch_frames + 2
                while True:
                    code_phase = rng.uniform(0.2, 0.8) * burst_chips(mode, length)
                    start = dataclasses.replace(placed_path(rng, mode, code_phase, 0.9),
                                                **(LOW_ACCEL if low else HIGH_ACCEL))
                    state = aim_path(start, mode, step_flags[:frame], low,
                                     phase_edge=int(code_phase * fm.PHASES),
                                     carrier_edge=rng.randrange(1024),
                                     gain_edge=rng.randrange(0xB00, 0xF00))
                    if sample_moves(stepped(state, mode, step_flags[:frame]), beacon, table, low):
                        break
                beacon.paths.append(state)

    # Beacons that never play get no message words
    case.message_filter = {(beacon.group, (beacon.index << 3) | word) for beacon in case.beacons
                           if beacon.index not in (18, 19, 20, 21, 22) for word in range(8)}
    case.initial_load(schedule_order=range(fm.BEACONS_PER_GROUP - 1, -1, -1))
    case.crosspoints([[fm.crosspoint_value({s: 7 for s in range(fm.SATELLITES)}) if group == channel else
                       fm.crosspoint_value({s: (group + 2 * channel + 3 * s) % 7 for s in range(fm.SATELLITES)
                                            if (group + channel + s) % 3})
                       for channel in range(fm.CHANNELS)]
                      for group in range(fm.GROUPS)])

    case.epoch(0)
    case.epoch(epoch_frames * fm.FRAME_CYCLES)
    case.run(fm.LATENCY + epoch_frames * fm.FRAME_CYCLES + 130)
    if any(value in (32767, -32768) for sample in case.samples for value in sample.values):
        raise ValueError("burst_edges: a sample saturates")
    return case


def case_second_order(span, message_filter):
    rng = random.Random(8)
    case = CaseBuilder("second_order", span, """
A run of 1,030 frames from one epoch, so that the second-order step is taken
in frames 0 and 1,024. In every partition, beacons 7 (biphase-L) and 31
(OQPSK) have their D, P and G next to a step of the interpolator phase,
carrier phase and gain in frame 1,026, where a step left out in frame 1,024,
or an extra one in frames 1 to 1,023, moves the sample. Beacon 19 (OQPSK)
has large random second-order coefficients.
""", message_filter)

    table = fm.coefficient_table(span)
    frames = fm.STEP_INTERVAL + 6
    aimed = fm.STEP_INTERVAL + 2
    step_flags = [frame % fm.STEP_INTERVAL == 0 for frame in range(aimed)]

    # Each edge paired with coefficients that a missing or an extra step moves across it
    pairs = [(True, LOW_ACCEL), (False, HIGH_ACCEL), (True, HIGH_ACCEL), (False, LOW_ACCEL)]

    for group in range(fm.GROUPS):
        for index, mode, length in ((7, fm.BIPHASE, 144), (31, fm.OQPSK, 250)):
            beacon = case.add(make_beacon(rng, group, index, mode, length))
            for low, accel in pairs:
                while True:
                    code_phase = rng.uniform(0.3, 0.7) * burst_chips(mode, length)
                    start = dataclasses.replace(placed_path(rng, mode, code_phase, 0.9), **accel)
                    state = aim_path(start, mode, step_flags, low,
                                     phase_edge=int(code_phase * fm.PHASES),
                                     carrier_edge=rng.randrange(1024),
                                     gain_edge=rng.randrange(0xB00, 0xF00))
                    if sample_moves(stepped(state, mode, step_flags), beacon, table, low):
                        break
                beacon.paths.append(state)

        beacon = case.add(make_beacon(rng, group, 19, fm.OQPSK, 250))
        for _ in range(fm.SATELLITES):
            state = placed_path(rng, fm.OQPSK, rng.uniform(0.1, 0.4) * burst_chips(fm.OQPSK, 250), 0.8)
            beacon.paths.append(dataclasses.replace(state, Pa=rng.choice((-1, 1)) * rng.randint(6000, 8191),
                                                    Da=rng.choice((-31, 31)), Ga=rng.randint(-31, 31)))

    case.initial_load()
    case.crosspoints([[fm.crosspoint_value({s: 7 for s in range(fm.SATELLITES)}) if group == channel else 0
                       for channel in range(fm.CHANNELS)]
                      for group in range(fm.GROUPS)])

    case.epoch(0)
    case.run(fm.LATENCY + (frames - 1) * fm.FRAME_CYCLES + 130)
    return case


FULL_MESSAGES = {"first_load", "burst_edges", "second_order"}

CASES = {
    "workload": case_workload,
    "swap_midburst": case_swap_midburst,
    "epoch_phase": case_epoch_phase,
    "interp_phases": case_interp_phases,
    "first_load": case_first_load,
    "small": case_small,
    "burst_edges": case_burst_edges,
    "second_order": case_second_order,
}


def build(name, span):
    """Build a case in two passes: the second loads only the message words
    that the first one read, and must give the same samples."""
    first = CASES[name](span, None)
    if name in FULL_MESSAGES:
        first.check_latency()
        return first
    second = CASES[name](span, set(first.core.message_reads))
    if [s.values for s in second.samples] != [s.values for s in first.samples]:
        raise ValueError(f"{name}: the reduced message load changed the samples")
    second.check_latency()
    return second


def main(argv=None):
    parser = argparse.ArgumentParser(description="Generate the testbench cases.")
    parser.add_argument("--span", type=int, default=4, help="INTERP_SPAN, 3 to 6")
    parser.add_argument("--out", type=Path, default=Path(__file__).resolve().parent.parent / "tests" / "cases")
    parser.add_argument("--quiet", action="store_true")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args(argv)

    for name in args.cases:
        case = build(name, args.span)
        case.write(args.out / name)
        if not args.quiet:
            print(case.summary())
    return 0


if __name__ == "__main__":
    sys.exit(main())
