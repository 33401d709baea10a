# Dollarbeg-RTU shell tester

The shell tester is the shell-test partition of a mobile GPU's ray-tracing
unit: a fixed-point barycentric-height shell tester. For every pair of a ray
and a base triangle it returns, for each of the triangle's 64 subtriangles,
a conservative 8-bit interval of the ray segment over which the ray may lie
between the subtriangle's minimum and maximum height planes. At full rate it
takes one pair and delivers 64 intervals every cycle. It is one hard macro
on ASAP7, built in two levels: `shell_tile`, hardened
once and placed eight times, and the top `shell_tester`, which holds the
eleven SRAM macros, the scheduler, the rotation crossbar, the result edge
and the control ring.

The delivered release is 4.1, commit a13ebae: the 1.6 GHz grade (625 ps at
SS), made of release 4.0's tile and of release 4.0's routed top with ECO 2,
which mends the top's two handshakes between `ring_clk` and `clk`. `make
handoff` hands it off (`doc/integration.rst`, which also lists what the
earlier releases lack). The 1.47 GHz grade (680 ps) is release 3.0. Both
grades compute the function of release 2.0, ECO 1 included, on layouts of
their own at both levels with release 1.0's outline, pins and pin order,
and both keep the second base's spare modules at the top, each with a
tie-high cell.

![Routed top level of release 4.1, drawn by make eco-picture LEVEL=shell_tester ECO=eco2 VARIANT=rev4 in the release run of a13ebae, without its supply straps](doc/images/shell_tester_rev4_eco2_routed.png)

## Release 4.1: targets and results

Release 4.1 is commit a13ebae. The tile is the fourth base (`VARIANT=rev4`,
run records 24 to 27): its RTL synthesized again aimed at 625 ps and laid
out in release 1.0's outline with its pins held. The top is the fourth base
of the top, synthesized from ECO 1's patched copy and laid out around that
tile, with ECO 2 made on its routed database (`make eco ECO=eco2
VARIANT=rev4`, `doc/eco.rst`, run record 28). ECO 2's patched copy of the
RTL takes ECO 1's patches, then its own (`eco/eco2`): the configuration
crossing becomes a two-phase handshake whose core side no reset cuts, and
a ring reset holds the snapshot acknowledge high. The ECO places new cones
for 144 endpoints (341 gates), removes the 163 gates of the old cones that
then drive nothing and routes the 643 nets that it touches again (sign-off
counts 836 rerouted nets, with the neighbours that the router moved), with
no cell of release 4.0 moved and its ports, pins, pin order, outline and
clock tree kept. The testbench's `crossings` run passes on ECO 2's RTL at
L = 8, 4 and 2. The functional constraints take the period from
`CORE_PERIOD_PS` (`flow/constraints/*_func_grade.sdc`, `flow/grade.mk`).

`make signoff SIGNOFF_SET=4.1 SIGNOFF_FLAGS=--release`, run once from a
clean checkout of that commit with an empty build folder (56 minutes),
gave SIGNOFF PASS under the release bars for `shell_tile_rev4` (29
checks) and `shell_tester_rev4_eco2` (31 checks, every goal
included). Every own check passed, flat timing of the whole hierarchy at
625 ps included, and `make handoff` built release 4.1's hand-off and `make
eco-picture` drew the picture above in the same checkout (run record 32,
excerpts in `runs/signoff/`).

The figures below come from that run and are those of the top unless a
level is named.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Full-load power at TT, routed, workload window | at most 351.1 mW (the grade's goal) | 339.50 mW; the tile's own 23.59 mW | sign-off power, goal |
| Core clock at SS, 0.63 V, 100 C | 625 ps | setup: tile +1.2 ps, top +16.1 ps | sign-off slack, each level |
| Hold, SS and FF | met | tile +0.3 ps, top +9.9 ps (both at FF) | sign-off slack, each level |
| Flat timing of the hierarchy, SS and FF, both modes | met | setup +6.64 ps (func, SS), hold +9.94 ps (FF) | `make eco-checks ECO=eco2 VARIANT=rev4`, flat timing |
| Port registers' clock spread | 31.25 ps from the mean | tile 6.4 ps, top 19.6 ps (sign-off, SS); the own check 21.9 ps | sign-off clocks, own figures |
| Throughput at L = 8 | 1000 pairs a kilocycle | 1000 | sign-off goals, bench `workload` |
| Latency, acceptance to last interval | at most 32 + 64/L = 40 | 34 cycles (21.3 ns), every pair | bench, every run |
| Configuration and snapshots across either reset | as the interface description's Configuration crossing and Field map state | every part of the bench run `crossings` passes | sign-off bench; `make bench-lanes` at L = 4 and 2 in CI |
| Static IR drop, tile share | 1% | VDD 0.45%, VSS 0.42% | tile sign-off |
| Static IR drop, top share | 2% | VDD 1.57%, VSS 1.54% | top sign-off |
| SLVT share of cells | at most 32% | tile 27.93%, whole design 25.64% | own figures |
| Idle power over full load | at most 15% | 5.64% | own power ratios, TT, routed |
| Partial-load power over full load | at most 40% | 35.43% | own power ratios, TT, routed |
| Flops behind clock gates | at least 90% | 97.95% of 44,972 | own figures |
| Tile utilization | 68% | 66.61% | own figures |
| Channels between tiles | at most 12 um | 11.61 um | own figures |
| Outline, pins, pin order | release 1.0's at both levels | the top's unchanged from release 4.0 (sign-off frozen); the floorplan check of the fourth base passes | sign-off frozen, goals, `make check-floorplan` |
| ECO 2: release 4.0's top kept | ports, pins, pin order, outline, placement, clock tree | unchanged (7 of 7 items), the 163 removed gates excepted | sign-off frozen, `make eco-except` |
| ECO 2: size | cells added at most 360, removed 163, moved 0, nets rerouted at most 900 | 348, 163, 0, 836 | sign-off goals |
| Layers | tile M1-M5; top signals to M7, supply M8-M9 | as required | sign-off routing |
| DRC and LVS | clean | 0 judged markers at both levels; 0 opens and shorts | sign-off drc, lvs |
| Placed cells | about 318,000 | 367,359 and 187 spare and tie cells | own figures |
| Spare cells | usual fixes of the top metal-only | 143 gates, 33 tie-low and 11 tie-high cells in 11 modules; 92.6% of the top's 8,380 registers reach every type within 100 um | `make spare-reach SPARE_REACH_BASE=rev4` |
| Global route ahead of detailed routing | no overflow | 346 tracks over the adjusted capacity, none over the raw capacity (open) | `scripts/check_flow_results.py` in CI |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 100% and 99.5% | sign-off coverage |
| Mutants | 85% of all, 70% in control | tile 27 of 30 and 17 of 20, top 27 of 30 and 18 of 20 | sign-off mutants |

The top's routed repair times its outputs' setup from the arrival of the
register nearest the mean clock arrival read flat with the tiles
(`OUTPUT_REFERENCE_PS`, `flow/common/output_reference.tcl`), with no
credit for shared clock path, because the top's own sign-off reads the
reference register of the top alone and times those outputs some 45 ps
better than flat timing does (run record 27).

### Open for release 4.1

- ECO 2 was made on release 4.0 alone: no release of the 1.47 GHz grade
  has it.
- The older releases' whole sign-off run at one commit: `make signoff
  SIGNOFF_SET=all SIGNOFF_FLAGS=--release` from a clean clone of release
  4.0's commit with an empty build folder ran for two hours and was
  stopped (run record 31). Release 1.0's tile and top and release 1.1's
  ECO'd top gave their records' figures exactly and passed every check
  but the lock, which lacked a locked file added after the release (ECO
  2's limits), and the levels check that reads the tile's verdict; with
  that file copied in, the lock passes. Releases 2.0 and 3.0 were not
  reached there.
- The tile's flow report reads -1.6 ps in functional mode at SS, on real
  input paths into the frame engine's multiplier registers, where sign-off
  reads +1.2 ps (`signoff/pending`). A routed repair that reads +1.5 ps
  stands as the trial `rev4_repick`; its views moved the top's placement
  and clock tree, so the release keeps the tile of record 26.
- The tile keeps little margin at sign-off: +1.2 ps setup and +0.3 ps hold
  (the scan inputs, whose setup and hold lie 6 ps apart at 625 ps).
- The output repair cost the top's inputs some slack: the fill inputs, the
  top's worst paths in sign-off's reading, went from +18.5 to +16.1 ps, the
  scan inputs lost 3.3 ps flat and the scan outputs 5.6 ps (run record 27).
- `OUTPUT_REFERENCE_PS` (423 ps) is read off the present clock trees of
  both levels; a change of either tree needs it derived again with `make
  port-paths`. The trial tile alone moved the top's insertion delay by
  50 ps.
- The top's global route ends 346 tracks over the adjusted capacity ahead
  of detailed routing, every edge within its raw capacity
  (`signoff/pending`).
- ECO 2 leaves one new surviving mutant, the core's request left out of
  the ring's pending flag, listed with its reason in
  `doc/verification.rst`.
- Release 3.0's power goal stays missed (below).

CI lays out only the fourth bases (with release 1.0's layouts that they
hold to, unchecked) and ECO 2 on the top's; `make signoff` rebuilds and
signs off release 4.1, and the older releases with `SIGNOFF_SET`
(`SIGNOFF_SET=all` for every configuration). CI passed on a clean checkout
of a13ebae with an empty HOME in 1,217 s (20 min 17 s), on seven cores (8
to 14) beside the release run on the other eight, and on a clean checkout
of 74a2065 in 1,150 s (19 min 10 s) on eight cores (0 to 7) that nothing
else used (run record 32); the commits after it change docs and records
only.

## Release 4.0: the fourth bases

Release 4.0 is commit 82e5d61: the fourth bases of the tile and the top as
they were laid out, without ECO 2. `make signoff SIGNOFF_SET=4.0
SIGNOFF_FLAGS=--release`, run once from a clean checkout of that commit
with an empty build folder (105 minutes), gave SIGNOFF PASS under the
release bars for `shell_tile_rev4` (29 checks) and `shell_tester_rev4` (31
checks: +16.1 ps setup, +9.9 ps hold, 339.49 mW against 351.1 mW). Every
own check passed, flat timing of the whole hierarchy at 625 ps included,
and its hand-off was built in the same checkout (`runs/27-flat-timing.rst`);
`make handoff HANDOFF_RELEASE=4.0` builds it now. Release 4.1's tile is
this release's, and its top is this release's top after ECO 2.

## Release 3.0: targets and results

Release 3.0 is commit 2ce23c0. Both levels are third bases
(`VARIANT=rev3`, `doc/floorplan.rst`, section Third bases): the tile laid
out again from release 1.0's synthesis, and the top synthesized from ECO 1's
patched copy of the RTL and laid out around the new tile, with power priced
in placement and repair at both levels (run record 22). `make signoff
SIGNOFF_SET=3.0 SIGNOFF_FLAGS=--release`, run once from a clean checkout of
that commit with an empty build folder, gave SIGNOFF PASS under the release
bars for `shell_tile_rev3` (28 checks) and SIGNOFF OPEN for
`shell_tester_rev3` on one row, its power goal, with every other check
passed (30 checks). The top's run takes the same checks without the
release flag, because a release run allows nothing open. Every frozen check
and every own check passed, and `make handoff` built release 3.0's hand-off
in the same checkout (`runs/23-release-3.0.rst`). At release 4.0's
commit its layouts rebuild byte for byte; its sign-off there is still to
run (run record 27).

![Routed top level of release 3.0, drawn by make picture-routed LEVEL=shell_tester VARIANT=rev3 in the release run of 2ce23c0, without its supply straps](doc/images/shell_tester_rev3_routed.png)

**The power goal is not met.** The whole macro draws 312.07 mW at full
load against the goal of 306.0 mW: 3.3% below release 2.0's 322.74 mW in
place of the 5.2% asked for. Three attempts are recorded (run record 22).
The tile is held by its timing view's minimum period, which reaches 678.7 ps
of the 680 ps allowed once power is priced beside area. At the top, the
repairs that spent slack on power changed so many cells that the global
router's incremental routes overflowed; routing every net again ahead of
detailed routing mends the overflow, and the timing repair after it gave
3.4 mW of the saving back. The row
`shell_tester_rev3:goals:power_mw` stands in `signoff/pending`.

The figures below come from the release run of 2ce23c0 (excerpts in
`runs/signoff/`) and are those of the top unless a level is named.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Full-load power at TT, routed, workload window | at most 306.0 mW, 5.2% below release 2.0's 322.74 (this release's goal) | 312.07 mW, 3.3% below (open); the tile's own 21.203 mW (release 2.0: 21.936) | sign-off power, goal |
| Core clock at SS, 0.63 V, 100 C | 680 ps | setup: tile +11.6 ps, top +21.8 ps; the tile view's minimum period at the top +1.3 ps (678.7 ps) | sign-off slack, each level |
| Hold, SS and FF | met | tile +7.8 ps, top +13.4 ps (both at FF) | sign-off slack, each level |
| Flat timing of the hierarchy, SS and FF, both modes | met | setup +19.5 ps (func, SS), hold +8.9 ps (FF) | `make checks LEVEL=shell_tester VARIANT=rev3`, flat timing |
| Port registers' clock spread | 34 ps from the mean | tile 8.9 ps, top 22.1 ps (sign-off, worst corner); the own check 22.0 ps | sign-off clocks, own figures |
| Throughput at L = 8 | 1000 pairs a kilocycle | 1000 | sign-off goals, bench `workload` |
| Latency, acceptance to last interval | at most 32 + 64/L = 40 | 34 cycles, every pair | bench, every run |
| Static IR drop, tile share | 1% | VDD 0.36%, VSS 0.32% | tile sign-off |
| Static IR drop, top share | 2% | VDD 1.41%, VSS 1.38% | top sign-off |
| SLVT share of cells | at most 32% | tile 17.49%, whole design 15.87% | own figures |
| Idle power over full load | at most 15% | 5.47% | own power ratios, TT, routed |
| Partial-load power over full load | at most 40% | 35.37% | own power ratios, TT, routed |
| Flops behind clock gates | at least 90% | 97.95% of 44,972 | own figures |
| Tile utilization | 68% | 66.99% | `make check-figures` |
| Channels between tiles | at most 12 um | 11.6 um | own figures |
| Outline, pins, pin order | release 1.0's at both levels | unchanged, every pin shape the same (4 of 4 items at each level) | sign-off frozen, goals, `make check-floorplan` |
| Layers | tile M1-M5; top signals to M7, supply M8-M9 | as required | sign-off routing |
| DRC and LVS | clean | 0 judged markers at both levels; 0 opens and shorts | sign-off drc, lvs |
| Placed cells | about 318,000 | 363,849 (8 x 38,825 and 53,249 in the top) and 187 spare and tie cells | own figures |
| Spare cells | usual fixes of the top metal-only | 143 gates, 33 tie-low and 11 tie-high cells in 11 modules; 93.4% of the top's registers reach every type within 100 um by the fixed reach rule | `make check-floorplan VARIANT=rev3`, `make spare-reach SPARE_REACH_BASE=rev3` |
| Global route ahead of detailed routing | no overflow, and no worse than release 2.0's 541 | 383 tracks over the adjusted capacity, none over the raw capacity (open) | `scripts/check_flow_results.py` in CI |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 100% and 99.4% | sign-off coverage |
| Mutants | 85% of all, 70% in control | tile 27 of 30 and 17 of 20, top 28 of 30 and 19 of 20 | sign-off mutants |

Power by group, in mW at TT over the workload window, from the sign-off
runs of release 2.0 (record 20) and of the third bases' whole sign-off runs
(record 22, the same layouts and power figures as the release run), split by
`make power-breakdown`:

| Group | Release 2.0 | Release 3.0 |
|---|---|---|
| Tiles, eight at their own run's power | 175.49 | 169.63 |
| of which registers | 62.11 | 56.45 |
| of which clock buffers and gates | 21.28 | 21.03 |
| of which hold buffers | 2.70 | 2.90 |
| of which other buffers and repeaters | 23.57 | 25.30 |
| of which logic | 65.83 | 63.94 |
| Top's own cells | 62.30 | 58.08 |
| of which registers | 16.43 | 17.28 |
| of which clock buffers and gates | 8.60 | 7.76 |
| of which hold buffers | 4.66 | 1.77 |
| of which other buffers and repeaters | 29.46 | 29.07 |
| of which logic | 3.16 | 2.19 |
| SRAMs, their model's power | 46.45 | 45.87 |
| SRAMs, 3.5 mW each as configured | 38.50 | 38.50 |
| Whole macro | 322.74 | 312.07 |

The tile's upsized flops came down (390 SDFHx4 a tile to 67), and the
top's hold repair took delay cells in place of chains of buffers (11,943
hold cells in place of 14,604). The top's long buses still take most of
its own power: 25.3 mW in the rotation crossbar and 11.3 mW in the result
edge, most of it the switching of their wires.


### Open and unchecked

- The power goal of 306.0 mW is missed: 312.07 mW, 3.3% below release
  2.0's 322.74 mW in place of 5.2% (`signoff/pending`, run record 22). The
  tile's timing view states a minimum period of 678.7 ps, 1.3 ps inside
  680 ps; pricing power higher or spending slack on it after the clock tree
  took it over 680 ps. Synthesis with a power weight was estimated at 8.8%
  less power for 4% more area and was not laid out, because the tile would
  pass its 68% utilization in its held outline. A saving that needs an RTL
  change, such as finer clock gates on the top's crossbar registers, is left
  for a later job.
- Global routing of the top's third base ends with 383 tracks over the
  adjusted capacity ahead of detailed routing, every edge within its raw
  capacity, against the second base's 541 and release 1.0's 521; detailed
  routing ends with no violation. All three figures stand in
  `signoff/pending`. The third base reaches 383 by routing every net again
  from the start ahead of detailed routing, because the incremental routes
  behind the repairs ended with 811 to 1,212 tracks. The repair of the
  routed layout then routes the nets that it changes again, and its own
  incremental global route reported 578 tracks over the adjusted capacity.
- The tile's third base keeps 1.3 ps between its view's period and the
  clock, against 19.9 ps for release 1.0's tile. Flat timing of the
  hierarchy passes (see the table), and it is the check to run again after
  any change of either level.
- ECO 1 in metal on the second base keeps every cell and fill cell, but not
  every untouched wire: the router moves the two other tie nets of the
  spare's module beside the 8 touched nets (10 against the bound of 12,
  record 19). On the third bases no ECO has been made.
- The metal-only ECO's tests do not cover the retry after a pin without
  access (DRT-1231) or a repair with two spare inverters, and a constant-0
  input is still refused (record 21). Distances are measured between cell
  origins, so a pin on a tile's edge counts from the tile's origin.
- The spare set takes no new register (there are no spare flops) and no
  gate farther than 100 um from its nets. By the fixed reach rule, 93.4% of
  the third base's 8,380 registers have a free spare of every type within
  that reach, and the result edge holds most of the rest (`make spare-reach
  SPARE_REACH_BASE=rev3`). A change inside the
  tile cannot be metal-only, because the tile has no spares
  (`doc/integration.rst`).
- The DRC deck runs on a sample of windows: 36 of the tile's 81 and 308 of
  the top's 1,536 in each draw. No further draw was made on the third
  bases; the command does not name the windows it draws, so how much of the
  die the draws of records 11 and 19 cover together is not known.
- The kit has no LVS deck: sign-off traces metal and vias to the cells'
  pins and extracts no device, and traces the tile only to its pins at the
  top.
- The tile's equivalence check is no full proof: 627 of 13,875 compare
  points rest on 20,000 random cycles.
- One set of RC rules serves the slow and the fast corner.
- The static drop passes with bump rows 27 um apart (see
  `doc/integration.rst`); with 54 um rows it read 1.97% against 2% on
  release 1.0's top.
- The placed cell count is 14% over the planned 318,000, because the tile
  came out larger than the plan's estimate (runs/01).
- Sign-off runs the testbench at L = 8. `make bench-lanes`, which CI runs,
  runs all eleven of its tests on the RTL at L = 8, 4 and 2, with the
  testbench's clock-gate checks; no layout was made at L = 4 and 2. L = 2
  takes 31.5% of the synthesized cells off, against the specification's
  about 40% (`doc/specification.rst`, Sizing).
- Mutants that survive, and the testbench's known misses, are listed with
  their reasons in `doc/verification.rst`. The clock-gate checks read
  enables inside the design, which the sign-off bench may not, so they run
  in `make bench-lanes` only and sign-off's mutant count is unchanged. One
  branch of the top is not covered (`rtl/top/control_ring.sv`, line 62, its
  else).
- Metastability of the synchronizers is not simulated.
- The whole `make signoff` of all seven configurations was not run for
  release 3.0. Release 2.0's five were signed off by record 19's run; by
  the run times of records 19 and 23 the whole run would take about
  4 hours on this machine. `SIGNOFF_SET=3.0` signs off release 3.0's
  set alone.
- CI passed on a clean checkout of b4857e8 in 51 minutes, on four cores while a release run loaded the machine, and on a clean checkout of f04e083 in 33 minutes on eight idle cores, both over its 30-minute aim.
- A whole `make signoff` and `make handoff` of release 2.0 grew the build
  folder to 31.4 GB (record 19). Keep at least 40 GB free, keep layout
  studies inside the build folder, and remove them once they are recorded.

### Release 2.0

Release 2.0 has the function of release 1.1 (after a ring reset, the default
subdivision level is 2 in place of 3) on a second layout of the top, which
carries spare gates, so that the next change of the top's logic can be made
in metal alone. ECO 1 is made on it as a metal-only ECO. Release 2.0 is
commit 677d970. It keeps release 1.0's RTL, synthesis
and tile, and its top's outline, ports, pin shapes and pin order. Its top is
the second base (`VARIANT=rev2`, `doc/floorplan.rst`, section Second base):
release 1.0's netlist laid out again with 143 spare gates in eleven modules
near the top's units. ECO 1 is made on it in metal and vias alone (`make eco
ECO=eco1 ECO_BASE=rev2`, `doc/eco.rst`): one spare AO33 wired in, the old
gate left in place, no cell added, removed or moved, 10 nets rerouted. `make
signoff SIGNOFF_FLAGS=--release`, run once from a clean checkout of that
commit with an empty build folder, gave SIGNOFF PASS under the release bars
for all five configurations: `shell_tile` (27 checks), `shell_tester` (30),
`shell_tester_eco1` (31), `shell_tester_rev2` (31) and the hand-off top
`shell_tester_rev2_eco1` (31). Each run's figures lay within 2% of
`runs/signoff.csv`, every frozen check and every own check passed, and `make
handoff` then built the hand-off in the same checkout (`runs/19-release-2.0.rst`).
Commit ead1efe was the release candidate, whose run stopped on a full disk
(record 16). The figures below come from the clean run of 677d970 (excerpts
in `runs/signoff/`) and are those of the hand-off top unless a level is
named.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 680 ps | setup: tile +6.3 ps, top +38.7 ps; the tile view's minimum period at the top +19.9 ps; the tile's own paths between registers +26.8 ps (record 16, `make register-timing`) | sign-off slack, each level |
| Hold, SS and FF | met | tile +6.3 ps, top +4.6 ps (both at FF) | sign-off slack, each level |
| Flat timing of the hierarchy, SS and FF, both modes | met | setup +26.8 ps (func, SS), hold +3.8 ps (FF) | `make eco-checks ECO=eco1 ECO_BASE=rev2`, flat timing |
| Port registers' clock spread | 34 ps from the mean | tile 12.7 ps, top 27.0 ps (SS); the own check 19.8 ps | sign-off clocks, own figures |
| Throughput at L = 8 | 1000 pairs a kilocycle | 1000 | sign-off goals, bench `workload` |
| Latency, acceptance to last interval | at most 32 + 64/L = 40 | 34 cycles, every pair | bench, every run |
| Static IR drop, tile share | 1% | VDD 0.40%, VSS 0.41% | tile sign-off |
| Static IR drop, top share | 2% | VDD 1.46%, VSS 1.43% | top sign-off |
| SLVT share of cells | at most 32% | tile 20.7%, whole design 18.03% | own figures |
| Idle power over full load | at most 15% | 6.44% | own power ratios, TT, routed |
| Partial-load power over full load | at most 40% | 35.97% | own power ratios, TT, routed |
| Flops behind clock gates | at least 90% | 97.95% of 44,972 | own figures |
| Tile utilization | 68% | 67.8% | `make check-figures` |
| Channels between tiles | at most 12 um | 11.6 um | own figures |
| Outline, pins, pin order | release 1.0's: 470.016 x 313.2 um, 147,209 um2 | unchanged, every pin shape the same | sign-off frozen of the second base, goals, `make check-floorplan` |
| Layers | tile M1-M5; top signals to M7, supply M8-M9 | as required | sign-off routing |
| DRC and LVS | clean | 0 judged markers, every level, and in two further draws on the hand-off top; 0 opens and shorts | sign-off drc, lvs; `--seed 2` and `3` (record 19) |
| Placed cells | about 318,000 | 363,814 (8 x 38,656 and 54,566 in the top) and 176 spare and tie cells | own figures |
| Spare cells | usual fixes of the top metal-only | 143 gates and 33 ties in 11 modules; ECO 1 used one AO33; 97.8% of the top's registers reach every type within 100 um | `make check-floorplan VARIANT=rev2`, `make spare-reach` |
| Global route ahead of detailed routing | no overflow | 541 tracks over the adjusted capacity, none over the raw capacity (open) | `scripts/check_flow_results.py` in CI |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 100% and 99.4% | sign-off coverage |
| Mutants | 85% of all, 70% in control | tile 27 of 30 and 17 of 20, top 28 of 30 and 19 of 20 | sign-off mutants |
| ECO 1 in metal: start kept | ports, pins, pin order, outline, placement, base layers, clock tree | unchanged (7 of 7 items) | sign-off frozen |
| ECO 1 in metal: size | cells added 0, removed 0, moved 0, nets rerouted at most 12 | 0, 0, 0, 10 nets (8 touched and two tie nets of the spare's module) | sign-off goals, frozen |

### Releases 1.0 and 1.1

Release 1.1 is commit 7b289e7 (record `runs/12-release-1.1.rst`): release
1.0's tile and top with ECO 1 made as an all-layer ECO. Release 1.0 is
commit 5bceb41 (record `runs/10-release-signoff.rst`). `make signoff
SIGNOFF_SET=all` still rebuilds and signs off release 1.0's tile and top and
release 1.1's ECO'd top, with the figures recorded for them, and `make
handoff HANDOFF_RELEASE=1.1` hands off release 1.1 (`HANDOFF_RELEASE=1.0`
release 1.0).

At release 4.0's commit, releases 1.0 to 3.0 were rebuilt without sign-off:
every layout of `make signoff SIGNOFF_SET=all` built, and the final DEFs of
release 1.0's tile and of both third bases are byte for byte those built at
release 3.0's commit (run record 27); release 2.0's layouts were not
compared. Their sign-off run there was stopped after two hours (run
record 31, under Open for release 4.1 above).

### RTL freeze and ECOs

The RTL was frozen at commit b1d8831, and `rtl/` is release 1.0's and
locked. A change to the released design is an ECO: patches in `eco/NAME`
that `make eco` applies to a copy, a script on a routed top's database
(release 1.0's, all-layer, or a base with spares, metal-only), and a sign-off
configuration of its own with a `[frozen]` table (`doc/eco.rst`). A change
inside the tile cannot be made in metal alone, because the tile has no
spares (`doc/integration.rst`). Release 3.0 changes no RTL: its top is
synthesized from ECO 1's patched copy (`make eco-sources ECO=eco1`) and
proven equal to it, and so is release 4.0's. Release 4.1's top is release
4.0's routed top after ECO 2, whose patched copy takes ECO 1's patches and
then its own (above).

The ECOs and trials that release 4.1 does not need stay in the tree,
outside `make signoff`'s default set, `make handoff`'s default and CI:

- ECO 1 as a layout ECO: all-layer on release 1.0's routed top (`make eco
  ECO=eco1`, `signoff/shell_tester_eco1.toml`, release 1.1) runs at commit
  7b289e7, and in metal on the second base (`make eco ECO=eco1
  ECO_BASE=rev2`, `signoff/shell_tester_rev2_eco1.toml`, release 2.0) at
  commit 677d970; `make signoff SIGNOFF_SET=all` runs both here too. ECO
  1's patches themselves are part of release 4.1's sources.
- The metal-only trials on the second base, `eco/band_trial` (run record
  18) and `eco/request_drop` (run record 17), each with a sign-off
  configuration of its own for the frozen and goal checks, run at the
  commits that added them, 2cf13c1 and d891005.

## Building and testing

The test command, which CI runs from a clean checkout through `.ci/run`, is:

    make ci

It runs the reference model's tests, the sign-off command's lock, design,
bench, coverage and mutant checks at both levels, the testbench with its
clock-gate checks at L = 8, 4 and 2, the lock, design and bench checks of
the second base's configuration and the lock and design checks of the third
and fourth bases', ECO 2's patched testbench, which holds ECO 1's patches
and tests too (lock, design and bench of its configuration, and every L), the layout flow at full size through detailed
routing of the fourth bases alone (the newest levels) and ECO 2 on the
fourth base of the top with its list of removed gates checked against its
sign-off configuration, the flow check's hand-written cases, the early
sign-off checks on each placed fourth base, the check that the grade's
period agrees between make and sign-off, the floorplan checks (the top with
its spares and ties placed), the equivalence of each fourth base's netlist
with the RTL (the top with ECO 1's patched copy), and the metal-only ECO's
tests on small inputs and a small layout. The older bases are laid out and
judged by `make signoff` with their release's `SIGNOFF_SET`. Other
targets:

| Target | What it does |
|---|---|
| `make gds LEVEL=shell_tile` | synthesis to GDS of the tile (`LEVEL=shell_tester` for the top) |
| `make views LEVEL=shell_tile` | the tile's LEF and its Liberty at SS, TT and FF, each from a session of its own |
| `make timing LEVEL=... REPORT_STAGE=6_final` | timing of a saved stage, each mode with its own constraints at each corner in a session of its own, as sign-off times them, the worst figures first and failing endpoints split by unit |
| `make port-paths LEVEL=shell_tester VARIANT=rev4` | after sign-off: the worst ports of each budget class and the ports named in `PORT_PATHS_NAMED`, read flat and alone, with their registers' clock arrival against the means, branch, clock to output, load, distance, repeaters, layers and sign-off's slack, in `build/checks/rev4/shell_tester/port_paths.tsv`; it judges nothing |
| `make checks LEVEL=...` | the project's own checks (scan shift, reset states, flat timing, figures, power ratios) |
| `make equiv LEVEL=...` | equivalence of the last netlist with the RTL |
| `make bench-lanes` | the testbench's eleven tests on the RTL at L = 8, 4 and 2 (`BENCH_LANES`), with its clock-gate checks (`BENCH_DEFINES`) and known misses (`BENCH_KNOWN_MISSES`) |
| `make gds LEVEL=shell_tester VARIANT=rev2` | the second base of the top, from release 1.0's synthesis, with its pins held and its spares placed |
| `make register-timing LEVEL=shell_tile` | the tile's slack alone, with its margin between registers beside the port paths |
| `make eco ECO=eco1` | release 1.0's top, then ECO 1 on its routed database: patched sources in `build/eco1/src`, synthesis, comparison, layout script, final report, GDS and views |
| `make eco ECO=eco2 VARIANT=rev4` | ECO 2 on the fourth base of the top, from ECO 1's sources with ECO 2's patches, placing new cells (`ECO_MODE_eco2 = all`), as variant `rev4_eco2`; `make eco-except ECO=eco2 VARIANT=rev4` checks its sign-off configuration's removed gates against the patch list |
| `make check-flow-results-cases` | the routed-flow check on hand-written reports: figures within a listed row's figure pass, worse ones and a row without a figure fail |
| `make eco ECO=eco1 ECO_BASE=rev2` | the same ECO in metal on the second base (`ECO_MODE=metal`, the default on a base other than release 1.0's), as variant `rev2_eco1` |
| `make spare-reach` | for each unit of the second base, the share of its registers with a free spare of each type within the ECO's reach (`SPARE_REACH_BASE`, by default `rev2`), in `build/checks/rev2/spare_reach.tsv` |
| `make eco-tests` | the metal-only ECO's refusals and its apply script's hold and setup handling, on small hand-written inputs and a small layout routed in seconds (`runs/17-eco-mode-tests.rst`) |
| `make eco-checks ECO=eco2 VARIANT=rev4` | the own checks on release 4.1's top, with the tile's fourth base (`ECO=eco1` for release 1.1's, with release 1.0's tile; `ECO=eco1 ECO_BASE=rev2` for release 2.0's) |
| `make eco-picture LEVEL=shell_tester ECO=eco2 VARIANT=rev4` | a picture of the ECO'd top, here release 4.1's (the README's); it stops without the level, whose views it reads |
| `make handoff` | after `make signoff`: release 4.1's GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, stand-alone SDC of each mode and corner at the grade's period, pin order and power table of the tile's fourth base and of the top's fourth base after ECO 2, in `build/handoff`; `HANDOFF_RELEASE=4.0`, `3.0`, `2.0`, `1.1` or `1.0` for the earlier releases |
| `make picture-routed LEVEL=...` | a picture of the routed layout (the README's, for the top) |
| `make gds LEVEL=... VARIANT=rev3` | the third base of the tile (from release 1.0's synthesis) or of the top (from ECO 1's patched copy, around the tile's third base, with release 1.0's pins held and spares with tie-high cells placed) |
| `make power-breakdown LEVEL=...` | power of one sign-off run by class, threshold and unit, in `build/power/LEVEL` (`POWER_RELEASE=3.0` for the third bases' runs; `make power-breakdown-tests` shows it stop on bad inputs) |
| `make gds LEVEL=... VARIANT=rev4` | the fourth base, the 1.6 GHz grade, of the tile or of the top; `CORE_PERIOD_PS` sets another period for a trial |
| `make signoff` | release 4.1's set from a clean build (`SIGNOFF_SET=4.1`, the default): release 1.0's layouts, which the fourth bases hold to, then the tile's fourth base with its sign-off run and own checks, then the top's fourth base and ECO 2 on it, with the ECO's list of removed gates, its sign-off run, its own checks, the floorplan check and the spare reach (`SIGNOFF_REV4_TILE_FLAGS`, `SIGNOFF_REV4_ECO_FLAGS`); `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`, `SIGNOFF_FLAGS=--release` applies the release bars |
| `make signoff SIGNOFF_SET=4.0` | release 4.0's set: release 1.0's layouts, then the fourth bases of the tile and the top with their sign-off runs, own checks, floorplan check and spare reach (`SIGNOFF_REV4_TOP_FLAGS` for the top) |
| `make signoff SIGNOFF_SET=3.0` | release 3.0's set from a clean build: release 1.0's layouts, which the third bases hold to, then the third bases of the tile and the top with their sign-off runs, own checks, floorplan check and spare reach (`SIGNOFF_REV3_FLAGS`; the top takes them without `--release`, `SIGNOFF_REV3_TOP_FLAGS`) |
| `make signoff SIGNOFF_SET=all` | every configuration from a clean build: release 1.0's levels to GDS with the sign-off command and the own checks, then ECO 1 on release 1.0's top, the second base and ECO 1 in metal on it, the third bases, the fourth bases and ECO 2, each with its own sign-off and checks (`SIGNOFF_ECO_FLAGS` for ECO 1 on release 1.0, `SIGNOFF_REV2_FLAGS` for the second base and its ECO) |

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
| `flow/` | layout settings and hooks by level (the second base's in `flow/shell_tester/rev2.mk`, `hold_pins.tcl`, `spares.tcl`, the third bases' in `flow/shell_tile/rev3.mk` and `flow/shell_tester/rev3.mk`), constraints by level and mode, the ECO scripts (`flow/eco/`) |
| `eco/` | the patches of each ECO on the released design |
| `designs/` | design descriptions of the tile and of each ECO's patched copy |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations (the ECOs', the second base's and the third bases' among them), locked limits and the open list (`pending`) |
| `runs/` | the table of runs and a record of each run that decided something |
