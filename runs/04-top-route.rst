Top, first routing
==================

The top's first global route failed (``GRT-0232``). The first pass was
nearly clean, 3,164 tracks over capacity, but the repair of the design after
global routing then reported::

    Found 20552 net(s) into or over blocks that need sharper edges

and inserted 31,694 buffers in the spine, which took the overflow to 54,444
tracks, most of it on M6 near (248.5, 88.9) um, the spine's south band under
the middle tiles. That repair is the layout tool's own cure for noise on
nets into and over hardened blocks, and no sign-off limit asks for it. With
it turned off, the same step on the same database inserted 135 buffers and
the overflow stayed near 3,300 tracks.

The remaining overflow was east-west traffic on M6 over the header pair and
in the band south of the SRAMs. The power via stacks from M5 to M8 were as
tall as the 1.6 um M8 strap and each blocked about 25 M6 tracks, and the
15 um spine bands carried the crossbar's 1,024 bank bits, the fill data and
the spine copies across the whole spine. The fixes went into the next run
together: stacks two cuts tall, spine bands of 26 um south and 20 um north,
and global-route layer adjustments of 0.25 on M2 and M3, 0.20 on M4 and M5
and 0.15 on M6 and M7.

=====  ====================================  ========  ==========  ===============
Run    Change                                Overflow  Router      Setup / hold
                                                       violations  after routing
=====  ====================================  ========  ==========  ===============
1      first floorplan                       54,444    not run
2      noise repair off, two-cut stacks,     112       0           +35.6 / +7.2 ps
       26 and 20 um bands, adjustments
3      an SRAM clock buffer each, M8 and M9  213       0           +45.2 / +5.7 ps
       at 5.4 um, four-cut tile stacks
4      SRAM buffer beside its leaf buffer    450       0           +21.0 / +8.1 ps
5      M5 at 5.4 um, port buffers kept       866       0           -19.6 / -7.6 ps
6      run 4 with port buffers kept          382       0           +34.7 / +6.9 ps
=====  ====================================  ========  ==========  ===============

Run 2 failed sign-off's clock check with two SRAM clock pins on one
register leaf (163 ps of clock slew, 76 ps of port skew); runs 3 and 4 gave
each SRAM its own buffer. Run 5's M5 pitch mended a drop hot spot but made
the fill port's gated branch 70 ps late, and was dropped. Ideas judged at
global route and dropped: the east bank of each pair turned upside down
(overflow 220, the hot spot moved north), a placement density of 0.45 (238),
a 30 um south band (122), full-height stacks in the core (344).

Run 6 is kept. Its global route still had 382 tracks over capacity, all on
edges with free tracks beside them, and the detailed router converged to 0
violations. Sign-off of the physical checks on it:

==========  =================================================================
Check       Result
==========  =================================================================
slack       pass, setup +29.9 ps, hold +6.6 ps
clocks      pass
power       pass, 102.2 mW at TT for the top's own cells
ir          fail, VSS 2.51% (limit 2%) at (120.15, 196.02), a 16 um row stub
            between two SRAM groups fed by one M5 strap; VDD 1.74%
sdc         fail, no budget for the scan ports and for shift mode (now given
            in the configuration)
==========  =================================================================

Not run on this database: drc and lvs. The tiles' own power was not yet
known, so the drop above leaves it out.
