t1: first full signoff run of the top
======================================

``signoff run signoff/vcor_top.toml -j 6`` at commit 71f6bea, on the routed top of commit d3b9534 (the first route,
with no post-route repair). Every check ran. The verdict was FAIL with 25 checks passed.

.. code-block:: text

   PASS  structure    7 of 7 items passed
           note: constant outputs that are listed: 6
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 441 pins over; worst _39930_/A 0.45 ns (at most 0.32), part_data[234]$_DFF_P_/D 0.4453 ns
           fail slew/func/TT: 15 pins over; worst part_data[234]$_DFF_P_/D 0.3981 ns (at most 0.32)
           fail slew/func/FF: 10 pins over; worst part_data[234]$_DFF_P_/D 0.3735 ns (at most 0.32)
   FAIL  slack        34 of 36 items passed
           fail hold/func/FF: -0.000537 ns (at least 0), u_readout.u_fifo.entry[115]$_DFF_P_/QN to res_data[63]$_DFF_P_/D
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 3.4439 % (at most 2), 24.1 mV at u_readout.u_threshold.u_ief.u_mem (280.483, 192.864)
           fail drop/VSS: 10.956 % (at most 2), 76.7 mV at clkbuf_slew_0 (169.29, 108)
   PASS  drc          3 of 3 items passed
           note: the deck ran on 152 of the die's 759 windows; --seed draws others
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  levels       0 of 1 items passed
           fail vcor_part: no run of its own has judged this GDS; see 'signoff help levels'
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL vcor_top (not signed off): 25 passed; failed: ir, slack, electrical, levels, record

Figures: setup +53.7 ps (func, slow), hold -0.5 ps (fast), clock latency 414 ps, skew 67.1 ps, port skew 19.7 ps,
clock slew 46.2 ps, 49,928 placed cells at 62.9% utilization, 415,338 um of signal wire, 0 router violations, 0 DRC
violations in the windows the deck ran on, power 33.7 mW (12.5 mW of it the macros as their views and the
specification state them, so an estimate).

Diagnosis
---------

*VSS drop.* The map of the drop by 20 um squares showed 61 to 76 mV along the middle channel and 44 to 54 mV along
the north strip, with VDD at 3 to 7 mV in the same places. Every worst instance sat on the row at y = 108.0 um, the
first row above the south partitions. The grid's straps stop at the partitions' halo of 1.08 um, which ends exactly
on that row's lower rail (a VSS rail), so the M2-to-M5 via stacks of that rail were never placed and the rail was fed
only from its ends, 300 um apart. The other strips have the same first row. Fix: the partitions' grid halo is
0.54 um (``TOP_PDN_PART_HALO``), half the rows' halo, so the straps reach past the first rail.

*VDD drop.* The table's memory (fakeram7_64x28, 0.3 mW) had no M5 straps of its own, so its M4 supply pins reached
the grid through the core straps at its edges. A scratch copy of the routed top with the grid rebuilt with M5
straps over the memories read 3.18% (VDD) and 3.73% (VSS), both at the table, every other instance under 12.5 mV:

.. code-block:: text

   fail drop/VDD: 3.18 % (at most 2), 22.3 mV at u_readout.u_threshold.u_ief.u_mem (280.483, 192.864)
   fail drop/VSS: 3.733 % (at most 2), 26.1 mV at u_readout.u_threshold.u_ief.u_mem (280.483, 192.48)

The currents there showed 1.6 mA in each of the two-cut vias from the table's M5 straps to the one M6 strap of each
net that crosses the 6 um tall memory. Fix: the table gets its own grid with M5 straps every 1.08 um.

*Feed points.* Each bump was one point on its M9 strap. A bump's pad covers 16 um of the strap, so each bump now
feeds five points 4 um apart along it (flow/vcor_top/feeds.tcl).

*Slew and hold.* The slew misses sit on nets that repair at global route met on estimated wires: the outputs of
SDFHx1 (QN only, weak) to long wires, ``part_data`` and ``snp_data_station2`` registers and scan nets. The one hold
miss is between two gated branches 45 ps apart. Fix: a post-route ECO, run in the same session as the detailed
route (flow/eco.tcl). A first form ran as a stage of its own on the routed database, and its ``detailed_route``
routed every net again over the old wires (track assignment of all 204,211 vertical wires, 470,467 violations at
30% of the first pass); it was stopped.

*levels and record.* The partition's GDS had been streamed again by the stream script's later form, and no run of
the partition had judged that file; the top has no row in runs/signoff.csv yet. Both need a partition run and a
recorded top run on the final files.
