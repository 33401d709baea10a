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
