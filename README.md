# Dollarbeg-RTU shell tester

The shell tester is the shell-test partition of a mobile GPU's ray-tracing
unit: a fixed-point barycentric-height shell tester. For every pair of a ray
and a base triangle it returns, for each of the triangle's 64 subtriangles,
a conservative 8-bit interval of the ray segment over which the ray may lie
between the subtriangle's minimum and maximum height planes. At full rate it
takes one pair and delivers 64 intervals every cycle. It is one hard macro
on ASAP7 at 680 ps (1.47 GHz), built in two levels: `shell_tile`, hardened
once and placed eight times, and the top `shell_tester`, which holds the
eleven SRAM macros, the scheduler, the rotation crossbar, the result edge
and the control ring.

![Routed top level, drawn by make picture-routed without its supply straps](doc/images/shell_tester_routed.png)

## Release 1.0: targets and results

Release 1.0 is commit 5bceb41. **Both levels are signed off.** `make
signoff SIGNOFF_FLAGS=--release`, run once from a clean checkout of that
commit with an empty build folder, gave SIGNOFF PASS under the release bars
for `shell_tile` (27 checks passed) and for `shell_tester` (30 passed, the
die-area goal and the comparison with the recorded figures included), and
every own check of `make checks` passed at both levels, flat timing of the
hierarchy at SS and FF in both modes among them. `make handoff` then built
the hand-off of both levels in the same checkout. `signoff/pending` is
empty. The figures were recorded by the same target run with
`SIGNOFF_FLAGS=--record` on a clean checkout of commit 53cc124, whose layout
is the same: the two runs' sign-off figures are equal, but for the
simulator's run time. Later commits
change documents only. The figures below come from these runs (their record
is `runs/10-release-signoff.rst`, the figures `runs/signoff.csv`, the
excerpts `runs/signoff/`), unless the last column names another check.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 680 ps | setup: tile +6.3 ps, top +39.0 ps; the tile view's minimum period at the top +19.9 ps | sign-off slack, each level |
| Hold, SS and FF | met | tile +6.3 ps, top +8.7 ps (both at FF) | sign-off slack, each level |
| Flat timing of the hierarchy, SS and FF, both modes | met | setup +26.8 ps (func, SS), hold +5.7 ps (FF) | `make check-flat-timing` |
| Port registers' clock spread | 34 ps from the mean | tile 12.7 ps, top 22.8 ps (SS) | sign-off clocks |
| Clock insertion of the whole macro | (stated) | 414.4 to 493.5 ps at SS, 246.0 to 296.7 ps at FF | `make check-figures`, flat |
| Throughput at L = 8 | 1000 pairs a kilocycle | 1000 | sign-off goals, bench `workload` |
| Latency, acceptance to last interval | at most 32 + 64/L = 40 | 34 cycles, every pair | bench, every run |
| Static IR drop, tile share | 1% | VDD 0.40%, VSS 0.41% | tile sign-off |
| Static IR drop, top share | 2% | VDD 1.46%, VSS 1.43% | top sign-off |
| SLVT share of cells | at most 32% | tile 20.7%, whole design 18.0% | `make check-figures` |
| Idle power over full load | at most 15% | 6.5% | `make check-power`, TT, routed |
| Partial-load power over full load | at most 40% | 36.1% | `make check-power`, TT, routed |
| Flops behind clock gates | at least 90% | 98.0% of 44,972 | `make check-figures` |
| Tile utilization | 68% | 67.8% | `make check-figures` |
| Channels between tiles | at most 12 um | 11.6 um | `make check-figures` |
| Outline | 1.5:1, long side east-west; at most 148,000 um2 | 470.016 x 313.2 um, 147,209 um2 | sign-off goals, `make check-floorplan` |
| Layers | tile M1-M5; top signals to M7, supply M8-M9 | as required | sign-off routing |
| DRC and LVS | clean | 0 judged markers; 0 opens and shorts, both levels | sign-off drc, lvs |
| Placed cells | about 318,000 | 366,075 (8 x 38,656 and 56,827 in the top) | `make check-figures` |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 100% and 99.4% | sign-off coverage |
| Mutants | 85% of all, 70% in control | tile 27 of 30 and 17 of 20, top 28 of 30 and 19 of 20 | sign-off mutants |

Full-load standard-cell power at TT is 231.4 mW for the whole design, idle
15.1 mW and partial load 83.5 mW (`make check-power`). Sign-off's power of
the top, with each tile at its own 21.94 mW and each SRAM at its stated
figure, is 323.3 mW. Figures that involve the SRAMs rest on their
typical-only timing views and stated power, so they are estimates.

Before the release commit, `make handoff` stopped on the tile's shift-mode
output slack, which its comparison of the hand-off SDC with the committed
constraints found 0.001 ps apart: the timer puts one register's clock
arrival 1 fs apart as a launch and as a capture. The comparison now allows
0.01 ps.

### Open and unchecked

- Global routing of the top ends with 521 tracks over the adjusted
  capacity, all on edges with free tracks beside them, 496 of them on M6
  over tile 6 and around the west header SRAM; detailed routing ends with
  no violation. The plan asked for none before detailed routing. Record 09
  says where it sits and which attempts did not remove it.
- The DRC deck runs on a sample of windows: 36 of the tile's 81 and 308 of
  the top's 1,536. Other draws (`signoff run --seed`) were not run.
- The kit has no LVS deck: sign-off traces metal and vias to the cells'
  pins and extracts no device, and traces the tile only to its pins at the
  top.
- The tile's equivalence check is no full proof: 627 of 13,875 compare
  points rest on 20,000 random cycles.
- One set of RC rules serves the slow and the fast corner.
- The static drop passes with bump rows 27 um apart (see
  `doc/integration.rst`); with 54 um rows it read 1.97% against 2%.
- The placed cell count is 15% over the planned 318,000, because the tile
  came out larger than the plan's estimate (runs/01).
- Sign-off runs the testbench at L = 8. `make bench-lanes`, which CI runs,
  runs all eleven of its tests on the RTL at L = 4 and 2; no layout was made
  at those L. L = 2 takes 31.5% of the synthesized cells off, against the
  specification's about 40% (`doc/specification.rst`, Sizing).
- Mutants that survive, and the testbench's known misses, are listed with
  their reasons in `doc/verification.rst`. One branch of the top is not
  covered (`rtl/top/control_ring.sv`, line 62, its else).
- Metastability of the synchronizers is not simulated.

### RTL freeze

The RTL was frozen at commit b1d8831. Later RTL changes need a reason from a
report, a review or a failing test, written in their commit.

## Building and testing

The test command, which CI runs from a clean checkout through `.ci/run`, is:

    make ci

It runs the reference model's tests, the sign-off command's lock, design,
bench, coverage and mutant checks at both levels, the testbench at L = 4 and
2, the layout flow at full size through detailed routing at both levels, the
early sign-off checks on each placed design, the floorplan checks and the
equivalence of each level's last netlist with the RTL. Other targets:

| Target | What it does |
|---|---|
| `make gds LEVEL=shell_tile` | synthesis to GDS of the tile (`LEVEL=shell_tester` for the top) |
| `make views LEVEL=shell_tile` | the tile's LEF and its Liberty at SS, TT and FF, each from a session of its own |
| `make timing LEVEL=... REPORT_STAGE=6_final` | timing of a saved stage, failing endpoints split by unit |
| `make checks LEVEL=...` | the project's own checks (scan shift, reset states, flat timing, figures, power ratios) |
| `make equiv LEVEL=...` | equivalence of the last netlist with the RTL |
| `make bench-lanes` | the testbench's eleven tests on the RTL at L = 4 and 2 (`BENCH_LANES`), with its known misses (`BENCH_KNOWN_MISSES`) |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, stand-alone SDC of each mode and corner, pin order and power table of both levels, in `build/handoff` |
| `make picture-routed LEVEL=...` | a picture of the routed layout (the README's, for the top) |
| `make signoff` | every level from a clean build to GDS, then the sign-off command and the own checks; `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`, `SIGNOFF_FLAGS=--release` applies the release bars |

A stage is redone only when the content of its inputs changes, and each
stage leaves its database, so a run restarts from the stage that changed.
`build/` can be a link to a scratch folder.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform. The tools
that run synthesis, placement and routing, simulation and equivalence, their
versions and the settings that belong to them are in `tools/`
(`tools/README.rst`). The testbench runs in Verilator. Python scripts use
the standard library only.

## Where things are

| Folder | Content |
|---|---|
| `doc/` | specification, interface, floorplan and clocking, integration notes, design review, verification |
| `rtl/` | SystemVerilog: `common/` wrappers, `tile/`, `top/`, `sim/` the SRAM models |
| `tb/` | the self-checking testbench |
| `model/` | the bit-exact reference model and its tests |
| `tests/cases/` | golden vectors written by the model |
| `flow/` | layout settings and hooks by level, constraints by level and mode |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the open list (`pending`) |
| `runs/` | the table of runs and a record of each run that decided something |
