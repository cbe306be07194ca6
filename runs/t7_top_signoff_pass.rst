t5 to t7: the top of r4 to SIGNOFF PASS
=======================================

Full sign-off runs of the top of r4 (``signoff run signoff/vcor_top.toml``), with the partition of s3:

- t5, commit 01e1742, stopped after its electrical check: 3 max-slew misses, worst 0.328 ns against 0.32 at
  ``snp_data_station2[159]/D`` (t4: 48, worst 0.486 ns). The swap stage gained its slew step (commit cb2fa66, run
  r4) and the top was finished again.
- t6, commit cb2fa66, ``-j 10``: every check that ran passed, but electrical and ir failed on ``pending/*``
  ("nothing fails under the pending row ... remove the row"): sign-off reads ``signoff/pending`` when it starts,
  and the rows of the closed items were removed only while it ran. Stopped after the ir check; its netlist and
  parasitics serve run f4, and its drop map is read below.
- t7, commit cb2fa66 with the closed rows removed from ``signoff/pending``, ``-j 11 --record``:

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 152 of the die's 759 windows; --seed draws others
   PASS  routing      6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS vcor_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures (runs/signoff.csv): setup +23.8 ps, hold +10.2 ps over every mode and corner, 37,300 cells at synthesis,
7,003 um2 of cells, 421,810 um of wire, 129.1 mW (an estimate: SRAM powers as specified), static drop 1.41% (VSS,
9.85 mV) against the top's 2.0% share, die 74,401 um2 against the goal of 74,401. The ingress latency is 5 at
every destination and the snapshot latency 3, on the RTL and on the final netlists (bench and gate-level checks).

Drop map (t6's ``ir/`` files, the same layout and sources): the worst VDD point is on ``u_part1``'s M1 rails at
(62.2, 166.4) um, 8.52 mV (1.22%), then the table memory ``u_ief`` at (280.5, 192.9) um, 8.44 mV; the worst VSS
point is on ``u_part3`` at (168.9, 167.4) um, 9.85 mV (1.41%), then ``u_ief`` at 8.71 mV and ``u_part2`` at (168.9,
58.3) um, 8.68 mV. Against t4 (2.28% and 2.12%), the 12.5 um mesh halved the drop between the bumps and the
partitions' pins, as the scratch copy of the first pass had read (1.21% and 1.40%).

The M6.AUX.3 markers of t2 and t4 are gone in the drawn windows. The deck samples windows, so two more draws of the
drc check alone ran on the same GDS (``signoff run signoff/vcor_top.toml --only drc --seed 2 -j 2`` and
``--seed 3``), each on 152 other windows:

.. code-block:: text

   seed 2: PASS  drc  3 of 3 items passed, 2519 s   (138,752 markers in the 15 rules that sign-off does not judge)
   seed 3: PASS  drc  3 of 3 items passed, 2526 s   (138,328 markers in those rules)

None of the three draws (t7, seeds 2 and 3) has an M6.AUX.3 marker; t2 and t4 had 8 in theirs.

The mutant check keeps the m1 survivors (6, 10, 16, 23 and the control draw's), each listed with its reason in
runs/m2.
