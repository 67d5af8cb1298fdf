Release 1.4: a clean hand-off run and the open test items
=========================================================

Release 1.4 changes only the bench, the project's own checks, their bad
inputs and the queue proof. The RTL, the ECO's RTL patch, the constraints,
the flow and both routed layouts are release 1.3's. Three runs of
``make signoff`` belong to it.

r18: release 1.2's layout rebuilt
---------------------------------

``make signoff THREADS=4`` on ``ec9f6ff`` (release 1.3 with the catch-all
pending row removed), from a clean checkout with an empty build folder. The
layout stages rebuilt release 1.2's final DEF byte for byte (SHA-256
``34c89a87...``, the same as r16's). The run was stopped in its sign-off
stage to free the machine for the test work, so it gives no verdict.

r19: a full rehearsal
---------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on ``4e4ab44``, from a
clean checkout, with the STATUS window, the order bound, the reach checks,
the clock gate check and the per-bank proof merged, but before the findings
W1 to W13 of the design review were answered. It ended with status 0
after 102 minutes: SIGNOFF PASS for both configurations (28 and 29 passed,
record not compared), all 16 own checks passing on each, and the ECO's
power split written. The ECO's mutants were caught 29 of 30 and 17 of 20,
with 29 caught for the first time. The proof took 190 and 239 s, with its
slowest step 39 and 51 s. The test work loaded the machine for most of the
run. Run r20 repeats it on the release's tests.

r20: the release run
--------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on ``7762b9f``, from a
clean checkout with an empty build folder, with every finding of the review
answered. It ended with status 0 after 101 minutes. The rehearsal r19 and
continuous integration loaded the machine during parts of it.

Release 1.2::

    SIGNOFF PASS iocaste_mra: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ECO::

    SIGNOFF PASS iocaste_mra_lane_credits: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both final DEFs are r16's byte for byte (SHA-256 ``34c89a87...`` for
release 1.2 and ``956fc030...`` for the ECO), so every layout figure is
r16's: setup +16.36 ps, hold +6.8 ps, power 39.846 and 39.867 mW, IR drop
0.67%. The ECO's power split by part, which release 1.3 never wrote, is::

    registers                         1.221
    clock tree with gates             3.749
    combinational                     0.776
    macros (Liberty)                  5.120
    stated macro power               29.000
    total                            39.867

All 16 own checks passed on each configuration. Release 1.2's::

    pass  queue bound rtl            39 s  QUEUE PASS, every bench run kept its bank queues within bounds
    pass  gated clocks rtl           45 s  GATES PASS: 392 clock gates matched their load conditions in every
                                           cycle of 12 runs that the bench passed
    pass  queue proof               192 s  demand at most 8 with at most 7 lane entries held on banks 0 to 7
    pass  sim check cases           404 s  CASES PASS

The ECO's, where release 1.3 failed the first::

    pass  queue bound rtl            33 s  QUEUE PASS, every bench run kept its bank queues within bounds
    pass  gated clocks rtl           49 s  GATES PASS: 392 clock gates, each seen open and shut
    pass  queue proof               253 s  demand at most 12 with at most 11 lane entries held on banks 0 to 7
    pass  sim check cases           855 s  CASES PASS

Coverage is 100% of lines and of branches on both configurations (684 and
686 lines, 212 branches each). The bench's twelve runs took 18.5 s
(release 1.2) and 19.1 s (ECO) in sign-off's simulator, against 14.8 and 17.6 s in
r16 and the limit of 40 s. Workload figures are unchanged: 4.925 and 4.943
updates per cycle, and 2.000 on the ECO's hot-bank burst.

Mutants
~~~~~~~

.. list-table::
   :header-rows: 1

   * - draw
     - all
     - control
     - survivors, and what covers each
   * - release 1.2
     - 27 of 30
     - 15 of 20
     - 27 (queue proof, flag step); 102, 107, 108 (``check-gated-clocks``);
       2, 29, 90, 98 (slots 6 and 7, which no run reaches with 11 credits;
       not covered on release 1.2)
   * - ECO
     - 29 of 30
     - 17 of 20
     - 27 (queue proof, flag step); 102, 107, 108 (``check-gated-clocks``)

Mutant 29 is now caught on the ECO by the ``directed`` run, where in r16 it
survived.

Hand-applied mutants and bad inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every case below is a line of ``check-sim-cases`` and failed as it should on
both configurations in r20, except ``slot_seven_unreached``, which runs on
release 1.2's sources only.

.. list-table::
   :header-rows: 1

   * - case
     - what it changes
     - the check that failed, and its message
   * - ``leave_clear_ignored``
     - a STATUS write of 1 no longer clears LEAVE_AT_ZERO
     - bench ``tables``: LEAVE_AT_ZERO expected 0, seen 1
   * - ``leave_set_lost``
     - a leave at 0 no longer sets LEAVE_AT_ZERO
     - bench ``tables``: LEAVE_AT_ZERO expected 1, seen 0
   * - ``leave_clear_wins``
     - a clear beats a set on the same edge
     - bench ``tables``: no set on the clear's own edge was seen to win
   * - ``status_period``
     - a 1.25 ns ``clk``
     - bench: the STATUS window holds only for its clocks
   * - ``merge_ahead_of_read``
     - an update may merge into an entry ahead of a queued read of its row
     - debug build: MERGE FAIL; bench ``queue_order``: ORDER FAIL
   * - ``read_wait_late``, ``read_wait_late_order``
     - the held-read sweep starts after its updates have gone
     - debug build: READ WAIT FAIL (no update met an older entry); bench:
       READ WAIT FAIL (no read left out a later update)
   * - ``slot_ages_phase_one``
     - the slot-age scenario in one phase that misses its arrangement
     - debug build: SLOT AGES FAIL
   * - ``slot_seven_unreached``
     - the slot-seven reach required on release 1.2's sources
     - debug build: SLOT SEVEN REACH FAIL
   * - ``queue_target_seven_stuck``
     - mutant 29
     - ECO: MERGE COUNT FAIL on a wrong count; release 1.2: unknown
       read-back of a slot never written
   * - ``gate_table_read_idle``, ``gate_chunk_read_on_write``,
       ``gate_staging_undispatched``
     - mutants 102, 107 and 108
     - ``check-gated-clocks``: a miss of the mutated gate, named by its path
   * - ``gate_counter_write_on_issue``
     - the counter macros' write gates also open on an issue
     - ``check-gated-clocks``: a miss of a counter write gate
   * - ``gate_unchecked``, ``gate_bench_fail``, ``gate_one_run``
     - a gate with no load condition; a run the bench fails; one run alone
     - ``check-gated-clocks``: unpaired gates; no BENCH PASS; gates never
       seen open
   * - ``queue_proof_demand_low``, ``queue_proof_lane_low``
     - demand and lane bounds one lower
     - ``check-queue-proof``: a breach with its trace on every bank
   * - ``queue_proof_flag_free``
     - a free bank request beside the core's
     - ``check-queue-proof``: mutant 27's flag parts from the design's on
       every bank

Queue proof times
~~~~~~~~~~~~~~~~~

``make check-queue-proof THREADS=8`` with every bank, as ``make signoff``
runs it, the worst bank of each step in seconds. Runs 1 to 5 ran the check
alone, on commits of the proof's development with the same steps (runs 1 to
4 before the solver count and bank checks were added, run 5 after them),
r19 and r20 inside ``make signoff``. Other runs loaded the machine (load
average 9 to 18) in most of them, run 5 the most. At most 8 solver processes
were seen in flight in every run.

.. list-table::
   :header-rows: 1

   * - step
     - release 1.2: 1, 2, 3, 5, r19, r20
     - ECO: 1, 2, 3, 4, 5, r19, r20
   * - issue
     - 21, 23, 26, 38, 20, 23
     - 23, 23, 22, 24, 34, 22, 26
   * - credit
     - 16, 17, 17, 24, 16, 17
     - 57, 49, 45, 53, 64, 51, 59
   * - demand
     - 32, 29, 34, 46, 39, 34
     - 45, 39, 38, 46, 58, 42, 47
   * - peak
     - 22, 25, 22, 35, 20, 20
     - 34, 34, 32, 33, 39, 34, 36
   * - walker, age, pair, read, fill
     - at most 10
     - at most 11
   * - whole check
     - 186, 191, 203, 270, 190, 192
     - 238, 232, 219, 253, 301, 239, 253

The worst step over these 13 runs is 64 s (the ECO's credit step in run 5),
against the target of 200 s and the limit of 600 s.

What was not run
~~~~~~~~~~~~~~~~

The W4 lower bound and the W9 bank check have no committed failing case
(W9 was shown by hand). No run reaches a STATUS clear cut off by a fabric
reset (W11). Mutant 29's case on release 1.2 fails only on unknown data.

Release runs (r21)
------------------

``signoff run signoff/iocaste_mra.toml --release`` and ``signoff run
signoff/iocaste_mra_lane_credits.toml --release``, side by side at 6 jobs
each, on the release commit ``ea79dc6`` with r20's build (39 and 43
minutes)::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS iocaste_mra: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  frozen       7 of 7 items passed
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS iocaste_mra_lane_credits: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record checks compared every recorded figure with r20's, which equal
r16's. ``.ci/run`` on a clean clone of ``ea79dc6`` with an empty HOME exited
0 in 19.8 minutes (18.9 minutes on ``40dae56``); it now also runs the clock
gate check and the queue proof on banks 0 and 1.
