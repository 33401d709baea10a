Top, static drop
================

Once each tile counted with its own 22.35 mW, sign-off's drop analysis of
the top failed on both rails::

    FAIL  ir      drop/VDD: 3.897 % (at most 2), 27.3 mV at clkbuf_2_2__f__11154_ (286.092, 129.33)
                  drop/VSS: 3.6156 % (at most 2), 25.3 mV at _31044_ (285.687, 115.56)

The analysis was run again on the same database with one group of layers at
a negligible resistance each time. At the worst VDD point the drop fell by
4.5 mV with an ideal M8 and M9 mesh, by 9.0 mV with ideal M5-to-M8 stacks, by
7.7 mV with ideal M5 and by 5.6 mV with ideal rails and M2-to-M5 vias. That
point is the west end of the 16 um row stub between the header bank 1 and
height bank 4, which one M5 strap at 10.8 um fed from its middle. The tiles
read 19 to 22 mV. The analysis draws each tile's current from the middle of
the tile, so it runs along the tile's 0.12 um M5 pins to the nearest stacks,
and with an ideal M5 a tile read only 4 mV.

The grid was then rebuilt on the routed database with several variants,
without the signal wiring, and the analysis repeated with the same
instance powers. Wider M5 straps (0.312 um) and eight-cut tile stacks gave
19.7 mV, and M8 at 0.8 um and 2.7 um on top of that 17.4 mV. With M5 at
0.216 um and 5.4 um, and each bump fed on the three straps of its net under
its pad, the drop came to 12.6 mV.

The next layout run took M5 straps of 0.216 um at 5.4 um (two columns of
cuts), M8 straps of 0.8 um at 2.7 um, core stacks still two cuts tall and
tile stacks six cuts tall, and each bump fed on the three M9 straps of its
own net under its pad. Its global route had 481 tracks over capacity
against 314, 451 of them on M6, and the detailed router converged to 0
violations. Sign-off passed the drop with little margin::

    PASS  ir           2 of 2 items passed, 622 s
    VDD 1.97 % (13.8 mV, at u_tile_6), VSS 1.88 % (13.1 mV)

Rows of bumps 27 um apart in place of 54 um, with the spacing along a row
unchanged, then read 1.58% (11.1 mV, at u_tile_4) on VDD and 1.46% (10.2 mV,
at u_tile_3) on VSS on the same database.

==========================  ===========  ===========  ========  ====  =============
Run                         VDD          VSS          Overflow  DRC   Setup / hold
==========================  ===========  ===========  ========  ====  =============
before                      3.90%        3.62%        314       0     +26.3 / +5.7
new grid, bump rows 54 um   1.97%        1.88%        481       0     +41.6 / +9.2
same, bump rows 27 um       1.58%        1.46%        481       0     +41.6 / +9.2
==========================  ===========  ===========  ========  ====  =============

Slack is the flow's final report (SS setup, FF hold). Sign-off's slack
check on the new database, run after the functional constraints lost the
scan ports' multicycle paths, failed on the scan feed-through into the
tiles and on the tiles' own minimum period::

    fail setup/func/SS: -0.13363 ns (at least 0), scan_in[15] to u_tile_7/scan_in[1]; 8 of 23088 endpoints miss
    fail output_setup/func/SS: -0.28191 ns (at least 0), u_tile_4/scan_out[1] to scan_out[9]; 8 of 1208 endpoints miss
    fail min_period/func/SS: -0.001305 ns (at least 0), u_tile_0/clk; 8 of 8 endpoints miss

The scan paths carry no data in functional mode, where scan_en is held
low, and now take no outside delay there; shift mode times them with half
the tester's period. The minimum period of 681.3 ps is what the tile's
timing view states. Repairing the tile 10 ps past zero raised its own setup
slack from +11.3 to +20.5 ps in the flow but left the view's figure at
681.3 ps and took the tile to 69.1% utilization, so that run was dropped.
The bump plan of 27 um rows is stated in the integration notes as a
requirement on the package.
