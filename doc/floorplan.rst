Floorplan, power and clocking
=============================

The shell tester is a rectangle of 470.0 by 313.2 um (1.50:1), long side
east-west. Eight copies of the hardened tile stand in two rows of four, and
the spine between the rows holds the eleven SRAMs and the top's datapath, so
that the broadcast and the crossbar never cross a tile. The north row is
placed R0 and the south row MX, so every tile's input edge faces the spine.
Requests enter on the west edge and results leave on the east edge. The
scripts that draw all of this are ``flow/shell_tile/floorplan.py`` and
``flow/shell_tester/floorplan.py``. They find the tiles and SRAMs in the
netlist by their masters and take every size from the LEF views, so the
figures below follow the design when it changes.

::

                   north: clk, resets, ring, scan
   +------+--------+--+--------+--+--------+--+--------+------+
   |      |  T0    |  |  T1    |  |  T2    |  |  T3    |      |
   |input |--------+--+--------+--+--------+--+--------+result|
   |stage | H0 H1  H2 H3   ray   hdr0 hdr1  H4 H5  H6 H7 |edge |
   |      |--------+--+--------+--+--------+--+--------+      |
   |      |  T4    |  |  T5    |  |  T6    |  |  T7    |      |
   +------+--------+--+--------+--+--------+--+--------+------+
   west: rays, pairs, fills                    east: results

Tile
----

The tile's outline is derived from its synthesized netlist so that the
routed tile sits at the 68% utilization of the requirements:

======================================  ===================================
Term                                    Value (current netlist)
======================================  ===================================
synthesized cell area A                 4,515 um2, 4,574 flops
scan growth, 0.073 um2 a flop           334 um2
layout growth g (tree, repair, hold)    7%, as the routed tile measured
taps                                    about 1,160 of 0.029 um2
target utilization                      67.5%
core                                    (A + scan) (1 + g) + taps, over 0.675
======================================  ===================================

The core's height is held at the frozen outline's 326 rows, with two rows
of margin for the pins, so the die is 89.1 um high, and the core's width
follows from the area, snapped to the site grid (run record 09). On the
layout of release 1.0 this gives a die of 89.478 by 89.1 um, and the routed
tile came to 67.8% (run record 10). The plan's 71 by 71 um assumed 3,400 um2 of
cells; the frame engine's three 25 by 25 bit multipliers alone take about
14,900 cells, so the measured tile is larger.

The tile's pins are placed by ``flow/shell_tile/pins.tcl``:

=================================  ===========  ==============================
Pins                               Edge         Layers
=================================  ===========  ==============================
dsp_*, lane_enable, hgt_*          south        M3, M5 (574 pins)
clk, rst_n                         south, at    M3, M5
                                   the middle
res_*                              east         M2, M4
scan_*                             north        M3, M5
=================================  ===========  ==============================

The tile routes on M1 to M5. Its supply follows the rows on M1 and M2, and
straps on M5 at a 5.4 um pitch are the block's supply pins, which the top
joins from above.

Port budgets of the tile
^^^^^^^^^^^^^^^^^^^^^^^^

Every tile input goes into a register right behind the pin, and every
output comes from one. The top registers each signal that it sends to a tile
and each one that it receives. Of the 680 ps period, 480 ps are given to the
outside of the tile, for the top's register, its wires and repeaters across
up to 100 um of spine or, for results, east over up to three tiles. The
remaining 200 ps cover the tile's edge buffer, a short wire and the setup or
clock-to-output of its port register, plus the 34 ps of allowed port
register skew. The least input delay is 25 ps, the clock-to-output of the
top's launching register at FF after the early derate. Both count from the
mean clock arrival, as the top's budgets do.

Top
---

The die's height is the sum of two tile rows, the spine bands and the
SRAMs, and its width follows from the 1.5:1 outline:

==============================  ==========  ====================================
Term                            Value       Reason
==============================  ==========  ====================================
tile rows                       2 x 89.1    the tile's outline
south spine band                26 um       every SRAM's read port faces south,
                                            and the crossbar's 1,024 bank bits,
                                            the fill data and the spine copies
                                            cross the spine in the bands
SRAMs                           84 um       fakeram_256x128 stood upright
north spine band                20 um
core margin                     2.16 um     one macro grid step
die                             470.0 x     height from the rows, width from
                                313.2 um    the 1.5:1 outline
tile column pitch               100.66 um   tile width plus the channel
channel between tiles           11.6 um     at most 12 um, on the macro grid
side strips                     37 um       input stage west, result edge east
==============================  ==========  ====================================

The SRAMs stand in facing pairs (one MY, one R0) with their pin edges toward
a shared logic channel of 10.1 um, which holds their write data and hold
buffers. Height banks 0 to 3 sit in the west half and 4 to 7 in the east
half. The ray buffer and the two header banks sit in the middle of the
spine, because the spine register that they feed must reach all eight
tiles; at the west end, next to the input stage, setup repair left -126 ps
(run record 03). Each column of two tiles has its own copy of the spine
register.

The top routes signals on M2 to M7. The result buses run east over the tiles
of their own row on M6 and M7.

Pins
^^^^

======================================  =========  ========
Ports                                   Edge       Layers
======================================  =========  ========
ray_*, pair_*, fill_*                   west       M4, M6
res_*                                   east       M4, M6
clk, rst_n, ring_*, scan_*              north      M5, M7
======================================  =========  ========

The pin order on every edge is written by ``make check-figures`` to
``build/checks/LEVEL/pin_order.txt`` and is part of the hand-off.

Power grid and static drop
--------------------------

The static-drop limit of 3% per rail is shared between the levels, because
their drops add: 1% inside the tile and 2% at the top, which is 14 mV of the
0.7 V supply. The top draws about 325 mW at TT. The eight tiles take 179 mW
of it (22.35 mW each, from the tile's own run), the SRAMs 38.5 mW (3.5 mW
each, read every cycle) and the top's own cells the rest, so the die carries
about 2.2 W/mm2, or 3.2 A/mm2 on each rail.

===========  ===========================================================
Layer        Top grid
===========  ===========================================================
M1, M2       rails along the rows
M5           straps 0.216 um wide at a 5.4 um pitch, and 0.12 um wide at
             2.16 um over the SRAMs, joined to their M4 pins
M8           straps 0.8 um wide at a 2.7 um pitch
M9           straps 1.6 um wide at a 5.4 um pitch, the block's supply pins
vias         M5 to M8 stacks two cuts tall in the core (two cuts wide) and
             over the SRAMs (one wide), six cuts tall onto the tiles' M5
             straps
===========  ===========================================================

The M8 and M9 straps of each rail cover 30% of their layer, so each rail's
mesh has about 1.4 ohm a square in either direction. Most of the drop lies
below the mesh, in the stacks from M8 to M5, along M5 and in the rails. The
M8 straps are half the width of the M9 straps at half their pitch, which
keeps the mesh's resistance and doubles the number of stacks to M5. A core
stack stays two cuts tall, because each stack closes the M6 tracks that it
stands on and M6 carries the spine's east-west buses. The wider M5 straps
take a second column of cuts instead, and they are 5.4 um apart so that
every row stub between two SRAM pairs (16 um long) is fed near both of its
ends. Over the tiles M6 carries only the result buses, so the stacks onto
the tiles' 0.12 um M5 pins are six cuts tall. The tiles' current reaches the
top through those pins alone, and sign-off's analysis draws it from the
middle of each tile.

Supply bumps stand in rows 27 um apart, VDD and VSS alternating along each
row and swapping places from one row to the next. Each bump is a 16 um pad
inside the die that joins the three M9 straps of its own net under it, and
the sign-off configuration names those straps under each pad as the feed
points of the drop analysis. The integration notes give the bump centres.
With rows 54 um apart the same grid read 1.97% on VDD, too close to the limit
to hold once the top's netlist changes. With this grid and bump plan
sign-off reads a static drop of 1.58% (11.1 mV) on VDD and 1.46% (10.2 mV)
on VSS at TT, both worst at a tile.

Clocks
------

``clk`` enters each tile at the middle of its spine edge. The tile's tree is
built with a skew bound of 30 ps and clock wires on M5, and its root clock
gate stays where placement put it; the mean insertion is about 240 ps at SS.
Every register at a tile port lies within 9 ps of the mean arrival. At the
top, the tree is balanced against the tiles' insertion delay that their
timing views give. The SRAMs' clock pins are taken off the macro tree before
the tree is built and each gets its own buffer beside a leaf buffer of the
register tree, because two SRAM pins on one leaf gave 163 ps of clock slew and
76 ps of port skew.

Second base
-----------

The second base of the top (layout variant ``rev2``, ``make ... LEVEL=shell_tester VARIANT=rev2``) lays out
release 1.0's synthesized netlist again, with the same tile, outline, ports and pin shapes, so that the parent
places it without any change. The pins are not placed by the io placer. ``flow/shell_tester/hold_pins.tcl`` gives
every signal port the rectangle that it has in release 1.0's final DEF, and the sign-off configuration's
``[frozen]`` table holds ports, pins, pin order and outline to that DEF. The base adds spare gates, and its spine
band keeps release 1.0's floorplan, both described below.

Spare modules
^^^^^^^^^^^^^

A later change in the top's logic must not need new cells, so that it can be made in metal and vias alone. The
second base therefore carries spare gates in modules of 13, chosen so that the usual fixes map onto them:

=========  =====  ==========================================================
Cell       Count  Fix that it takes
=========  =====  ==========================================================
INVx2      2      an inverted term, the complement of a mux select
BUFx4      1      a repeater on a rerouted net, or a hold delay
NAND2x1    1      an added term
NOR2x1     1      an added term
AND2x2     1      an added term
OR2x2      1      an added term
XOR2x1     1      an inversion under control
AO21x1     1      an AND-OR of three inputs
OA21x2     1      an OR-AND of three inputs
AO22x1     1      a two-way mux, with one inverter for the select
AO221x1    1      a mux with an added term
AO33x2     1      an AND-OR of two three-input terms (the gate of ECO 1)
=========  =====  ==========================================================

All cells are LVT. The 34 inputs of a module are tied low through three TIELOx1 cells of the module, at most 12
inputs each, and every gate has all its inputs on one tie, so that taking a spare touches one tie net. The
outputs are left open. A module is 5.0 um of gates and 0.5 um of tie cells in one row, with one free site between
cells, and takes 1.5 um2.

The modules are placed where the top's own logic lies, because a change lands in the unit that it fixes and a
spare far away adds wire delay to its path. Every anchor is derived by ``flow/shell_tester/spares.tcl`` from the
tiles and SRAMs, which it finds by their masters:

=================  =======  ====================================================  ===========================
Cluster            Modules  Anchor                                                Units it serves
=================  =======  ====================================================  ===========================
control            2        north band, over the ray buffer's centre              control ring, pair
                                                                                  scheduler and the tiles'
                                                                                  gate enables, configuration
                                                                                  port, event counters,
                                                                                  height schedule
frame              1        between the ray buffer and the header pair            frame engine (fills, ray
                                                                                  buffer, header reads)
spine_west         1        SRAM gap between height pairs 0-1 and 2-3             spine copies of columns 0
                                                                                  and 1
spine_east         1        SRAM gap between the header pair and height pair 4-5  spine copies of columns 2
                                                                                  and 3
crossbar_west      1        south band, under height banks 0 to 3                 crossbar selects and bank
                                                                                  registers, west
crossbar_middle    1        south band, under the gap east of the header pair     crossbar tile registers
crossbar_east      1        south band, under height banks 4 to 7                 crossbar selects and bank
                                                                                  registers, east
result_north       1        east strip, beside the north tile row                 result edge, channels 0-3
result_south       1        east strip, beside the south tile row                 result edge, channels 4-7
input              1        west strip, at the SRAM row's centre                  input stage
=================  =======  ====================================================  ===========================

The control cluster has two modules, because the ring, the scheduler and the gate enables hold most of the
top's control state. The middle crossbar module stands east of the header pair and not under it, because the
crossbar's east-west traffic fills the column under the header pair (see below). In all there are 143 spare gates
and 33 tie cells, 16.4 um2, which is 0.2% of the top's own placed cell area (about 7,600 um2, tiles and SRAMs
left out). They are placed right after the power grid, ahead of the function's cells, on free sites of the row
nearest each anchor, and fixed (``FIXED`` in the DEF), so that placement, legalization and the tree builder work
around them. Every spare and tie cell and every tie net is marked dont_touch, so that no repair sizes, buffers or
removes them.

A spare serves a change within about 100 um of it. Beyond that, an x1 spare's output slew at SS nears the 320 ps
limit, and on a path near the clock the added wire alone takes the margin, so the ECO flow takes no spare farther
than 100 um from any pin of the gate's nets (``doc/eco.rst``).

The spares are named so that a script finds them by query: ``spare_CLUSTER_N`` for a gate and
``spare_CLUSTER_tie_N`` for a tie cell, whose net is ``spare_CLUSTER_tie_N_low``. A spare is free while its inputs
are all on tie nets and its output is open. There are no spare flip-flops and no tie-high cells. A spare flop would
need a clock from the tree and a place in a scan chain, and a change that needs a new register, or an input held
high, is made as an all-layer ECO. The spares have no clock or scan pin, so they are outside every clock tree and
scan chain. Their leakage is part of the power figures, and the figures of ``make checks`` count them apart from
the function's cells. ``make check-floorplan`` checks on the variant that the 143 gates are placed and fixed, each
with its inputs on one tie net of the spares and its output open.

The tile carries no spares. It sits at 68% utilization inside its held outline and its setup closes by 6.3 ps,
so a change inside the tile cannot be made in metal alone (see the integration notes).

Reach of the spares
^^^^^^^^^^^^^^^^^^^

``make spare-reach`` shows which of the top's registers the spare set
serves. For each unit it counts the registers and the share of them that
have a free spare of each type within the ECO's 100 um. It reads the final
netlist and DEF with the comparison's own readers, takes a spare as free by
the comparison's rule, and measures as the comparison does, from the
register's place (which stands for its D pin) to the spare's place, in
Manhattan distance. The tiles' registers are inside their macros and are
not counted. On the second base's final layout (run record 18) 97.8% of the
8,380 registers have every one of the 12 types within reach:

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

"Farthest" is the distance from the unit's farthest register to its nearest
free spare. The registers out of reach lie mainly in column 3's spine copy
east of x = 335 um and in the result edge's channel 0 over the north tiles.
A change there is made as an all-layer ECO. Note that the figure is an upper
bound for a change of one gate, because the comparison also needs every
input net of the gate within reach, and two gates of one type need two
modules within reach.

The spine band
^^^^^^^^^^^^^^

The second base keeps release 1.0's macro places, bands and placement settings. Its last global route ahead of
detailed routing ends with 495 tracks over the adjusted capacity (release 1.0: 521), almost all on M6, and every
edge still has free tracks against its raw capacity, so the detailed router finishes with no violation. The plan
asks for no overflow there, and this is open (run record 13).

The overflow sits in the column under and south of the header pair (x = 230 to 290 um), in the south band, over
the bottom of the SRAM row and over the west half of tile 6. It is the crossbar's east-west traffic, not mainly
the spine copies:

- The crossbar's mux logic for all eight tiles lies between x = 180 and 310 um, and its bank registers sit at the
  SRAMs' read ports on their south ends, so most of the crossing runs in the south half of the spine.
- About 2,800 to 3,150 horizontal nets cross each line from x = 230 to 280 um, 1,450 to 1,600 of them south of
  the SRAM row's middle and about 650 north of it.
- Any line between height bank 3 and height bank 4 carries the 1,024 bank bits, wherever the muxes stand,
  because single gates of the netlist take bits of east and west banks together.
- Over the header pair and over tile 6 only M6 runs east-west, and the supply via stacks cut its capacity to one
  to seven tracks on some edges.

Seven changes of the floorplan and three of the supply grid's stacks in that column were judged at global route,
each with the same synthesis and tile (run records 13 and 15). None brought the figure down. The global router
ends its rounds once no edge is short of raw tracks, so the figure is the reserve still in use at that moment, and
opening the tightest M6 edges made it stop earlier with more of the reserve in use. The header pair out of the
crossing is not tried, because it cost 126 ps of setup when it stood at the west end (run record 03).

A metal-only change can be routed through the band. A trial change of tile 6's crossbar select took one spare OR2
of the middle crossbar module, and its new wires cross x = 232 to 292 um in the south band. The router ended with
no marker, the start stayed frozen and 10 nets were rerouted (run record 18). The trial is not released.

Third bases
-----------

Release 3.0 lays out both levels a third time for power (layout variant ``rev3``, ``make ... VARIANT=rev3``),
with release 2.0's function, the same clock and release 1.0's abstracts. The tile's third base starts from release
1.0's synthesis, so its outline, ports and pin order come out as released. The top's third base synthesizes ECO 1's
patched copy of the RTL, holds release 1.0's pin shapes as the second base does, places the tile's third base in
the same sites, and carries the second base's eleven spare modules, each with a tie-high cell (``SPARE_TIE_HIGH``)
beside its tie-low cells. Both configurations hold ports, pins, pin order and outline to release 1.0's routed DEF
of their level.

The layout steps of the third bases price power beside area and period, and the top's hold repair may use the
kit's delay cells. Where a step may spend slack beyond its target on power is set by level, because the tile's
timing view states its period without the credit for the clock path that launch and capture share. The tile
spends slack in placement alone, which keeps the view's period at 678.7 ps. The top spends it in every step,
downsizes cells off the critical paths after global routing, routes every net again ahead of detailed routing and
repairs the routed layout's timing on extracted parasitics. The attempts behind these settings and their figures
are in run record 22.

With the reach rule of the third base's comparison, 93.4% of the top's 8,380 registers have a free spare of every
type within 100 um (``make spare-reach SPARE_REACH_BASE=rev3``). The same rule gives 94.8% on the second base.
