First routed layout
===================

The placed block of r02 went through the clock tree, routing, the ECO stage
and the GDS merge, and sign-off ran on it in full (run r03, flow at commit
``de36dc7``, RTL as at ``70ec57b``).

Placed cells
------------

r02 placed 68,092 cells, about 19,000 over the synthesized netlist. The
repair log showed where they went: 13,245 buffers for the 75 ps slew limit,
mostly on scan-flop outputs, since the ASAP7 scan flop has only a QN output
of small drive, and 1,024 tie cells, one for each write-mask pin of the
counter macros. We changed three things before the clock tree.

- Drivers within 80% of the slew limit are up-sized before any buffer is
  added. 20,877 cells were up-sized, and slew repair then added 5,682
  buffers.
- Setup repair gives spare slack back as area, and after the tree it only
  resizes. With buffering allowed there it had added about 9,300 buffers for
  three failing paths.
- One tie cell per counter macro drives its 64 write-mask pins, and repair
  leaves those nets alone.

.. list-table::
   :header-rows: 1

   * - figure
     - r02
     - r03
   * - placed cells at placement
     - 68,092
     - 55,308
   * - setup WNS at placement, ideal clock (ps)
     - +41
     - +10
   * - final cells
     - not routed
     - 58,664

Routing
-------

The router first found no access point for 3,924 macro pins, which lay off
the routing tracks. The floorplan now places each macro with
``place_macro``, which puts it on the track grid. Global routing ended with
no overflow; the tightest gcell, at (45.6, 218.9) um, was at 117% and 0.6%
of the die was above 100%. Short clock nets above the leaf level had gone to
M3, so each such net is now held to M5 to M7.

After detailed routing and extraction, hold was -0.6 ps at the fast corner
and 294 nets broke the slew limit. The ECO stage on the routed database
repaired both, adding 694 cells and rerouting 162 nets.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup WNS (ps)
     - hold WNS (ps)
     - DRC
   * - clock tree
     - 57,970
     - +2.1
     - +5.0
     -
   * - global route
     - 57,970
     - +1.0
     - +3.1
     -
   * - detailed route, extracted
     - 57,970
     - +3.2
     - -0.6
     - 0
   * - ECO
     - 58,664
     - +11.0
     - +7.3
     - 0

Sign-off
--------

The full run passed every layout, timing and decks check. It failed three
configuration items, which followed in commit ``70ec57b``.

::

    FAIL structure   49 unread inputs not listed under [[allow]] what = "unread_input"
    FAIL crossings   89 crossings with no [[crossing]] entry
    ERROR record     runs/signoff.csv has no row for iocaste_mra

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS
     - +13.6 ps
   * - hold slack, func, FF
     - +7.7 ps
   * - clock skew, latency
     - 20.6 ps, 230 ps
   * - clock slew at typical (sign-off)
     - 23.6 ps
   * - clock slew at every tree pin, all corners and modes (own check)
     - 37.0 ps worst, at SS in func
   * - power on the workload
     - 55.6 mW (34.2 mW of it macros)
   * - static IR drop
     - 0.72%
   * - router and DRC violations
     - 0, 0
   * - utilization
     - 58.9%

The whole ``make signoff`` from a clean tree took 19 minutes on eight
threads.
