Sign-off of releases 1.2 and 1.3, lane credits ECO
===================================================

Run r16 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on commit
``cb97405``, from a clean checkout with an empty build folder. It rebuilt
release 1.2 from synthesis to GDS with its views, reports, sign-off and own
checks, and then the ECO: the patched sources and their synthesis, the ECO
stage on release 1.2's routed database with its equivalence proof, the final
stages, views and reports, sign-off of ``signoff/iocaste_mra_lane_credits.toml``
and the own checks on the result. It took 90 minutes at 8 threads.

Release 1.2
-----------

::

    SIGNOFF PASS iocaste_mra: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

All 15 own checks passed. The final DEF is r13's, byte for byte, so ``make``
still rebuilds release 1.2's routed database exactly, and the figures written
to ``runs/signoff.csv`` are r13's (power 39.846 mW, setup +16.4 ps, hold
+6.8 ps, 43,544 synthesized cells). The queue proof now bounds demand: at
most 8 with 11 credits, with at most 7 lane entries held (139 s).

Release 1.3, the ECO
--------------------

::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 24 changes
            note: clock_tree: frozen.except allows 56 changes
    PASS  equiv        6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: ... bench_updates_per_cycle=4.943 ... bench_hot_bank_updates_per_cycle=2 synth_cells=43568 ...
             cell_area_um2=9339.1 ... power_mw=39.867 period_ns=1 setup_slack_ns=0.016361 hold_slack_ns=0.006832 ...
    SIGNOFF PASS iocaste_mra_lane_credits: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every other check passed too: lock, design, size, structure, crossings,
placement, lvs, rtl, grid, electrical, parasitics, slack, corners, power,
routing, ir, exceptions, clocks, constrained, sdc, macros, gatesim and drc.
The final DEF is the one that the ECO stage gave in r15. The five goals are
the locked ones (at least 4.0 updates per cycle, the frozen die area) and the
ECO's own: the hot-bank burst at least 2.0 (the model's 2.000 rounded down to
0.05), the workload at least 4.925 and power at most 48.0 mW.

Coverage is 100% of lines and 211 of 212 branches (99.5%): on the ECO's RTL
the patched bench no longer reaches the branch in which the fabric side,
holding an address phase while it leaves reset, finds it illegal
(``mra_ahb_fabric.sv``, state HOLD). Release 1.2 with its own bench covers
it. The mutants check drew its mutants on the ECO's RTL: 28 of 30 caught in
all (93.3%) and 17 of 20 in control logic (85%). The survivors are 27
(``read_queued_q`` cleared unless a read issues, in bank 1), 29 (slot 7's
packet count always selected into port 0's sum, in bank 0), and the three
register gate enables stuck at 1 (102, 107, 108), which release 1.2 has too.
The queue survivors of release 1.2 that acted only through slot 6 and slot 7
(90, 98) are caught now that the queues fill to the top.

14 of the 15 own checks passed on the ECO's final layout and patched RTL::

    pass  clock slew        every clock tree pin within 40 ps in 6 corners and modes
    pass  clock layers      every net above the leaf level keeps below M5 only to reach its pins
    pass  slvt share        10.29% is within 32%
    pass  gated share       8908 of 9406 clk flops (94.7%) behind 353 register gates, each driving at least 8
    pass  idle power        37.026 mW (Liberty 8.026, stated macros 29.000) over 2000 idle clk cycles
    pass  targets           10 passed, 0 failed
    pass  scan shift        12 chains of 115 to 858 flops, 5 of odd parity, shifted through in 1716 cycles
    pass  reset X netlist   no unknown control output in 400 clk and 160 hclk cycles after the resets
    pass  reset X rtl       the same on the RTL
    pass  latency rtl       at most 10 clk cycles from acceptance to the last counter write (bound 12)
    FAIL  queue bound rtl   check-queue-bound: FAIL in test=random,seed=2
    pass  queue proof       with 16 credits, bank 0 queue demand is at most 12 (reached at clock edge 13),
                            with at most 11 lane entries held (reached at clock edge 14), 8 steps in 487 s
    pass  own check cases   7 passed, 0 failed
    pass  sim check cases   ... queue_proof_demand_low and queue_proof_lane_low each failed its check
                            (demand 11 breached at edge 13, lane 10 at edge 14, each with its trace)

The failing run is the listed one: two ``LEAVE_AT_ZERO`` errors after a
STATUS clear that a leave at zero, accepted 3 cycles before the clear took
effect, follows (design review L1). Its other eleven runs passed, and
``queue_order`` brought a read-and-clear to a demand of 12. Because an own
check failed, ``make signoff`` ended with status 1 after the ECO's checks,
and the ECO's power split by part was not written; the run took 90 minutes.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (r13, r16)
     - release 1.3 (r16)
   * - peak queue demand, proved (lane entries held)
     - 8 (7)
     - 12 (11)
   * - model's prediction, workload / hot bank
     - 4.885 / 1.496
     - 4.896 / 2.000
   * - bench, workload / hot bank (same patched bench, sign-off's simulator)
     - 4.925 / 1.496
     - 4.943 / 2.000
   * - frozen: cells added, removed, resized, moved; nets rerouted
     -
     - 202, 24, 0, 0; 316 (178 new cells; the 24 removed are renamed flops
       in their places)
   * - synthesized cells; final cells
     - 43,544; 53,776
     - 43,568; 53,954
   * - setup, func SS
     - +16.36 ps
     - +16.36 ps
   * - hold, FF; SS
     - +6.8 ps; +21.5 ps
     - +6.8 ps; +21.5 ps
   * - clock slew, sign-off / own check over all tree pins
     - 23.3 ps / 38.8 ps
     - 23.4 ps / 38.8 ps
   * - ``clk`` insertion and skew at SS
     - 258 ps, 23.6 ps
     - 258 ps, 23.6 ps
   * - power on the workload
     - 39.846 mW
     - 39.867 mW
   * - static IR drop
     - 0.667% (4.67 mV)
     - 0.668% (4.68 mV)
   * - mutants, all / control
     - 27 of 30 / 15 of 20
     - 28 of 30 / 17 of 20 (the ECO's own draw)

The new paths of the credit counters have at least 32 ps of setup slack at
SS in the flow's timing, and the worst path of the block is the counter
macros' add-and-bypass loop, as before. Power rises by 0.02 mW with the
fifth-bit flops and the queue entries in use.

Release runs (r17)
------------------

``signoff run signoff/iocaste_mra.toml --release`` and ``signoff run
signoff/iocaste_mra_lane_credits.toml --release``, side by side at 6 jobs
each, on the release commit ``eff719c`` with r16's build (35 and 37 minutes)::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS iocaste_mra: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS iocaste_mra_lane_credits: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record checks compared every recorded figure with r16's. ``.ci/run`` on a
clean clone of ``8b462c1`` with an empty HOME exited 0 in 16.4 minutes, the
ECO's lock, design and bench checks included.
