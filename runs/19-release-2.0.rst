Release 2.0: the clean run of all five configurations
=====================================================

Release 2.0 is commit 677d970. A clean clone of that commit, with an empty
build folder, ran::

    make signoff THREADS=8 CPUS=0-7 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release
    make handoff THREADS=8 CPUS=0-7

The run started at 15:50 UTC and ended after 3 hours 1 minute, and the
hand-off took 38 s more. Every configuration passed under the release bars,
its figures within 2% of ``runs/signoff.csv`` (the record check), and every
own check that ``make signoff`` runs passed (``signoff: every level, both
bases, both ECOs and every check passed``)::

    SIGNOFF PASS shell_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS shell_tester: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS shell_tester_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS shell_tester_rev2: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS shell_tester_rev2_eco1: 31 passed; not applicable: antenna, rebuilt, faults

======================  ========  ========  ==========  ===========  ========
Configuration           Setup SS  Hold FF   Drop VDD /  Port spread  Rerouted
                        (ps)      (ps)      VSS (%)     SS (ps)      nets
======================  ========  ========  ==========  ===========  ========
shell_tile              +6.3      +6.3      0.40 /      12.7
                                            0.41
shell_tester            +39.0     +8.7      1.46 /      22.8
                                            1.43
shell_tester_eco1       +39.0     +8.7      1.46 /      22.8         12
                                            1.43
shell_tester_rev2       +38.7     +4.6      1.46 /      27.0
                                            1.43
shell_tester_rev2_eco1  +38.7     +4.6      1.46 /      27.0         10
                                            1.43
======================  ========  ========  ==========  ===========  ========

The hand-off top's frozen check found 0 changes in ports, pins, pin order,
outline, placement, base layers and clock tree, and its goals gave 0 cells
added, removed and moved and 10 nets rerouted against 12. Its own checks
(``make eco-checks ECO=eco1 ECO_BASE=rev2``) gave flat timing +26.8 ps setup
(func, SS) and +3.8 ps hold (FF), the port registers' spread 19.8 ps (SS),
idle 6.44% and partial load 35.97% of full-load power and 97.95% of 44,972
flops gated. The global route of the second base again ended 541 tracks
over the adjusted capacity, and release 1.0's 521 (``signoff/pending``).
The final DEF of the hand-off top has the sha256 63996f5db54b, the same as
the working tree's build of it. ``make handoff`` (``HANDOFF_ECO``
rev2_eco1) wrote the tile's and the ECO'd top's views to ``build/handoff``
(412 MB), and its constraint comparison passed. Excerpts of each run are in
``runs/signoff/``. CI (``.ci/run``) passed on a clean clone of the same
commit with an empty HOME, in 32 minutes on four cores beside the release
run, and on a clean clone of 47fb70a (this record's first version) in 18
minutes on eight cores.

Record 16's run of commit ead1efe stopped in the DRC check of the
metal-only ECO's top when the disk filled. A second run of that
configuration alone then passed sign-off, and its own checks failed.
That commit is release 2.0's candidate, not the release.

Why the ECO'd top's own checks failed
-------------------------------------

``make eco-checks ECO=eco1 ECO_BASE=rev2`` on ead1efe ended with exit 2 in
the clock figures of ``scripts/block_figures.py``::

    FAIL  clock_measured = None  (limit: the figure can be measured: _35643_ serves ring_update but has no register clock pin)

The check lists the cells where the fan-out of each input port ends, and
takes each as a register whose clock arrival it measures. A metal-only
change leaves the old gate of its cone in place, and here the AO221 that
formed the old next state (``_35643_``) keeps its inputs, among them
``ring_update``, while its output lost its only load. The timer then
counts that gate as an end of the port's fan-out. The fault was the
check's, not the layout's. The check now sets such a gate aside when no
output of it has a load, names it in its log, and still fails on a gate
without a clock pin that drives a load (commit f783046). On the working
tree's ECO'd top it then passed, with the port registers' spread at
19.8 ps (SS) against 34 ps.

Rerouted nets of the metal-only ECO
-----------------------------------

The change touches 8 nets. Record 14's script rerouted 14, and the
sign-off bound, which had been raised to 20 after a run that counted 17, is
back at 12, the bound set before that run. The first router pass left 9
markers. A comparison of the DEF wires of the second base and of the ECO'd
top gave the cause. Two long nets that only gain a spare's input,
``net22852`` and ``net8763``, had 306 of their 540 and 218 of their 353
wire entries replaced, although the script keeps their wires. The router's
log says why::

    [INFO DRT-9862] 2 nets go on from parts of the wires that an incremental global route took off.

A net that gains a pin inside the incremental global route gets a new
global tree, and the detailed router takes off every old wire outside its
new guides. The new parts of the two nets ran past five neighbours near
(212.5, 201.3) um and (216.1, 209.6) um (``_05904_``, ``_06209_``,
``_06210_``, ``_06263_``, ``_21126_``), and the sixth neighbour,
``spare_control_tie_1_low``, runs along the spare's pins.

Each attempt ran the apply step alone on the working tree's second base
(``make do-eco-apply LEVEL=shell_tester ECO=eco1 ECO_BASE=rev2``, 10 to 30 s
each), and its rerouted nets were counted by comparing its DEF's wires with
the second base's. The kept one was then confirmed by the sign-off command
(``--only frozen,goals``: ``nets_rerouted`` 10).

==  ===============================================  ==================  ========
#   Attempt                                          Markers by pass     Rerouted
==  ===============================================  ==================  ========
0   record 14's script                               9, 2, 0             14
1   every untouched net's wires held FIXED during    14, 5, 4, 2 ... 7   not
    the detailed route (57,708 nets)                 after 64 passes     closed
2   every untouched net given to the router as       9, 2, 0             14
    ``-first_nets``, to give way last
3   a kept net's new pin connected only after the    7, 0                10
    global router closes its session
==  ===============================================  ==================  ========

Attempt 1 is the way that record 14 named, with the held wires marked FIXED
in the database in place of special nets in a scratch copy. The router
could not clear the markers at the spare's pins: the 7 left were end-of-line
spacing on M2 between three touched nets at (204.9, 210.44) um, whose pin
access the held tie net and neighbours block. Holding them as special nets
would present the same wires as fixed shapes, so the splice was not run.
Attempt 2 gave the same DEF as attempt 0, so the option did not change
which loaded wires the router moved. Attempt 3 leaves the
two long nets' old trees in place (7 and 0 wire entries replaced, 19 and 23
added). The DEF now differs from the second base's in the 8 touched nets
and in the other two tie nets of the spare's module
(``spare_control_tie_0_low`` and ``spare_control_tie_1_low``), which move
at the spare's pins. The script keeps attempt 3 (commit e868dad).

The same script on the two trial changes of records 17 and 18, run again on
commit 677d970 with ``--only frozen,goals``:

=============================  ===================  ===================
Trial                          Record's script      Attempt 3
=============================  ===================  ===================
band trial, one OR2            10 (4 touched),      4 (4 touched),
                               markers 6, 1, 3, 0   markers 2, 2, 2, 2,
                                                    2, 9, 0, 0
three-gate cone, request_drop  11 (11 touched),     12 (11 touched and
                               markers 1, 0         one tie net),
                                                    markers 2, 0, 0
=============================  ===================  ===================

The kept pins remove the long nets' detours, but the tie nets that run
along a spare module's pins can still move, and the band trial needed eight
router passes where it needed four.

Tests of the metal-only mode
----------------------------

``make eco-tests`` (record 17) runs in CI. It checks the comparison's
refusals (a gate type that no spare takes, a copied gate with an input held
high, a spare beyond the 100 um reach) beside a good twin of each and a cone
of two gates, and the apply script on a small layout that it routes in
about 10 s: a hold miss mended with spare buffers alone and a setup miss
that stops the script. Each test was seen to fail once with its refusal
lifted. The two-gate test found a fault of the comparison, which named
every copied gate of a chain alike, so that a metal-only change wired
several spare outputs onto one net (fixed in commit 38a6d18, ECO 1's patch
list unchanged). The apply script now also stops on a touched net with more
than one driver and on a moved endpoint that no timed path reaches (commit
677d970). It was seen to stop on two patch lists made from ECO 1's, one
with the spare's output on the driven net ``_21115_`` and one without the
spare's output::

    Error: eco_apply.tcl, 251 eco: net _21115_ has 2 drivers
    Error: eco_apply.tcl, 254 eco: a moved endpoint has no timed path

The tests do not apply a cone of several gates to a layout, and do not
cover the stop after four spare buffers, a spare that is no longer free, or
the retry after a pin without access (DRT-1231). A three-gate cone was made
on the full second base as a trial (record 17).

Reach of the spares
-------------------

Record 18 gives, for each of the top's units, the share of its registers
with a free spare of each type within 100 um (97.8% have every type), and a
trial change through the spine band. Both are rows V9 and V10 of the design
review (``doc/design_review.rst``). The reach rule of the comparison counts
the moved register's own D pin as a pin of the old next-state net, so a net
whose remaining pins lie far from the spare can pass it (record 18). This
stays open.

DRC draws on the hand-off top
-----------------------------

Two further draws of the DRC deck ran on the hand-off top
(``signoff run signoff/shell_tester_rev2_eco1.toml --only drc --seed N -j 3``,
each with its own ``--out``), on the working tree's build, whose final DEF
equals the release run's (``runs/signoff/drc_draws.txt``):

====  ===============  ==============  ======================
Draw  Windows          Judged markers  Stock markers, rules
====  ===============  ==============  ======================
1     308 of 1,536     0               161,193 in 15
2     308 of 1,536     0               157,641 in 15
3     308 of 1,536     0               157,187 in 15
====  ===============  ==============  ======================

Draw 1 is the release run's own. Each further draw took about 85 minutes on
three cores. The command does not name the windows of a draw, so the
overlap of the draws, and the share of the die that the three cover
together, stay unknown.

Free disk
---------

The run of record 16 stopped when layout studies outside its build
folder filled the disk. This run was sampled every minute (the build
folder's size and the free space). The build folder grew steadily to
31.0 GB at the end of the sign-off, and was 31.4 GB after ``make handoff``:
20 GB of sign-off folders (4.4 to 4.7 GB for each top configuration), 7.9 GB
of layout results, 1.4 GB of own checks. A sample a minute can miss a
short peak of a tool's scratch files, so the README asks for 40 GB free.
The studies of this record and of records 17 and 18 were kept inside build
folders and removed once recorded.

Not checked
-----------

- The reach rule of the comparison (record 18) and the ECO tests' gaps
  listed above stay open.
- The DRC coverage of the three draws together is unknown.
- The band trial and the three-gate trial ran the frozen and goals checks
  alone; their bench, equivalence, timing and DRC were not run.
- The attempts of the rerouted-net study were judged on one change (ECO 1)
  and then run on the two trials; no other change was tried.
- The splice of held nets as special nets in a scratch copy was not run
  (see attempt 1).
