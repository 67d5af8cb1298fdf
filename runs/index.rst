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
   * - r05a S5 RTL
     - ``287ae97``
     - final layout
     - +4.7 (flow)
     - 0
     - +4.2 (flow)
     - 0
     - 0
     - 64,162 + 5,067 taps (9,644)
     - ``r05_closure.rst``
   * - r05b few-cell repair
     - ``287ae97``, repair option by hand
     - final layout
     - +6.4 (flow)
     - 0
     - +6.7 (flow)
     - 0
     - 0
     - 58,833 + 5,067 taps (9,717)
     - ``r05_closure.rst``
   * - r05c sizing-only repair
     - ``287ae97``, move list by hand
     - final layout
     - +6.2 (flow)
     - 0
     - +7.1 (flow)
     - 0
     - 0
     - 58,709 + 5,067 taps (9,733)
     - ``r05_closure.rst``
   * - r05 sign-off
     - ``d76e32d``
     - signoff, SIGNOFF PASS
     - +11.9
     - 0
     - +7.2
     - 0
     - 0
     - 58,709 + 5,067 taps (9,733)
     - ``r05_closure.rst``
   * - r06 release 1.0
     - ``42ce395``
     - signoff --release, SIGNOFF PASS
     - +11.9
     - 0
     - +7.2
     - 0
     - 0
     - 58,709 + 5,067 taps (9,733)
     - ``r06_release.rst``
