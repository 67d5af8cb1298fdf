First layouts with register clock gating
========================================

Runs r07a to r07c took the gated RTL of release 1.1 (plan, Register clock
gating) through the flow to the final layout, with ``THREADS=8``. Each run
changed the clock-tree stage once, from what the one before showed. Run
r07ref is the reference: release 1.0 (commit ``42ce395``) rebuilt from an
empty build folder and measured with the same power and idle scripts.

.. list-table::
   :header-rows: 1

   * - run
     - clock-tree stage
     - result
   * - r07a
     - gates at the centre of their flops, leaf buffers above 20 flops or a
       24 um spread
     - clock slew 66.6 ps at the slow corner, the only pins over 40 ps are
       the snapshot gate's eight leaf buffer inputs
   * - r07b
     - as r07a, and a copy of the gate for each 60 um region of a wider
       group
     - clock slew 39.2 ps; sign-off slack passes, electrical fails on two
       gate enables (78.1 and 77.4 ps against 75 ps)
   * - r07c
     - as r07b, slew repair after the gates move, every copy at eight flops
       or more
     - all 13 own checks pass, sign-off electrical passes

Wide groups
-----------

In r07a the snapshot word of the AHB-Lite core (76 flops) came out spread
from y = 116 um to y = 265 um, since each flop sits near the read-back wires
of its banks. Its gate at the centre drove eight leaf buffers over 150 um of
wire, and even at the largest ICG the net reached 66.6 ps:

::

    func slow pins 12151 worst 66.58 ps at u_ahb.u_core.u_snapshot_gate.u_icg_leaf_7/A, 9 over 40 ps
         66.58 u_ahb.u_core.u_snapshot_gate.u_icg_leaf_7/A
         65.93 u_ahb.u_core.u_snapshot_gate.u_icg_leaf_6/A
         51.44 u_ahb.u_core.u_snapshot_gate.u_icg/GCLK

A more central gate cannot fix a net of that length, so a group spread over
more than 60 um now gets a copy of its gate for each part, on the same clock,
enable and test enable. r07b made eight copies (six in r07c, where each copy
keeps at least eight flops: r07b's copy of the AHB-Lite operation gate had
four, which the gated-share check failed).

Enables after the move
----------------------

Placement repairs slew before the gates move to the centre of their flops.
In r07b sign-off's electrical check then found two gate inputs over the 75 ps
data limit, both in the lanes' bank stage, where the move stretched the
enable and ``scan_en`` wires:

::

    fail slew/func/SS: 2 pins over; worst u_lanes.bank[7].u_stage_gate.u_icg/ENA 0.07806 ns (at most 0.075),
      u_lanes.bank[6].u_stage_gate.u_icg/SE 0.07741 ns (at most 0.075)

The clock-tree stage now repairs slew once more after the gates move, before
the tree is built, and r07c passes electrical.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r07ref (release 1.0)
     - r07b
     - r07c
   * - cells at the end, taps aside
     - 58,709
     - 53,104
     - 53,730
   * - register gates, copies, leaf buffers
     - none
     - 352, 8, 567
     - 352, 6, 569
   * - clk insertion, skew at SS (flow)
     - 243 ps, 18.2 ps (r05)
     - 284.6 ps, 18.9 ps
     - 286.1 ps, 23.8 ps
   * - worst clock-tree pin slew
     - 35.3 ps (r05)
     - 39.2 ps
     - 39.0 ps
   * - setup / hold at the flow's last report
     - +6.2 / +7.1 ps (r05c)
     - +5.3 / +7.5 ps
     - +5.2 / +6.8 ps
   * - power on the workload (sign-off)
     - 56.18 mW
     - 39.76 mW
     - see r08
   * - idle power (``make idle-power``)
     - 52.13 mW
     - not run
     - 37.19 mW

r07ref repeats r05's power exactly (56.18 mW). r07c's layout is the one that
run r08 rebuilt from a clean checkout and signed off.
