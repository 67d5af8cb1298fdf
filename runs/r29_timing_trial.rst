Release 1.7: timing trial of a faster core clock
=================================================

Run r29 is ``make trial THREADS=4`` on commit ``657cdc6``. It takes the
release 1.6 RTL through synthesis, floorplan, power grid, placement and
clock tree twice with the release flow's settings: once with ``clk`` at
the released 1,000 ps as the control, and once at 909 ps, the faster grade.
The derates, uncertainties and port budgets are the same in both runs.
The crossing and reset-synchronizer bounds of the constraints are stated
as one ``clk`` period, so they follow the period (909 ps in the grade's
run). Each run has a flow folder of its own, and no release output
changes. The control rebuilt release 1.5's synthesized netlist, placed DEF
and clock tree DEF byte for byte (placed DEF MD5 ``dc7c9203...``, clock
tree DEF ``8c81c108...``, as run r27).

The figures are the flow's own, at the slow corner in ``func`` mode with
``scan_en`` held at 0, from ``flow/trial_report.tcl`` on each stage's
database (ideal clocks after placement, the built tree after it). The
flow's slack is not sign-off's. In runs r03 and r05 the two differed by
about 10 ps after routing, on groups that lie within 60 ps of each other.
So the trial reads the difference between the columns, never the grade's
own figure. Repair also buys slack with larger and faster cells, so the
table gives the cells that repair added and resized on each group's worst
paths, and their SLVT share, next to the slack.

The groups are assigned by endpoint, or by a port startpoint, in the
order of the table. A path from a bank queue register into the bank's
pipe counts as counter read-modify-write. Every path through a counter,
chunk, group or membership macro rests on the macros' typical-only views,
so its figure is an estimate.

Both runs end without a failing endpoint after placement. After the tree
the grade has one, the membership input at -4.8 ps.

.. list-table:: Worst slack (ps) and what repair spent, after the clock tree
   :header-rows: 1

   * - group
     - 1,000 ps
     - 909 ps
     - cost
     - cells added on the worst paths (1,000/909)
     - cells resized (1,000/909)
     - SLVT share (1,000/909)
   * - counter read-modify-write (estimate)
     - +5.8
     - +0.5
     - -5.3
     - 20/74
     - 138/166
     - 82/62%
   * - bank queue merge
     - +31.3
     - +34.3
     - +3.0
     - 12/59
     - 127/114
     - 13/36%
   * - membership input
     - +26.6
     - -4.8
     - -31.4
     - 44/81
     - 59/95
     - 39/38%
   * - completion handshake
     - +34.5
     - +15.1
     - -19.4
     - 275/214
     - 107/98
     - 28/49%
   * - clock-gate enables
     - +50.4
     - +11.9
     - -38.5
     - 113/175
     - 175/194
     - 33/36%
   * - whole block
     - +5.8
     - -4.8
     - -10.6
     - 3,108/2,912 in the stage
     - 7,047/16,392 in the stage
     - 9.83/14.62%

The rows after placement, the other groups and the failing endpoints are
in ``r29_trial_table.txt``, which ``scripts/trial_table.py`` wrote. After
placement the grade's block has 57,375 logic cells against 51,737, with
an SLVT share of 12.71% against 11.05%. After the tree it has 60,287
against 54,845, and repair resized 16,392 cells against 7,047. So the
grade's slack after the tree is bought with about 5,400 more cells and
five more points of SLVT, within the 32% limit of the specification but
at a leakage cost that the trial does not measure.

The twenty worst endpoints of the grade after the tree, with their group
(the unit is the first part of the endpoint's name), logic depth and share
of wire delay, are at the end of ``r29_trial_table.txt``. None is bound by
its wires: the share is 0.5 to 1.5% inside the banks and the membership
unit, and 4 to 13% only on the completion port's paths, which cross from
the south edge. The twenty are the membership input (3), the completion
port with the two gate enables that ``cmpl_ready`` drives (9), and counter
read-modify-write paths (8, six of them through a counter macro).

Changes that the figures call for
---------------------------------

These are proposals for the faster grade, measured here and not made.
Each must recover at least its group's cost after the tree, so that the
grade keeps the release's margin, and more where sign-off's routed figure
runs below the flow's.

.. list-table::
   :header-rows: 1

   * - change
     - slack to recover
     - port timing of the specification that it moves
   * - Register ``memb_valid`` and ``memb_data`` at the port, so that
       ``memb_ready`` is decided from registered state. The worst path
       runs from ``memb_data[16]`` through 11 cells to ``memb_ready``'s
       register, behind an input budget of 500 ps that leaves 409 ps of the
       grade's period against 500.
     - 31.4 ps (4.8 ps to close)
     - ``MEMBER_STATUS_DEPTH`` rises by one, which moves a join's or
       leave's STATUS set and the STATUS clear window by one ``clk``
       cycle. If AHB membership accesses pass the same register,
       ``MEMBER_ACK_DEPTH`` and their OKAY move by one cycle too.
   * - Take the read-and-clear select out of the counter macro's write
       data path: the issue stage registers whether the entry clears, so
       the write data stage only chooses between the sum and zero. The
       worst path runs 22 cells from ``clear_q`` through the adder into
       ``wdata_in`` (estimate).
     - 5.3 ps (the grade's flow already spent SLVT on it)
     - none, if it adds no stage. With a stage in the bank pipe, the
       descriptor-to-last-write latency (10 cycles measured, against the
       fixed 12) and ``COUNTER_ACK_DEPTH`` (through ``BANK_READ_DEPTH``),
       with a counter read's OKAY, each take one ``clk`` cycle more.
   * - Take ``cmpl_ready`` off the completion buffer's clock-gate enables:
       the entries and the output register load through a data-side
       enable on ``cmpl_ready``, and their gates open on the buffer's
       occupancy alone. Place the completion unit against the south edge,
       where its pins are, since its paths carry the only wire share above
       5% among the twenty.
     - 38.5 ps on the gate enables, 19.4 ps on the handshake
     - none
