Flat timing of the 1.6 GHz grade, and release 4.0
==================================================

Record 26 left the fourth bases signed off alone and the project's flat
timing check of the hierarchy failing setup at SS by 15.16 ps, on
``fill_ready`` and three result outputs. This record finds the cause with
per-port figures, fixes it in the top's layout, settles the two rows of the
flow's own setup reports, and gives the release run of 4.0.

The machine was new at the start of this work: every layout below was
rebuilt from committed files in an empty build folder.

Figures of the failing layouts
------------------------------

Commit 2d2cea4, the state of record 26, was checked out beside the working
tree and built from an empty build folder (``make views`` of release 1.0's
tile and top, then of both fourth bases). The sign-off command's slack check
of the rebuilt fourth bases read what record 26 recorded: tile +1.227 ps
setup and +0.315 ps hold, top +18.543 and +12.244 ps. ``make port-paths
LEVEL=shell_tester VARIANT=rev4`` (new, ``scripts/port_paths.py``) then timed
the hierarchy flat at SS on sign-off's parasitics, as the flat check does,
and the top alone with the tile's slow view, as the top's sign-off does. It
gives, for the ten worst ports of each budget class and for named ports,
the launching or capturing register, its clock arrival (midway between
early and late) against the means, its branch, clock to output, load,
repeaters, distance and layers, and the slack flat, alone (the project's
timer: early arrival of the reference register, with clock reconvergence
pessimism removed) and in sign-off's own report. The whole table is
``runs/27-port-paths-before.tsv``.

Clock arrival at SS:

======================================  ========  =========
Registers                               Count     Mean
======================================  ========  =========
All, flat                               44,321    456.25 ps
The top's own                           7,729     467.93 ps
The tiles'                              36,592    453.78 ps
======================================  ========  =========

The tiles' registers come 14.2 ps before the top's, and make 83% of the
registers, so the mean of all lies 11.7 ps before the top's own mean. The
budgets' reference register, the one nearest the mean, is
``u_tile_1/g_lane[2].u_lane.lower_3[2]`` flat (early 423.26 ps, late 489.24)
and ``u_result_edge.g_channel[7].upper[55]`` for the top alone (early 435.57,
late 500.29): 12.3 ps earlier flat.

The four failing outputs (slack in ps; CRPR is the clock path that the
port's register shares with the reference register; the branch is the
result channel whose clock gate the register sits behind; arrival in ps
against the mean of all registers, of the top's and of the tiles'):

===============  =====  =====  ========  ==========  ==============  ====================  ==========  ======================================
Port             Flat   Alone  Sign-off  CRPR flat,  Register,       Arrival against all,  Clock to Q  Path: data delay, repeaters, distance,
                                         alone       branch          top's, tiles'         and load    layers
===============  =====  =====  ========  ==========  ==============  ====================  ==========  ======================================
fill_ready       -15.2  -2.8   +45.9     15.4, 15.4  SDFHx1,         +12.5, +0.8, +14.9    71.2 ps,    148.9 ps; INVx2 BUFx3 BUFx6f HB1xp67;
                                                     ungated                               2.23 fF     183 um, mostly M6 and M7, pin on M4
res_tag[96]      -11.6  +21.0  +43.6     21.3, 41.6  SDFHx2,         +6.2, -5.5, +8.6      90.9 ps,    172.3 ps; five buffers; 169 um, mostly
                                                     channel 6                             6.85 fF     M6, pin on M4
res_lower[57]    -4.3   +2.9   +45.9     26.4, 21.3  SDFHx1,         +3.5, -8.2, +5.9      61.2 ps,    202.6 ps; four buffers; 238 um on M6,
                                                     channel 0                             0.84 fF     pin on M6
res_upper[56]    -0.9   +6.3   +49.2     26.4, 21.3  SDFHx1,         +3.5, -8.2, +5.9      53.2 ps,    207.4 ps; INVx2 BUFx3 HB1xp67 BUFx2;
                                                     channel 0                             1.65 fF     238 um, M6 and M7, pin on M4
===============  =====  =====  ========  ==========  ==============  ====================  ==========  ======================================

``fill_ready``'s register also drives the fill port's clock-gate enable and
the accept logic (its fanout of 2 inside the input stage), and each result
channel's registers sit behind that channel's clock gate. Every port
register of the top lies within 17.3 ps of the mean of all registers
(``res_valid[6]``), inside the specification's 34 ps.

The ten worst of the other classes, flat / alone / sign-off: fill inputs
28.9 to 30.9 / 17.9 to 19.8 / 18.5 to 20.5 ps, registers
``u_input_stage.fill_port_data[*]`` behind the fill port's gate, 1.7 to
3.0 ps after the mean of all, 4 to 7 repeaters (hold buffers among them),
8 to 57 um from their pins; ray and pair inputs 57.1 / 46.1 / 46.7 ps at
worst; ``pair_ready`` and ``ray_ready`` 76.2 and 81.8 ps flat; the next
result outputs +1.4 to +4.9 ps flat; scan ports 94 ps and more.

Cause
-----

Both named causes add up, and neither alone would fail by this much:

- **The arrival offset.** Flat, the outputs' budgets count from a tile
  register whose early arrival is 12.3 ps before the top's own reference
  register, and whose clock path shares only the tree's root with the
  top's output registers. ``fill_ready`` loses the 12.3 ps (its CRPR is the
  same 15.4 ps both ways); the result outputs lose it and also the shared
  path that the top's own reference register, itself a result-edge
  register behind channel 7's gate, gave them alone (``res_tag[96]``: 41.6
  ps of CRPR alone, 21.3 flat; 32.6 ps lost in all).
- **The output paths' own delay.** Alone, on the project's timer,
  ``fill_ready`` already missed by 2.8 ps and the worst result outputs had
  2.9 to 6.3 ps. The top's layout never repaired them with any margin,
  because nothing in its flow read them as critical: the top's sign-off
  counts an output's required time from its reference register's late
  arrival, with no pessimism removed, and reads the same paths 43.6 to
  49.2 ps better than the project's timer does.

The offset is a property of the whole hierarchy and cannot move without
cost: balancing the top's 7,729 registers 12 ps earlier, to the tiles'
arrival, would take the same 12 ps from every input of the top (fill inputs
17.9 ps alone) and from the tiles' paths into the top. The output paths
hold the miss and are the top's, so the fix is in the top's layout.

The fix
-------

The top's routed repair (``POST_DETAIL_ROUTE_TCL``,
``flow/common/routed_outputs.tcl``) first re-times every output of ``clk``
whose budget counts from a reference register
(``flow/common/output_reference.tcl``): setup from a fixed clock arrival,
``OUTPUT_REFERENCE_PS``, with no reference register and so no credit for
shared clock path; hold stays as the constraints set it. The sign-off
configuration, the constraints, the budgets and their reference are
unchanged; only the repair reads the re-timed outputs. Repairing them at
the tree's stage was tried and dropped: placement's wire estimates put the
outputs some 150 ps short there, and the repair spent the inputs' and the
register paths' slack on them.

The repair's figure is the flat reference register's early arrival,
423 ps, with no credit for the 15.4 ps or more of clock path that every
output register of the top shares with it. The first layout with the fix
took credit for 12 ps of it (435 ps) and let the repair price nets
selectively: it ended at +1.8 ps, but the flat check on sign-off's
parasitics read -5.9 ps on ``res_lower[32]`` and four more result outputs
on the east edge, 240 um from their registers, where the repair's
extraction and sign-off's part by up to 12 ps. At 423 ps with every net
priced exactly the repair ended at +2.9 ps setup and +10.2 ps hold.

The top's clock tree is the one of record 26: its placement and tree stages
were not redone, and the route stage's global route ahead of detailed
routing still ends 346 tracks over the adjusted capacity. The tile is
record 26's, rebuilt to the same final DEF.

Before and after, from ``make port-paths`` on the two layouts (slack in ps;
before: commit 2d2cea4 rebuilt, after: the working tree at commit 1bbe33f,
both on sign-off's parasitics from its slack check; the after table is
``runs/27-port-paths-after.tsv``):

===============  ===============  ===============  ===============  ===================================================
Port             Flat             Alone            Sign-off         Path after
===============  ===============  ===============  ===============  ===================================================
fill_ready       -15.2 -> +62.1   -2.8 -> +73.8    +45.9 -> +111.5  clock to Q 46.7 ps (71.2); 107.8 ps to the pin
                                                                    (148.9); INVx2 BUFx6f BUFx6f BUFx2, no hold buffer
res_tag[96]      -11.6 -> +22.8   +21.0 -> +34.6   +43.6 -> +83.6   68.0 ps (90.9); 155.6 ps (172.3); BUFx4f BUFx3 INVx2
                                                                    BUFx2 BUFx2
res_lower[57]    -4.3 -> +30.8    +2.9 -> +42.6    +45.9 -> +91.6   45.3 ps (61.2); 172.6 ps (202.6); BUFx3 INVx4 BUFx3
                                                                    BUFx2
res_upper[56]    -0.9 -> +14.5    +6.3 -> +26.2    +49.2 -> +75.3   62.6 ps (53.2); 171.1 ps (207.4); INVx4 BUFx4f BUFx2
                                                                    BUFx2, no hold buffer
===============  ===============  ===============  ===============  ===================================================

Worst of each class, flat / sign-off, before -> after:

====================  ==========================  ==========================
Class                 Flat                        Sign-off of the top
====================  ==========================  ==========================
Fill inputs           28.9 -> 27.5                18.5 -> 16.1
Ray and pair inputs   57.1 -> 57.8                46.7 -> 46.4
Scan inputs           150.4 -> 147.1              141.6 -> 137.3
``fill_ready``        -15.2 -> +62.1              45.9 -> 111.5
Result outputs        -11.6 -> +6.6               43.6 -> 67.4
Ready outputs         76.2 -> 87.9                137.3 -> 137.3
Scan outputs          94.2 -> 88.6                149.8 -> 149.7
Ring ports            unchanged                   unchanged
====================  ==========================  ==========================

The inputs did not all keep their slack: the repair's new buffers on the
west edge's outputs took 1.4 ps flat (2.4 ps in sign-off's reading) from
the fill inputs, which are the top's worst paths in sign-off's reading, and
3.3 ps from the scan inputs; the ray and pair inputs gained 0.7 ps. That is
listed here as a cost of the fix, not repaired. The flat reference register
is now ``u_tile_0/u_frame_engine.g_row[2].u_multiplier.product[39]`` (early
423.93 ps), and the top's own ``u_broadcast.g_column[1].spine_frame[36]``
(early 435.69 ps); the means did not move (456.25, 467.94 and 453.78 ps).
The top's port registers lie within 12.9 ps of the mean of all registers.

``make check-flat-timing LEVEL=shell_tester VARIANT=rev4`` on the same
parasitics passed all eight figures: setup +6.64 ps at SS in functional
mode (was -15.16), +555.69 in shift mode, +106.93 and +1361.79 at FF; hold
+25.47 at SS and +9.94 at FF in both modes. Sign-off's slack check of the
top read +16.1 ps setup (was +18.5, the fill inputs) and +9.9 ps hold (was
+12.2); the flow's own report reads +13.8 ps setup and +10.2 ps hold.

The flow's own setup reports
----------------------------

``make timing`` now times each mode with its own constraints at each
corner in a session of its own, as sign-off does (scan enable held low in
functional mode, high in shift mode), and gathers the parts with the worst
figures first (``flow/common/report_timing.tcl``,
``flow/common/timing_modes.py``). It read the same figures as the report
before it on both levels, so neither row came from a mode that does not
exist:

- Top, -8.3 ps: ``fill_ready``, the functional output path above. With the
  fix the top's report reads +13.8 ps and the row goes.
- Tile, -1.6 ps in functional mode at SS: the input paths from ``dsp_ray[88]``,
  ``[90]``, ``[94]`` and ``[95]`` into ``u_frame_engine.multiplier[41]``,
  ``[43]``, ``[72]``, ``[73]`` and four more, real functional paths.
  Sign-off's slack check reads them at +1.2 ps on its own extraction. The
  registers' clock comes 35 ps before the budgets' reference register
  (182.2 against 217.2 ps). The routed repair had stopped at +1.6 ps on
  the same layout: it picks the reference register with both corners
  loaded, nearest the mean at both, and the report and sign-off pick it at
  one corner, where another register stands up to 3 ps later. The trial
  variant ``rev4_repick`` (``flow/shell_tile/rev4_repick.mk``) has the
  repair price every net exactly, price 1% of period at 20% of area, take
  any gain, aim 3 ps past setup and run again after the constraints have
  picked the reference anew: its report read +1.5 ps and sign-off's slack
  check +1.7 ps setup and +0.06 ps hold (the scan inputs). Its views,
  though, moved the top's placement and clock tree (built again on them,
  the top's insertion delay fell from 280 to 501 ps to 235 to 447 ps, its
  global route ahead of detailed routing overflowed by 1,359 tracks
  against 346, and the fill inputs read 6.2 ps at sign-off against 18.5).
  Release 4.0 keeps record 26's tile, and the row stays open with that
  reason.

The stage hash
--------------

A stage was redone when the hash of its inputs changed, but the routed
repair script that the tile's and the top's hooks source through a
variable (``ROUTED_REPAIR_TCL``) was not among them, so a change of that
script left the route stage standing. ``flow/common/stage_hash.py`` now
follows the files that a hook's variables name.

Records of the changed configuration
------------------------------------

The top's fourth base changed, so its record in ``runs/signoff.csv`` was
written again before the release run; the tile's layout did not change (its
final DEF is record 26's) and its record stands. A run with both
``--release`` and ``--record`` is refused by the sign-off command (a
release compares its figures with the record and may not write it): the
first release attempt with both was stopped. ``signoff run
signoff/shell_tester_rev4.toml -j 11 --record`` on the working tree's
layouts at commit ad505dc then passed every check but power, drop, levels
and goals, which read the tile's whole run and stopped because this new
machine had none yet; its record lost the power figure. After ``signoff run
signoff/shell_tile_rev4.toml -j 14`` (SIGNOFF PASS, 28 checks, its record's
20 figures equal, 851 s), ``--only power,ir,levels,goals --record`` on the
same top layout passed power, drop and levels (339.49 mW, 1.57% drop) and
wrote the power figure into the record; its goals check failed there only
because the run measured none of the other figures. The top's record
(commit 82e5d61) thus comes from two runs on one layout: setup +16.102 ps,
hold +9.934 ps, 339.49 mW, cell area 6,755.5 um2, wire 1,419,090 um.

Release 4.0
-----------

Release 4.0 is commit 82e5d61. From a clean clone of it, with an empty
build folder, in one run::

    make signoff SIGNOFF_SET=4.0 SIGNOFF_FLAGS=--release THREADS=8 CPUS=0-7 SIGNOFF_JOBS=12

took 6,299 s (105 min) and ended with ``signoff: every configuration of
the set 4.0 and every check passed``:

- ``shell_tile_rev4``: SIGNOFF PASS, 29 checks passed (the lock among
  them), its record's 20 figures compared and equal: setup +1.227 ps at SS,
  hold +0.315 ps at FF, 23.595 mW, 5,149.2 um2 of cells.
- ``shell_tester_rev4``: SIGNOFF PASS, 31 checks passed, goals and the
  record's 23 items included: setup +16.102 ps, hold +9.934 ps, 339.49 mW
  against the goal of 351.1 mW, static drop 1.57%; DRC took 3,357 s of the
  run.
- Own checks of the tile: scan shift, reset states, figures (utilization
  66.61%, SLVT 27.93%, 99.34% of flops gated, port registers within 6.4 ps
  of the mean at SS) and power ratios (idle 1.69%, partial load 35.1%).
- Own checks of the top: scan shift, reset states, figures (SLVT 25.65% of
  the whole design's 367,174 cells, 97.95% of flops gated, port registers
  within 21.9 ps of the mean at SS against 31.2), power ratios (idle 5.64%,
  partial load 35.44%) and **flat timing at 625 ps**: setup +6.64 ps at SS
  and +106.93 ps at FF in functional mode, +555.69 and +1,361.79 ps in
  shift mode, hold +25.47 ps at SS and +9.94 ps at FF in both modes.
- Floorplan check of the top with spares and ties placed (widest channel
  11.61 um) and spare reach (92.6% of the top's 8,380 registers have every
  spare type within 100 um): passed.

In the same checkout, ``make handoff`` built release 4.0's hand-off of both
levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, the grade's
constraints of each mode and corner, pin order and power table), and
``make picture-routed LEVEL=shell_tester VARIANT=rev4`` drew
``doc/images/shell_tester_rev4_routed.png``. Excerpts of both runs and
their own checks are in ``runs/signoff/shell_tile_rev4.txt`` and
``runs/signoff/shell_tester_rev4.txt``. The energy per pair at one pair a
cycle is 212.2 pJ (339.49 mW times 0.625 ns), the latency 34 cycles,
21.25 ns.

CI
--

``.ci/run`` passed on a clean checkout of 82e5d61 with an empty HOME and an
empty build folder in 2,778 s (46 min 18 s), pinned to cores 0 to 7
(``THREADS=8 CPUS=0-7 SIGNOFF_JOBS=8``) with nothing else on them, over
its 30-minute aim; record 26's run at db60e86 took 22 min 34 s. From the
folders' times, the function steps took about 13 minutes, the layout of
the fourth bases with their timing reports about 13 and the early sign-off
runs, the checks and the ECO tests about 20. The split of the added time
was not measured further.

Not run
-------

- ``make signoff SIGNOFF_SET=all`` at the release commit from an empty
  build folder: the older releases' sign-off runs (release 1.0's tile and
  top, ECO 1 on release 1.0, the second base and ECO 1 in metal on it, the
  third bases) did not run in this work. What ran instead is a build
  without sign-off, at commit ad505dc, whose scripts and settings are those
  of the release commit (the commit between changes ``runs/signoff.csv``
  alone), from an empty build folder, on four cores: ``make gds`` and
  ``make views`` of release 1.0's tile and top, ``make eco ECO=eco1``,
  ``make gds LEVEL=shell_tester VARIANT=rev2``, ``make eco ECO=eco1
  ECO_BASE=rev2`` and ``make views`` of both third bases all ended without
  error, in 34 minutes. Release 3.0's commit 2ce23c0 was then built beside
  it from an empty build folder (release 1.0's tile and the third bases of
  the tile and the top): the final DEFs of release 1.0's tile, the tile's
  third base and the top's third base are byte for byte those built at
  ad505dc, and release 1.0's tile and top built at ad505dc equal those
  built at 2d2cea4. Those layouts' sign-off figures are therefore the
  recorded ones unless the sign-off command reads them differently; that is
  not shown until the sets run.
- A whole sign-off run of the trial tile ``rev4_repick``: only the slack
  check ran on it.
- The top with the trial tile: only its flow, its slack check and the flat
  check ran on it.
