Release 1.7: the bench at other core clocks, and its sign-off
=============================================================

Release 1.7 changes the testbench, its bad inputs, the documents and the
form of the constraints, and adds the timing trial of run r29. The RTL
package gains named depths that change no netlist. These runs show that
the released layouts are rebuilt exactly and still sign off, and that the
bench runs at the four ``clk`` periods.

r30: make signoff on the constraints with a period variable
-----------------------------------------------------------

``make signoff THREADS=6`` on ``657cdc6``, from a clean checkout, the
first commit with the core clock's period as a variable of the
constraints. It rebuilt release 1.5's final DEF byte for byte (MD5
``45e0ea30...``, as r27) and gave::

    SIGNOFF PASS iocaste_mra: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run was stopped during the own checks of release 1.5's layout, to
free the machine for the bench work, so the ECO's configuration was not
run there. Release 1.5's own checks had passed up to the simulation check
cases, which were cut off.

r31: continuous integration alone
---------------------------------

``.ci/run`` from a clean clone with an empty HOME. All but the third ran
with nothing else on the machine, and the second gives the figure against
the 20-minute aim:

.. list-table::
   :header-rows: 1

   * - commit
     - make jobs, sign-off's cores
     - status
     - time
     - longest step
   * - ``9b7ac23``
     - 2, 4
     - 0
     - 1,291 s (21.5 min)
     - sign-off's bench, coverage and mutants, 1,289 s
   * - ``1ef6e35``
     - 2, 10
     - 0
     - 491 s (8.2 min)
     - sign-off's bench, coverage and mutants, 488 s
   * - ``1a042cd``
     - 2, 10
     - 0
     - 476 s (7.9 min), beside the ECO's release run of r33
     - sign-off's bench, coverage and mutants, 474 s
   * - ``c8e655e``
     - 2, 10
     - 0
     - 641 s (10.7 min), alone
     - sign-off's bench, coverage and mutants, 637 s

Sign-off's bench run of the ECO's configuration (twelve minutes) left
continuous integration for ``make signoff``, where it ran already, and the
simulator runs the patched bench's twelve runs in its place. With four
cores sign-off's bench, coverage and mutants took 21 minutes, against about
10 with all cores in release 1.6's runs, so the second run gives them ten
beside the other make job. Continuous integration now also runs the short
set at 0.910 ns and the ECO's user cases. The bench changes made after
``1ef6e35`` add a few seconds to the short set, and the last run, on the
final code and beside a release run, took 476 s.

r32: the release run
--------------------

``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` on ``33862b9``, from a
clean checkout with an empty build folder, ended with status 0 after 113 minutes, part of them beside the release
runs of r33. It rebuilt
release 1.5's synthesized netlist and word-level reference (MD5
``19f7c374...`` and ``dc3035b9...``), its final DEF (``45e0ea30...``) and
the ECO's final DEF (``ff86550d...``), each equal to run r27's, and gave::

    SIGNOFF PASS iocaste_mra: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS iocaste_mra_user_access: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check passed on release 1.5's layout: 20 checks, among them the
bench at the four periods (48 runs, 19 s) and the simulation check cases
with the period cases (794 s). Every own check passed on the ECO's layout too, with the patched bench
(20 checks), and the rerouted-net check gave "19 nets changed, each in the
list of 19, 57447 kept line for line, sign-off's figure 19", failing on the
short and the long list as it should. The ECO's frozen table shows 0 cells
added, removed, resized or moved and 19 rerouted nets, and its setup slack
is +8.95 ps, as in r27. The recorded rows of
``runs/signoff.csv`` came out equal to r27's, so the file is unchanged;
power differs from r27's only below the recorded precision.

Sign-off's figures of release 1.5's layout are r27's: setup +7.64 ps
(``memb_data[16]`` to ``memb_ready``), hold +6.08 ps at FF, power
40.363 mW, IR drop 0.67% (4.66 mV), DRC 0 judged markers, LVS pass, wire
452,171 um, coverage 100% of lines and branches, workload 4.943 updates a
cycle. One figure moved: mutants are 28 of 30 (93.3%), against 29 of 30 in
r27, with the control draw at 17 of 20 in both. The new survivor is mutant
6::

    note survivor 6 (all): rtl/mra_ahb_core.sv:307: '~taken' stuck at 0 in 'fabric_reset_seen & ~taken', in the logic of u_ahb.u_core.fabric_reset_seen

r27's bench caught the same mutant in ``reset_late_ack``. Run by hand on a
copy of the RTL with the mutant, the release 1.7 bench passes
``reset_fabric``, ``reset_snapshot``, ``reset_both`` and ``reset_late_ack``
at each of the four periods, and release 1.6's bench fails
``reset_late_ack`` with::

    ERROR reset_late_ack cycle 17392: read-and-clear behind a backlog, then write at cycle 11: the read-and-clear cut off by hresetn was not left in the snapshot, and counter 1603 holds 0000000000000000 of 00001ea580000004

The mutant forgets a fabric reset once its synchronized state falls, so
it shows only where that state falls inside the delivery window after a
take. Release 1.6's sweep released ``hresetn`` at the third ``hclk`` edge
after its fall, and release 1.7's holds it for the full minimum (design
review R6). By reasoning, not shown in a trace, the core's view of that
reset then outlasts the window. The test that should catch it is
listed in the design review (R11) and is not made in this release.

r33: the release runs
---------------------

``signoff run --release -j 6`` for each configuration, on ``5cb4510``
with r32's build, the first beside r32 and the second beside r32's last
17 minutes and the last continuous integration run::

    SIGNOFF PASS iocaste_mra: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS iocaste_mra_user_access: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed 21 of 21 figures for each against the rows of
``runs/signoff.csv``, which r32 left as r27 wrote them. ``5cb4510`` differs
from ``33862b9``, on which r32 ran, only in the README and the run records.

Not run or not shown
--------------------

- The bench at accepted periods other than the four.
- A bad input for the completion after ``hresetn`` rises, the ERROR window
  after ``rst_n`` rises, the STATUS read's sample point, the SNAPSHOT_HELD
  window and the table wait (design review R1, R3, R4).
- A test that catches mutant 6 (R11).
- Whether the fabric side can sample the core's one-cycle reset pulse of
  R10 at some phase.


