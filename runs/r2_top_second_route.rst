r2: the top again from its floorplan, with the new grid and the post-route ECO
==============================================================================

``make gds LEVEL=vcor_top`` at commit c0afe6f, on 8 threads, from the floorplan on (the grid and the feed points
changed there). Placement and the clock tree came out as in c1 (placed WNS +33.8 ps; after the tree setup +1.9 ps,
hold +5.9 ps, 7,059 hold buffers). Global route had no overflow (M2 22.5%, M3 21.9%, M6 5.1%, M7 6.0%) and ended at
setup +4.2 ps (slow) and hold +6.3 ps (fast) after repair. Stage times: global route 841 s, detailed route and ECO
7,553 s.

Detailed route, then the ECO in the same session:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 14095.      (first route, iterations 0 to 5)
   [INFO DRT-0199]   Number of violations = 0.
   corner slow setup_ps 42.1 tns_ps 0.0 hold_ps 7.3     (extracted, before the ECO)
   corner fast setup_ps 199.9 tns_ps 0.0 hold_ps -5.4
   [INFO RSZ-0034] Found 341 slew violations.
   [INFO RSZ-0038] Inserted 511 buffers in 339 nets.
   [INFO RSZ-0046] Found 258 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 271 hold buffers.
   Pin budgets: 6 cells upsized
   ECO legalization: 855 new or resized cells, 49868 locked
   [INFO DRT-0199]   Number of violations = 12682.      (second route, iteration 0)
   [INFO DRT-0199]   Number of violations = 722.
   [INFO DRT-0199]   Number of violations = 0.
   Router markers after the ECO: 0

The router's second call took 50 minutes: its first pass went over every tile again and left 12,682 violations
around the new cells, which four passes cleared. Final, extracted, both modes as signoff reads them:

.. code-block:: text

   corner slow setup_ps 46.2 tns_ps 0.0 hold_ps -9.5
   corner typical setup_ps 150.5 tns_ps 0.0 hold_ps -7.7
   corner fast setup_ps 189.1 tns_ps 0.0 hold_ps -7.4

================================ ================= ==================
Figure                           t1 (first route)  r2 (after the ECO)
================================ ================= ==================
setup, slow                      +53.7 ps          +46.2 ps
hold, worst corner               -0.5 ps (fast)    -9.5 ps (slow)
hold endpoints missed            1                 2
max-slew misses, slow            441               48
router markers                   0                 0
standard cells                   49,928            50,723
================================ ================= ==================

Diagnosis of what the ECO left:

- Slew. The 48 misses are at the far ends of buffers that the ECO's ``repair_design`` inserted: BUFx2 cells
  (``wire14915`` and its like) each driving about 100 um of wire to a ``part_data`` or ``snp_data_station2``
  register. The session had the extracted SPEF for the old nets and no estimate for the new ones (``[WARNING
  EST-0027] no estimated parasitics. Using wire load models.``), so each new net was sized as if it had no wire.
  The fix is to set the global-route estimate (``estimate_parasitics -global_routing``) before the SPEF is read, so
  that the nets the repair creates are estimated from their routes.
- Hold. Both misses are scan paths from ``snp_data_station2[253]`` and ``[239]`` (on the register tree) to
  ``u_readout.norm_count[9]`` and ``[31]`` behind the capture gate, 74 ps later, with QN wired straight to SI. They
  held before the second route; the router's second call moved wires of the clock branches and of these nets. A
  second ECO round, or a hold margin for scan paths between branches, would cover them; the chain order by clock
  leaf (open since c1) would remove such pairs.
- Pin budgets. The upsizing brought u_part0's and u_part1's worst ``scan_in`` pins within the aim; u_part2's four
  pins stayed 6 to 24 ps over (the aim less its 25 ps margin), since their drivers were already the largest.

Not run again: a second ECO round (its first call would have to be in the routing session, about two hours).
