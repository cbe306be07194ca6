r3: hold repair on the routed top by threshold flavour
=======================================================

``make gds LEVEL=vcor_top`` at commit 162d1a5, which adds the stage 5_swap (flow/hold_swap.tcl) between the routed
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

The partition's final stage ran again, because final.tcl now names the routed stage; its database, DEF, netlist
and views came out byte for byte the same, and only the SPEF's date line differs.
