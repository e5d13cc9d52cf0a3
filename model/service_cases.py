#!/usr/bin/env python3
# ============================================================================
# service_cases.py : service-load cases for the sustained bench run
# ============================================================================

import argparse
import ast
import dataclasses
import math
import random
import sys
import textwrap
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))

import fayette_model as fm  # noqa: E402
import make_cases as mc  # noqa: E402
from check_lines import Report  # noqa: E402

# ----------------------------------------------------------------------------
# Frame grid of a service run
# ----------------------------------------------------------------------------

# Frame 0 follows the idle load with an empty pipeline, so the counted window
# starts at frame 1, the first frame that begins with the tail of a previous one.
FIRST_WINDOW_FRAME = 1
WINDOW_FRAMES      = 68
MIN_WINDOW_FRAMES  = 64

# The bench waits for edge case_end + 2 after the last run event and stops at
# the falling edge that follows it.
BENCH_TAIL_CYCLES = 2

# Specification, section 7.1: an epoch comes every 512,000 frames
EPOCH_FRAMES = 512_000

PERIOD_NS = 7.512

# The last sample of the run must leave the core this far ahead of its end,
# and the first sample after the end this far behind it.
END_MARGIN = 16

# Probe: a short copy of the case whose frame 0 sample is wrong, so that the
# bench's first error names the core edge of the first epoch plus the latency.
PROBE_RUN = fm.LATENCY + fm.FRAME_CYCLES + 66

SEGMENT_WRITES = fm.GROUPS * fm.SLOTS * 3

# The bench starts its STATUS read this many cycles before an epoch
STATUS_LEAD = 64


# ----------------------------------------------------------------------------
# Loads
# ----------------------------------------------------------------------------

@dataclasses.dataclass
class Load:
    name:          str
    seed:          int
    oqpsk_share:   tuple        # share of OQPSK beacons in groups 0 to 3
    amplitude:     tuple        # range of path amplitudes, full scale
    doppler:       float        # carrier Doppler range, +/- Hz
    rate:          tuple        # Doppler rate range, Hz/s
    gain_rate:     float        # amplitude rate range, +/- full scale per second
    exponents:     tuple        # crosspoint gain exponents to draw from
    reason:        str
    highest_gain:  bool = False # raise every exponent to just short of saturation
    silent:        tuple = ()   # (group, beacon) pairs left disabled
    window_frames: int = WINDOW_FRAMES
    segment_paths: int = fm.GROUPS * fm.SLOTS
    swap_frame:    int = 0      # frame of a second epoch that swaps, 0 for none
    gain_step:     int = 0      # exponent steps above the highest unclipped gains
    rate_extra:    int = 0      # writes beyond four a frame in the rate probe
    probe_error:   int = 1      # LSBs added to the probe's frame 0 sample
    sample_error:  int = 0      # LSBs added to the case's last sample

LOADS = {
    "typical": Load(
        "typical", 11, (0.5, 0.5, 0.5, 0.5), (0.5, 0.999), 10e3, (-110.0, 30.0), 0.05, (3, 4, 4), """
The specification gives no typical mix of modes, gains or Doppler. This load
takes the figures of the testbench's sustained workload case: each beacon
OQPSK or biphase-L with equal chance, message lengths of 112 or 144 bits
(biphase-L) and 202 or 250 bits (OQPSK), carrier Doppler within +/-10 kHz and
Doppler rates of -110 to +30 Hz/s at 406.05 MHz, path amplitudes of 0.5 to
0.999 of full scale, and crosspoint gain exponents 3 or 4. Unlike the
workload case, every path is in mid-burst and no cluster of beacons shares a
carrier, so the channels stay short of saturation."""),
    "oqpsk": Load(
        "oqpsk", 12, (1.0, 1.0, 1.0, 1.0), (0.5, 0.999), 10e3, (-110.0, 30.0), 0.05, (3, 4, 4), """
Every beacon is OQPSK. A chip lasts 13.3 samples, so the interpolator's chips,
the code generator and the sign of every product change far more often than
in biphase-L, which holds its I chips at +1."""),
    "biphase": Load(
        "biphase", 13, (0.0, 0.0, 0.0, 0.0), (0.5, 0.999), 10e3, (-110.0, 30.0), 0.05, (3, 4, 4), """
Every beacon is biphase-L. A half-bit lasts 640 samples, so the chips and
the interpolator's inputs hardly change over the window, and the carrier
rotator and gain stage carry most of the data path's activity."""),
    "unequal": Load(
        "unequal", 14, (1.0, 0.75, 0.25, 0.0), (0.5, 0.999), 10e3, (-110.0, 30.0), 0.05, (3, 4, 4), """
The four partitions carry unequal mixes: group 0 all OQPSK, group 1 three
quarters OQPSK, group 2 a quarter OQPSK and group 3 all biphase-L. The
partitions' rails then carry different loads in one run, so that each
partition instance is judged on its own activity."""),
    "spread": Load(
        "spread", 15, (0.5, 0.5, 0.5, 0.5), (0.02, 0.999), 15.5e3, (-120.0, 120.0), 0.2, (3, 4, 4), """
Gains and Doppler spread to the ends of their fields: amplitudes from 0.02 to
0.999 of full scale with rates of +/-0.2 full scale per second, carrier
Doppler within +/-15.5 kHz (the phase rate field holds 16.0 kHz) and Doppler
rates of +/-120 Hz/s (the field holds 122 Hz/s). The phase, delay and gain
accumulators then carry the most bits from sample to sample."""),
    "crosspoint": Load(
        "crosspoint", 16, (0.5, 0.5, 0.5, 0.5), (0.5, 0.999), 10e3, (-110.0, 30.0), 0.05, (0, 1), """
Every crosspoint is enabled with the highest gains that keep every channel
short of saturation, found with the model: the exponents follow a pattern of
one step either way between crosspoints, raised together until one more step
would saturate a channel. The crossbar's sums and the east strip then carry
the most bits that they can carry unclipped.""", highest_gain=True),
}


# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

def service_path(rng, load, mode, code_phase):
    ratio = fm.CHIP_RATE[mode] / mc.CARRIER_HZ
    doppler = rng.uniform(-load.doppler, load.doppler)
    rate = rng.uniform(*load.rate)
    return fm.encode_segment(
        mode,
        delay=-code_phase,
        code_doppler=doppler * ratio,
        carrier_doppler=doppler,
        doppler_rate=rate,
        amplitude=rng.uniform(*load.amplitude),
        carrier_phase=rng.random(),
        code_rate=rate * ratio,
        amplitude_rate=rng.uniform(-load.gain_rate, load.gain_rate))


def next_segment(state, mode):
    """The path one segment (one second) later, from its physical figures."""
    figures = fm.describe_segment(state, mode)
    code_phase = (-figures["delay"] + fm.CHIP_RATE[mode] + figures["code_doppler"]
                  + figures["code_rate"] / 2)
    doppler = figures["carrier_doppler"] + figures["doppler_rate"]
    amplitude = min(0.999, max(0.0, figures["amplitude"] + figures["amplitude_rate"]))
    return fm.encode_segment(
        mode,
        delay=-math.fmod(code_phase, 2 ** 15),
        code_doppler=figures["code_doppler"] + figures["code_rate"],
        carrier_doppler=max(-15.9e3, min(15.9e3, doppler)),
        doppler_rate=figures["doppler_rate"],
        amplitude=amplitude,
        carrier_phase=math.fmod(figures["carrier_phase"] + figures["carrier_doppler"]
                                + figures["doppler_rate"] / 2, 1.0) % 1.0,
        code_rate=figures["code_rate"],
        amplitude_rate=figures["amplitude_rate"])


# ----------------------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------------------

class ServiceCase(mc.CaseBuilder):
    def run_to(self, end):
        """Ends the run at edge end, with no sample near it."""
        self.samples = self.core.finish(end)
        edges = [sample.output_edge for sample in self.core.outputs]
        edges.append(self.core.frame_start + fm.OUTPUT_CYCLE)
        for edge in edges:
            if abs(edge - end) < END_MARGIN:
                raise ValueError(f"{self.name}: a sample appears {edge - end} cycles from the end")
        self.events.append(f"run {end - self.edge}")
        self.cycles = end

    def write(self, folder):
        super().write(folder)
        (folder / "about.txt").write_text(
            f"Generated by model/service_cases.py with INTERP_SPAN {self.core.span}. Do not edit.\n"
            + self.about.strip() + "\n")


def build_load(load, span, exponent_shift=0, registers=None, segment_writes=None, swap_gap=None):
    rng = random.Random(load.seed)
    case = ServiceCase(load.name, span, load.reason)

    # Every path in mid-burst for the whole run
    run_frames = FIRST_WINDOW_FRAME + load.window_frames
    for group in range(fm.GROUPS):
        oqpsk_count = round(load.oqpsk_share[group] * fm.BEACONS_PER_GROUP)
        modes = [fm.OQPSK] * oqpsk_count + [fm.BIPHASE] * (fm.BEACONS_PER_GROUP - oqpsk_count)
        rng.shuffle(modes)
        for index, mode in enumerate(modes):
            length = rng.choice((112, 144)) if mode == fm.BIPHASE else rng.choice((202, 250))
            beacon = case.add(mc.make_beacon(rng, group, index, mode, length))
            if (group, index) in load.silent:
                beacon.schedule = dataclasses.replace(beacon.schedule, enable=False)
            chips = mc.burst_chips(mode, length)
            advance = fm.NOMINAL_RATE[mode] / 2 ** 24 * run_frames * 1.1
            spread = 4.0 if mode == fm.BIPHASE else 150.0
            low = span + 2 + spread
            high = chips - advance - span - 2 - spread
            centre = rng.uniform(low, high)
            beacon.paths = [service_path(rng, load, mode, centre + rng.uniform(-spread, spread))
                            for _ in range(fm.SATELLITES)]

    case.initial_load()

    # Every crosspoint enabled, since the bench counts a path as active only
    # when every channel carries it
    drawn = [[fm.crosspoint_value({s: min(7, max(0, rng.choice(load.exponents) + exponent_shift))
                                    for s in range(fm.SATELLITES)})
              for _ in range(fm.CHANNELS)]
             for _ in range(fm.GROUPS)]
    registers = registers or drawn
    case.crosspoints(registers)

    case.epoch(0)

    # Next segment, written group by group in turn so that each partition
    # takes one write in every host window
    segment = {}
    for beacon in case.beacons:
        for satellite, state in enumerate(beacon.paths):
            segment[(beacon.group, 4 * beacon.index + satellite)] = next_segment(state, beacon.mode).words()
    words = []
    limit = load.segment_paths * 3 if segment_writes is None else segment_writes
    for path in range(fm.SLOTS):
        for target in range(3):
            for group in range(fm.GROUPS):
                if len(words) // 3 < limit:
                    words += fm.write_command(group, target, path, segment[(group, path)][target])
    case.load(words + fm.arm_command())

    # The rate probe swaps in a cut segment and ends before the new frame's
    # sample, so the paths that it leaves unwritten are never judged.
    if swap_gap:
        case.pending_load = None
        case.epoch(swap_gap)
        case.run(fm.FRAME_CYCLES // 2)
        return case, registers

    if load.swap_frame:
        case.epoch(load.swap_frame * fm.FRAME_CYCLES)

    end = (fm.FRAME_START_DELAY + fm.FRAME_CYCLES * (FIRST_WINDOW_FRAME + load.window_frames)
           - BENCH_TAIL_CYCLES)
    case.run_to(end)
    case.check_latency()
    return case, registers


# ----------------------------------------------------------------------------
# Rules of a service case
# ----------------------------------------------------------------------------

def epoch_edges(case):
    edges = []
    edge = 0
    for line in case.events:
        words = line.split()
        if words[0] == "epoch":
            edge += int(words[1])
            edges.append((edge, int(words[2])))
    return edges


def path_in_burst(state, schedule, bits, span, frames):
    """Every tap of both branches sees a chip of the burst at both ends of the run."""
    def read_bit(n):
        return bits[n]

    for frame_state in (state, fm.step_segment(state, schedule.mode, frames)):
        for branch in (fm.BRANCH_I, fm.BRANCH_Q):
            D = frame_state.D
            if branch == fm.BRANCH_Q and schedule.mode == fm.OQPSK:
                D = fm.wrap(D - (1 << 23), 40)
            k = fm.signed(D >> 24, 16)
            for tap in range(span):
                if fm.chip(k - tap, branch, schedule, read_bit) == 0:
                    return False
    return True


def check_rules(report, load, case, span):
    name = load.name
    frames_run = FIRST_WINDOW_FRAME + load.window_frames

    # Active paths
    active = 0
    for beacon in case.beacons:
        if not beacon.schedule.enable:
            continue
        for state in beacon.paths:
            if path_in_burst(state, beacon.schedule, beacon.bits, span, frames_run - 1):
                active += 1
    report.item(f"{name} active paths", active == fm.GROUPS * fm.SLOTS,
                f"{active} of 512 paths enabled and in mid-burst at every tap for the whole run")

    # Window
    window_start = fm.FRAME_START_DELAY + fm.FRAME_CYCLES * FIRST_WINDOW_FRAME
    window_end = window_start + fm.FRAME_CYCLES * load.window_frames
    end = case.cycles
    complete = [sample.frame for sample in case.samples if sample.epoch == 0] == list(range(frames_run - 1))
    report.item(f"{name} window", load.window_frames >= MIN_WINDOW_FRAMES and complete
                and end + BENCH_TAIL_CYCLES == window_end,
                f"{load.window_frames} full frames from edge {window_start} to {window_end}, "
                f"at least {MIN_WINDOW_FRAMES}, {'all' if complete else 'not all'} of the first "
                f"epoch, run ends at {end} + {BENCH_TAIL_CYCLES}")

    # Epochs and swaps
    edges = epoch_edges(case)
    off_grid = [edge for edge, _ in edges[1:] if edge % fm.FRAME_CYCLES]
    inside = [edge for edge, swap in edges[1:] if swap and edge + fm.FRAME_START_DELAY <= window_end
              and edge + fm.FRAME_START_DELAY + fm.FRAME_CYCLES > window_start]
    report.item(f"{name} epochs on the grid", not off_grid,
                f"{len(edges)} epochs, off the grid at {off_grid or 'none'}")
    report.item(f"{name} swap", not inside,
                f"swap frames inside the window at {inside or 'none'}; the next epoch of the "
                f"specification comes {EPOCH_FRAMES} frames after the first")

    # Host windows of the run, four path-state writes in each
    writes = len(case.loads["load1.hex"]) // 3 - 1
    needed = mc.WRITES_PER_FRAME * frames_run
    report.item(f"{name} host writes", writes >= needed,
                f"{writes} path-state writes queued after the first epoch, {needed} fill every host "
                f"window of the run")

    # Saturation
    values = [value for sample in case.samples for value in sample.values]
    clipped = sum(1 for value in values if value in (32767, -32768))
    peak = max(abs(value) for value in values)
    if load.highest_gain:
        report.item(f"{name} saturation", clipped == 0,
                    f"{clipped} saturated channel values, peak {peak}")
    else:
        report.note(f"{name} saturation", f"{clipped} saturated channel values, peak {peak}")
    return clipped


# ----------------------------------------------------------------------------
# Files of a load
# ----------------------------------------------------------------------------

def window_lines(load, case):
    start = fm.FRAME_START_DELAY + fm.FRAME_CYCLES * FIRST_WINDOW_FRAME
    end = start + fm.FRAME_CYCLES * load.window_frames
    return [
        ("load", load.name),
        ("origin", "first_epoch_edge"),
        ("period_ns", f"{PERIOD_NS:g}"),
        ("frame_cycles", fm.FRAME_CYCLES),
        ("first_frame", FIRST_WINDOW_FRAME),
        ("first_frame_offset", start),
        ("frames", load.window_frames),
        ("end_offset", end),
        ("run_cycles", case.cycles),
        ("bench_tail_cycles", BENCH_TAIL_CYCLES),
        ("probe_latency", fm.LATENCY),
    ]


def write_window(folder, lines):
    text = "# window.txt : written by model/service_cases.py. Do not edit.\n"
    text += "".join(f"{key:<20} {value}\n" for key, value in lines)
    (folder / "window.txt").write_text(text)


def write_probe(folder, case, error):
    """The case's load with a short run and a wrong sample in frame 0."""
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.iterdir():
        old.unlink()
    source = folder.parent.parent / "workload"
    for name in ("load0.hex", "apb.txt"):
        (folder / name).write_text((source / name).read_text())
    samples = [sample for sample in case.samples if sample.epoch == 0 and sample.output_edge < PROBE_RUN]
    lines = []
    for sample in samples:
        values = list(sample.values)
        if sample.frame == 0:
            values[0] = values[0] - error if values[0] - error >= -32768 else values[0] + error
        lines.append(f"0 {sample.frame} " + " ".join(str(value) for value in values) + "\n")
    (folder / "expect.txt").write_text("".join(lines))
    (folder / "events.txt").write_text(f"epoch 0 1\nrun {PROBE_RUN}\n")
    (folder / "meta.txt").write_text(
        f"span {case.core.span}\nactive_paths {case.active_paths()}\nframes {len(lines)}\n")
    (folder / "about.txt").write_text(
        "Generated by model/service_cases.py. Do not edit.\n"
        "The load of its service case with a short run, and dac0_i of frame 0 one LSB off, so that\n"
        "the bench fails first at the core edge of that sample, 287 cycles after the first epoch.\n")


def write_rate_probe(folder, load, span, registers):
    """The case with its segment cut to four writes for each frame of the run,
    armed and swapped in at the next frame boundary but one."""
    frames_run = FIRST_WINDOW_FRAME + load.window_frames
    writes = mc.WRITES_PER_FRAME * frames_run + load.rate_extra
    probe, _ = build_load(load, span, registers=registers, segment_writes=writes,
                          swap_gap=(frames_run + 1) * fm.FRAME_CYCLES)
    probe.about = (f"Host-rate probe of service load {load.name}. The next segment is cut to its first "
                   f"{writes} writes\nand its ARM, and an epoch {frames_run + 1} frames after the first "
                   "must find STATUS.armed set and\nswap, so every host window of frames 0 to "
                   f"{frames_run - 1} must have landed four path-state writes.\n")
    probe.write(folder)
    return writes


def about_text(load, case, exponents, clipped):
    writes = len(case.loads["load1.hex"]) // 3 - 1
    frames_run = FIRST_WINDOW_FRAME + load.window_frames
    landed = mc.WRITES_PER_FRAME * frames_run
    swap_edge = EPOCH_FRAMES * fm.FRAME_CYCLES
    paragraphs = [
        f"Service load {load.name}.",
        "Reason. " + " ".join(load.reason.split())
        + f" The crosspoints take gain exponents {' and '.join(map(str, exponents))}, and "
        f"{clipped} channel values saturate.",
        "Run. The load writes all 512 paths (four groups, 32 beacons a group, four satellites a "
        "beacon) into bank 1, the full message and schedule words of every beacon and the 16 "
        "crosspoints, then arms, and the first epoch swaps. Frames then run back to back with every "
        f"path enabled and in mid-burst. The run ends {BENCH_TAIL_CYCLES} cycles before the start "
        f"of frame {frames_run}, and the bench stops at the falling edge after its own tail of "
        f"{BENCH_TAIL_CYCLES} cycles, so frame {frames_run - 1} is the last frame simulated in full. "
        f"The bench checks the samples of frames 0 to {len(case.samples) - 1}. The sample of frame "
        f"{frames_run - 1} leaves the core after the run ends.",
        f"Window. Frames {FIRST_WINDOW_FRAME} to {frames_run - 1} ({load.window_frames} frames, "
        f"{fm.FRAME_CYCLES * load.window_frames:,} cycles) are counted, as window.txt gives them. "
        "Frame 0 is left out, since it follows the idle load with an empty pipeline.",
        "Host stream. Right after the first epoch the host sends the next segment, "
        f"{writes:,} path-state writes and its ARM, taken group by group in turn. The scheduler "
        "lands four path-state writes a frame, one in each partition, in every host window of the "
        "run, as the load's host-rate probe shows on the bench, and the stream stalls on a full "
        f"FIFO in between. The run issues only the first {landed} writes, and the last of them "
        f"lands in cycle 1 of frame {frames_run}, after the run. The segment stays incomplete, "
        "its ARM never takes effect and no swap happens. The bench's own rewrite of "
        "beacon 31 and path 127 of each group is queued behind the ARM and is not issued either.",
        "Left out. In service the segment completes after "
        f"{SEGMENT_WRITES // mc.WRITES_PER_FRAME} frames, the stream then holds behind the ARM, and "
        f"the host windows stay empty for the rest of the segment's {EPOCH_FRAMES:,} frames. The "
        "swap comes at the next epoch, which the specification places "
        f"{EPOCH_FRAMES:,} frames after the first. It is sampled at edge {swap_edge:,} after the "
        f"first epoch, and the frame that it starts begins at edge {swap_edge + fm.FRAME_START_DELAY:,}. "
        f"Those cycles, and every frame after frame {frames_run - 1}, are not in the run. The "
        "window is therefore the busiest stretch of the host port and of the memories' write "
        "ports in a segment, not their average.",
        "APB. The bench writes the 16 crosspoints during the load and reads STATUS "
        f"{STATUS_LEAD} cycles before the first epoch. No other epoch falls in the run, so the APB "
        "makes no transfer in the window. clk_apb runs, apb_psel and apb_penable stay 0, and "
        "apb_paddr and apb_pwdata hold the values left by the last transfer.",
    ]
    return "\n\n".join(textwrap.fill(paragraph, 76) for paragraph in paragraphs)


def generate(load, span, out):
    start = time.monotonic()
    report = Report(f"service cases {load.name}")
    (out / load.name / "window.txt").unlink(missing_ok=True)
    try:
        if load.highest_gain:
            # Exponents scale every channel sum by a power of two, so the model
            # is run once at the base pattern and again at the highest shift.
            case, _ = build_load(load, span)
            peak = max(abs(value) for sample in case.samples for value in sample.values)
            shift = 0
            while peak * 2 ** (shift + 1) + 2 ** (shift + 1) < 32767 and shift < 7 - max(load.exponents):
                shift += 1
            case, registers = build_load(load, span, shift + load.gain_step)
        else:
            case, registers = build_load(load, span)
    except (ValueError, fm.UndefinedRead, fm.AmbiguousTiming) as error:
        report.item(f"{load.name} model", False, str(error))
        return report.finish(), None

    clipped = check_rules(report, load, case, span)
    exponents = sorted({register >> (4 * s) & 7 for row in registers for register in row for s in range(4)})
    report.note(f"{load.name} crosspoints", f"every enable on, gain exponents {exponents}")
    report.note(f"{load.name} cycles", f"{case.cycles} from the first epoch, {len(case.samples)} samples")
    if report.failed:
        return report.finish(), None

    folder = out / load.name
    case.about = about_text(load, case, exponents, clipped)
    if load.sample_error:
        last = case.samples[-1]
        last.values[0] += load.sample_error if last.values[0] + load.sample_error <= 32767 else -load.sample_error
    case.write(folder / "workload")
    write_window(folder, window_lines(load, case))
    write_probe(folder / "probe" / "workload", case, load.probe_error)
    try:
        rate_writes = write_rate_probe(folder / "rate" / "workload", load, span, registers)
    except (ValueError, fm.UndefinedRead, fm.AmbiguousTiming) as error:
        report.item(f"{load.name} rate probe", False, str(error))
        return report.finish(), None
    report.note(f"{load.name} rate probe", f"{rate_writes} writes, swap "
                f"{FIRST_WINDOW_FRAME + load.window_frames + 1} frames after the first epoch")
    report.note(f"{load.name} time", f"{time.monotonic() - start:.1f} s")
    return report.finish(), case


def main(argv=None):
    parser = argparse.ArgumentParser(description="Generate the service-load cases.")
    parser.add_argument("--span", type=int, default=6, help="INTERP_SPAN, 3 to 6")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--set", action="append", default=[], metavar="KEY=VALUE",
                        help="change a field of every load named, for the self-test")
    parser.add_argument("loads", nargs="*", default=list(LOADS))
    args = parser.parse_args(argv)

    status = 0
    for name in args.loads:
        if name not in LOADS:
            print(f"FAIL {name:<34}  no such load; loads are {', '.join(LOADS)}")
            return 1
        load = LOADS[name]
        for setting in args.set:
            key, _, text = setting.partition("=")
            if key not in {field.name for field in dataclasses.fields(Load)}:
                print(f"FAIL {'setting':<34}  {key} is no field of a load")
                return 1
            value = ast.literal_eval(text)
            load = dataclasses.replace(load, **{key: value})
        result, _ = generate(load, args.span, args.out)
        status |= result
    return status


if __name__ == "__main__":
    sys.exit(main())
