Older releases at release 4.0's commit
======================================

``make signoff SIGNOFF_SET=all SIGNOFF_FLAGS=--release THREADS=8
CPUS=0-7 SIGNOFF_JOBS=8`` ran from a clean clone of commit 82e5d61
(release 4.0) with an empty build folder, started at 10:26 and stopped by
hand at 12:26, two hours in, because the session that ran it ends before a whole run
of the nine configurations can (about five hours here). The run builds and
signs off the configurations in the order release 1.0's tile and top,
ECO 1 on release 1.0's top (release 1.1), the second base and ECO 1 in metal
on it (release 2.0), the third bases (release 3.0) and the fourth bases
(release 4.0).

The lock
--------

The lock folder gained a limits file after the release, for the fourth
base's top after its second functional ECO. The clone at 82e5d61 does not
hold it, so the lock check of the first two runs failed::

    FAIL  lock         2 of 3 items passed, 0 s
            fail files: 1 of 45 locked files are missing or changed: signoff/shell_tester_rev4_eco2.limits.toml

The file was then copied into the clone from the lock folder, as the
project takes every locked file, and the later runs read it. ``signoff run
--only lock`` of the tile's and the top's configurations then passed (3 of 3
items each). The top's levels check failed with the tile's lock, because
it reads the tile's verdict (``build/signoff/shell_tile/report.json says
FAIL``). No script of the project changed for this, and no layout setting.

Results
-------

============================  ======  ====================  ==================  ===============  ====================
Configuration (release)       Time    Verdict               Setup / hold (ps)   Power (mW)       Against its record
============================  ======  ====================  ==================  ===============  ====================
``shell_tile`` (1.0)          14 min  26 passed, lock       +6.267 / +6.339     21.936           equal (record 10)
                                      failed
``shell_tester`` (1.0)        48 min  28 passed, lock and   +39.025 / +8.697    323.34           equal (record 10)
                                      levels failed
``shell_tester_eco1`` (1.1)   40 min  30 passed, levels     +39.028 / +8.697    323.34           equal (record 12)
                                      failed
``shell_tester_rev2`` (2.0)   --      not reached           --                  --               --
``shell_tester_rev2_eco1``    --      not reached           --                  --               --
(2.0)
``shell_tile_rev3``,          --      not reached           --                  --               --
``shell_tester_rev3`` (3.0)
``shell_tile_rev4``,          --      not reached           --                  --               --
``shell_tester_rev4`` (4.0)
============================  ======  ====================  ==================  ===============  ====================

Times are each sign-off run's own, its longest check's end in its log;
the builds and own checks between them took the rest of the two hours. The own checks after each
level passed (scan shift, reset states, figures, power ratios, and flat
timing of release 1.0's hierarchy); the run was stopped inside the own
checks of ECO 1's top, after its scan shift, reset states and figures had
passed. Cell area equals the record too (5,244.7 and 7,469 um2).

Every configuration that ran gave its release's figures again: the release
flag compares a run's main figures with ``runs/signoff.csv`` and allows
2%, and the slack, hold, power and area of each equal the recorded ones to
the last digit printed.

Not run at this commit: the second base and its metal-only ECO (release
2.0) and the third and fourth bases (releases 3.0 and 4.0) with their own
checks. Release 4.0's set ran whole from a clean clone of this commit in its
release run (record 27), and the third bases' layouts were rebuilt here
byte for byte without sign-off (record 27). The run of the whole set
stays to be made, in a session that can hold it, or as separate clones
side by side.
