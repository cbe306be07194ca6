Runs
====

Each row is one run of the flow or of signoff that decided something. Slack is at the slow corner (SS, 0.63 V,
100 C) with 5% derates and the SRAMs' 10% derate; until the clock tree is built the clocks are ideal and the wires
are placement estimates. Area is the standard-cell area without taps. A record of each run follows the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `p1 <p1_first_placement.rst>`_
     - cee3fcb
     - vcor_part
     - detailed placement
     - +51.2
     - 0
     - +16.8
     - not routed
     - not routed
     - 4,296
   * - `p1 <p1_first_placement.rst>`_
     - cee3fcb
     - vcor_top
     - detailed placement
     - +11.8
     - 0
     - +16.3
     - not routed
     - not routed
     - 5,788
   * - `b1 <b1_bench_sticky_order.rst>`_
     - cee3fcb
     - vcor_top
     - bench
     - --
     - --
     - --
     - --
     - --
     - --
   * - `p2 <p2_broadcast_copies.rst>`_
     - fab6a5b
     - vcor_top
     - detailed placement (scratch run)
     - +21.9
     - 0
     - +16.8
     - not routed
     - not routed
     - 6,005
   * - `m1 <m1_mutants.rst>`_
     - ab21fce, d219bca
     - both
     - mutants
     - --
     - --
     - --
     - --
     - --
     - --
   * - `m2 <m2_mutants.rst>`_
     - 9fae482
     - vcor_top
     - mutants
     - --
     - --
     - --
     - --
     - --
     - --
   * - `r1 <r1_partition_routed.rst>`_
     - 363b555
     - vcor_part
     - GDS, signoff
     - +44.2
     - 0
     - +1.9 (fast)
     - 0
     - 0
     - 4,472
   * - `s1 <s1_partition_signoff.rst>`_
     - 0dfb87a
     - vcor_part
     - SIGNOFF PASS
     - +44.3
     - 0
     - +1.9
     - 0
     - 0
     - 4,472
   * - `p3 <p3_pin_budgets_placed.rst>`_
     - c44c977
     - both
     - pin budgets (placed)
     - --
     - --
     - --
     - --
     - --
     - --
   * - `c1 <c1_top_clock_tree.rst>`_
     - c44c977
     - vcor_top
     - global route
     - +1.3
     - 0
     - +7.9 (fast)
     - 0
     - not routed
     - --
   * - `t1 <t1_top_first_signoff.rst>`_
     - 71f6bea
     - vcor_top
     - signoff FAIL (ir, slew, hold, levels)
     - +53.7
     - 0
     - -0.5 (fast)
     - 0
     - 0
     - 6,945
   * - `f1 <f1_flat_routed.rst>`_
     - 71f6bea
     - both
     - flat timing, pin budgets (routed)
     - +54.3 (flat)
     - 0
     - -0.5 (fast)
     - --
     - --
     - --
   * - `s2 <s2_partition_signoff_again.rst>`_
     - 71f6bea
     - vcor_part
     - SIGNOFF PASS
     - +44.3
     - 0
     - +1.9
     - 0
     - 0
     - 4,472
   * - `r2 <r2_top_second_route.rst>`_
     - c0afe6f
     - vcor_top
     - GDS (new grid, post-route ECO)
     - +46.2
     - 0
     - -9.5
     - 0
     - 0 (router)
     - 7,005
   * - `t2 <t2_top_signoff.rst>`_
     - dcddde2
     - vcor_top
     - signoff FAIL (ir, drc, slack, slew)
     - +40.3
     - 0
     - -9.5
     - 0
     - 8 (M6.AUX.3)
     - 7,005
   * - `f2 <f2_flat_signoff.rst>`_
     - dcddde2
     - both
     - flat timing, pin budgets (signoff's files)
     - +45.9 (flat)
     - 0
     - -9.5
     - --
     - --
     - --
   * - `r3 <r3_top_hold_swap.rst>`_
     - bbf2df6
     - vcor_top
     - GDS (hold swap)
     - +46.2
     - 0
     - +1.1 (fast)
     - 0
     - 0 (router)
     - 7,005
   * - `t4 <t4_top_signoff.rst>`_
     - bbf2df6
     - vcor_top
     - signoff FAIL (ir, drc, slew)
     - +40.3
     - 0
     - +1.1 (fast)
     - 0
     - 8 (M6.AUX.3)
     - 7,005
   * - `f3 <f3_flat_after_swap.rst>`_
     - bbf2df6
     - both
     - flat timing PASS, pin budgets open
     - +45.9 (flat)
     - 0
     - +0.4 (fast)
     - --
     - --
     - --
   * - `s3 <s3_partition_closure.rst>`_
     - 1163e15, a08b516
     - vcor_part
     - signoff PASS
     - +36.7
     - 0
     - +9.3 (fast)
     - 0
     - 0
     - 4,480
   * - `r4 <r4_top_closure_route.rst>`_
     - 01e1742, cb2fa66
     - vcor_top
     - GDS (flow's extraction)
     - +24.3
     - 0
     - +10.2 (fast)
     - 0
     - 0 (router)
     - 7,004
   * - `t5 <t7_top_signoff_pass.rst>`_
     - cb2fa66
     - vcor_top
     - signoff, stopped after electrical (3 slew misses)
     - +24.3
     - 0
     - --
     - --
     - --
     - --
   * - `t7 <t7_top_signoff_pass.rst>`_
     - cb2fa66
     - vcor_top
     - signoff PASS
     - +23.8
     - 0
     - +10.2 (fast)
     - 0
     - 0
     - 7,003
   * - `f4 <f4_closure_own_checks.rst>`_
     - cb2fa66
     - both
     - flat timing PASS, scan, targets, four-state, hand-off PASS; pin budgets open (scan_in)
     - +27.3 (flat)
     - 0
     - +9.3 (fast)
     - --
     - --
     - --
   * - `v1 <v1_release.rst>`_
     - 3de7e31
     - vcor_top
     - flow to GDS from an empty build; final report setup -12.5 ps (SS), so not signed off
     - -12.5
     - -338.7
     - +12.7 (fast)
     - 0
     - 0
     - 6,987
   * - `v1 <v1_release.rst>`_
     - 3de7e31
     - vcor_part
     - flow from an empty build; signoff PASS under the release bars (29 checks)
     - +36.7
     - 0
     - +8.8 (fast)
     - 0
     - 0
     - 4,480
   * - `v1 <v1_release.rst>`_
     - 44b1717
     - vcor_top
     - swap stage with setup swaps, then signoff PASS under the release bars (30 checks); release 1.0
     - +14.9
     - 0
     - +12.7 (fast)
     - 0
     - 0
     - 6,987
   * - `v1 <v1_release.rst>`_
     - 44b1717
     - both
     - own checks: flat timing PASS; pin budgets open (scan_in, one scan_out)
     - +14.9 (flat)
     - 0
     - +8.8 (fast)
     - --
     - --
     - --
   * - `m3 <m3_unit_benches.rst>`_
     - c391fc7
     - units
     - unit benches of the marker and scale units on the RTL; mutants 6 and 16 fail them as patches; faults check 2 of 2
     - --
     - --
     - --
     - --
     - --
     - --
   * - `e1 <e1_pin_budget_eco.rst>`_
     - f13846f
     - both
     - pin-budget ECO trials: choose step on the placed top, apply step on the routed partition (0 markers, frozen PASS)
     - --
     - --
     - --
     - --
     - 0
     - --
   * - `v2 <e1_pin_budget_eco.rst>`_
     - 87ff15c
     - vcor_part
     - release 1.0's flow from an empty build by one make signoff; signoff PASS under the release bars (29 checks)
     - +36.7
     - 0
     - +8.8 (fast)
     - 0
     - 0
     - 4,480
   * - `v2 <e1_pin_budget_eco.rst>`_
     - 87ff15c
     - vcor_top
     - the same make; signoff PASS under the release bars (30 checks); own checks as in v1 (pin budgets 17 failures)
     - +14.9
     - 0
     - +12.7 (fast)
     - 0
     - 0
     - 6,987
   * - `e1 <e1_pin_budget_eco.rst>`_
     - 8549217
     - vcor_top
     - pin-budget ECO round 1 on v2's top (flow files, development run): 34 changes, 0 markers; pin budgets 2 failures on one pin; flat PASS
     - +14.9 (flat)
     - 0
     - +8.8 (fast, flat)
     - 0
     - 0
     - --
   * - `e1 <e1_pin_budget_eco.rst>`_
     - b11bcec
     - vcor_top
     - round 2 on round 1's result (not kept): 16 changes, 0 markers; pin budgets 2 failures on another pin; flat PASS
     - --
     - 0
     - +8.8 (fast, flat)
     - 0
     - 0
     - --
   * - `e1 <e1_pin_budget_eco.rst>`_
     - 57c55c1
     - vcor_top
     - fifth attempt, round 1 on v2's top (sign-off's parasitics and margins, development run): 52 changes, 0 markers; every hold budget met, 3 top sides short; flat PASS
     - +14.9 (flat)
     - 0
     - +8.8 (fast, flat)
     - 0
     - 0
     - --
   * - `e1 <e1_pin_budget_eco.rst>`_
     - 57c55c1
     - vcor_top
     - fifth attempt, round 2 on round 1's result: 5 changes, 0 markers; pin budgets PASS (flow's extraction); flat PASS
     - +14.9 (flat)
     - 0
     - +8.8 (fast, flat)
     - 0
     - 0
     - --
   * - `e1 <e1_pin_budget_eco.rst>`_
     - 57c55c1
     - vcor_top
     - signoff --record on round 2's database (copied inputs, not the release bars): SIGNOFF PASS, 31 checks; frozen goals met
     - +14.9
     - 0
     - +12.7 (fast)
     - 0
     - 0
     - --
   * - `b2 <b2_repair_benches.rst>`_
     - 2e1d739, 7a79ca5, c45a43c
     - vcor_top
     - bench: the five new tests fail on 2e1d739, short_power fails at a 1-cycle spacing on 7a79ca5, all pass on c45a43c
     - --
     - --
     - --
     - --
     - --
     - --
   * - `r5 <r5_repair_layout.rst>`_
     - 7a79ca5
     - vcor_part
     - d20: routed from an empty build, signoff PASS (29 checks, not the release bars)
     - +31.3
     - 0
     - +9.1 (fast)
     - 0
     - 0
     - 4,541
   * - `r5 <r5_repair_layout.rst>`_
     - c45a43c (bench of e6a0761)
     - vcor_part
     - d21: routed from an empty build, signoff PASS (29 checks, not the release bars), release 1.1's RTL
     - +32.8
     - 0
     - +8.8 (fast)
     - 0
     - 0
     - 4,528
   * - `v4 <v4_release_1_1.rst>`_
     - 46c541e
     - vcor_part
     - release run of 1.1 from an empty build: signoff --release PASS (29 checks), equal to d21
     - +32.8
     - 0
     - +8.8 (fast)
     - 0
     - 0
     - 4,528
   * - `v4 <v4_release_1_1.rst>`_
     - 46c541e
     - vcor_top
     - release run of 1.1: signoff --release FAIL on clocks only (port-register skew 51.2 ps at SS, limit 50); flat setup +12.4, hold +8.7; pin budgets 6 failures before the ECO
     - +12.4
     - 0
     - +13.4 (fast)
     - 0
     - 0
     - 7,012
   * - `dev22 <v4_release_1_1.rst>`_
     - 084dc25
     - vcor_top
     - region delay stages in the tree stage, 12 threads, to global route: port registers within 27.7 ps (v4: 31.6)
     - +7.4
     - 0
     - +15.0 (fast)
     - 0
     - not routed
     - --
   * - `v4 <v4_release_1_1.rst>`_
     - 46c541e
     - vcor_top_eco1
     - release run of 1.1, pin-budget ECO (11 + 1 changes): signoff --release FAIL on clocks only (50.6 ps); frozen and goals pass; own checks: flat, pin budgets (all 96 groups) and targets PASS
     - +12.4
     - 0
     - +13.3 (fast)
     - 0
     - 0
     - 7,011
   * - `v5 <v5_release_1_1.rst>`_
     - 10664d6
     - vcor_part
     - release run of 1.1 from a clean build: signoff --release PASS, 29 checks, layout byte for byte v4's
     - +32.8
     - 0
     - +8.8 (fast)
     - 0
     - 0
     - 4,528
   * - `v5 <v5_release_1_1.rst>`_
     - 10664d6
     - vcor_top
     - release run of 1.1 with the tree stage's region delay stages: signoff --release PASS, 31 checks; port-register skew 26.4 ps (v4 51.2)
     - +25.0
     - 0
     - +4.5 (fast)
     - 0
     - 0
     - 7,003
   * - `v5 <v5_release_1_1.rst>`_
     - 10664d6
     - vcor_top_eco1
     - release run of 1.1, pin-budget ECO (25 + 2 changes): signoff --release PASS, 32 checks, frozen and goals; own checks all PASS, every bad input fails
     - +25.1
     - 0
     - +6.9 (fast)
     - 0
     - 0
     - 7,001
