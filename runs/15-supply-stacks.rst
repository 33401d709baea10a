Shorter supply stacks in the crossing column
============================================

The top's last global route ahead of detailed routing leaves about 500 tracks over the adjusted capacity, nearly all
on M6 in the column x = 230 to 290 um. This record covers three grids with shorter M5-to-M8 stacks there. Each was
run on release 1.0's layout (``LEVEL=shell_tester``, variant base) from its floorplan, with four threads.

Tracks that the stacks close
----------------------------

The global router's gcell is 0.57 um square, so a gcell row holds eight or nine M6 tracks (pitch 0.064 um), seven
of them within the adjusted capacity. Every stack stands under an M8 strap (0.8 um wide, a VDD and a VSS strap
every 2.7 um), and its M6 pad closes each track that passes within 0.048 um of it (half a wire and one spacing).

=================================  =========  ==========  ==============================
Stack                              Cuts       M6 pad      M6 tracks closed at one strap
=================================  =========  ==========  ==============================
core, 2 rows of 2                  4          0.168 um    4, sometimes 3 + 1 over two rows
SRAM, 2 rows of 1                  2          0.168 um    4
tile, 6 rows of 1                  6          0.624 um    11 or 12, over two gcell rows
one row (core or SRAM)             2 or 1     0.054 um    2 or 3
tile, 3 rows                       3          0.282 um    6
=================================  =========  ==========  ==============================

A core or SRAM stack leaves five of the nine tracks of its gcell, which the congestion report gives as an adjusted
capacity of 2 to 4. Under a tile stack a gcell keeps 0 to 2 tracks (adjusted capacity 1 or 2), so the M6-only
edges over tile 6 are the tightest of the die. The pads of one M8 strap close the same tracks in every column, so
the number of columns does not matter: in 2.7 um of height a stack column keeps 34 of 42 M6 tracks in the core and
over the SRAMs, and 19 of 42 over a tile.

Each cut is 11.8 ohm on V5 and 8.2 ohm on V6 and V7, so a stack is 28.2 ohm over its cuts. Sign-off's analysis
draws each tile's current from its middle row, and about 28 of tile 6's 31 mA on VDD go up through the stacks
within 4 um of that row.

Attempts
--------

==  ======================================  ======  =============  ==========  ======  =====  ========  ========
#   Grid                                    Rounds  First route    Last route  Setup   Hold   VDD drop  VSS drop
                                                    (M6)
==  ======================================  ======  =============  ==========  ======  =====  ========  ========
0   release 1.0                             21      526 (496)      521         +38.0   +8.3   1.456%    1.430%
1   tile 6 three rows, header pair one row  6       1,541 (1,045)  1,202       +39.9   +7.9   1.683%    1.430%
2   header pair one row                     21      318 (300)      314         +55.6   +8.5   1.456%    1.430%
3   header pair and core one row            7       1,484 (981)    1,444       +16.7   +8.7   1.456%    1.430%
==  ======================================  ======  =============  ==========  ======  =====  ========  ========

Rounds are the global router's extra rounds of its full route, and the last route is the last incremental route
ahead of detailed routing. Setup and hold are the flow's final report at SS and FF, in ps. The drop is sign-off's
(``--only power,ir``), worst at u_tile_4 on VDD and at u_tile_3 on VSS, except attempt 1's VDD, which is worst at
u_tile_6. Every attempt routed with no router violation. Release 1.0's drop is that of its sign-off run.

The router ends its rounds once no edge is short of raw tracks (``all have free tracks``), and the figure is the
reserve still in use at that moment. Opening M6 over tile 6 (attempt 1) or across the core (attempt 3) took away
the tight edges that had kept it going, so it stopped after six or seven rounds, with the reserve still in use in
the band on M2, M4 and M6::

    [INFO GRT-9038] Overflow: 1541 tracks on 1466 gcell edges, 0 edges short of tracks.
    [INFO GRT-9010] 1466 gcell edges exceed the adjusted capacity by 1541 tracks; all have free tracks.

At the same round the opened grids carried less overflow than release 1.0's (round 6: 1,541 and 1,666 against
2,136), and attempt 2 ran 21 rounds, as release 1.0 did, and ended at 314.

To tell the grid from the placement, each grid was rebuilt on release 1.0's placed and clock-tree database and
routed globally alone, without the flow's timing weights:

=====================  ======  ===========  ==============
Grid on release 1.0's  Rounds  Round 5      Last route
placement
=====================  ======  ===========  ==============
release 1.0            22      1,814        339
attempt 1              5       1,182        1,182
attempt 2              5       1,651        1,651
attempt 3              5       1,203        1,203
=====================  ======  ===========  ==============

On one placement every opened grid ends the rounds early and leaves more overflow. Attempt 2's own figure of 314
therefore comes from its placement (its first routes had 18% less overflow than release 1.0's), not from the
shorter stacks over the header pair. A grid alone does not bring the figure down while the router stops on raw
capacity.

The three-row stacks into tile 6 (attempt 1) raised its drop from 1.418% to 1.683% on VDD, where it became the
worst point of the rail, and from 1.116% to 1.380% on VSS. That is 0.27 points for stacks of half the cuts. The
one-row header stacks raised the header banks' own drop from 0.30% to 0.40% and moved the worst cell to
(285.8, 136.3) um, at 1.20%. One-row core stacks (attempt 3) raised the worst cell to 1.19% on VDD, at
(322.8, 121.8) um in the channel between height banks 4 and 5 (release 1.0: 1.07%). The tiles' drop, which sets
both rails in attempts 2 and 3, did not change.

Not checked
-----------

The sign-off DRC deck was not run on any attempt. No attempt was laid out on the second base itself, whose spare
modules and held pins the grid script does not touch. Attempt 2's figure was not repeated with other placement
seeds. The tile stacks' drop rests on sign-off's model, which draws a tile's current along its middle row, so the
stacks near that row carry nearly all of it. Spread over the tile, each of its 550 stacks of a net would carry
about 56 uA, and three cuts in place of six would add about 0.3 mV there.

Split cuts (``add_pdn_connect -split_cuts {M6 0.128 M7 0.128}``) were tried on the tile grid in a trial of the grid
alone. Each cut then gets its own 0.054 um pad on M6 to meet the minimum area, and pads 0.128 um apart still close
every track across the stack, so the trial went no further.
