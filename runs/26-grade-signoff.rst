Sign-off of the 1.6 GHz grade
=============================

The fourth bases of the tile and the top (``VARIANT=rev4``) were signed off
at 625 ps, the grade's goal, with the settings of commit c2efb50 (the
commits up to fa765a7 after it change docs, pending rows and CI alone).
These runs were made on the working tree's build, not from a clean
checkout, and release 4.0 was not cut: the clean-checkout run of ``make
signoff SIGNOFF_SET=4.0 SIGNOFF_FLAGS=--release`` and ``make handoff`` are
still to run.

Runs
----

``signoff run signoff/shell_tile_rev4.toml -j 8 --record`` on cores 7 to 14
gave SIGNOFF PASS for ``shell_tile_rev4``, 28 checks passed (macros,
antenna, rebuilt, levels, faults and record not applicable, the last
because the run wrote the rows). ``signoff run signoff/shell_tester_rev4.toml
-j 7 --record`` on cores 8 to 14 then gave SIGNOFF PASS for
``shell_tester_rev4``, 30 checks passed, both goals included. DRC took 44 of
the top run's minutes. The rows are in ``runs/signoff.csv``.

The tile's layout is the one that the trial variant ``rev4_h625r`` built
before ``flow/shell_tile/rev4.mk`` took its settings; ``make views
LEVEL=shell_tile VARIANT=rev4`` rebuilt it with the same 3_place, 5_route
and 6_final DEFs.

Figures
-------

=====================================  ==============  ==============
Figure                                 Tile            Top
=====================================  ==============  ==============
Period                                 0.625 ns        0.625 ns
Setup slack at SS                      +1.2 ps         +18.5 ps
Hold slack at FF                       +0.3 ps         +12.2 ps
Timing view's period (slow view)       619.8 ps        --
Full-load power at TT                  23.59 mW        339.26 mW
Utilization                            66.6%           60.2%
Cell area                              5,149 um2       6,746 um2
Clock latency                          196 ps          468 ps
Port registers from the mean arrival   11.9 ps         25.0 ps
Static IR drop                         0.45%           1.57%
SLVT share (final netlist)             27.9%           11.3%
Placed cells                           39,332          52,674
=====================================  ==============  ==============

The whole design has 301,629 logic cells and 25.5% of its cells SLVT. The
top's global route ahead of detailed routing ends 346 tracks over the
adjusted capacity, within the bound of 383, and is listed in
``signoff/pending``. The energy per pair at one pair a cycle is 212.0 pJ
(339.26 mW times 0.625 ns), against release 2.0's 219.5 pJ and release
3.0's 212.2 pJ; latency is 34 cycles, 21.3 ns.

The flow's own report of each routed level (``make timing``), which times
both corners in one session with the scan enable left free, reads -1.6 ps
at the tile and -8.3 ps at the top; both stand in ``signoff/pending``, and
sign-off's slack checks pass.

Own checks
----------

``make -k checks`` on both fourth bases, ``make check-floorplan
LEVEL=shell_tester VARIANT=rev4`` and ``make spare-reach
SPARE_REACH_BASE=rev4`` ran after the sign-off runs, on the same layouts.

- Tile: scan shift, reset states, figures (utilization 66.61%, SLVT
  27.93%, 99.34% of flops gated, port registers within 6.4 ps of the mean
  at SS) and power ratios (idle 1.69%, partial load 35.1% of full load,
  the bench at 0.625 ns) passed.
- Top: scan shift, reset states, figures (SLVT 25.55% of the whole
  design's 367,143 cells, 97.95% of flops gated, port registers within 21.5 ps
  of the mean at SS) and power ratios (idle 5.63%, partial load 35.44%)
  passed.
- **Flat timing failed**: setup at SS in functional mode misses by
  15.16 ps, on ``fill_ready`` (-15.2 ps) and three result outputs
  (``res_tag[96]`` -11.6, ``res_lower[57]`` -4.3, ``res_upper[56]``
  -0.9 ps). Hold (+9.95 ps at FF, +25.47 at SS) and shift mode pass. The
  flat check counts the port budgets from the mean clock arrival of every
  register of the hierarchy, the tiles' included, which comes later than
  that of the top's own registers that sign-off of the top counts from
  (+18.5 ps there), so the top's output paths have less time in the flat
  reading. It was not repaired in this job; a layout of the top that keeps
  its output registers' paths some 20 ps inside their budget would close
  it.
- Floorplan check of the top with spares and ties placed: passed (widest
  channel 11.61 um). Spare reach: 92.6% of the top's 8,380 registers have
  every spare type within 100 um.

CI
--

``.ci/run`` passed on a clean checkout of db60e86 with an empty HOME and an
empty build folder in 1,354 s (22 min 34 s), pinned to cores 0 to 7
(``THREADS=8 CPUS=0-7 SIGNOFF_JOBS=8``). It lays out the fourth bases
alone. The run before it, on d89bb02, stopped in the tile's equivalence
check, whose stamp check left out the grade's synthesis inputs; that was
fixed in db60e86.

Not run
-------

- The clean-checkout release run and ``make handoff`` of release 4.0.
- ``make signoff SIGNOFF_SET=all`` over all nine configurations.
- The power check of attempt 1 (record 25) after the workload's period was
  fixed.
