Second base of the top: spare modules and the spine band
========================================================

What it is
----------

The second base (layout variant ``rev2``) lays out release 1.0's synthesized
netlist again with the same tile, outline, ports, pin shapes and pin order,
and adds nine spare modules for metal-only ECOs. The spare plan and the band
are described in the floorplan description (section Second base). This
record covers the layouts of ``make gds LEVEL=shell_tester VARIANT=rev2``
and the attempts on the spine band.

Held pins
---------

The first layout placed the pins from release 1.0's final DEF in the
floorplan stage with status PLACED. The io placer of the placement stage then
placed them again, because the flow reads the footprint script only in the
floorplan stage. The sign-off frozen check of that layout failed::

    FAIL  frozen       2 of 4 items passed, 238 s
            fail pins: 1507 changes: clk (was M5 235.104 313.116 235.128 313.2, is M5 229.152 313.116 229.176 313.2), ...
            fail pin_order: 1164 changes: ...

``flow/shell_tester/hold_pins.tcl`` now fixes the pins (FIXED in the DEF),
and the io placer leaves them. On the placed layout every one of the 1,608
signal pins has release 1.0's layer, rectangle and place.

A second fault on the way: the first spare script named each tie net after
its tie cell, and the sign-off netlist reader stopped on a cell and a wire of
one name. The tie nets are now ``spare_CLUSTER_tie_N_low``.

Spares
------

The first layout carried nine modules (117 gates, 27 ties). The review of
the second base (design review, cases V2, V3 and V8) then moved the middle
crossbar module out of the congested column under the header pair, added two
modules for the broadcast spine's copies, and gave every gate's inputs one
tie net. The floorplan check's new test of one tie net a gate failed on the
first layout (18 gates on two tie nets) and passes on the second. The spare
script of the second layout placed 143 gates and 33 tie cells in eleven
modules, on free sites of the row nearest each anchor, before global
placement::

    spares: control, 2 module(s) at 202.8 210.5 um
    spares: frame, 1 module(s) at 229.6 158.6 um
    spares: spine_west, 1 module(s) at 112.5 158.6 um
    spares: spine_east, 1 module(s) at 293.5 158.6 um
    spares: crossbar_west, 1 module(s) at 112.5 104.2 um
    spares: crossbar_middle, 1 module(s) at 293.5 104.2 um
    spares: crossbar_east, 1 module(s) at 357.2 104.2 um
    spares: result_north, 1 module(s) at 449.5 265.7 um
    spares: result_south, 1 module(s) at 449.5 47.0 um
    spares: input, 1 module(s) at 20.3 158.6 um
    spares: 143 spare gates and 33 tie cells placed and fixed

``make check-floorplan VARIANT=rev2`` finds them fixed, each gate with its
inputs on one tie net of the spares and its output open. On a copy of the
DEF with one spare input moved onto a function net, the same check failed,
as it must.

The control anchor lies about 3 um from where release 1.0 placed the ring's
holding registers (near 202, 208 um), where ECO 1 lands.

========================================  ============  ============  ============
Cells in the final DEF                    Release 1.0   First layout  Second base
                                                        (9 modules)   (11 modules)
========================================  ============  ============  ============
function cells (tree and repair too)      56,827        51,494        54,566
spare gates                               0             117           143
spare tie cells                           0             27            33
tiles and SRAMs                           19            19            19
========================================  ============  ============  ============

All three layouts start from one synthesized netlist, so the differences in
function cells are buffers and resized cells of the layout steps. The one
change in the flow's steps is that global placement ran once with the pins
already in place, where release 1.0 placed once without pins, placed the
pins and placed again. Beyond that, small changes of the fixed spares moved
the placement and its repairs by thousands of cells, as the two spare
layouts show.

The spine band
--------------

Release 1.0's last global route ahead of detailed routing leaves 521 tracks
over the adjusted capacity. The congestion and route guides of its global
route were read edge by edge before any change:

- About 2,800 to 3,150 horizontal nets cross each line from x = 230 to
  280 um, 1,450 to 1,600 of them in the south half of the spine and about
  650 in the north half. At x = 250 um the south band uses 363 M2, 375 M4
  and 291 M6 tracks, against 108, 142 and 110 in the north band.
- On M6 at x = 262 um in the south, 549 segments cross. About 250 are bank
  words on their way to the far side's muxes, 124 the result buses of tiles
  4 and 5, and about 82 the ray and header words that feed the spine copies.
  The spine copies and select nets that record 09 named are a minority.
- Of the 521 tracks, 192 lie over the bottom of the SRAM row, 168 over tile 6
  and 158 in the band. The first two are M6-only edges whose capacity the
  supply via stacks cut to one to seven tracks.
- The crossbar's muxes of all eight tiles lie between x = 180 and 310 um.
  Single gates take bits of east and west banks together (tile 6, bit 0 has
  one OA332 of banks 0, 6 and 1), so the mux cannot be split into a west and
  an east half, and any line between banks 3 and 4 carries the 1,024 bank
  bits.

Each attempt changed the floorplan or placement of release 1.0's layout and
was judged at global route after the clock tree, with four threads. Slack is
the worst after the tree's repair, in ps.

==  ===============================================  ===========  ==========  ==============
#   Change                                           First route  Last route  Setup / hold
                                                     (M6)
==  ===============================================  ===========  ==========  ==============
0   release 1.0                                      526 (496)    521         +3.4 / +10.0
1   each tile's own input registers (134 a tile)     2,170        2,102       +2.4 / +10.0
    held to the band in front of that tile           (1,657)
2   bands 34 um south and 12 um north, same die      1,513        1,357       +4.0 / +10.0
                                                     (1,023)
3   spine copies of all four columns in the north    668 (502)    654         +3.4 / +10.0
    band
4   spine copies of columns 2 and 3 alone in the     1,297 (890)  1,199       +0.2 / +10.0
    north band
5   soft placement blockage in the band under the    1,327 (987)  1,211       +1.7 / +10.0
    header pair
6   SRAMs in the order height, header, height, ray,  1,261 (843)  1,234       +7.7 / +10.0
    height, height
7   crossbar muxes of the west tiles in the north    4,242        2,967       +3.6 / +10.0
    band, of the east tiles in the south band        (2,387)
==  ===============================================  ===========  ==========  ==============

- Attempt 1 moved the muxes into the channels of the SRAM row, and their
  outputs then ran far to the tiles.
- Attempt 2 filled the taller south band and opened new overflow over banks
  2 and 3 and in the thinner north band.
- Attempt 3 split the overflow between the south band and the top of the
  SRAM row over the header pair, where the header words run west on M6.
- Attempt 5 emptied the band of cells and left the overflow where it was, so
  it is the traffic through the band. A 20% density blockage in the same
  place stopped legalization on the 94 tap and end cells under it.
- Attempt 6 moved the overflow with the crossing to height pair 2 and 3.
- Attempt 7 raised the total wire demand by 35%.

None was kept. Three grids with shorter supply stacks in the crossing column
were tried next (run record 15). On one placement each left more overflow,
because the global router ends its rounds once no edge is short of raw
tracks, and opening the tightest edges made it stop earlier with more of the
reserve in use. Record 09's own cure, the crossbar registers of tiles 6 and 7
and the spine copies of columns 2 and 3 held east of the header pair, was
not tried in that form, since attempts 1 and 4 held the same registers to
nearby regions and each left more than twice the overflow. The header pair at an end of the SRAM row was not tried, since it cost 126 ps
of setup in record 03.

The second base keeps release 1.0's floorplan. The last global route of its
final layout leaves 541 tracks (495 on the first layout), and every edge has
free tracks against its raw capacity::

    [INFO GRT-9010] 541 gcell edges exceed the adjusted capacity by 541 tracks; all have free tracks.

The detailed router finished with no violation. The overflow stays open in
signoff/pending (``flow_shell_tester_rev2_overflow_tracks``), and
``scripts/check_flow_results.py`` now reads the last global route's figure
of every routed level.

Timing
------

===========================================  ============  ============  ============
Figure                                       Release 1.0   First layout  Second base
===========================================  ============  ============  ============
flow: setup at SS, func (ps)                 +38.0         +63.7         +28.8
flow: hold at FF (ps)                        +8.3          +9.3          +5.6
sign-off: setup at SS (ps)                   +39.0         +62.3         +38.7
sign-off: hold at FF (ps)                    +8.7          +8.9          +4.6
router violations                            0             0             0
overflow of the last global route (tracks)   521           495           541
static drop, VDD and VSS (%)                 1.46, 1.43    1.46, 1.44    1.46, 1.43
===========================================  ============  ============  ============

The sign-off figures of the two spare layouts come from sign-off runs of
every check but DRC, coverage and mutants. The second base's worst path in
the flow's report runs in the pair scheduler from ``busy_count[5][1]`` to
``g_stage[0].context_bits[4]``, with its capture clock 56 ps earlier than its
launch clock and five hold buffers in the path, which the tree and hold
repair of this layout put there. Flat timing of the whole hierarchy gives
+26.8 ps of setup at SS (a tile path, as in release 1.0) and +5.6 ps of hold
at FF.

The tile's functional margin between registers
----------------------------------------------

The tile's worst functional setup path at SS is a scan input to a scan
flop's scan pin at the tile's port budget, so sign-off's slack does not show
the margin of the tile's own register-to-register paths. ``make
register-timing LEVEL=shell_tile`` times release 1.0's routed tile alone
with its routed parasitics (the same session as the flat timing check) and
reports both:

=======  ======  ===================  ==================  ===================  ==================
Mode     Corner  Setup, worst (ps)    Setup, between      Hold, worst (ps)     Hold, between
                                      registers (ps)                           registers (ps)
=======  ======  ===================  ==================  ===================  ==================
func     SS      +6.25                +26.81              +14.57               +14.66
func     FF      +87.36               +300.68             +6.36                +6.36
shift    SS      +3,476.18            +4,346.81           +14.57               +14.66
shift    FF      +3,936.81            +4,620.68           +6.36                +6.36
=======  ======  ===================  ==================  ===================  ==================

The tile's own logic closes with 26.8 ps at SS. The +6.3 ps of its sign-off
slack is a port path.

Reach of the spares
-------------------

Measured later with ``make spare-reach`` over this base's final DEF and
netlist (record 18), 8,192 of the top's 8,380 registers (97.8%) have a free
spare of every type within the ECO's 100 um. Column 3's spine copy (70
registers) and the result edge (58) hold most of the 134 registers with no
spare of any type within reach. The table by unit is in the floorplan
description.

Not checked
-----------

The attempts' timing is the tree repair's estimate, not the final report's,
because none was routed. The counts of nets by band come from the route
guides of release 1.0's global route, not of the second base.
