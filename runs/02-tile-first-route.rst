Tile, first run to GDS
======================

The first tile run went from synthesis to a routed GDS with no router
violations (six iterations, 2,574 markers down to 0). It met the clock after
placement with an ideal clock, then failed after the tree was built.

==================================  ======  ========  ======  =========  ======
Stage                               WNS ps  TNS ps    Hold    Area um2   Util
==================================  ======  ========  ======  =========  ======
placed, before repair               -92.2   -14,841   -7.2    4,950      64%
placed, after repair (ideal clock)  +10.1   0         -7.2    4,767      61%
after clock tree                    -147.2  -396      +0.6    5,050      65%
routed                              -82.4   -150      -16.8   5,099      65.6%
==================================  ======  ========  ======  =========  ======

Before repair the frame engine's multipliers (166 endpoints, -92 ps) and the
fan-out of the reciprocal's exponent to the eight lanes (220 endpoints,
-91 ps) led. Repair mended both. After the tree only these failed::

    dsp_valid -> u_root_gate/u_icg/ENA          -82.4 ps (routed)
    dsp_valid -> u_frame_engine/u_operand_gate  -35.8 ps
    dsp_valid -> u_input/u_gate                 -32.1 ps
    hgt_data  -> u_beat_control hmin/hmax       hold -16.8 ps at FF

The cause is in the RTL. The enables of the root gate and of the input and
operand gates came straight from the ``dsp_valid`` port, and a gate's clock
arrives about 180 ps before the registers' mean arrival, which is where the
port budgets count from. The flow cannot mend that. The height input
registers sat behind a gate whose enable came from ``hgt_valid`` and were
clocked 46 ps after the mean at FF.

Fix: the top now drives ``dsp_valid`` one cycle ahead of the dispatch data,
so that the tile registers it and opens its gates from its own register, and
the tile opens the gate of its height register from its own pipeline.
``hgt_valid`` became data. The same rule went through the top: no
clock-gate enable comes from a port (see the top's first placement record).
