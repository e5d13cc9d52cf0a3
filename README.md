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

![Placed top level](runs/pictures/fayette_core_place.png)

The design is **not signed off**. Both levels are placed at 7.512 ns with
positive slack at the slow corner; clock trees, routing, GDS and the whole
sign-off run of each level are the next work. Every miss stands in
`signoff/pending` with its figure. The figures below come from a clean
build of commit `f842e7f` (`make ci`), and each names the run or check that
gave it (`runs/`).

## Targets and results

The following table gives each target of the requirements against the
measured result.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at slow, 1.08 V, 125 C, aging derate | 7.512 ns, 10% derate, 3% setup uncertainty | placed, ideal clocks: partition +0.591 ns, top +0.109 ns; not yet routed | `make ci`, runs 003 and 004 |
| Throughput | 512 paths, 512 kS/s per channel | 512 paths, 260-cycle frames (512 kS/s) on all four channels | bench `+test=workload` |
| Epoch to output | constant, at most 290 cycles | 287 cycles, spread 0 | bench `+test=workload` |
| Placed cells | about 85,000 | 75,856 (4 x 12,335 + 26,516) | `make ci`, run 003 |
| INTERP_SPAN | 3 to 6, nearest 85,000 cells | 6 | run 003 |
| Partition outline | about 2:1, 52% starting utilization | 1,720.32 x 616.14 um core (2.79:1), 51.7% | floorplan stage; aspect pending |
| Channels between partitions | at most 35 um | 34.86 um | top floorplan |
| Transition limits | 0.75 ns data, 0.4 ns clock | placed: no violation on data nets; clock nets not built | placement reports |
| Input and output delays | as the specification's limits | in the SDC; `signoff run --early` passes at both levels | `make ci` |
| Clock skew and insertion delay | 0.7 ns, 5.1 ns | not measured: no clock tree yet | pending |
| Static IR drop | 3% (2% partition, 1% top) | not measured | pending |
| Scan chains | at most 1,000 flops each | partition 4 x 487; top 16 through partitions, 4 x 742 on clk_core, 573 clk_host, 71 clk_apb | scan stitch reports |
| Coverage | 90% of lines and branches | 100% lines, 99% branches at both levels | `make ci` |
| Mutants | 26 of 30 and 14 of 20 control | caught at both levels (default seed) | `make ci` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench of the top level |
| `model/` | bit-exact reference model and the generator of the test cases |
| `tests/cases/` | generated test cases (model output) and the floorplan check's inputs |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | floorplan, scan, power grid and placement scripts of both levels |
| `tools/` | synthesis script, tool commands and notes (see `tools/README.rst`) |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | specification, interface, floorplan, constraints and design review |
| `runs/` | runs table, run records and layout pictures |
| `scripts/` | table generator, floorplan and scan check, CI step runner |

## Building and checking

The project needs the IHP SG13G2 kit (`$PDK_ROOT`), OpenROAD and its flow
scripts (`$FLOW_HOME`), Verilator, Python 3, the tools listed in
`tools/README.rst`, and the installed sign-off command `signoff`, which
judges every level.

| Command | What it does |
|---|---|
| `make ci` | the test command: model checks, bench, coverage and mutants through the sign-off command, synthesis, placement of the partition with the floorplan and scan check, equivalence of the placed partition with its RTL, and the early constraint check of both levels |
| `make model` | the reference model's own checks |
| `make bench` | every bench run in the simulator |
| `make synth` | synthesis of both levels |
| `make place-beacon_group`, `make place-fayette_core` | floorplan to detailed placement |
| `make early` | `signoff run --early` on both levels |
| `make signoff` | the whole sign-off run of each level |

Build output goes to `build/`, which is never committed.
