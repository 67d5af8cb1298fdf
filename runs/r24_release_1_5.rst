Release 1.5: sign-off of the layout with spares and decaps
==========================================================

Two runs of ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, each from a
clean checkout with an empty build folder, belong to release 1.5. Both
built the same final DEF (MD5 ``45e0ea30...``): the layout of trial t5 of
run r22, which the layout stages also gave at six threads.

r23: the first sign-off
-----------------------

On ``1ab7ded``, the flow of trial t5 with the first spare listing. It gave::

    SIGNOFF PASS iocaste_mra: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and every own check that it ran passed. A first attempt on ``2edcc7e``
was stopped when the disk filled (run record r22), and trial t5's changes
came in before it was run again. The spare listing then gained the
pin-face rule and more bad inputs, and the fill check was added, after a
review of the layout changes (design review S3 to S6), so r24 repeats the
run with them.

r24: the release run
--------------------

On ``1e2b79d``. It ended with status 0 after 60 minutes::

    SIGNOFF PASS iocaste_mra: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off's main figures (setup and hold are the worst over every corner and
mode; the macros' typical-only views make timing, power and drop through
them estimates):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (r20, release 1.2's layout)
     - release 1.5 (r24)
   * - setup slack (SS, func)
     - +16.36 ps
     - +7.64 ps, ``memb_data[16]`` to ``u_membership.memb_ready``
   * - hold slack (FF, func)
     - +6.83 ps
     - +6.08 ps, ``u_walker.slot_ready[3]`` to ``slot_valid[3]``'s scan input
   * - power on the workload (TT)
     - 39.85 mW (release 1.2), 39.87 mW (ECO)
     - 40.36 mW
   * - static drop, VDD; VSS
     - 0.67% worst rail
     - 0.60%; 0.67% (4.66 mV)
   * - cell area, synthesized cells
     - 9,319 um2; 43,544
     - 9,410 um2; 43,568
   * - wire length
     - 451,997 um
     - 452,171 um
   * - mutants, all; control
     - 29 of 30; 17 of 20 (ECO)
     - 29 of 30; 17 of 20
   * - lines; branches covered
     - 100%; 212 of 212
     - 100%; 212 of 212

The worst setup path carries a hold delay cell that hold repair put at
``memb_ready``'s input (HB1xp67, 30 ps at SS). The project's timing reports
(excerpt in ``r24_timing_excerpt.txt``) give the ``memb_*`` input group
6.2 ps, against 32.3 ps in release 1.3, and every other group at least
5.5 ps, the counter macros' read-modify-write path. The clock-net listing
(``r24_clock_layers_excerpt.txt``) shows every net above the leaf level on
M5 to M7 apart from pin access.

Every own check passed::

    pass  clock slew        every clock tree pin within 40 ps in 6 corners and modes (worst 38.66 ps, SS)
    pass  clock layers      every net above the leaf level keeps below M5 only to reach its pins
    pass  slvt share        9.55% is within 32%
    pass  gated share       8908 of 9524 clk flops (93.5%) behind 353 register gates, each driving at least 8
    pass  idle power        37.542 mW (Liberty 8.542, stated macros 29.000)
    pass  targets           10 passed, 0 failed
    pass  spares            60 groups (31 at pin faces), 1113 spare cells, row reach 13.770 of 20 um,
                            kind reach 27.162 um of 28 um, macro pins within 26.854 um of a pin-face group
    pass  spare cases       11 cases each fail with their own reason
    pass  fill              45462 decaps over 11766.7 um2 and 29816 single-site fillers in 22005 runs
    pass  fill cases        4 cases each fail with their own reason
    pass  scan shift        12 chains of 117 to 866 flops, 3 of odd parity, shifted through in 1732 cycles
    pass  reset X netlist   no unknown control output in 400 clk and 160 hclk cycles after the resets
    pass  reset X rtl       the same on the RTL
    pass  latency rtl       at most 10 clk cycles from acceptance to the last counter write (bound 12)
    pass  queue bound rtl   every bench run kept its bank queues within bounds
    pass  gated clocks rtl  392 clock gates matched their load conditions in every cycle of 12 runs
    pass  queue proof       banks 0 to 7: demand at most 12 with at most 11 lane entries, both reached,
                            72 runs in 225 s, slowest step 48 s (limit 200 s)
    pass  own check cases   7 passed, 0 failed
    pass  sim check cases   25 bad inputs, each failing its check

The spare listing's excerpt is ``r24_spares_excerpt.txt``. The fill check
counts the decaps on the final DEF::

    cell       flavour   count   area um2
    DECAPx10   R         27775    8909.11
    DECAPx6    R          2554     521.32
    DECAPx4    R          1712     249.61
    DECAPx2    R          3813     333.56
    DECAPx1    R          3207     187.03
    decaps, every flavour 45462   11766.70
    FILLERxp5, every flavour 29816  434.72

The decaps have no Liberty view, so sign-off's power and static drop leave
them out, and no dynamic drop was analysed.

The power split by part, in mW::

    registers                         1.367
    clock tree with gates             4.218
    combinational                     0.658
    macros (Liberty)                  5.120
    stated macro power               29.000
    total                            40.363

r25: the release bars
---------------------

``signoff run signoff/iocaste_mra.toml --release -j 8`` on the release
commit ``e71f78c``, on r24's build, took 29 minutes::

    SIGNOFF PASS iocaste_mra: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed 21 of 21 figures against r24's. Continuous
integration (``.ci/run`` on a clean clone with an empty home folder)
exited 0 on ``1ab7ded`` in 18.1 minutes and on ``e71f78c`` in 13.4 minutes.

What was not run: a metal-only fix with the spares (release 1.6), a
dynamic drop analysis, and a DRC of the whole die (sign-off's deck ran on
74 of its 369 windows).
