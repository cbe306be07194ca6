r5: both levels laid out again from the repaired RTL
====================================================

The RTL repairs of release 1.1 (``b2_repair_benches.rst``) change the partition (the accumulator's count of
written counters) and the top (link, readout, normalization write pipeline, power reads), so both levels are built
again by the flow as committed, each in a fresh clone with ``build/`` a link to an empty folder under
``/var/cache``. Nothing in the flow, the constraints or the floorplan changed since release 1.0.

- d20: commit 7a79ca5, ``make views LEVEL=vcor_part`` and then ``make picture`` (the top to its GDS and picture),
  the partition on 4 threads and the top on 8.
- d21: commit c45a43c, the same commands. c45a43c adds the one-cycle power fix (top) and removes an unreachable
  branch of the accumulator (partition), so d21 rebuilds both levels, and d21 is the layout of release 1.1's RTL.

Partition of d20
----------------

Synthesis gave 31,286 cells (release 1.0: 31,167) and 4,517 registers (4,497: the 20 new ones hold the number of
counters each bank's first frame wrote and the read's compare). The outline rule gives the same die as before, 96.66
um square, at 54.67% starting utilization (53.98%; the target is 54% within 1 point). Stage times: floorplan 30 s,
scan 8, global placement 80, detailed placement 30, clock tree 156, global route 474, detailed route and ECO 1,596,
final 33; about 45 minutes in all with synthesis. The router ended with 0 markers.

``signoff run signoff/vcor_part.toml -j 4`` on it, with the restored port entries (``scan_in`` 0.75 ns in,
``rd_data`` 0.60 ns out):

.. code-block:: text

   SIGNOFF PASS vcor_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... synth_cells=31286 die_area_um2=9343.2 cell_area_um2=4541.2 wire_length_um=1.2667e+05
            power_mw=23.648 setup_slack_ns=0.03127 hold_slack_ns=0.009115 timed_endpoints=18308 exceptions=4
   slack hold/func/FF       0.009115 ns, smp_data[62] to g_pair[35].g_lag[0].second_samples[2]$_DFF_P_/D
   clocks port_skew/func/SS 0.0047068 ns (at most 0.05), 0 of 147 port registers over
   clocks slew/func/TT      38.269 ps (at most 60)
   ir drop/VDD              0.19957 % (at most 1), 1.4 mV at u_acc1.u_mem
   mutants                  all 30 of 30, control 19 of 20 (survivor: u_accumulate.readout_en stuck at 1)
   coverage                 lines 98.485 %, 130 of 132; not rtl/vcor_part_accumulate.sv:103, 104

The sdc and slack checks pass against the restored entries. Against release 1.0's partition (s3, v1) setup is
31.3 ps (36.7) and hold 9.1 ps (8.8). The two uncovered lines are the branch that c45a43c removes; the survivor is
equivalent at the ports (``b2_repair_benches.rst``). This sign-off ran the bench as it was at 7a79ca5, before the
new tests.

Partition of d21
----------------

c45a43c's partition gave 31,272 cells after synthesis and 4,517 registers, 54.60% starting utilization on the same
die, and routed with 0 markers (stage times: floorplan 19 s, scan 6, global placement 48, detailed placement 19,
clock tree 99, global route 334, detailed route and ECO 1,302, final 32; the top of d20 ran beside it). Its sign-off
ran from a clone of e6a0761, whose bench has the new tests and whose partition RTL equals c45a43c's, on d21's
files: ``signoff run signoff/vcor_part.toml -j 4``:

.. code-block:: text

   SIGNOFF PASS vcor_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... synth_cells=31272 die_area_um2=9343.2 cell_area_um2=4528.3 wire_length_um=1.2511e+05
            power_mw=23.588 setup_slack_ns=0.032776 hold_slack_ns=0.008814 timed_endpoints=18308 exceptions=4
   slack output_setup/func/SS  0.032776 ns, counts[1582]$_DFF_P_/QN to scan_out[1]
   slack hold/func/FF          0.008814 ns, u_accumulate.readout_en$_SDFF_PN0_/QN to u_acc1.u_mem/ce_in
   clocks port_skew/func/SS    0.0057541 ns (at most 0.05), 0 of 147 port registers over
   clocks slew/func/TT         38.7 ps (at most 60)
   ir drop/VDD                 0.19957 % (at most 1)
   coverage                    lines 100 %, branches 100 %
   mutants                     all 30 of 30, control 19 of 20 (survivor 110: u_accumulate.readout_en stuck at 1)
   bench                       15 of 15, the new tests among them; gatesim 24 of 24

This is the partition of release 1.1's RTL. It has not run under the release bars (``--release``), which a release
run gives.

Top of d20
----------

Synthesis gave 37,326 cells (37,300). After detailed placement 40,352 cells, after the clock tree 47,676 (62.65%
utilization, SLVT 7.15%), with setup +6.0 ps at SS and hold +13.1 ps at FF after the tree's repair. Global route
(763 s) ended at setup +3.6 ps (SS) and hold +6.3 ps (FF) after its repair. The clock tree took 601 s, detailed
route with the flow's post-route ECO and its second route 9,167 s (0 markers after the ECO), the hold swap 96 s and
the final report 56 s: 3 h 7 min from synthesis to the picture, against 4 h for v1's top. The final report on the
flow's extraction:

.. code-block:: text

   standard_cells 49302   cell_area_um2 6966.1   utilization_pct 62.92   slvt_pct 6.91
   func   corner slow setup_ps 7.7 tns_ps 0.0 hold_ps 37.4
          corner fast setup_ps 200.7 tns_ps 0.0 hold_ps 13.1
   shift  corner slow setup_ps 4531.7          hold_ps 37.4

Release 1.0's top (v1) ended with 49,554 cells, SLVT 8.14% and setup +14.9 ps at sign-off. This top carries the
one-cycle power read of 7a79ca5, which c45a43c corrects, so it is a development layout; d21 builds the top of
release 1.1.

``signoff run signoff/vcor_top.toml -j 8`` on d20's top, from the d20 clone (7a79ca5, so the bench without the new
tests), with d20's partition sign-off as the level below:

.. code-block:: text

   SIGNOFF FAIL vcor_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, antenna, rebuilt
   figures: ... synth_cells=37317 die_area_um2=74401 cell_area_um2=6966.1 wire_length_um=4.225e+05 power_mw=129.03
            setup_slack_ns=0.007904 hold_slack_ns=0.013123 timed_endpoints=35792 exceptions=4
   slack setup/func/SS      0.007904 ns, res_ready to u_readout.u_fifo.u_output_gate.u_icg/ENA
   slack hold/func/FF       0.013123 ns, u_readout.u_norm.valid[2]$_SDFF_PN0_/QN to u_readout.u_norm.write_data[3]$_DFF_P_/SI
   clocks port_skew/func/SS 0.037161 ns (at most 0.05), u_cfg.u_skid.second[11]$_DFF_P_/CLK at 0.3894, mean 0.4265
   clocks slew/func/TT      45.4 ps (at most 60)
   ir drop/VDD, VSS         1.2174 %, 1.4077 % (at most 2)
   electrical slew/func/SS  0 pins over; worst snp_data_station2[176]$_DFF_P_/D 0.3193 ns (at most 0.32)
   mutants all              83.333 % (at least 85), 25 of 30 caught
           survivors 6, 10 (u_part1.u_accumulate.readout_limit[0] stuck at 1), 11, 16, 23;
           control 95, 101, 111 (the constant 15 of 'slot_gap <= 4'd15' with bit 0 inverted)

Every layout, timing, power and DRC check passes. The mutant check fails because this bench is 7a79ca5's: the draw
of that RTL has two mutants on the new logic that no test then reached. CI at 9044eb1 (c45a43c's RTL with the new
tests) passed the mutant check (26 of 30, 18 of 20), on a draw of c45a43c's RTL, which need not hold the same
mutants. Even so, both survivors show gaps in the new tests: short_sweep's spacings of 422, 421 and 494 cycles
leave 211, 211 and 247 counters swept, all odd, so ``readout_limit[0]`` stuck at 1 changes nothing, and a grid write
every 15 cycles passed overrun_load's rate check. 5dd76b3 closes both gaps (``b2_repair_benches.rst``). The port-register skew is 37.2 ps at SS (release 1.0: 48.7 ps),
and setup is 7.9 ps, on the path from ``res_ready`` to the output register's clock gate.

``make check-own`` in the d20 clone, on sign-off's files of both levels:

.. code-block:: text

   FOUR-STATE PASS: 5596 cycles after a 8-cycle reset, 2112 result beats, 2796 snapshot beats
   PASS partition starting utilization 54.18%, target 54% within 1 point
   PASS part SLVT 8.11%, top SLVT 6.91%, limit 32%; top outline 329.6 x 225.7 um, ratio 1.460; channels 10.044, 11.880 um
   flat_setup_wns_ns.func.slow 0.0176     flat_hold_wns_ns.func.slow 0.0324
   flat_setup_wns_ns.func.fast 0.2061     flat_hold_wns_ns.func.fast 0.0093
   flat_setup_wns_ns.shift.slow 4.5317    flat_hold_wns_ns.shift.fast 0.0093
   PASS flat timing: no negative setup or hold slack in func, shift at slow, fast
   FAIL pin budget func slow u_part2 scan_in top side: input scan_in[0] takes 745.2 ps of 750 ps and leaves 4.8 ps
   FAIL pin budget func slow u_part2 scan_out top side: output scan_out[0] takes 777.0 ps of 800 ps and leaves 23.0 ps
   FAIL pin budget func slow u_part3 scan_out top side: output scan_out[1] takes 775.5 ps of 800 ps and leaves 24.5 ps
   FAIL pin budgets: 3 failures
   SCAN PASS: 4 chains, 4517 flops, 1194 cycles, 4780 bits checked, 4 capture edges        (partition)
   SCAN PASS: 20 chains, 26391 flops, 2145 cycles, 42920 bits checked, 4 capture edges     (top and four copies)
   check-own: failed: check-budgets

The new layout leaves three pin-budget failures on the top's side (release 1.0's v1 had 17), every hold budget met;
this is what the pin-budget ECO takes on.

Hand-off on d20
---------------

A clone of HEAD (fe6f5e6 and later, with the hand-off's SDC writer of 46debcf) ran ``make handoff`` and ``make
check-handoff`` on d20's files (``HANDOFF_PART_DIR``, ``HANDOFF_TOP_DIR`` and the two sign-off folders pointing into
d20's build, ``HANDOFF_TOP_STAGE=6_final``):

.. code-block:: text

   vcor_part.func: 298 port delays, 2 exceptions      vcor_top.func: 1572 port delays, 2 exceptions
   PASS abstract: vcor_part.lef 152 pins as in 6_final.odb, ... budgets func shift as signed off
   PASS parasitics: vcor_top and vcor_part SPEF at slow, typical, fast read on the flat netlist ...
   PASS constraints: 6 SDC files plain, read in a fresh folder and a clean environment at slow and fast on the flat
        netlist without a warning, every exception under its reason, every port but the clock with -max and -min delays
   check-handoff: 5 of 5 views pass

So the top's SDC view written from a routed netlist and its SPEF has now run: 1,573 ``-reference_pin`` lines in
``vcor_top.func.sdc``, one for each delay and one in the header.

Pin-budget ECO on d20's top (round 1, started)
----------------------------------------------

``make eco1`` in the d20 clone (the ECO's scripts are as at 57c55c1), on d20's top and its sign-off files. The
margins step read the three failures above; the choose step (within 5 ps of a bound, guards of 15 ps) planned 10
changes on 5 pins, each estimated to leave the pin inside its bounds:

.. code-block:: text

   u_part0 scan_in[2]   top 69.6, hold 3.1 ps     insert BUFx16f at the pin, resize input5836   now top 49.3, hold 19.3
   u_part2 scan_in[0]   top 4.8, hold 51.2        remove one repeater, resize the other         now top 58.3, hold 34.5
   u_part2 scan_in[1]   top 33.0, hold 36.7       remove one repeater, resize the other         now top 64.6, hold 29.2
   u_part2 scan_out[0]  top 23.1                  remove wire13307, resize place5724            now top 88.1
   u_part3 scan_out[1]  top 24.5                  remove wire1538, resize place5719             now top 101.7

(u_part0 ``scan_in[2]`` passes, 3.1 ps after its 40 ps hold budget, and is taken because that is inside the guard.) Against release 1.0's top, whose round 1
planned 52 changes on 14 pins, this top needs far fewer. The apply step and round 2 had not finished when these runs
ended, and the ECO's sign-off goals, set from release 1.0's plans (at most 10 cells added, 13 removed, 19 resized),
are still to be set from the plans on release 1.1's top (d21).
