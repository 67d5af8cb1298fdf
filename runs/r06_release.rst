Release 1.0
===========

Run r06 is ``signoff run signoff/iocaste_mra.toml --release -j 8`` on
commit ``42ce395``, the release commit of release 1.0. It reused the build
of r05 (commit ``d76e32d``), since the commits between them change only
documents and run records, and applied the release bars. Nothing is on the
pending list. The record check compared the main figures with those that
r05 wrote to ``signoff.csv`` and found all 20 within their bounds.

Sign-off report, verdict lines::

    PASS  lock         2 of 2 items passed
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  design       14 of 14 items passed
    PASS  crossings    7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        4 of 4 items passed
    PASS  macros       15 of 15 items passed
    PASS  routing      6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed
    SIGNOFF PASS iocaste_mra: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The items that are not applicable are those of r05 except the record, which
r05 wrote and r06 compared. The configuration freezes no earlier design, keeps no committed views to compare
with rebuilt ones, has no hardened sub-block and lists no project-specific
faults, and the kit has no antenna rules.

The run took 27 minutes on eight threads, beside a continuous-integration
run on four.
