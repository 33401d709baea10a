Integration notes
=================

The shell tester is delivered as one hard macro, ``shell_tester``, 470.016
by 313.2 um, with the eight tiles and eleven SRAMs inside it. You place six
of them in the GPU, one in each ray unit. This guide tells you what you
receive, how to place and feed the macro, and how to read its clocks, port
budgets, control ring and scan chains. The ports and their behaviour are
specified in the interface description (``doc/interface.rst``).

=========  =======================================================
Release    4.1, the 1.6 GHz grade
Commit     a13ebae
Layout     the fourth base of the tile, and the fourth base of the
           top after ECO 2 (``shell_tester_rev4_eco2``), both built
           by ``make signoff SIGNOFF_SET=4.1 SIGNOFF_FLAGS=--release``
           from a clean checkout of that commit
Sign-off   SIGNOFF PASS at both levels in that run: the tile
           +1.2 ps setup and +0.3 ps hold, the top +16.1 ps setup
           and +9.9 ps hold, 339.50 mW at full load, 1.57% static
           drop in the top (run record 32)
=========  =======================================================

Releases 1.0 to 4.0 carry two faults of the clock-domain crossings, which
release 4.1 mends. After a core reset that meets a ring update, pairs can
run with settings that the ring had already replaced, and no status shows
it. After a ring reset, a capture can read counts as old as the ring reset
was long. Take release 4.1; the interface description gives its behaviour
(Configuration crossing).

The RTL was frozen at commit b1d8831, after the first full pass of both
levels, and ``rtl/`` is release 1.0's. Changes to the released design are
made as ECOs on a routed top (``doc/eco.rst``). Release 4.1 is release
4.0 with ECO 2 made on its routed top.

Speed grades
------------

Two grades share the same function, ports, pin shapes, outline and the
budgets of the request and result ports in ps. Each figure below comes from
the release run of the release named.

=========  ==========  ===========  ================  ===============  ==============  =========================
Grade      Clock (SS)  Scan budget  Latency           Full-load power  Energy a pair   Built by
=========  ==========  ===========  ================  ===============  ==============  =========================
1.47 GHz   680 ps      34 ps        34 cycles, 23.1   312.07 mW        212.2 pJ        release 3.0 (2ce23c0),
                                    ns                                                 ``make signoff
                                                                                       SIGNOFF_SET=3.0``
1.6 GHz    625 ps      31.25 ps     34 cycles, 21.3   339.50 mW        212.2 pJ        release 4.1 (a13ebae),
                                    ns                                                 ``make signoff
                                                                                       SIGNOFF_SET=4.1``
=========  ==========  ===========  ================  ===============  ==============  =========================

The scan budget is that of the scan ports in func mode, 5% of the period.
The shift mode stays at 200 MHz and the ring clock at 100 MHz in both. The
1.6 GHz grade's functional constraints take the period from
``CORE_PERIOD_PS`` (``flow/constraints/*_func_grade.sdc``). ``make handoff``
hands off release 4.1 with them by default; ``HANDOFF_RELEASE=4.0`` hands
off release 4.0 and ``HANDOFF_RELEASE=3.0`` release 3.0. No release of the
1.47 GHz grade has ECO 2. The clock insertion delays are under Clocks and
resets.

Changes in release 4.1
----------------------

Release 4.1 mends the two handshakes between ``ring_clk`` and ``clk``. The
configuration crossing is a two-phase handshake whose core side no reset
cuts, and a ring reset holds the snapshot acknowledge high. The ports, the
latency, the port budgets and the ring's field map are release 4.0's. The
figures of the crossing are in the interface description (Field map and
Configuration crossing).

ECO 2 was made on release 4.0's routed top: new logic cones for 144
endpoints (registers on both sides of the handshakes and two clock gates)
were placed and routed beside the old ones, and the old cones' gates that
then drove nothing were removed. No cell of release 4.0 moved,
and the ports, pins, pin order, outline and clock tree are release 4.0's.
Take again every view of the top (``shell_tester``): its GDS, LEF, Liberty,
netlist, parasitics, constraints and power table. The tile and its views
are release 4.0's.

Changes in release 4.0
^^^^^^^^^^^^^^^^^^^^^^

Release 4.0 is the 1.6 GHz grade of release 3.0's function. The tile's RTL
is synthesized again aimed at 625 ps, the top again from ECO 1's patched
sources, and both levels are laid out a fourth time (the fourth bases,
``VARIANT=rev4``) in release 1.0's outline with its ports, pin shapes and
pin order, so your floorplan, pin access and power feed need no change.
Take again every view of both levels, and time the macro at 625 ps with the
grade's constraints. The tile's slow view states a minimum period of
619.8 ps, 5.2 ps inside 625 ps. The top times its outputs' setup in its
routed repair as the flat reading of the whole macro counts it, so that the
project's flat timing of the hierarchy passes at 625 ps (run record 27).
The top keeps the eleven spare modules, each with a tie-high cell.

Changes in release 3.0
^^^^^^^^^^^^^^^^^^^^^^

Release 3.0 has release 2.0's function, ECO 1 included, and draws less
power at the same clock. Both levels are laid out a third time (the third
bases, ``doc/floorplan.rst``), with power priced in placement and repair.
The top is synthesized again from ECO 1's patched sources. The macro's
outline, ports, pin shapes and pin order are release 1.0's, and so are the
tile's, so your floorplan, pin access and power feed need no change. Take
again every view of both levels: GDS, LEF, Liberty, netlist, parasitics,
constraints and power table. The tile's timing views state a minimum period
of 678.7 ps at SS, against release 1.0's 660.1 ps, so the macro still meets
680 ps with 1.3 ps to spare there. The top keeps the second base's eleven
spare modules, each now with a tie-high cell, so that a metal-only change
can also hold an input at 1 (``doc/eco.rst``).

Release 2.0 (commit 677d970) stays buildable. ``make signoff
SIGNOFF_SET=all`` still builds and signs off its configurations, and ``make
handoff HANDOFF_RELEASE=2.0`` hands it off.

Changes in release 2.0
^^^^^^^^^^^^^^^^^^^^^^

Release 2.0 has the function of release 1.1: after a ring reset the default
level is 2. Its top is a second layout (the second base) of release 1.0's
synthesized netlist, with 143 spare gates in eleven modules near the top's
units, and ECO 1 is made on it in metal and vias alone. The tile, its views
and the macro's outline, ports, pin shapes and pin order are release 1.0's,
so your floorplan, pin access and power feed need no change. Take again
every view of the top (``shell_tester``): its GDS, LEF, Liberty, netlist,
parasitics, constraints and power table, because the top's cells and wires
are placed and routed anew. The top's LEF is written from the new layout
and has the same outline and pins.

The spares let the next change in the top's logic keep every mask below
the metal layers. A change that needs a new register, a gate type that the
spare set lacks, or more gates than the nearest cluster holds is still an
all-layer ECO (``doc/eco.rst``). A change inside the tile cannot be made in
metal alone, because the tile has no spares. It sits at 68% utilization in
its held outline and closes setup by 6.3 ps. Four spare modules would take
about 6 um2 (0.1% of the tile's cell area) and fit, but adding them is a new
layout of the tile, with new views, and the top's GDS merge and sign-off run
again.

Release 1.1 (commit 7b289e7) stays buildable. ``make signoff
SIGNOFF_SET=all`` still builds and signs off its ECO'd top, and ``make
handoff HANDOFF_RELEASE=1.1`` hands it off. The clock insertion, port-register spread and static drop below were
measured on release 1.0's layout. Release 2.0's figures are in the README's
table.

Changes in release 1.1
^^^^^^^^^^^^^^^^^^^^^^

Release 1.1 changes one reset value. After a ring reset, the ring's default
level is 2 (16 subtriangles) in place of 3, so a header with level code 0
takes level 2 until the ring writes another default. A default of 0 written
through the ring is still taken as 3, and a core reset alone still keeps
the ring's settings. Release 1.0 is commit 5bceb41.

The change was made as ECO 1 on release 1.0's routed top: one gate was
added and one removed near the ring's holding registers, and twelve nets
were routed again. No other cell moved, and the ports, pins, pin order,
outline and clock tree are those of release 1.0. Take again every view of
the top (``shell_tester``): its GDS, LEF, Liberty, netlist, parasitics,
constraints and power table. The top's timing views are written again
from the ECO'd layout, and some of their tables differ from release 1.0's
(at the clock, reset, ring, scan and ``pair_valid`` pins). The sign-off
slack of the top did not change. The tile is unchanged, and its views are
those of release 1.0.

The clock insertion, port-register spread and static drop that the sections
below give were measured on release 1.0's layout. Release 1.1's sign-off and
own checks gave the same figures for the ECO'd top.

What you receive
----------------

``make handoff`` runs after ``make signoff`` has built the release's
levels. It rebuilds nothing, and takes release 4.1: the tile's fourth base
and the top's fourth base after ECO 2, with the 1.6 GHz grade's functional
constraints and the power table of the ECO'd top's own checks
(``HANDOFF_RELEASE=4.0`` gives release 4.0's fourth bases, ``3.0`` release
3.0's third bases, ``2.0`` release 2.0's, ``1.1`` release 1.1's and ``1.0``
release 1.0's). It copies each level's views into ``build/handoff/LEVEL``,
writes the constraints and the pin order, and stops if any view is missing.
The tile's views are there so that you can time the macro flat or look
inside it. You need only the top's to place it.

===============================  ===============================================
File                             Content
===============================  ===============================================
LEVEL.gds                        layout. The top's holds the tile under the
                                 tile's own cell names, and each level's via
                                 cells carry its name, so that none of them
                                 clashes with a via cell of yours.
LEVEL.lef                        abstract: outline, pins and obstructions
LEVEL_ss.lib                     timing view at SS, 0.63 V, 100 C
LEVEL_ff.lib                     timing view at FF
LEVEL_tt.lib                     timing view at TT, for power and estimates
LEVEL.v                          routed netlist, scan chains stitched
LEVEL.spef                       parasitics of the level's own nets
LEVEL_MODE_CORNER.sdc            constraints of each mode (``func``,
                                 ``shift``) at SS, FF and TT
LEVEL_pin_order.txt              signal pins of every edge, in order
LEVEL_power.txt                  power ratios and gated-flop share, with the
                                 commit and databases they were measured on
===============================  ===============================================

Each timing view is written in a session of its own with one corner loaded,
from the constraints without their input driving cells. Each SDC file reads
alone. The committed constraints count the port budgets from the mean clock
arrival through the sign-off command's helper. The hand-off writes them from
a timing session of the routed level with its parasitics and resolves that
reference to numbers, so each corner has its own file. ``make handoff``
times every file again in a fresh session and fails unless it gives the same
worst setup and hold slack, overall and through the ports, as the committed
constraints.

Placing the macro
-----------------

The outline is 470.016 by 313.2 um, long side east-west, as the ray unit's
data flow runs. Requests enter on the west edge, results leave on the east
edge, and the clocks, resets, ring and scan ports are on the north edge. The
abstract blocks every layer from M1 to M9 over the whole macro, so none of
your wires can cross it. Signal pins are on M4 and M6 on the west and east
edges and on M5 and M7 on the north edge. The pin order file lists each
edge from its west or south end.

You can place the macro as built or mirrored, but never turned by a quarter
turn, because that would turn the gates of the cells inside and the
preferred direction of every layer.

===========  =========  ====================================================
Orientation  Allowed    Effect
===========  =========  ====================================================
R0           yes        as built and signed off
MX           yes        north edge moves south (clocks, ring, scan)
MY           yes        requests on the east edge, results on the west
R180         yes        both of the above
R90, R270,   no         cell gates and layer directions turn
MXR90,
MYR90
===========  =========  ====================================================

Sign-off ran on R0 only. In any other orientation, mirror the supply feed
points below with the macro (x becomes 470.016 - x, y becomes 313.2 - y).

Clocks and resets
-----------------

=============  ==========  ==========  =========================================
Clock          func        shift       Notes
=============  ==========  ==========  =========================================
clk            680 ps      5 ns        setup uncertainty 20 ps, hold 8 ps;
               (625 ps in              625 ps in releases 4.0 and 4.1
               1.6 GHz)
ring_clk       10 ns       5 ns        asynchronous to clk
=============  ==========  ==========  =========================================

Traffic, the control ring and their crossing figures are specified with the
func clocks. With the shift clocks only scan test is specified.

All clock and reset pins are on the north edge:

==========  =====  ===========  ========================================
Pin         Layer  x, y (um)    Enters
==========  =====  ===========  ========================================
clk         M7     235.152,     the top's clock tree, which also feeds
                   313.166      each tile's ``clk`` pin
rst_n       M5     240.972,     a three-stage synchronizer on ``clk``
                   313.158
ring_clk    M5     39.276,      the ring's clock tree
                   313.158
ring_rst_n  M5     39.084,      a three-stage synchronizer on
                   313.158      ``ring_clk``
==========  =====  ===========  ========================================

The clock insertion delay, from the pin to the clock pins of the registers,
comes from ``make check-figures`` on each release's routed layouts: each
level timed with sign-off's parasitics and without derates, the top flat
with its eight tiles. The tiles' own figures count from the tile's ``clk``
pin. Release 4.0's figures come from its fourth bases rebuilt from the same
scripts (run record 28), release 1.0's from its own layouts. Release 4.1
keeps release 4.0's clock tree (sign-off's frozen check), and the flat
figures of its release run below and its port registers' mean arrival in
sign-off equal release 4.0's (run record 32). All figures are in ps.

==========  ======  ============================  ============================  ==================
Clock       Corner  Release 4.0 (least, mean,     Release 1.0 (least, mean,     Registers
                    most)                         most)
==========  ======  ============================  ============================  ==================
clk         SS      443.6, 467.9, 540.4           414.4, 441.1, 493.5           7,729 of the top
clk         FF      264.2, 289.2, 323.1           246.0, 272.4, 296.7
ring_clk    SS      239.9, 251.2, 253.3           237.2, 250.2, 252.4           662 of the ring
ring_clk    FF      143.3, 152.6, 155.7           137.9, 150.9, 153.4
tile clk    SS      184.1, 196.0, 203.5           209.7, 219.4, 232.2           4,574 in each tile
tile clk    FF      114.6, 121.4, 127.2           124.2, 129.6, 136.9
==========  ======  ============================  ============================  ==================

Read flat with the tiles, every register of releases 4.0 and 4.1 sees ``clk``
between 435.6 and 540.4 ps after the pin at SS (mean 456.2 ps over all
44,321 registers) and between 264.2 and 323.1 ps at FF (mean 288.6 ps).
For release 1.0 the same figures are 414.4 to 493.5 ps (mean 437.4 ps) and
246.0 to 296.7 ps (mean 268.2 ps). Sign-off's clocks check puts the mean
arrival of the top's port registers at 467.9 ps at SS and 289.1 ps at FF in
releases 4.0 and 4.1, and at 441.1 ps and 272.3 ps in release 1.0.

Both resets are active low and synchronized inside the macro, so you can
drive them from any domain. At power-up, hold
``ring_rst_n`` low for at least eight ``ring_clk`` cycles before you release
``rst_n``. After that, either reset may be asserted alone. A core reset
clears every pair in flight and the event counters, keeps the memories, and
holds ``pair_ready`` low until the ring's settings have been transferred
again, at most five ``ring_clk`` and five ``clk`` cycles after the internal
reset ends. A ring reset enables every lane, sets the default level to 2
(3 in release 1.0) and transfers them to the core, which applies them from
the next pair that it accepts.

Port budgets
------------

Every port of the top is registered inside the macro, and no path runs from
an input port to an output port. The exceptions are the resets, which enter
synchronizers, ``scan_en``, which fans out to every scan flop, and scan bits
0 to 15, which are wired through the top to the tiles' first and last scan
flops. Each port is driven and loaded as by a ``BUFx2_ASAP7_75t_L`` with
4 fF. The least delay of every port is 0.

=====================  ==========  ==========  ==================================
Ports                  func        shift       Source of the budget
=====================  ==========  ==========  ==================================
ray_*, pair_*          270 ps      270 ps      scheduler beside the macro
fill_*                 340 ps      340 ps      cache across the core
res_* (outputs)        305 ps      305 ps      sort buffer on the east side
ring_*                 5 ns        2.5 ns      half the ring period
scan_in, scan_out      34 ps       2.5 ns      5% of the core period in func
0 to 18, scan_en       (31.25 ps               (held idle), half the tester's
                       at 625 ps)              period in shift
scan_in, scan_out 19   5 ns        2.5 ns      half the ring period
=====================  ==========  ==========  ==================================

Every budget counts from the mean clock arrival at the macro's registers,
not from the clock pin. Sign-off holds every port register within 5% of
the period of that mean (34 ps, and 31.25 ps in the 1.6 GHz grade). The
farthest one was 21.9 ps from it at SS in releases 4.0 and 4.1 and 22.8 ps
in release 1.0,
so the budget is also the time that you have up to the port registers. An
input budget of 270 ps means that the data may reach the pin up to 270 ps
after the clock edge reaches the macro's registers, which at SS is the
mean of 467.9 ps after it reaches ``clk`` in releases 4.0 and 4.1 (441.1
ps in release 1.0). An output budget of 305 ps
is the time that your side needs after the pin, up to a register of yours
that is clocked as late as the macro's. Balance your clock tree to the
macro's mean insertion delay at each corner. Any difference comes off the
budget, and an early clock on your side also eats into the macro's hold
margin.

The hand-off SDC files give the same budgets in numbers from the clock edge
at ``clk``. Each input delay adds the clock arrival at the register nearest
the mean arrival in that corner's session (the late arrival for the longest
delay and the early one for the shortest). Each output delay subtracts it,
less the clock reconvergence credit of the worst path into that port. The
header of each file names the register and its arrivals.

Control ring
------------

The ring is a chain of 290 shift stages on ``ring_clk`` (226 + 8L, with
L = 8). Stage 0 drives ``ring_out`` and ``ring_in`` feeds the last stage.
Every ring input is sampled on the rising edge of ``ring_clk``:

=================  ===========================================================
Input high         Action at the edge
=================  ===========================================================
ring_capture       every stage is loaded, counters from their snapshot and
                   settings from the holding registers. It wins over
                   ``ring_shift``.
ring_shift         stage i takes stage i + 1, and the last stage takes
                   ``ring_in``
ring_update        the holding registers take the setting fields of the
                   stages as they were before the edge
=================  ===========================================================

To read the counters and settings, raise ``ring_capture`` for one cycle,
then shift for 290 cycles. Stage 0 appears on ``ring_out`` first. To write
the settings, shift in 290 bits (the bit for stage 0 first), then raise
``ring_update`` for one cycle. A read and a write can share one pass, since
each shift takes a bit in as it gives one out. Counter fields written through
the ring are ignored. The field map is in the interface description.

The settings reach the core through a handshake, and the core applies them
from the next pair that it accepts. Pairs in flight keep their settings.
The counters are 32 bits, count in the core domain and wrap. The interface
description gives how soon an update lands and how old a captured snapshot
can be around each reset (Field map and Configuration crossing).

Scan
----

The macro has twenty mux-D scan chains, each with its own ``scan_in`` and
``scan_out`` bit on the north edge. Hold ``scan_en`` low in functional mode.
In shift mode the tester drives both clocks at 200 MHz. The kit's scan flop
has only an inverting output, so each chain's output is its input inverted
once for every flop. The lengths come from ``make check-scan`` on the routed
netlists:

==========  ============================  ==========  ========
Chains      Through                       Flops each  Output
==========  ============================  ==========  ========
0 to 15     tile t, which holds 2t and    2,287       inverted
            2t + 1
16, 17      the top's core logic          2,570       true
18          the top's core logic          2,571       inverted
19          the control ring, on          653         inverted
            ``ring_clk``
==========  ============================  ==========  ========

The flops of each chain are stitched in order of their place after a first
global placement. The order is in the routed netlist, from each chain's
``scan_in`` to its ``scan_out``. The synchronizers' stages are on no chain.

Supply
------

The macro's supply pins are VDD and VSS on M9, straps 1.6 um wide and
5.4 um apart for each net, which run the full height of the core
(y = 2.151 to 311.049 um). The 86 VDD straps lie at x = 6.86 + 5.4 n um and
the 86 VSS straps at x = 4.16 + 5.4 n um from the macro's origin. Below them
the top's grid has M8 straps at a 2.7 um pitch, M5 straps at 5.4 um and the
rails on M1 and M2.

Sign-off's static-drop analysis feeds the M9 straps at 1,683 points, which
``scripts/supply_points.py`` generates from the bump plan into the top's
sign-off configuration. ``make check-supply-points`` fails when the two
differ. The plan has bump rows 27 um apart (y = 27 + 27 m um). VDD and VSS
alternate along each row, 24.3 and 29.7 um apart, and swap places from one
row to the next, so the four nearest neighbours of every bump are of the
other net. Each bump is a 16 um pad inside the macro that joins the three
M9 straps of its own net under it, and the analysis feeds each of those
straps at the bump's row and 6 um to either side.

==============  ===============================  ===============================
Rows            VDD bump centres, x (um)         VSS bump centres, x (um)
==============  ===============================  ===============================
m = 0, 2 .. 10  12.26 + 54 k, k = 0 to 8         36.56 + 54 k, k = 0 to 7
m = 1, 3 .. 9   33.86 + 54 k, k = 0 to 7         9.56 + 54 k, k = 0 to 8
==============  ===============================  ===============================

That gives 94 VDD and 93 VSS bumps. Your grid must provide exactly this: a
connection of its own net onto each of the three straps under every bump
site, at those points, held at the supply voltage. The analysis takes every
feed point as an ideal source, so the drop of your bumps, package and grid
comes on top of the macro's. The limit of 3% per rail is already spent
inside the macro, 1% in each tile and 2% in the top's grid, where sign-off
read 1.46% on VDD and 1.43% on VSS at TT on the layout of release 1.0 (run
record 10). With rows 54 um apart an earlier layout of the same grid read
1.97% on VDD (run record 06), so do not thin the plan. The macro draws
about 323 mW at TT, or about 5 mA through each bump.

Timing views and estimates
--------------------------

The kit's SRAMs have a typical timing view only. Sign-off uses it at every
corner with a 10% derate in place of the 5% on other cells. Every figure
that involves an SRAM is therefore an estimate: timing of paths into and out
of the memories at SS and FF, the top's timing views, the top's power and
its static drop, which assumes 3.5 mW for each SRAM read every cycle.

Power figures
-------------

``make check-power`` measures the standard-cell power at TT on the routed
parasitics with the testbench's sustained, idle and partial-load activity.
It writes the two ratios to full load into a table, with the share of flops
behind clock gates that ``make check-figures`` counted on the same netlists,
and names the commit and the databases that it measured. The hand-off
copies that table as ``LEVEL_power.txt``. The README's table of results
gives the latest figures.
