Power recovery of the third bases
=================================

Release 2.0 draws 322.74 mW at full load (record 20). The third bases of
the tile and the top (``VARIANT=rev3``) keep its function, clock and
abstract and aim at the goal of 306.0 mW, set in
``signoff/shell_tester_rev3.toml`` before its first sign-off run. Because
the top counts each of the eight tiles at its own run's power, a tenth of a
milliwatt in the tile is worth 0.8 mW at the top.

Estimate from the breakdown
---------------------------

Before any layout run the breakdown of record 20 gave these figures for
each lever. They are estimates, not measurements.

=========================================  =============  =====================================================
Lever                                      Estimate (mW)  Basis
=========================================  =============  =====================================================
Flops held at x1 in the tile               8 to 10        390 SDFHx4 and 446 SDFHx2 per tile, at 4.8 and
                                                          1.9 uW against 1.35 uW for SDFHx1
Size and threshold recovery                4 to 10        5 to 10% of each tile's 11.2 mW of logic and buffers;
                                                          leakage is 0.10 mW a tile, so thresholds give little
Hold cells                                 3 to 5         14,604 hold buffers at the top (4.66 mW), most of them
                                                          two-input buffers in chains
Clock tree                                 6 to 9         20 to 30% of the 28.8 mW in clock buffers (top 8.4 mW,
                                                          tiles 20.4 mW)
Repeaters of the top's buses               5 to 8         their 5.5 mW of internal power and their share of pin
                                                          capacitance; the wires' own charge stays
Synthesis for power (tile)                 not taken      a trial build with a power weight estimated 8.8% less
                                                          power but 4% more area, over the tile's 68%
                                                          utilization with release 1.0's outline
=========================================  =============  =====================================================

Levers
------

Four levers were built into the layout flow. Each is a setting of the
variant (``flow/shell_tile/rev3.mk``, ``flow/shell_tester/rev3.mk``) or a
hook in ``tools/``:

- Power is priced in placement and in every repair (``POWER_WEIGHT``, 1% of
  power worth 1% of area in the tile and 3% at the top), with random inputs.
  Where the variant allows it (``POWER_SPEND_SLACK``), a step spends the
  slack beyond its target on power. This is what takes the tile's upsized
  flops down.
- Hold repair at the top may use the kit's delay cells (HB1 to HB4), which
  the platform bars with every cell of a fraction of unit drive
  (``FLOW_DONT_USE``).
- The clock tree's leaves aim at a slower edge (``-load_ratio 0.8``, about
  43 ps at SS in place of 32.6 ps), which takes clock buffers out.
- At the top, cells off the critical paths are downsized after global
  routing (``flow/common/recover_power.tcl``, 5 ps of setup kept). Every net
  is then routed again from the start ahead of detailed routing
  (``flow/common/detail_route_before.tcl``), and the routed layout's timing
  is repaired on extracted parasitics (``tools/routed_repair.tcl``).

Attempts
--------

Each row is one layout, routed and run through the sign-off command's
power and slack checks alone (``--only power,slack``). The tile's power is
its own; the top's excludes the tiles and counts the SRAMs at their model's
power plus the configured 3.5 mW each. Slack is the worst at SS (setup) and
FF (hold), in ps. The tile's view period is the minimum period that its SS
timing view states, which the top's sign-off holds to 680 ps. Overflow is
the top's last global route, in tracks over the adjusted capacity.

Tile (release 2.0: 21.936 mW, setup +6.3, hold +6.3, view period 660.1 ps):

=====  ==============================================================  ======  ======  =====  ===========
Run    Settings                                                        mW      Setup   Hold   View (ps)
=====  ==============================================================  ======  ======  =====  ===========
1      power priced at 1, slack spent in every step, recovery after    21.697  +14.3   +8.2   684.9
       global routing with 15 ps kept (nothing recovered)
2a     1, tree not priced, recovery with 5 ps kept and without the     21.585  +11.4   +3.0   690.5
       shared path's credit (taken back)
2b     2a with the tree's leaves at a slower edge                      21.183  +13.7   +5.9   not built
3a     priced at 1, no slack spent, delay cells for hold, slower       21.498  -28.9   +9.5   673.3
       leaves
3b     priced at 1, slack spent in placement only, slower leaves       21.203  +11.6   +7.8   678.7
       (kept)
3c     3b priced at 2                                                  20.618  +7.5    +5.0   685.9
3d     3c with setup repaired again on global routes without the       not     not     not    687.2
       shared path's credit                                            run     run     run
3e     3c with the stock leaves                                        not     not     not    688.9
                                                                       run     run     run
3f     3b priced at 1.5                                                not     not     not    699.5
                                                                       run     run     run
=====  ==============================================================  ======  ======  =====  ===========

Top, its own cells and the SRAMs (release 2.0: 147.25 mW, setup +38.7, hold +4.6, overflow 541):

=====  ==============================================================  ======  ======  =====  ========
Run    Settings                                                        mW      Setup   Hold   Overflow
=====  ==============================================================  ======  ======  =====  ========
1      priced at 1, slack spent in every step, recovery after global   144.17  +27.7   +8.8   not kept
       routing with no setup kept
2      1 with delay cells for hold, tie-high spares, recovery with     139.83  +30.1   +7.5   not kept
       5 ps kept
3a     2 priced at 3, slower leaves                                    138.51  +15.2   +6.8   1,148
3b     3a without the recovery                                         141.56  +13.3   +9.0   865
3c     3a, slack spent on global routes too                            138.69  +11.8   +4.0   1,082
3d     3c with every net routed again ahead of detailed routing        138.87  -52.7   +5.6   358
3e     3d with a repair on global routes after the new route           not     not     not    830
                                                                       run     run     run
3f     3d priced at 5, target density 0.50                             139.74  +5.5    +9.1   not read
3g     priced at 3, slack spent in placement only, no recovery         not     not     not    830
                                                                       run     run     run
3h     3d with the repair of the routed layout                         139.07  +6.9    +13.5  358
3i     3a with slack spent after the tree too, recovery after the      not     not     not    811
       tree (nothing recovered)                                        run     run     run
3j     3h with the tree built of the platform's buffers alone and a    142.44  +21.8   +13.4  383
       fresh route that weighs no net by slack (kept)
=====  ==============================================================  ======  ======  =====  ========

Run 3h gave 308.69 mW for the whole macro with the kept tile, but failed
the slew and capacitance limits at two SRAM clock pins: with the delay cells
freed, the tree builder had taken HB1 and HB2 cells as clock buffers, and
the SRAMs' own buffers copy the leaf's cell. Holding those two buffers at
their size changed nothing, because the tree itself held the delay cells.
Run 3j builds the tree of the platform's buffers alone (``CTS_BUFFERS``).
Its fresh route weighs no net by slack, because with that weight the same
route ended 584 tracks over the adjusted capacity, and 383 without. With
the kept tile (8 x 21.203 mW) run 3j gives 312.07 mW for the whole macro,
the sign-off power check's own sum in its whole sign-off run (record 23).

Power by group
--------------

Release 2.0 against the kept runs, from ``make power-breakdown`` on the
sign-off power runs of record 20 and of the third bases' whole runs (the
tile's and the top's, in the working tree at commit b4857e8). Figures are mW.

=================================  ========  ========  =======
Group                              2.0       3.0       Change
=================================  ========  ========  =======
Tiles, eight at their own run      175.49    169.63    -5.86
  registers                        62.11     56.45     -5.66
  clock buffers and gates          21.28     21.03     -0.25
  hold buffers                     2.70      2.90      +0.20
  other buffers and repeaters      23.57     25.30     +1.73
  logic                            65.83     63.94     -1.89
Top's own cells                    62.30     58.08     -4.22
  registers                        16.43     17.28     +0.85
  clock buffers and gates          8.60      7.76      -0.84
  hold buffers                     4.66      1.77      -2.89
  other buffers and repeaters      29.46     29.07     -0.39
  logic                            3.16      2.19      -0.97
SRAMs, their model's power         46.45     45.87     -0.58
SRAMs, 3.5 mW each as configured   38.50     38.50     0.00
Whole macro                        322.74    312.07    -10.67
=================================  ========  ========  =======

What each attempt showed
------------------------

The first attempt priced power in every layout step. In the tile it took
the upsized flops down (390 SDFHx4 to 67), but the saving went back into
SDFHx1 flops and repair buffers, and the tile's timing view then stated a
period of 684.9 ps, so the top failed its minimum-period check by 4.9 ps.
The view states the period without the credit for the clock path that
launch and capture share, while the repairs that spent slack counted that
credit. Recovery after global routing found no path above the tile's 15 ps
margin and changed nothing.

The second attempt gave the top's hold repair the kit's delay cells, which
cut its hold buffers from 14,604 to 8,107 and their power from 4.66 to
1.12 mW, and kept 5 ps in the top's recovery. In the tile a repair without
the shared path's credit ran hold repair on that pessimistic timing as well
and was taken back. Leaves at a slower edge took 0.40 mW more out of the
tile, mostly in its flops and repair buffers.

The third attempt spent slack on power only where the tile's view allows
it. Spending none kept the upsized flops (3a), and delay cells there broke
setup on a scan input by 28.9 ps, because a weak delay cell drove the
routed wire. Spending it in placement alone (3b) keeps the view at
678.7 ps, inside 680 ps, and every higher price broke it (3c to 3f). At the
top, a price of 3 with slower leaves cut a further 1.3 mW, but the repairs
on global routes then changed so many cells that the router's incremental
routes ended 811 to 1,212 tracks over the adjusted capacity, worse than the
second base's 541. Routing every net again from the start ahead of
detailed routing brings the figure to 358, and a repair of the routed
layout on extracted parasitics mends the 52.7 ps that the new routes cost
on the crossbar's bank-to-tile paths (3h). The kept run 3j gave back
3.4 mW of 3h's saving, with its clock tree of plain buffers and its
routes chosen without timing.

The goal of 306.0 mW is missed by 6.1 mW. The tile is held by its view's
period. The top is held by the global router: the steps that spend slack on
power there leave its incremental routes overflowed, and the fresh route
that mends the overflow costs timing that its repair buys back with power. The row ``shell_tester_rev3:goals:power_mw`` stands in
``signoff/pending``.

What was not tried
------------------

A new synthesis of the tile with a power weight was estimated by synthesis
alone and not laid out, because its 4% more area would put the tile over
its 68% utilization inside release 1.0's outline. A change of the RTL, such
as finer clock gates on the top's crossbar registers, is left for a later
job; this job changes no RTL. The tile's repair of setup on global routes
without the shared clock path's credit ran hold repair on the pessimistic
timing too and was taken back (attempt 3, tile trial d).
