Sign-off after review cases S4 and S5
=====================================

Run r05 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on commit
``d76e32d``, from a clean checkout with an empty build folder. It rebuilt
every stage from synthesis to GDS, the hand-off views, the aged timing
reports and the clock-net listing, and ran the full sign-off and the
project's own checks.

What changed since r04
----------------------

- The AHB-Lite core keeps a counter read's snapshot and SNAPSHOT_HELD
  through a core reset (review case S5, the one RTL change after freeze).
  It added 10 flops.
- The locked limits now hold the planned size of 50,000 cells and the die
  area of 33,200 um2 as a goal, and the pending list is empty.
- Setup repair behind the clock tree is held to sizing and swaps.
- The bench has three more runs (``queue_order``, ``reset_late_ack``,
  ``reset_snapshot``), and the own check ``check-queue-bound`` asserts the
  bank queues' occupancy on every run.

Setup repair behind the clock tree
----------------------------------

The first layout of the new RTL (r05a, with the settings of r04) placed
55,812 cells with +23.1 ps of setup slack. Behind the tree four endpoints
missed by up to 16.5 ps (``memb_ready``), and the repair, although called
with ``-skip_buffering``, took a buffering step: it inserted 7,292 buffers,
removed 1,556 and resized 36,493 cells. The block ended with 64,162 cells,
5,500 more than r04, and with thinner slack. Two runs from the same
placement compared ways to keep the repair to sizing.

.. list-table::
   :header-rows: 1

   * - run
     - setup repair behind the tree
     - cells at the end
     - setup / hold at the flow's last report (ps)
     - SLVT
   * - r05a
     - as in r04
     - 64,162
     - +4.7 / +4.2
     - 9.9%
   * - r05b
     - only the steps that change a few cells at a time
     - 58,833
     - +6.4 / +6.7
     - 9.1%
   * - r05c
     - move list of sizing, pin swaps and threshold swaps
     - 58,709
     - +6.2 / +7.1
     - 8.3%

We took the move list of r05c, which does what ``-skip_buffering`` was meant
to do. It stands in the layout tool's hooks, and r05 repeats r05c exactly.

Sign-off
--------

Sign-off report, verdict lines::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    PASS  crossings    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  bench        16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  goals        2 of 2 items passed
    PASS  size         2 of 2 items passed
    N/A   antenna      the kit has no antenna rules
    SIGNOFF PASS iocaste_mra: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own checks::

    pass  clock slew       every clock tree pin within 40 ps in 6 corners and modes (35.3 ps worst, SS)
    pass  clock layers     every net above the leaf level keeps below M5 only to reach its pins
    pass  slvt share       8.30% is within 32%
    pass  targets          9 passed, 0 failed
    pass  scan shift       12 chains of 115 to 855 flops, 5 of odd parity, shifted through in 1710 cycles
    pass  reset X          no unknown control output in 400 clk and 160 hclk cycles after the resets
    pass  latency rtl      at most 10 clk cycles from acceptance to the last counter write (bound 12)
    pass  queue bound rtl  every bench run kept its bank queues within bounds (7 of 12 entries at most)
    pass  check cases      every own bad-input case failed its check

Worst paths
-----------

The worst ``func`` setup path at SS runs through a counter macro's
read-modify-write: from the macro's read clock, through the read data, the
36-bit add with its bypass, to the write data of the same macro.

::

    Startpoint: bank[5].u_bank.u_pipe_1.u_sram.u_macro (rclk, clk)
    Endpoint:   bank[5].u_bank.u_pipe_1.u_sram.u_macro/wdata_in[61] (wclk, clk)
    clock arrival at rclk            283.6 ps (read clock gate and its buffer)
    macro clock to rdata_out[31]     266.9 ps (typical view, derated 1.2243)
    adder and bypass, 22 stages      635.2 ps (largest: AO32x1 56.3, HB1xp67 42.0,
                                              HB1xp67 40.3, AO32x1 40.7, AO32x1 39.5)
    setup of the macro's wdata        50.0 ps, uncertainty 30.0 ps
    slack                             +6.2 ps (flow's report); +11.9 ps in sign-off

Two hold buffers (HB1xp67, 82 ps together) lie on this path. They serve the
macro's 50 ps input hold at every corner, and the path still meets setup.

The worst hold path at FF is an AHB-Lite input into its fabric register::

    Startpoint: ahb_hwdata[16] (input port, hclk, 0 ps external delay)
    Endpoint:   u_ahb.u_fabric.req_wdata[16] (hclk)
    input buffer HB1xp67             14.0 ps
    AO32x1 into D                    13.6 ps
    capture clock arrival            58.4 ps, hold uncertainty 8.0 ps, hold time 4.1 ps
    slack                            +7.3 ps (flow's report); +7.2 ps in sign-off

The full reports of every group, with the worst path of each, are built by
``make timing-reports``. ``r05_timing_excerpt.txt`` holds each group's worst
slack and the worst setup path stage by stage, and
``r05_clock_layers_excerpt.txt`` the clock-net listing's trunk, one branch and
one leaf.

Against r04
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - r04
     - r05
   * - setup slack, func, SS (ps)
     - +13.6
     - +11.9
   * - hold slack, FF / SS (ps)
     - +7.7 / +23.4
     - +7.2 / +23.3
   * - setup slack, shift, SS (ps)
     - +726
     - +756
   * - clock arrival, skew at SS (ps)
     - 230, 20.6
     - 243, 18.2
   * - worst clock-tree pin slew, all corners and modes (ps)
     - 37.0
     - 35.3
   * - synthesized cells
     - 49,242
     - 49,669
   * - cells at the end, and taps
     - 58,664 and 5,067
     - 58,709 and 5,067
   * - SLVT share
     - 7.0%
     - 8.3%
   * - power on the workload (mW)
     - 55.6
     - 56.2
   * - static IR drop
     - 0.72% (5.0 mV)
     - 0.73% (5.1 mV)
   * - updates per cycle (``workload``)
     - 4.928
     - 4.925
   * - mutants caught, all and control
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20

Mutant survivors
----------------

Six mutants survive, all in the bank queue, under the draw's new numbers
(r04's numbers in parentheses). Each was tried again from the ports with the
runs ``queue_order`` and ``reset_late_ack``.

- #97 (#97) lets a read pass an older update of its row in slot 4. The
  backlog was built on one counter macro and a read-and-clear made as soon
  as a completion of its counter was seen. For the mutant to show, the
  update would have to wait about 11 cycles behind the read: the completion
  is seen 10 cycles after the descriptor is taken, and the read needs about
  10 cycles to reach the queue, while a hot macro's queue never holds more
  than 6 lane entries. Without a completion seen first, the specification
  leaves that order open.
- #19 (#19) and #26 (#25) act only through slot 7, which no run fills.
- #98 (#98) needs a read in slot 6. The highest slot a read reached is 5.
  The own check ``check-queue-bound`` now prints the greatest occupancy of
  every run (7 of 12 at most, in ``queue_order``).
- #25 (#24) changes ``read_queued_q``, which matters only while the read's
  request is up, and that ends in the cycle after the read is taken.
  Reading the RTL, we found no reachable state in which it differs, but
  this was not proved.
- #94 (#94) changes the read's row register. The row is the same while the
  read is queued, and afterwards it only blocks merges into the other
  macro's entries, which changes timing but no count. The sweep of a
  read-and-clear followed by updates of its own row sent 48 updates behind
  a queued read.

Mutant #103 of this draw, in the AHB-Lite core's new reset wait, is caught
by ``reset_snapshot``.

Not run or estimated
--------------------

The macros have typical timing views only, so every path through them is an
estimate, and so are their power and the IR drop. The bench's queue
assertion runs on the RTL only, since the signed-off bench also runs on
netlists that have no queue to look into.
