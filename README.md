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

Release 2.0 has the function of release 1.1 (after a ring reset, the default
subdivision level is 2 in place of 3) on a second layout of the top, which
carries spare gates, so that the next change of the top's logic can be made
in metal alone. ECO 1 is made on it as a metal-only ECO.

![Routed top level of release 2.0, drawn by make eco-picture in the release run of 677d970, without its supply straps](doc/images/shell_tester_rev2_eco1_routed.png)

## Release 2.0: targets and results

Release 2.0 is commit 677d970. It keeps release 1.0's RTL, synthesis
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

### Open and unchecked

- Global routing of the second base ends with 541 tracks over the
  adjusted capacity, every edge within its raw capacity; detailed routing
  ends with no violation. The plan asks for none before detailed routing.
  Seven floorplan changes and three supply grids with shorter stacks left
  more (records 13 and 15): the crossbar's 1,024 bank bits cross the header
  pair's column on M6, and the router ends its rounds on raw capacity. The
  figure stays in `signoff/pending`, as does release 1.0's 521.
- ECO 1 in metal keeps every cell and fill cell, but not every untouched
  wire: the router moves the two other tie nets of the spare's module beside
  the 8 touched nets (10 against the bound of 12). The script does not hold
  untouched wires, because with every neighbour held the router left 7
  markers at the spare's pins (record 19). On a three-gate trial the same
  script rerouted one untouched tie net, and a trial through the spine band
  needed eight router passes (records 17 to 19).
- The comparison's reach rule counts the moved register's own D pin as a pin
  of the old next-state net, so a net whose remaining pins lie far from the
  spare can pass it (record 18). The ECO tests do not apply a cone of several
  gates to a layout, nor cover the stop after four spare buffers, a spare
  that is no longer free or the retry after a pin without access (record 17).
- The second base closes with less margin than release 1.0 in two places:
  sign-off hold +4.6 ps at FF (release 1.0 +8.7 ps), and the flow's setup
  +28.8 ps, on a pair-scheduler path whose capture clock comes 56 ps early
  and which holds five hold buffers (record 13). Small changes of the fixed
  spares moved the layout's figures by tens of ps.
- The spare set takes no new register (there are no spare flops), no input
  held high (no tie-high cells), and no gate farther than 100 um from its
  nets. Measured from the registers' places, 97.8% of the top's 8,380
  registers have a free spare of every type within that reach, and column
  3's spine copy and the result edge hold most of the rest (`make
  spare-reach`, record 18). A trial change through the spine band was made
  in metal with one spare (record 18) and is not released. A change inside
  the tile cannot be metal-only, because the tile has no spares
  (`doc/integration.rst`).
- The DRC deck runs on a sample of windows: 36 of the tile's 81 and 308 of
  the top's 1,536 in each draw. Two further draws on the tile and release
  1.1's top (record 11), and two on release 2.0's hand-off top (record 19),
  found no judged marker; the command does not name the windows it draws, so
  how much of the die the draws cover together is not known.
- The kit has no LVS deck: sign-off traces metal and vias to the cells'
  pins and extracts no device, and traces the tile only to its pins at the
  top.
- The tile's equivalence check is no full proof: 627 of 13,875 compare
  points rest on 20,000 random cycles.
- One set of RC rules serves the slow and the fast corner.
- The static drop passes with bump rows 27 um apart (see
  `doc/integration.rst`); with 54 um rows it read 1.97% against 2%.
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
- CI took 32 minutes on a clean checkout of 677d970 with four cores while
  the release run held the rest, over its 30-minute aim, and 18 minutes on a
  clean checkout of 47fb70a with eight cores on an idle machine.
- A whole `make signoff` and `make handoff` grew the build folder to 31.4 GB
  (31.0 GB at the last of the minute samples during the run, which took
  3 hours 1 minute on 8 pinned cores and 12 sign-off jobs). Keep at least
  40 GB free for it, keep layout studies inside the build folder, and remove
  them once they are recorded.

### Releases 1.0 and 1.1

Release 1.1 is commit 7b289e7 (record `runs/12-release-1.1.rst`): release
1.0's tile and top with ECO 1 made as an all-layer ECO. Release 1.0 is
commit 5bceb41 (record `runs/10-release-signoff.rst`). `make signoff` still
rebuilds and signs off release 1.0's tile and top and release 1.1's ECO'd
top, with the figures recorded for them, and `make handoff HANDOFF_ECO=eco1`
hands off release 1.1 (`HANDOFF_ECO=` release 1.0).

### RTL freeze and ECOs

The RTL was frozen at commit b1d8831, and `rtl/` is release 1.0's and
locked. A change to the released design is an ECO: patches in `eco/NAME`
that `make eco` applies to a copy, a script on a routed top's database
(release 1.0's, all-layer, or the second base's, metal-only), and a sign-off
configuration of its own with a `[frozen]` table (`doc/eco.rst`). A change
inside the tile cannot be made in metal alone, because the tile has no
spares (`doc/integration.rst`).

## Building and testing

The test command, which CI runs from a clean checkout through `.ci/run`, is:

    make ci

It runs the reference model's tests, the sign-off command's lock, design,
bench, coverage and mutant checks at both levels, the testbench with its
clock-gate checks at L = 8, 4 and 2, ECO 1's patched testbench (the sign-off
command's lock, design and bench checks of its configuration, and every L),
the lock, design and bench checks of the second base's and its ECO's
configurations, the layout flow at full size through detailed routing at
both levels and for the second base, the early sign-off checks on each
placed design, the floorplan checks (on the second base with its spares
placed and tied), the equivalence of each level's last netlist, and the
second base's, with the RTL, and the metal-only ECO's tests on small inputs. Other targets:

| Target | What it does |
|---|---|
| `make gds LEVEL=shell_tile` | synthesis to GDS of the tile (`LEVEL=shell_tester` for the top) |
| `make views LEVEL=shell_tile` | the tile's LEF and its Liberty at SS, TT and FF, each from a session of its own |
| `make timing LEVEL=... REPORT_STAGE=6_final` | timing of a saved stage, failing endpoints split by unit |
| `make checks LEVEL=...` | the project's own checks (scan shift, reset states, flat timing, figures, power ratios) |
| `make equiv LEVEL=...` | equivalence of the last netlist with the RTL |
| `make bench-lanes` | the testbench's eleven tests on the RTL at L = 8, 4 and 2 (`BENCH_LANES`), with its clock-gate checks (`BENCH_DEFINES`) and known misses (`BENCH_KNOWN_MISSES`) |
| `make gds LEVEL=shell_tester VARIANT=rev2` | the second base of the top, from release 1.0's synthesis, with its pins held and its spares placed |
| `make register-timing LEVEL=shell_tile` | the tile's slack alone, with its margin between registers beside the port paths |
| `make eco ECO=eco1` | the released top, then the ECO on its routed database: patched sources in `build/eco1/src`, synthesis, comparison, layout script, final report, GDS and views |
| `make eco ECO=eco1 ECO_BASE=rev2` | the same ECO in metal on the second base (`ECO_MODE=metal`, the default on a base other than release 1.0's), as variant `rev2_eco1` |
| `make spare-reach` | for each unit of the second base, the share of its registers with a free spare of each type within the ECO's reach (`SPARE_REACH_BASE`, by default `rev2`), in `build/checks/rev2/spare_reach.tsv` |
| `make eco-tests` | the metal-only ECO's refusals and its apply script's hold and setup handling, on small hand-written inputs and a small layout routed in seconds (`runs/17-eco-mode-tests.rst`) |
| `make eco-checks` | the own checks on the ECO'd top, with release 1.0's tile (`ECO_BASE=rev2` for the metal-only ECO) |
| `make eco-picture LEVEL=shell_tester` | a picture of the ECO'd top (`ECO_BASE=rev2` draws the README's); it stops without the level, whose views it reads |
| `make handoff` | after `make signoff`: release 2.0's GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, stand-alone SDC of each mode and corner, pin order and power table of the tile and the ECO'd second base, in `build/handoff` (`HANDOFF_ECO=eco1` for release 1.1, `HANDOFF_ECO=` for release 1.0) |
| `make picture-routed LEVEL=...` | a picture of the routed layout (the README's, for the top) |
| `make signoff` | every level from a clean build to GDS, then the sign-off command and the own checks, then ECO 1 on release 1.0's top, the second base and ECO 1 in metal on it, each with its own sign-off and checks; `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`, `SIGNOFF_FLAGS=--release` applies the release bars (`SIGNOFF_ECO_FLAGS` for ECO 1 on release 1.0, `SIGNOFF_REV2_FLAGS` for the second base and its ECO) |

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
| `flow/` | layout settings and hooks by level (the second base's in `flow/shell_tester/rev2.mk`, `hold_pins.tcl`, `spares.tcl`), constraints by level and mode, the ECO scripts (`flow/eco/`) |
| `eco/` | the patches of each ECO on the released design |
| `designs/` | design descriptions of the tile and of each ECO's patched copy |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations (the ECOs' and the second base's among them), locked limits and the open list (`pending`) |
| `runs/` | the table of runs and a record of each run that decided something |
