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

It comes in two speed grades of the same function: release 3.0 at 680 ps
(1.47 GHz) at SS, and release 4.0, the 1.6 GHz grade, at 625 ps. Both have
the function of release 2.0, ECO 1 included, on layouts of their own at
both levels with release 1.0's outline, pins and pin order, and both keep
the second base's spare modules at the top, each with a tie-high cell.
Release 3.0's third layouts draw less power than release 2.0 at the same
clock; release 4.0's fourth layouts take the tile's RTL through synthesis
again aimed at 625 ps.

![Routed top level of release 4.0, drawn by make picture-routed LEVEL=shell_tester VARIANT=rev4 in the release run of 82e5d61, without its supply straps](doc/images/shell_tester_rev4_routed.png)

## Release 4.0: the 1.6 GHz grade

Release 4.0 is commit 82e5d61. Both levels are fourth bases
(`VARIANT=rev4`, run records 24 to 27): the tile synthesized again at
625 ps, the top synthesized from ECO 1's patched copy as in release 3.0,
both laid out in release 1.0's outline with its pins held. The functional
constraints take the period from `CORE_PERIOD_PS`
(`flow/constraints/*_func_grade.sdc`, `flow/grade.mk`); the 1.47 GHz
constraints stay as they were. `make signoff SIGNOFF_SET=4.0
SIGNOFF_FLAGS=--release`, run once from a clean checkout of that commit
with an empty build folder (105 minutes), gave SIGNOFF PASS under the
release bars for `shell_tile_rev4` (29 checks) and `shell_tester_rev4` (31
checks, both goals included: 625 ps and 339.49 mW against 351.1 mW). Every
own check passed, flat timing of the whole hierarchy at 625 ps included,
and `make handoff` built release 4.0's hand-off and `make picture-routed`
drew the picture above in the same checkout (`runs/27-flat-timing.rst`,
excerpts in `runs/signoff/`).

The grades side by side, each from its release run (release 3.0: run
record 23, commit 2ce23c0; release 4.0: run record 27, commit 82e5d61):

| | Release 3.0 (1.47 GHz) | Release 4.0 (1.6 GHz) |
|---|---|---|
| Clock at SS | 680 ps | 625 ps |
| Tile setup / hold (sign-off) | +11.6 / +7.8 ps | +1.2 / +0.3 ps |
| Top setup / hold (sign-off) | +21.8 / +13.4 ps | +16.1 / +9.9 ps |
| Flat timing of the hierarchy, setup at SS / hold at FF | +19.5 / +8.9 ps | +6.6 / +9.9 ps |
| Tile view's minimum period, and its margin | 678.7 ps, 1.3 ps to 680 | 619.8 ps, 5.2 ps to 625 |
| Full-load power at TT | 312.07 mW (goal 306.0, open) | 339.49 mW (goal 351.1) |
| Tile power | 21.20 mW | 23.59 mW |
| Energy per pair, one pair a cycle | 212.2 pJ | 212.2 pJ |
| SLVT share: tile, whole design | 17.5%, 15.9% | 27.9%, 25.7% |
| Static IR drop, tile / top | 0.36% / 1.41% | 0.45% / 1.57% |
| Latency, acceptance to last interval | 34 cycles, 23.1 ns | 34 cycles, 21.3 ns |
| Overflow ahead of detailed routing | 383 tracks (open) | 346 tracks (open) |
| Tile utilization | 67.0% | 66.6% |

The project's flat timing of the whole hierarchy at 625 ps had missed setup
by 15.16 ps on `fill_ready` and three result outputs (record 26). The port
budgets count from the register nearest the mean clock arrival; read flat,
that is a tile register 12.3 ps earlier than the top's own reference, whose
clock path shares only the root with the top's output registers, and the
top's own sign-off read those output paths some 45 ps better than the
project's timer, so nothing had repaired them. The top's routed repair now
times its outputs' setup from the flat reference's arrival, with no credit
for shared clock path (`flow/common/output_reference.tcl`). Flat timing
passes at both corners in both modes (run record 27).

### Open for release 4.0

- Older releases at this commit: `make signoff SIGNOFF_SET=all
  SIGNOFF_FLAGS=--release` from a clean clone of 82e5d61 with an empty
  build folder ran for two hours and was stopped (run record 31). Release
  1.0's tile and top and release 1.1's ECO'd top gave their records'
  figures exactly and passed every check but the lock, which lacked a
  locked file added after the release (ECO 2's limits), and the levels
  check that reads the tile's verdict; with that file copied in, the lock
  passes. Releases 2.0 and 3.0 were not reached; their whole run is still
  to be made.
- The tile's flow report reads -1.6 ps in functional mode at SS, on real
  input paths into the frame engine's multiplier registers, where sign-off
  reads +1.2 ps (`signoff/pending`). A routed repair that reads +1.5 ps
  stands as the trial `rev4_repick`; its views moved the top's placement
  and clock tree, so release 4.0 keeps the tile of record 26.
- The tile keeps little margin at sign-off: +1.2 ps setup and +0.3 ps hold
  (the scan inputs, whose setup and hold lie 6 ps apart at 625 ps).
- The output repair cost the top's inputs some slack: the fill inputs, the
  top's worst paths in sign-off's reading, went from +18.5 to +16.1 ps, the
  scan inputs lost 3.3 ps flat and the scan outputs 5.6 ps.
- `OUTPUT_REFERENCE_PS` (423 ps) is read off the present clock trees of
  both levels; a change of either tree needs it derived again with `make
  port-paths`. The trial tile alone moved the top's insertion delay by
  50 ps.
- The top's global route ends 346 tracks over the adjusted capacity ahead
  of detailed routing, every edge within its raw capacity
  (`signoff/pending`).
- The record of `shell_tester_rev4` in `runs/signoff.csv` comes from two
  runs on the same layout: a whole run, whose power, drop and levels checks
  stopped because the tile's whole run was not yet there, and a run of
  those checks after it (run record 27). The release run compared its
  figures with that record.
- Release 3.0's power goal stays missed (below).

CI lays out only the fourth bases (with release 1.0's layouts that they
hold to, unchecked) and ECO 2 on the top's; `make signoff` rebuilds the
older bases (each release's set with `SIGNOFF_SET`, or `SIGNOFF_SET=all`).
CI passed on a clean checkout of 5ccf896 with an empty HOME in 1,441 s
(24 min 1 s) on eight pinned cores (0 to 7) that nothing else used, within
its 30-minute aim; the commits after it change docs only. Its function
checks and its layout steps run side by side. Run one after the other, the
same steps took 35 min 48 s at 1c0fc04 on the same cores, and every layout
came out byte for byte the same in both runs (run record 30).

## ECO 2: the crossing handshakes

Releases 1.0 to 4.0 carry two faults with one cause: each side of the
configuration handshake (ring to core) and of the snapshot handshake (core
to ring) cleared its half on its own reset and then took the other side's
request, which had stood through that reset, as a new one. After a core
reset, pairs could run for about 80 cycles with settings that the ring had
already replaced; after a ring reset, a capture could read counts as old as
the reset was long. ECO 2 (`eco/eco2`, `doc/eco.rst`) mends both on release
4.0's routed top: the configuration crossing becomes a two-phase handshake
whose core side no reset cuts, and a ring reset holds the snapshot
acknowledge high (the interface description's Configuration crossing gives
the figures). Its bench run `crossings` fails on release 4.0's RTL and
passes on ECO 2's at L = 8, 4 and 2. The ECO copies 341 gates, removes 163
and routes 643 nets on the fourth base of the top (`make eco ECO=eco2
VARIANT=rev4`), with no start cell moved (run record 28).

`signoff run signoff/shell_tester_rev4_eco2.toml --record` gave SIGNOFF
PASS (30 checks) with the locked limits of the fourth base's top after its
second functional ECO: +16.1 ps setup and +9.9 ps hold at 625 ps, 339.50 mW
against the goal of 351.1, 348 cells added, 163 removed, 0 moved, and every
own check passed, flat timing of the hierarchy included (+6.64 ps setup at
SS, +9.94 ps hold at FF). The run was made on commit 94b1400, not from a
clean checkout (excerpt in `runs/signoff/shell_tester_rev4_eco2.txt`).
`make signoff SIGNOFF_SET=4.0` builds and signs it off after the fourth
bases.

ECO 2 is not a release: `make handoff` still hands off release 4.0, whose
top has the faults.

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
commit 5bceb41 (record `runs/10-release-signoff.rst`). `make signoff` still
rebuilds and signs off release 1.0's tile and top and release 1.1's ECO'd
top, with the figures recorded for them, and `make handoff HANDOFF_RELEASE=1.1`
hands off release 1.1 (`HANDOFF_RELEASE=1.0` release 1.0).

At release 4.0's commit, releases 1.0 to 3.0 were rebuilt without sign-off:
every layout of `make signoff SIGNOFF_SET=all` built, and the final DEFs of
release 1.0's tile and of both third bases are byte for byte those built at
release 3.0's commit (run record 27); release 2.0's layouts were not
compared. Their sign-off runs at that commit are still to run.

### RTL freeze and ECOs

The RTL was frozen at commit b1d8831, and `rtl/` is release 1.0's and
locked. A change to the released design is an ECO: patches in `eco/NAME`
that `make eco` applies to a copy, a script on a routed top's database
(release 1.0's, all-layer, or a base with spares, metal-only), and a sign-off
configuration of its own with a `[frozen]` table (`doc/eco.rst`). A change
inside the tile cannot be made in metal alone, because the tile has no
spares (`doc/integration.rst`). Release 3.0 changes no RTL: its top is
synthesized from ECO 1's patched copy (`make eco-sources ECO=eco1`) and
proven equal to it, and so is release 4.0's. ECO 2 is made on ECO 1's
sources, on release 4.0's routed top, placing new cells (above).

## Building and testing

The test command, which CI runs from a clean checkout through `.ci/run`, is:

    make ci

It runs the reference model's tests, the sign-off command's lock, design,
bench, coverage and mutant checks at both levels, the testbench with its
clock-gate checks at L = 8, 4 and 2, ECO 1's patched testbench (the sign-off
command's lock, design and bench checks of its configuration, and every L),
the lock, design and bench checks of the second base's and its ECO's
configurations and the lock and design checks of the third and fourth
bases', ECO 2's patched testbench (lock, design and bench of its
configuration, and every L), the layout flow at full size through detailed
routing of the fourth bases alone (the newest levels) and ECO 2 on the
fourth base of the top with its list of removed gates checked against its
sign-off configuration, the flow check's hand-written cases, the early
sign-off checks on each placed fourth base, the check that the grade's
period agrees between make and sign-off, the floorplan checks (the top with
its spares and ties placed), the equivalence of each fourth base's netlist
with the RTL (the top with ECO 1's patched copy), and the metal-only ECO's
tests on small inputs and a small layout. The older bases are laid out and judged by
`make signoff`. Other targets:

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
| `make eco ECO=eco1` | the released top, then the ECO on its routed database: patched sources in `build/eco1/src`, synthesis, comparison, layout script, final report, GDS and views |
| `make eco ECO=eco2 VARIANT=rev4` | ECO 2 on the fourth base of the top, from ECO 1's sources with ECO 2's patches, placing new cells (`ECO_MODE_eco2 = all`), as variant `rev4_eco2`; `make eco-except ECO=eco2 VARIANT=rev4` checks its sign-off configuration's removed gates against the patch list |
| `make check-flow-results-cases` | the routed-flow check on hand-written reports: figures within a listed row's figure pass, worse ones and a row without a figure fail |
| `make eco ECO=eco1 ECO_BASE=rev2` | the same ECO in metal on the second base (`ECO_MODE=metal`, the default on a base other than release 1.0's), as variant `rev2_eco1` |
| `make spare-reach` | for each unit of the second base, the share of its registers with a free spare of each type within the ECO's reach (`SPARE_REACH_BASE`, by default `rev2`), in `build/checks/rev2/spare_reach.tsv` |
| `make eco-tests` | the metal-only ECO's refusals and its apply script's hold and setup handling, on small hand-written inputs and a small layout routed in seconds (`runs/17-eco-mode-tests.rst`) |
| `make eco-checks` | the own checks on the ECO'd top, with release 1.0's tile (`ECO_BASE=rev2` for the metal-only ECO) |
| `make eco-picture LEVEL=shell_tester` | a picture of the ECO'd top (`ECO_BASE=rev2` draws the README's); it stops without the level, whose views it reads |
| `make handoff` | after `make signoff`: by default the fourth bases (release 4.0, with the grade's constraints); `HANDOFF_RELEASE=3.0` for release 3.0's GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, stand-alone SDC of each mode and corner, pin order and power table of the tile's and the top's third bases, in `build/handoff` (`HANDOFF_RELEASE=2.0`, `1.1` or `1.0` for the earlier releases) |
| `make picture-routed LEVEL=...` | a picture of the routed layout (the README's, for the top) |
| `make gds LEVEL=... VARIANT=rev3` | the third base of the tile (from release 1.0's synthesis) or of the top (from ECO 1's patched copy, around the tile's third base, with release 1.0's pins held and spares with tie-high cells placed) |
| `make power-breakdown LEVEL=...` | power of one sign-off run by class, threshold and unit, in `build/power/LEVEL` (`POWER_RELEASE=3.0` for the third bases' runs; `make power-breakdown-tests` shows it stop on bad inputs) |
| `make gds LEVEL=... VARIANT=rev4` | the fourth base, the 1.6 GHz grade, of the tile or of the top; `CORE_PERIOD_PS` sets another period for a trial |
| `make signoff SIGNOFF_SET=4.0` | the grade's set from a clean build: release 1.0's layouts, then the fourth bases of the tile and the top with their sign-off runs, own checks, floorplan check and spare reach, then ECO 2 on the top with its sign-off run and own checks (`SIGNOFF_REV4_TILE_FLAGS`, `SIGNOFF_REV4_TOP_FLAGS`, `SIGNOFF_REV4_ECO_FLAGS`) |
| `make signoff SIGNOFF_SET=3.0` | release 3.0's set from a clean build: release 1.0's layouts, which the third bases hold to, then the third bases of the tile and the top with their sign-off runs, own checks, floorplan check and spare reach (`SIGNOFF_REV3_FLAGS`; the top takes them without `--release`, `SIGNOFF_REV3_TOP_FLAGS`) |
| `make signoff` | every level from a clean build to GDS, then the sign-off command and the own checks, then ECO 1 on release 1.0's top, the second base and ECO 1 in metal on it, and the third bases, each with its own sign-off and checks (`SIGNOFF_SET=all`); `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`, `SIGNOFF_FLAGS=--release` applies the release bars (`SIGNOFF_ECO_FLAGS` for ECO 1 on release 1.0, `SIGNOFF_REV2_FLAGS` for the second base and its ECO) |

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
