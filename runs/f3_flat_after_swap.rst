f3: flat timing and pin budgets after the hold swap
====================================================

``make check-flat check-budgets CHECK_SOURCE=signoff`` at commit bbf2df6, on the netlists and SPEF that signoff
wrote in runs s2 (partition) and t4 (the top of r3).

.. code-block:: text

   flat_setup_wns_ns.func.slow 0.0459
   flat_hold_wns_ns.func.slow 0.0152
   flat_setup_wns_ns.func.fast 0.1834
   flat_hold_wns_ns.func.fast 0.0004
   flat_hold_wns_ns.shift.fast 0.0004
   PASS flat timing: no negative setup or hold slack in func, shift at slow, fast

Against f2, the two hold misses of the top's scan paths are gone (-9.5 ps to +15.2 ps at the slow corner); the
worst hold at the fast corner is now +0.4 ps. The pin budgets are those of f2, since the swap changed no wire:

.. code-block:: text

   FAIL pin budget func slow u_part0 scan_in: input scan_in[1] takes 681.2 ps of its 600 ps budget, 81.2 ps over
   FAIL pin budget func slow u_part2 scan_in: input scan_in[0] takes 657.9 ps of its 600 ps budget, 57.9 ps over
   FAIL pin budget func slow u_part3 rd_data: output rd_data[8] takes 537.2 ps of its 500 ps budget, 37.2 ps over

Scan shift, targets and the bad inputs were not rerun here: the swap changed two flops' threshold flavour only, and
their runs in f2 stand for the netlist before it.
