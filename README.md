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

Release 1.0 is tagged `v1.0` (commit `91a888a`). Run 016 rebuilt it from a
clean checkout of that tag: `make signoff`, `make handoff` and the release
runs of the sign-off command passed at both levels, with every sign-off
figure equal to that of run 015. Both levels are routed, streamed and signed
off on the 2:1 partition: the whole run of the sign-off command gives
SIGNOFF PASS for `beacon_group` and for `fayette_core` with the aging derate
and the transition limits of the specification, and the project's own
checks pass (trunk report, scan shift through every chain, flat timing and
clock, utilization, total IR drop, sustained figures). The pending list
`signoff/pending` is empty. The figures below come from run 015, built
from commit `df04d01`. The release differs from it in the flow only by
marking the clock ports as clock pins, which leaves the routed layouts of
both levels unchanged (`runs/README.rst` lists every run, and
`doc/release_notes.rst` gives the release). The RTL is frozen at commit `cb2ff55` (see the
specification, section 11). The tool-specific notes are in
`tools/README.rst`.

## Targets and results

The following table gives each target of the requirements against the
measured result.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at slow, 1.08 V, 125 C, aging derate | 7.512 ns, 10% derate, 3% setup uncertainty | setup +0.705 ns (partition), +1.184 ns (top), +0.788 ns flat; shift mode +1.797 ns (top), +1.764 ns flat | run 015 |
| Hold, fast corner unaged and slow corner aged | 50 ps uncertainty | fast +0.061 / +0.073 ns, slow +0.163 / +0.246 ns (partition / top); flat fast +0.0487 ns, +0.0769 ns between the levels (bound +0.020 ns) | run 015 |
| Transition limits | 0.75 ns data, 0.4 ns clock | electrical check passes at both levels | run 015 |
| Clock trunks | Metal4 and Metal5, double width | trunk report: 1 net (partition), 12 nets (top with the partitions' nets), no failing segment | run 015, `make trunk-report-*` |
| Core-domain skew, insertion delay | 0.7 ns, 5.1 ns | 0.249 ns, 1.756 ns flat over 10,750 sinks | flat clock check, run 015 |
| Static IR drop | 3% per rail (2% partition, 1% top) | VDD 0.035% + 0.047%, VSS 0.045% + 0.050% (partition + top) | total IR check, run 015 |
| Throughput | 512 paths, 512 kS/s per channel | 512 paths, 260-cycle frames, 512 kS/s | sustained run of sign-off, run 015 |
| Epoch to output | constant, at most 290 cycles | 287 cycles, spread 0 | sustained run of sign-off, run 015 |
| Placed cells | about 85,000 | 89,564 (4 x 14,544 + 31,388, with 1,000 antenna diodes at the top) | run 015 |
| INTERP_SPAN | 3 to 6, nearest 85,000 cells | 6 | run 003 |
| Partition outline | about 2:1, 52% starting utilization | 1,452.00 x 725.76 um core (2.00:1), 51.99% | utilization and floorplan checks, run 013 |
| Top die | at most 5.9 mm2 | 1,901.76 x 3,084.48 um (5.866 mm2) | run 014 |
| Channels between partitions | at most 35 um | 34.86 um | run 014 |
| Scan chains | at most 1,000 flops each | partition 4 x 486 or 487; top 16 through partitions, 4 x 741 or 742 clk_core, 573 clk_host, 71 clk_apb; all shift clean | scan shift check, run 015 |
| Coverage | 90% of lines and branches | 100% lines, 100% (partition) and 99.5% (top) of branches | run 015 |
| Mutants | 85% of all, 70% of control | 100% and 85% (partition), 96.7% and 90% (top) | run 015 |
| DRC, LVS | no marker | 0 markers, LVS pass at both levels | run 015 |
| Power, sustained run, typical | - | 13.17 mW (partition), 58.37 mW (top with partitions) | run 015 |

## Closed and open

Closed in this release: the 2:1 partition in three macro rows (run 013),
the top re-floorplanned around it within the die-area goal (run 014), the
clock trunk built so that the trunk report passes by construction, the
hold margin of the paths between the levels, the routed ECO stage, the
folded stage scripts, and the hand-off views (`make handoff`).

Open or weak, each listed with its run:

- Global routing of the top leaves 24 gcell edges one track over the
  adjusted capacity, each with free tracks, in the east strip (run 015; 12
  in run 014). The plan asks for none. Strips as wide as the die-area goal
  allows did not reach zero over nine tries (run 014). The router's own
  overflow count is zero, and detailed routing ends without violations.
- The partition's timing views are of the functional mode only. Timed
  with them in shift mode, the top reads the setup paths into the
  partition 0.39 to 0.97 ns better than flat timing does (accuracy of the
  views in `make handoff`, run 015).
- The top's netlist holds 23,086 cells, about 1.8 times its estimate of
  13,000, mostly the crossbar, and the core holds 89,564 placed cells
  against about 85,000.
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
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off run of each level, and the project's own checks |
| `make handoff` | GDS, abstract, netlist, Liberty and SPEF of each corner and stand-alone SDC of each mode for both levels in `build/handoff`, checked against the netlists, with the accuracy of the partition's views against flat timing and a manifest |

Build output goes to `build/`, which is never committed.
