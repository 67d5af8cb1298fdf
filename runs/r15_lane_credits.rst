Lane credits ECO on release 1.2's routed layout
===============================================

Run r15 is the development of the lane credits ECO of release 1.3 (plan, Lane
credits): the ECO stage ``make lane-eco`` on release 1.2's routed database,
its equivalence proof, and sign-off of the ECO's configuration by parts
(``signoff run signoff/iocaste_mra_lane_credits.toml --only ...``), on the
commits from ``b2b6828`` to ``dbceed9``. The clean sign-off of both
configurations is run r16.

The edit
--------

The RTL patch gives the walker 16 credits per bank in a five-bit counter
whose fifth bit is a register of its own. Synthesis of the patched copy gave
43,568 cells against release 1.2's 43,544. The ECO script does not copy the
new netlist's cones. It adds what the five-bit counter needs beside the old
counter, bank by bank, and leaves the rest of the walker as it is.

The first version fed the fifth bit's next state from the old counter's next
state, which comes late through the take. The flow's timing after the edit
showed it::

    u_walker.u_issue.credit_high[1]$_SDFF_PP1_/D   required 1182.29   arrival 1323.15   slack -140.86
      _77795_/Y (AO32x1)                             1123.2   old next state, bit 3
      lane_credits_1_next_top/Y (AND3x1)             1169.0
      lane_credits_1_wrap/Y (AO22x1)                 1228.9
      lane_credits_1_toggle/Y (XNOR2x1)              1272.8
      lane_credits_1_high_d/Y (OR2x2)                1322.2

The wrap of the five-bit sum can only happen when the low bits plus the
returned count are 16 or more, or 1 or less, and the take of 0 to 2 then
decides it. In both cases the old next state's top bit tells which way it
went. The second version forms both outcomes from the registers and lets the
late top bit select between them through one inverter and one AO22, both of
the fastest flavour, as are the gates on the two-credit test and the reset
clear. Setup then came out at +9.7 ps in the flow's timing, as before the
edit.

That version left 5 slew misses of up to 86.6 ps, all on the QN net of one
lane return register of bank 1, which now also drove two new gates some way
off. A buffer beside each return register now drives the new inputs (24
cells), and the slew misses went to 0.

Sign-off's equivalence check then failed on 30 registers of banks 1 and 4.
A random comparison of every register's next state (4,096 patterns) showed
the case: at a count of 16 (low bits 0, fifth bit 1) bank 1 kept its copies
back. In those two banks synthesis had built the one-credit test on an AND4
of the three low bits and one more signal, beside the AND3 of the two-credit
test. The script now gates every AND that reads all three bits, following
repair buffers, and stops on one that reads only some (design review L2).
Renaming the 24 low bits that now reset to 0 was also needed: synthesis names
a register after its reset value (``$_SDFF_PP0_`` for ``$_SDFF_PP1_``), and
with the old names the check paired them wrongly.

The ECO stage now proves its netlist equal to the patched RTL's, with cloned
clock gates paired, before the final stages take it, and release 1.2's
netlist against the patched RTL gives no proof (exit 2), so the stage stops
on a missed test.

::

    lane credits: 178 cells added in 8 banks
    lane credits: 303 nets to route
    lane-eco-equiv: EQUIVALENT (exit 0), mode strict, register by register

Sign-off by parts
-----------------

::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 24 changes
            note: clock_tree: frozen.except allows 56 changes
    PASS  equiv        6 of 6 items passed
    PASS  structure    7 of 7 items passed
    figures: cells_added=202 cells_removed=24 cells_resized=0 cells_moved=0 nets_rerouted=316

The 24 removed cells are the renamed flops, which stay in their places under
their new names, so 178 of the 202 added cells are new. The router laid
again 316 nets, 13 more than the script released: it also moves neighbours'
wires. Every other sign-off check of the ECO's configuration passed on the
same layout, except the hot-bank goal before the bench patch was in.

Bench, before and after
-----------------------

``make lane-before`` runs the ECO's bench, through sign-off's bench check,
on release 1.2's RTL. The same patched bench on both RTLs:

.. list-table::
   :header-rows: 1

   * - figure
     - model, 11 credits
     - release 1.2 RTL
     - model, 16 credits
     - ECO RTL
   * - ``hot_bank_updates_per_cycle``
     - 1.496
     - 1.496
     - 2.000
     - 2.000
   * - ``updates_per_cycle`` (workload)
     - 4.885 +- 0.090 (20 seeds)
     - 4.925
     - 4.896 +- 0.092
     - 4.943

The workload's figure depends on the simulator's random order: in the
project's other simulator it is 4.937 on release 1.2's RTL and 4.928 on the
ECO's. Both are above the goal of 4.925 in sign-off's simulator, which is
the one the goal reads.

The own check ``check-queue-bound`` runs the bench with its queue probe in
the other simulator. On the ECO's RTL, ``queue_order`` brings a read-and-clear
to a demand of 12 in every bank (and 8 on release 1.2's RTL, where the check
with ``QUEUE_READ_PEAK=12`` fails, as it should). ``random +seed=2`` fails
with two errors::

    ERROR random cycle 35544: LEAVE_AT_ZERO: expected 0, seen 1
    ERROR random cycle 36399: LEAVE_AT_ZERO: expected 0, seen 1

A leave at zero is accepted 3 cycles before a STATUS clear takes effect and
sets the bit after it. The RTL of the membership path is release 1.2's; the
bench's model expects the bit clear. The check stays as it is and the item is
listed in the pending list (design review L1).

Queue proof
-----------

.. list-table::
   :header-rows: 1

   * - RTL
     - credits
     - demand, proved
     - lane entries held, proved
     - one lower
   * - release 1.2
     - 11
     - 8, reached at clock edge 9
     - 7, reached at edge 12
     - demand 7 breached at edge 9, lane 6 at edge 12
   * - ECO
     - 16
     - 12, reached at edge 13
     - 11, reached at edge 14
     - demand 11 breached at edge 13
   * - ECO with 17 credits
     - 17
     - does not prove within 12
     -
     - demand 12 breached at edge 14

The proof took 147 s on release 1.2's RTL and 371 s on the ECO's at 4 jobs.
The read spacing step proves that after the queue issues a read, the core
raises no counter request for five cycles, and a cover reaches a request six
cycles after the issue (at edge 14, after a fabric reset orphans the
request), so the spacing is exact. With free counter reads, as in release
1.2's proof, 16 credits would reach a demand of 13. The lane bounds are exact
as well: 6 lane entries are breached at edge 12 with 11 credits, and 10 at
edge 14 with 16. A 4-bit counter's 15 credits (release 1.2's RTL with the
reset value changed, not built) proves at a demand of 11, reached at edge 12.
At 17 credits, after edge 14 a queue holds 11 entries when two new-row
updates arrive with one slot free, both ports pick it, and an update is
lost at edge 15. The joint step's time varies several fold between close
variants of the harness (125 to 380 s seen); each step has 600 s.
