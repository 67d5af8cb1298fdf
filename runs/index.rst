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
   * - r07ref release 1.0 rebuilt
     - ``42ce395``
     - final layout, sign-off power
     - +6.2 (flow)
     - 0
     - +7.1 (flow)
     - 0
     - 0
     - 58,709 + 5,067 taps (9,733)
     - ``r07_gating.rst``
   * - r07a first gated layout
     - gated RTL before ``cfa4d55``
     - final layout
     - +10.0 (flow)
     - 0
     - +9.1 (flow)
     - 0
     - 0
     - 53,113 + 5,067 taps (9,227)
     - ``r07_gating.rst``
   * - r07b gate copies
     - gated RTL before ``cfa4d55``
     - final layout, sign-off slack, electrical and power
     - +13.5
     - 0
     - +7.4
     - 0
     - 0
     - 53,104 + 5,067 taps (9,256)
     - ``r07_gating.rst``
   * - r07c slew repair after the gates move
     - ``de14aef``
     - final layout, own checks
     - +5.2 (flow)
     - 0
     - +6.8 (flow)
     - 0
     - 0
     - 53,730 + 5,067 taps (9,272)
     - ``r07_gating.rst``
   * - r08 gated sign-off
     - ``c738b72``
     - signoff, SIGNOFF OPEN (mutants)
     - +10.2
     - 0
     - +6.6
     - 0
     - 0
     - 53,730 + 5,067 taps (9,272)
     - ``r08_pins.rst``
   * - r09 release 1.1 sign-off
     - ``8b00abf``
     - signoff, SIGNOFF OPEN (mutants)
     - +16.4
     - 0
     - +6.8
     - 0
     - 0
     - 53,776 + 5,067 taps (9,319)
     - ``r09_release_1_1.rst``
   * - r10 release 1.1
     - ``60a35c2``
     - signoff --release, SIGNOFF FAIL (mutants)
     - +16.4
     - 0
     - +6.8
     - 0
     - 0
     - 53,776 + 5,067 taps (9,319)
     - ``r10_release.rst``
   * - r11 rebuild of release 1.1
     - ``8bb1faf``
     - signoff, SIGNOFF OPEN (mutants)
     - +16.4
     - 0
     - +6.8
     - 0
     - 0
     - 53,776 + 5,067 taps (9,319)
     - ``r13_release_1_2.rst``
   * - r12 queue tests and proof
     - ``ae05af0`` to ``dc3625f``
     - bench, coverage, mutants; queue proof
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``r12_queue_tests.rst``
   * - r13 release 1.2 sign-off
     - ``5d2f37f``
     - signoff, SIGNOFF PASS
     - +16.4
     - 0
     - +6.8
     - 0
     - 0
     - 53,776 + 5,067 taps (9,319)
     - ``r13_release_1_2.rst``
   * - r14 release 1.2
     - ``2b3029d``
     - signoff --release, SIGNOFF PASS
     - +16.4
     - 0
     - +6.8
     - 0
     - 0
     - 53,776 + 5,067 taps (9,319)
     - ``r14_release.rst``
   * - r15a ECO, first edit
     - ``38d6c69``, working copy
     - ECO stage
     - -140.9 (flow)
     - -896 (flow)
     - +6.9 (flow)
     - 0
     - 0
     - 53,928 + 5,067 taps (9,336)
     - ``r15_lane_credits.rst``
   * - r15 lane credits ECO
     - ``b2b6828`` to ``dbceed9``
     - ECO stage, sign-off by parts
     - +9.7 (flow), +16.4
     - 0
     - +6.8
     - 0
     - 0
     - 53,954 + 5,067 taps (9,339)
     - ``r15_lane_credits.rst``
   * - r16 release 1.2 and 1.3 sign-off
     - ``cb97405``
     - signoff, SIGNOFF PASS for both; ECO own checks 14 of 15
     - +16.4
     - 0
     - +6.8
     - 0
     - 0
     - 53,776 and 53,954 + 5,067 taps
     - ``r16_release_1_3.rst``
   * - r17 release 1.3
     - ``eff719c``
     - signoff --release, both configurations, SIGNOFF PASS
     - +16.4
     - 0
     - +6.8
     - 0
     - 0
     - 53,954 + 5,067 taps (9,339)
     - ``r16_release_1_3.rst``
   * - r18 release 1.2 rebuilt
     - ``ec9f6ff``
     - final layout, stopped in sign-off
     - not run
     - not run
     - not run
     - 0
     - not run
     - final DEF identical to r16's
     - ``r20_release_1_4.rst``
   * - r19 release 1.4 rehearsal
     - ``4e4ab44``
     - signoff, SIGNOFF PASS for both; all own checks, status 0
     - +16.4
     - 0
     - +6.8
     - 0
     - 0
     - 53,776 and 53,954 + 5,067 taps
     - ``r20_release_1_4.rst``
   * - r20 release 1.4 sign-off
     - ``7762b9f``
     - signoff, SIGNOFF PASS for both; all own checks, status 0
     - +16.4
     - 0
     - +6.8
     - 0
     - 0
     - 53,776 and 53,954 + 5,067 taps
     - ``r20_release_1_4.rst``
   * - r21 release 1.4
     - ``ea79dc6``
     - signoff --release, both configurations, SIGNOFF PASS
     - +16.4
     - 0
     - +6.8
     - 0
     - 0
     - 53,954 + 5,067 taps (9,339)
     - ``r20_release_1_4.rst``
   * - r22 release 1.5 layout trials
     - ``c576cfe`` to ``1ab7ded``
     - final, six layouts; sign-off's structure, equiv and rtl on t3
     - +5.5 to +16.0 (flow)
     - 0
     - +5.4 to +8.0 (flow)
     - 0
     - 0
     - 54,885 to 56,496
     - ``r22_release_1_5_layout.rst``
   * - r23 release 1.5 first sign-off
     - ``1ab7ded``
     - signoff, SIGNOFF PASS; own checks
     - +7.6
     - 0
     - +6.1
     - 0
     - 0
     - 56,406 + 5,067 taps (9,410)
     - ``r24_release_1_5.rst``
   * - r24 release 1.5 sign-off
     - ``1e2b79d``
     - signoff, SIGNOFF PASS; all own checks, status 0
     - +7.6
     - 0
     - +6.1
     - 0
     - 0
     - 56,406 + 5,067 taps (9,410)
     - ``r24_release_1_5.rst``
   * - r25 release 1.5
     - ``e71f78c``
     - signoff --release, SIGNOFF PASS (record 21 of 21)
     - +7.6
     - 0
     - +6.1
     - 0
     - 0
     - 56,406 + 5,067 taps (9,410)
     - ``r24_release_1_5.rst``
   * - r26 release 1.6 ECO trials
     - ``c50ff12``
     - ECO map, route, splice; sign-off checks with ``--only``
     - +9.0 (sign-off)
     - 0
     - +6.1 (sign-off, FF)
     - 0
     - 0
     - 56,406 + 5,067 taps (9,410), 8 spares in use
     - ``r26_user_access_eco.rst``
   * - r27 release 1.6 sign-off
     - ``f61753f``
     - signoff, SIGNOFF PASS for both configurations; all own checks, status 0
     - +9.0 (ECO), +7.6 (release 1.5)
     - 0
     - +6.1
     - 0
     - 0
     - 56,406 + 5,067 taps (9,410), 8 spares in use
     - ``r27_release_1_6.rst``
   * - r28 release 1.6
     - ``d57c2f9``
     - signoff --release for both configurations, SIGNOFF PASS (record 21 of 21 each)
     - +9.0 (ECO), +7.6 (release 1.5)
     - 0
     - +6.1
     - 0
     - 0
     - 56,406 + 5,067 taps (9,410), 8 spares in use
     - ``r27_release_1_6.rst``
   * - r29 timing trial
     - ``657cdc6``
     - clock tree at 1.0 ns and at 909 ps (``make trial``)
     - +5.8 (flow, 1.0 ns), -4.8 (flow, 909 ps)
     - 0, -3.5
     - +5.5, +5.3 (flow)
     - not run
     - not run
     - 54,845 and 60,287 + 5,067 taps
     - ``r29_timing_trial.rst``
   * - r30 constraints with a period variable
     - ``657cdc6``
     - signoff of release 1.5's layout, SIGNOFF PASS; stopped in the own checks
     - +7.6
     - 0
     - +6.1
     - 0
     - 0
     - 56,406 + 5,067 taps (9,410)
     - ``r32_release_1_7.rst``
   * - r31 continuous integration alone
     - ``9b7ac23``, ``1ef6e35``
     - placement; 21.5 and 8.2 minutes
     - +21.4 (flow)
     - 0
     - not run
     - not run
     - not run
     - 51,737 + 5,067 taps
     - ``r32_release_1_7.rst``
   * - r32 release 1.7 sign-off
     - ``33862b9``
     - signoff, SIGNOFF PASS for both configurations; all own checks, status 0
     - +9.0 (ECO), +7.6 (release 1.5)
     - 0
     - +6.1
     - 0
     - 0
     - 56,406 + 5,067 taps (9,410), 8 spares in use
     - ``r32_release_1_7.rst``
   * - r33 release 1.7
     - ``5cb4510``
     - signoff --release for both configurations, SIGNOFF PASS (record 21 of 21 each)
     - +9.0 (ECO), +7.6 (release 1.5)
     - 0
     - +6.1
     - 0
     - 0
     - 56,406 + 5,067 taps (9,410), 8 spares in use
     - ``r32_release_1_7.rst``
   * - r34 release 1.8 layout trials
     - ``bc966cd``
     - final layout; sign-off's timing, electrical, crossing, layout and
       decks checks with ``--only``
     - +11.2 (flow), +16.3 (sign-off, t3)
     - 0
     - +5.6 (flow), +7.0 (sign-off, t3)
     - 0
     - 0
     - 56,594 + 5,067 taps (9,403)
     - ``r34_release_1_8_layout.rst``
   * - r35 release 1.8 sign-off
     - ``af6a3b3``
     - signoff, SIGNOFF PASS; all 23 own checks, status 0
     - +16.3
     - 0
     - +7.0
     - 0
     - 0
     - 56,594 + 5,067 taps (9,403), no spare in use
     - ``r35_release_1_8.rst``
   * - r36 release 1.8
     - ``881fb72``
     - signoff --release, stopped unfinished after 78 minutes (8 checks passed, no verdict)
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - as r35
     - ``r35_release_1_8.rst``
   * - r37 continuous integration
     - ``881fb72``
     - placement; status 0 in 32.5 minutes beside r36
     - +8.6 (flow)
     - 0
     - not run
     - not run
     - not run
     - 51,803 + 5,067 taps
     - ``r35_release_1_8.rst``
