r3: hold repair on the routed top by threshold flavour
=======================================================

``make gds LEVEL=vcor_top`` at commit 162d1a5 and again at bbf2df6, which add the stage 5_swap (flow/hold_swap.tcl) between the routed
database of r2 and the final stage. The two hold misses of t2 are scan paths, QN wired straight to SI, from
registers on the register tree to registers behind the capture gate, 74 ps later on the clock. The stage extracts
the routed database, and for each path that misses hold at any corner swaps the launching flop for the slower
threshold flavour of the same cell, which has the same footprint and pins, so no wire changes. A swap stays only if
the endpoint's worst hold slack improves and setup through the flop keeps the flow's margin.

.. code-block:: text

   swapped snp_data_station2[253]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R: hold at
      u_readout.norm_count[9]$_DFF_P_/SI -9.5 to 1.1 ps, setup through it 516.4 ps
   swapped snp_data_station2[239]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R: hold at
      u_readout.norm_count[31]$_DFF_P_/SI -6.6 to 2.4 ps, setup through it 497.0 ps
   Hold swaps: 2

Final, extracted, as signoff reads the modes:

========= ============ ============
Corner    r2 hold      r3 hold
========= ============ ============
slow      -9.5 ps      +15.2 ps
typical   -7.7 ps      +6.8 ps
fast      -7.4 ps      +1.1 ps
========= ============ ============

Setup is unchanged (+46.2 ps slow), and so are the 48 max-slew misses, which need new wires. A first form of the
script kept the timer's path objects across a swap and crashed (``sta::PathExpanded`` in a segmentation fault);
it now collects the candidates by name first.

The first form (162d1a5) wrote the database from the session that had run ``extract_parasitics``, which drops the
router's patches. A signoff run on it (t3, stopped once the cause was clear) reported:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed
           fail gds/wires: 8 wires, vias or pins of the database are missing from the GDS: on M2 at 248.514 72.945 um ...
           fail rules/Min_Area/M6: 95 in .../routing/violations.txt
           note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

In t3, ``slack`` passed every corner, and failed only on the pending row for hold that was no longer needed. The
second form (bbf2df6) chooses the swaps in one session and makes them in another that reads the routed database
without extraction; the final figures above are the same.

The partition's final stage ran again, because final.tcl now names the routed stage; its database, DEF, netlist
and views came out byte for byte the same, and only the SPEF's date line differs.
