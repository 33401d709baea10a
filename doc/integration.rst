Integration notes
=================

The shell tester is delivered as one hard macro, ``shell_tester``, with the
eight tiles and eleven SRAMs inside it. You place six of them in the ray
unit, one for each ray unit. This page lists what you receive and what the
macro expects of its surroundings. The ports and their behaviour are in the
interface description (``doc/interface.rst``).

The RTL was frozen at commit b1d8831, after the first full pass of both
levels. Later RTL changes carry the report, review or failing test that asks
for them in their commit.

Views
-----

``make handoff`` rebuilds the top from the checkout and collects its views in
``build/handoff``:

==============================  =============================================
File                            Content
==============================  =============================================
shell_tester.gds                layout, with the tile's GDS merged
shell_tester.lef                abstract: outline, pins, obstructions
shell_tester_ss.lib             timing view at SS, 0.63 V, 100 C
shell_tester_ff.lib             timing view at FF
shell_tester.v                  routed netlist, scan chains stitched
shell_tester.spef               parasitics of the top's own nets
shell_tester_func.sdc           constraints, functional mode
shell_tester_shift.sdc          constraints, scan shift mode
shell_tester_pin_order.txt      pins of every edge, in order
==============================  =============================================

Each timing view is written in a session of its own with one corner loaded,
from the constraints without their input driving cells. The SDC files source
the sign-off command's helper (``/opt/signoff/sdc.tcl``) for
``at_mean_arrival``, which refers every port budget to the mean clock arrival
at the port registers.

Clocks and resets
-----------------

=============  ==========  ==========  =========================================
Clock          func        shift       Notes
=============  ==========  ==========  =========================================
clk            680 ps      5 ns        setup uncertainty 20 ps, hold 8 ps
ring_clk       10 ns       5 ns        asynchronous to clk
=============  ==========  ==========  =========================================

Both resets are active low and are synchronized inside the macro, so you can
drive them from any domain. At power-up, hold ``ring_rst_n`` low for at least
eight ``ring_clk`` cycles before you release ``rst_n``. After that, either
reset may be asserted alone, and the interface description gives what each
does.

Port budgets
------------

=================  ==========  ==========  =====================================
Ports              Input       Output      Source of the budget
=================  ==========  ==========  =====================================
ray_*, pair_*      270 ps      270 ps      scheduler beside the macro
fill_*             340 ps      340 ps      cache across the core
res_*                          305 ps      sort buffer on the east side
ring_*             5 ns        5 ns        half the ring period
scan_*             340 ps      340 ps      tester, in shift mode only
=================  ==========  ==========  =====================================

Every budget counts from the mean clock arrival at the port registers, and
each port is driven and loaded as by a ``BUFx2_ASAP7_75t_L`` with 4 fF.
Every top port is registered inside the macro, and no path runs from an
input port to an output port.

Power
-----

The macro's supply pins are VDD and VSS on M9, in straps 1.6 um wide at a
5.4 um pitch for each net. The VDD straps lie at x = 6.86 + 5.4 n um and the
VSS straps at x = 4.16 + 5.4 n um from the macro's origin, and both run the
full height of the core.

Feed the macro from a bump array with rows 27 um apart. VDD and VSS alternate
along each row, 24.3 and 29.7 um apart, and swap places from one row to the
next, so that the four nearest neighbours of every bump are of the other net.
Each bump must be a pad of about 16 um that lies inside the macro and joins
every M9 strap of its own net under it (three straps). The drop analysis
assumed exactly this plan, with the bump centres below (y = 27 + 27 m um):

==============  ===============================  ===============================
Rows            VDD bump centres, x (um)         VSS bump centres, x (um)
==============  ===============================  ===============================
m = 0, 2 .. 10  12.26 + 54 k, k = 0 to 8         36.56 + 54 k, k = 0 to 7
m = 1, 3 .. 9   33.86 + 54 k, k = 0 to 7         9.56 + 54 k, k = 0 to 8
==============  ===============================  ===============================

The rows are twice as dense as a plan with one bump per rail every 54 um in
both directions, which gave 1.97% of static drop on VDD against the top's
share of 2%. The bump spacing along a row is the same in both plans.

The static-drop limit of 3% per rail is shared between the levels: 2% for
the top's grid and 1% inside each tile. Each SRAM draws 3.5 mW when read
every cycle. Standard-cell power at TT for the testbench's sustained, idle
and partial-load runs is in the README's table of results.

Scan
----

The macro has twenty mux-D scan chains, each with its own ``scan_in`` and
``scan_out`` bit on the north edge. Chains 0 to 15 run through the tiles
(two a tile, bits 2t and 2t + 1 for tile t), chains 16 to 18 through the
top's core logic, and chain 19 through the control ring on ``ring_clk``.
Hold ``scan_en`` low in functional mode. The kit's scan flop has only an
inverting output, so every chain inverts at each flop; ``make check-scan``
gives each chain's length and sense.
