A listed miss bounds the flow check
===================================

CI's check of the routed flow (``scripts/check_flow_results.py``) compares
each level's setup and hold slack, the router's violation count and the
global route's overflow with their limits. A figure past its limit passed
as ``OPEN`` whenever its key stood in ``signoff/pending``, whatever its
value, so a landing that took the tile's flow slack to tens of ps negative,
or the top's overflow back to a thousand tracks, would still have passed
CI. The bound of 383 tracks that the top's overflow row quoted stood in no
script.

Each listed row now opens with its figure and unit (``-1.6 ps``, ``346
tracks``), and the check reads it as a bound: a routed value worse than the
listed figure fails, and a listed row whose reason does not open with a
figure fails too. The overflow row of the fourth base now gives only its
own figure.

Hand-written reports in ``tests/cases/flow_results`` stand for the fourth
bases of both levels, with the rows of the tile's flow slack (-1.6 ps) and
the top's overflow (346 tracks). ``make check-flow-results-cases`` runs the
check on three cases and is part of CI. With the check as it was (commit
8fd5def), the worse case passed::

    OPEN flow_shell_tile_rev4_setup_ps -40.0 (listed: -1.6 ps in the flow's own report of the routed tile, listed for this case)
    OPEN flow_shell_tester_rev4_overflow_tracks 1046 (listed: 346 tracks over the adjusted global-route capacity, listed for this case)

With the bound::

    FAIL flow_shell_tile_rev4_setup_ps -40.0, worse than its listed figure -1.6 in tests/cases/flow_results/pending
    FAIL flow_shell_tester_rev4_overflow_tracks 1046, worse than its listed figure 346 in tests/cases/flow_results/pending
    OPEN flow_shell_tile_rev4_setup_ps -1.2, within its listed figure -1.6 (listed: ...)
    OPEN flow_shell_tester_rev4_overflow_tracks 330, within its listed figure 346 (listed: ...)
    FAIL flow_shell_tile_rev4_setup_ps: the listed row gives no figure ahead of its reason: the flow's own report misses setup, with no figure

==========================================  ==============  ==============
Case                                        Before          After
==========================================  ==============  ==============
Tile slack -40.0 ps, listed -1.6 ps         passes (OPEN)   fails
Top overflow 1,046 tracks, listed 346       passes (OPEN)   fails
Tile slack -1.2 ps, top overflow 330        passes (OPEN)   passes (OPEN)
Listed row without a figure                 passes (OPEN)   fails
==========================================  ==============  ==============

Only the hand-written cases were run here. The real routed figures of the
fourth bases are checked by CI's flow step as before.
