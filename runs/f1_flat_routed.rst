f1: own checks on the first routed views
=========================================

``make check-flat check-budgets check-scan check-targets CHECK_SOURCE=flow`` at commit 71f6bea, on the flow's final
netlists and extracted parasitics of the routed partition (run s1's database) and of the first routed top (commit
d3b9534, the layout of run t1). The flat timing links the top's netlist with the partition's four times and reads
the partition's SPEF for each copy by its instance path, at the slow and fast corners in ``func`` and ``shift``.

.. code-block:: text

   flat_setup_wns_ns.func.slow 0.0543
   flat_hold_wns_ns.func.slow 0.0176
   flat_setup_wns_ns.func.fast 0.1759
   flat_hold_wns_ns.func.fast -0.0005
   flat_hold_wns_ns.shift.fast -0.0005
   flat_unannotated_drivers.func.fast 0
   FAIL flat timing func.fast: hold WNS -0.0005 ns, TNS -0.0005 ns, 1 endpoints
   FAIL flat timing shift.fast: hold WNS -0.0005 ns, TNS -0.0005 ns, 1 endpoints

The one hold miss is the top's own path that signoff also reports (run t1). The paths into the partitions are the
next worst: ``part_data[187]`` to ``u_part1/g_pair[116].g_lag[0].second_samples[3]`` holds by 0.6 ps. No path inside
a partition is worse flat than in the partition's own run.

Pin budgets, worst pin of each group at the slow corner in ``func``:

.. code-block:: text

   func  slow   u_part2 smp      input      248.3       300      51.7  smp_data[10]
   func  slow   u_part3 rd_data  output     490.9       500       9.1  rd_data[2]
   func  slow   u_part3 scan_out output     767.9       800      32.1  scan_out[0]
   FAIL pin budget func slow u_part0 scan_in: input scan_in[2] takes 681.7 ps of its 600 ps budget, 81.7 ps over
   FAIL pin budget func slow u_part1 scan_in: input scan_in[0] takes 669.1 ps of its 600 ps budget, 69.1 ps over
   FAIL pin budget func slow u_part2 scan_in: input scan_in[3] takes 645.5 ps of its 600 ps budget, 45.5 ps over
   FAIL pin budget func slow u_part3 scan_in: input scan_in[1] takes 607.5 ps of its 600 ps budget, 7.5 ps over
   FAIL pin budget func fast u_part1 scan_in: input scan_in[0] takes 612.1 ps of its 600 ps budget, 12.1 ps over
   FAIL pin budget func fast u_part2 scan_in: input scan_in[3] takes 605.0 ps of its 600 ps budget, 5.0 ps over

Every sample, reset and readout pin holds in all four copies; every pin holds in ``shift``. The worst ``scan_in``
path runs from the port through a hold buffer and the port buffer (both BUFx2 at the north edge) to a second hold
buffer (BUFx2) that drives 110 um of wire to the partition's pin: 103 ps in that one stage, with 127 ps of slew at
the pin. Its hold slack at the fast corner is 47 ps, so the drivers can be upsized. The copies' mean clock arrivals
differ too: u_part2's registers are clocked 47 ps before the top's reference register, which leaves 53 ps for a
200 um path.

Fix that followed: the top's post-route ECO upsizes the drivers on the top's side of each late ``scan_in`` path
while the pin's fast-corner hold slack stays above the flow's margin (flow/budgets.tcl). On this layout, a trial of
that repair in a scratch session brought u_part0's pins from 37 to 58 ps over (as the top's own estimate of the
copy's clock reads them) to -23 to 31 ps, and left u_part2's four pins 10 to 14 ps over, where no driver could be
upsized further.

Scan shift and targets on the same netlists:

.. code-block:: text

   SCAN PASS: 4 chains, 4497 flops, 1189 cycles, 4760 bits checked
   SCAN PASS: 20 chains, 26276 flops, 2136 cycles, 42740 bits checked
   PASS partition starting utilization 53.98%, target 54% within 1 point
   PASS part SLVT 3270 of 33103 cells, 9.88%, limit 32%
   PASS top SLVT 4034 of 49928 cells, 8.08%, limit 32%
   PASS top outline 329.6 x 225.7 um, ratio 1.460, range 1.4 to 1.6
   PASS vertical channel 10.044 um, limit 12 um
   PASS middle channel 11.880 um, limit 12 um
   targets: 8 of 8 met
