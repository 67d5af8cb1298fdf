Queue depth from the first synthesis
====================================

The first synthesis and placement ran at the planned ``QUEUE_DEPTH`` of 16,
with the whole RTL at full size and the 24 macros placed on the designed
floorplan.

.. list-table::
   :header-rows: 1

   * - figure
     - depth 16 (r01)
     - depth 12 (r02)
   * - synthesized cells
     - not kept
     - 49,414
   * - placed cells, taps aside
     - 76,885
     - 68,092
   * - flip-flops
     - 11,219
     - 9,547
   * - standard cell area (um2)
     - 11,333
     - 9,624
   * - setup WNS at placement (ps)
     - +39
     - +41
   * - workload updates per cycle
     - 4.6 to 5.1
     - 4.6 to 5.1 (seeds 1 to 3), 5.101 in the sign-off run

The banks dominate. One bank came to 6,053 cells at depth 16 and 4,875 at
depth 12, about 290 cells per queue entry, against the plan's estimate of
1,900 for the whole block per step. At depth 16 the placed count was 77,000,
so the plan's rule applies: depth 12, the smallest that the credit loop
allows, is taken, and the planned size is corrected instead of cutting
function. The workload still sustains more than 4.0 updates per cycle at
depth 12.

Placement adds about 19,000 cells to the synthesized netlist. About 12,000
are buffers that repair inserts for the 75 ps slew limit at the slow corner,
mostly on scan-flop outputs (the ASAP7 scan flop has only QN), and 1,024 are
tie cells for the counter macros' write masks. Those are the next place to
look for cells.

Not run here: clock tree, routing, hold and sign-off timing. Setup slack is
with ideal clocks, derates and uncertainty in.
