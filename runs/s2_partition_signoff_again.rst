s2: partition signoff on the GDS of the current stream script
==============================================================

``signoff run signoff/vcor_part.toml -j 4 --record`` at commit 71f6bea. The partition's database is the one of run
s1, rebuilt by the current scripts with the same content; only its GDS was streamed again, by the stream script
that writes no time stamps and takes its LEF and GDS paths as absolute (commit d3b9534). The top's ``levels`` check
(run t1) needs a run of the partition's own that judged the GDS the top reads.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS vcor_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The figures are those of s1 to the last digit (setup +44.3 ps, hold +1.9 ps, 33,103 cells, 127,171 um of wire,
23.6 mW, drop 0.20%), and runs/signoff.csv is unchanged.
