Attempts at the 1.6 GHz grade
=============================

The grade's goal is 625 ps at SS for both levels (``period_ns`` at most
0.625 in ``signoff/shell_tile_rev4.toml`` and
``signoff/shell_tester_rev4.toml``) and 351.1 mW at full load for the top,
set before the first sign-off run of either configuration. Record 24 gave
the budget: at 625 ps the tile's port paths and multipliers failed by 21 to
51 ps, the top's paths by at most 33 ps, and the tile had under 1% of area
left below the specification's 68%.

Every attempt below synthesizes the tile's RTL again at 625 ps (SLVT priced
at 0.12 as in the release, 35,041 cells, 4,711 um2) and holds release 1.0's
outline and pins. Layouts were judged first at the flow's own timing and on
the flow's final parasitics at 625 ps with ``scripts/grade_budget.tcl``;
those that came near ran the sign-off command's slack check, and the three
attempts ran its power and slack checks. The tile's timing view period is
the ``minimum_period`` of its slow view, written as ``make views`` writes
it. Utilization is the flow's standard-cell area after global routing over
the held core less its taps, as sign-off counts it (sign-off's cell area
reads 33 um2 lower than the flow's on every tile so far).

Trials on the way
-----------------

Each of these was a layout variant of the working tree, named in brackets.
Figures are from the flow's final parasitics unless they say sign-off.

- Release 1.0's netlist, repaired at 625 ps (``rev4_rel``): -51.1 ps, 763
  failing endpoints. Synthesis at the grade's period was kept.
- Synthesis at 625 ps with release 1.0's repairs (``rev4``, first layout):
  -39.4 ps, of which the scan inputs -39.4 and the dispatch inputs -16.3;
  69% utilization; 2,164 hold buffers, 1,400 of them on scan shift paths
  between branches of the clock tree.
- SLVT priced at 0.08 in synthesis: 30% SLVT and -19.4 ps; no gain.
- Setup repair free to swap thresholds after global routing: 42.6% SLVT,
  over the 32% cap, because the repair swaps every cell it touches. The
  sizing rules that hold each cell's threshold were kept, and swaps were
  confined to the routed paths that miss (below).
- No buffers at the ports: dropped without a layout of its own, since
  sign-off wants a buffer at every port that switches.
- The routed threshold-swap step first timed its layout without wires,
  because ``extract_parasitics`` without ``-for_timing`` does not annotate
  the timer in this tool (``tools/README.rst``). It then saw 1 failing end
  where sign-off saw 12 at -8.6 ps. Fixed before the attempts below.
- Scan chain heads. A chain that started on the branch without clock gates,
  which the tree pads to meet the gated ones at SS and which comes 23 ps
  late at FF, missed hold on its scan input by 12 to 15 ps at sign-off with
  no setup room left to fix it. A head on the reference register's clock
  net missed hold by 0.35 to 1.5 ps at sign-off, because sign-off picks its
  reference register again on the routed tree. Heads picked by their clock
  at both corners met it (attempt 3).
- The same settings at 626, 627, 628 and 630 ps, synthesis kept at 625 ps,
  with the earlier head rule: setup met at 627 ps and above, but hold at a
  scan chain's head failed at every period (-0.9 ps at 627 ps at sign-off,
  -8.4 ps at 626 ps in the flow), since a hold check does not move with the
  period. Relaxing the period was therefore no way round it.

Attempts
--------

=====  ===========================================================================
Tile   Settings (``flow/shell_tile/``)
=====  ===========================================================================
1      ``rev4_a1.mk``: scan flops kept together by clock net, repairs as in
       release 1.0 (15 ps of setup margin, 10 ps of hold)
2      ``rev4_a2.mk``: attempt 1 with 5 ps of setup margin, period priced at 3%
       of area for 1%, and a clock tree of SLVT buffers
3      ``rev4.mk``: attempt 2 with 5 ps of hold margin and 2% of area, power
       priced in placement, chains started on gated branches and then at the
       flop whose clock comes earliest at FF and no earlier at SS against the
       reference register, behind one buffer, threshold swaps on the routed
       paths within 12 ps of setup up to 30% SLVT, and routed repair
=====  ===========================================================================

Figures at 625 ps. Setup at SS, hold at FF (ps) and full-load power at TT
(mW) are the sign-off command's; the view's period (ps), the SLVT share of
the level's cells (counted in the final netlist), utilization and the
global route's tracks over the adjusted capacity are the layout's.

=======  ======  =====  ======  =====  ======  =====  ========
Tile     Setup   Hold   View    SLVT   Power   Util.  Overflow
=======  ======  =====  ======  =====  ======  =====  ========
1        -21.5   -3.7   648.3   24.2%  (a)     67.4%  0
2        -8.7    -3.0   627.8   24.2%  25.11   68.0%  0
3        +1.2    +0.3   619.8   27.9%  (b)     66.6%  0
=======  ======  =====  ======  =====  ======  =====  ========

(a) The power check of attempt 1 stopped before it ran: the workload ran
at the bench's 0.68 ns while the constraints said 0.625 ns. The
configurations now pass the bench the grade's period (``power.workload``),
and attempt 2 and 3 ran with it.

(b) 23.59 mW in the whole sign-off run of record 26, which also gives
66.6% utilization as sign-off counts it.

Attempt 1's worst paths were the dispatch inputs into the frame engine
(-22.6 ps on the flow's parasitics) and the tree's latency of 261 to
274 ps; attempt 2's SLVT tree took the latency to 196 to 218 ps and the
view to 627.8 ps, but its area sat at the 68% and its port paths still
missed. Attempt 3 met both checks with 1.2 ps of setup and 0.3 ps of hold,
at 66.6%.

At the top, the third base's settings (``flow/shell_tester/rev4_spend.mk``:
slack spent on power in placement, tree and routing, and downsizing after
global routing) left 1,046 tracks over the adjusted capacity ahead of
detailed routing, against the bound of 383 (run on the working tree with an
earlier trial tile, ``rev4_gm5atw2``, setup -3.8 ps on the flow's
parasitics). Without those two the top ended at 328 tracks on that trial
tile and at 346 on the fourth base's tile (``flow/shell_tester/rev4.mk``),
within the bound. Its sign-off figures are in record 26.

Paths that need the RTL
-----------------------

No path needs the RTL for 625 ps: the fourth bases meet it. The margins are
small, and the paths that bound the tile are

- the dispatch inputs into the frame engine's multiplier operands
  (``dsp_ray`` to ``u_frame_engine.multiplier``): an input buffer, an
  AOI21-OAI21 select and the flop's setup inside 125 ps, every cell SLVT.
  A register stage at the tile's input would give them the whole period,
  for one cycle of latency (34 of 40 cycles would become 35);
- the scan inputs' paths to the first flop of each chain, which have about
  6 ps between setup and hold at 625 ps. They carry data in shift mode
  alone, and a lockup stage at each chain's input would free them, at no
  cost in functional latency but one more shift cycle per chain.
