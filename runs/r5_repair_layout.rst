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
(763 s) ended at setup +3.6 ps (SS) and hold +6.3 ps (FF) after its repair. The clock tree took 601 s.
