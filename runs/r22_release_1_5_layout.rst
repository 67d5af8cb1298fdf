Release 1.5: layouts with spare cells and decap fill
====================================================

Release 1.5 lays the block out anew from RTL, with the lane credits in
``rtl/``, spare cell groups and decap fill. Run r22 is the series of layout
trials that shaped the flow, each a ``make final`` at eight threads on the
committed sources of its step, judged on the flow's own figures of the
final stage (slow corner, ``func`` mode) and on the spare listing. The
layout stages gave the same DEF at six and at eight threads.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - setup WNS (ps)
     - hold WNS (ps)
     - clock slew (ps)
     - slew misses
     - spares
   * - t0
     - the 16-credit sources, no spares, plain filler
     - +7.1
     - +6.6
     - 40.7
     - 1
     - 0
   * - t1
     - 59 spare groups, decap fill
     - +6.0
     - +5.4
     - 40.4
     - 4
     - 1,084
   * - t2
     - no chain ends on a spare flop
     - +11.3
     - +7.8
     - 40.3
     - 1
     - 1,090
   * - t3
     - macro clock gates placed at their clock pins
     - +16.0
     - +8.0
     - 37.3
     - 0
     - 1,090
   * - t4
     - a group in the middle of the strip below the walker region
     - +8.8
     - +6.3
     - 38.1
     - 0
     - 1,107
   * - t5
     - side groups across the rows between banks, both membership faces
     - +5.5
     - +5.7
     - 37.7
     - 0
     - 1,113

The fresh layout from the new sources (t0) missed the 40 ps clock limit at
a membership macro's clock gate before any spare was added. In t1 the
worst data slew was 160 ps on ``scan_out[10]``: the chain ended on a spare
flop, whose dont_touch kept the port buffer off its output. No chain ends on
a spare flop since t2. There the clock slew was still 40.3 ps at
``u_membership.macro[0]``'s gate, which the placer had put at (34.0, 72.6),
6 um round the macro's corner from its clock pin at (32.4, 67.1). Release
1.2 had it at (32.1, 68.9). From t3 on each macro gate is placed at its
clock pin before the tree, and the worst clock pin is 37.3 to 38.1 ps.

Sign-off's checks were tried on t3 with ``--only`` and their own out
folders::

    PASS  structure    7 of 7 items passed, 27 s
    PASS  equiv        6 of 6 items passed, 36 s
    PASS  rtl          6 of 6 items passed, 57 s

Structure found nothing to list for the spares, and its ``listed`` item
fails an entry that matches no finding, so the configuration holds none.
Sign-off's timing of t3 read setup +19.0 ps, FF hold +8.4 ps and SS hold
+21.7 ps. The ``constrained`` trial did not finish: the machine's disk
filled during it, and the run was stopped (``make early`` on the placed
layout passed its ``constrained`` check instead). The project's own
equivalence check of the placed netlist found no partner for the 120
spare flops, so it now takes the spares out of its copy and joins each
chain across them, and then proves the placed netlist equal to the RTL
register by register.

The spare listing of t3 found every kind 33 um from the middle of the strip
below the walker region, which held groups only at its ends; t4 adds one
there. A read-only review of t4 found the side places in the rows between
two banks' macros clamped to the core's edge with the plain mix, and both
membership groups on the macros' west side; t5 fixes both. On t5 the
listing gives::

    SPARES PASS: 60 groups (31 at pin faces), 1113 spare cells, 1.97% of the cells and 1.40% of the cell area,
      row reach 13.770 of 20 um, kind reach 27.162 um (tiehi) of 28 um, 120 flops on 12 chains

The disk filled at 100% during t4's checks, from build folders of earlier
releases. A ``make signoff``, a continuous-integration run and the
``check-sim-cases`` run failed or were stopped then, and were run again
once the old folders were removed.
