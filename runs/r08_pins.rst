First sign-off of the gated RTL: the pins moved
===============================================

Run r08 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on commit
``c738b72``, from a clean checkout with an empty build folder, 30 minutes.
Its layout is r07c's. It gave::

    SIGNOFF OPEN iocaste_mra (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=39.849 period_ns=1 setup_slack_ns=0.010238 hold_slack_ns=0.00655 ...

and all 13 own checks passed. The open item is the control mutants bar
(run r09's record gives the survivors, which are the same).

Comparing its final DEF with release 1.0's then showed that 197 of the 296
signal pins had moved along their edges. The pin placer orders each edge's
pins by their connections, and the gated netlist connects them differently.
The edges, layers and regions of the plan still held, so the targets check
passed, but the hand-off LEF no longer had release 1.0's pins, which the
chip's floorplan is built around::

    FAIL frozen pins: 197 faults, first: ahb_haddr[0] is at 0.034 259.344 um on M6, frozen at 0.000 258.944 to 0.069 258.976 on M6

(the targets check as it stands since, run on r08's final DEF). The floorplan
now sets every signal pin to its shape in release 1.0's final layout, from a
list generated from that layout, and the targets check compares every pin
with the list. Run r09 is the sign-off with the frozen pins. r08's figures
are not those of the release, and ``runs/signoff.csv`` holds r09's.
