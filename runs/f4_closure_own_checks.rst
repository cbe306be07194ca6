f4: own checks on the signed-off layouts of the closure pass
============================================================

``make check-own CHECK_SOURCE=signoff`` and ``make check-own-fail CHECK_SOURCE=signoff`` at commit cb2fa66, on the
netlists and SPEF that signoff wrote in runs s3 (partition) and t6 (the top of r4 after its swap stage; t7 judged
the same files again), with ``SIGNOFF_TOP_OUT`` pointing at a copy of t6's ``layout/`` and ``parasitics/``.

Flat timing (both netlists, each copy's SPEF by instance path):

.. code-block:: text

   flat_setup_wns_ns.func.slow 0.0273
   flat_hold_wns_ns.func.slow 0.0328
   flat_setup_wns_ns.func.fast 0.2016
   flat_hold_wns_ns.func.fast 0.0093
   flat_hold_wns_ns.shift.slow 0.0328
   flat_hold_wns_ns.shift.fast 0.0093
   flat_unannotated_drivers 0 in every mode and corner
   PASS flat timing: no negative setup or hold slack in func, shift at slow, fast

Flat hold is +9.3 ps at the fast corner in both modes (f3: +0.4 ps) and +32.8 ps at the slow corner, above the
5 ps aimed at.

Pin budgets, both sides, 30 ps each (worst pin of each group over the four copies, slow corner, ``func``, ps used
of the side's share):

.. code-block:: text

   group     top side                  partition side
   smp       219.8 of 300 (u_part1)    226.4 of 700 (u_part2)
   rst_n     157.0 of 300 (u_part1)    224.5 of 700 (u_part2)
   rd_in     276.8 of 500 (u_part1)    223.4 of 500 (u_part0)
   rd_data   446.5 of 600 (u_part3)    197.1 of 400 (u_part1)
   scan_in   723.8 of 750 (u_part1)    254.7 of 250 (u_part2)
   scan_out  756.0 of 800 (u_part2)    147.0 of 200 (u_part3)
   FAIL pin budgets: 18 failures; each side must keep at least 30 ps

Every failure is ``scan_in`` at the slow corner in ``func``: 16 pins on the partition's side (from +18.7 to -4.7 ps
left) and u_part1's ``scan_in[0]`` and ``scan_in[1]`` on the top's side (26.2 and 28.1 ps left). The fast corner
and ``shift`` keep at least 92 ps on every side. ``rd_data`` needs at most 446.5 ps on the top's side (u_part3;
the west copies 268 ps), so no bus needs the register stage that the plan sets at 570 ps.

On the partition's side of ``scan_in``, the first flop now sits at the pin, but the port buffer in front of it is
driven by the top's edge after up to 200 um of wire from the north-edge test ports, and the partition's own
constraints drive the pin with a BUFx4 and see the path with room to spare; together with 36 ps of setup and
30 ps of uncertainty that leaves no 30 ps in place. This is the second split tried (0.60 ns in f2 and f3, then
0.75 ns here) and stays open in ``signoff/pending``; the next attempt is to model the top's edge on that pin in the
partition's constraints or to drive the pin from a repeater at the partition's edge.

The other own checks on the same files:

.. code-block:: text

   FOUR-STATE PASS: 5596 cycles after a 8-cycle reset, 2112 result beats, 2796 snapshot beats
   targets: 8 of 8 met        (partition 53.98% at floorplan, SLVT 9.68% and 8.08%, top 329.616 x 225.720 um,
                               ratio 1.460, channels 10.044 and 11.880 um)
   SCAN PASS: 4 chains, 4497 flops, 1189 cycles, 4760 bits checked, 4 capture edges        (partition)
   SCAN PASS: 20 chains, 26276 flops, 2136 cycles, 42740 bits checked, 4 capture edges     (top and four copies)
   check-own: failed: check-budgets

The top's chains are those reordered by clock leaf, through their 171 lock-up latches, and the scan bench now holds
the controls still for 10 ns around each capture edge.

Each check on its bad input (``make check-own-fail``):

.. code-block:: text

   PASS flat fails as expected: FAIL flat timing func.slow: setup WNS -0.6427 ns, TNS -5274.9760 ns, 23443 endpoints
   PASS budgets_top fails as expected: ... smp_data[17] takes 280.0 ps of 300 ps and leaves 20.0 ps, less than 30 ps
   PASS budgets_partition fails as expected: ... rd_data[5] takes 385.0 ps of 400 ps and leaves 15.0 ps, less than 30 ps
   PASS four_state_reset fails as expected: ERROR cycle 5: res_valid is x
   PASS four_state_copy fails as expected: ERROR cycle 8: snp_out_valid is x
   PASS scan_swap fails as expected: ERROR chain at port 1, flop 501 of 1125: QN is 1, expected 0
   PASS scan_cut fails as expected: ERROR edge 1125: scan_out[2] is x, expected 0 (chain of 1125 flops)
   PASS scan_control fails as expected: ERROR 11948.0 ns: capture edge 6.0 ns after a change of scan_en or test_mode
   PASS targets fails as expected: FAIL vertical channel 16.000 um, limit 12 um
   check-own-fail: all 8 bad inputs failed as expected

Hand-off views (``make handoff check-handoff check-handoff-fail`` on s3 and t7):

.. code-block:: text

   hand-off views in build/handoff: 19 files, checksums in build/handoff/MANIFEST
   PASS gds: vcor_top.gds, 175 cells, top vcor_top, vcor_part placed 4 times, 144 masters of both DEFs with their
        instance counts, empty only fakeram7_256x32 fakeram7_64x28
   PASS netlist: vcor_top.v linked at slow, typical, fast: 49742 leaf instances at the top and 33809 in each of 4
        copies, as in both 6_final.v
   PASS abstract: vcor_part.lef 152 pins as in 6_final.odb, pin order 150 signal pins (south 52, north 98), Liberty
        slow typical fast with those pins, budgets func shift read and as signed off
   PASS parasitics: ... every loaded driver annotated
   PASS constraints: 4 SDC files ... read on the flat netlist without a warning
   check-handoff: 5 of 5 views pass
   PASS bad netlist fails as expected
   PASS LEF without rd_en fails as expected

``make check-power-sources`` passes (140 VDD and 120 VSS points equal the floorplan's) and fails on its bad input.

With the corner lists private to their stages' targets, ``make place LEVEL=vcor_part`` and then
``make gds LEVEL=vcor_part`` after s3 printed nothing and rebuilt nothing (commit f31d1ca): every stage's input stamp
is the same whichever target make is asked for.
