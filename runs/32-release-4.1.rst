Release 4.1: ECO 2's top delivered
==================================

Release 4.1 hands off the tile's fourth base and the fourth base of the top
after ECO 2 (record 28), with the 1.6 GHz grade's functional constraints.
Commit a13ebae makes it the default of ``make handoff``
(``HANDOFF_RELEASE=4.1``: tile ``rev4``, top ``rev4_eco2``, the grade's
constraints, the power table of ``make eco-checks ECO=eco2 VARIANT=rev4``)
and of ``make signoff`` (``SIGNOFF_SET=4.1``: release 1.0's layouts, which
the fourth bases hold to, built without sign-off; the tile's fourth base
with its sign-off run and own checks; the top's fourth base built without
sign-off; ECO 2 on it with its list of removed gates, sign-off run, own
checks, the floorplan check of the fourth base and its spare reach). The
supply-point check covers ECO 2's sign-off configuration. ``SIGNOFF_SET=4.0``
now signs off the fourth bases alone, as at release 4.0's commit, and
``SIGNOFF_SET=all`` still runs every configuration. CI no longer runs the
lock, design and bench checks of ECO 1's own configurations on release
1.0's top and on the second base, nor ECO 1's patched testbench at L = 4
and 2; ECO 2's patched testbench, which CI runs at L = 8, 4 and 2, holds
ECO 1's patches and tests.

Release run
-----------

From a clean clone of a13ebae with an empty build folder, pinned to cores
0 to 7::

    make signoff SIGNOFF_SET=4.1 SIGNOFF_FLAGS=--release THREADS=8 CPUS=0-7 SIGNOFF_JOBS=12
    make handoff THREADS=8 CPUS=0-7
    make eco-picture LEVEL=shell_tester ECO=eco2 VARIANT=rev4 THREADS=8 CPUS=0-7

``make signoff`` took 3,359 s (56 min) and ended with ``signoff: every
configuration of the set 4.1 and every check passed``. From the files'
times: the tile's layouts took 4 minutes, its sign-off run 11 (13:48 to
13:59), release 1.0's top, the top's fourth base and ECO 2 together 8
(to 14:07), the top's sign-off run 28 (14:07 to 14:35), and the own
checks, the floorplan check and the spare reach the last 5.

- ``shell_tile_rev4``: SIGNOFF PASS, 29 checks passed, the lock among them:
  setup +1.227 ps at SS, hold +0.315 ps at FF, 23.595 mW, 5,149.2 um2 of
  cells, static drop 0.45% (VDD) and 0.42% (VSS), coverage 100% of lines
  and branches, mutants 27 of 30 and 17 of 20 in control. These are record
  27's figures.
- ``shell_tester_rev4_eco2``: SIGNOFF PASS, 31 checks passed, the release
  bars applied: setup +16.102 ps at SS (``fill_data[12]``), hold +9.934 ps
  at FF, 339.50 mW against the goal of 351.1 mW, static drop 1.57% (VDD)
  and 1.54% (VSS), 0 judged DRC markers, 0 opens and shorts, frozen 7 of 7
  items (0 changes to release 4.0's ports, pins, pin order, outline,
  placement and clock tree, every excepted gate removed), goals 9 of 9
  (348 cells added, 163 removed, 0 moved, 836 nets rerouted), coverage
  100% of lines and 99.45% of branches (182 of 183), mutants 27 of 30 and
  18 of 20 in control, and the record check's 23 items equal to record
  28's figures in ``runs/signoff.csv``. The routed netlist's hash
  (4ca205a1452f) is that of record 28's build.
- Own checks of the tile: scan shift, reset states, figures (utilization
  66.61%, SLVT 27.93%, 99.34% of flops gated, port registers within 6.4 ps
  of the mean at SS) and power ratios (idle 1.69%, partial load 35.1%).
- Own checks of the top after ECO 2: scan shift (20 chains), reset states
  (every control output known from edge 8 of the reset on), figures (SLVT
  25.64% of the whole design's 367,359 cells, 97.95% of 44,972 flops gated,
  port registers within 21.9 ps of the mean at SS against 31.2), power
  ratios (idle 5.64%, partial load 35.43%) and **flat timing of the
  hierarchy at 625 ps**: setup +6.64 ps at SS and +106.93 ps at FF in
  functional mode, +555.68 and +1,361.78 ps in shift mode, hold +25.47 ps
  at SS and +9.94 ps at FF in both modes.
- ECO 2's list of removed gates equals its patch list (``make eco-except``).
- Floorplan check of the top's fourth base with its spares and ties
  (widest channel 11.61 um) and spare reach (7,759 of the 8,380 registers,
  92.6%, have every spare type within 100 um): passed.

``make handoff`` then took 38 s. It copied both levels' GDS, LEF, Liberty
at SS, TT and FF, netlist and parasitics into ``build/handoff``, wrote the
grade's constraints of each mode and corner and timed each file again
alone (the top: 42 figures, each within 0.01 ps of the committed
constraints' reading; worst func setup at SS +14.66 ps, hold at FF
+10.17 ps), wrote the pin order and copied the power table of ECO 2's own
checks, measured at a13ebae on the routed netlists. ``make eco-picture``
drew ``doc/images/shell_tester_rev4_eco2_routed.png``. The excerpts of
both sign-off runs and their own checks are
``runs/signoff/release-4.1/shell_tile_rev4.txt`` and
``runs/signoff/release-4.1/shell_tester_rev4_eco2.txt``.

The tile's views were written twice in the run, once for the top's layout
and again by the floorplan check's prerequisites; both times they came out
byte for byte as in the build of record 28.

CI
--

``.ci/run`` passed on a second clean clone of a13ebae with an empty HOME
and an empty build folder in 1,217 s (20 min 17 s), pinned to cores 8 to
14 (``CPUS=8-13 THREADS=6`` under ``taskset -c 8-14``) while the release
run above used cores 0 to 7. After the documents were brought to release
4.1, ``.ci/run`` passed on a clean clone of 74a2065 (which changes only
documents, records and make comments after a13ebae) with an empty HOME in
1,150 s (19 min 10 s), pinned to cores 0 to 7 (``CPUS=0-7 THREADS=8``)
with nothing else running.

A dry run is not one
--------------------

``make -n signoff`` is not a dry run: the recipe is one shell line that
calls make, so make runs it under ``-n`` and every ``signoff run`` in it
starts for real. One such call on a working tree's build folder ran the
sign-off command on the configurations whose files were there and was
stopped after half an hour; nothing it wrote was used here. The set's
variables were read with ``make --eval`` instead.

Not run
-------

- ECO 2 on the 1.47 GHz grade (release 3.0): not made.
- The older releases' sets at this commit (``SIGNOFF_SET=all``): see
  record 31.
