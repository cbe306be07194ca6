v1: release 1.0, ``make signoff`` from a clean clone
====================================================

A fresh clone of main at commit 3de7e31, with ``build/`` a link to an empty folder under ``/var/cache``, built and
signed off by one command::

   make signoff SIGNOFF_ARGS="-j 8 --release --record"

That is every level from RTL to GDS (the partition on 4 threads, the top on 8, as ``flow/*/settings.mk`` pin them),
the partition's views for the top, the layout pictures, ``signoff run --release --record`` of ``vcor_part`` and then
of ``vcor_top``, the feed-point check, and the project's own checks on sign-off's netlists and parasitics with each
one's bad inputs. The release bars apply: nothing may be open. Commit 3de7e31 carries the third attempt at the
``scan_in`` budget (below); nothing else in the flow changed since r4 and s3.

Verdicts
--------

The third ``make signoff`` was running when this record was first written; its verdicts follow when it ends.


The scan_in budget, third attempt
---------------------------------

Run f4 left ``scan_in`` short of the 30 ps that each side of a partition pin keeps: the partition's side at -4.7 to
18.7 ps of its 0.25 ns on all 16 pins, u_part1's top side at 26.2 and 28.1 ps of 0.75 ns. The flat paths of f4 gave
two causes:

.. code-block:: text

   f4, func, SS, scan_in[8] into u_part1 scan_in[0] (flat timing)
                                    Cap   Slew  Delay   Time
   input external delay                          500.0  936.3
   input5550/Y (BUFx2_ASAP7_75t_R)  32.2  268.3   77.6 1015.2   top's port buffer, 124 um of wire, no repeater
   u_part1/hold3139/Y (BUFx2)        0.8   26.5  189.3 1204.6   wire 101 ps, then a hold buffer on a 268 ps edge
   u_part1/hold1927/Y (BUFx2)        0.7   11.5   30.8 1235.4   second hold buffer
   u_part1/input1646/Y (BUFx2)       0.5   10.4   24.7 1260.1   the partition's port buffer
   u_part1/hold1928/Y (BUFx2)        0.6   11.0   24.6 1284.6   third hold buffer
   u_part1/counts[1292]$_DFF_P_/SI                        1284.7   first flop of the chain, at the pin
   slack                                                    27.3

- The partition's SDC gave ``scan_in`` a minimum input delay of 0 ps, so its hold repair put three hold buffers on
  each ``scan_in`` path (85 ps at SS, 36 ps at FF), although the top's wire from its north-edge ports delays each
  pin by more than that at every corner. Alone, at FF, the first flop needed 18 ps more than a 0 ps input gave it.
- The top drove u_part1's pins through its BUFx2 port buffer and up to 124 um of wire with no repeater: 180 ps from
  port to pin, and a 268 ps edge at the pin that slowed the partition's first cell from 27 to 88 ps.

Changes at 3de7e31:

- ``scan_in`` has a hold budget: the partition's SDC lets it change no earlier than 40 ps after the mean clock
  arrival in both modes, and ``signoff/vcor_part.toml`` declares it (``input_ns = [0.04, ...]`` for ``scan_in``,
  the other inputs brought back to 0 ps by name; signoff's sdc check passes). The partition's hold repair then
  inserted 1,391 buffers after the tree instead of 1,403, none on a ``scan_in`` path.
- ``flow/vcor_top/repeaters.tcl``: at placement, a repeater at least every 100 um on each top net into a partition's
  ``scan_in`` pin, 24 on the 16 nets (one on each 120 to 145 um net to the west copies, two on each 210 to 235 um
  net to the east copies).
- The top's post-route pin-budget repair aims 55 ps below each budget (was 25): the 30 ps margin and up to 24 ps by
  which its own estimate of a copy's clock has read off the flat timing.

Later, at e077df5 (scripts only, not part of this run's flow): the pin-budget check holds the top to the hold
budget. ``scripts/flat_timing.tcl`` writes each input's earliest arrival at its first load inside the copy, and
``scripts/pin_budgets.py`` fails where a ``scan_in`` pin's comes less than 40 ps after the copy's mean clock;
``tests/cases/pin_budgets_early.tsv`` (25 ps) fails as expected.


Partition
---------

The partition's flow at 3de7e31 (4 threads): floorplan 19 s, scan swap 6 s, global placement 49 s, detailed
placement 20 s, tree 99 s, global route 343 s, detailed route 1,493 s, final 34 s. The flow's own final report:

.. code-block:: text

   timing func slow setup_wns_ps 36.7 setup_tns_ps 0.0 hold_wns_ps 21.6
   timing func fast setup_wns_ps 99.8 setup_tns_ps 0.0 hold_wns_ps 8.8
   timing shift fast setup_wns_ps 4864.9 setup_tns_ps 0.0 hold_wns_ps 8.8
   clock func slow latency_mean_ps 161.7 skew_ps 49.4 port_offset_ps 6.4 clock_slew_ps 57.3
   router_markers 0
   standard_cells 33795, cell_area_um2 4479.5, utilization_pct 61.26, slvt_pct 9.68

Alone, at SS in ``func``, the partition's side of ``scan_in`` now takes 106 ps of its 0.25 ns (slack 144.1 ps from
``scan_in[0]``, the port buffer and the first flop; s3: 62 ps with the three hold buffers).

While the top was built, the same databases were signed off once more by hand, as a check ahead of ``make
signoff``'s own run (``signoff run signoff/vcor_part.toml -j 4 --release --out build/signoff/vcor_part_early``)::

   SIGNOFF PASS vcor_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   figures: ... setup_slack_ns=0.036692 hold_slack_ns=0.00882 ... power_mw=23.647

(``lock`` was not applicable there because the clone had no copy of the locked files beside it; they were linked in
before ``make signoff`` reached sign-off, and ``signoff lock`` then read ``LOCK PASS``.)

Two more drc draws of the partition (``--only drc --seed 2`` and ``--seed 3``, 36 of its 100 windows each): both
PASS, 3 of 3 items.

Top
---

The top's flow at 3de7e31 (8 threads): floorplan 79 s, scan swap 6 s, global placement 93 s, detailed placement
28 s, tree 597 s, global route 4,622 s, route and ECO 8,829 s, swap 95 s, final 56 s.

- Repeaters: ``scan repeaters: 24 inserted on 16 partition scan_in nets`` at global placement.
- Clock balance (placement estimates after the tree, SS): u_part0 +41.0 to +5.7 ps, u_part1 +25.4 to -1.2 ps,
  u_part2 +21.7 to -6.7 ps, u_part3 +26.7 to +3.3 ps from the mean of the top's 436 port registers (r4: -9.0 to
  +13.5 ps). 6,279 hold buffers after the tree at the 15 ps margin (r4: 6,421), 47,911 cells.
- Global route: no overflow (M2 21.7%, M3 22.7% used). Setup repair at global route started from -37.3 ps (28
  endpoints, the clock-gate enable ``u_readout.u_fifo.u_output_gate.u_icg/ENA`` worst) and took 41 passes, about 40
  minutes, to +6.0 ps; the stage ended at setup +1.6 ps (SS) and hold +14.3 ps (FF), against r4's +0.8 and +13.5.
- Detailed route: 14,818 violations after the first pass, 0 after the eighth (90 minutes; r4 64). Extracted before
  the ECO: setup +6.0 ps (SS), hold +5.2 ps (FF). The ECO inserted 196 buffers in 145 nets for slew, 395 hold
  buffers, and upsized 36 cells for the ``scan_in`` budgets; 713 new or resized cells were legalized with 48,841
  locked. The second detailed route went from 12,222 violations to 0 in seven passes.
- The flow's final report then read setup -12.5 ps at SS (TNS -338.7 ps), all on the FIFO's entry registers,
  through the select that ``u_readout.power_valid`` drives to the entry muxes (an 81-load inverter, then a BUFx3
  with 33 loads at 167 ps and a BUFx6f with 68), and hold +12.7 ps at FF. No stage after the ECO repaired setup.

``make signoff`` asks for no stage twice, so this top would have gone to sign-off at -12.5 ps. The swap stage, which
already swapped flops for hold and drivers for slew without touching a wire, gained a third step at 44b1717: along
the worst path to each endpoint under +10 ps at SS it swaps the cell with the longest stage delay to its faster
threshold flavour of the same footprint, while the endpoint's slack improves and hold through the cell keeps 10 ps.
On this top:

.. code-block:: text

   swapped _37752_ AO32x1_ASAP7_75t_R -> AO32x1_ASAP7_75t_L for setup at u_readout.u_fifo.entry[408]$_DFF_P_/D: slack -12.5 to 6.2 ps
   swapped place3962 BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_SL for setup at u_readout.u_fifo.entry[408]$_DFF_P_/D: slack 6.2 to 17.3 ps
   swapped _37286_ AO32x1_ASAP7_75t_R -> AO32x1_ASAP7_75t_L for setup at u_readout.u_fifo.entry[877]$_DFF_P_/D: slack -1.0 to 17.8 ps
   swapped _36419_ AO32x1_ASAP7_75t_R -> AO32x1_ASAP7_75t_L for setup at u_readout.u_fifo.entry[133]$_DFF_P_/D: slack 7.9 to 14.9 ps
   Setup swaps: 4, endpoints under 10 ps: 98 before and 0 after
   corner slow setup_ps 11.4 hold_ps 37.8
   corner fast setup_ps 210.2 hold_ps 12.7

The first ``make signoff`` (at 3de7e31, ``SIGNOFF_ARGS="-j 8 --release --record"``) built both levels to GDS and
then stopped at sign-off with ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of
your own``. A second ``make signoff SIGNOFF_ARGS="-j 8 --release"`` at 3de7e31 was stopped by hand during the
partition's sign-off once the top's -12.5 ps was read. The clone was then moved to 44b1717 and ``make signoff
SIGNOFF_ARGS="-j 8 --release"`` run a third time: it rebuilt the top's swap, final and GDS stages and the pictures,
nothing else, and signed off both levels. So the databases signed off here come from an empty ``build/`` at
3de7e31 and an incremental make at 44b1717; a single make from an empty folder at 44b1717 has not been run (it
would take about five hours on this machine).

