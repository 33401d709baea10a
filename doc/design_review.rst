Design review
=============

The plan of the shell tester was reviewed before design work by working
concrete cases through it, and again later from the requirements alone. Each
row below is a case that broke the plan as first written, the change that
the specification now makes, and the test or run that shows it. Bench runs
are named by their plusargs (``+test=NAME``).

First review
------------

======  ====================================================  ========  ==================================================  ===========================================
Case    Failing case                                          Severity  Fix                                                 Test or run
======  ====================================================  ========  ==================================================  ===========================================
R1      Clock gates block the synchronous reset. No tile      high      Every gate is forced open while reset is asserted.  Four-state reset simulation (no control
        holds a pair at power-up or after a mid-traffic                 A valid bit is never behind its own gate, and a     output unknown after reset with no traffic,
        reset, so every root gate is closed, tile registers             tile's root gate closes only after its output       ``make check-reset``). Bench ``core_reset``: no
        never see the reset and res_valid stays unknown.                valid has cleared.                                  stale beat after a reset in mid-traffic.
R2      Sending only present beats gives level-1 and          high      Every pair sends all 64/L beats in rotation         Bench ``levels``: latency of every pair at
        level-2 pairs a latency that depends on the                     order, with the empty code in absent lanes and no   levels 1, 2 and 3. The latency goal of the
        rotation phase (27 to 34 cycles at L = 8).                      bank read for an absent group.                      limits.
R3      A height rate whose rounded interval touches zero     high      A rate interval below one height quantum or         Model tests (grazing cases and the exact
        (exact rate 3, rounded to [0, 1]) marks a ray that              containing zero takes the level case: whole          rational property test). Bench ``special``.
        crosses the slab empty.                                         segment if the slab meets the height range.
R4      An output budget of 305 ps leaves about 340 ps        medium    Budgets count from the mean clock arrival, port     Sign-off slack and clocks (port register
        inside, and a port register clocked far from the                registers sit within 34 ps of it and drive their    skew) at every corner, at both levels.
        mean arrival loses that margin.                                 ports through at most one buffer.
R5      One base index a tile in the scheduler, and one       medium    The height-read schedule is fed by a delay line     Bench ``workload``: full rate, a different
        input register a tile, mix up the up to four pairs              matched to the read offset, and the pair context    base triangle for every pair, every beat
        that a tile holds in flight.                                    travels down the tile pipeline.                     checked bit for bit.
R6      Ready registers that are cleared only with the        medium    Ready registers are cleared from the second         Bench ``core_reset`` and ``ring_reset`` with
        internal reset accept a pair and a fill in the                  synchronizer stage and stay low until the           every valid held high, an assertion that no
        first cycle of reset.                                           stretched internal reset ends.                      handshake completes in reset, and an access
                                                                                                                            in the first cycle after reset.
R7      After a core reset alone the core's configuration     medium    pair_ready stays low after a core reset until the   Bench ``core_reset`` with non-default
        is back at reset values until the ring's transfer               configuration has landed.                           settings and pairs offered at once.
        lands, so a phase-dependent number of pairs run
        with the wrong settings.
R8      A ring update in mid-pair changes some of a pair's    medium    Lane enables and the default level are taken into   Bench ``ring``: an update during traffic,
        groups but not others.                                          the pair at acceptance.                             each pair matching exactly one setting.
R9      A rejected pair on a disabled lane had two rules.     medium    The reject takes precedence.                        Model test and bench ``special``.
R10     A tile sized at 68% from the synthesized netlist      medium    The outline is derived from the area after scan     ``make check-figures`` and sign-off

        grows past 68% with scan flops, the clock tree and              replacement plus the growth that the first placed   placement on the routed tile (67.6%).
        repair cells.                                                   run measures.
R11     The latency table and the unit list disagreed on      medium    One spine register stage, then the tile input       Bench latency check against the
        the broadcast stages, a cycle apart.                            register. The specification states the count.       specification's count (every run).
======  ====================================================  ========  ==================================================  ===========================================

Second review
-------------

======  ====================================================  ========  ==================================================  ===========================================
Case    Failing case                                          Severity  Fix                                                 Test or run
======  ====================================================  ========  ==================================================  ===========================================
S1      rst_n falls inside the setup window of the first      medium    A third synchronizer stage. The ready registers     Bench ``core_reset`` and ``ring_reset``
        synchronizer stage, which goes metastable and is                are cleared from the second stage and the internal  (reset asserted with every valid high).
        sampled both by the second stage and by the ready               reset comes from the third, so no register samples  Not shown by simulation or timing, because
        registers, so one ready can stay high into reset.               the unresolved first stage.                         neither models metastability.
S2      Codes 0 to 255 do not reach step 256. A ray still     medium    Lower code n stands for step n and upper code n     Model tests (a crossing at exactly step 256,
        inside the slab at the segment end gets [255, 255],             for step n + 1, so [255, 255] covers the last       an exact integer crossing) and the property
        which a consumer reading code n as n/256 takes as               step and a crossing at step 256 gives upper code    test with these meanings.
        a point outside the true interval.                              255.
S3      The core's configuration request after a reset is     medium    The core raises a request level after its reset     Bench ``core_reset`` (after an even and an
        a toggle, so after an even number of transfers the              and holds it until the ring acknowledges. The ring  odd number of ring updates, and with short
        core sees no change and pair_ready stays low                    synchronizes it, keeps the data stable and answers  resets).
        forever. A short reset can also fall between ring               with a level acknowledge.
        edges.
======  ====================================================  ========  ==================================================  ===========================================

Review of the second base
-------------------------

The spare plan and the spine band of the second base were reviewed from the requirements and the plan alone, with
concrete cases through the second base's first layout (nine spare modules).

======  ====================================================  ========  ==================================================  ===========================================
Case    Failing case                                          Severity  Fix                                                 Test or run
======  ====================================================  ========  ==================================================  ===========================================
V1      The band is not changed. The last global route        medium    None at the floorplan: seven floorplan and          The flow check's overflow figure
        ahead of detailed routing still leaves 495 tracks               placement changes left more overflow (run record    (``scripts/check_flow_results.py``, in CI),
        over the adjusted capacity, 270 of them at x = 240              13). The figure stays open in signoff/pending, and  listed in signoff/pending.
        to 280 um in the south band.                                    a change of the supply grid's stacks was tried
                                                                        next (run record 13).
V2      The middle crossbar module stood at 258 to 264 um     medium    The module stands east of the header pair, in the   ``make check-floorplan VARIANT=rev2``; the
        in the south band, inside the worst of the                      south band under the gap to height pair 4-5         spare script's log of module places (run
        overflow, so an ECO on column 2's spine copies                  (293.5, 104.2 um).                                  record 13).
        would route new wires through full M2, M4 and M6.
V3      The broadcast spine (1,768 cells, 440 registers a     medium    Two spine modules, in the SRAM gaps nearest each    The spare script's log of module places
        column) and the height schedule have no cluster.                half's spine copies; the height schedule is served  (run record 13).
        From crossbar_east a spine register of column 2                 by the control cluster.
        lies 275 um away.
V4      An x1 spare's output slew at SS reaches the 320 ps    medium    The comparison takes a spare only within 100 um of  ``eco_diff.py`` run with a 14 um reach on
        limit at about 150 um of wire (AO22x1: 311 ps at                every pin of the gate's nets (``ECO_SPARE_REACH``)  ECO 1 stops (the nearest spare is 14.4 um
        150 um, 46 fF at 260 um), and the apply script                  and stops where none is that near.                  away); sign-off electrical on the ECO'd top
        checked slack only.                                                                                                 (run record 14).
V5      A path through a far spare cannot close: about        medium    The same reach bound. A setup miss at a moved       The apply script's setup check on the
        2 x 136 ps of wire at 250 um plus the gate, and the             endpoint now stops the metal-only script (a change  moved endpoints; sign-off slack on the
        repair loop's spare buffer stands in the same                   that needs it is an all-layer ECO); spare buffers   ECO'd top (run record 14).
        module, so it adds delay without splitting the                  repair hold only.
        wire.
V6      The spares' area was given as 0.015% of the top's     low       The floorplan description gives 16.4 um2 against    None needed.
        cell area, which counts the SRAMs and tiles.                    the top's own cell area (0.2%).
V7      There is no constant 1: a gate that needs an input    low       From the third base on, each spare module holds a   ``make eco-tests``: the comparison's
        held high (an AO33 used as an AND2) cannot be                   tie-high cell (``SPARE_TIE_HIGH``; the second base  refusals on a start without a tie-high and
        mapped onto a spare.                                            keeps none and is placed as released). The          in a module without one and their twins
                                                                        comparison wires a constant-1 input, or a spare     (AO32 onto AO33 with one input high), and
                                                                        input that must be held high, to the tie-high of    the held-high input applied on the small
                                                                        the spare's own module, and still stops on a        layout; the floorplan check's tie-high
                                                                        constant input where the base or module has none.   count (run record "Reach, taken spares and
                                                                                                                            tie-high cells of the metal-only ECO").
V8      Inputs of one gate sat on two tie nets (XOR2x1,       low       Ties are assigned by gate, so every gate's inputs   ``make check-floorplan VARIANT=rev2``, which
        AO221x1), so taking it touched two tie nets, which              are on one tie net.                                 failed on the first layout (18 gates on two
        the ECO's bound of rerouted nets did not count.                                                                     tie nets) and passes on the second.
V9      No count showed which registers a spare reaches.      low       Open, measured. No spare was added, because 97.8%   ``make spare-reach``, which stops on a
        Measured from each register's place, 188 of the                 of the registers reach every type. A change on the  missing file, an unread netlist line or a
        top's 8,380 registers miss a free spare of some type            registers out of reach is an all-layer ECO. The     base without free spares (run record 18).
        within 100 um, and 134 have none at all: 70 of                  floorplan description gives the share by unit.
        column 3's spine copy, 58 of the result edge and 3
        of the ring's reset synchronizer among them.
V10     No metal-only change had been routed through the      medium    Passed as a trial, not released. A change of tile   ``make eco-finish ECO=band_trial
        band, whose global route overflows, so it was not               6's crossbar select took one spare OR2 11.8 um      ECO_BASE=rev2 LEVEL=shell_tester`` and
        known whether the router could add wires there                  away, and its branch crosses x = 232 to 292 um on   sign-off frozen and goals of
        without markers or moving many nets.                            M2, M4 and M6. With the script of record 18, the    ``eco/band_trial/trial.toml`` (run records
                                                                        router's markers by pass were 6, 1, 3 and 0 and 10  18 and 19).
                                                                        nets were rerouted (4 touched); with release 2.0's
                                                                        script, 4 nets (the touched ones) after eight
                                                                        passes (run record 19). The slack did not change.
                                                                        The reach rule counts the moved register's pin, so
                                                                        the old next-state net's buffer stood 97.6 um
                                                                        away.
======  ====================================================  ========  ==================================================  ===========================================

The review found no fault in the frozen check of either configuration (every pin shape and place of release 1.0,
and no cell added, removed or moved by the metal-only ECO), in the tie fanout (TIELOx1 has no capacitance or fanout
limit, and the sign-off electrical check passed), or in the spare types against the fixes that the plan claims.
The review's first pass routed no trial ECO through the band and counted no endpoints beyond a spare's reach. Cases V9
and V10 were added for them afterwards.

Review of release 2.0
---------------------

Release 2.0's record, README, open list, configurations and layout picture were read again from the requirements
alone. No flow was run for the review.

======  ====================================================  ========  ==================================================  ===========================================
Case    Failing case                                          Severity  Fix                                                 Test or run
======  ====================================================  ========  ==================================================  ===========================================
L1      The comparison counts the moved register's own D      medium    A net's distance to a spare is measured over the    The comparison test ``reach after the
        pin as a pin of the old next-state net, so a net                pins that it has after the change, and a net with   move``, which takes the change under the old
        whose other pins lie far from the spare passes the              no placed pin left stops the comparison. The reach  rule and is refused under the new one;
        100 um rule.                                                    share follows the same rule (94.8% of the second    ``make spare-reach`` on both bases (run
                                                                        base's registers in place of 97.8%).                record "Reach, taken spares and tie-high
                                                                                                                            cells of the metal-only ECO").
L2      The metal-only tests took no spare that an earlier    low       Three tests on the small inputs and layout: a       ``make eco-tests``, in CI; each test was
        change had used, applied no cone of several gates               taken spare, a cone of three gates applied and      seen to fail once with its refusal lifted
        to a layout and never reached the stop after four               routed, and hold repair that stops after four       (same record).
        spare buffers.                                                  spare buffers.
L3      No spare can hold an input at 1.                      medium    See V7.                                             See V7.
L4      Nothing recorded where release 2.0's 322.74 mW        medium    ``make power-breakdown`` splits a sign-off power    ``make power-breakdown-tests`` (a broken
        went, and the top's cells were said to draw more                run by class, threshold and unit. The top's own     line, a missing file, column or figure, an
        than three times the tile's power per cell.                     cells take 62.3 mW (1.14 uW a cell, 2.0 times the   unknown instance, a total off by 1%); the
                                                                        tile's), the SRAMs 85.0 mW, and the repeaters of    breakdown of release 2.0 (run record
                                                                        the crossbar, result edge and broadcast buses       "Where release 2.0's power goes") and of
                                                                        28.2 mW. The third bases' layout changes follow     release 3.0.
                                                                        from it.
L5      Five configurations took 3 h 1 min to sign off,       low       ``make signoff SIGNOFF_SET=3.0`` signs off one      The release run of 3.0 (run record
        and seven would take longer than a session allows.              release's set from a clean build: the third bases   "Release 3.0"); the whole run stays
                                                                        of the tile and the top with their own checks,      possible with ``SIGNOFF_SET=all``.
                                                                        with release 1.0's layouts built and not signed
                                                                        off again.
======  ====================================================  ========  ==================================================  ===========================================

Review of release 3.0
---------------------

The findings that came with the job of the 1.6 GHz grade, and the two rows it asked for.

======  ====================================================  ========  ==================================================  ===========================================
Case    Failing case                                          Severity  Fix                                                 Test or run
======  ====================================================  ========  ==================================================  ===========================================
N1      CI took 33 minutes on eight idle cores at f04e083,    medium    CI lays out only the newest release's levels, the   The clean-checkout CI run of db60e86 (run
        over its 30-minute aim.                                         fourth bases, and keeps the lock, design and bench  record 26); ``make signoff`` rebuilds the
                                                                        runs of every configuration.                        older bases.
N2      A working brief of release 3.0 lacked part of the     medium    A matter of how work is briefed, not of the         none: nothing in the design or its flow
        rules it was to carry.                                          design; nothing in the repository changes.          to run
N3      Release 3.0's tile view states 678.7 ps against 680.  low       Nothing changes in 3.0. The grade's table gives     The fourth base's tile view: 619.8 ps
                                                                        the tile view's period and margin to 625 ps.        (run records 25 and 26)
B1      Timing budget of the grade before any layout.         --        Record 24, with estimates marked as estimates.      ``scripts/grade_budget.tcl`` on the routed
                                                                                                                            third bases and release 1.0's levels
======  ====================================================  ========  ==================================================  ===========================================

Review of the 1.6 GHz grade
---------------------------

The two rows that the release of the grade asked for.

======  ====================================================  ========  ==================================================  ===========================================
Case    Failing case                                          Severity  Fix                                                 Test or run
======  ====================================================  ========  ==================================================  ===========================================
F1      Flat timing of the fourth bases missed setup at SS    high      The top's routed repair times each output's setup   ``make port-paths`` and ``make
        by 15.16 ps on ``fill_ready`` and three result                  from the flat reading's reference arrival (423      check-flat-timing`` before and after (run
        outputs: the flat reference register lies in a                  ps), with no shared-path credit, and prices every   record 27); the release run of 4.0
        tile, 12.3 ps earlier than the top's own, and the               net exactly (``flow/common/output_reference.tcl``)  (run record 27)
        top's sign-off read the output paths 45 ps better
        than the project's timer, so none was repaired.
F2      The grade changed how release 1.0's top finds its     medium    None needed where the older sets still pass; a      ``make signoff SIGNOFF_SET=all`` at the
        tile views and what the equivalence stamp counts,               configuration that fails is fixed in the scripts    release commit from an empty build folder,
        which could break the older releases' rebuild.                  that changed.                                       stopped after releases 1.0 and 1.1, which
                                                                                                                            gave their records' figures (record 31);
                                                                                                                            release 3.0's layouts built there byte for
                                                                                                                            byte as at its own commit (record 27)
======  ====================================================  ========  ==================================================  ===========================================

Review of ECO 2
---------------

The two faults of the crossings found in release 4.0, the gap in the bench
that let them through, the weakness of the flow check, and the hazards of
the mend itself, each worked through on the mended RTL.

======  ====================================================  ========  ==================================================  ===========================================
Case    Failing case                                          Severity  Fix                                                 Test or run
======  ====================================================  ========  ==================================================  ===========================================
C1      A core reset clears the core's side of the            high      The configuration crossing toggles a level for      Bench ``crossings`` (part
        configuration handshake, and the core takes the                 each transfer, and the core's synchronizer and      ``core_reset_config``, ways a to d) fails
        ring's request that stood through the reset as a                acknowledge keep running through its reset, so a    on release 4.0's RTL and passes on ECO 2's
        new one: pairs after the reset run with settings                level that stood through it is never new. Every     at L = 8, 4 and 2 (run record 28)
        that the ring had already replaced.                             change after the reset carries at least the
                                                                        settings of its end.
C2      A ring reset clears the ring's side of the snapshot   high      A ring reset holds the snapshot acknowledge high,   Bench ``crossings`` (part
        handshake while the core holds its request, so the              so the core drops its request and offers a new      ``ring_reset_snapshot``) fails on release
        first capture after it reads counts as old as the               snapshot only after the reset. The zero window is   4.0's RTL and passes on ECO 2's (run
        reset was long.                                                 edges 1 to 4 (5 at most).                           record 28)
C3      No run drove a ring reset while an update was         medium    The bench drives ring resets from 2.5 ring cycles   Bench ``crossings`` (part
        crossing, where the two handshakes meet.                        before to 10.5 after an update's edge.              ``ring_reset_update``), in the sign-off
                                                                                                                            bench and its mutants
C4      An update sampled at the edge at which a transfer     medium    That transfer loads the stages' setting fields in   Bench ``crossings`` (part
        starts would leave the transfer with the old                    place of the holding registers, so it carries the   ``core_reset_config``, way e): an update
        settings, which a core whose reset ended just                   update.                                             taken from 2.9 clk cycles after its edge
        before could take as the answer to its request.
C5      With the core's side of the handshake no longer       low       The docs ask for ``ring_rst_n`` held eight ring     ``make check-reset`` on ECO 2's RTL: every
        reset, its synchronizer starts unknown at power-up              cycles before ``rst_n`` is released at power-up,    control output known from edge 8 of the
        until the ring's request is known.                              which the ring's reset clears.                      reset on
C6      The flow check passed any figure on a listed row,     medium    A listed row's figure bounds the routed value, and  ``make check-flow-results-cases`` on
        so CI would land a tile 40 ps short or a top 1,046              a row without a figure fails.                       hand-written reports, in CI (run record 29)
        tracks over capacity.
C7      The mended top was signed off but not handed off:     high      Release 4.1: ``make handoff`` and ``make signoff``  The release run of 4.1 from a clean
        ``make handoff`` still took release 4.0's top,                  take the tile's fourth base and ECO 2's top by      checkout: SIGNOFF PASS at both levels, every
        whose crossings have both faults.                               default, with ECO 2's power table; release 4.0      own check, flat timing at 625 ps and the
                                                                        stays as ``HANDOFF_RELEASE=4.0``.                   hand-off (run record 32)
======  ====================================================  ========  ==================================================  ===========================================
