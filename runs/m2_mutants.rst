m2: the m1 survivors against the bench
======================================

The nine survivors of m1 were taken again: the bench gained the tests that can reach them, and each of the rest
was read for an effect that the ports can show. The bench gained a grid rewrite phase in ``test=tables``, a stricter end to
``test=latency`` and a check that the functional runs keep ``scan_en`` and ``test_mode`` low. The RTL is unchanged.

What was run
------------

All twelve bench runs pass on the RTL, built with Verilator 5.046 and the options that signoff uses.
``test=tables`` now takes 47,528 cycles instead of 37,128, and the twelve runs take about 11 s together. Then the
mutant check of the top, with the same draw as m1::

   signoff run signoff/vcor_top.toml --only mutants -j 2

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 766 s
   86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   85 % (at least 70), 17 of 20 caught (0 others proved equivalent, 1 set aside)

The partition's mutant check was not run again. Its two survivors sit in logic that the top's ports cannot show
(see below), so the new tests cannot change its figures.

Survivors
---------

None of the survivors dies. Each one either changes nothing at the ports or needs a run far longer than the mutant
check allows.

======================== ================================================= ========================================
Mutant                   Change                                            Why no run catches it
======================== ================================================= ========================================
6                        ``previous_spacing[28]`` of the marker unit       The bit is set only by marker spacings of
                         stuck at 0                                        2^28 cycles or more. At about 48,000
                                                                           cycles per second, two such integrations
                                                                           would take over 3 hours of simulation.
10                       threshold unit's pipeline clock gate held open    Power only. The registers that then load
                                                                           every cycle feed the power register file
                                                                           only under ``ratio_valid``.
16                       one bit of the magnitude-fraction multiplier's    Row 6's bit 31 is count bit 25 under
                         carry-save tree inverted (row 7, bit 31 in the    ``M[6]``, and the carry differs only
                         majority of rows 6, 7 and 8)                      when count bit 25 and ``M[6]`` are set,
                                                                           which needs a magnitude count of 2^25,
                                                                           an integration of 2^24 cycles (about
                                                                           350 s of simulation per run).
23                       ``ce`` of grid bank 1 held high                   Idle reads only. Bank 1 is read at an
                                                                           address but never written, because its
                                                                           ``we`` is its own. The read word is
                                                                           registered and used only with a valid
                                                                           count.
95 (control)             ``ce`` of the inverse-error-function table held   Idle reads only, as for 23.
                         high
97 (control)             grid write pipeline of ``vcor_norm`` not reset    It changes only a grid word whose write is
                                                                           still in the pipeline when the readout
                                                                           enters reset, that is, a word accepted
                                                                           within a few cycles before a reset. The
                                                                           interface document leaves that word's
                                                                           outcome open, and the bench keeps table
                                                                           writes 16 cycles away from a reset.
103 (control), 110       a partition's ``readout_en`` held high (103 in    The finished bank is read every cycle and
                         the top's draw, 110 in the partition's)           ``rd_data`` reloads between reads. The top
                                                                           captures ``rd_data`` only 3 cycles after
                                                                           ``rd_en``, when both designs hold the
                                                                           same word.
93 (partition)           ``readout_returned`` held high                    As 110. ``rd_data`` between reads is not
                                                                           specified by the interface document, so
                                                                           no bench may require that it holds.
======================== ================================================= ========================================

For 23 the bench now rewrites one grid point alone in each bank in turn. It picks the cell with even row and column
that the previous readout used most, so that all four points of the cell share one bank address, and the next
readout must read that cell, or the run fails. This checks that a single write lands in its own bank and leaves the
other three words at that address unchanged. It does not kill mutant 23, whose bank 1 never writes.

For 6 a formal property was tried on top of the spacing proof: the stored spacing equal to the reference count in
every bit after each marker, and the spacing flag of each integration predicted from the spacings. In the proof the
property failed on the unchanged RTL one cycle after reset, because the proof lets ``rst_n`` and the marker change
between the clock gate's latch and the flops within one cycle. An assumption that inputs change once a cycle did
not remove the failure within this run's time, so the property was taken out, and ``make formal`` passes as before.

Fixed latencies
---------------

``test=latency`` prints the figures only when all five destinations are measured, and fails when either ingress
figure is not 5 or the snapshot figure is not 3. Two changed copies of the RTL, kept outside the repository, show
this:

- partition 2's sample data one register later than its marker: the bench reports ``partition 2: data-to-marker
  offset 1``, ``FIGURE ingress_latency_max 6`` and ``BENCH FAIL (90 errors)``;
- a fourth snapshot station: ``snp_out_valid`` and ``snp_out_data`` miss in every cycle from cycle 15, and the run
  stops with ``BENCH FAIL (200 errors)``.

The counts depend only on where data and marker meet, so a destination whose data, marker and reset are all one
cycle later gives the same beats. The ports show the alignment, and the 5 itself rests on the documented path.
signoff's last full runs (t4 at the top, s2 at the partition) show the figures on the netlists: every gatesim log of
``test=latency``, on the synthesized and on the final netlist of both levels and from all four starts, has
``FIGURE ingress_latency_min 5``, ``FIGURE ingress_latency_max 5`` and ``FIGURE snapshot_cycles 3``. The gatesim
check was not run again with this bench.

Scan controls
-------------

The scan bench now takes capture edges before and after the shift, changes ``scan_en`` and ``test_mode`` only with
the clock stopped low, and fails when a rising edge in test mode comes less than 10 ns after a change of either. On
the partition's signoff netlist, with the harness of the last passing scan check, the normal run gives ``SCAN PASS:
4 chains, 4497 flops, 1189 cycles, 4760 bits checked, 4 capture edges``, and the run with ``+capture_setup_ns=6``
gives ``ERROR 11948.0 ns: capture edge 6.0 ns after a change of scan_en or test_mode, at least 10.0 ns needed`` and
``SCAN FAIL``. ``make fail-scan-control`` could not be shown passing: ``build/vcor_part/scan_chains.txt`` was written
by a later flow run than the signoff netlist, so the scan check itself fails on that pair with the old bench as well.
The top's scan run was not made with the new bench.
