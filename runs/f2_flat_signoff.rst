f2: own checks on signoff's files of both levels
=================================================

``make check-own CHECK_SOURCE=signoff`` and ``make check-own-fail CHECK_SOURCE=signoff`` at commit dcddde2, on the
netlists and SPEF that signoff wrote in runs s2 (partition) and t2 (the top of r2). The flat timing links the top's
netlist with the partition's four times, reads the partition's SPEF for each copy by its instance path and times
both modes at the slow and fast corners.

.. code-block:: text

   flat_setup_wns_ns.func.slow 0.0459
   flat_hold_wns_ns.func.slow -0.0095
   flat_setup_wns_ns.func.fast 0.1834
   flat_hold_wns_ns.func.fast -0.0074
   flat_unannotated_drivers.func.slow 0
   FAIL flat timing func.slow: hold WNS -0.0095 ns, TNS -0.0161 ns, 2 endpoints
   FAIL flat timing func.fast: hold WNS -0.0074 ns, TNS -0.0137 ns, 2 endpoints

The two hold misses are the top's own scan paths that signoff reports in t2. Flat timing and signoff agree to the
tenth of a picosecond on them, and no path inside a partition misses.

Pin budgets, worst pin of each group at the slow corner in ``func``:

.. code-block:: text

   func  slow   u_part2 smp      input      239.6       300      60.4  smp_data[12]
   func  slow   u_part2 rst_n    input      125.7       300     174.3  rst_n
   func  slow   u_part1 rd_in    input      214.0       500     286.0  rd_en
   func  slow   u_part2 scan_out output     767.5       800      32.5  scan_out[0]
   FAIL pin budget func slow u_part0 scan_in: input scan_in[1] takes 681.2 ps of its 600 ps budget, 81.2 ps over
   FAIL pin budget func slow u_part1 scan_in: input scan_in[0] takes 645.7 ps of its 600 ps budget, 45.7 ps over
   FAIL pin budget func slow u_part2 scan_in: input scan_in[0] takes 657.9 ps of its 600 ps budget, 57.9 ps over
   FAIL pin budget func slow u_part3 scan_in: input scan_in[2] takes 615.9 ps of its 600 ps budget, 15.9 ps over
   FAIL pin budget func slow u_part3 rd_data: output rd_data[8] takes 537.2 ps of its 500 ps budget, 37.2 ps over

Against f1 the ECO's upsizing moved the misses between pins but did not close them, and the ECO's new buffers put
u_part3's ``rd_data[8]`` 37 ps over (it held by 9 ps in f1). Every pin holds in ``shift``.

Scan shift, targets and four-state run, and every bad input:

.. code-block:: text

   SCAN PASS: 4 chains, 4497 flops, 1189 cycles, 4760 bits checked
   SCAN PASS: 20 chains, 26276 flops, 2136 cycles, 42740 bits checked
   PASS top SLVT 4207 of 50723 cells, 8.29%, limit 32%
   targets: 8 of 8 met
   check-own: failed: check-flat check-budgets
   PASS flat fails as expected: FAIL flat timing func.slow: setup WNS -0.6241 ns, TNS -5251.8180 ns, 23193 endpoints
   PASS budgets fails as expected: FAIL pin budget func slow u_part1 smp: input smp_data[17] takes 322.5 ps ...
   PASS four_state_reset fails as expected: ERROR cycle 5: res_valid is x
   PASS four_state_copy fails as expected: ERROR cycle 8: snp_out_valid is x
   PASS scan_swap fails as expected: ERROR chain at port 1, flop 501 of 1125: QN is 1, expected 0
   PASS scan_cut fails as expected: ERROR edge 1125: scan_out[2] is x, expected 0 (chain of 1125 flops)
   PASS targets fails as expected: FAIL vertical channel 16.000 um, limit 12 um
   check-own-fail: all 7 bad inputs failed as expected

The four-state run itself passed: ``FOUR-STATE PASS: 5596 cycles after a 8-cycle reset, 2112 result beats, 2796
snapshot beats``.
