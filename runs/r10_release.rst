Release 1.1
===========

Run r10 is ``signoff run signoff/iocaste_mra.toml --release -j 8`` on commit
``60a35c2``, the release commit of release 1.1. It reused the build of r09
(commit ``8b00abf``), since the commits between them change only documents
and run records, and applied the release bars, which allow no open item. The
record check compared the main figures with those that r09 wrote to
``signoff.csv`` and found all 20 within their bounds. It took 25 minutes.

Sign-off report, verdict lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  rtl          6 of 6 items passed
    PASS  crossings    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          23 of 23 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  macros       15 of 15 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    FAIL  mutants      1 of 2 items passed
            fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent) [open: ...]
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed
    figures: ... power_mw=39.846 period_ns=1 setup_slack_ns=0.016363 hold_slack_ns=0.006832 ...
    SIGNOFF FAIL iocaste_mra (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.1 therefore fails one release bar: the control mutants, 13 of 20
(65%) against 70% under the testbench held at release 1.0. The survivors and
the scenario tried for each are in the record of r09. Every other check
passes, with the same figures as r09: 39.85 mW on the workload against the
48.0 mW goal, setup +16.4 ps and hold +6.8 ps.

The own checks were not run again here; they ran in r09 on the same build.
``.ci/run`` on a clean clone of the release commit, with an empty home
folder, exited 0 in 9.6 minutes.
