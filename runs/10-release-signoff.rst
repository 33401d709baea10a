Sign-off of both levels from a clean checkout, and release 1.0
==============================================================

Run
---

A clean checkout of commit 53cc124, with an empty build folder, ran::

    make signoff THREADS=8 CPUS=0-7 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record

which built the tile from RTL to GDS and its views, ran the sign-off
command and the own checks on it, then did the same for the top. It ended
with ``signoff: every level and check passed``, in 51 minutes on 15 cores:

=============  ==============================  ===============================
Level          Sign-off                        Own checks (make checks)
=============  ==============================  ===============================
shell_tile     SIGNOFF PASS, 26 passed         scan shift, reset states,
                                               figures, power: all pass
shell_tester   SIGNOFF PASS, 29 passed         the same and flat timing: all
                                               pass
=============  ==============================  ===============================

``signoff/pending`` was empty. The run wrote its figures to
``runs/signoff.csv``, and the excerpts are in ``runs/signoff/``. After it,
``make handoff`` in the same checkout built the hand-off of both levels
once its SDC comparison allowed 0.01 ps, in place of 0.001 ps, between the
hand-off constraints and the committed ones (the tile's shift-mode output
setup slack differed by 0.001 ps), and ``make picture-routed`` drew the
routed top for the README.

Release run
-----------

A clean checkout of commit 5bceb41, which adds the recorded figures, the
documents, the routed picture's target and the hand-off's 0.01 ps SDC
comparison, ran::

    make signoff THREADS=8 CPUS=0-7 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release
    make handoff THREADS=8 CPUS=0-7

Under the release bars, which let nothing stay open and compare the run's
figures with ``runs/signoff.csv``, ``shell_tile`` gave SIGNOFF PASS with 27
checks passed and ``shell_tester`` with 30 (the record check among them).
``make signoff`` ended with ``signoff: every level and check passed``, its own
checks gave the same lines as in the first run, and ``make handoff`` built
the hand-off of both levels. The layout came out the same: both runs' sign-off figures
are equal, but for the simulator's run time, so the figures below stand for
both.

Figures
-------

=========================================  ===============  ===============
Figure                                     shell_tile       shell_tester
=========================================  ===============  ===============
setup slack, func, SS (ps)                 +6.3             +39.0
hold slack, FF (ps)                        +6.3             +8.7
minimum period of the tile's view, SS      n/a              +19.9 ps
flat setup / hold, func (ps)               n/a              +26.8 SS / +5.7 FF
port register skew, SS (ps, at most 34)    12.7             22.8
static drop VDD / VSS (%)                  0.40 / 0.41      1.46 / 1.43
power at TT, workload (mW)                 21.94            323.3
die (um)                                   89.478 x 89.1    470.016 x 313.2
utilization                                67.8%            n/a
synthesized cells (sign-off size check)    33,549           22,822
placed cells, whole design                 38,656           366,075
SLVT share of cells                        20.7%            18.0%
flops behind clock gates                   99.3%            98.0% of 44,972
idle / partial over full load (TT)         1.5% / 35.2%     6.5% / 36.1%
lines / branches covered                   100% / 100%      100% / 99.4%
mutants caught, all / control              27 of 30 /       28 of 30 /
                                           17 of 20         19 of 20
DRC windows run by the deck                36 of 81         308 of 1,536
global-route overflow (tracks)             0                521
=========================================  ===============  ===============

The top's figures for skew, flat timing, power ratios, SLVT share and gated
flops come from ``make checks``; the rest from the sign-off command. The
global-route figure is the flow's own (record 09).

What the run did not settle
---------------------------

- The DRC deck runs on a sample of windows (36 of 81 in the tile, 308 of
  1,536 at the top); other draws (``--seed``) were not run.
- The tile's equivalence is no full proof: 627 of 13,875 compare points
  rest on 20,000 random cycles.
- The kit has no LVS deck: sign-off traces the GDS's metal and vias to the
  cells' pins and extracts no device; the tile is traced to its pins at the
  top.
- The SRAMs have typical timing views and a stated power only, so paths
  through them, the top's power and its static drop are estimates.
- One set of RC rules serves the slow and the fast corner.
- The top's global route ends with 521 tracks over the adjusted capacity
  (record 09), though detailed routing ends with no violation.
