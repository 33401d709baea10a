Release 2.0: the second base and ECO 1 in metal from a clean checkout
=====================================================================

Run
---

A clean clone of commit ead1efe, with an empty build folder, ran::

    make signoff THREADS=8 CPUS=0-7 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release

=======================  ==============================  ===============================
Configuration            Sign-off (release bars)         Own checks
=======================  ==============================  ===============================
shell_tile               SIGNOFF PASS, 27 passed         scan shift, reset states,
                                                         figures, power: all pass
shell_tester             SIGNOFF PASS, 30 passed         the same and flat timing: all
                                                         pass
shell_tester_eco1        SIGNOFF PASS, 31 passed         the same, with release 1.0's
                                                         tile: all pass
shell_tester_rev2        SIGNOFF PASS, 31 passed         the same: all pass
shell_tester_rev2_eco1   stopped in drc                  not run
=======================  ==============================  ===============================

Every finished run passed the record check against ``runs/signoff.csv``.
The second base's final DEF from the clean checkout is the same file as the
working tree's (same checksum). The runs of release 1.0 and 1.1 gave their
recorded figures again, with ``signoff/pending`` holding only the project's
own rows for the global-route overflow.

The run of ``shell_tester_rev2_eco1`` passed every check that finished
(frozen 7 of 7, gatesim, slack, clocks, routing and the rest) and then
stopped in the DRC check, because the disk filled while it wrote the deck's
windows::

    ERROR drc          2 of 3 items passed, 441 s
            error run: signoff itself failed (RuntimeError("Write error on file: .../drc//window86.gds (errno=28), ..."))

The disk had filled with the scratch builds of the band and supply-grid
studies (records 13 and 15). They were removed, and the same configuration
was started again alone in the same checkout, followed by ``make
eco-checks ECO=eco1 ECO_BASE=rev2`` and ``make handoff``. When this record
was written that run had not ended, so release 2.0's ECO'd top and its
hand-off are not signed off by this record.

Figures
-------

===========================================  ===============  ===============
Figure                                       shell_tester     shell_tester
                                             (release 1.0)    _rev2
===========================================  ===============  ===============
setup slack, func, SS (ps)                   +39.0            +38.7
hold slack, FF (ps)                          +8.7             +4.6
flat setup / hold, func (ps)                 +26.8 / +5.7     +26.8 / +3.8
port register skew, func, SS (ps)            22.8             27.0
static drop, VDD / VSS (%)                   1.46 / 1.43      1.46 / 1.43
power at TT, workload (mW)                   323.3            322.7
DRC judged markers, windows run              0, 308 of 1,536  0, 308 of 1,536
===========================================  ===============  ===============

The excerpt of the second base's run is in ``runs/signoff/``.
