Top, first placement
====================

The top was placed at full size with the eight tiles as hard macros (their
abstract from the tile's first placed run), the eleven SRAMs in the spine,
and the top's 18,134 synthesized cells.

The first floorplan put the ray buffer and the header banks at the west end
of the spine, next to the input stage, in the order of the data flow. Setup
repair left -126 ps there, because the spine register that they feed has to
reach all eight tiles. With the ray buffer and headers in the middle of the
spine, and the height banks in pairs at both ends, placement came to
-19.9 ps (TNS -134 ps over 15 endpoints, all ``dsp_*`` into tiles 0, 4
and 7) and -4.2 ps after the clock tree. The SRAMs' clock pins were first
left on the macro tree, which clocked them at the root and gave -790 ps.
They are now moved onto the register tree before the tree is built.

The placed paths pointed at three faults in the RTL:

==========================================  ==========  =========================================
Path                                        Before fix  Fix
==========================================  ==========  =========================================
spine register to the dispatch pins of the  -76.7 ps    one copy of the spine register a column
far tiles (one register, 413 um)                        of two tiles, gated by their valids
sum of eight tiles' ``res_hits`` in the     -79.9 ps    a registered adder tree after the east
cycle in which they cross the die                       edge registers
``fill_valid`` into a clock-gate enable     -35 ps      port gates enabled by the registered
(after the tree)                                        readies
==========================================  ==========  =========================================

With the fixes (figures before repair, same tile views): worst placed path
-224.5 ps to -163.6 ps, failing endpoints 222 to 79; after repair +67.6 ps
placed and +13.5 ps after the clock tree. The remaining worst path is one
fill data register that drives the ten banks' write data; it meets after
repair. The share of the top's flops behind clock gates went from 96.0% to
91.8%, because the port registers are now gated on the registered readies
and the ring's shift stages hold their data on an enable.

These runs used the tile's abstract from its first placed run, so every top
figure here is an estimate until the tile's final views are used.
