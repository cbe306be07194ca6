t2: full signoff run of the top after the new grid and the ECO
===============================================================

``signoff run signoff/vcor_top.toml -j 8 --record`` at commit dcddde2, on the top of run r2 and the partition's
views that run s2 judged. Every check ran. The verdict was FAIL with 25 checks passed; runs/signoff.csv has the
top's figures.

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 48 pins over; worst part_data[238]$_DFF_P_/D 0.4858 ns (at most 0.32)
           fail slew/func/TT: 21 pins over; worst part_data[238]$_DFF_P_/D 0.433 ns (at most 0.32)
           fail slew/func/FF: 15 pins over; worst part_data[238]$_DFF_P_/D 0.4062 ns (at most 0.32)
   FAIL  slack        30 of 36 items passed
           fail hold/func/SS: -0.009459 ns (at least 0), snp_data_station2[253]$_DFF_P_/QN to
                u_readout.norm_count[9]$_DFF_P_/SI; 2 of 17316 endpoints miss, by 0.01606 ns in all
           fail hold/func/FF: -0.007413 ns (at least 0), the same path
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 2.2761 % (at most 2), 15.9 mV at u_part1 (62.157, 166.407)
           fail drop/VSS: 2.1183 % (at most 2), 14.8 mV at u_part3 (168.858, 167.373)
           note: each vcor_part counts with the 23.56 mW of its own run
   FAIL  drc          3 of 4 items passed
           fail rule/M6.AUX.3: 8 of 'M6 may not bend' at (314.53, 90.55) in vcor_top, (314.63, 90.55) in vcor_top,
                (282.13, 90.55) in vcor_top and 5 more; stock blocks have none
           note: the deck ran on 152 of the die's 759 windows; --seed draws others
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   PASS  coverage     3 of 3 items passed
   SIGNOFF FAIL vcor_top (not signed off): 25 passed; failed: ir, drc, slack, electrical

Figures: setup +40.3 ps, hold -9.5 ps, clock latency 421 ps, skew 63.0 ps, port skew 21.1 ps, clock slew 46.3 ps,
50,723 placed cells at 63.0% utilization, 417,676 um of signal wire, power 127.9 mW (106.7 mW of it the partitions
at their own run's power and the memories as specified, so an estimate), mutants 86.7% and 85.0% (control), lines
100% and branches 99.5%.

========================= ================= =================
Check                     t1                t2
========================= ================= =================
hold, worst               -0.5 ps, 1 end    -9.5 ps, 2 ends
max-slew misses, slow     441               48
IR drop, worst rail       10.96% (VSS)      2.28% (VDD)
DRC (judged rules)        pass              8 markers, M6.AUX.3
levels                    fail              pass
========================= ================= =================

t1's IR figure counted each partition only at its Liberty's power; t2 counts it at its own run's 23.56 mW, since
the ``levels`` check now finds the partition's run (s2) on the same GDS. On a scratch copy of t1's layout with the
new grid, the drop was 1.38% (VDD) and 1.63% (VSS) with the Liberty's power.

Diagnosis of the new misses:

- DRC. All eight markers lie on the VSS M6 strap at y = 90.55 um, just below the grid banks (which start at
  y = 91.87 um). With M6 at the new 2.7 um pitch, this strap falls under the ends of the M5 straps, which stop at the
  banks' halo, and pdngen's M5-to-M6 via there (VIA56_3_2_66_58) leaves a jog in M6. A strap offset that keeps M6
  out of the last half micron before the halo, or a narrower via there, would remove them.
- IR. The drop is now at the partitions' M6 pins. The same layout with the M8 and M9 straps at 12.5 um in place of
  25 um, rebuilt in a scratch copy (``signoff run --only ir``, same 128 mW), read 1.21% (VDD) and 1.40% (VSS).
- Slew and hold: see run r2.

Not changed in this pass: the grid and the ECO were not rebuilt with these fixes, because each needs the top's route
again (about two hours on 8 threads).
