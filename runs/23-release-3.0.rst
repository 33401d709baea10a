Release 3.0
===========

Release 3.0 is commit 2ce23c0: the third bases of the tile and the top
(record 22), with release 2.0's function. A clean clone of that commit,
with an empty build folder, ran::

    make signoff SIGNOFF_SET=3.0 SIGNOFF_FLAGS=--release THREADS=8 CPUS=0-7 SIGNOFF_JOBS=12
    make handoff THREADS=8 CPUS=0-7

The sign-off part took 51 min 49 s (01:52 to 02:44 UTC) and the hand-off
47 s, on 8 pinned cores and 12 sign-off jobs, and ended with ``signoff:
every configuration of the set 3.0 and every check passed``. The set built
release 1.0's tile and top first, since both third bases hold to their
routed DEFs, then the third bases. The build folder held 13 GB at the end
and the hand-off 419 MB. The final DEFs of both third bases have the same
sha256 as those of the recorded runs of record 22. The picture in the
README was drawn in this clone (``make picture-routed LEVEL=shell_tester
VARIANT=rev3``). Excerpts of both runs are in ``runs/signoff/``.

First run, of b4857e8
---------------------

The same commands ran first on a clean clone of b4857e8. Its sign-off part
passed as the release run's did, with the same figures and the same final
DEFs of both third bases (sha256 equal to the working tree's). ``make
handoff`` then stopped in the hand-off constraints of the top::

    FAIL  handoff_sdc could not run: the path from u_event_counters.g_snapshot[2].high[11]$_DFFE_PP_/CLK shows no clock edge

The script reads a reference register's clock arrival from the longest path
out of it. On the third base that path is a counter snapshot's crossing to
the ring clock, timed by ``set_max_delay -ignore_clock_latency``, which has
no clock edge. The script now takes the register's own clock group
(``-path_group``), commit 3e39f28. Run again in the same clone with that
script, ``make handoff`` passed (42 figures of the top's constraints, each
within 0.01 ps of the committed SDC's). Commit 2ce23c0 adds only the open
list's reasons and record 22's text to that fix, and the release run above
was made on it from the start.

Sign-off
--------

=====================  ==============================  ======================================
Configuration          Verdict                         Flags
=====================  ==============================  ======================================
``shell_tile_rev3``    SIGNOFF PASS, 28 checks         ``--release``
``shell_tester_rev3``  SIGNOFF OPEN, 30 checks         none (``SIGNOFF_REV3_TOP_FLAGS``); the
                                                       power goal is listed in
                                                       ``signoff/pending``
=====================  ==============================  ======================================

The top's run took the same checks without ``--release``, because a release
run allows nothing open. Both runs passed the record check against
``runs/signoff.csv`` (figures within 2% of the recorded whole runs of
record 22), and both frozen checks passed with 4 of 4 items: ports, pins,
pin order and outline equal to release 1.0's routed DEF of the level. The
top's levels check passed on the tile's run of the same GDS and RTL.

=====================================  =====================  =====================
Figure                                 ``shell_tile_rev3``    ``shell_tester_rev3``
=====================================  =====================  =====================
Power at TT, workload window           21.203 mW              312.07 mW (goal at
                                                              most 306.0, open)
Setup at SS                            +11.6 ps               +21.8 ps
Hold at FF                             +7.8 ps                +13.4 ps
Static drop, VDD and VSS               0.36%, 0.32%           1.41%, 1.38%
Port registers from the mean arrival   8.9 ps                 22.1 ps
Cell area                              5,178.9 um2            6,789.7 um2
Lines and branches covered             100%, 100%             100%, 99.4%
Mutants caught, all and control        27/30, 17/20           28/30, 19/20
DRC, judged markers                    0                      0
=====================================  =====================  =====================

The top counted each tile at 21.2 mW, its own run's power.

Own checks
----------

Every own check that ``make signoff`` runs on the set passed: scan shift
through every chain, reset states, figures, power ratios and, at the top,
flat timing in both modes, the floorplan check with the spares and ties
placed and the spare reach.

=====================================  ==================  ==================
Own figure                             Tile                Top
=====================================  ==================  ==================
Scan chains                            2 of 2,287 flops    20, every bit
                                       each, every bit     shifted through
Control outputs unknown after reset    0                   0
Flat timing, setup func SS / hold FF   not run (no block)  +19.52 / +8.88 ps
Utilization                            66.99%              not judged
SLVT share of cells                    17.49%              15.87% of 363,662
Flops behind clock gates               99.34%              97.95% of 44,972
Port register spread at SS             8.9 ps              22.0 ps
Idle and partial load over full load   1.43%, 35.06%       5.47%, 35.37%
Floorplan check                        passed              0 failures, spares
                                                           and ties placed
Spare reach within 100 um              no spares           93.4% of 8,380
                                                           registers
Hand-off constraints                   42 figures within   42 figures within
                                       0.01 ps             0.01 ps
=====================================  ==================  ==================

Not run
-------

The whole ``make signoff`` of all seven configurations was not run for this
release. Release 2.0's five were signed off by record 19's run of commit
677d970. Their layouts were rebuilt in the working tree at the start of
this work, and the later commits left the final DEFs of release 1.0's tile
and of release 2.0's hand-off top unchanged (sha256 equal to those that
record 20's power runs read); they were not signed off again. By the run times of record 19 (3 h 1 min) and of this run, the whole
run would take about 4 hours on this machine. No further DRC draw was made
on the third bases.
