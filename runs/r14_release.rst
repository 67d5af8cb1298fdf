Release 1.2
===========

Run r14 is ``signoff run signoff/iocaste_mra.toml --release -j 8`` on commit
``2b3029d``, the release commit of release 1.2. It reused the build of r13
(commit ``5d2f37f``), since the commits between them change only documents
and run records, and applied the release bars, which allow no open item.
The record check compared the main figures with those that r13 wrote to
``signoff.csv`` and found all 20 within their bounds. It took 27 minutes.

Sign-off report, verdict lines::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  crossings    7 of 7 items passed
    PASS  rtl          6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  macros       15 of 15 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    PASS  power        4 of 4 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed
    figures: ... power_mw=39.846 period_ns=1 setup_slack_ns=0.016363 hold_slack_ns=0.006832 ...
    SIGNOFF PASS iocaste_mra: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.2 therefore passes every release bar. The mutants check caught 27
of 30 mutants in all and 15 of 20 in control logic, as in r13, and every
other check gave r13's figures: 39.85 mW on the workload against the 48.0
mW goal, setup +16.4 ps and hold +6.8 ps.

The own checks were not run again here; they ran in r13 on the same build.
