First whole sign-off of both levels
===================================

This record covers the last three rows of the first closure round: the tile
signed off again with its scan inputs budgeted, the first whole sign-off run
of the top, and the checks run again on the top's final layout of that round.

Tile with scan inputs
---------------------

The tile's scan inputs had taken the same 25 ps minimum input delay as the
dispatch and height inputs. Flat timing of the hierarchy at FF then missed
hold by 4 ps from the top's ``scan_in`` port to a tile's first scan flop,
because no register of the top launches the scan inputs: they run straight
through from the top's ports. The tile's constraints now give ``scan_en`` and
``scan_in`` a minimum of 0 ps, and the layout was rebuilt with that. The whole
sign-off of the tile passed::

    PASS  slack        30 of 30 items passed, 565 s
    PASS  drc          3 of 3 items passed, 1346 s
    SIGNOFF PASS shell_tile: 26 passed

Setup slack was +14.2 ps at SS and hold slack +6.1 ps at FF, the drop 0.52%
on VDD and 0.37% on VSS, and the tile's power 22.35 mW.

Top, whole run
--------------

The top's first whole run (``signoff run signoff/shell_tester.toml -j 11
--record``) passed 25 checks and failed four::

    FAIL  slack   min_period/func/SS: -0.001305 ns (at least 0), u_tile_0/clk; 8 of 8 endpoints miss
    FAIL  lvs     gds/cells: 1 cells differ between the GDS and the database: shell_tile is not drawn as in its library
    FAIL  sdc     input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 16 more: [0, 0] ns against the mean clock arrival at SS (max above 0)
    FAIL  drc     rule/M4.AUX.3: 1841, rule/M4.S.1: 1966, rule/M4.S.2: 10, rule/M4.W.3: 8112, gds/cells

The causes, as far as they were found in that round:

- ``gds/cells`` (lvs and drc): the tile's GDS and the top's GDS each hold
  via cells under the same names (``VIA_VIA45_1_2_58_58`` and others) with
  different shapes. The merge kept the top's, so the tile was not drawn as
  in its own library. The tile's copy for the merge now renames its via
  cells with the prefix ``shell_tile_`` (``flow/common/block_gds.py``).
- ``sdc``: the functional constraints gave the scan ports 0 ps outside,
  which the port budgets refuse. They now take 5% of the period (34 ps) in
  functional mode and half of the tester's period in shift mode.
- ``min_period``: the tile's SS timing view states a minimum period of
  681.3 ps, while the tile alone signs off at 680 ps with +14.2 ps. The
  cause was not found in that round (see record 08).
- ``drc``: every marker lies inside the south tiles, around the tile's own
  M4 landings of its M4-to-M5 supply vias. Their cause is the via cell names
  above; see record 08 for the run that confirmed it.

Final top of the round
----------------------

After the two fixes the top was rerouted and the checks that the fixes touch
were run again with ``--only``
(sdc, slack, clocks, electrical, constrained, exceptions, lvs, placement,
routing, grid, macros). All passed but the minimum period, with setup slack
+15.6 ps at SS and hold slack +4.8 ps at FF. DRC, IR, power, the bench,
coverage, mutants and gate-level simulation were not run on that layout.

=====================  ==========  ===========  ============  ====================
Run                    Setup (ps)  Hold (ps)    Min. period   Failed checks
=====================  ==========  ===========  ============  ====================
tile, scan inputs      +14.2       +6.1         (tile)        none
top, whole run         +35.1       +7.7         681.3 ps      slack, lvs, sdc, drc
top, final of round    +15.6       +4.8         681.3 ps      slack (drc not run)
=====================  ==========  ===========  ============  ====================
