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

![Placed top level](doc/images/shell_tester_placed.png)

## Targets and results

The design is **not signed off**. The tile `shell_tile` gives SIGNOFF PASS.
The top `shell_tester` is open on two checks, listed in `signoff/pending`:
its timing check reads a minimum period of 681.3 ps from the tile's timing
view against the 680 ps clock, and the DRC deck finds M4 markers near the
south tiles' spine edge since the denser top grid that brought the static
drop within 2%. The figures below come from the sign-off runs and checks named in the last
column, on the layouts of commit 3223203; the sign-off excerpts are in
`runs/signoff/` and the run records in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 680 ps | setup: tile +14.2 ps, top +15.6 ps; top min period of the tile's view -1.3 ps (open) | sign-off slack, each level |
| Hold, SS and FF | met | tile +6.1 ps, top +4.8 ps | sign-off slack, each level |
| Flat timing of the hierarchy, SS and FF, both modes | met | setup +16.9 ps, hold +6.1 ps | `make check-flat-timing` |
| Throughput at L = 8 | 1000 pairs a kilocycle | 1000 | bench `workload` |
| Latency, acceptance to last interval | at most 32 + 64/L = 40 | 34 cycles, every pair | bench, every run |
| Static IR drop, tile share | 1% | VDD 0.52%, VSS 0.37% | tile sign-off |
| Static IR drop, top share | 2% | VDD 1.58%, VSS 1.46% | top sign-off (record 06) |
| SLVT share of cells | at most 32% | tile 20.9%, whole design 18.5% | `make check-figures` |
| Idle power over full load | at most 15% | 6.6% | `make check-power`, TT, routed |
| Partial-load power over full load | at most 40% | 35.9% | `make check-power`, TT, routed |
| Flops behind clock gates | at least 90% | 98.0% of 44,972 | `make check-figures` |
| Tile utilization | 68% | 67.6% | tile sign-off |
| Channels between tiles | at most 12 um | 11.6 um | `make check-figures` |
| Outline | 1.5:1, long side east-west | 470.0 x 313.2 um | `make check-floorplan` |
| Layers | tile M1-M5; top signals to M7, supply M8-M9 | as required | sign-off routing, `make check-floorplan` |
| Placed cells | about 318,000 | 361,072 (8 x 38,124 and the top) | `make check-figures` |
| Coverage | 90% of lines and branches | met at both levels | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | met at both levels | sign-off mutants |

Full-load standard-cell power at TT is 234.5 mW for the whole design, idle
15.5 mW and partial load 84.4 mW (`make check-power`). Sign-off's power of
the top, with each tile at its own 22.35 mW and each SRAM at 3.5 mW, is
324.8 mW. Figures that involve the SRAMs rest on their typical-only timing
views and on the stated 3.5 mW, so they are estimates.

### Open and unchecked

- The top's timing check fails the minimum period that the tile's timing
  view states, 681.3 ps at SS, by 1.3 ps. The tile alone meets 680 ps with
  +14.2 ps of setup slack, and flat timing of the whole hierarchy meets it
  with +16.9 ps. Repairing the tile 10 ps further did not move the figure;
  the cause in the view is not found yet.
- DRC of the top: 1,841 markers of M4.AUX.3 (M4 may not bend), 1,966 of
  M4.S.1 and 10 of M4.S.2, first seen after the denser M5 grid of record
  06; the router's own checker finds none. The whole top run (its figures in
  `runs/signoff.csv`) was on the layout before the last reroute, whose scan
  port budgets sign-off refused. On the final layout the constraints,
  slack, clocks, electrical, LVS, placement, routing, grid and macro checks
  were run again and pass but for the minimum period; DRC, IR, power and
  the function checks were not run again on it.
- `make check-figures` cannot measure the top's clock skew and insertion:
  299 tile output drivers have parasitics only in part in its session.
- The static drop passes with bump rows 27 um apart (see
  `doc/integration.rst`); with 54 um rows it read 1.97% against 2%.
- The layout flow leaves `scan_en` free with seven core periods for the
  scan enable's tree. Sign-off holds `scan_en` by case analysis in both
  modes and does not read that multicycle; the testbench never raises
  `scan_en`, so no assertion covers it.
- Global routing of the top ends with 405 tracks over capacity on edges
  that have free tracks beside them; detailed routing converges to 0
  violations.
- The placed cell count is 13% over the planned 318,000, because the tile
  came out larger than the plan's estimate (runs/01).
- Sign-off runs the testbench at L = 8. `make bench-lanes`, which CI runs,
  runs all eleven of its tests on the RTL at L = 4 and 2; no layout was made
  at those L.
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
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and pin order of the top, in `build/handoff` |
| `make signoff` | every level from a clean build to GDS, then the sign-off command and the own checks |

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
