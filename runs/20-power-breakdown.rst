Where release 2.0's power goes
==============================

Release 2.0's full-load power at TT, on routed parasitics over the
sustained workload window, is 322.74 mW for the whole macro. Until now no
table showed how that figure divides between macros, cell classes,
thresholds and units. ``scripts/power_breakdown.py`` reads one sign-off
power run (``report.json`` and ``power/instances.tsv``) with the layout's
final netlist and DEF, and writes its tables under ``build/power/LEVEL/``.

Runs
----

The sign-off command's power check alone ran on release 2.0's layouts at
commit 3814998, with the top's ECO layout (``rev2_eco1``) rebuilt from it:
configuration ``shell_tile`` into ``build/signoff/breakdown_tile20`` and
configuration ``shell_tester_rev2_eco1`` into
``build/signoff/breakdown_top20``. Both report 100% of pins annotated and
clk at 0.68 ns. The breakdown then ran on each::

    make power-breakdown LEVEL=shell_tile
    make power-breakdown LEVEL=shell_tester

in 7 s and 12 s on two cores. Every figure below comes from these two
runs.

Rules
-----

Each cell falls in the first class whose rule it meets. The script states
the same rules (``CLASSES`` and ``UNIT_RULES``) and prints them in
``summary.txt``.

============  ==============================================================
Class         Rule
============  ==============================================================
physical      fill, tap and decap cells (in the DEF, not in the netlist), tie
              cells, and every cell of a spare module (``spare_*``)
macro         a master without the suffix ``_ASAP7_75t_`` (SRAMs, tiles)
clock gate    Liberty ``clock_gating_integrated_cell`` (ICG)
register      Liberty ``ff`` or ``latch`` group
clock buffer  a buffer or inverter whose output reaches a clock pin (Liberty
              ``clock : true``) through buffers, inverters and clock gates
              alone
hold buffer   a buffer named ``hold<N>``, the name that the timing repair
              gives the buffers that it adds for hold
buffer        every other buffer or inverter: port buffers (``input``,
              ``output``), repair buffers (``rebuffer``, ``load_slew``,
              ``max_length``, ``max_cap``) and synthesis' own BUF and INV
logic         every other cell
============  ==============================================================

The layout confirms the two name rules. All 900 (top) and 266 (tile)
``clkbuf`` cells are on the clock tree by the connectivity rule, and no
clock buffer has another name. All 14,604 and 2,033 ``hold`` cells are
buffers, none on the clock tree. The report's own clock group (8.602 and
2.660 mW) equals the sum of clock buffers and clock gates to the last
digit.

A unit is the RTL instance that a cell's name begins with (from the level's
module, ``rtl/top/shell_tester.sv`` or ``rtl/tile/shell_tile.sv``). A
macro inside a unit gets a row of its own. Registers without hierarchy go
to the module's own registers, and clock buffers to the clock tree.
Unnamed cells, which are synthesis' own gates and every cell that the
layout inserted, take the unit of the nearest named standard cells that
they drive, through other unnamed cells, by the most sink pins at that
depth. Clock pins and macros do not count as sinks, so the repeaters
between the crossbar's registers and the tiles stay with the crossbar.
Cells still left take the unit of the nearest cells that drive them. At the
top, 29,541 cells were placed forward, 15,494 backward, and 105 (the scan
path between ports and tiles, 0.001 mW) reach no named cell either way.

Accounting of the whole macro
-----------------------------

The top's run reports 147.252 mW. Its instance table adds up to
108.752 mW, and the configuration's ``power.macro_mw`` adds 3.5 mW to
each of the 11 SRAMs. The tiles are 0 in the top's table, and their power
comes from the tile's own run (21.936 mW each), which this partial run
leaves out because it does not run the levels check.

==============================================  ========
Part                                            mW
==============================================  ========
Top standard cells (instance table)             62.301
SRAMs, their Liberty power (instance table)     46.451
SRAMs, the configuration's 3.5 mW each          38.500
Report power_mw of the top's run                147.252
Eight tiles, 21.936 mW each from their own run  175.489
Whole macro                                     322.741
==============================================  ========

Note that the SRAMs are counted twice over. Each carries 4.22 mW of its
own Liberty power (3.96 mW of it internal, 0.13 mW leakage) and then the
3.5 mW that the configuration adds, so the 11 take 84.95 mW and not the
38.5 mW of the specification's requirements. The top's own cells take
62.3 mW, not the 109 mW that the instance table's total suggests.

Classes
-------

Power per cell is over the cells of the class. "All standard cells" leaves
out macros and physical cells.

============  ========  ======  ========  ========  =======  ========  ========
Class         Tile      Tile    Tile      Top       Top      Top       Top/tile
              cells     mW      uW/cell   cells     mW       uW/cell   per cell
============  ========  ======  ========  ========  =======  ========  ========
clock buffer  266       2.545   9.568     900       8.443    9.381     0.98
clock gate    54        0.115   2.134     82        0.159    1.938     0.91
register      4,574     7.764   1.697     8,380     16.426   1.960     1.15
hold buffer   2,033     0.337   0.166     14,604    4.656    0.319     1.92
buffer        8,799     2.946   0.335     23,589    29.458   1.249     3.73
logic         22,929    8.229   0.359     6,947     3.159    0.455     1.27
all standard  38,655    21.936  0.567     54,502    62.301   1.143     2.02
macro         0         0                 19        260.440
physical      31,456    0                 225,102   0.0002
============  ========  ======  ========  ========  =======  ========  ========

The top's macro row holds the SRAMs (84.951 mW) and the tiles
(175.489 mW).

The top's buffers come mostly from the timing repair's rebuffering:

==============  =======  ===========  ============  ======  =======
Origin (top)    Cells    Internal mW  Switching mW  mW      uW/cell
==============  =======  ===========  ============  ======  =======
rebuffer        14,489   5.504        20.161        25.695  1.773
synthesis       7,412    0.238        1.812         2.054   0.277
output          1,002    0.266        0.853         1.120   1.118
input           388      0.139        0.160         0.299   0.772
other repair    298                                 0.290
==============  =======  ===========  ============  ======  =======

Thresholds
----------

=====  ======  ======  =========  ======  ======  =========
Vt     Tile    Tile    Tile       Top     Top     Top
       cells   mW      cells (%)  cells   mW      cells (%)
=====  ======  ======  =========  ======  ======  =========
LVT    30,668  17.310  79.3       53,047  60.863  96.9
SLVT   7,988   4.626   20.7       1,695   1.438   3.1
RVT    0       0       0          0       0       0
=====  ======  ======  =========  ======  ======  =========

Standard-cell leakage is 0.099 mW in a tile (0.066 mW of it SLVT) and
0.092 mW at the top. The top's 1.510 mW of leakage is 1.418 mW of SRAMs.

Units of the top
----------------

======================================  ======  =======  =====  ========  ======  =====
Unit                                    Cells   mW       Share  Register  Buffer  Hold
                                                         (%)    (mW)      (mW)    (mW)
======================================  ======  =======  =====  ========  ======  =====
Tiles (8, their own run)                8       175.489  54.4
Frame store SRAMs (11)                  11      84.951   26.3
u_rotation_crossbar                     12,837  24.938   7.7    7.285     14.388  0.498
u_result_edge                           11,705  13.223   4.1    3.341     7.971   1.889
clock tree                              900     8.443    2.6
u_broadcast                             10,619  8.122    2.5    1.624     5.807   0.666
u_input_stage                           3,728   3.168    1.0    1.348     0.689   1.122
u_frame_store and its SRAM wrappers     7,265   2.402    0.7    1.437     0.407   0.307
u_height_schedule                       845     0.830    0.3    0.646     0.056   0.050
u_pair_scheduler                        809     0.537    0.2    0.344     0.068   0.069
u_event_counters                        2,793   0.523    0.2    0.310     0.063   0.044
u_control_ring                          2,685   0.063    0.0    0.053     0.006   0.000
u_config_port                           179     0.014    0.0    0.009     0.000   0.004
reset synchronizers, own registers      90      0.035    0.0
spares                                  182     0.0002   0.0
======================================  ======  =======  =====  ========  ======  =====

The crossbar's remaining 2.728 mW is logic (its multiplexers).

Units of the tile
-----------------

===================  ======  =====  =====  ========  ======  =====
Unit                 Cells   mW     Share  Register  Logic   Buffer
                                    (%)    (mW)      (mW)    (mW)
===================  ======  =====  =====  ========  ======  =====
Lanes (8)            14,749  8.452  38.5   3.282     4.236   0.812
u_frame_engine       14,436  8.297  37.8   2.916     3.723   1.573
clock tree           266     2.545  11.6
u_beat_control       1,621   1.529  7.0    0.978     0.058   0.373
u_reciprocal         3,665   0.563  2.6    0.301     0.132   0.102
u_input              1,534   0.283  1.3    0.172     0.001   0.030
u_segment            2,373   0.259  1.2    0.114     0.080   0.053
===================  ======  =====  =====  ========  ======  =====

Hold buffers
------------

Each hold buffer was followed through further buffers to the pins that its
chain ends on:

==============  ============  =====  ============  =====
End             Top buffers   mW     Tile buffers  mW
==============  ============  =====  ============  =====
register SI     5,934         1.698  1,096         0.164
register D      4,378         1.747  925           0.172
output port     2,612         1.015
macro pin       1,412         0.156
mixed, logic    268           0.042  12            0.000
==============  ============  =====  ============  =====

What stands out
---------------

The macros take 80.7% of the whole figure: the tiles 175.5 mW and the
SRAMs 85.0 mW, of which 46.5 mW is the SRAM model's own power counted on
top of the configured 3.5 mW each. If the specification's 3.5 mW per SRAM
is meant as the whole SRAM power, the whole macro is 276.3 mW. This is a
question for the sign-off configuration, not for the layout.

Inside a tile, the lanes and the frame engine take 76% of its power, about
two fifths of it in registers and half in logic. Registers (35.4%), the
clock tree (11.6%) and the clock gates together take 47% of the tile.

At the top, the buffers class is 29.5 mW, 47% of the top's own cells, and
the rotation crossbar, the result edge and the broadcast hold 28.2 mW of
it. These are the long buses of the floorplan's known risks: the 1,024
bank bits of the crossbar and the 1,024 interval bits of the result edge.
Their repeaters draw 20.2 mW of switching power, most of it the charge of
the long wires.

The top's cells draw 1.143 uW each, 2.0 times the tile's 0.567 uW, not more
than three times. The larger ratio comes from dividing the instance table's
108.75 mW, SRAMs included, by the top's cells. Per cell, the clock buffers
(9.4 against 9.6 uW) and the clock gates are alike at both levels.
Registers draw 15% more, and logic 27% more, at the top. The difference is
the buffers: 43% of the top's cells, at 3.7 times the tile's power per
buffer. With the tile's 0.335 uW per buffer the top would take 40.7 mW,
0.75 uW per cell. Hold buffers are 27% of the top's cells but draw
0.32 uW each, so they lower the mean. SLVT does not explain it either,
because the top has 3.1% SLVT cells against the tile's 20.7%.

Of the top's 14,604 hold buffers, 5,934 end on scan inputs and 2,612 on
output ports, where the output hold budget asks for delay. Their power is
small per cell, because most toggle with their register's output only.

Failing inputs
--------------

``make power-breakdown-tests`` runs a small layout of ten cells
(``tests/cases/power/good``) and eight broken copies of it. The good case
passes with one cell of each class, and each broken copy exits with status
1::

    power-tests: broken_line stopped as expected: power_breakdown: build/power_tests/broken_line/power/instances.tsv:5: 4 fields where the header has 6
    power-tests: broken_netlist stopped as expected: power_breakdown: build/power_tests/broken_netlist/6_final.v:28: _1_: cannot read connection at '='
    power-tests: missing_column stopped as expected: power_breakdown: build/power_tests/missing_column/power/instances.tsv:1: no column leakage_w
    power-tests: missing_figure stopped as expected: power_breakdown: build/power_tests/missing_figure/report.json:6: no figure clock_power_mw
    power-tests: missing_file stopped as expected: power_breakdown: build/power_tests/missing_file/power/instances.tsv: missing file
    power-tests: not_a_number stopped as expected: power_breakdown: build/power_tests/not_a_number/power/instances.tsv:7: a power field is not a number
    power-tests: stranger stopped as expected: power_breakdown: build/power_tests/stranger/power/instances.tsv:13: instance rebuffer9 is in neither the netlist nor the DEF
    power-tests: total_off stopped as expected: power_breakdown: build/power_tests/total_off/power/instances.tsv:2-12: instances and stated macro power add up to 0.0179925 mW, the report gives 0.0182 mW (-1.14%, limit 0.5%)

On the tile's real run, a copy of ``instances.tsv`` with the last field of
line 40,000 cut off, and a copy of the run without the table, each stopped
the script with status 1 (``make power-breakdown POWER_RUN=...``)::

    power_breakdown: build/power_tests/tile_broken_line/power/instances.tsv:40000: 5 fields where the header has 6
    power_breakdown: build/power_tests/tile_missing_file/power/instances.tsv: missing file

Not checked
-----------

Glitch power is left out, because the workload's activity comes from a run
without cell delays. The SRAM figures rest on the fakeram model and the
configured 3.5 mW, so they are estimates. The unit of an unnamed cell
follows the rule above. A cone shared between units goes to the unit with
the most sink pins, so a unit's figure can shift by such cones. The split
of a register's power into clock pin and data power was not made.
