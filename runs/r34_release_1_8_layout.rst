Release 1.8: the layout from the new RTL
========================================

Release 1.8 changes the AHB-Lite slave and the two stream readies (plan,
Release 1.8), so the block is laid out anew from RTL with release 1.5's
flow, floorplan, pins and macro places. Run r34 is the series of layout
runs and partial sign-offs that judged the new sources, each ``make final``
at eight threads on the branch that became release 1.8, with the build
folder emptied first. The flow from synthesis to the final GDS takes about
two minutes.

.. list-table::
   :header-rows: 1

   * - trial
     - sources
     - setup WNS (flow, ps)
     - hold WNS (flow, ps)
     - slew misses (flow)
     - cells
   * - t1
     - the outcome crossing, with the core's reset state still waiting for
       its acknowledge
     - stopped at the ECO stage, when the reset state's wait was taken out
     -
     -
     -
   * - t2
     - ``bc966cd``, the released RTL
     - +11.2
     - +5.6
     - 3
     - 56,594 + 5,067 taps
   * - t3
     - t2 with the ECO's slew repair aimed 2% below the limit
     - +11.2
     - +5.6
     - 3
     - 56,598 + 5,067 taps
   * - t4
     - t2's sources again
     - +11.2
     - +5.6
     - 3
     - 56,594 + 5,067 taps

Synthesis gives 43,963 cells and 9,517 registers, where release 1.5 had
43,568 cells, with the privilege term now in the sources. The delivery
window's shift register, its fabric-reset flag and the core's reset wait
go, and the fabric side gains the request register, the outcome and a
two-stage closing count. The ``hclk`` scan chain grows from 117 to 123
flops.

The flow's ECO stage found 107 slew misses on the extracted routed layout
and its repair, which sees the incremental global route's wires, found 11.
Three pins of one net stay at 75.3 ps against the 75 ps limit, all on
``_28370_``, a full adder's carry (FAx1, SLVT) driving an inverter and an
XOR. The global route's parasitics give that net 74.0 ps. Trial t3 aimed
the repair 2% low, which buffered three more nets but not this one, and
sign-off's electrical check passed t3 with every slew and capacitance
within its limits::

    PASS  electrical   13 of 13 items passed, 283 s
    PASS  slack        36 of 36 items passed, 284 s
    PASS  clocks       16 of 16 items passed, 751 s
    PASS  crossings    8 of 8 items passed, 92 s
    figures: period_ns=1 setup_slack_ns=0.016313 hold_slack_ns=0.00698

The change to the repair was taken back, since it did not reach the net,
and t4 rebuilt t2 exactly. The flow's count of three misses at 75.3 ps
stands in the runs table; sign-off's verdict on the released layout is in
run r35.

Sign-off's layout, logic and constraint checks passed on t4 with their own
out folder (``--only equiv,rtl,size,placement,macros,grid,routing,antenna,
drc,lvs,corners,parasitics,sdc,constrained,exceptions``, 15 minutes at six
threads)::

    PASS  drc          3 of 3 items passed, 911 s
    figures: synth_cells=43939 die_area_um2=33200 core_area_um2=32674 cell_area_um2=9403 wire_length_um=4.4897e+05

The crossing check takes the request register (``u_ahb.u_fabric.req``) as
a synchronized signal and the outcome as a word qualified by the
request's synchronized fall, loaded into ``u_ahb.u_core.outcome_seen``.
The queue proof passed on all eight banks with the new core (``make
check-queue-proof``, 476 s at four threads), and the reset, latency and
scan simulations and the placed netlist's equivalence passed on t4.

Continuous integration on the branch (``.ci/run`` from a clean clone,
16.4 minutes) failed in sign-off's bench: in its simulator two runs of the
new bench failed where the project's simulator passed them. That is taken
up in run r35's record.
