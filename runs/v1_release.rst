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

The third ``make signoff`` (at 44b1717, ``SIGNOFF_ARGS="-j 8 --release"``) rebuilt the top's swap stage onwards and
signed off both levels under the release bars:

.. code-block:: text

   SIGNOFF PASS vcor_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... die_area_um2=9343.2 cell_area_um2=4479.5 wire_length_um=1.2564e+05 power_mw=23.647
            setup_slack_ns=0.036692 hold_slack_ns=0.00882 timed_endpoints=18228 exceptions=4
   PASS power sources VDD: 140 points equal the floorplan's
   PASS power sources VSS: 120 points equal the floorplan's
   SIGNOFF PASS vcor_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: ... synth_cells=37300 die_area_um2=74401 cell_area_um2=6987.3 wire_length_um=4.2127e+05
            power_mw=128.96 setup_slack_ns=0.014905 hold_slack_ns=0.012657

Top items read from ``report.json``:

.. code-block:: text

   slack setup/func/SS      0.014905 ns, u_readout.power_valid$_SDFF_PP0_/QN to u_readout.u_fifo.entry[133]$_DFF_P_/D
   slack hold/func/FF       0.012657 ns, u_power.magnitude_count[799]$_SDFF_PP0_/QN to u_power.magnitude_count[798]$_SDFF_PP0_/SI
   ir drop/VDD              1.2169 % (at most 2), 8.52 mV at u_part1
   ir drop/VSS              1.4076 % (at most 2), 9.85 mV at u_part3
   electrical slew/func/SS  0 pins over; worst snp_data_station2[173]$_DFF_P_/D 0.3176 ns (at most 0.32)
   clocks port_skew/func/SS 0.048699 ns (at most 0.05), data_s1[48]$_DFF_P_/CLK at 0.3912, mean 0.4399
   clocks slew/func/TT      54.761 ps (at most 60)
   mutants all              86.667 % (at least 85), 26 of 30 caught
   mutants control          85 % (at least 70), 17 of 20 caught (1 set aside)
   record                   19 of 19 figures within 2% of runs/signoff.csv (setup 0.014905 against 0.023784 ns)
   drc                      152 of 759 windows, 0 judged markers

``runs/signoff.csv`` was not written again: signoff refuses ``--record`` in a release run, and every recorded figure
lies within its 2% of the record. The port-register skew at the top, 48.7 ps at SS, is 1.3 ps inside signoff's bar.

Both levels' gate-level runs of ``test=latency`` (signoff's gatesim, on the synthesized and the final netlist, from
all four starts) print ``FIGURE ingress_latency_min 5``, ``FIGURE ingress_latency_max 5`` and ``FIGURE
snapshot_cycles 3`` in every log.

Two more drc draws of each level on the same GDS (``signoff run ... --only drc --seed N``):

.. code-block:: text

   vcor_part  seed 2  PASS, 36 of 100 windows, 0 judged markers
   vcor_part  seed 3  PASS, 36 of 100 windows, 0 judged markers
   vcor_top   seed 2  PASS, 152 of 759 windows, 0 judged markers (2,400 s at -j 2)
   vcor_top   seed 3  PASS, 152 of 759 windows, 0 judged markers (2,380 s at -j 2)

No M6.AUX.3 marker in any of the six draws.

The project's own checks (``make check-own`` and ``make check-own-fail`` inside ``make signoff``):

.. code-block:: text

   FOUR-STATE PASS: 5596 cycles after a 8-cycle reset, 2112 result beats, 2796 snapshot beats
   targets: 8 of 8 met        (partition 53.98% at floorplan, SLVT 9.68% and 8.14%, top 329.6 x 225.7 um,
                               ratio 1.460, channels 10.044 and 11.880 um)
   flat_setup_wns_ns.func.slow 0.0149     flat_hold_wns_ns.func.slow 0.0328
   flat_setup_wns_ns.func.fast 0.1995     flat_hold_wns_ns.func.fast 0.0088
   flat_setup_wns_ns.shift.slow 4.5820    flat_hold_wns_ns.shift.fast 0.0088
   flat_unannotated_drivers 0 in every mode and corner
   PASS flat timing: no negative setup or hold slack in func, shift at slow, fast
   FAIL pin budgets: 17 failures; each side must keep at least 30 ps, and each input with a hold budget arrive no earlier
   SCAN PASS: 4 chains, 4497 flops, 1189 cycles, 4760 bits checked, 4 capture edges         (partition)
   SCAN PASS: 20 chains, 26276 flops, 2136 cycles, 42740 bits checked, 4 capture edges      (top and four copies)
   check-own: failed: check-budgets
   PASS flat fails as expected: FAIL flat timing func.slow: setup WNS -0.6551 ns, TNS -5338.2487 ns, 23427 endpoints
   PASS budgets_top, budgets_partition, budgets_hold fail as expected
   PASS four_state_reset, four_state_copy, scan_swap, scan_cut, scan_control, targets fail as expected
   check-own-fail: all 8 bad inputs failed as expected

``make signoff`` therefore ends with status 2: both sign-offs pass and every own check but the pin budgets passes.

Pin budgets, both sides and the ``scan_in`` hold budget, worst pin of each group over the four copies (SS,
``func``; hold at FF), ps used of the side's share:

.. code-block:: text

   group     top side                  partition side            scan_in hold (earliest arrival, budget 40)
   smp       197.8 of 300 (u_part2)    215.4 of 700 (u_part2)
   rst_n     134.7 of 300 (u_part1)    226.3 of 700 (u_part0)
   rd_in     304.3 of 500 (u_part0)    230.3 of 500 (u_part1)
   rd_data   498.3 of 600 (u_part3)    198.8 of 400 (u_part3)
   scan_in   760.2 of 750 (u_part2)    140.5 of 250 (u_part1)    27.4 (u_part1), 28.2 (u_part3)
   scan_out  775.5 of 800 (u_part3)    142.9 of 200 (u_part3)

The 17 failures: u_part2's four ``scan_in`` pins on the top's side (-10.2 to 27.0 ps left), u_part3's
``scan_out[2]`` on the top's side (24.5 ps), and at FF in both modes u_part1's ``scan_in[1]`` and ``[3]`` and
u_part3's four ``scan_in`` pins before the hold budget (27.4 to 39.8 ps after the copy's mean clock). By copy, the
``scan_in`` top side keeps 54.7 ps (u_part0), 34.2 (u_part1, f4: 26.2), -10.2 (u_part2, f4: 59.5) and 47.8 (u_part3);
the partition's side keeps 109.5 to 119.1 ps at every copy (f4: -4.7 to 18.7).

What the third attempt shows:

- The hold budget works on the partition's side: 110 ps or more left everywhere, and the partition signs off with
  it. But the top does not yet meet it everywhere at FF: u_part1 and u_part3 have one repeater or none between
  the port buffer and the pin, and the top's hold repair aims at the views' hold arcs, not at the 40 ps budget.
- The repeaters helped u_part1 (from 26.2 to 34.2 ps) and hurt u_part2: its nets already had a BUFx16f wire buffer
  from design repair, two BUFx4f repeaters were added on each, and its worst top side rose from 690.5 to 760.2 ps
  (the top's tree was also rebuilt, so not all of that is the repeaters'). The placement estimate of this change
  (before 3de7e31) read u_part2's slack 24 ps lower with the repeaters, and that reading was not acted on. The ECO's
  budget repair then upsized 36 cells but could not recover it (u_part2 at 44.6 ps over its aim after repair).
- ``scan_out[2]`` of u_part3 lost 20 ps on the top's side against f4, with the top's tree rebuilt around the new
  partition views.

This is the third recorded attempt on ``scan_in``; the item stays in ``signoff/pending`` with these figures. A
fourth would put repeaters only on nets that the port buffer drives alone, use a stronger port buffer on the test
inputs, and let the top's hold repair aim at the hold budget on the ``scan_in`` pins.

Hand-off
--------

``make handoff check-handoff check-handoff-fail`` on the clone after ``make signoff`` (2 minutes):

.. code-block:: text

   hand-off views in build/handoff: 19 files, checksums in build/handoff/MANIFEST
   PASS gds: vcor_top.gds, 174 cells, top vcor_top, vcor_part placed 4 times, 143 masters of both DEFs with their
        instance counts, empty only fakeram7_256x32 fakeram7_64x28
   PASS netlist: vcor_top.v linked at slow, typical, fast: 49559 leaf instances at the top and 33797 in each of 4
        copies, as in both 6_final.v
   PASS abstract: vcor_part.lef 152 pins as in 6_final.odb, pin order 150 signal pins (south 52, north 98), Liberty
        slow typical fast with those pins, budgets func shift read and as signed off
   PASS parasitics: vcor_top and vcor_part SPEF at slow, typical, fast read on the flat netlist
   PASS constraints: 4 SDC files read on the flat netlist without a warning
   check-handoff: 5 of 5 views pass
   PASS bad netlist fails as expected
   PASS LEF without rd_en fails as expected

Times
-----

Partition flow about 35 minutes on 4 threads; top flow about 4 hours on 8 threads (global route 77 minutes, of
which about 40 in setup repair; route and ECO 147 minutes); sign-off of the partition about 10 minutes and of the
top 23 minutes at ``-j 8``; own checks about 20 minutes.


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
  each ``scan_in`` path (85 ps at SS, 36 ps at FF). Alone, at FF, the first flop needed about 17 ps more than a
  0 ps input with the port buffer alone gives it, and its hold margin 12 ps more; the top's wire from its
  north-edge ports was taken to give that much.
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

