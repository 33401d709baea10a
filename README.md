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

Release 1.1 is release 1.0 with one functional ECO made on the routed top:
after a ring reset, the default subdivision level is 2 in place of 3.

![Routed top level of release 1.1, drawn by make eco-picture without its supply straps](doc/images/shell_tester_eco1_routed.png)

## Release 1.1: targets and results

Release 1.1 is commit 7b289e7. It keeps release 1.0's RTL, tile and top
layout, and adds ECO 1 (`eco/eco1`, `doc/eco.rst`): one gate copied into
the routed top, one removed, twelve nets rerouted. **The tile, the released
top and the ECO'd top are signed off.** `make signoff
SIGNOFF_FLAGS=--release`, run once from a clean checkout of that commit with
an empty build folder, rebuilt release 1.0's tile and top, gave SIGNOFF PASS
under the release bars for `shell_tile`, `shell_tester` and
`shell_tester_eco1` (27, 30 and 31 checks passed), each compared with the
figures recorded in `runs/signoff.csv`, with the ECO's frozen check passing,
and every own check passed on the tile, the released top and the ECO'd top. `make handoff` then
built release 1.1's hand-off in the same checkout. `signoff/pending` is
empty. The figures below come from that run (record `runs/12-release-1.1.rst`,
figures `runs/signoff.csv`, excerpts `runs/signoff/`), unless the last
column names another check. They are those of the ECO'd top; release 1.0's
top gave the same sign-off figures in the same run.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 680 ps | setup: tile +6.3 ps, top +39.0 ps; the tile view's minimum period at the top +19.9 ps | sign-off slack, each level |
| Hold, SS and FF | met | tile +6.3 ps, top +8.7 ps (both at FF) | sign-off slack, each level |
| Flat timing of the hierarchy, SS and FF, both modes | met | setup +26.8 ps (func, SS), hold +5.8 ps (FF); release 1.0's top +26.8 and +5.7 ps | `make eco-checks`, flat timing |
| Port registers' clock spread | 34 ps from the mean | tile 12.7 ps, top 22.8 ps (SS) | sign-off clocks |
| Throughput at L = 8 | 1000 pairs a kilocycle | 1000 | sign-off goals, bench `workload` |
| Latency, acceptance to last interval | at most 32 + 64/L = 40 | 34 cycles, every pair | bench, every run |
| Static IR drop, tile share | 1% | VDD 0.40%, VSS 0.41% | tile sign-off |
| Static IR drop, top share | 2% | VDD 1.46%, VSS 1.43% | top sign-off |
| SLVT share of cells | at most 32% | tile 20.7%, whole design 18.0% | `make eco-checks`, figures |
| Idle power over full load | at most 15% | 6.5% | `make eco-checks`, power, TT, routed |
| Partial-load power over full load | at most 40% | 36.1% | `make eco-checks`, power, TT, routed |
| Flops behind clock gates | at least 90% | 98.0% of 44,972 | `make eco-checks`, figures |
| Tile utilization | 68% | 67.8% | `make check-figures` |
| Channels between tiles | at most 12 um | 11.6 um | `make eco-checks`, figures |
| Outline | 1.5:1, long side east-west; at most 148,000 um2 | 470.016 x 313.2 um, 147,209 um2 | sign-off goals, `make check-floorplan` |
| Layers | tile M1-M5; top signals to M7, supply M8-M9 | as required | sign-off routing |
| DRC and LVS | clean | 0 judged markers; 0 opens and shorts, every level | sign-off drc, lvs |
| Placed cells | about 318,000 | 366,075 (8 x 38,656 and 56,827 in the top) | `make eco-checks`, figures |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 100% and 99.4% | sign-off coverage |
| Mutants | 85% of all, 70% in control | tile 27 of 30 and 17 of 20, top 28 of 30 and 19 of 20 | sign-off mutants |
| ECO 1: start cells kept | ports, pins, pin order, outline, placement, clock tree | unchanged but the one removed gate | sign-off frozen |
| ECO 1: size | cells added at most 8, removed at most 3, moved 0, nets rerouted at most 20 | 1 added, 1 removed, 0 moved, 12 nets | sign-off goals (set before the run) |

Full-load standard-cell power at TT is 231.4 mW for the whole design, idle
15.1 mW and partial load 83.5 mW (`make check-power`). Sign-off's power of
the top, with each tile at its own 21.94 mW and each SRAM at its stated
figure, is 323.3 mW. Figures that involve the SRAMs rest on their
typical-only timing views and stated power, so they are estimates.

Release 1.0 is commit 5bceb41 (record `runs/10-release-signoff.rst`). `make
signoff` still rebuilds and signs off its tile and top, with the figures
recorded for it, and `make handoff HANDOFF_ECO=` hands it off.

### Open and unchecked

- That clean run still laid the released top out twice (the second time
  identically), because the floorplan stage hashed its settings before the
  floorplan generator wrote them. Commit 35e90a4, after the release, mends
  it; a clean `make gds` and `make views` of both levels on that commit
  kept every stage of the top in the second call (record 11).
- ECO 1 finds its change by random simulation of the new and the routed
  netlists; the proof is sign-off's equivalence of the ECO's netlist with
  the patched RTL's. It is an all-layer change, and the router moved wires
  of three nets that the change did not touch.

- Global routing of the top ends with 521 tracks over the adjusted
  capacity, all on edges with free tracks beside them, 496 of them on M6
  over tile 6 and around the west header SRAM; detailed routing ends with
  no violation. The plan asked for none before detailed routing. Record 09
  says where it sits and which attempts did not remove it.
- The DRC deck runs on a sample of windows: 36 of the tile's 81 and 308 of
  the top's 1,536 in each draw. Two further draws (`--seed 2` and `3`) on
  the tile and the ECO'd top found no judged marker (record 11), but the
  command does not say which windows a draw takes, so how much of the die
  the draws cover together is not known.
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
  runs all eleven of its tests on the RTL at L = 8, 4 and 2, with the
  testbench's clock-gate checks; no layout was made at L = 4 and 2. L = 2 takes 31.5% of the synthesized cells off, against the
  specification's about 40% (`doc/specification.rst`, Sizing).
- Mutants that survive, and the testbench's known misses, are listed with
  their reasons in `doc/verification.rst`. The testbench's clock-gate
  checks catch the survivors that only hold a gate open, but they read
  enables inside the design, which the sign-off bench may not, so they run
  in `make bench-lanes` only and sign-off's mutant count is unchanged. One branch of the top is not
  covered (`rtl/top/control_ring.sv`, line 62, its else).
- Metastability of the synchronizers is not simulated.

### RTL freeze and ECOs

The RTL was frozen at commit b1d8831, and `rtl/` is release 1.0's and
locked. A change to the released design is an ECO: patches in `eco/NAME`
that `make eco` applies to a copy, a script on the released top's routed
database, and a sign-off configuration of its own with a `[frozen]` table
(`doc/eco.rst`).

## Building and testing

The test command, which CI runs from a clean checkout through `.ci/run`, is:

    make ci

It runs the reference model's tests, the sign-off command's lock, design,
bench, coverage and mutant checks at both levels, the testbench with its
clock-gate checks at L = 8, 4 and 2, ECO 1's patched testbench (the sign-off
command's lock, design and bench checks of its configuration, and every L),
the layout flow at full size through detailed routing at both levels, the
early sign-off checks on each placed design, the floorplan checks and the
equivalence of each level's last netlist with the RTL. Other targets:

| Target | What it does |
|---|---|
| `make gds LEVEL=shell_tile` | synthesis to GDS of the tile (`LEVEL=shell_tester` for the top) |
| `make views LEVEL=shell_tile` | the tile's LEF and its Liberty at SS, TT and FF, each from a session of its own |
| `make timing LEVEL=... REPORT_STAGE=6_final` | timing of a saved stage, failing endpoints split by unit |
| `make checks LEVEL=...` | the project's own checks (scan shift, reset states, flat timing, figures, power ratios) |
| `make equiv LEVEL=...` | equivalence of the last netlist with the RTL |
| `make bench-lanes` | the testbench's eleven tests on the RTL at L = 8, 4 and 2 (`BENCH_LANES`), with its clock-gate checks (`BENCH_DEFINES`) and known misses (`BENCH_KNOWN_MISSES`) |
| `make eco ECO=eco1` | the released top, then the ECO on its routed database: patched sources in `build/eco1/src`, synthesis, comparison, layout script, final report, GDS and views |
| `make eco-checks` | the own checks on the ECO'd top, with release 1.0's tile |
| `make eco-picture` | a picture of the ECO'd top (the README's) |
| `make handoff` | after `make signoff`: release 1.1's GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, stand-alone SDC of each mode and corner, pin order and power table of the tile and the ECO'd top, in `build/handoff` (`HANDOFF_ECO=` for release 1.0) |
| `make picture-routed LEVEL=...` | a picture of the routed layout (the README's, for the top) |
| `make signoff` | every level from a clean build to GDS, then the sign-off command and the own checks, then ECO 1 on the top with its own sign-off and checks; `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`, `SIGNOFF_FLAGS=--release` applies the release bars (`SIGNOFF_ECO_FLAGS` for the ECO alone) |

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
| `doc/` | specification, interface, floorplan and clocking, integration notes, design review, verification, functional ECOs |
| `rtl/` | SystemVerilog: `common/` wrappers, `tile/`, `top/`, `sim/` the SRAM models |
| `tb/` | the self-checking testbench |
| `model/` | the bit-exact reference model and its tests |
| `tests/cases/` | golden vectors written by the model |
| `flow/` | layout settings and hooks by level, constraints by level and mode, the ECO scripts (`flow/eco/`) |
| `eco/` | the patches of each ECO on the released design |
| `designs/` | design descriptions of the tile and of each ECO's patched copy |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations (the ECO's among them), locked limits and the open list (`pending`) |
| `runs/` | the table of runs and a record of each run that decided something |
