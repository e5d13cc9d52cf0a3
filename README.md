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
Release 1.0 is commit `91a888a` (run 016). Release 1.1 is commit `336e721`
(run 018). It adds metal fill, the scan capture mode, timing views that
hold in every mode, power at every corner and mode, a current-density
check for fifteen years at 125 C and the equivalence proof of the routed
netlists, with the RTL unchanged (frozen at commit `cb2ff55`, see the
specification, section 11). Run 018 rebuilt it from a clean checkout:
`make signoff` passed all 20 steps, `make handoff` among them. Its whole
runs of the sign-off command give SIGNOFF PASS for `beacon_group` and for
`fayette_core` in func, shift and capture, with the kit's main, extra and
density rules, the aging derate and the transition limits of the
specification, and the release runs of the sign-off command pass at both
levels. The project's own checks pass (equivalence of the routed netlists,
trunk report, scan shift through every chain, flat timing in three modes
with removal from the reset ports, flat clock, utilization, total IR drop,
sustained figures, the fill checks on bad inputs, power by corner and
mode, current density and drop at the worst power case, hand-off and
accuracy of the views). Run 018 gave the same figures and result files as
run 017, which built the same layouts in the working build; the table
below names both. The pending list `signoff/pending` is empty.
`runs/README.rst` lists every run, `doc/release_notes.rst` gives each
release, and the tool-specific notes are in `tools/README.rst`.

## Targets and results

The following table gives each target of the requirements against the
measured result.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at slow, 1.08 V, 125 C, aging derate | 7.512 ns, 10% derate, 3% setup uncertainty | setup +0.705 ns (partition), +1.628 ns (top), +0.788 ns flat; shift and capture +3.159 ns (top), +3.069 ns flat | runs 017, 018 |
| Hold, fast corner unaged and slow corner aged | 50 ps uncertainty | fast +0.061 / +0.068 ns, slow +0.163 / +0.201 ns (partition / top, removal included); flat fast +0.0469 ns (removal from `rst_apb_n` in the test modes), +0.0552 ns between the levels (bound +0.020 ns) | runs 017, 018 |
| Transition limits | 0.75 ns data, 0.4 ns clock | electrical check passes at both levels | runs 017, 018 |
| Clock trunks | Metal4 and Metal5, double width | trunk report: 1 net (partition), 12 nets (top with the partitions' nets), no failing segment | runs 017, 018, `make trunk-report-*` |
| Core-domain skew, insertion delay | 0.7 ns, 5.1 ns | 0.369 ns, 1.828 ns flat | flat clock check, runs 017, 018 |
| Static IR drop | 3% per rail (2% partition, 1% top) | VDD 0.035% + 0.048%, VSS 0.045% + 0.052% at the sustained workload; 0.082% and 0.093% at the worst power case | total IR and current-density checks, runs 017, 018 |
| Throughput | 512 paths, 512 kS/s per channel | 512 paths, 260-cycle frames, 512 kS/s | sustained run of sign-off, runs 017, 018 |
| Epoch to output | constant, at most 290 cycles | 287 cycles, spread 0 | sustained run of sign-off, runs 017, 018 |
| Placed cells | about 85,000 | 88,940 (4 x 14,544 + 30,764, antenna diodes included) | runs 017, 018 |
| INTERP_SPAN | 3 to 6, nearest 85,000 cells | 6 | run 003 |
| Partition outline | about 2:1, 52% starting utilization | 1,452.00 x 725.76 um core (2.00:1), 51.99% | utilization and floorplan checks, run 013 |
| Top die | at most 5.9 mm2 | 1,901.76 x 3,084.48 um (5.866 mm2) | run 014 |
| Channels between partitions | at most 35 um | 34.86 um | run 014 |
| Scan chains | at most 1,000 flops each | partition 4 x 486 or 487; top 16 through partitions, 4 x 741 or 742 clk_core, 573 clk_host, 71 clk_apb; all shift clean | scan shift check, runs 017, 018 |
| Coverage | 90% of lines and branches | 100% lines, 100% (partition) and 99.5% (top) of branches | runs 017, 018 |
| Mutants | 85% of all, 70% of control | 100% and 85% (partition), 96.7% and 90% (top) | runs 017, 018 |
| DRC, LVS, density | no marker | 0 markers with the kit's main, extra and density rules, LVS pass, at both levels | runs 017, 018 |
| Power, sustained run, typical | - | 13.17 mW (partition), 58.32 mW (top with partitions); worst case 16.48 / 72.75 mW (func, fast) | runs 017, 018 |

## Closed and open

Closed in release 1.1: metal and Activ fill at both levels with the kit's
density rules, the capture mode and the reset ports timed as tester inputs
in both test modes, timing views that hold in every mode within 10 ps of
flat timing, power by corner and mode, current density and drop at the
worst power case, and the proof of both routed netlists against the RTL
(run 017); the kit's extra DRC rules at the top, the fill checks' bad-input
cases, and the rebuild from a clean checkout (run 018).

Open or weak, each listed with its run:

- Global routing of the top leaves 154 gcell edges one or two tracks over
  the adjusted capacity, in the east strip (run 017; 24 in run 015). The
  plan asks for none. The router's own overflow count is zero, and
  detailed routing ends without violations.
- Sign-off's extraction leaves out the metal fill and gives the trunk's
  double-width wires single width, so sign-off's timing figures equal
  those of release 1.0. The fill's cost, measured in the flow's extraction,
  is at most 48 ps of setup and 10 ps of hold (floorplan, section 15).
- The fill stage's read of its slew report has no bad-input case.
- Removal from `rst_apb_n` in the test modes has +0.047 ns at the fast
  corner (flat), and the top's removal +0.068 ns.
- The memories' enables toggle during shift, which the frozen RTL does not
  gate, and give a fifth of the top's shift power.
- The top's netlist holds 23,086 cells, about 1.8 times its estimate of
  13,000, mostly the crossbar.
- Mutant survivors that no input allowed by the specification can show
  (Fayette-BSG testbench, section 5).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench of the top level, and the scan shift bench |
| `model/` | bit-exact reference model and the generator of the test cases |
| `tests/cases/` | generated test cases (model output) and the bad inputs of the project's own checks |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | floorplan, scan, power grid, placement, clock tree, routing, ECO, GDS, view and hand-off scripts of both levels |
| `tools/` | synthesis script, tool commands and notes (see `tools/README.rst`) |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | specification, interface, floorplan, constraints and design review |
| `runs/` | runs table, run records, recorded sign-off figures and layout pictures |
| `scripts/` | table generator, floorplan, trunk, flat and hand-off constraint checks, hand-off reports, CI step runner |

## Building and checking

The project needs the IHP SG13G2 kit (`$PDK_ROOT`), OpenROAD and its flow
scripts (`$FLOW_HOME`), KLayout, Verilator, Python 3, the tools listed in
`tools/README.rst`, and the installed sign-off command `signoff`, which
judges every level.

| Command | What it does |
|---|---|
| `make ci` | the test command: model checks, table check, lock, design, bench, coverage and mutants of both levels through the sign-off command, synthesis and placement with the floorplan and scan check, equivalence of the placed partition with its RTL, the early constraint checks, the four-state check of the control outputs, the scan shift check and the cases of the hand-off checks |
| `make model` | the reference model's own checks |
| `make bench` | every bench run in the simulator |
| `make synth` | synthesis of both levels |
| `make layout-beacon_group`, `make layout-fayette_core` | floorplan to GDS of each level |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off run of each level, and the project's own checks, with equivalence of the routed netlists, the fill checks on bad inputs, power by corner and mode, and current density and drop at the worst power case |
| `make handoff` | GDS, abstract, netlist, Liberty and SPEF of each corner and stand-alone SDC of each mode for both levels in `build/handoff`, checked against the netlists, with the accuracy of both levels' views against flat timing in every mode, corner and check, and a manifest |

Build output goes to `build/`, which is never committed.
