s3: partition rebuilt for the closure pass and signed off
=========================================================

``make views LEVEL=vcor_part`` from the floorplan (synthesis unchanged) with the flow of commit 1163e15, then
``signoff run signoff/vcor_part.toml -j 6 --record`` at commit a08b516. What changed against s2:

- budgets of the Valaam-COR implementation plan, "Budgets": ``rd_data`` output 0.60 ns, ``scan_in`` input 0.75 ns;
- 20 fF on ``rd_data`` and ``scan_out`` (the top's wire), setup repair to +30 ps (``SETUP_SLACK_MARGIN``), hold
  repair to +12 ps (was 8);
- each scan chain starts on the flop nearest its ``scan_in`` pin, moved next to it, as it ends at ``scan_out``;
- global route repairs slew and capacitance with a 20% margin.

A first start of this run, with 4 fF on the outputs and no setup margin, was stopped in detailed routing once the
two-sided budget check (commit 9fae482) showed on run t4's views that the partition's side of ``scan_out`` kept
8.5 ps of its 0.20 ns in place (u_part2), against the 30 ps each side keeps.

Flow figures (``scripts/flow_summary.py``; the flow's extraction):

.. code-block:: text

   timing func slow setup_wns_ps 36.7 setup_tns_ps 0.0 hold_wns_ps 32.8
   timing func fast setup_wns_ps 99.9 setup_tns_ps 0.0 hold_wns_ps 9.3
   clock func slow latency_mean_ps 161.6 skew_ps 49.3 port_offset_ps 6.5 clock_slew_ps 57.5
   router_markers 0
   standard_cells 33807
   cell_area_um2 4480.4
   utilization_pct 61.27
   slvt_pct 9.68
   seconds 2_floorplan=17 2_scan=6 3_gpl=47 3_place=19 4_cts=96 5_grt=323 5_route=1383 6_final=31

Hold repair inserted 1,403 buffers after the tree and 115 at global route (s1: 1,417 with an 8 ps margin).

Sign-off:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        1 of 1 items passed
   SIGNOFF PASS vcor_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures (runs/signoff.csv): setup +36.7 ps, hold +9.3 ps (fast), 31,167 cells at synthesis, 4,480 um2 of cells,
125,631 um of wire, 23.65 mW (an estimate: SRAM powers as specified), static drop 0.20% against the partition's
1.0% share, die 9,343 um2 against the goal of 9,344. Setup is 7.6 ps lower than in s2 (the 20 fF loads and the
tighter split); hold rose from +1.9 to +9.3 ps. The partition's side of each budget in place is measured by the
flat timing of the top's run.

The deck samples windows: the full run judged 36 of the die's 100. Two more draws of the drc check alone
(``signoff run signoff/vcor_part.toml --only drc --seed 2`` and ``--seed 3``, each 36 windows) passed too, each
with its own set of markers in the rules that stock blocks break and that sign-off does not judge (19,466 and
19,389).
