016 Release runs of v1.2
========================

Both runs judged run 015's build (routed database, GDS, hand-off views) with
``signoff run signoff/rop_slice.toml --release``, whose bars allow nothing open; there is no
``signoff/pending``. Neither rebuilt anything.

First, at commit 3069c81, the commit that took run 015's hand-off views and recorded
figures (``-j 12``, 32 minutes)::

    PASS  rebuilt      8 of 8 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS rop_slice: 30 passed; not applicable: frozen, antenna, levels, faults

Then the README, the integration notes, the flow document and the review table were brought
to run 015's figures (f475a5f, documents only), and the release run was repeated at that
commit (``-j 8``, 31 minutes, beside a dry run of CI), which is tagged ``v1.2``::

    PASS  rebuilt      8 of 8 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS rop_slice: 30 passed; not applicable: frozen, antenna, levels, faults

=============  ======  ==========================================================
check          result  figure
=============  ======  ==========================================================
slack          pass    42 of 42 items; setup func SS +19.3 ps, hold FF +6.5 ps in
                       both modes
clocks         pass    16 of 16; port skew at most 36.6 ps (core, SS), clock slew
                       43.9 ps at TT
electrical     pass    worst slew 0.305 ns at SS (0.32 ns), worst output 15.7 fF
record         pass    18 of 18 figures within 2% of ``runs/signoff.csv``
rebuilt        pass    8 of 8 hand-off views equal to those of the build
ir, drc        pass    VDD 1.34%, VSS 1.31% (estimate); no rule beyond the stock
                       blocks' in 77 of 384 windows
others         pass    lock, size, placement, structure, bench, design, coverage,
                       grid, crossings, equiv, rtl, mutants, macros, lvs, power,
                       gatesim, parasitics, corners, routing, exceptions, sdc,
                       constrained, goals
=============  ======  ==========================================================

Every figure agrees with run 015's ``make signoff`` and with the README. ``rebuilt`` passes
here because the views were committed from this build; that a clean checkout rebuilds them
is the open item of run 015.
