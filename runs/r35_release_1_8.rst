Release 1.8: sign-off of the new layout
=======================================

Runs r35 to r37 sign off release 1.8, laid out anew from RTL (run r34),
and time continuous integration on it.

The bench in sign-off's simulator
---------------------------------

Continuous integration on ``cb55707`` (run r34) failed in sign-off's
bench, where two runs that pass in the project's simulator failed::

    fail run/test=reset_fabric: %Error: .../verilated_timing.cpp:76: ... Missed a time slot?
    fail run/test=reset_snapshot: ERROR reset_snapshot cycle 554: STREAM RESET FAIL:
      desc_ready not low at clk edge 3 after rst_n rose, where it rises at edge 3

Sign-off's simulator takes ``$realtime`` in whole nanoseconds where it is a
factor of a product, so the bench placed its falls of ``hresetn`` around a
data phase's last edge up to 0.877 ns early, and one fall came out in the
past, which that simulator's queue cannot take. The bench now reads the
time into a variable before scaling it, and a delay computed negative
stops the run with its cause. In ``reset_snapshot``, and in three more
places, a reset fell or rose on a clock edge, where the order of two
processes in one time step decided the stream check's edge count. Those
resets now stay 20 ps from every edge, and a guard fails any reset change
in the time step of a clock edge.

The workload's stimulus
-----------------------

A first run of sign-off's bench, coverage and mutants on the fixed bench
passed all three, but gave a workload figure of 4.894 updates per cycle
against the goal of 4.925 (4.917 in the project's simulator, where release
1.7 gave 4.928). The set-up's 2,048 CLEAR_LOW reads take 9 us longer, since
a request now falls two ``hclk`` edges after its data phase, and the
group lists and descriptors that the bench drew from its one random stream
after them changed. The workload now draws them from a stream of its own
(design review F9). On that stimulus both RTLs count the same copies:

.. list-table::
   :header-rows: 1

   * - RTL and bench
     - sign-off's simulator
     - project's simulator
   * - release 1.7 (``92936c5`` with the same stimulus change)
     - 4.904
     - 4.904
   * - release 1.8
     - 4.904
     - 4.904

The goal is now 4.904, no loss against the release before on the same
stimulus. The requirement of 4.0 stands.

r35: make signoff from a clean checkout
---------------------------------------

``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` on ``af6a3b3``, from a
clean checkout with an empty build folder. It rebuilt r34's final DEF byte
for byte (MD5 ``d5365809...``) and gave::

    SIGNOFF PASS iocaste_mra: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_updates_per_cycle=4.904 bench_hot_bank_updates_per_cycle=2 synth_cells=43939
      power_mw=39.88 setup_slack_ns=0.0163 hold_slack_ns=0.00698 wire_length_um=4.4897e+05

The run ended with status 0 after 90 minutes. All 23 own checks passed,
among them the bench at the four periods (48 runs), the bench with a late
acknowledge, the queue proof on all eight banks, and the bad-input cases
of the simulation checks (1,468 s), the reset checks, the privilege term
and the directed user cases::

    pass  bench periods rtl          38 s  check-bench-periods: BENCH PASS in all 48 runs, at clk periods 0.80 0.91 1.0 1.24 ns
    pass  late sync rtl               8 s  check-late-sync: LATE SYNC PASS in 4 runs at 1.0 ns with u_ahb.u_acknowledge_to_fabric one hclk edge late
    pass  sim check cases          1468 s  check-sim-cases: CASES PASS: the cases of check-period-cases, ... each failed its check
    24 passed, 0 failed
    exit 0

.. list-table::
   :header-rows: 1

   * - figure
     - r27 (release 1.6)
     - r35 (release 1.8)
   * - setup, SS func
     - +8.95 ps
     - +16.3 ps, ``bank[2]``'s counter macro read data to its write data
       register
   * - hold, FF
     - +6.08 ps
     - +6.98 ps, ``ahb_hwdata[0]`` to ``req_wdata[0]``
   * - data slew, worst
     - 54.4 ps
     - 73.1 ps (``_59919_/A``, SS); the flow reports 75.3 ps on three pins
       of one net (r34)
   * - clock-tree pin slew
     - 38.66 ps
     - 38.56 ps
   * - power
     - 40.364 mW
     - 39.880 mW
   * - IR drop, worst rail
     - 0.67%
     - 0.66% (VSS, 4.63 mV)
   * - coverage, lines and branches
     - 686, 212, all
     - 695, 217, all
   * - mutants
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20 (survivors 26, 102, 106, 107)
   * - wire length
     - 452,386 um
     - 448,974 um
   * - register gates
     - 353
     - 361 of 9 to 96 flops, 93.6% of the ``clk`` flops
   * - spare reach, row and kind
     - 13.8 and 27.2 um
     - 13.8 and 27.2 um, none in use

The record check wrote 19 figures to ``runs/signoff.csv``. The rows of
release 1.6's ECO configuration leave the file with it.

r36: the release bars, not finished
-----------------------------------

``signoff run signoff/iocaste_mra.toml --release -j 4`` on ``881fb72``,
the commit with r35's record, on r35's build, started when r35's sign-off
had finished and its own checks were running, then ran beside continuous
integration. After 78 minutes it had printed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 35 s
    PASS  size         2 of 2 items passed, 44 s
    PASS  structure    7 of 7 items passed, 52 s
    PASS  grid         7 of 7 items passed, 70 s
    PASS  design       14 of 14 items passed, 86 s
    PASS  equiv        6 of 6 items passed, 212 s
    PASS  lvs          7 of 7 items passed, 234 s

with six of the bench's runs done. It was stopped there, so that the
release lands between runs, and gave no verdict. Its checks are those of
r35, which passed them all; the release bars themselves (nothing open, the
record check against ``runs/signoff.csv``) were not run.

r37: continuous integration
---------------------------

``.ci/run`` from a clean clone of ``881fb72`` with an empty HOME exited
with status 0 after 32.5 minutes. It ran beside the release run of r36,
with ``CI_SIGNOFF_JOBS=7`` so that the machine's 15 cores were not
oversubscribed by more than the release run's four, and its longest step
was sign-off's bench, coverage and mutants::

    PASS  bench        16 of 16 items passed, 1159 s
    PASS  mutants      2 of 2 items passed, 1554 s
    PASS  coverage     3 of 3 items passed, 1951 s

Its time with nothing else running was not measured. An earlier run on
``cb55707``, whose bench failed in sign-off's simulator and so stopped
early, took 16.4 minutes with ten cores for that step.
