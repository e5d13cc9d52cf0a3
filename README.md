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

![Routed top level](runs/pictures/fayette_core_route.png)

Both levels are routed, streamed and signed off: the whole run of the
sign-off command gives SIGNOFF PASS for `beacon_group` (run 007) and for
`fayette_core` (run 010), and the project's own checks pass (trunk report,
scan shift through every chain, flat timing and clock, utilization, total
IR drop, sustained figures). The pending list `signoff/pending` is empty, and `make signoff` on a
clean checkout of `65ac63d` repeated all of it (run 011). Run 012 gave the
paths between the levels a further hold margin at the top, and the
sign-off command's slack and electrical checks pass on that layout; a
whole sign-off run has not yet repeated the rest on it.
The RTL is frozen at commit `cb2ff55` (see the specification, section
11). Figures below come from runs 007, 010 and 012 and the flat checks on the
same layouts; `runs/README.rst` lists every run. The tool-specific notes
are in `tools/README.rst`.

Known weak points: flat hold at the fast corner is +0.0161 ns, on the
top's output channels, whose budget counts from the mean clock arrival of
both levels (paths between the levels keep +0.0495 ns); the partition is
2.79:1 rather than about 2:1; the top holds
30,737 placed cells against an estimate of 13,000, most of them in the
crossbar.

## Targets and results

The following table gives each target of the requirements against the
measured result.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at slow, 1.08 V, 125 C, aging derate | 7.512 ns, 10% derate, 3% setup uncertainty | setup +0.958 ns (partition), +1.316 ns (top), +0.837 ns flat | runs 007, 012 |
| Hold, fast corner unaged and slow corner aged | 50 ps uncertainty | fast +0.044 / +0.047 ns, slow +0.239 / +0.234 ns (partition / top); flat fast +0.0161 ns, +0.0495 ns between the levels | runs 007, 012 |
| Transition limits | 0.75 ns data, 0.4 ns clock | electrical check passes at both levels | runs 007, 010 |
| Clock trunks | Metal4 and Metal5, double width | trunk report: 18 nets, no failing segment | `make trunk-report-*`, run 010 |
| Core-domain skew, insertion delay | 0.7 ns, 5.1 ns | 0.424 ns, 1.776 ns flat over 10,770 sinks | flat clock check, run 010 |
| Static IR drop | 3% per rail (2% partition, 1% top) | 0.053% + 0.062% (VDD), 0.025% + 0.125% (VSS) | runs 007, 010 |
| Throughput | 512 paths, 512 kS/s per channel | 512 paths, 260-cycle frames, 512 kS/s | bench `+test=workload`, goals of run 010 |
| Epoch to output | constant, at most 290 cycles | 287 cycles, spread 0 | bench `+test=workload`, goals of run 010 |
| Placed cells | about 85,000 | 85,901 (4 x 13,791 + 30,737) | runs 007, 012 |
| INTERP_SPAN | 3 to 6, nearest 85,000 cells | 6 | run 003 |
| Partition outline | about 2:1, 52% starting utilization | 1,720.32 x 616.14 um core (2.79:1), 51.7% | utilization check; the aspect is limited by the south macro row |
| Channels between partitions | at most 35 um | 34.86 um | top floorplan |
| Scan chains | at most 1,000 flops each | partition 4 x 487; top 16 through partitions, 4 x 742 clk_core, 573 clk_host, 71 clk_apb; all shift clean | scan shift check |
| Coverage | 90% of lines and branches | 100% lines, 99.0% (partition) and 99.5% (top) of branches | runs 007, 010 |
| Mutants | 26 of 30 and 14 of 20 control | 26 and 18 (partition), 29 and 18 (top) | runs 007, 010 |
| DRC, LVS | no marker | 0 markers, LVS pass at both levels | runs 007, 010 |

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
