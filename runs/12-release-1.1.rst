Release 1.1: release 1.0 and ECO 1 from a clean checkout
========================================================

Run
---

A clean clone of commit 7b289e7, with an empty build folder, ran::

    make signoff THREADS=8 CPUS=0-7 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release
    make handoff THREADS=8 CPUS=0-7

``make signoff`` built release 1.0's tile and top from RTL to GDS, signed
each off under the release bars and ran its own checks, then built ECO 1
on the top's routed database, signed the ECO'd top off under the release
bars and ran the own checks on it. It ended with ``signoff: every level,
the ECO and every check passed``.

=================  ==============================  ===============================
Level              Sign-off (release bars)         Own checks
=================  ==============================  ===============================
shell_tile         SIGNOFF PASS, 27 passed         scan shift, reset states,
                                                   figures, power: all pass
shell_tester       SIGNOFF PASS, 30 passed         the same and flat timing: all
                                                   pass
shell_tester_eco1  SIGNOFF PASS, 31 passed         the same, with release 1.0's
                                                   tile: all pass
=================  ==============================  ===============================

Each sign-off run compared its figures with ``runs/signoff.csv`` (the
record check): release 1.0's levels with the figures recorded for release
1.0, and the ECO with those of its first run (record 11). ``signoff/pending``
was empty. The run's final DEF and netlist of each level, the ECO's among
them, are the same files as those of the working tree's run in record 11.
``make handoff`` then built release 1.1's hand-off: the tile's views from
release 1.0's layout and the top's from the ECO'd layout.

The clean run laid the released top out twice (record 11, "The top's two
layout calls"), which commit 35e90a4 mends after the release. The second
layout gave the same final DEF as the first.

Figures
-------

=========================================  ===============  ===============
Figure                                     shell_tester     shell_tester
                                           (release 1.0)    _eco1
=========================================  ===============  ===============
setup slack, func, SS (ps)                 +39.0            +39.0
hold slack, FF (ps)                        +8.7             +8.7
flat setup / hold, func (ps)               +26.8 / +5.7     +26.8 / +5.8
port register skew, func, SS (ps)          22.8             22.8
static drop, worst rail (%)                1.46             1.46
power at TT, workload (mW)                 323.3            323.3
cells added / removed / moved              n/a              1 / 1 / 0
nets rerouted                              n/a              12
DRC judged markers, windows run            0, 308 of 1,536  0, 308 of 1,536
=========================================  ===============  ===============

The tile's figures are those of record 10. The excerpts of the three runs
are in ``runs/signoff/``.

What the run did not settle
---------------------------

The open items of release 1.0 stand (README). The ECO adds none of its own
but these:

- The comparison of the new netlist with the routed one is by random
  simulation. The sign-off command's equivalence check of the ECO's netlist
  with the patched RTL's netlist is the proof.
- The ECO is an all-layer change, and its router moved wires of three nets
  that the change did not touch.
- The testbench's clock-gate checks run in ``make bench-lanes`` only, not in
  the sign-off runs above.
