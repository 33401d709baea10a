Timing budget of the 1.6 GHz grade
==================================

Release 3.0 closes at 680 ps. The speed grade asks for 625 ps (1.6 GHz) at
SS, 0.63 V, 100 C, with the same function, abstract and limits. Before any
layout of the grade, the routed third bases (release 3.0) and release 1.0's
routed levels were timed at 625 ps with the grade's functional constraints,
layouts unchanged, and the failing endpoints were split by path class.

Runs
----

``scripts/grade_budget.tcl`` (the layout tool as timer) read each level's
final database, the slow-corner Liberty that sign-off reads (SLVT, LVT and
RVT, with sign-off's copies of the sequential libraries), the slow-corner
parasitics and ``flow/constraints/*_func_grade.sdc`` with
``CORE_PERIOD_PS=625``, and wrote the worst path to each failing setup
endpoint. ``scripts/grade_budget.py`` split that table by class; a line
that parses into no class stops it. The parasitics were sign-off's own
extraction for the third bases (``build/signoff/*_rev3/parasitics/SS.spef``
of the release 3.0 run's layouts) and the flow's final extraction for
release 1.0's levels, whose sign-off folders were not in the build. The
top read each tile by its own timing view.

Release 3.0's figures at 680 ps for reference: tile setup +11.6 ps, view
period 678.7 ps; top setup +21.8 ps (run record 23).

Failing endpoints at 625 ps
---------------------------

Worst setup slack (WNS) and total negative slack (TNS) in ps. Cells is the
mean count of cells on the class's ten worst paths, SLVT their share of
SLVT cells.

Tile, third base (release 3.0): WNS -43.4, TNS -16,289.5, 1,191 endpoints.

=============================================  =====  ======  ========  =====  ====
Class                                          Ends   WNS     TNS       Cells  SLVT
=============================================  =====  ======  ========  =====  ====
scan inputs (port to the first flop's SI)      2      -43.4   -69.3     5.0    0%
height inputs into beat control (port)         122    -37.5   -1,274.5  2.9    34%
frame multiplier                               152    -35.5   -3,080.4  18.9   54%
result outputs (port)                          109    -34.8   -580.0    2.9    31%
dispatch inputs into the frame engine (port)   147    -33.0   -2,390.5  5.4    31%
lane operands times reciprocal (product)       190    -31.8   -3,712.1  18.8   65%
reciprocal into the lane operands              63     -30.1   -820.3    21.1   55%
lane numerators                                24     -28.9   -370.4    20.4   54%
reciprocal                                     77     -28.0   -1,322.8  21.1   63%
segment unit                                   15     -27.1   -262.4    16.3   4%
lane product into the interval compare         4      -27.0   -58.1     18.5   23%
frame engine sums and bounds                   127    -24.6   -1,116.7  17.4   51%
dispatch inputs into the input register        159    -21.4   -1,230.8  3.6    28%
=============================================  =====  ======  ========  =====  ====

Tile, release 1.0: WNS -51.0, TNS -11,168.8, 1,112 endpoints. The classes
are the same; the scan inputs are worst (-51.0), then the frame multiplier
(-33.2), the result outputs (-33.0), the dispatch inputs into the frame
engine (-30.5), the reciprocal (-28.6), and the lane product into the
interval compare is nearly met (-4.0, 4 endpoints).

No endpoint of the lanes' clock-gate enables, which keep idle lanes'
operands still (the isolation of those paths), nor of any other clock gate
fails at either tile.

Top, third base: WNS -32.9, TNS -3,240.4, 187 endpoints: fill inputs into
the input stage (142, -32.9; five cells, three of them hold buffers), the
rotation crossbar's bank registers to its tile registers (27, -30.1; 11.7
cells, 32% SLVT) and the result edge to the result outputs (18, -25.9).

Top, release 1.0: WNS -27.7, TNS -52.1, 8 endpoints: writes into a height
bank's SRAM from the fill word register (6, -27.7) and the result edge (2,
-8.9). The crossbar's paths into the tiles, the scheduler's gate enables and
the SRAM reads do not fail at either top.

The tile's register-to-register period at 625 ps is 660.5 ps with credit
for the clock path that launch and capture share, and 677.7 ps without it
(third base), 658.2 and 674.2 ps (release 1.0). Its clock arrives at its
registers 244.7 to 266.8 ps after the port on the third base (229.4 to
250.8 ps on release 1.0), at SS with derates.

SRAM models at SS
-----------------

Both memories have one timing view, the typical one, which the constraints
derate by 10%. Clock to output is 218 ps (240 ps derated) and setup 50 ps
(55 ps) on every pin, for ``fakeram_256x128`` and ``fakeram7_64x256``. A
read at 625 ps then leaves 625 - 20 - 240 - setup of the output register,
about 350 ps, for the wire to that register, and no read path fails at
either top. Writes fail at release 1.0's top by 27.7 ps on the fill word,
which the top's own repair at the grade's period takes up.

Levers, estimated before layout
-------------------------------

These are estimates, not measurements. Each gives its basis.

=========================================  ===============================================================
Lever                                      Estimate
=========================================  ===============================================================
Synthesis aimed at 625 ps                  synthesis's own layout estimate met 625 ps with 3 ps to spare,
                                           for 35,041 cells and 4,711 um2 against 4,539 um2 at 680 ps
                                           (+3.8%); by the floorplan's growth model about 69.8% routed
                                           utilization in the held outline, over the 68%. SLVT priced at
                                           0.06 or 0.03 in place of 0.12: 37% and 45% SLVT, over the cap
SLVT on the failing cones                  the tile is at 17.5% SLVT (third base) and 20.7% (release 1.0)
                                           against the 32% cap, about 5,600 cells of headroom; the worst
                                           paths are already 54 to 74% SLVT, so the rest of their cells
                                           give some 10 to 15 ps; area neutral
Sizing                                     bound by area: release 1.0's tile is at 67.8% and the third
                                           base at 67.0% of the held core, so under 1% of area is left
Useful skew and the tile's clock latency   with 240 to 260 ps of latency, the 5% derates on the clock
                                           paths that launch and capture do not share cost 20 to 25 ps
                                           on port paths and between branches; SLVT clock buffers, about
                                           20% faster, should take 40 to 50 ps of latency and 5 to 10 ps
                                           of that derate away. The port registers may move at most 5% of
                                           the period (31 ps) from the mean arrival
Repeaters and layers on the top's buses    not needed: release 1.0's top fails 8 endpoints by at most
                                           27.7 ps, which the top's own repair closes
Floorplan                                  fixed: outline, pins and channels are held at both levels
=========================================  ===============================================================

The port budgets stay in ps, so the tile keeps 480 ps outside each port
and has 125 ps inside at 625 ps after the 20 ps of uncertainty, against
180 ps at 680 ps. This makes the tile's port paths, not its logic, the
classes most sensitive to the grade.
