Tile, closure for sign-off
==========================

After the clock-gate fix the routed tile met timing, but its SLVT share
was 34.7% of cells against the limit of 32%, and it routed at 65.5%
against the 68% target.

The SLVT cells were counted at each stage:

==================================  ===========  =====
Stage                               SLVT cells   Share
==================================  ===========  =====
synthesis                           7,823        23.5%
after the floorplan's repair        2,273        6.8%
global placement                    9,722        27.6%
repair after detailed placement     14,598       41.7%
routed                              13,017       34.7%
==================================  ===========  =====

The floorplan's repair, timing with wire-load estimates, swapped 6,166 cells
to LVT, and setup repair then swapped them back and many more, because a Vt
swap costs no area; 907 flops went to SLVT that way. Hold buffers were not
the cause (mostly ``BUFx2`` in LVT). Layout now keeps every cell at the Vt
that synthesis gave it. Barring the small ``xp`` cells in the repair
sessions was tried and dropped: it cost 3 to 5% of area and up to 11 ps.

The floorplan had counted 3,650 taps of 0.073 um2 where the tile holds 1,158
of 0.029 um2, an overestimate of 232 um2 or 2.9 points of utilization. With
the count corrected and the layout growth set to the measured 7%, the tile
routes at 67.6% to 68%.

Keeping the Vt changed the placement, and the tree builder moved the root
clock gate away from the clock pin behind two buffers, which added 54 ps of
mean insertion at SS. Holding the root gate where placement put it took back
36 ps. A hold margin of 12 ps in place of 10 was tried: it gained 1 ps at FF
and pushed utilization to 67.9%, and was dropped.

==================================  ===============  ===============
Figure (sign-off, tile alone)       Before           After
==================================  ===============  ===============
SLVT share                          34.7%            20.9%
routed utilization                  65.5%            67.6%
die                                 89.37 x 90.18    89.05 x 89.10
setup at SS                         +14.9 ps         +18.8 ps
hold at SS / FF / TT                +5.4/+8.2/+9.3   +10.7/+8.9/+11.7
mean clock arrival at SS            222 ps           240 ps
port register skew (limit 30 ps)    8.8 ps           8.9 ps
clock slew at TT (limit 60 ps)      22.8 ps          22.7 ps
router violations                   0                0
==================================  ===============  ===============

The worst hold at FF is an internal scan path, +8.9 ps, which keeps about
3 ps after the 4 to 6 ps that hold inside a block reads worse in flat
timing. Flat timing was not run at this point.
