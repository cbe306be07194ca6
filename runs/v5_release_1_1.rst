v5: release 1.1, clean build with the clock-region repair
=========================================================

A fresh clone of main at commit b5f5342 (v4's design and flow, the clock-region delay stages of 084dc25, the top on
12 threads, and the port-skew row taken out of ``signoff/pending``), with ``build/`` a link to an empty folder under
``/var/cache``. At 04:01, before any check ran, the clone moved to 10664d6, which changes only the scan bench
``tb/vcor_scan_tb.sv`` and ``tb/README.rst`` (no flow or sign-off input). The run is the steps of::

   make signoff SIGNOFF_ARGS="-j 12 --release"

run by a script in the same order, with three overlaps: the partition's sign-off (``-j 3``) ran beside the top's
layout, the pin-budget ECO (``make eco1``) started once the top's sign-off had written the netlist and parasitics
that the ECO reads, and the own checks once the ECO's sign-off had written its own. Every command and every input is
that of ``make signoff``. The first script ran the partition's sign-off beside the top; at 05:33, while the
top routed, a second script took over the steps after the top's picture to add the other two overlaps. The release bars apply: nothing may be open. The run started at 03:33 UTC on a machine of
15 cores and 47 GB.

Partition
---------

Stage times (s) on 4 threads: floorplan 25, scan 8, global placement 65, detailed placement 26, clock tree 122,
global route 439, detailed route 1,624, final 43; with synthesis and the three timing views, 37 minutes. The
partition's ``6_final.def`` and ``6_final.v`` are byte for byte those of v4 (equal MD5 sums), and its sign-off gives
v4's figures:

.. code-block:: text

   SIGNOFF PASS vcor_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (release: true)
   figures: synth_cells=31272 die_area_um2=9343.2 cell_area_um2=4528.3 wire_length_um=1.2511e+05 power_mw=23.588
            setup_slack_ns=0.032776 hold_slack_ns=0.008814 timed_endpoints=18308 exceptions=4

Top
---

Synthesis gave 37,271 cells. Stage times (s) on 12 threads: floorplan 77, scan 6, global placement 108, detailed
placement 26, clock tree 829, global route 643, detailed route with the flow's post-route ECO and its second route
11,289, final 66 (hold-swap choice 85 and swap 29 besides). Up to global route every report equals development run
dev22's (same flow at the same thread count). The tree stage's region delay stages:

.. code-block:: text

   region west  registers 130 delay_stages 0 offset_ps -13.1
   region west  registers 130 delay_stages 1 offset_ps 8.5
   region south registers 196 delay_stages 0 offset_ps -6.3
   region north registers 196 delay_stages 0 offset_ps -31.2
   region north registers 196 delay_stages 1 offset_ps -9.9
   region north registers 196 delay_stages 2 offset_ps 11.7

The copies' clock balance after the tree (placement estimates, SS): u_part0 -7.0 ps, u_part1 -6.8, u_part2 +4.1,
u_part3 -6.5 against the top's port registers (window 15 ps). The flow's final report on its own extraction:

.. code-block:: text

   standard_cells 49521   cell_area_um2 7003.3   utilization_pct 62.97   slvt_pct 7.39
   func  slow setup_ps 25.0 hold_ps 22.1   fast setup_ps 225.1 hold_ps 4.6
   clock func slow latency 407.3 mean 439.6 skew 113.3 port_offset_ps 26.4 (u_power_file ratio_value[7])
   router_markers 0 after the post-route ECO's route

``signoff run signoff/vcor_top.toml -j 12 --release``:

.. code-block:: text

   SIGNOFF PASS vcor_top: 31 passed; not applicable: frozen, antenna, rebuilt   (release: true)
   figures: synth_cells=37271 cell_area_um2=7003.3 wire_length_um=4.2323e+05 power_mw=128.62
            setup_slack_ns=0.024988 hold_slack_ns=0.004538 timed_endpoints=35794 exceptions=4
   clocks port_skew/func/SS 0.026438 ns (at most 0.05), ratio_value[7] at 0.4661, mean 0.4396; 0 of 802 over
          port_skew/func/TT 0.019584 ns; port_skew/func/FF 0.022781 ns; slew/func/TT 50.72 ps (at most 60)
   slack  setup/func/SS  0.024988 ns, u_readout.power_valid to u_readout.u_fifo.entry[182]
          hold/func/FF   0.004538 ns, cfg_data[3] to u_cfg.u_skid.second[3] (the port's input delay)
          hold/func/SS   0.026956 ns;  setup/shift/SS 4.5469 ns;  output_hold/func/FF 0.037023 ns
   ir     drop/VDD 1.214 %, drop/VSS 1.404 % (at most 2)
   electrical slew/func/SS 0 pins over; worst part_data[156]/D 0.3141 ns (at most 0.32)
   drc 258 rules, 0 judged markers;  lvs 7 of 7 (0 shorts, 0 of 49,907 nets open);  routing 0 violations
   mutants all 26 of 30, control 18 of 20;  coverage lines 100 % (608), branches 99.552 % (222 of 223)
   faults 2 of 2;  goals 6 of 6;  levels: vcor_part PASS;  record 19 of 19

The port-register skew, which failed v4 at 51.2 ps, is 26.4 ps. Measured on the routed databases (an OpenSTA
session on each, the registers below each region's root buffer against the mean of all 8,497 registers at SS, on
the flow's extraction):

.. code-block:: text

                    v4 6_final    v5 first route (before the post-route ECO)
   west  (131)      -47.6 ps      -17.0 ps
   south (197)      -30.8 ps      -21.5 ps
   north (196)      -28.4 ps      +14.6 ps

Why the west and south branches came out faster than estimated, read on v4's final database: the shared trunk
that feeds them (``wire6779`` and ``clkbuf_leaf_24_clk``, about 92 and 120 um on M4 and M5 along the channel between
the partition rows) took 7.6 and 12.9 ps less on the extracted wires than on the placement estimate, and its nets'
wire capacitance was about half the estimate (``net6775`` 8.1 fF against 15.9; ``delaynet_7_clk`` 5.5 against
10.6), while the north strip's nets matched it (``net6772`` 9.9 against 9.5). The channel's wires have few
neighbours. The tree stage still judges regions on the estimate, so the south region (-6.3 ps estimated, no stage)
came out 21.5 ps early; the limit keeps 23.6 ps of room.

The top's hold at FF is 4.5 ps, on the input ``cfg_data[3]`` against its port constraint; v4 had 13.4 ps there.

The pin-budget ECO and its sign-off
-----------------------------------

Before the ECO, the flat tables on sign-off's files of the top (``make eco1``'s first step) closed flat timing
(setup +25.0 ps, hold +8.6 ps at FF) and left 12 pin-budget failures, all on the top's side of ``scan_in`` (u_part0,
u_part1, u_part2 and u_part3; the closest u_part3 ``scan_in[0]`` at 16.6 ps against 30). Round 1 (choose 172 s,
apply with its routing 1,119 s) planned 25 changes for 13 pins: no buffer added, 10 scan repeaters removed and 15
buffers resized, each pin estimated at 36.6 ps or more on the top's side; its router ended with 0 markers and 28 nets
routed again. On round 1's own extraction one pin was short (u_part1 ``scan_in[1]``, 20.4 ps). Round 2 (choose 94 s,
apply 928 s) resized ``input5805`` again and ``wire1730``, 4 nets routed again, 0 markers.

``signoff run signoff/vcor_top_eco1.toml -j 12 --release``:

.. code-block:: text

   SIGNOFF PASS vcor_top_eco1: 32 passed; not applicable: antenna, rebuilt   (release: true)
   figures: cell_area_um2=7000.9 wire_length_um=4.2322e+05 power_mw=128.62 setup_slack_ns=0.025074
            hold_slack_ns=0.006926
   frozen  ports, pins, pin_order, outline, clock_tree, logic: 0 changes
   goals   cells_added 0 (at most 10), cells_removed 10 (13), cells_resized 16 (19), cells_moved 0 (29),
           nets_rerouted 231 (461)
   clocks  port_skew/func/SS/clk 0.026489 ns (at most 0.05); 0 of 802 port registers over
   slack   setup/func/SS 0.025074 ns; hold/func/FF 0.006926 ns (cfg_data[3] to u_cfg.u_skid.second[3])
   mutants 26 of 30 (survivors 6, 11, 16, 23), control 18 of 20 (95, 101; 100 set aside)

Own checks on the ECO's database
--------------------------------

``make check-own`` with ``CHECK_SOURCE=signoff SIGNOFF_TOP_OUT=build/signoff/vcor_top_eco1 CHECK_TAG=_eco1
FLAT_HOLD_FLOOR_NS=0.005``:

.. code-block:: text

   FOUR-STATE PASS: 5596 cycles after a 8-cycle reset, 2112 result beats, 2796 snapshot beats
   PASS partition starting utilization 54.11%;  part SLVT 7.35%;  top SLVT 3673 of 49511 cells, 7.42%
   PASS top outline 329.6 x 225.7 um, ratio 1.460; vertical channel 10.044 um, middle channel 11.880 um
   flat func slow setup 0.0251 hold 0.0334   func fast setup 0.2248 hold 0.0086   (ns; shift the same hold)
   PASS flat timing: no negative setup or hold slack, hold at least 0.0050 ns in func, shift at slow, fast
   PASS pin budgets: both sides of 96 groups of four copies keep at least 30 ps, and 16 groups keep their hold
        budgets, in func, shift at slow, fast
   SCAN PASS: 4 chains, 4517 flops, 1194 cycles, 293868 bits checked, 4 capture edges         (partition)
   SCAN PASS: 20 chains, 26391 flops, 2145 cycles, 1731944 bits checked, 4 capture edges      (top)
   check-own: all 5 checks passed

The closest pin keeps 37.4 ps on the top's side (u_part1 ``scan_in[3]``), and every ``scan_in`` arrives 59.2 ps or
more after its copy's mean clock at FF against the 40 ps hold budget (``doc/budgets_per_copy.rst``, written by
``scripts/budget_table.py`` from these tables).

``make check-own-fail``: flat, flat_hold_floor, budgets_top, budgets_partition, budgets_hold, four_state_reset,
four_state_copy, scan_swap, scan_cut, scan_control and targets each failed as they must (``check-own-fail: all 8
bad inputs failed as expected``, the eight make targets holding the eleven inputs). ``scan_swap``, which v4's bench
let pass, now fails: ``ERROR chain at port 1, flop 501 of 1130, edge 1130: QN is 0, expected 1``. The whole run
ended with status 0 at 09:17 UTC, 5 h 44 min after its start.

Hand-off
--------

From v5's databases, ``make handoff HANDOFF_TOP_STAGE=7_eco`` wrote 19 files, and ``make check-handoff`` gave
``check-handoff: 5 of 5 views pass`` (GDS with the partition placed 4 times, the netlist linked at three corners,
the partition's abstract and Liberty, SPEF of both levels at three corners, and 6 plain SDC files read in a fresh
folder and a clean environment; the top's 786 ports with 1,572 delays, each naming its reference pin).
