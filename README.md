# Fayette-BSG

Fayette-BSG is a 512-path distress-beacon synthesis core for a
search-and-rescue ground-station test generator. It plays 128 beacons,
each seen through four satellites, with its own delay, Doppler and power
on every path, and sums them into four complex channels of 512 kS/s. The
core is built on IHP SG13G2 for 133.12 MHz at the slow corner with an
aging derate. It has two levels: the top `fayette_core` (host stream
ingress, APB registers, epoch timing, summing crossbar) and the partition
`beacon_group` (32 beacons, 128 paths, five SRAM macros), which is
hardened once and placed four times.

<img src="runs/pictures/fayette_core_route.png" alt="Routed top level" width="300">

Releases are named by their commit, since a fresh checkout holds no tags.
Release 1.0 is commit `91a888a` (run 016), release 1.1 is commit
`336e721` (run 018), release 1.2 is commit `11d0f85` (runs 019 and 020),
release 1.3 is commit `a77f47f` (runs 021 and 022), release 1.4 is
commit `6cae57b` (runs 023 to 027), release 1.5 is commit `18f78df`
(runs 028 and 029), and release 1.6 is commit `dd7893f` (run 030).

Since release 1.6 the access checks of the partition's memory ports judge
`func` alone (commit `fb5066f`). They were qualified by the core reset
only, so a simulation of shift or capture with random write-port inputs
stopped at the host-request check, although in both test modes no macro
gets two accesses in a cycle. The checks reach no logic: synthesis gives
every release's netlists byte for byte as before, and the routed netlists
of both levels are proved equal to the mended RTL. `make signoff` from a
clean checkout of `fb5066f` (run 031) gives SIGNOFF PASS in all seven
configurations with every recorded figure as before, and release 1.6's
production test with run 030's digests. The partition's test-mode bench
(`make test-modes`, testbench notes, section 11) stops at the check on the
RTL before the change and passes after it.

The top's grid gives each of the three channels between the partitions a
`VSS` and a `VDD` TopMetal2 strap of its own, 6 um wide, 6 um apart and
across the whole core (commit `d87350a`), so that the kit's space of 5 um
beside a TopMetal2 line wider than 5 um over a run of more than 50 um
(SG13G2 layout rules, TM2.bR) holds in all four top configurations. The
kit's deck, which sign-off runs, checks that rule between all TopMetal2
and a copy of the wide lines, in which each wide line's own copy shields
a pair of wide lines, so it reports a wide line beside a narrow one but
never two wide lines. The project's own deck
`signoff/decks/wide_line_space.drc` therefore runs in the drc check of
every top configuration, and `make own-decks-selftest` gives it two bad
cases. The change reaches only the top's supply straps, supply pins
and fill: netlists and signal wires are as before. `make signoff` from a
clean checkout of `71894a9` (run 032) gives SIGNOFF PASS in all seven
configurations with the own deck clean.

Release 1.6 adds the block's production test on release 1.4's routed
netlists, which it keeps with every layout and configuration. Release
1.5's block had 22 scan chains but no pattern and no memory test, so "full
scan" rested on the chains shifting, and the 20 macros, about a quarter of
the area, had no test at all. The project's own generator (`dft/`) writes
1,685 stuck-at patterns (a chain test, a pattern for each reset port and
1,681 patterns that each pulse one clock domain) with the functional ports
held and masked as the chip will see them, and a March C- test of all 20
macros through the chains with two data backgrounds (5,120 loads). Test
coverage is 99.12% for the block, 99.53% for the top's own cells and
98.89% for each partition instance (fault coverage 96.25%, 96.07% and
96.34 to 96.35%), against the 98% target. The memory test reaches 260,096 of the
262,144 macro cells; bits 63 and 62 of path-state word 1 reach no
register and are listed with the observation point that would reach them.
Both sets are written in STIL and simulated on the routed netlists from the
STIL alone, 202.4 ms of test at 25 MHz. Every pattern passes, and 112
planted stuck-at faults and six planted classes of macro fault each fail
it (integration notes, section 14). Run 031's clean-checkout `make
signoff` gave the same patterns and STIL, byte for byte.

Release 1.5 measures the fifteen-year grade at the service load. The block
runs frames back to back for years, but release 1.4's drop and
current-density margins rested on the testbench's sustained workload, in
which frames run in 29% of the cycles, and on sign-off's power model of the
macros. Sign-off's `power_mw` prices the macros below their Liberty
energy, because its static timer evaluates each macro's `when` states
(enable, read, write) as independent pin duties: on the sustained workload
it puts 3.7% of a path-state macro's cycles in the read state where the
counts give 14.5%, about a third of the energy per counted access. Six
service loads written by the model run through the testbench and through
release 1.4's routed netlists, with each partition instance's activity
counted over 68 steady frames, and the macros are priced per counted
access. At the worst load the block draws 192.3 mW at typical and
243.8 mW at the fast corner (76.6 and 96.0 mW on the sustained workload in
the same pricing, 54.4 mW in sign-off's). Every supply segment, via, macro
pin, cell stub, clock net and, newly, every signal net keeps its limit on
every load and instance, and the drop stays within each level's share, so
release 1.5 keeps release 1.4's layouts and configurations and adds the
analysis to `make signoff` (integration notes, section 13).

Release 1.4 draws less power in the partition, where it did work whose
result was never used, and reads REVISION 0x14. The block runs for fifteen
years at 125 C, so its power sets the die temperature and the current
density that the grade rests on. The patch `eco/power.patch` (applied to
copies after release 1.2's patch) skips the message macro's second read of
a slot where it is the word already read, holds schedule words 0 and 1 for
a beacon's four satellite slots and never reads word 1 of a biphase-L
beacon, gates the sequencer's per-age slot copies in two groups, and loads
sine and cosine once a slot. The partition is synthesized and laid out
again inside release 1.2's outline and pins, with release 1.2's registers
and clock tree rebuilt in their places, and the top keeps release 1.3's
routed layout and takes 0x14 by a second metal-only change. Block power
falls from 58.46 to 54.442 mW (goal 55.5 mW), each partition from 13.20
to 12.196 mW (goal 12.46 mW). The partition's interface stays within
tens of picoseconds of release 1.2's, but not within the 10 ps that the
plan asks (integration notes, section 12.3).

Release 1.3 makes the release readable at the registers: STATUS bits 15:8
are REVISION, 0x13, where releases 1.0 to 1.2 read 0x00. Release 1.2 had
changed the block's netlist and its behaviour in test while software and a
test program read the same ID and STATUS from every release. The change
is the block's first metal-only change: the RTL patch
`eco/revision.patch` (applied to a copy, after release 1.2's patch) ORs
the term `take & ~access_write & (access_address == 1)` into the data of
`response_data` bits 8, 9 and 12, and a scripted stage (`eco/metal_eco.tcl`)
makes it on release 1.2's routed top from four of its spare cells, with no
cell added, removed, moved or resized. Only the branches that reached the
flops' data pins are cut, the new connections are routed alone on Metal2
and Metal3 with every other wire held, Metal1 to Metal3 are filled again
with the fill stage's rules, and the GDS differs from release 1.2's only on
Metal2, Via1, Via2 and Metal3. The partition is release 1.2's.

Release 1.2 holds the memories idle in scan shift: release 1.1's power by
mode showed them enabled on random chain data, a fifth of the block's shift
power, which put shift at the fast corner (65.14 mW) above func (61.65
mW). Each memory's `A_MEN` is gated with `~scan_en` by the patch
`eco/memory_idle.patch` and a scripted logic ECO on release 1.1's routed
layouts, which also sows about 1% spare cells at both levels. The logic
in `rtl/` stays frozen (commit `cb2ff55`). Its one later change, in the
memory ports' access checks, reaches no logic (see below).

`make signoff` builds release 1.1 as before, releases 1.2, 1.3 and 1.4
in folders of their own, runs the whole sign-off of all seven
configurations and the project's checks, and ends with release 1.5's
service analysis. The configurations are release 1.1's (`signoff/beacon_group.toml`,
`signoff/fayette_core.toml`), release 1.2's (`signoff/beacon_group_eco.toml`,
`signoff/fayette_core_eco.toml`), release 1.3's
(`signoff/fayette_core_metal.toml`, whose frozen table keeps the base
layers and every layer from Via3 up) and release 1.4's
(`signoff/beacon_group_recovery.toml`, frozen to release 1.2's ports, pins
and outline, and `signoff/fayette_core_recovery.toml`, frozen as release
1.3's to release 1.3's top). Each gives SIGNOFF PASS in func, shift
and capture with fill and density, the kit's main, extra and density
rules, the aging derate and the transition limits of the specification
(runs 024 to 027). In run 027 all seven gave SIGNOFF PASS in one
`make signoff` from a clean checkout of release 1.4 with the rule fix of
commit `0c05609`, and the project's own checks passed but for the four
misses listed below; run 026, on `6cae57b` itself, stopped on a race of two
makes over release 1.2's partition, which that commit fixes. Run 029 is
release 1.5's `make signoff` from a clean checkout of `18f78df`: all seven
SIGNOFF PASS, release 1.5's service steps pass with figures equal to run
028's, and the same four misses fail. Its service steps ran eight at a
time by hand after `make signoff` had reached them one at a time; commit
`69e926f` makes `make signoff` run them so. Run 031 is `make signoff`
from a clean checkout of `fb5066f`, with release 1.6's production test
and the access-check change: all seven SIGNOFF PASS, every other step
passes but for the same four misses, and the test-mode bench, added
after, passes in the same build.
The pending list `signoff/pending` is empty. `runs/README.rst` lists every
run, `doc/release_notes.rst` gives each release, and the tool-specific
notes are in `tools/README.rst`.

## Targets and results

The following table gives each target of the requirements against the
measured result on release 1.3's layouts (runs 021 and 022): release 1.2's
partition and release 1.3's top. Run 031, on the RTL with the access-check
change, gave every figure that sign-off records (`runs/signoff.csv`) and
every slack and power figure of its configurations again. Run 032, with
the channel straps 6 um apart, gives the partitions' figures again and
each top's power 0.0004 mW and hold 0.008 ps lower at most, within
sign-off's record check. The targets of
release 1.4 follow in a table of their own.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at slow, 1.08 V, 125 C, aging derate | 7.512 ns, 10% derate, 3% setup uncertainty | setup +0.704 ns (partition), +1.626 ns (top), +0.793 ns flat; shift and capture +2.694 ns (top), +2.598 ns flat, at `response_data[9]` on release 1.3's new wires (+3.159 and +3.069 ns in release 1.2) | runs 021, 022 |
| Hold, fast corner unaged and slow corner aged | 50 ps uncertainty | fast +0.053 / +0.068 ns, slow +0.163 / +0.202 ns (partition / top, removal included); flat fast +0.037 ns, removal from `rst_apb_n` in the test modes +0.047 ns, +0.052 ns between the levels (bound +0.020 ns) | runs 021, 022 |
| Transition limits | 0.75 ns data, 0.4 ns clock | electrical check passes at both levels | runs 021, 022 |
| Clock trunks | Metal4 and Metal5, double width | trunk report: 1 net (partition), 12 nets (top with the partitions' nets), no failing segment | runs 021, 022 |
| Core-domain skew, insertion delay | 0.7 ns, 5.1 ns | 0.369 ns, 1.828 ns flat | flat clock check, runs 021, 022 |
| Static IR drop | 3% per rail (2% partition, 1% top) | VDD 0.035% + 0.048%, VSS 0.045% + 0.052% at the sustained workload; 0.082% and 0.093% at the worst power case | total IR and current-density checks, runs 021, 022 |
| Throughput | 512 paths, 512 kS/s per channel | 512 paths, 260-cycle frames, 512 kS/s | sustained run of sign-off, runs 021, 022 |
| Epoch to output | constant, at most 290 cycles | 287 cycles, spread 0 | sustained run of sign-off, runs 021, 022 |
| Placed cells | about 85,000 | 90,778 (4 x 14,848 + 31,386, antenna diodes, 20 memory idle gates and 1,817 spare and tie cells included; release 1.3 adds none) | runs 019 to 022 |
| INTERP_SPAN | 3 to 6, nearest 85,000 cells | 6 | run 003 |
| Partition outline | about 2:1, 52% starting utilization | 1,452.00 x 725.76 um core (2.00:1), 51.99% | utilization and floorplan checks, run 013 |
| Top die | at most 5.9 mm2 | 1,901.76 x 3,084.48 um (5.866 mm2) | run 014 |
| Channels between partitions | at most 35 um | 34.86 um | run 014 |
| Scan chains | at most 1,000 flops each | partition 4 x 486 or 487; top 16 through partitions, 4 x 741 or 742 clk_core, 573 clk_host, 71 clk_apb; all shift clean; spare flops in no chain | scan shift check, runs 021, 022 |
| Coverage | 90% of lines and branches | 100% lines, 100% (partition) and 99.5% (top) of branches | runs 021, 022 |
| Mutants | 85% of all, 70% of control | 100% and 85% (partition), 96.7% and 90% (top) | runs 021, 022 |
| DRC, LVS, density | no marker | 0 markers with the kit's main, extra and density rules, LVS pass, at both levels (runs 021, 022); 0 markers of the space beside wide TopMetal2 lines (TM2.bR, own deck) in all four top configurations, and LVS, main, extra and density rules still clean (run 032) | runs 021, 022, 032 |
| Power, sustained run, typical | - | 13.20 mW (partition), 58.46 mW (top with partitions); worst case 16.51 / 72.93 mW (func, fast) | runs 021, 022 |
| Metal-only change (release 1.3) | no cell added, removed, moved or resized; base layers and Via3 to TopMetal2 unchanged | 0 cells; 4 spares used, 14 nets rerouted (sign-off's count); frozen passes on base layers and all eight held layers; GDS differs on Metal2, Via1, Via2 and Metal3 only | frozen check, GDS comparison, runs 021, 022 |
| STATUS.REVISION | 0x13, read-only, STATUS write returns 0 | proved equal to the patched RTL (688 points); against release 1.2's RTL only `response_data` bits 8, 9 and 12 differ; the patched bench passes on RTL and routed netlist and fails on release 1.2 | equivalence and bench runs, runs 021, 022 |
| Shift power, block, fast corner | below func (plan: about 53 mW) | 53.13 mW (65.14 mW in release 1.1); func 61.75 mW, within 0.01% of release 1.2 at every corner and mode | power by corner and mode, runs 021, 022 |

The following table gives release 1.4's targets and the results on its
layouts (run 024): the partition laid out again and release 1.3's top with
REVISION 0x14. Power is sign-off's `power_mw` (func, typical corner,
sustained workload).

| Target | Plan | Release 1.3 | Release 1.4 | Source |
|---|---|---|---|---|
| Block power | at most 55.5 mW | 58.46 mW | 54.442 mW | top's sign-off, run 024 |
| Partition power | at most 12.46 mW | 13.20 mW | 12.196 mW | partition's sign-off, run 024 |
| Func power, fast corner (block) | not above release 1.3's | 61.75 mW | 57.55 mW | `make recovery-power-compare`, run 024 |
| Shift and capture below func | every corner | yes | yes (shift at the fast corner 53.70 mW, func 57.55 mW) | `make recovery-power-compare`, run 024 |
| Setup / hold (partition) | not negative | +0.704 / +0.053 ns | +0.685 / +0.047 ns | run 024 |
| Setup / hold (top) | not negative | +1.626 / +0.068 ns | +1.626 / +0.068 ns | run 024 |
| Hold between the levels, flat, fast | at least +0.020 ns | +0.052 ns | +0.162 ns | `make recovery-checks`, run 024 |
| Partition abstract | release 1.2's | - | equal in size, pins, supply shapes and obstructions | `make recovery-lef-compare`, run 024 |
| Interface against release 1.2 | within 10 ps, caps and hold arcs no worse | - | missed: port registers up to 42 ps from release 1.2's (204 to 210 of 241 outside 10 ps), tree-path arcs up to 173 ps, input capacitance up to 1.6 fF higher and input hold arcs up to 318 ps larger | `make recovery-interface`, run 024 |
| Proof from reset against release 1.3's partition RTL | passes, fails on a planted enable | - | proved (induction of length 4); three planted enables fail | `make recovery-proof recovery-proof-selftest`, run 024 |
| Top's change | metal only, Via3 up held | - | 0 cells; 2 spares; GDS differs on Metal2, Metal3, Via1, Via2 | frozen check, `make recovery-top-gds-compare`, run 024 |
| STATUS.REVISION | 0x14 | 0x13 | 0x14; the bench fails on release 1.3 at the first STATUS read | `make recovery-bench-release13`, run 024 |

The following table gives release 1.5's grade at the service loads on
release 1.4's layouts (run 028), beside the sustained workload on the same
chain. Power is func with the macros priced per counted access, and the
grade is judged at the fast corner against the kit's figures carried to
15 years at 125 C.

| Item | Limit | Sustained workload | Service, worst over loads and instances | Source |
|---|---|---|---|---|
| Calibration against sign-off | within 0.5%, duties within 0.2% | partition +0.31%, block +0.33%, duties within 0.084% | - | `make service-calibration`, run 028 |
| Window | 64 frames or more, 128 reads and 128 write-backs a frame | - | 68 frames, every frame of every load and macro | `make service-window`, run 028 |
| Block power, typical / fast | - | 76.6 / 96.0 mW (sign-off's convention 54.5 / 67.8) | 192.3 / 243.8 mW, oqpsk (169.6 / 213.7) | `make service-power`, run 028 |
| Block power density, fast | - | 16.4 mW/mm2 | 41.6 mW/mm2 | run 028 |
| Metal1 cell stub, 0.16 um | 0.069 mA | 40.7% margin (top) | 29.2% (partition, biphase, `u_group0`) | `make service-grid-current`, run 028 |
| Macro supply pins | 2.405 mA on Metal4 | 99.0% | 90.1% (`g_state[1]` `VSS!`, unequal) | run 028 |
| Other supply segments and vias | per layer | 63.6% (partition Metal1 rail) | 58.8% (partition Metal1 rail, oqpsk) | run 028 |
| Signal nets, average and RMS | 0.069 mA on Metal1, 5 K | 89.3% (top) | 56.7% (partition `_00535_`) | `make service-signal-current`, run 028 |
| Clock nets | as release 1.1 | 70.1% (RMS, partition, fast) | independent of the load | `make service-clock-current`, run 028 |
| Drop, partition / top | 24 / 12 mV of 1.2 V | 0.59 / 0.63 mV | 0.89 / 0.63 mV | run 028 |
| Drop, both levels | 36 mV per rail | VDD 1.12, VSS 1.22 mV | VDD 1.41, VSS 1.52 mV | run 028 |

The following table gives release 1.6's production test on release 1.4's
routed netlists (run 030). Coverages are on collapsed faults.

| Item | Target | Result | Source |
|---|---|---|---|
| Test coverage, block | at least 98% | 99.12% (fault coverage 96.25%, 386,330 faults) | `make dft-generate`, run 030 |
| Test coverage, top's own cells | at least 98% | 99.53% (96.07%) | run 030 |
| Test coverage, each partition instance | at least 98% | 98.89% (96.34 to 96.35%) | run 030 |
| Aborted or undetected faults | each group over 100 traced | 0 aborted, 0 undetected; every untested group over 100 traced (integration notes, section 14.3) | run 030 |
| Stuck-at patterns | two runs, same digests | 1,685 patterns, 742-cycle loads, 50.1 ms at 25 MHz; equal digests | `make dft-generate-repeat`, run 030 |
| Memory test | March C-, all addresses, two backgrounds | 5,120 loads, 152.3 ms; 260,096 of 262,144 cells reached, 8 columns listed | `make dft-memory`, run 030 |
| Validation from the STIL | every bit compared | 0 mismatches in 1,685 stuck-at and 5,120 memory patterns, contents of all 20 macros checked | `make dft-validate`, run 030 |
| Failing cases | at least 100 planted faults, each macro-fault class | 112 of 112 fail, 6 of 6 classes fail, the unreached column passes as untested | `make dft-validate-selftest`, run 030 |
| Generation and validation time | at most 1 h at 8 threads | memory test with its self-test 53 s (one thread), stuck-at generation 86 s, STIL and validation 317 s, 7.6 min in all; failing cases 384 s; at 8 threads | run 030 |
| `scan_en`, `test_mode` trees | no negative slack | setup +16.468 ns (slow), hold +0.042 ns (fast) | `make dft-scan-timing`, run 030 |

## Closed and open

Closed in release 1.3: STATUS.REVISION (0x13) by a metal-only change,
with the frozen check on the base layers and every layer from Via3 up, the
GDS compared layer by layer with release 1.2's, the proof of the routed top
against the patched RTL and the sweep against release 1.2's RTL, the
patched bench on RTL and both routed tops, and every slack fall over 10 ps
against release 1.2 traced to the nets on its path whose extraction
changed (201 falls, all traced; run 021). Closed in release 1.2: the memories idle in shift (gate-level shift run,
power before and after at every corner, equivalence of both routed
netlists with the patched RTL and, with `scan_en` at 0, with release 1.1's
RTL), spare cells at both levels, a bad-input case for the fill stage's
read of its slew report, and the integration notes' rows that named run
015. Closed in release 1.1: fill, the capture mode, timing views in every
mode, power by corner and mode, current density and drop, and the proof of
the routed netlists (runs 017 and 018).

Closed in release 1.4: partition power recovery with the block and
partition power goals met at sign-off, REVISION 0x14 by a second
metal-only change, the proof from reset against release 1.3's partition
RTL, the bench assertions of every skipped read and stopped register, and
the timing trace that now reads sign-off's cell Liberty and agrees with
sign-off within 0.002 ps (run 024).

Closed in release 1.5: the grade at the service load, with the calibration
of the power chain against sign-off, the window check, power of both levels
at every corner with each partition instance's own activity and the macros
priced per access, current density of supply, clock and signal nets and
the drop per level on every load (run 028); the trace of release 1.4's
partition-view clock-pin arcs to the paths and sinks that set them
(integration notes, section 13.6); and the clean-checkout run of release
1.4's `make signoff` and hand-off views (run 027).

Closed in release 1.6: stuck-at patterns with coverage by class, level
and unit, reset patterns, a March C- test of every macro with its reach,
both in STIL and validated on the routed netlists from the STIL alone,
planted faults and macro models that fail them, and the timing of the
`scan_en` and `test_mode` trees (run 030).

Closed after release 1.6: the memory ports' access checks in `func` only,
with the test-mode bench and its bad variants, the proofs of every
release's routed netlists against the mended RTL, and release 1.6's
clean-checkout `make signoff` (run 031); the space beside the wide
TopMetal2 straps in the channels between the partitions (TM2.bR), with
the own deck that shows it in sign-off (run 032).

Open or weak, each listed with its run:

- The chain test classes are structural (scan paths, the clock network,
  the scan-enable tree stuck at 0 and the reset tree stuck active, where
  they reach a chain flop). The serial chain test and 24 planted faults of
  those classes fail as they must, but the classes are not fault-simulated
  fault by fault (run 030).
- 2,316 faults on the tie cells of the macros' BIST inputs and `A_DLY`
  stay blocked by a macro, since the macro model never reads those pins
  while `A_BIST_EN` is 0; 202 clock gates' `SCE` stuck at 0 need shift to
  show; 542 faults at the top are seen only at the functional ports, which
  the chip's registers must test (integration notes, sections 14.3 and
  14.8). A fault that holds `A_MEN` at 1 would let a macro take accesses
  from the shifting chains, which the memory test's model does not
  simulate, so it is counted undetected.
- X from unwritten macro cells and from the macros' outputs in the
  stuck-at patterns is handled gate by gate, which is pessimistic where an
  X reconverges. Tie faults on `A_BM` fail the gate-level run at pattern
  256, earlier than the memory test's own simulation, which counts a
  never-written bit as a fixed unknown value (run 030).
- The parallel loads drive each flop's internal data net of the kit's
  flop model for one clock, so they bypass the scan paths, which the
  serial chain test covers; the chain test, the reset patterns, 20
  stuck-at patterns and 12 memory operations shift serially (run 030).
- python-sat is published on PyPI with development version numbers only;
  the generator pins 1.9.dev27.
- A transition-delay test is not offered, since capture runs at 25 MHz.

- The timing trace of release 1.4 against release 1.3 (`make
  recovery-timing-compare`) still fails: its timer and sign-off's session
  pick different budget reference registers, 1.8 ps apart at the slow
  corner, so the budgeted port paths through the partition disagree by 1.4
  to 1.7 ps against a 1 ps bound (`make recovery-budget-reference`,
  integration notes, section 13.6).
- The partition view's minimum_period stands 2.4 to 3.2 ps above the
  timer's own minimum period of the same session; the trace names the
  path but does not explain the residue.
- The service loads come from one model at one seed, with no second-order
  step, swap, message or schedule write or APB transfer in the window, and
  the gate-level runs use release 1.4's bench patch. Crossbar nets that
  are unknown for the window's first cycles lose those transitions. Shift
  and capture were not priced at the service load (run 028).
- The signal-net check judges every resistor at the narrowest layer of its
  net, since the extraction gives no layer per resistor, and the clock-net
  check counts one direction of each net's average current, where the
  signal check counts both; on that convention the clock nets' average
  margin would be about 65% (run 028).

- Release 1.4's partition interface misses the plan's 10 ps bounds against
  release 1.2's views: port registers up to 42 ps from release 1.2's (204 to 210 of 241 outside 10 ps), tree-path arcs up to 173 ps, input capacitance up to 1.6 fF higher and input hold arcs up to 318 ps larger. Three attempts were made (the tree
  builder's own tree, release 1.2's tree rebuilt with its registers in
  place, and with its non-default rules and a buffer of their own for the
  new gates); what is left comes from leaves that lost ungated flops to the
  new gates, the new gated registers and the pin-to-register paths placed
  anew. Flat timing between the levels on the frozen top passes (run 024,
  integration notes, section 12.3).
- Release 1.4's partition cannot be compared register by register with
  release 1.3's RTL, since the patch regroups its registers; the proof from
  reset stands in (`make recovery-eq-release` fails for the partition, run
  024).
- Release 1.4's bench checkers run on the RTL in the project's targets only;
  sign-off's mutants that change only whether a held word is read again
  survive its bench (ports only) and are caught by the checkers. No run
  shows a host schedule write ending the held words (run 024).
- The sustained workload runs frames in 29% of its cycles, so the saving of
  gates that close between frames is larger in it than in continuous
  running, and sign-off's memory power is about a third of the macros'
  Liberty energy per access on it (runs 023 and 028). Sign-off's
  `power_mw` stays the figure of the configurations' goals; release 1.5's
  service figures stand beside it.

- Release 1.3's new wires run up to 260 um from the three flops, since the
  spare column beside the register bank holds only inverters and buffers
  within 100 um: setup in shift and capture falls by 465 ps at the slow
  corner to +2.694 ns at `response_data[9]`, and func setup at
  `response_data[8]` by 830 ps to a slack still above the top's worst; the
  slowest changed net has 0.46 ns of slew (runs 021, 022).
- Release 1.3's bit 8 uses an XOR spare as its OR, which equals the OR
  only because the old data net is 0 whenever the term is 1; the stage
  checks that over the access logic and the equivalence proof covers it
  (run 021).
- The tie wire of each used spare is cut whole, since it runs over the pins
  that leave it, and the one input that stays tied (`spare_mux2_1_20`'s
  `A1`) is routed anew on Metal2 (3.7 um, run 021).
- The project's flat timing, power and current-density checks read the
  kit's later revision of the cell Liberty, whose input capacitance ranges
  put their setup slack up to about 0.2 ns below sign-off's (integration
  notes, section 12.6).
- Slack falls of more than 10 ps against release 1.1 beside release 1.2's
  new wires (crossbar and memory-port paths, all with large slack) are put
  down to coupling and were not traced path by path (run 019). Worst
  slacks moved by at most 10 ps. Release 1.3 touches none of those paths.
- The spare flops' loads delay the clock of their leaf nets: the
  partition's hold at the fast corner falls from +0.061 to +0.053 ns and
  flat hold from +0.049 to +0.037 ns (run 019).
- Global routing of the top left 154 gcell edges one or two tracks over
  the adjusted capacity in release 1.1's global route stage (run 017). The
  ECO's own count on the placement alone goes from 32 to 25 at the top and
  from 0 to 1 at the partition (run 019). The router's overflow is zero.
- Sign-off's extraction leaves out the metal fill and gives the trunk's
  double-width wires single width. The fill's cost, measured in the flow's
  extraction, is at most 48 ps of setup and 10 ps of hold (floorplan,
  section 15).
- Removal from `rst_apb_n` in the test modes has +0.047 ns at the fast
  corner (flat), and the top's removal +0.068 ns.
- The memories' write and read enables, address and write data still
  follow the chains in shift (about 3 mW at the fast corner).
- The top's netlist holds 23,086 cells, about 1.8 times its estimate of
  13,000, mostly the crossbar.
- Mutant survivors that no input allowed by the specification can show
  (Fayette-BSG testbench, section 5).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench of the top level, the scan shift bench, and the test-pattern bench of the routed netlists (`tb/dft/`) |
| `dft/` | release 1.6's production test: the stuck-at generator and its solver, the memory test and its macro models, the STIL writer and reader, the planted faults, and the scan-tree timing check |
| `model/` | bit-exact reference model and the generator of the test cases |
| `tests/cases/` | generated test cases (model output) and the bad inputs of the project's own checks |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | floorplan, scan, power grid, placement, clock tree, routing, ECO, GDS, view and hand-off scripts of both levels |
| `eco/` | release 1.2's RTL patch, logic ECO stage, spare lists and comparisons with release 1.1; release 1.3's RTL and bench patches, metal-only stage and fill step, spares left, and comparisons with release 1.2; release 1.4's power and revision patches, bench patch, proof from reset, partition layout stages, spare lists and comparisons with releases 1.2 and 1.3 |
| `tools/` | synthesis script, tool commands and notes (see `tools/README.rst`) |
| `signoff/` | sign-off configurations, the specification's limits, the project's own rule deck with its self-test, and the pending list |
| `doc/` | specification, interface, floorplan, constraints and design review |
| `runs/` | runs table, run records, recorded sign-off figures and layout pictures |
| `scripts/` | table generator, floorplan, trunk, flat and hand-off constraint checks, hand-off reports, power and current-density checks, the service analysis, CI step runner |

## Building and checking

The project needs the IHP SG13G2 kit (`$PDK_ROOT`), OpenROAD and its flow
scripts (`$FLOW_HOME`), KLayout, Verilator, Python 3 with the PyPI package python-sat (which `make` installs into `build/dft/venv`), the tools listed in
`tools/README.rst`, and the installed sign-off command `signoff`, which
judges every level.

| Command | What it does |
|---|---|
| `make ci` | the test command: model checks, table check, lock, design, bench, coverage and mutants of both levels through the sign-off command, synthesis and placement with the floorplan and scan check, equivalence of the placed partition with its RTL, the early constraint checks, the four-state check of the control outputs, the scan shift check, the cases of the hand-off checks, the small cases of the test generator, its solver and the scan-tree timing, the partition's test-mode bench on releases 1.1 and 1.4 with its bad variants, and the own rule deck on its cases |
| `make test-modes`, `make test-modes-selftest` | the partition through shift and capture with random write-port inputs, then a core reset and six frames of play, on release 1.4's and release 1.1's partition RTL in both simulators; the self-test requires the two bad qualifications of the memory ports' access checks to fail |
| `make own-decks-selftest` | the own rule deck `signoff/decks/wide_line_space.drc` on six cases, of which two break TM2.bR and must be marked alone, and a 2 um variant of the deck that the verdict must fail |
| `make channel-picture-fayette_core` | TopMetal1 and TopMetal2 about the first channel between the partitions, from the top's GDS |
| `make model` | the reference model's own checks |
| `make bench` | every bench run in the simulator |
| `make synth` | synthesis of both levels |
| `make layout-beacon_group`, `make layout-fayette_core` | floorplan to GDS of each level |
| `make signoff` | every level from a clean checkout to GDS, release 1.1, the logic ECO of release 1.2, the metal-only change of release 1.3 and the power recovery of release 1.4, the whole sign-off run of all seven configurations (side by side), and the project's own checks on every release's layouts, with equivalence of the routed netlists, the memory idle check, the fill checks on bad inputs, power by corner and mode, current density and drop at the worst power case, power and timing of each change against the release before, release 1.3's bench on RTL and routed netlists, its held layers and its GDS against release 1.2, release 1.4's proofs, bench, abstract and interface against release 1.2 and held layers, GDS, power and timing against release 1.3, release 1.5's service analysis, release 1.6's production test, and the partition's test-mode bench |
| `make recovery-layout`, `make recovery-top-layout` | release 1.4's partition, laid out again, and its top by a metal-only change on release 1.3's final top, to GDS, in `build/recovery` |
| `make recovery-proof`, `make recovery-bench` | release 1.4's proof from reset against release 1.3's partition RTL, and its bench with the checkers of every skipped read and stopped register |
| `make recovery-handoff` | the hand-off views of release 1.4 in `build/recovery/handoff` |
| `make service-cases`, `make service-bench` | release 1.5's service loads from the model, and their runs in the testbench on the RTL |
| `make service-activity`, `make service-window` | gate-level activity of each load on release 1.4's routed netlists over 68 steady frames, and the window check |
| `make service-calibration`, `make service-power` | the power chain against sign-off on the sustained workload, and power of both levels at every corner on every load with the macros priced per access, in `build/service/power` |
| `make service-em` | current density of supply, clock and signal nets and the drop per level on every load, in `build/service/em` |
| `make metal-layout` | release 1.3's metal-only change on release 1.2's final top, to GDS, in `build/metal` |
| `make metal-handoff` | the hand-off views of release 1.3 in `build/metal/handoff` |
| `make eco` | release 1.2's logic ECO on release 1.1's final layouts, to GDS, views and pictures of the spare cells in `build/eco` |
| `make eco-handoff` | the hand-off views of release 1.2 in `build/eco/handoff` |
| `make dft` | release 1.6's production test on release 1.4's routed netlists in `build/dft`: memory test, stuck-at patterns, STIL, validation and the scan-tree timing (`make dft-selftest` runs the failing cases) |
| `make handoff` | GDS, abstract, netlist, Liberty and SPEF of each corner and stand-alone SDC of each mode for both levels in `build/handoff`, checked against the netlists, with the accuracy of both levels' views against flat timing in every mode, corner and check, and a manifest |

Build output goes to `build/`, which is never committed.
