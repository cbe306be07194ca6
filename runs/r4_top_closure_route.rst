r4: the top rebuilt for the closure pass
========================================

``make gds LEVEL=vcor_top`` with the partition views of s3, on 8 threads: the route at commit 01e1742 and the swap
stage again at cb2fa66. What changed
against r2 and r3, each at its cause:

- grid: M8 and M9 at a 12.5 um pitch; the 16 M5-to-M6 vias that covered only part of an M6 strap's width, where a
  macro grid's halo cuts the core's M5 straps (the M6.AUX.3 jogs of t2 and t4), found by query and removed
  (``flow/vcor_top/pdn_vias.tcl``: ``partial_M5_M6_vias_removed 16``, ``left 0``); feed points generated again;
- scan: each chain starts at its ``scan_in`` pin; after the tree the order follows the clock leaves with lock-up
  latches between branches (``flow/scan_reorder.tcl``);
- clock: each partition copy balanced against the top's 436 port registers (``flow/vcor_top/balance.tcl``);
- hold margin 15 ps (was 8), slew and capacitance repaired at global route with a 20% margin, and the ECO's new
  nets estimated on their global routes (no EST-0027);
- global route keeps back 0.45 of M2 and 0.35 of M3 (was 0.5 and 0.4).

Tree stage, three attempts
--------------------------

The balance took three forms, each judged at the tree or global route:

#. Moving a late copy's clock pin up the tree until it was early, then one BUFx4 (commit 771a3a8): u_part0 and
   u_part1 stayed 22 ps late at the slow corner (``4_cts_balance.txt``). Stopped at global route.
#. A search over taps up the tree and one or two buffers beside the pin (commit a362aa4): every copy within 8.4 ps
   at the slow corner but 23 ps early at the fast one (u_part2, u_part3), with the copies' pins hung directly on
   shared nets of the tree; 6,437 hold buffers, 1,139 of them in 200 um2 at the snapshot corridor's south pins (90%
   of the area there), and global route ended with 6 gcells over by one track (GRT-0116):

   .. code-block:: text

      M2  655494  142938  21.81%  1 / 0 / 1
      M3  985400  233712  23.72%  0 / 1 / 2
      M4  985556  122369  12.42%  1 / 0 / 2
      M5  970849  164904  16.99%  0 / 1 / 1
      [ERROR GRT-0116] Global routing finished with congestion.

   every overflowing gcell at x 249.7 to 255.4 um, y 1.7 to 6.8 um, on ``snp_in_data`` nets and hold-buffer nets.
#. A branch buffer (BUFx12) of the copy's own from a net up the tree, placed at that net's driver, and one more
   buffer beside the pin if the copy is still early (commit 01e1742), with 0.45 and 0.35 kept back on M2 and M3:

   .. code-block:: text

      reference slow top_port_registers 436 mean_ps 442.9 window_ps 15.0
      copy u_part0 corner slow offset_before_ps 47.9 offset_after_ps -3.6 places_tried 4 branch BUFx12_ASAP7_75t_L from net6494, 3 up
      copy u_part1 corner slow offset_before_ps 43.9 offset_after_ps -7.9 places_tried 7 branch BUFx12_ASAP7_75t_L from net6494, 3 up
      copy u_part2 corner slow offset_before_ps 13.5 offset_after_ps 13.5 places_tried 4 on its own net
      copy u_part3 corner slow offset_before_ps 27.1 offset_after_ps 14.6 places_tried 4 branch BUFx12_ASAP7_75t_L from clknet_leaf_0_clk, 2 up
      after corner slow    u_part0 -3.9  u_part1 -9.0  u_part2 +12.4  u_part3 +13.5
      after corner typical u_part0 -3.7  u_part1 -8.7  u_part2  +5.0  u_part3  +8.7
      after corner fast    u_part0 -1.9  u_part1 -6.8  u_part2  +0.8  u_part3  +7.6

   Every copy is within 15 ps of the reference at every corner (placement estimates). The tree report reads a
   register skew of 127 ps here and 123 ps in the second attempt, against 60 ps in r3. The commit message of
   01e1742 and the header of ``balance.tcl`` put that rise on the shared-net taps of the second attempt; the third
   attempt, without them, reads the same, so that cause is wrong; the header was corrected after
   the run (commit of this record), a change of comment only, which makes the tree stage's input stamp differ
   from r4's. Read again on the third tree (rising clock
   arrival at the slow corner, placement estimates), the 8,288 flops lie between 413 and 481 ps but for one,
   ``u_readout.u_norm.valid[4]``, at 380 ps, and the 171 latches between 422 and 480 ps: the figure of 127 ps comes
   from that one register (and the report's midway between early and late arrival), not from a wider tree. Why that
   register is 33 ps earlier than the rest was not looked into.

Scan order (``reports/4_cts_scan_reorder.txt``):

.. code-block:: text

   lockup_latches 171
   scan_wire_before_um 22289.3
   scan_wire_after_um 23053.8
   chain 0 members 2072 leaves 140 branches 5 branch_changes_placed 72 branch_changes 4 latches 4
   chain 1 members 2072 leaves 127 branches 5 branch_changes_placed 64 branch_changes 4 latches 4
   chain 2 members 2072 leaves 267 branches 72 branch_changes_placed 1328 branch_changes 71 latches 71
   chain 3 members 2072 leaves 298 branches 93 branch_changes_placed 1403 branch_changes 92 latches 92

Hold buffers after the tree: 6,421 at a 15 ps margin (r2: 7,059 at 8 ps). On r3's placement, with the same tree
script before the balance and a 15 ps margin, the reorder alone took them from 9,879 (where repair stopped at its
buffer cap, RSZ-0060) to 5,393. Cells after the tree: 48,019 (r2: 50,723 at the end of the flow).

Global route and repair
-----------------------

No overflow (M2 21.7%, M3 22.7%, M7 5.8% used), 20 extra iterations. Slew and capacitance before the repair: 192
misses at the flow's limits, 358 within the 20% margin; the repair inserted 643 buffers in 349 nets and left none on
the global-route estimates. Setup +0.8 ps (slow), hold +13.5 ps (fast) after repair.

Detailed route and ECO
----------------------

The first detailed route ended with 0 markers after 64 minutes (14,817 violations after the first pass). Extracted
before the ECO: setup +33.2 ps (slow), hold +0.3 ps (fast), 169 max-slew misses (r2: 414). The ECO inserted 162
buffers in 128 nets for slew (130 misses within its 10% margin), 381 hold buffers and one budget upsize; 714 new or
resized cells were legalized with 49,023 locked.

The second detailed route of the changed nets took iterations from 11,489 to 773, 446 and then to 0 markers;
route and ECO together took 7,153 s (r2: 7,553 s). The swap stage found no hold miss on the extracted wires.

Final, the flow's extraction, as sign-off reads the modes (``scripts/flow_summary.py``), at commit 01e1742:

.. code-block:: text

   timing func slow setup_wns_ps 24.3 setup_tns_ps 0.0 hold_wns_ps 37.5
   timing func typical setup_wns_ps 146.9 setup_tns_ps 0.0 hold_wns_ps 20.2
   timing func fast setup_wns_ps 218.4 setup_tns_ps 0.0 hold_wns_ps 10.2
   timing shift fast setup_wns_ps 4753.5 setup_tns_ps 0.0 hold_wns_ps 10.2
   router_markers 0
   standard_cells 49737
   cell_area_um2 7003.5
   utilization_pct 62.97
   slvt_pct 8.07

Max slew on the routed top: 3 pins over (worst 0.328 ns against 0.32, ``snp_data_station2[159]/D``), against 48
(worst 0.486 ns) in t4; sign-off's electrical check of run t5 (stopped after that check) read the same three. The
swap stage then gained a slew step (commit cb2fa66): the driver of each pin over the limit is swapped for the
faster threshold flavour of the same cell, which keeps footprint and pins, while hold through it stays positive:

.. code-block:: text

   swapped _40211_ INVx1_ASAP7_75t_L -> INVx1_ASAP7_75t_SL for slew at snp_data_station2[159]$_DFF_P_/D (-8.0 ps), hold through it 91.1 ps
   swapped snp_data_station2[87]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL for slew at _40028_/A (-7.5 ps), hold through it 41.1 ps
   swapped _40238_ INVx1_ASAP7_75t_L -> INVx1_ASAP7_75t_SL for slew at snp_data_station2[132]$_DFF_P_/D (-2.2 ps), hold through it 91.2 ps
   Slew swaps: 3, max-slew misses 3 before and 0 after

Slack after the swaps is unchanged to 0.1 ps. The stage times: floorplan 79 s, global placement 90 s, tree 623 s
(the balance about 6 minutes of it), global route 1,020 s, route and ECO 7,153 s, final 61 s.
