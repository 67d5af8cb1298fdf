Sign-off of release 1.2, tests for the bank queues
==================================================

Run r13 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on commit
``5d2f37f``, from a clean checkout with an empty build folder. It rebuilt
every stage from synthesis to GDS, the hand-off views, the aged timing
reports, the gate timing report and the clock-net listing, ran the full
sign-off and the project's own checks, and split the power by part. It took
33 minutes.

Release 1.2 changes only the testbench and the own checks: two bench
scenarios (run record r12) and the queue occupancy proof. The RTL,
constraints, flow, pins, outline and limits are release 1.1's. Run r11, the
same command on release 1.1's last commit ``8bb1faf`` at the start of this
work (36 minutes at 6 threads), repeated r09's layout and figures exactly
(the same final DEF), so the tools on this machine rebuild release 1.1
as it was signed.

Verdict
-------

::

    PASS  design       14 of 14 items passed, 67 s
    PASS  coverage     3 of 3 items passed, 760 s
    PASS  bench        16 of 16 items passed, 1014 s
    PASS  gatesim      24 of 24 items passed, 1385 s
    PASS  mutants      2 of 2 items passed, 1560 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=39.846 period_ns=1 setup_slack_ns=0.016363 hold_slack_ns=0.006832 ...
    SIGNOFF PASS iocaste_mra: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed too: lock, size, structure, crossings, placement,
lvs, rtl, grid, equiv, electrical, parasitics, slack, corners, power,
routing, ir, exceptions, clocks, constrained, sdc, macros and drc. The
figures written to ``runs/signoff.csv`` are r09's, digit for digit. The
mutants check caught 27 of 30 mutants in all and 15 of 20 in control logic,
the same as r12; gatesim ran every run, the two new scenarios included, on
the synthesized and the final netlist from three random starts and from all
ones. The twelve bench runs took 13.2 s together.

All 15 own checks passed::

    pass  clock slew        every clock tree pin within 40 ps in 6 corners and modes
    pass  clock layers      every net above the leaf level keeps below M5 only to reach its pins
    pass  slvt share        10.24% is within 32%
    pass  gated share       8908 of 9398 clk flops (94.8%) behind 353 register gates, each driving at least 8
    pass  idle power        37.010 mW (Liberty 8.010, stated macros 29.000) over 2000 idle clk cycles
    pass  targets           10 passed, 0 failed
    pass  scan shift        12 chains of 115 to 855 flops, 5 of odd parity, shifted through in 1710 cycles
    pass  reset X netlist   no unknown control output in 400 clk and 160 hclk cycles after the resets
    pass  reset X rtl       the same on the RTL
    pass  latency rtl       at most 10 clk cycles from acceptance to the last counter write (bound 12)
    pass  queue bound rtl   every bench run kept its bank queues within bounds
    pass  queue proof       bank 0 queue holds at most 8 entries, at most 7 of them lane updates (7 steps in 41 s)
    pass  own check cases   7 passed, 0 failed
    pass  sim check cases   scan_enable_open, chain_open, cmpl_valid_no_reset, lanes_relay_stages,
                            queue_bound_six, queue_proof_total_low and queue_proof_lane_low each failed its check

Power by part (``make power-parts``) is r09's: 39.85 mW on the workload, of
which the registers draw 1.21 mW and the clock tree with its gates 3.75 mW.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - r09 (release 1.1)
     - r13 (release 1.2)
   * - verdict
     - SIGNOFF OPEN (control mutants)
     - SIGNOFF PASS
   * - mutants, all and control
     - 27 of 30, 13 of 20
     - 27 of 30, 15 of 20
   * - own checks
     - 13 passed
     - 15 passed (queue proof, and its two bad cases in the simulation
       cases)
   * - setup func SS; hold FF
     - +16.4 ps; +6.8 ps
     - +16.4 ps; +6.8 ps
   * - power on the workload
     - 39.85 mW
     - 39.85 mW
   * - final cells
     - 53,776 + 5,067 taps
     - 53,776 + 5,067 taps

What was not run
----------------

- ``--release`` was run separately on the release commit (run r14).
- The queue proof's slot report (``tests/formal/queue_proof.py --slots``)
  is not part of ``make signoff``; its results are in the record of r12.
- The crossing check searched ``func`` mode only, as in releases 1.0 and
  1.1.
