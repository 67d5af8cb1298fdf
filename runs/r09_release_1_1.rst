Sign-off of release 1.1, register clock gating
==============================================

Run r09 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on commit
``8b00abf``, from a clean checkout with an empty build folder. It rebuilt
every stage from synthesis to GDS, the hand-off views, the aged timing
reports, the gate timing report and the clock-net listing, ran the full
sign-off and the project's own checks, and split the power by part. It took
31 minutes. It differs from r08 in the frozen pins alone (run record r08).

What changed since r05
----------------------

Release 1.0's power on the workload was 56.2 mW, and its registers and clock
tree drew 21.5 mW of it, so release 1.1 gates the registers' clocks (plan,
Register clock gating). 8,908 of the 9,398 ``clk`` flops now sit behind 355
register gates, placed at the centre of their flops with leaf buffers and,
for four wide groups, copies. The pins are frozen at their release 1.0
places. The testbench, ports, pins, outline and
constraints are those of release 1.0.

Verdict
-------

::

    OPEN  mutants      1 of 2 items passed, 1535 s
            fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent) [open: ...]
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=39.846 period_ns=1 setup_slack_ns=0.016363 hold_slack_ns=0.006832 ...
    SIGNOFF OPEN iocaste_mra (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: lock, design, bench, coverage, gatesim, size,
equiv, rtl, structure, crossings, placement, macros, grid, routing, power,
ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions and goals (``power_mw`` 39.85 against at most 48.0,
4.925 updates per cycle, die 33,200 um2). The one open item is the control
mutants bar, listed in ``tb/pending`` (below).

All 13 own checks passed::

    check: clock slew passed      worst 38.79 ps (slow, func and shift) at u_membership.macro[1].u_sram.u_clock_gate.u_icg/GCLK
    check: clock layers passed    upper nets: M5=2510 M6=2997 M7=2454 um, below M5 only pin access (73 um)
    check: slvt share passed      10.24% is within 32%
    check: gated share passed     8908 of 9398 clk flops (94.8%) behind 353 register gates, each driving at least 8
    check: idle power passed      IDLE POWER 37.010 mW (Liberty 8.010, stated macros 29.000)
    check: targets passed         10 of 10; starting utilization 50.63% of 32652 um2, at most 52.0%; 296 signal pins at their frozen places
    check: scan shift passed      12 chains of 115 to 855 flops, 5 of odd parity, shifted through in 1710 cycles
    check: reset X netlist passed / reset X rtl passed
    check: latency rtl passed     at most 10 clk cycles (bound 12)
    check: queue bound rtl passed greatest occupancy 7 of 12
    check: own check cases passed 7 of 7 bad inputs fail their checks
    check: sim check cases passed 5 of 5

Before and after
----------------

Release 1.0's power by part comes from r07ref, its layout rebuilt, which
repeats r05's 56.18 mW exactly. Power is sign-off's, on the workload at the
typical corner, with the stated macro power added; ``make power-parts``
splits it by instance. Idle power is ``make idle-power``: the final netlist
with both clocks running and no descriptors, membership words or AHB-Lite
transfers for 2,000 ``clk`` cycles, after reset and the table writes.

.. list-table::
   :header-rows: 1

   * - figure
     - r05 (release 1.0)
     - r09 (release 1.1)
   * - power on the workload
     - 56.18 mW
     - 39.85 mW
   * - registers
     - 14.90 mW
     - 1.21 mW
   * - clock tree with gates
     - 6.52 mW
     - 3.75 mW
   * - combinational cells
     - 0.65 mW
     - 0.77 mW
   * - macros, Liberty
     - 5.12 mW
     - 5.12 mW
   * - macros, stated
     - 29.00 mW
     - 29.00 mW
   * - leakage, within the parts above
     - 3.24 mW
     - 3.28 mW
   * - idle power (Liberty part)
     - 52.13 mW (23.13)
     - 37.01 mW (8.01)
   * - synthesized cells
     - 49,669
     - 43,544
   * - final cells, taps aside; cell area
     - 58,709; 9,733 um2
     - 53,776; 9,319 um2
   * - ``clk`` flops behind register gates
     - none
     - 8,908 of 9,398 (94.8%)
   * - register gates
     - none (40 macro gates)
     - 353 on ``clk`` and 3 on ``hclk``, 9 to 96 flops, median 22; 4
       copies; 578 leaf buffers
   * - ``clk`` mean arrival SS / TT / FF, skew
     - 243 / 179 / 143 ps, 18.2 ps
     - 258 / 191 / 154 ps, 23.6 ps
   * - ``hclk`` mean arrival SS / TT / FF
     - 92 / 68 / 54 ps
     - 140 / 103 / 82 ps
   * - setup, func SS; shift SS
     - +11.9 ps; +756 ps
     - +16.4 ps; +820 ps
   * - hold, FF and SS
     - +7.2 ps and +23.3 ps
     - +6.8 ps and +21.5 ps
   * - worst clock-tree pin slew
     - 35.3 ps
     - 38.8 ps
   * - SLVT share
     - 8.3%
     - 10.2%
   * - static IR drop
     - 0.73% (5.13 mV)
     - 0.67% (4.67 mV)
   * - bench: updates per cycle, latency
     - 4.925, 10 cycles
     - 4.925, 10 cycles
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants, all and control
     - 27 of 30, 17 of 20
     - 27 of 30, 13 of 20 (open)

The registers fell to a twelfth, since most gates stay shut in most cycles.
The tree fell by 2.8 mW, although it gained 578 leaf buffers, 353 gates and
about 15 ps of insertion: the leaf nets behind shut gates stop switching.

Estimate against measurement
----------------------------

Register power by group, r07ref against r09, with the plan's estimated
saving:

.. list-table::
   :header-rows: 1

   * - group
     - flops
     - release 1.0
     - release 1.1
     - saving
     - estimated saving
   * - bank queues
     - 4,576
     - 7.80 mW
     - 0.57 mW
     - 7.23 mW
     - 5.1 mW
   * - bank pipelines
     - 1,200
     - 1.55 mW
     - 0.09 mW
     - 1.46 mW
     - 1.1 mW
   * - counter read-back words
     - 520
     - 0.81 mW
     - 0.02 mW
     - 0.79 mW
     - 0.6 mW
   * - walker
     - 1,493
     - 2.15 mW
     - 0.22 mW
     - 1.94 mW
     - 0.9 mW
   * - completion FIFO
     - 597
     - 0.97 mW
     - 0.05 mW
     - 0.92 mW
     - 0.6 mW
   * - AHB-Lite, lanes and the rest
     - 1,127
     - 1.61 mW
     - 0.27 mW
     - 1.34 mW
     - 0.8 mW
   * - all registers
     - 9,513
     - 14.90 mW
     - 1.21 mW
     - 13.69 mW
     - 9.1 mW

The estimate took 80% of a flop's power as clocking and shut fractions of 50
to 99%. Both were low. A flop whose clock stops draws almost nothing, and the
gates are shut in more cycles than estimated: a queue slot's deltas load
only on its pending add, and the walker's fields only on their own events.
The tree saved 2.8 mW net against the 1 mW estimated (2 mW in leaf nets less
1 mW for the gates). The block drew 39.85 mW against the 46 mW expected.

Clock gate timing
-----------------

From ``make timing-reports`` (``runs/r09_gate_timing_excerpt.txt``), at SS
in ``func``: the worst enable into a register gate comes from the port
``cmpl_ready`` into ``u_cmpl_out.entry[0].u_entry_gate`` with +77.8 ps.
That gate's clock pin sees the edge at 224.5 ps, 57.9 ps before its
registers' mean of 282.4 ps. Over all register gates the lead is 19.5 to
65.2 ps, 41.3 ps on average. Sign-off's slack check includes the gating
checks and passed in every mode and corner.

The add-and-bypass loop is still the worst path. It now ends at the gated
write data register rather than at the macro, with +16.4 ps in sign-off
against r05's +11.9 ps (into the macro's write data); into the macro it has
+17.6 ps. Gating moved the bypass register's clock: it comes through the
pipeline's data gate and one leaf buffer, at 228.2 ps, while the macro's read
clock, behind the macro's own read gate, arrives at 282.8 ps. From sign-off's
func SS setup report::

    Startpoint: bank[5].u_bank.u_pipe_0.u_sram.u_macro
    Endpoint: bank[5].u_bank.u_pipe_0.write_data_q[27]$_DFF_P_
         1   25.1139    0.0378    0.0300    0.2813 ^ bank[5].u_bank.u_pipe_0.u_sram.u_read_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_SL)
                        0.0284    0.0015    0.2828 ^ bank[5].u_bank.u_pipe_0.u_sram.u_macro/rclk (fakeregfile_128x64)
         2    3.4976    0.0083    0.2669    0.5497 ^ bank[5].u_bank.u_pipe_0.u_sram.u_macro/rdata_out[0] (fakeregfile_128x64)
                        0.0366    0.0001    1.1724 ^ bank[5].u_bank.u_pipe_0.write_data_q[27]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
         4    3.8581    0.0098    0.0155    1.2004 ^ bank[5].u_bank.u_pipe_0.u_data_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_SL)
        16    6.6161    0.0233    0.0271    1.2276 ^ bank[5].u_bank.u_pipe_0.u_data_gate.u_icg_leaf_2/Y (BUFx5_ASAP7_75t_L)
                        0.0234    0.0006    1.2282 ^ bank[5].u_bank.u_pipe_0.write_data_q[27]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                            0.0164   slack (MET)

The flow's own report gives the same loop +9.7 ps into the register and
+10.5 ps into the macro.

Mutants
-------

The gated RTL gives a new draw. The bench catches 27 of 30 in all (90%,
bar 85%) and 13 of 20 in control logic (65%, bar 70%). The survivors and the
scenario that was tried for each:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why the locked bench does not catch it
   * - 2
     - the queue's ``filled`` of slot 7 stuck at 0 in the age update, bank 7
     - acts only through slot 7, which no run fills (as r05's #19 and #26)
   * - 29
     - slot 7's pending-add select stuck at 1 in port 0's sum, bank 0
     - acts only through slot 7 in the same way
   * - 90 (control)
     - slot 7's delta gate held open, bank 5
     - the slot's deltas take port 1's sum every cycle, which shows only
       while slot 7 holds an entry; no run fills it
   * - 97 (control)
     - ``filled`` of slot 4 inverted in the age update, bank 3
     - as r05's #97: a read would pass an older update of its row in slot
       4, which needs an update to wait about 11 cycles behind the read,
       while a hot macro's queue never holds more than 6 lane entries
   * - 98 (control)
     - ``fill_ahb`` of slot 6 stuck at 0 in the row load, bank 4
     - as r05's #98: it needs a read in slot 6, and the highest slot a read
       reaches is 5
   * - 27
     - ``~|issue_read`` inverted in ``read_queued_q``, bank 1
     - as r05's #25: ``read_queued_q`` matters only while the read's request
       is up, which ends in the cycle after the read is taken; no reachable
       state that differs was found by reading the RTL, but none was proved
   * - 99 (control)
     - the pending-target term inverted in port 0's add gate, bank 1
     - the target is kept after an update and adds again, but only into the
       slot it named, which has issued by then; it shows only when the other
       port or a read fills that slot again while port 0 stays idle, which
       the runs do not arrange
   * - 102, 107, 108 (control)
     - a gate enable stuck at 1 (group table read data, chunk read data,
       an AHB-Lite staging word)
     - the register then loads more often, but no output reads it outside
       its valid load; sign-off's equivalence proof for such a mutant did
       not finish in its time on this design

The survivors are those of r08, number for number. The testbench is held
at release 1.0, so no test was added, and the control bar stands in
``tb/pending`` with this cause.

What was not run
----------------

- ``--release`` was run separately on the release commit (run r10).
- The crossing check searched ``func`` mode only, as in release 1.0.
- The macros have typical views only, so their timing, power and the IR
  drop are estimates. Glitch power is left out, since activity comes from a
  run without cell delays.
- Idle power is an own measurement on 2,000 cycles of one idle pattern; it
  is not a sign-off figure.
- DRC ran the kit's deck on a sample of windows; ASAP7 has no LVS deck
  (as in release 1.0).

.. image:: layout.png
   :width: 160
