v4: release 1.1, ``make signoff`` from a clean clone
====================================================

A fresh clone of main at commit 46c541e (the repaired RTL of c45a43c, the hand-off SDC writer of 46debcf, the
partition's restored port entries of 3b3b81d and the benches of 5dd76b3), with ``build/`` a link to an empty folder
under ``/var/cache``, built and signed off by one command::

   make signoff SIGNOFF_ARGS="-j 8 --release"

That is every level from RTL to GDS (the partition on 4 threads, the top on 8, as ``flow/*/settings.mk`` pin them),
the partition's views for the top (one corner a session), the layout pictures, ``signoff run --release`` of
``vcor_part`` and of ``vcor_top``, the feed-point check, the pin-budget ECO's two rounds on the routed top
(``make eco1``) and its picture, ``signoff run --release`` of ``vcor_top_eco1``, and the project's own checks on
sign-off's netlists and parasitics of the ECO's layout (``make check-own`` with flat hold held to +5 ps) with each
one's bad inputs (``make check-own-fail``). The release bars apply: nothing may be open. The run started at 19:32
UTC on a machine of 15 cores with nothing else of the flow running; one development sign-off of the partition ran
beside the top's route (below).

Partition
---------

The flow is deterministic at a fixed thread count: synthesis gave 31,272 cells and 4,517 registers, and every
figure of the partition's sign-off equals run r5's d21, built from the same RTL and flow. Stage times (s):
floorplan 19, scan 6, global placement 53, detailed placement 20, clock tree 110, global route 333, detailed route
and ECO 1,405, final 36; with synthesis and the three timing views, 50 minutes.

A development sign-off of the routed partition (``signoff run signoff/vcor_part.toml -j 6 --out
build/signoff_dev/vcor_part``, without the release bars) ran beside the top's global and detailed route:

.. code-block:: text

   SIGNOFF PASS vcor_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_readout_cycles=1077 bench_ingress_latency_min=5 bench_ingress_latency_max=5
            bench_snapshot_cycles=3 synth_cells=31272 die_area_um2=9343.2 cell_area_um2=4528.3
            wire_length_um=1.2511e+05 power_mw=23.588 setup_slack_ns=0.032776 hold_slack_ns=0.008814
            timed_endpoints=18308 exceptions=4
   coverage lines 100 %, branches 100 %; mutants 100 %, control 95 %; ir drop 0.1996 %; port skew 5.75 ps

The release run's own sign-off of the partition (``signoff run signoff/vcor_part.toml -j 8 --release``) gave the
same figures under the release bars:

.. code-block:: text

   SIGNOFF PASS vcor_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (release: true)
   setup +32.8 ps (func, SS, to scan_out[1]), hold +8.8 ps (func, FF), port skew 5.8 ps, clock slew 38.7 ps
   drc 36 of 100 windows, 0 judged markers; lvs, equiv, rtl, gatesim 24 of 24, bench 15 of 15
   coverage 100 % of lines and branches; mutants 30 of 30, control 19 of 20; record 18 of 18

Feed-point check
----------------

``python3 scripts/power_sources.py --check``, which ``make signoff`` runs after the partition's sign-off, failed:

.. code-block:: text

   FAIL power sources: signoff/vcor_top.toml has no sources.VDD

Since c391fc7 the feed points stand in ``signoff/vcor_top_base.toml``, which both top configurations include, and
the script still read ``signoff/vcor_top.toml``. Its bad input (``make check-power-sources-fail``) had failed for the
same missing line, so it passed without judging a moved point. 7292a61 reads the shared file, makes the bad-input
target pass only when the moved point fails for its difference, and runs it in CI. From 7292a61 on v4's floorplan:

.. code-block:: text

   PASS power sources VDD: 140 points equal the floorplan's
   PASS power sources VSS: 120 points equal the floorplan's

The failure sets ``make signoff``'s exit status to 1 in this run whatever the sign-offs give; the sign-off of the
top reads the same sources from the configuration, so its IR drop is not affected.

Top
---

Synthesis gave 37,271 cells. Stage times (s) on 8 threads: floorplan 85, scan 7, global placement 84, detailed
placement 23, clock tree 583, global route 902, detailed route with the flow's post-route ECO and its second route
11,283, final 83 (the hold swap and the GDS besides). The second route after the post-route ECO started from 11,564
violations and ended at 0 after six iterations. The flow's final report on its own extraction:

.. code-block:: text

   standard_cells 49702   cell_area_um2 7011.8   utilization_pct 62.98   slvt_pct 7.36
   func  slow setup_wns_ps 12.4 hold_wns_ps 32.1   fast setup_wns_ps 204.8 hold_wns_ps 13.4
   clock func slow latency_mean_ps 435.6 skew_ps 125.0 port_offset_ps 51.2 (data_s1[47])
   router_markers 0   antenna_violations 0   grt_overflow 0

The copies' clock balance after the tree (placement estimates, SS): u_part0 +12.8 ps, u_part1 +13.0, u_part2 +5.5,
u_part3 +13.4 against the top's port registers (window 15 ps).

``signoff run signoff/vcor_top.toml -j 8 --release``:

.. code-block:: text

   SIGNOFF FAIL vcor_top (not signed off): 30 passed; failed: clocks; not applicable: frozen, antenna, rebuilt
   figures: synth_cells=37271 placed_cells=49702 cell_area_um2=7011.8 wire_length_um=4.2624e+05 power_mw=128.77
            setup_slack_ns=0.012449 hold_slack_ns=0.013365
   clocks port_skew/func/SS   0.051173 ns (at most 0.05), data_s1[47]$_DFF_P_/CLK at 0.3844, mean 0.4356;
                              10 of 802 port registers over
   clocks port_skew/func/TT   0.031797 ns;  port_skew/func/FF 0.023726 ns;  slew/func/TT 49.153 ps (at most 60)
   slack  setup/func/SS       0.012449 ns, scan_lockup_1_2079/Q to part_data[109]$_DFF_P_/SI
   slack  hold/func/FF        0.013365 ns, data_s1[2]$_DFF_P_/QN to part_data[2]$_DFF_P_/D
   ir     drop/VDD 1.2139 %, 8.5 mV at u_part1;  drop/VSS 1.404 %, 9.83 mV at u_part3 (at most 2)
   electrical slew/func/SS    0 pins over; worst snp_data_station2[187]$_DFF_P_/D 0.3195 ns (at most 0.32)
   drc    152 of 759 windows, 0 judged markers;  lvs 7 of 7
   mutants all 26 of 30 (survivors 6, 11, 16, 23), control 18 of 20 (survivors 95, 101; 100 set aside)
   coverage lines 100 % (608 of 608), branches 99.552 % (222 of 223; not rtl/vcor_readout_marker.sv:42, else)
   faults 2 of 2;  levels: vcor_part PASS;  goals 6 of 6;  record 19 of 19

The only failure is the port-register skew at SS. The west strip's registers hang on the clock region
``clk_west`` (``flow/cts.tcl``, ``split_clock_regions``), whose root buffer ``clkbuf_west`` the tree builder drives
with no delay stage, while the north strip's branch passes four delay buffers placed to balance it against the
partitions. The tree stage's report put every port register within 30.6 ps of the mean on placement parasitics
(``4_cts_clock.txt``), global route within 31.6 ps (``5_grt_clock.txt``), and the final extraction at 51.2 ps: the
register mean fell by 29 ps from the tree stage's estimate to the routed wires (464.6 to 435.6 ps) and the earliest
port register by 46 ps (430.4 to 384.4 ps). The estimate is too slow for the short west branch by about 17 ps more
than for the rest. Release 1.0's v1 had the same cause at 48.7 ps and d20 37.2 ps; the repair is a delay on the
west branch in the tree stage, with room for that error, and it changes the top from its tree onward. The ECO's
``[frozen]`` table keeps the tree, so ``vcor_top_eco1``'s sign-off fails the same item.

Flat timing and pin budgets before the ECO
------------------------------------------

``make eco1`` starts with the flat tables of both levels on sign-off's netlists and parasitics (``scripts/
flat_timing.py``, 185,239 leaf instances, every driver annotated):

.. code-block:: text

   func  slow setup_wns_ns 0.0124 hold_wns_ns 0.0321     func  fast setup_wns_ns 0.2048 hold_wns_ns 0.0087
   shift slow setup_wns_ns 4.5124 hold_wns_ns 0.0321     shift fast setup_wns_ns 4.7050 hold_wns_ns 0.0087
   FAIL pin budget func slow u_part2 scan_in top side: input scan_in[1] takes 735.0 ps of 750 ps and leaves 15.0 ps
   FAIL pin budget func slow u_part2 scan_in top side: input scan_in[0] takes 726.8 ps of 750 ps and leaves 23.2 ps
   FAIL pin budgets: 6 failures

Flat timing closes (setup +12.4 ps, hold +8.7 ps). The six pin-budget failures are all on the top's side of
``scan_in``: u_part0 ``scan_in[0]`` (-2.4 ps), u_part1 ``scan_in[1]`` (28.2), and u_part2 ``scan_in[0]`` to
``[3]`` (12.9 to 23.2 ps); every hold budget is met (50.6 ps or more after the copy's mean clock).

Round 1 of the ECO planned 11 changes for the six pins (``7_eco_r1_plan.txt``): no buffer added, 5 repeaters
removed and 6 buffers resized, each pin then estimated at 53.8 ps or more on the top's side and 28.7 ps or more of
hold margin over its budget:

.. code-block:: text

   u_part0/scan_in[0]  top -2.4, hold 50.6   resize input5800 BUFx12f_SL                now top 63.1, hold 32.1
   u_part1/scan_in[1]  top 28.2, hold 53.6   remove scan_repeater_56533, resize input5805 BUFx2_L   now top 69.0, hold 28.7
   u_part2/scan_in[0]  top 23.2, hold 58.6   remove one repeater, resize the other BUFx12f_SL       now top 62.9, hold 47.2
   u_part2/scan_in[1]  top 15.0, hold 63.8   the same                                               now top 55.4, hold 51.7
   u_part2/scan_in[2]  top 17.5, hold 61.0   the same                                               now top 58.9, hold 47.7
   u_part2/scan_in[3]  top 12.9, hold 64.4   the same                                               now top 53.8, hold 51.6

The repair: delay stages ahead of an early clock region (dev22)
---------------------------------------------------------------

Measured on v4's databases (an OpenSTA session on each, the registers below each region's root buffer against the
mean of all 8,497 registers at SS; the tree stage's on placement parasitics, the final on the flow's extraction):

.. code-block:: text

                    4_cts (estimate)     6_final (extracted)
   west  (129+2)    -20.0 ps             -47.6 ps (earliest -50.5)
   south (197)       -4.5 ps             -30.8 ps
   north (196)      -29.7 ps             -28.4 ps

The west and south branches, which the builder drives from their root buffers without a delay stage, came out
about 27 ps faster on the routed wires than on the estimate, relative to the mean; the north branch, behind the
builder's delay buffers, did not. 084dc25 adds ``delay_clock_regions`` to the tree stage (``flow/cts.tcl``): after
the trim and the slew fix, a region whose registers' mean is more than half a delay stage (9 ps) before the mean
register clock gets a tree buffer ahead of its root buffer, until it is not. It also moves the top to 12 threads.

Development run dev22 (a clone of 084dc25's flow with v4's partition and its views, the top from synthesis to
global route on 12 threads, beside v4's ECO on 8):

.. code-block:: text

   region west  registers 130 delay_stages 0 offset_ps -13.1
   region west  registers 130 delay_stages 1 offset_ps 8.5
   region south registers 196 delay_stages 0 offset_ps -6.3
   region north registers 196 delay_stages 0 offset_ps -31.2
   region north registers 196 delay_stages 1 offset_ps -9.9
   region north registers 196 delay_stages 2 offset_ps 11.7
   after the tree: west +0.5 ps, south -5.8, north +12.9 from the mean (v4: -20.0, -4.5, -29.7)
   4_cts  port registers within 26.6 ps (v4 30.6); setup +2.9 ps, hold +12.5 ps (FF)
   5_grt  port registers within 27.7 ps (v4 31.6); setup +7.4 ps, hold +15.0 ps (FF) (v4: +1.2, +13.1)

dev22 was not routed. Whether the ingress registers keep 20 ps inside the limit on routed wires, as a 27 ps
speed-up of the west branch would give, is for the next clean-build release run to measure.

The pin-budget ECO and its sign-off
-----------------------------------

Round 1 (choose 137 s, apply with its routing 1,288 s) left one failure on the flow's extraction: u_part1
``scan_in[1]``, whose repeater round 1 had removed, keeps 24.5 ps on the top's side (the choose step had estimated
69.0 ps). Round 2 (choose 65 s, apply 1,460 s) resized that pin's port buffer ``input5805`` to BUFx12f_SL, estimated
at 76.5 ps on the top's side and 45.7 ps over its hold budget. The router ended both rounds with 0 violations.

``signoff run signoff/vcor_top_eco1.toml -j 8 --release``:

.. code-block:: text

   SIGNOFF FAIL vcor_top_eco1 (not signed off): 31 passed; failed: clocks; not applicable: antenna, rebuilt
   figures: placed_cells=49697 cell_area_um2=7010.9 power_mw=128.77 setup_slack_ns=0.012374 hold_slack_ns=0.013342
   frozen  ports, pins, pin_order, outline, clock_tree, logic: 0 changes
   goals   cells_added 0 (at most 10), cells_removed 5 (13), cells_resized 6 (19), cells_moved 0 (29),
           nets_rerouted 216 (461)
   clocks  port_skew/func/SS/clk 0.050596 ns (at most 0.05), data_s1[47]$_DFF_P_/CLK at 0.3854, mean 0.436;
           4 of 802 port registers over
   drc 152 of 759 windows, 0 judged markers; mutants 26 of 30, 18 of 20; faults 2 of 2; record 19 of 19

The ECO's figures lie inside the goals that release 1.0's two plans had set (the goals were not set again from this
top's plans, since these are smaller in every figure). The clock tree is frozen and equal to v4's, and the port
skew moved by 0.6 ps with the wires that the router moved beside the ECO's nets: it fails by 0.6 ps on the same
registers.

Own checks on the ECO's database
--------------------------------

``make check-own`` with ``CHECK_SOURCE=signoff SIGNOFF_TOP_OUT=build/signoff/vcor_top_eco1 CHECK_TAG=_eco1
FLAT_HOLD_FLOOR_NS=0.005``, on sign-off's netlists and parasitics of the partition and of the ECO's top:

.. code-block:: text

   FOUR-STATE PASS: 5596 cycles after a 8-cycle reset, 2112 result beats, 2796 snapshot beats
   PASS partition starting utilization 54.11%, target 54% within 1 point
   PASS part SLVT 2490 of 33881 cells, 7.35%;  top SLVT 3665 of 49697 cells, 7.37%, limit 32%
   PASS top outline 329.6 x 225.7 um, ratio 1.460;  vertical channel 10.044 um, middle channel 11.880 um
   flat func slow setup 0.0124 hold 0.0321   func fast setup 0.2047 hold 0.0087   (ns)
   flat shift slow setup 4.5124 hold 0.0321  shift fast setup 4.7049 hold 0.0087
   PASS flat timing: no negative setup or hold slack, hold at least 0.0050 ns in func, shift at slow, fast
   PASS pin budgets: both sides of 96 groups of four copies keep at least 30 ps, and 16 groups keep their hold
        budgets, in func, shift at slow, fast
   SCAN PASS: 4 chains, 4517 flops, 1194 cycles, 4780 bits checked, 4 capture edges     (partition)

The pin budgets hold on sign-off's files for the first time on a top built from one clean build: the closest pin
keeps 36.1 ps on the top's side (u_part0 ``scan_in``), the partition's side of every group keeps 58.3 ps or more,
and every ``scan_in`` arrives 56.5 ps or more after its copy's mean clock at FF against the 40 ps hold budget
(``doc/budgets_per_copy.rst``, written by ``scripts/budget_table.py`` from these tables). Flat hold is +8.7 ps.

The top's scan shift then passed (``SCAN PASS: 20 chains, 26391 flops, 2145 cycles, 42920 bits checked, 4 capture
edges``), and ``check-own: all 5 checks passed``.

``make check-own-fail`` (each own check on its bad input): flat, flat_hold_floor, budgets_top, budgets_partition,
budgets_hold, four_state_reset, four_state_copy, scan_cut, scan_control and targets failed as they must.
**scan_swap did not**: with flops 500 and 501 of the partition's chain 1 exchanged in a copy of the chain file,
the shift passed (``SCAN PASS: 4 chains, 4517 flops, 1194 cycles, 4780 bits checked``). This is a weakness of the
scan check, listed here and in the README: ``tb/vcor_scan_tb.sv`` compares each flop's output once, after one
random pattern has been shifted in (4,780 bits checked for 4,517 flops), and expects flop j to hold
``pattern[t - j + 1] ^ (j odd)``. Two neighbouring flops exchanged in the chain file are then told apart only when
their two pattern bits are equal, which holds for half of all pairs; the partition's new chain order (the RTL
repair added 20 flops) put flops 500 and 501 of chain 1 on a pair that the pattern cannot tell apart. This is by
reading the bench, not by a run with other patterns. A better test must also see every neighbouring pair
holding equal bits (10664d6 does so, ``runs/v5_release_1_1.rst``); the bad input stays as it is. ``make signoff`` ended with status 1 (this miss, the two
top sign-offs and the feed-point check).
