#!/usr/bin/env python3
# ============================================================================
# test_model.py : self-checks of the Fayette-BSG reference model
# ============================================================================

import dataclasses
import filecmp
import itertools
import shutil
import sys
import traceback
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent
sys.path.insert(0, str(HERE))

import fayette_model as fm  # noqa: E402
import make_cases  # noqa: E402

SPANS = range(3, 7)
CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def folded_interpolate(table, phase, chips):
    """Wrong on purpose: adds mirrored chips before the multiply."""
    span = len(table)
    total = 0
    for i in range(span // 2):
        total += table[i][phase] * (chips[i] + chips[span - 1 - i])
    if span % 2:
        total += table[span // 2][phase] * chips[span // 2]
    return total


def interpolator_mismatches(candidate, span):
    """Phases and chip patterns where candidate differs from the model."""
    table = fm.coefficient_table(span)
    mismatches = []
    for chips in itertools.product((-1, 0, 1), repeat=span):
        for phase in range(fm.PHASES):
            if candidate(table, phase, list(chips)) != fm.interpolate(table, phase, list(chips)):
                mismatches.append((phase, chips))
    return mismatches


# ----------------------------------------------------------------------------
# Coefficient table
# ----------------------------------------------------------------------------

@check
def table_symmetry():
    for span in SPANS:
        table = fm.coefficient_table(span)
        for i in range(span):
            for m in range(1, fm.PHASES):
                assert table[i][m] == table[span - 1 - i][fm.PHASES - m], (span, i, m)


@check
def table_tap_sums():
    for span in SPANS:
        table = fm.coefficient_table(span)
        for m in range(fm.PHASES):
            total = sum(table[i][m] for i in range(span))
            assert abs(total - 2048) <= span / 2, (span, m, total)


@check
def tables_have_no_value_on_a_half():
    for span in SPANS:
        for i in range(span):
            for m in range(fm.PHASES):
                value = 2048.0 * fm.pulse(i + m / fm.PHASES, span)
                assert abs(value - int(value) - 0.5) > 1e-6, (span, i, m, value)
    for i in range(256):
        value = 4095.0 * fm.math.sin(2.0 * fm.math.pi * (i + 0.5) / 1024)
        assert abs(value - int(value) - 0.5) > 1e-6, (i, value)


@check
def table_phase_8_of_span_4():
    table = fm.coefficient_table(4)
    assert [table[i][8] for i in range(4)] == [39, 708, 985, 316]


# ----------------------------------------------------------------------------
# Growth bounds
# ----------------------------------------------------------------------------

@check
def interpolator_bound_reached_not_exceeded():
    for span in SPANS:
        table = fm.coefficient_table(span)
        bound = 2048 + span // 2
        reached = 0
        for m in range(fm.PHASES):
            magnitude = sum(abs(table[i][m]) for i in range(span))
            assert fm.interpolate(table, m, [1] * span) == magnitude
            assert fm.interpolate(table, m, [-1] * span) == -magnitude
            reached = max(reached, magnitude)
        assert reached <= bound <= 2051, (span, reached)
        assert -(1 << 12) <= -reached and reached < (1 << 12)


@check
def rotator_bound_not_exceeded():
    y_max = 2048 + 6 // 2
    worst = 0
    for phi in range(1024):
        for y_i, y_q in itertools.product((y_max, -y_max), repeat=2):
            r_i, r_q = fm.rotate(y_i, y_q, phi)
            worst = max(worst, abs(r_i), abs(r_q))
    bound = (y_max * 4095 * 2 + 2048) >> 12
    assert bound == 4101
    assert worst <= bound, worst
    assert max(fm.SINE_TABLE) == 4095 and min(fm.SINE_TABLE) > 0


@check
def gain_and_accumulator_bounds():
    reached = max(abs(fm.apply_gain(r, 4095)) for r in (4101, -4101))
    assert reached <= 8201, reached
    assert reached < (1 << 14)
    assert fm.BEACONS_PER_GROUP * 8201 < (1 << 19)


# ----------------------------------------------------------------------------
# Rotator, gain and crossbar
# ----------------------------------------------------------------------------

@check
def rotator_quadrants():
    assert fm.SINE_TABLE[0] == 13 and fm.SINE_TABLE[255] == 4095
    expected = {0: (1000, 3), 256: (-3, 1000), 512: (-1000, -3), 768: (3, -1000)}
    for phi, result in expected.items():
        assert fm.rotate(1000, 0, phi) == result, (phi, fm.rotate(1000, 0, phi))
    assert fm.sine(0) == 13 and fm.cosine(0) == 4095
    assert fm.sine(512) == -13 and fm.sine(767) == -4095 and fm.sine(1023) == -13


@check
def gain_rounding():
    assert fm.apply_gain(1000, 2048) == 1000
    assert fm.apply_gain(1, 1024) == 1
    assert fm.apply_gain(1, 1023) == 0
    assert fm.apply_gain(-1, 1024) == 0
    assert fm.apply_gain(-1, 1025) == -1


@check
def crossbar_rounding_and_saturation():
    zero = [[(0, 0)] * 4 for _ in range(4)]
    registers = [[0] * 4 for _ in range(4)]
    registers[2][1] = fm.crosspoint_value({3: 0})
    cases = [(64, 1), (63, 0), (-64, 0), (-65, -1), (192, 2), (40_000_000, 32767), (-40_000_000, -32768)]
    for x, dac in cases:
        psums = [list(row) for row in zero]
        psums[2][3] = (x, -x)
        values = fm.crossbar(psums, registers)
        assert values[2] == dac and values[3] == fm.saturate16((-x + 64) >> 7), (x, values)
        assert values[0] == values[1] == values[4] == values[7] == 0
    registers[2][1] = fm.crosspoint_value({3: 7})
    psums = [list(row) for row in zero]
    psums[2][3] = (1, 0)
    assert fm.crossbar(psums, registers)[2] == 1
    registers[2][1] = 7 << 12
    assert fm.crossbar(psums, registers)[2] == 0


# ----------------------------------------------------------------------------
# Chips
# ----------------------------------------------------------------------------

@check
def biphase_chips():
    schedule = fm.Schedule(enable=True, mode=fm.BIPHASE, length=2)
    bits = [1, 0, 1]

    def read_bit(n):
        return bits[n]

    q = [fm.chip(j, fm.BRANCH_Q, schedule, read_bit) for j in range(-1, 5)]
    i = [fm.chip(j, fm.BRANCH_I, schedule, read_bit) for j in range(-1, 5)]
    assert q == [0, 1, -1, -1, 1, 0], q
    assert i == [0, 1, 1, 1, 1, 0], i
    silent = fm.Schedule(enable=False, mode=fm.BIPHASE, length=2)
    assert fm.chip(0, fm.BRANCH_I, silent, read_bit) == 0


@check
def oqpsk_chips():
    schedule = fm.Schedule(enable=True, mode=fm.OQPSK, length=3, code_i=0x0001, code_q=0x8000)
    bits = [0, 1, 1, 1]

    def read_bit(n):
        return bits[n]

    assert [fm.chip(j, fm.BRANCH_I, schedule, read_bit) for j in (-1, 0, 1, 15, 16, 255)] == [0, -1, 1, 1, -1, 1]
    assert [fm.chip(j, fm.BRANCH_Q, schedule, read_bit) for j in (0, 14, 15, 31)] == [-1, -1, 1, 1]
    assert fm.chip(256, fm.BRANCH_I, schedule, read_bit) == 1
    assert fm.chip(257, fm.BRANCH_I, schedule, read_bit) == -1
    assert fm.chip(256, fm.BRANCH_Q, schedule, read_bit) == 0


@check
def message_bit_order():
    words = fm.message_words([1] + [0] * 30 + [1, 1] + [0] * 222 + [1])
    assert words[0] == 0x8000_0001 and words[1] == 0x8000_0000 and words[7] == 0x0000_0001


@check
def oqpsk_q_branch_is_half_a_chip_late():
    schedule = fm.Schedule(enable=True, mode=fm.OQPSK, length=250, code_i=0, code_q=0)
    table = fm.coefficient_table(4)

    def read_bit(n):
        return 0

    D = (10 << 24) | (3 << 19)
    assert fm.branch_output(D, fm.BRANCH_Q, schedule, read_bit, table) == \
        fm.branch_output(D - (1 << 23), fm.BRANCH_I, schedule, read_bit, table)
    start = (0 << 24) | (1 << 22)
    assert fm.branch_output(start, fm.BRANCH_I, schedule, read_bit, table) == table[0][8]
    assert fm.branch_output(start, fm.BRANCH_Q, schedule, read_bit, table) == 0


# ----------------------------------------------------------------------------
# Interpolator variant
# ----------------------------------------------------------------------------

@check
def folded_interpolator_is_caught():
    table = fm.coefficient_table(4)
    chips = [1, 1, -1, -1]
    assert fm.interpolate(table, 8, chips) == -554
    assert folded_interpolate(table, 8, chips) == 0
    assert interpolator_mismatches(fm.interpolate, 4) == []
    assert (8, (1, 1, -1, -1)) in interpolator_mismatches(folded_interpolate, 4)


# ----------------------------------------------------------------------------
# Path state and stepping
# ----------------------------------------------------------------------------

@check
def path_line_round_trip():
    state = fm.PathState(D=(1 << 40) - 5, Dr=-(1 << 17), Da=31, P=0xFFFF_FFFF, Pr=(1 << 29) - 1,
                         Pa=-(1 << 13), G=(1 << 28) - 1, Gr=-1, Ga=-32)
    words = state.words()
    assert fm.PathState.from_words(words) == state
    assert words[1] >> 62 == 0
    assert fm.PathState.from_words([words[0], words[1] | (3 << 62), words[2]]) == state
    try:
        fm.PathState(Pr=1 << 29).words()
    except ValueError:
        pass
    else:
        raise AssertionError("an out-of-range field was accepted")


@check
def stepping_hand_worked():
    state = fm.PathState(D=(1 << 40) - 100, Dr=-300, Da=3, P=(1 << 32) - 1, Pr=-7, Pa=-2,
                         G=10, Gr=-255, Ga=1)
    stepped = fm.step_path(state, fm.BIPHASE, True)
    assert stepped.D == (1 << 40) - 100 + 26_214 - 2 - (1 << 40)
    assert stepped.Dr == -297 and stepped.P == (1 << 32) - 3 and stepped.Pr == -9
    assert stepped.G == 9 and stepped.Gr == -254
    plain = fm.step_path(state, fm.OQPSK, False)
    assert plain.D == (1 << 40) - 100 + 1_258_291 - 2 - (1 << 40)
    assert plain.Dr == -300 and plain.Pr == -7 and plain.Gr == -255
    wrapped = fm.step_path(fm.PathState(Dr=(1 << 17) - 1, Da=1), fm.OQPSK, True)
    assert wrapped.Dr == -(1 << 17)


@check
def segment_stepping_matches_frames():
    state = fm.encode_segment(fm.OQPSK, 12.5, 0.9, 9500.0, -80.0, 0.7, 0.25, 0.05, -0.01)
    state = fm.PathState(**{**state.__dict__, "Da": 5, "Ga": -3})
    frames = 2100
    one_by_one = state
    for index in range(frames):
        one_by_one = fm.step_path(one_by_one, fm.OQPSK, index % 1024 == 0)
    assert fm.step_segment(state, fm.OQPSK, frames) == one_by_one
    assert fm.step_segment(state, fm.OQPSK, 1, first_frame=1).Dr == state.Dr
    assert fm.step_segment(state, fm.OQPSK, 3).Dr == state.Dr + 5


@check
def segment_encoding():
    state = fm.encode_segment(fm.OQPSK, delay=-100.25, code_doppler=0.9, carrier_doppler=10e3,
                              doppler_rate=100.0, amplitude=0.5, carrier_phase=0.75)
    assert state.D == 100 * (1 << 24) + (1 << 22)
    assert state.Pr == 5 << 26
    assert state.Pa == 6711
    assert state.G == 1 << 27 and state.P == 3 << 30
    assert state.Dr == round(0.9 / 512_000 * 2 ** 32)
    figures = fm.describe_segment(state, fm.OQPSK)
    assert abs(figures["carrier_doppler"] - 10e3) < 1e-6
    assert abs(figures["doppler_rate"] - 100.0) < 0.02
    assert abs(figures["delay"] + 100.25) < 1e-9
    state.words()


# ----------------------------------------------------------------------------
# Frames, epochs and host commands
# ----------------------------------------------------------------------------

@check
def cut_frame_write_backs():
    assert [fm.written_paths(e) for e in (0, 3, 4, 258)] == [0, 1, 1, 128]
    assert [fm.written_paths(e) for e in (1, 2, 5, 6, 257)] == [0, 0, 2, 2, 128]


def small_core(doppler_rate=-50.0):
    core = fm.Core(4)
    rng = make_cases.random.Random(11)
    words = []
    for group in range(fm.GROUPS):
        for index in range(fm.BEACONS_PER_GROUP):
            enable = index in (0, 12, 24, 31)
            schedule = fm.Schedule(enable=enable, mode=fm.OQPSK, length=250,
                                   code_i=rng.getrandbits(16), code_q=rng.getrandbits(16))
            words += fm.write_command(group, fm.TARGET_SCHEDULE, index << 3, schedule.words()[0])
            words += fm.write_command(group, fm.TARGET_SCHEDULE, (index << 3) | 1, schedule.words()[1])
            for number in range(8):
                words += fm.write_command(group, fm.TARGET_MESSAGE, (index << 3) | number, rng.getrandbits(32))
            for satellite in range(fm.SATELLITES):
                state = fm.encode_segment(fm.OQPSK, -rng.uniform(100, 20000), 0.5,
                                          rng.uniform(-9e3, 9e3), doppler_rate, 0.8, rng.random())
                for target, data in enumerate(state.words()):
                    words += fm.write_command(group, target, 4 * index + satellite, data)
    core.host(words + fm.arm_command())
    core.apb_write(fm.crosspoint_address(0, 0), 0xFFFF)
    core.apb_write(fm.crosspoint_address(1, 0), 0xFFFF)
    return core


@check
def every_path_stepped_once_per_sample():
    core = small_core()
    edge = 0
    core.epoch(edge)
    for gap in (make_cases.off_grid(2, 5), 100, make_cases.off_grid(1, 258),
                make_cases.off_grid(3, 0), make_cases.off_grid(0, 3), 2 * fm.FRAME_CYCLES):
        edge += gap
        core.epoch(edge)
    samples = core.finish(edge + fm.LATENCY + 2 * fm.FRAME_CYCLES + 100)
    assert sum(1 for sample in samples if sample.epoch == 6) == 3
    for partition in core.partitions:
        assert partition.steps[core.active_bank] == [len(samples)] * fm.SLOTS


@check
def replay_keeps_paths_in_step_at_random_epochs():
    rng = make_cases.random.Random(12)
    words = []
    for group in range(fm.GROUPS):
        for index in range(fm.BEACONS_PER_GROUP):
            words += fm.write_command(group, fm.TARGET_SCHEDULE, index << 3, 0)
        for path in range(fm.SLOTS):
            for target in range(3):
                words += fm.write_command(group, target, path, 0)
    for trial in range(20):
        core = fm.Core(4)
        core.host(words + fm.arm_command())
        edge = 0
        core.epoch(edge)
        for _ in range(rng.randint(2, 8)):
            edge += rng.choice((rng.randint(2, 40), rng.randint(2, 300), rng.randint(200, 800)))
            core.epoch(edge)
        samples = core.finish(edge + fm.LATENCY + fm.FRAME_CYCLES)
        for partition in core.partitions:
            assert partition.steps[1] == [len(samples)] * fm.SLOTS, trial


@check
def previous_frame_survives_a_cut():
    core = small_core()
    core.epoch(0)
    core.epoch(make_cases.off_grid(2, 5))
    samples = core.finish(make_cases.off_grid(2, 5) + fm.LATENCY + 10)
    assert [(s.epoch, s.frame) for s in samples] == [(0, 0), (0, 1), (1, 0)]
    assert samples[1].output_edge == fm.LATENCY + fm.FRAME_CYCLES
    assert samples[2].output_edge == make_cases.off_grid(2, 5) + fm.LATENCY


@check
def grid_epoch_keeps_the_frames():
    # The second-order step is taken at every frame start, so the paths
    # have none here.
    on_grid = small_core(doppler_rate=0.0)
    on_grid.epoch(0)
    on_grid.epoch(3 * fm.FRAME_CYCLES)
    with_epoch = on_grid.finish(6 * fm.FRAME_CYCLES + fm.LATENCY)
    free = small_core(doppler_rate=0.0)
    free.epoch(0)
    free_running = free.finish(6 * fm.FRAME_CYCLES + fm.LATENCY)
    assert [s.values for s in with_epoch] == [s.values for s in free_running]
    assert [s.output_edge for s in with_epoch] == [s.output_edge for s in free_running]


@check
def idle_until_a_swap():
    core = fm.Core(4)
    assert not core.epoch(0) and not core.running
    core.host(fm.arm_command())
    assert core.epoch(10) and core.running and core.active_bank == 1


@check
def host_command_decoding():
    core = fm.Core(4)
    core.host(fm.write_command(2, fm.TARGET_WORD1, 0x85, 0x0123_4567_89AB_CDEF))
    assert core.partitions[2].state[1][1][5] == 0x0123_4567_89AB_CDEF
    core.host(fm.write_command(2, fm.TARGET_MESSAGE, 0x85, 0xFFFF_0000_1234_5678))
    assert core.partitions[2].message[0x85] == 0x1234_5678
    core.host([(3 << 28) | 5, 1, 1, (1 << 28) | (6 << 23), 1, 1, 0, 0, 0])
    assert core.dropped == 3
    assert core.partitions[0].state[1][0][5] is None


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

@check
def interp_phases_catches_the_folded_interpolator():
    reference = make_cases.build("interp_phases", 4)
    original = fm.Core
    try:
        fm.Core = lambda span: original(span, folded_interpolate)
        folded = make_cases.case_interp_phases(4, set(reference.core.message_reads))
    finally:
        fm.Core = original
    differing = sum(1 for a, b in zip(reference.samples, folded.samples) if a.values != b.values)
    assert differing == len(reference.samples), differing


@check
def epoch_phase_catches_a_missing_replay():
    class NoReplay(fm.Core):
        def replay_after_cut(self, replay_limit, last_cycle):
            return 0

    reference = make_cases.build("epoch_phase", 4)
    original = fm.Core
    try:
        fm.Core = NoReplay
        broken = make_cases.case_epoch_phase(4, set(reference.core.message_reads))
    finally:
        fm.Core = original
    assert [s.values for s in broken.samples] != [s.values for s in reference.samples]


@check
def swap_midburst_catches_a_missing_swap():
    class NoSwap(fm.Core):
        def epoch(self, edge):
            if self.running:
                self.armed = False
            return super().epoch(edge)

    reference = make_cases.build("swap_midburst", 4)
    original = fm.Core
    try:
        fm.Core = NoSwap
        broken = make_cases.case_swap_midburst(4, set(reference.core.message_reads))
    finally:
        fm.Core = original
    after = [(a.values, b.values) for a, b in zip(reference.samples, broken.samples) if a.epoch == 1]
    assert after and all(a != b for a, b in after)


def replayed_differently(variant):
    reference = make_cases.build("epoch_phase", 4)
    original = fm.Core
    try:
        fm.Core = variant
        broken = make_cases.case_epoch_phase(4, set(reference.core.message_reads))
    finally:
        fm.Core = original
    return [s.values for s in broken.samples] != [s.values for s in reference.samples]


@check
def epoch_phase_catches_a_replay_limit_from_the_last_cut_alone():
    class LastCutOnly(fm.Core):
        def replay_after_cut(self, replay_limit, last_cycle):
            return fm.written_paths(last_cycle)

    assert replayed_differently(LastCutOnly)


@check
def epoch_phase_catches_a_cut_in_cycle_0_that_blocks_write_backs():
    class CutBlocks(fm.Core):
        def replay_after_cut(self, replay_limit, last_cycle):
            return fm.SLOTS if last_cycle == 0 else super().replay_after_cut(replay_limit, last_cycle)

    assert replayed_differently(CutBlocks)


@check
def epoch_phase_catches_a_last_write_repeated_after_a_swap():
    class RepeatedWrite(fm.Core):
        def _command(self, header, high, low):
            super()._command(header, high, low)
            if header >> 28 == fm.OPCODE_WRITE and header >> 23 & 7 <= fm.TARGET_SCHEDULE:
                self.last_writes = getattr(self, "last_writes", {})
                self.last_writes[header >> 26 & 3] = (header >> 23 & 7, header & 0x7F, (high << 32) | low)

        def epoch(self, edge):
            swap = super().epoch(edge)
            for group, (target, path, data) in getattr(self, "last_writes", {}).items():
                if swap and target <= fm.TARGET_WORD2:
                    self.partitions[group].state[self.active_bank ^ 1][target][path] = data
            return swap

    assert replayed_differently(RepeatedWrite)


# ----------------------------------------------------------------------------
# Faults in one partition that the cases must show
# ----------------------------------------------------------------------------

class Marked(fm.PathState):
    """A line read in the partition under test."""


class Woken(fm.Schedule):
    """The schedule of a disabled beacon, read as enabled."""


class MarkedPartition(fm.Partition):
    flipped_beacon = None
    woken = False

    def path_state(self, bank, path):
        state = super().path_state(bank, path)
        return None if state is None else Marked(**dataclasses.asdict(state))

    def beacon_schedule(self, beacon):
        schedule = super().beacon_schedule(beacon)
        if beacon == self.flipped_beacon:
            schedule = dataclasses.replace(schedule, mode=1 - schedule.mode)
        if self.woken and not schedule.enable and schedule.length:
            schedule = Woken(**dict(dataclasses.asdict(schedule), enable=True))
        return schedule


# Epoch and frame index of the frame under way
current_frame = [None]


class FrameProbe(fm.Core):
    def _frame(self, last_cycle=None):
        current_frame[0] = (self.frame_epoch, self.frame_index)
        return super()._frame(last_cycle)


SPAN = int((ROOT / "tests" / "cases" / "workload" / "meta.txt").read_text().split()[1])
references = {}


def case_samples(name, flipped_beacon=None, woken=False, **replacements):
    """Samples of a case with model functions replaced in partition 0."""
    saved = {key: getattr(fm, key) for key in replacements}
    core = fm.Core

    def marked_core(span, *arguments):
        made = FrameProbe(span, *arguments)
        made.partitions[0] = MarkedPartition()
        made.partitions[0].flipped_beacon = flipped_beacon
        made.partitions[0].woken = woken
        return made

    try:
        fm.Core = marked_core
        for key, value in replacements.items():
            setattr(fm, key, value)
        case = make_cases.CASES[name](SPAN, None)
    finally:
        fm.Core = core
        for key, value in saved.items():
            setattr(fm, key, value)
    return [sample.values for sample in case.samples]


def case_differs(name, **fault):
    if name not in references:
        references[name] = [sample.values for sample in make_cases.CASES[name](SPAN, None).samples]
    return case_samples(name, **fault) != references[name]


def edge_case_differs(**fault):
    return case_differs("burst_edges", **fault)


def accel_fault(field, bit, value):
    """The second-order step adds the coefficient with one bit stuck."""
    width = {"Da": 6, "Pa": 14, "Ga": 6}[field]
    original = fm.step_path

    def step(state, mode, second_order):
        if not (second_order and isinstance(state, Marked)):
            return original(state, mode, second_order)
        raw = fm.wrap(getattr(state, field), width)
        raw = raw | (1 << bit) if value else raw & ~(1 << bit)
        result = original(dataclasses.replace(state, **{field: fm.signed(raw, width)}), mode, second_order)
        return dataclasses.replace(result, **{field: getattr(state, field)})
    return step


def step_fault(frames, taken):
    """The second-order step is taken, or left out, in the frames listed."""
    original = fm.step_path

    def step(state, mode, second_order):
        if isinstance(state, Marked) and current_frame[0] in frames:
            second_order = taken
        return original(state, mode, second_order)
    return step


def chip_faults(rule):
    """Each chip of partition 0 is made with the schedule that rule(tap, branch, schedule) gives."""
    original_sample = fm.path_sample
    marked = [False]

    def path_sample(state, schedule, read_bit, table, interpolator=fm.interpolate):
        marked[0] = isinstance(state, Marked)
        try:
            return original_sample(state, schedule, read_bit, table, interpolator)
        finally:
            marked[0] = False

    def any_bit(read_bit, n):
        try:
            return read_bit(n % 256)
        except fm.UndefinedRead:
            return 0

    def branch_output(D, which, schedule, read_bit, table, interpolator=fm.interpolate):
        if which == fm.BRANCH_Q and schedule.mode == fm.OQPSK:
            D = fm.wrap(D - (1 << 23), 40)
        k = fm.signed(D >> 24, 16)
        phase = (D >> 19) & (fm.PHASES - 1)
        chips = []
        for i in range(len(table)):
            used = rule(i, which, schedule) if marked[0] else schedule
            chips.append(fm.chip(k - i, which, used, lambda n: any_bit(read_bit, n)))
        return interpolator(table, phase, chips)

    return {"path_sample": path_sample, "branch_output": branch_output}


def length_faults(tap=None, branch=None, extra=1):
    """Chips of one tap and branch, or of all, see a message longer by extra bits."""
    def rule(i, which, schedule):
        if tap in (None, i) and branch in (None, which):
            return dataclasses.replace(schedule, length=max(0, schedule.length + extra))
        return schedule
    return chip_faults(rule)


def enable_faults(tap, branch):
    """A disabled beacon plays the chips of one tap and branch."""
    def rule(i, which, schedule):
        if isinstance(schedule, Woken) and (i, which) != (tap, branch):
            return dataclasses.replace(schedule, enable=False)
        return schedule
    return dict(chip_faults(rule), woken=True)


@check
def burst_edges_shows_every_stuck_bit_of_the_second_order_step():
    missed = []
    for field, width in (("Da", 6), ("Pa", 14), ("Ga", 6)):
        for bit in range(width):
            for value in (0, 1):
                if not edge_case_differs(step_path=accel_fault(field, bit, value)):
                    missed.append((field, bit, value))
    assert not missed, missed


@check
def burst_edges_shows_each_second_order_step():
    for frames, taken in (({(0, 0)}, False), ({(1, 0)}, False), ({(0, 1), (1, 1)}, True)):
        assert edge_case_differs(step_path=step_fault(frames, taken)), (frames, taken)


@check
def burst_edges_shows_the_first_bit_past_the_end_at_every_tap():
    missed = []
    for branch in (fm.BRANCH_I, fm.BRANCH_Q):
        for tap in range(SPAN):
            if not edge_case_differs(**length_faults(tap, branch)):
                missed.append((branch, tap))
    assert not missed, missed
    assert edge_case_differs(**length_faults(extra=-1))
    assert edge_case_differs(**length_faults(extra=300))


@check
def burst_edges_shows_a_chip_of_a_disabled_beacon_at_every_tap():
    missed = []
    for branch in (fm.BRANCH_I, fm.BRANCH_Q):
        for tap in range(SPAN):
            if not edge_case_differs(**enable_faults(tap, branch)):
                missed.append((branch, tap))
    assert not missed, missed


@check
def burst_edges_shows_the_mode_of_beacon_31():
    assert edge_case_differs(flipped_beacon=31)


@check
def second_order_shows_a_step_left_out_or_added():
    assert case_differs("second_order", step_path=step_fault({(0, fm.STEP_INTERVAL)}, False))
    assert case_differs("second_order", step_path=step_fault({(0, fm.STEP_INTERVAL // 2)}, True))


@check
def cases_are_current():
    committed = ROOT / "tests" / "cases"
    fresh = ROOT / "build" / "model" / "cases"
    shutil.rmtree(fresh, ignore_errors=True)
    span = int((committed / "workload" / "meta.txt").read_text().split()[1])
    make_cases.main(["--span", str(span), "--out", str(fresh), "--quiet"])
    for name in make_cases.CASES:
        files = sorted(path.name for path in (fresh / name).iterdir())
        assert files == sorted(path.name for path in (committed / name).iterdir()), name
        match, mismatch, errors = filecmp.cmpfiles(committed / name, fresh / name, files, shallow=False)
        assert not mismatch and not errors, (name, mismatch, errors)


@check
def case_budgets():
    for name in make_cases.CASES:
        folder = ROOT / "tests" / "cases" / name
        commands = len((folder / "load0.hex").read_text().split()) // 3
        events = (folder / "events.txt").read_text().split("\n")
        cycles = sum(int(line.split()[1]) for line in events if line.startswith(("epoch", "run")))
        meta = dict(line.split() for line in (folder / "meta.txt").read_text().splitlines())
        frames = len((folder / "expect.txt").read_text().splitlines())
        longest = fm.LATENCY + (fm.STEP_INTERVAL + 8) * fm.FRAME_CYCLES if name == "second_order" else 40_000
        assert commands <= 2000 and cycles <= longest, (name, commands, cycles)
        assert int(meta["frames"]) == frames and frames > 0, name
    meta = (ROOT / "tests" / "cases" / "workload" / "meta.txt").read_text()
    assert "active_paths 512" in meta


def main():
    passed = 0
    failed = 0
    for function in CHECKS:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {function.__name__}")
            traceback.print_exc(limit=3)
        else:
            passed += 1
            print(f"PASS {function.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
