Reach of the second base's spares, and a trial ECO through the spine band
=========================================================================

Spare reach
-----------

The comparison takes a spare for a gate only within 100 um of every pin of
the gate's nets (``ECO_SPARE_REACH``). Until now no count showed which of
the top's registers a spare of each type reaches. ``scripts/spare_reach.py``
reads the second base's final netlist and DEF with the comparison's own
readers and its rule for a free spare, and measures from each register's
place (the place that the comparison takes for its D pin) to the nearest
free spare of each type, by the comparison's Manhattan distance between
instance places. The tiles' registers are inside their macros and are not
counted. The run was::

    make spare-reach CPUS=12-14

on commit 4f41d88 (the script of 36faf02), over ``build/flow/shell_tester/results/asap7/shell_tester/rev2/6_final.v``
and ``6_final.def``, in 5 s::

    spare_reach: 143 free spares of 12 types, 22 INVx2, 11 BUFx4, 11 NAND2x1, 11 NOR2x1, 11 AND2x2, 11 OR2x2, 11 XOR2x1, 11 AO21x1, 11 OA21x2, 11 AO22x1, 11 AO221x1, 11 AO33x2
    spare_reach: 8380 registers in 13 units
    ...
    spare_reach: 8192 of 8380 registers (97.8%) have every type within 100 um

A module holds 13 gates of 12 types, because it carries two inverters. The
table (``build/checks/rev2/spare_reach.tsv``) gives a share for each type.
The types of one module stand a few microns apart in its row, so the shares
of one unit differ by up to 3.5 points. Below, "every type" is the share of
registers that have a free spare of each of the 12 types within reach, and
"farthest" is the distance from the unit's farthest register to its nearest
free spare.

=====================  =========  ==========  ================  ==========
Unit                   Registers  Every type  Range over types  Farthest
                                  (%)         (%)               (um)
=====================  =========  ==========  ================  ==========
u_rotation_crossbar    2,112      100.0       100.0             95.2
u_broadcast            1,764      93.4        94.0 to 95.3      136.0
u_result_edge          1,224      95.2        95.2 to 95.3      147.9
u_frame_store          845        99.8        99.8 to 99.9      107.9
u_input_stage          720        100.0       100.0             90.7
u_control_ring         655        100.0       100.0             64.8
u_event_counters       522        99.6        99.6 to 99.8      100.2
u_height_schedule      304        100.0       100.0             71.2
u_pair_scheduler       141        96.5        96.5 to 100.0     97.9
u_config_port          71         100.0       100.0             36.5
tile_rst_n (top)       8          87.5        87.5              112.3
u_core_reset           7          100.0       100.0             88.6
u_ring_reset           7          57.1        57.1              157.0
all                    8,380      97.8        98.0 to 98.2
=====================  =========  ==========  ================  ==========

Of the 188 registers that miss some type, 134 have no spare of any type
within reach, by a listing of the same DEF: 70 of column 3's spine copy
(x = 335 to 404 um), 58 of the result edge (35 of channel 0 over the north
tiles, 20 of channels 1, 2, 4 and 5, and 3 of res_valid), 3 of the ring's
reset synchronizer near the north pins, one tile reset, one event counter
bit and one ray buffer word bit. The other 54 reach some types only. A
change that lands on these registers is an all-layer ECO, or needs a new
base.

The share is an upper bound for a change of one gate. The comparison also
needs every input net of the gate within reach, and a cone of two gates of
one type needs two modules within reach, because a module has one gate of
each type (two inverters).

The script stops instead of printing zeros. Each of these runs exited
with status 2 (``make spare-reach`` with the option shown)::

    SPARE_REACH_BASE=rev9      spare_reach: missing file build/flow/shell_tester/results/asap7/shell_tester/rev9/6_final.v
    ECO_SPARES=extra_*         spare_reach: no free spare matches extra_*
    SPARE_REACH_BASE=garbled   spare_reach: .../garbled/6_final.v: cannot read statement SDFHx1_ASAP7_75t_L \u_broadcast garbled(...

The last one read a copy of the final netlist with one statement broken.
The scratch copies were removed afterwards.

Trial ECO through the spine band
--------------------------------

The band under and south of the header pair (x = 230 to 290 um) holds the
global route's overflow (records 13 and 15), and no metal-only change had
been routed through it. This trial is a test only. It is not released, not
part of ``make signoff`` and not run in CI.

The change (``eco/band_trial/01-rtl-tile6-select-in-reset.patch``) makes
tile 6's crossbar select (``u_rotation_crossbar.source[6]``) load tile 6's
own bank while the core is in reset. Synthesis of the patched copy shows a
difference in bit 2 alone, because the rotation count is already cleared in
reset and bits 0 and 1 already take the values of bank 6 then. It was made on
the second base with the release's scripts::

    make eco-sources ECO=band_trial LEVEL=shell_tester
    make eco-finish ECO=band_trial ECO_BASE=rev2 LEVEL=shell_tester THREADS=3 CPUS=12-14

The whole run took 36 s. The comparison mapped the new gate onto the middle
crossbar module, 11.8 um from the register::

    Endpoints changed: 1
      register u_rotation_crossbar.source[6][2] D: cone of 4 leaves in the new netlist
    Nets of the start reused as cone inputs: 2
      net16293
      net17890
    Endpoint pins moved: 1
      u_rotation_crossbar.source[6][2]$_DFF_P_/D: net17890 -> band_trial_net_0
    Spare cells used: 1
      spare_crossbar_middle_6 OR2x2_ASAP7_75t_L at (291.924, 103.950) um for band_trial_cell_0 (copy of _34271_ OR2x2_ASAP7_75t_L)

The OR2 takes the old next state (``net17890``) and the inverted core reset
(``net16293``). The apply script's log
(``build/flow/shell_tester/logs/asap7/shell_tester/rev2_band_trial/eco.log``)::

    eco: 0 cells to add, 1 spares to wire, 1 endpoint pins to move, 0 cells to remove
    eco: moved endpoints, setup slack 47.7 ps, hold slack 89.8 ps
    eco: 4 nets to route again
    eco: 0 start cells moved
    eco: 0 cells added, 0 removed, 207471 fill cells in place

The new branch of the reset net runs from its NOR2 loads at x = 232 um east
to the spare at x = 292 um, at y = 103 to 105 um on M2, M4 and M6, straight
through the overflowing band. The router also changed most of the net's old
wires (41 of its 57 wire entries in the DEF differ), although the script
kept them. The old next-state net now runs from its buffer at
(259.1, 168.8) um east on M6 and then south on M5 and M7 to the spare. The detailed
router's markers by iteration, from the same log:

=========  =======
Iteration  Markers
=========  =======
0          6
1          1
2          3
3          0
=========  =======

The sign-off command judged the layout's start and size::

    signoff run eco/band_trial/trial.toml --only frozen,goals --out build/signoff/band_trial

    PASS  frozen       7 of 7 items passed, 104 s
    ERROR goals        4 of 7 items passed, 0 s

The frozen check kept ports, pins, pin order, outline, placement, base
layers and clock tree. The goals of the change passed: cells added,
removed and moved 0, and 10 nets rerouted against the bound of 20. The
other three goals (pair rate, latency and die area) come from the locked
limits and need the bench and size checks, which ``--only`` left out, so
they are errors of this partial run and not misses. The DEF differs from the
second base's in the 4 touched nets (``band_trial_net_0``, ``net16293``,
``net17890``, ``spare_crossbar_middle_tie_0_low``) and in 6 neighbours that
the router moved (``_19345_``, ``net14500``, ``net19161``, ``net22267``,
``net22328``, ``net22382``).

=========================  ============  ============
Figure (ECO script, ps)    Second base   Trial
=========================  ============  ============
setup at SS                +28.8         +28.8
hold at SS                 +13.6         +13.6
setup at FF                +160.6        +160.6
hold at FF                 +5.6          +5.6
moved endpoint, setup                    +47.7
moved endpoint, hold                     +89.8
=========================  ============  ============

A metal-only change of one gate can therefore be routed through the band
on this base. The router needed four passes and moved 6 nets that the change
did not touch. ECO 1's apply log in the same build folder, in the north
band, counts 9, 2 and 0 markers over three passes, and ECO 1 also moved 6
untouched nets (record 14).

Two weaknesses came up. First, the comparison's reach rule measured the old
next-state net by its nearest pin in the base, which was the register's D
pin at 11.8 um. That pin leaves the net, and the net's remaining pin (its
buffer) stands 97.6 um from the spare, just inside the reach. A longer
distance would pass the rule in the same way. Second, the single steps of
the ECO flow read the level's source list, so ``make eco-finish`` without
``LEVEL=shell_tester`` would have synthesized the patched copy from the
tile's sources. ``eco-synth`` now stops in that case, and it was seen to
stop once.

Run again with the script of release 2.0, which connects a kept net's new
pin only after the global route (record 19), the trial rerouted only its 4
touched nets, and the router needed eight passes (2, 2, 2, 2, 2, 9, 0 and 0
markers). The reset net's old wires then stayed in place.

Not checked
-----------

The trial's bench, equivalence, timing and electrical sign-off, DRC and
GDS were not run, so the sign-off slack and the slew of the longer
next-state net are not known. The ECO script's slack is the only timing
figure. Only one change through the band was tried. The spare reach was
measured from register places only, not from the pins of each register's
fan-in, and on the second base alone.
