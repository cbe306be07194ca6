t4: full signoff run of the top after the hold swap
====================================================

``signoff run signoff/vcor_top.toml -j 10 --record`` at commit bbf2df6, on the top of run r3 (r2's routed top with
two launching flops swapped to RVT) and the partition's views that run s2 judged. Every check ran; the three that
fail are the rows of signoff/pending, so they print as OPEN.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  levels       1 of 1 items passed
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 48 pins over; worst part_data[238]$_DFF_P_/D 0.4858 ns (at most 0.32)
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 2.2761 % (at most 2), 15.9 mV at u_part1 (62.157, 166.407)
           fail drop/VSS: 2.1183 % (at most 2), 14.8 mV at u_part3 (168.858, 167.373)
   OPEN  drc          3 of 4 items passed
           fail rule/M6.AUX.3: 8 of 'M6 may not bend' at (314.53, 90.55) in vcor_top, (314.63, 90.55) in vcor_top,
                (282.13, 90.55) in vcor_top and 5 more; stock blocks have none
   PASS  mutants      2 of 2 items passed
   SIGNOFF OPEN vcor_top (not signed off): 26 passed; open: ir, drc, electrical

Figures: setup +40.3 ps and hold +1.1 ps over every mode and corner (t2: -9.5 ps), with the rest as in t2 (the
swap changed two flops' threshold flavour and no wire). The open checks and their causes are those of t2; see
runs/t2_top_signoff.rst and runs/r2_top_second_route.rst.
