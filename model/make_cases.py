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

    def initial_load(self, extra=(), path_options=None, arm=None):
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
            for index in range(fm.BEACONS_PER_GROUP):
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
alone.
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
        segment = [dataclasses.replace(state, P=rng.getrandbits(32), Pr=state.Pr // 2 + rng.randint(-10_000, 10_000))
                   for state in beacon.paths]
        words += case.path_commands(beacon, segment)
    case.load(words + fm.arm_command())

    case.epoch(off_grid(26, 258))
    case.load(fm.arm_command())
    case.epoch(off_grid(2, 0))
    case.epoch(off_grid(1, 3))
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


FULL_MESSAGES = {"first_load"}

CASES = {
    "workload": case_workload,
    "swap_midburst": case_swap_midburst,
    "epoch_phase": case_epoch_phase,
    "interp_phases": case_interp_phases,
    "first_load": case_first_load,
    "small": case_small,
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
