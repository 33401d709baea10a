First synthesis count and the choice of L
=========================================

The first synthesis of the full RTL at L = 8 (SS, LVT and SLVT, 680 ps,
registers kept) counted the cells of each level, to set L within 2 to 8 at
the value that comes nearest 318,000 placed cells.

=====================================  ==========  =========================
Figure                                 shell_tile  shell_tester (tiles out)
=====================================  ==========  =========================
synthesized cells                      33,117      18,134
flops                                  4,329       6,921
clock gates                            54          80
standard-cell area (um2)               4,474       2,957
placed cells (taps and fill excluded)  37,995      32,748
=====================================  ==========  =========================

Eight tiles and the top come to 8 x 37,995 + 32,748 = 336,700 placed cells
at L = 8. L = 4 removes four of the eight lanes (about 1,970 synthesized
cells each) from every tile and gives about 270,000, further from the
target. L stays at 8, the planned value.

The tile is larger than the plan's 3,400 um2 of cells: the frame engine with
its three 25 x 25 bit multipliers alone is about 14,900 cells. The tile
outline and the die were derived from this measured area (see the
floorplan record), not from the plan's 71 x 71 um.

Not run at this point: equivalence, scan insertion (the placed figure
includes the scan flops swapped after the floorplan).
