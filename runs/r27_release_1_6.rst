Release 1.6: sign-off of the user access ECO
============================================

r27: the release run
--------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on ``f61753f``, from a
clean checkout with an empty build folder, ended with status 0 after
124 minutes, the last 30 of them beside the two release runs and continuous
integration. It rebuilt release 1.5's final DEF exactly (MD5
``45e0ea30...``, as in r24), made the ECO from it (final DEF MD5
``ff86550d...``, as in r26), and gave::

    SIGNOFF PASS iocaste_mra: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS iocaste_mra_user_access: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check passed on both layouts. The record check is not applicable
in a run that records, and the rows of both configurations in
``runs/signoff.csv`` come from this run.

The ECO's frozen table::

    PASS  frozen       7 of 7 items passed
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 19

and the 19 rerouted nets are the ECO script's list (run record r26, and
``make user-access-rerouted`` below).

Sign-off's main figures, with release 1.5's (r24); setup and hold are the
worst over every corner and mode, and the macros' typical-only views make
timing, power and drop through them estimates:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (r24)
     - release 1.6 (r27)
   * - setup slack (SS, func)
     - +7.64 ps, ``memb_data[16]`` to ``u_membership.memb_ready``
     - +8.95 ps, the same path
   * - hold slack (FF, func)
     - +6.08 ps, ``u_walker.slot_ready[3]`` to ``slot_valid[3]``'s scan input
     - +6.08 ps, the same path
   * - power on the workload (TT)
     - 40.363 mW
     - 40.364 mW
   * - static drop, worst rail
     - 0.67% (4.66 mV)
     - 0.67% (4.66 mV)
   * - DRC; LVS
     - 0 judged markers; pass
     - 0 judged markers; pass
   * - wire length; vias
     - 452,171 um; 650,237
     - 452,386 um; 650,377
   * - clock nets above the leaf level
     - M5 to M7 apart from pin access
     - the same listing, line for line
   * - clock-tree pin slew (own check, SS)
     - 38.66 ps
     - 38.66 ps
   * - cells; cell area
     - 56,406; 9,410 um2
     - 56,406; 9,410 um2
   * - synthesized reference cells
     - 43,568
     - 43,669 (the patched RTL)
   * - mutants, all; control
     - 29 of 30; 17 of 20
     - 29 of 30; 17 of 20
   * - lines; branches covered
     - 100%; 212 of 212
     - 100% (686 of 686); 212 of 212
   * - workload; hot bank
     - 4.943; 2.000
     - 4.943; 2.000

Setup is 1.3 ps better on the same path, whose cells and wires the ECO did
not touch. Sign-off's input budget of the ``clk`` ports is referred to one
register's clock pin, which moved from
``bank[3].u_bank.u_queue.bytes_q[175]`` to
``bank[6].u_bank.u_pipe_1.write_data_q[19]``, 1.3 ps earlier in sign-off's
timing, while the mean clock arrival moved by less than 0.01 ps (run
record r26). Hold and the clock-tree slew are unchanged, so no figure is
worse than r24's. Power rose by 0.3 uW: the ECO added wires and eight
spares that switch, where release 1.5's spares were idle.

In the project's timing reports (``r27_timing_excerpt.txt``, against
``r24_timing_excerpt.txt``) the ``ahb_*`` input group's setup at SS went
from 687.5 to 635.2 ps, through the new gates on the way to ``state[0]``,
and every other group moved by at most 0.2 ps.

New paths
---------

The flow's timing of the saved ECO database (slow corner for setup, fast
for hold, ``func``) at each pin of a changed net, the worst of each
(``build/user_access/flow/eco/changed_timing.txt``)::

    net                 worst slew  setup slack  hold slack (ps)
    eco_legal                 20.8        883.4        28.7   to phase_legal D
    eco_illegal               37.8        635.6        99.6   to _78627_ B, then state[0]
    eco_permitted             18.9        703.7        28.7
    eco_user_allowed          29.6        784.5        28.7
    eco_low_word_bits         26.8        784.5        35.8
    ahb_hprot[1]              24.4        703.7        78.0   port to g11's buffer
    eco_hprot1                52.4        703.7        78.0   g11 to g17, 54 um
    eco_hprot1_1              53.6        703.7        78.0   g17 to g23, 54 um
    eco_hprot1_2              32.0        703.7        78.0   g23 to g26's OR2, 27 um
    net96693                  54.4        675.9        14.9   hwrite's buffered net, with the AOI22's inputs

Own checks of the ECO
---------------------

Every own check passed on the ECO's layout, with the patched bench where
they run it::

    pass  clock slew        every clock tree pin within 40 ps in 6 corners and modes (worst 38.66 ps, SS)
    pass  clock layers      every net above the leaf level keeps below M5 only to reach its pins
    pass  slvt share        9.55% is within 32%
    pass  gated share       8908 of 9524 clk flops behind 353 register gates
    pass  idle power        37.542 mW (Liberty 8.542, stated macros 29.000)
    pass  targets           10 passed, 0 failed
    pass  spares            60 groups, 1113 spare cells, row reach 13.770 of 20 um, 8 spares in use,
                            free spares' kind reach 36.234 um (buf), not bounded
    pass  spare cases       21 cases each fail with their own reason
    pass  fill              45462 decaps over 11766.7 um2 and 29816 single-site fillers
    pass  fill cases        4 cases each fail with their own reason
    pass  scan shift        12 chains of 117 to 866 flops, shifted through in 1732 cycles
    pass  reset X netlist   no unknown control output after the resets
    pass  reset X rtl       the same on the patched RTL
    pass  latency rtl       at most 10 clk cycles (bound 12)
    pass  queue bound rtl   every run of the patched bench kept its bank queues within bounds
    pass  gated clocks rtl  392 clock gates matched their load conditions in every cycle of 12 runs
    pass  queue proof       banks 0 to 7, 72 runs in 254 s
    pass  own check cases   13 passed, 0 failed
    pass  sim check cases   the bad inputs on the patched RTL and bench, each failing its check

The power split of the ECO is release 1.5's to the microwatt (registers
1.367, clock tree 4.218, combinational 0.658, macros 5.120 and the stated
29.000 mW, 40.364 mW in all).

The check of the rerouted nets came into ``make user-access-signoff``
after ``f61753f``, so r27 did not run it. Run on r27's build from the
release commit, it gave::

    PASS rerouted nets: 19 nets changed, each in the list of 19, 57447 kept line for line, sign-off's figure 19
      short list fails as it should: rerouted nets: 1 nets changed that the list does not name: _44983_
      long list fails as it should: rerouted nets: 1 listed nets are unchanged: no_such_net

The six term cases (``make user-access-term-cases``) also came later and
run in continuous integration, where they pass.

Not run: a DRC of the whole die (sign-off's deck ran on 74 of its 369
windows), a dynamic drop analysis, and the directed user cases one by one
on release 1.5's RTL (design review P4).

r28: the release bars
---------------------

``signoff run signoff/iocaste_mra.toml --release -j 6`` and the same for
``signoff/iocaste_mra_user_access.toml``, side by side on the release
commit ``d57c2f9`` with r27's build, took 47 and 59 minutes::

    SIGNOFF PASS iocaste_mra: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS iocaste_mra_user_access: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed 21 of 21 figures for each against r27's.
Continuous integration (``.ci/run`` on a clean clone with an empty home
folder) exited 0 on ``94a5f64`` in 21.3 minutes, beside r27, with the ECO's
bench check and five of the six term cases, and on ``d57c2f9`` in 31.1
minutes, beside the two release runs, with all six.
