Design review
=============

Each row is a fault in the plan, shown by a failing case, with its fix and the run that covers it. R1 to R17 come
from the review of the plan against the Valaam-COR top-level implementation specification, and S1 to S4 from the
review of the later changes to integration, overrun and reset, and L1 to L9 from the review of the routed and
signed-off databases of the first full pass and of the plan's changes that followed. Bench runs are named by their plusarg
(``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 36 9 33 22

   * - Case
     - Severity
     - Fix
     - Covered by
   * - R1. With a free-running sweep and markers every 1,000,000 cycles, 32 counters of a partition covered
       1,000,432 cycles and 216 covered 999,936, yet one reciprocal scaled them all.
     - serious
     - The marker restarts the sweep at counter 0, so at a constant spacing every count covers exactly the spacing.
       ``SHORT_W`` becomes 12 (a 990-cycle gap). The first integration after a spacing change is flagged.
     - ``test=spacing`` (a 2,500-cycle spacing checked count by count, and a spacing change)
   * - R2. The readout carried no sign counts, so synthesis would remove the sign counters as unloaded.
     - serious
     - 32 sign-count beats join the readout, 1,056 beats in all.
     - ``test=workload`` (every sign-count beat), ``test=latency`` (``readout_cycles`` at most 1,200)
   * - R3. With ``res_ready`` registered at its pin, ready going 1 then 0 lost a beat, and 0 then 1 sent one twice.
     - serious
     - ``res_ready`` enables the output register and the FIFO read directly. ``cfg_valid`` and ``cfg_data`` enter a
       two-entry skid buffer, so ``cfg_ready`` comes from a flop.
     - ``test=handshake``
   * - R4. A reciprocal written 500 cycles after a marker scaled about 450 coefficients with the old value and the
       rest with the new one. At the shortest spacing a 1,024-word grid load did not fit between readouts.
     - serious
     - ``RECIP`` and every control the readout uses are latched at the marker. Table writes wait during a readout,
       and a readout that begins with a table packet partly written flags its beats.
     - ``test=tables``
   * - R5. At the shortest spacing with ``res_ready`` low for 1,100 cycles, the next marker cleared the bank being
       read and replaced the thresholds, and about 600 beats left wrong and unflagged. Power beats sent at fixed
       times could overflow a full FIFO.
     - serious
     - A marker ends an unfinished readout, drops its remaining beats and sets the overrun sticky bit. Power results
       wait in a register file under the FIFO's flow control.
     - ``test=overrun``
   * - R6. With one reset stage to the top's marker logic and two to the partitions, a marker one cycle after release
       was taken by the top and missed by the partitions, and an uncleared bank was reported as valid.
     - serious
     - Reset travels in the sample word through the broadcast stages, so every unit that acts on the marker leaves
       reset on the same sample.
     - ``test=reset`` (a marker in each cycle from 8 before to 8 after release)
   * - R7. A register on ``scan_en`` turned shift into capture after one cycle, and a register on ``test_mode``
       closed clock gates in mid-shift.
     - serious
     - Both are static controls, buffered to their loads, set by case analysis and never registered.
     - ``make check-scan`` (``tb/vcor_scan_tb.sv``) through all 20 chains in ``shift`` conditions; passed on the
       routed netlists of both levels (run f1)
   * - R8. A receiver strapped to 1-bit at a 5-frame spacing gave a magnitude fraction just above 1, the table index
       64 wrapped to 0, and all 31 of its baselines were corrected wrongly. Fully correlated inputs wrapped the grid
       row the same way.
     - serious
     - Fractions saturate just below 1 and the table index is clamped to 63. The grid is indexed by the magnitude of
       the correlation, with the cell clamped to 30 and the sign restored afterwards.
     - ``test=saturate``
   * - R9. Two 42 um accumulators stacked in one column took 84 of the 88 um side, so a synthesis 5% below plan
       left a partition too small to hold them.
     - serious
     - The accumulators stand as a facing pair at the south-east corner (about 27 x 42 um), with the
       read-modify-write logic between their pins.
     - ``scripts/check_floorplan.py`` on the placed partition (macro places and orientations)
   * - R10. The locked cell figures are twice the planned sizes, and the size check allows 1.5 times them, so a
       design three times the plan would pass.
     - serious
     - None. The specification's counts are estimates that synthesis settings alone move by half, so the lock keeps
       a ceiling. The sizes are held by ``SHORT_W``, the 54% utilization and the outline, which are measured.
     - Cell counts at first synthesis against 25,000 and 17,000, reported in the README
   * - R11. The FIFO's clock gate closed when the readout ended while beats still waited behind a low
       ``res_ready``.
     - minor
     - The gate stays open while the FIFO holds a beat.
     - ``test=handshake`` (``res_ready`` low as the last read issues)
   * - R12. A spacing above 1,073,741,823 cycles can overflow a 32-bit count, and the spacing counter wrapped, so
       such an integration looked valid.
     - minor
     - The spacing counter saturates, and a spacing above 1,073,741,823 cycles is out of range and flagged.
     - No simulation (over 10^9 cycles). ``make formal`` proves with abc pdr and k-induction that the counter
       counts exactly, stops at 2^30 and flags a marker beyond it; ``make formal-fail`` shows the proof failing
       without the saturation.
   * - R13. Configuration words taken in the cycle that reset fell were lost, and the data words that followed were
       read as headers.
     - minor
     - A reset discards a partly received packet, and the host starts again with a header (interface document,
       Configuration).
     - ``test=reset`` (reset in mid-packet, then a packet in the first cycle after reset)
   * - R14. No minimum reset length was given, and the broadcast's marker bits had no reset, which left the bank
       select unknown in a four-state run.
     - minor
     - The shortest reset is 8 cycles and the marker bit is reset at every stage. A reset drops the snapshot beats
       in flight.
     - ``make check-four-state`` (Icarus, all-X start, 8-cycle reset, in CI and in ``make signoff``; its bad inputs,
       a 2-cycle reset and a copy of the RTL without the snapshot valid bit's reset, fail), ``test=reset`` at the
       minimum length
   * - R15. A plain 32-bit reciprocal lost 3% of precision at the longest spacing.
     - minor
     - The reciprocal is a 16-bit mantissa with a 6-bit shift.
     - The reference model's error check at the shortest and the longest spacing
   * - R16. 257 snapshot pins at 0.096 um on M5 need 24.7 um, more than the planned 20 um corridor.
     - minor
     - A 30 um corridor with pins on M5 and M7.
     - ``scripts/check_floorplan.py`` (pin sides)
   * - R17. Partition test pins budgeted like the top's could not hold, because a chain leaves the partition for a top
       port with no register between.
     - minor
     - ``scan_in`` 0.60 ns and ``scan_out`` 0.80 ns in ``func``, with the last flop of each chain at its pin, and
       5.0 ns both ways in ``shift``.
     - ``make check-budgets`` in all four contexts. On the first routed views (run f1) every pin held but
       ``scan_in`` in ``func``, up to 81.7 ps over. The top's post-route ECO upsizes the drivers of those paths;
       after it (run f2) ``scan_in`` still misses by up to 81.2 ps, and is open
   * - S1. The first reported integration after reset covers lengths set by the reset, not by a marker (with reset
       released at 0 and markers at 4,960 and 7,008, counter 0 covers 2,480 cycles and counter 247 covers 1,984),
       and no flag rule marked it.
     - serious
     - The integration that ends at the second marker after reset always carries the spacing flag (interface
       document, Integration).
     - ``test=workload``, ``test=reset``
   * - S2. When a marker arrives during every readout (a slow consumer, or a spacing near the readout time), a table
       write that waits for the readout to end waits forever and blocks the link.
     - serious
     - In a readout that began with an overrun, a waiting table write takes single cycles from it, and the beats
       issued after it carry the table flag.
     - ``test=overrun``
   * - S3. A synchronous reset cannot clear registers whose clock gate is closed.
     - serious
     - Every clock gate is forced open while its reset is active, so 8 reset cycles clear every pipeline.
     - ``test=reset``, ``make check-four-state``; signoff's gate-level runs from random starts are not run yet
   * - S4. An overrun marker left open which beats were dropped, and reads issued before the marker could return the
       new bank's counts under the old integration number.
     - serious
     - Every beat of the old readout that has not entered the FIFO is dropped, issued or not. Beats in the FIFO and
       the output register are kept and sent unchanged (interface document, Where requests meet).
     - ``test=overrun``

   * - L1. Scan chains stitched by location crossed clock branches at every turn: the top needed about 7,000 hold
       buffers after its tree, 14% of its cells, most on scan paths between the strips' regional trees and the east
       column.
     - serious
     - Members and port pairs fixed at placement; after the tree the order within each chain follows the clock
       leaves (``flow/scan_reorder.tcl``), with a lock-up latch where a chain changes branch.
     - Run r4: 6,421 hold buffers after the tree at a 15 ps margin (7,059 at 8 ps before), 171 lock-up latches; on
       the first pass's placement at equal margin the reorder took them from 9,879 (repair stopped at its cap) to
       5,393. The scan shift through all 20 chains on sign-off's netlists passes (run f4)
   * - L2. Two partition budgets did not hold in place: ``scan_in`` arrived at up to 681 ps of its 0.60 ns and
       u_part3's ``rd_data[8]`` took 537 ps of 0.50 ns, while inside the partition both needed far less; u_part2 was
       clocked 47 ps early.
     - serious
     - ``rd_data`` 0.60 ns and ``scan_in`` 0.75 ns; each copy balanced against the top's port registers
       (``flow/vcor_top/balance.tcl``); 30 ps kept on each side, measured on both sides by
       ``scripts/pin_budgets.py``; the partition's outputs carry 20 fF and its repair aims 30 ps above zero.
     - ``make check-budgets`` on sign-off's views, run f4: every pin but ``scan_in`` keeps 30 ps on both sides in
       every context, corner and mode; ``scan_in`` misses at the slow corner in ``func`` (partition's side down to
       -4.7 ps, top's side 26.2 ps at u_part1). Run v1, with a 40 ps hold budget on ``scan_in`` and repeaters on
       the top's ``scan_in`` nets: the partition's side keeps 109.5 ps or more, u_part0, u_part1 and u_part3 keep
       34.2 ps or more on the top's side, but u_part2's top side keeps -10.2 to 27.0 ps, u_part3's ``scan_out[2]``
       24.5 ps, and u_part1's and u_part3's ``scan_in`` arrive 27.4 to 39.8 ps after the mean clock at FF, inside
       the hold budget. Open after three attempts (``signoff/pending``). Copies balanced within 6.7 ps (v1)
   * - L3. The post-route ECO made the slew misses it was meant to remove: its repair sized new nets with no wire
       estimate (EST-0027), and 414 misses had reached the routed database before it.
     - serious
     - Slew and capacitance repaired at global route with a 20% margin; the ECO estimates its new nets on their
       global routes before it reads the extracted parasitics.
     - Sign-off's electrical check: 169 misses before the ECO and 3 after it (run r4, t5), none after the swap
       stage's slew step (run t7, PASS)
   * - L4. The M8 and M9 mesh at 25 um could not carry the partitions' current: 2.28% against the top's 2.0%.
     - serious
     - The mesh at 12.5 um, with the feed points generated again from the floorplan and checked against the
       sign-off configuration (``scripts/power_sources.py``).
     - Sign-off's ir check, run t7: 1.22% (VDD) and 1.41% (VSS), PASS
   * - L5. The flow's SDC gives the static ``scan_en`` and ``test_mode`` a multicycle of 10 and 9 in ``func`` with no
       proof or assertion.
     - minor
     - The multicycle stays, with its reason in the SDC, and the scan bench asserts that no rising edge in test
       mode comes within 10 ns of a change of either control.
     - ``make fail-scan-control`` (the assertion fails on a capture edge 6 ns after a change); the scan shift run
       of f4 passes with it
   * - L6. The partition's SIGNOFF PASS was given on a database built before the clock-tree script gained the top's
       regional trees, so the committed scripts had not reproduced it.
     - minor
     - None beyond the clean run.
     - Run s3 (the partition rebuilt from its floorplan by the committed scripts, SIGNOFF PASS); a ``make signoff``
       from a clean checkout has not been run yet
   * - L7. A wider ``rd_data`` split may still not cover the west copies, whose readout pins are about 107 um
       farther from the capture register; above 570 ps a register stage is due.
     - serious
     - Measure all four buses after the balance; a register stage next to each partition's readout pins only if
       any bus needs more than 570 ps.
     - ``make check-budgets``, run f4: the longest bus takes 446.5 ps of the top's 600 (u_part3; the west copies
       268 ps), so no register stage is due
   * - L8. Balancing the early copy moves its hold: paths from the top into it fail once it is clocked later.
     - minor
     - Hold is repaired after the balance, in the tree stage, and again at global route and in the ECO.
     - Flat timing at both corners, run f4: hold +9.3 ps (fast) and +32.8 ps (slow) in both modes
   * - L9. With chains stitched only after the tree, CI could no longer check chain count, lengths and port pairs.
     - minor
     - Members and ports are fixed at placement and checked there; the reorder stops on any change of members,
       ports or last flop.
     - ``scripts/check_floorplan.py`` in CI (every scan flop in one chain, chain ends within 10 um of their pins,
       and a chain file with one flop left out fails), and the reorder's own check in run r4

Each row names the check or run that covers it; the README says which have passed on which run.
