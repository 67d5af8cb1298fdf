Runs
====

Each row is one run of the flow or of sign-off. Slack is in ps at the slow
corner in ``func`` mode unless noted. A record under this folder explains
each run that decided something.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - DRC
     - cells (area um2)
     - record
   * - r01 depth 16
     - before ``f6211a9``
     - placement
     - +39
     - 0
     - not run
     - not run
     - not run
     - 76,885 + 5,306 taps (11,333)
     - ``r01_queue_depth.rst``
   * - r02 depth 12
     - ``b1fd894``
     - placement
     - +41
     - 0
     - not run
     - not run
     - not run
     - 68,092 + 5,070 taps (9,624)
     - ``r01_queue_depth.rst``
   * - r03 first layout
     - ``de36dc7``
     - signoff
     - +13.6
     - 0
     - +7.7
     - 0
     - 0
     - 58,664 + 5,067 taps (9,703)
     - ``r03_first_layout.rst``
   * - r04 sign-off
     - ``cd3c59a``
     - signoff, SIGNOFF PASS
     - +13.6
     - 0
     - +7.7
     - 0
     - 0
     - 58,664 + 5,067 taps (9,703)
     - ``r04_signoff_pass.rst``
