The held outline, and the top's global-route overflow
=====================================================

The outline
-----------

The tile's square outline had grown two rows with its synthesized area,
which pushed the top's die height one macro grid step up, to 315.36 um, and
the die to 149,178 um2, over the locked goal of at most 148,000 um2. The
top's width follows its height, not the tile's width, so the tile's
floorplan now holds its height at the frozen 89.1 um (326 core rows) and
takes added area in width. The tile is 89.478 x 89.1 um and the top
470.016 x 313.2 um, 147,209 um2. The tile's sign-off on that layout passed
(setup +6.3 ps at SS, hold +6.3 ps at FF, utilization 67.8%).

Where the top's overflow sits
-----------------------------

The congestion report of the top's first full global route (target density
0.40, below) lists 520 gcell edges over the adjusted capacity: 519 horizontal
and one vertical, 496 tracks on M6, 24 on M4, 5 on M2 and 1 on M7. By 20 um
bins, 397 of the 520 lie between x = 240 and 280 um, from y = 40 to 160 um:
208 over the west half of tile 6 (which ends at y = 91.3 um), 56 in the band
between the south tiles and the SRAM row (y = 91.3 to 116.6 um), and 133 over
the west header bank. The nets on those edges, read from the global-route
database, are

- the spine copies of the ray and frame for columns 2 and 3
  (``u_broadcast.g_column[2|3].spine_ray``, ``spine_frame``), whose D pins lie
  at x = 245 to 340 um and whose drivers and repeaters lie at x = 175 to
  265 um;
- the crossbar's OA331 and OA332 select inputs for tiles 6 and 7 and for
  tiles 4 and 5, which one repeater drives across 60 to 100 um of the band
  (for example from x = 188 to 250 um);
- the repeaters that timing repair put on both.

The band carries all that flows east and west between the banks west of
x = 240 um and the crossbar's registers of tiles 6 and 7. It has M2, M4 and
M6 for horizontal wires; over tile 6 only M6 is free, and the tile's
M5-to-M8 supply stacks take part of it.

After the repairs, the last incremental global route ahead of detailed
routing leaves 521 tracks.

The global router ends its extra rounds once no edge exceeds its raw
capacity (``all have free tracks``). The figure left is the use of the
reserve that the layer adjustments keep back for the detailed router, and it
moves by where the last round stops, not evenly with the demand.

Attempts
--------

==============================================  ========  ======  =====  ==========
Top run (flow's final report)                   Overflow  Setup   Hold   DRT errors
==============================================  ========  ======  =====  ==========
target density 0.55 (record 07)                 1,912     +27.9   +5.4   0
target density 0.40                             526       +38.0   +8.3   0
target density 0.35                             503                      not run
target density 0.30                             1,522                    not run
density 0.40, M6 and M7 reserve 0.10 not 0.15   1,028                    not run
==============================================  ========  ======  =====  ==========

Setup is at SS and hold at FF, in ps. The rows without timing were judged
by their global route alone.

- Spreading the crossbar and spine registers along the bands (a lower
  target density) took the overflow from 1,912 to 526, and timing gained.
  Going lower packed the bands' ends again and left more.
- A smaller reserve on M6 and M7, on the ground that the buses there are
  long and straight and have no pin access, doubled the figure: the router
  stopped earlier, with the reserve used on 1,005 edges, M4 and M2 among
  them. It was not kept.
- The tiles' M5-to-M8 supply stacks take about a third of M6's tracks
  over the tiles. Fewer stacks were not tried, since the top's static drop
  is within about half a point of its limit (VDD 1.46% and VSS 1.43% against
  2% in the sign-off run of record 10).

The top keeps a target density of 0.40. The detailed router finishes with no
violation, and the sign-off DRC passes, but the global route does not end
with zero overflow, which the plan asked for. A cure at the cause would move
the spine copies of columns 2 and 3 and the crossbar's registers of tiles 6
and 7 east of the header pair, or widen the band, which the die height of
313.2 um leaves no room for.
