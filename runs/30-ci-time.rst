CI side by side
===============

CI had taken 46 min 18 s at 82e5d61, over its 30-minute aim, in a run on a
machine that has since been replaced. Both runs below are clean clones with
an empty HOME, ``MAKEFLAGS='THREADS=8 CPUS=0-7 SIGNOFF_JOBS=8'`` and
``taskset -c 0-7 .ci/run``, with nothing else running on those cores.

At 1c0fc04, with the steps one after the other, CI passed in 2,148 s
(35 min 48 s). The function checks took about 20 minutes of it. The
sign-off command's report of each function run gives the share:

=============================================  ========
Step                                           Seconds
=============================================  ========
Top, release 1.0: mutants                      457
Top, release 1.0: bench and coverage           100
Tile, release 1.0: mutants                     130
Tile, release 1.0: bench and coverage          89
Bench of ECO 1, the second base and its ECO    126
Bench of ECO 2 (with the run ``crossings``)    109
=============================================  ========

The layout steps (both levels' release 1.0 layouts, the fourth bases, their
timing reports and ECO 2) took about 10 minutes, and the early checks, the
floorplan and equivalence checks and the ECO tests about 6. The mutant runs
are mostly single-threaded simulations, and the flow's synthesis, report
and GDS steps use one thread, so eight cores stood mostly idle on either
side.

At 5ccf896 the function checks run beside the layout steps
(``make -j 2 ci-function ci-layout`` in ``flow/ci.mk``). Both sides call
``make eco-sources`` for ECO 1 and ECO 2, so CI makes the patched sources
once before it splits, and each call of ``eco-sources`` now builds its copy
in a folder of its own before it syncs it by content. CI passed in 1,441 s
(24 min 1 s).

===========================================  ==============  ==============
Figure                                       1c0fc04         5ccf896
===========================================  ==============  ==============
Wall time                                    35 min 48 s     24 min 1 s
Tile's fourth base, final DEF (md5)          315eb08c515b    315eb08c515b
Top's fourth base, final DEF (md5)           b54fd5a858cf    b54fd5a858cf
ECO 2 on the top, final DEF (md5)            3d1fa8adc97c    3d1fa8adc97c
Flow check: tile setup, top overflow         -1.6 ps, 346    -1.6 ps, 346
===========================================  ==============  ==============

Every layout came out byte for byte the same, and the same as the build
that ECO 2's sign-off run read (run record 28). The two sides share the
eight cores, so a side's own steps take longer than alone; no step was
timed alone in the split run.
