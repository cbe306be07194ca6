Valaam-COR hand-off note
========================

This note is for the engineer who places Valaam-COR in the chip. The block is one hard macro, ``vcor_top``, in
ASAP7 at 1.0 GHz, with four copies of one hardened partition, ``vcor_part``, inside it. It takes samples at its west
edge, passes the snapshot bus from south to north through its east column, and talks to the host over the
configuration link and the result stream at its east edge. The port behaviour is in the interface document and the
floorplan in the design description; this note gives what chip integration needs on top of them. Every measured
figure names the run that gave it (``runs/index.rst``), and the README's table says what is signed off and what is
not. Figures that rest on the SRAMs' typical-only views or on the SRAM powers as specified are estimates.

What is signed off
------------------

Both levels have SIGNOFF PASS from the project's sign-off under its release bars, in the release run v1
(release 1.0, commit 44b1717): ``vcor_part`` (setup +36.7 ps, hold +8.8 ps, drop 0.20%) and ``vcor_top`` (setup
+14.9 ps, hold +12.7 ps, drop 1.41%, LVS and DRC of the assembled layout). Flat timing across both levels, with each
copy's parasitics by instance path, closes at both corners in both modes (v1: setup +14.9 ps, hold +8.8 ps). Not
closed: the partition pin budgets, where u_part2's ``scan_in`` and u_part3's ``scan_out[2]`` keep less than the
planned 30 ps on the top's side at the slow corner in ``func``, and u_part1's and u_part3's ``scan_in`` arrive
before the 40 ps hold budget at the fast corner (below); these are margins of the plan between the two levels, not
timing failures, since flat timing passes. Release 1.1's ECO on the top met them in a development run on release
1.0's top (below, "After release 1.1's ECO"). The DRC deck samples windows (152 of the top's 759 and 36 of the
partition's 100 in each draw; v1 adds two more draws at each level).

Release 1.1 is signed off. Its RTL differs from release 1.0's where the interface document has been corrected:
the configuration link writes every table and grid word that it accepted before a reset, a marker sets the overrun
bit only when beats are lost, a readout begun with an overrun gives a waiting grid write at most one issue cycle in
16, and at out-of-range spacings below 496 cycles the power windows and the unswept counters' counts are as the
interface document gives them. Its release run v5 (commit 10664d6, a clean build under the release bars) gives the
partition SIGNOFF PASS (setup +32.8 ps, hold +8.8 ps, drop 0.20%), the top SIGNOFF PASS (setup +25.0 ps, hold
+4.5 ps, drops 1.21% and 1.40%, port registers within 26.4 ps of the mean register clock at the slow corner, against
the 50 ps that sign-off allows), and the top after the pin-budget ECO, from which the hand-off is made, SIGNOFF PASS
(setup +25.1 ps, hold +6.9 ps). Flat timing across both levels closes on the ECO's layout (setup +25.1 ps, hold
+8.6 ps), and every copy's pins keep their budgets (the closest 37.4 ps on the top's side of u_part1's
``scan_in``). The figures below are release 1.0's, v4's or v5's, as each says.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` from the routed databases and the last full sign-off run
of each level, without running a flow stage; ``make check-handoff`` opens each one once (the GDS in KLayout, the flat
netlist linked in OpenSTA, the LEF against the database, the SPEF on the flat netlist, each SDC read as another
STA would read it), and ``make check-handoff-fail`` sees four bad inputs fail.

========================== ===================================================================================
View                       Contents
========================== ===================================================================================
``gds/vcor_top.gds``       the assembled layout: one top cell, the four partition copies' layout merged in,
                           every standard cell of both levels; only the 13 SRAMs are empty cells (the kit
                           has no layout for them)
``netlist/vcor_top.v``     both levels in one Verilog file, down to standard cells and SRAMs, with the instance
                           paths (``u_part0`` to ``u_part3``) that the flat timing and the SPEF use
``abstract/``              ``vcor_part.lef``, its pin order (``vcor_part_pins.csv``: edge, order, pin,
                           direction, layer, position, generated from the LEF), its budgets as an SDC per mode
                           (``vcor_part.func.budgets.sdc``, ``vcor_part.shift.budgets.sdc``, copies of the
                           partition's constraints below) and its Liberty at the slow, typical and fast corner
``parasitics/``            the SPEF of each level at each corner, as sign-off extracted it (the kit has one set
                           of extraction rules, so the three corners' files are equal)
``constraints/``           the SDC of each level and mode (``vcor_part.func.sdc`` and so on), as plain SDC
========================== ===================================================================================

The SDC files are not the project's own constraints. Those take each port's reference register from sign-off's SDC
procedures, which they source from its installation, and from a variable that the reading session sets, so another
STA would stop at the source line and lose every port budget. ``make handoff`` reads them instead in OpenROAD on
each level's sign-off netlist with its slow-corner SPEF and the clock tree built (the partition and the SRAMs as
blocks from their LEF, as in sign-off), and writes them back with ``write_sdc``. Each file then holds plain SDC
commands alone: clocks and uncertainty, case analysis, drivers, loads, derates and every port's ``-max`` and
``-min`` delay, which names the register clock pin nearest the mean clock arrival at the slow corner
(``-reference_pin``). At the other corners that register's arrival stands in for the mean. Times are in ps and
capacitances in fF, stated by a ``set_units`` line. ``write_sdc`` drops comments, so the reason of each timing
exception is written again above it, and a short header names the tool, the project's SDC and the netlist and
SPEF, with their checksums. The only exceptions are the case analysis of ``scan_en`` and ``test_mode`` (below).
The top's file is read on the flat netlist linked as ``vcor_top``, and the partition's on the same netlist linked
as ``vcor_part``.

``make check-handoff`` reads each of the six SDC files (both levels and modes, and the two budget files) in a fresh
folder with only ``sta`` on ``PATH``, at the slow and the fast corner, and fails on a command that is not SDC (a
``source``, a Tcl variable or procedure, a path), on any warning, and on an input or output other than ``clk``
without a ``-max`` and a ``-min`` delay. Its bad inputs are the project's own ``vcor_part.func.sdc``, which must
fail at its source line, and the top's ``func`` file without the ``-min`` delay of ``cfg_valid``.

A LEF and a Liberty model of ``vcor_top`` itself are not built yet; the chip's timing can use the flat netlist with
the SPEF of both levels.

Outline and placement
---------------------

======================= ========================= ======================= ======================================
Level                   Die (um)                  Orientation             Layers
======================= ========================= ======================= ======================================
``vcor_top``            329.616 x 225.720         R0 in the chip          signals M1 to M7, supplies to M9
``vcor_part``           96.66 x 96.66, four       u_part0 and u_part2 MX  signals M1 to M6, supply pins on M6
                        copies                    (south row), u_part1
                                                  and u_part3 R0 (north)
======================= ========================= ======================= ======================================

The partitions stand in two columns of two with a 10.0 um vertical channel and an 11.9 um middle channel; the east
column (112 um) holds the snapshot corridor, the normalization pipeline and its 5 memories. The chip may route over
the block on M8 and M9 only where it keeps the block's mesh (below) and its bump pitch.

Ports
-----

Every budget counts from the mean clock arrival at the block's port registers, with a minimum of 0 ns. The block's
own constraints drive each input with BUFx4_ASAP7_75t_R and load each output with 4 fF. Every data input is
captured next to its pins and every output comes from a register, so no path runs from port to port.

============= ===================================================== ===== ====== =================
Interface     Ports                                                 Edge  Layers ``func`` budget
============= ===================================================== ===== ====== =================
clock         ``clk``                                               north M5
reset         ``rst_n``                                             west  M4, M6 input 0.50 ns
samples       ``smp_data[127:0]``, ``smp_frame``                    west  M4, M6 input 0.45 ns
snapshot in   ``snp_in_data[255:0]``, ``snp_in_valid``              south M5, M7 input 0.40 ns
snapshot out  ``snp_out_data[255:0]``, ``snp_out_valid``            north M5, M7 output 0.40 ns
configuration ``cfg_data[31:0]``, ``cfg_valid``, ``cfg_ready``      east  M4, M6 0.35 ns both ways
results       ``res_data[63:0]``, ``res_valid``, ``res_ready``      east  M4, M6 0.50 ns both ways
test          ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` north M5     0.50 ns
============= ===================================================== ===== ====== =================

The clock pin sits over the vertical channel, the test pins over the west column, the snapshot pins in the
corridor of the east column (``snp_in`` on the south edge, ``snp_out`` on the north edge), the configuration link
on the lower half of the east edge and the result stream on its upper half; ``scan_in`` and ``scan_out`` are
``[19:0]``.

In ``shift`` every port has 4.0 ns of the 10 ns period. ``res_data[37:32]`` are reserved and always 0 (interface
document, Results).

Clocks and modes
----------------

``clk`` is the only clock, 1.0 GHz in ``func`` and 100 MHz in ``shift``, with 30 ps of setup and 10 ps of hold
uncertainty, 5% OCV derates on cells and nets and 10% on the SRAMs (typical-only views). There are no asynchronous
domains and no synchronizers, so every port must be driven from the same clock.

=========== ========== ============= ==============
Mode        Period     ``scan_en``   ``test_mode``
=========== ========== ============= ==============
``func``    1.000 ns   0             0
``shift``   10.000 ns  1             1
=========== ========== ============= ==============

The block's tree is balanced against the partitions' internal insertion delay. The top's own tree has regional
trees for the west, south and north strips. Each copy's clock pin is placed on the tree, with up to two buffers, so
that its registers' mean arrival (its pin's arrival plus the partition's own mean latency from its timing run) is
near the mean arrival at the top's registers at the partitions' pins. Offsets after the balance (run r4,
placement estimates; in the release run v1 they were +5.7, -1.2, -6.7 and +3.3 ps at the slow corner):

=========== =========== =========== =========== ===========
Corner      u_part0     u_part1     u_part2     u_part3
=========== =========== =========== =========== ===========
slow        -3.9 ps     -9.0 ps     +12.4 ps    +13.5 ps
typical     -3.7 ps     -8.7 ps     +5.0 ps     +8.7 ps
fast        -1.9 ps     -6.8 ps     +0.8 ps     +7.6 ps
=========== =========== =========== =========== ===========

A positive offset is a copy clocked later than the reference. Before the balance the copies were 47.9, 43.9, 13.5
and 27.1 ps late at the slow corner.

Test and reset
--------------

``scan_en`` and ``test_mode`` are static. They are never registered and are timed by case analysis in both modes,
so they must not change while the clock runs: the scan protocol changes them only with the clock stopped, at least
10 ns before the next rising edge in test mode. The flow's own constraints time a change of either at the tenth
functional cycle, and the scan bench's assertion fails on a closer edge (``make fail-scan-control``).

There are 20 scan chains, each on its own pair of ports: ``scan_in[3:0]`` and ``scan_out[3:0]`` are the top's, and
``scan_in[4p+7:4p+4]`` and ``scan_out[4p+7:4p+4]`` are partition ``p``'s. Every flop is a scan flop (SDFHx1, whose
only output is inverted, so each chain inverts at every flop). At the top, the order within each chain follows the
clock tree leaf by leaf, and where a chain passes between clock branches (the strips' regional trees, the east
column, a clock gate's flops and ungated ones) a lock-up latch (DLLx1, transparent while the clock is low) on the
launching branch's clock holds the bit for half a cycle: 171 latches in runs r4 and v1. The partitions'
chains are stitched by location with the first and last flop at their pins. Clock gates (ICG cells) take
``test_mode`` as their test enable.

``rst_n`` is synchronous and active low, and the clock must run while it is low. It must stay low for at least 8
cycles and meet its 0.50 ns input budget at the west edge. It travels with the sample word, so every unit leaves
reset on the same sample. The interface document, section Reset, gives the cycle in which each interface goes quiet
and comes back: a configuration word or result beat transferred in the first two cycles of reset is discarded, a
partly received packet is dropped (the host starts again with a header), snapshot beats in flight are dropped, and
the tables keep their contents over a reset but are unknown after power-up.

Partition budgets
-----------------

The partition is hardened once and placed four times, so each of its pins has a budget that must hold in all four
contexts (Valaam-COR implementation plan, "Budgets"). The budget is the top's share of the cycle, counted from the
copy's mean clock arrival; the partition has the rest. Each side must keep at least 30 ps in every copy, corner and
mode.

============================================ ===================== ===================== ==========================
Partition pins                               ``func``              ``shift``             Partition's own share
============================================ ===================== ===================== ==========================
``smp_data``, ``smp_frame``, ``rst_n``       input 0.30 ns         input 5.0 ns          0.70 ns
``rd_en``, ``rd_addr``                       input 0.50 ns         input 5.0 ns          0.50 ns
``rd_data``                                  output 0.60 ns        output 5.0 ns         0.40 ns
``scan_in``                                  input 0.75 ns         input 5.0 ns          0.25 ns
``scan_out``                                 output 0.80 ns        output 5.0 ns         0.20 ns
``scan_en``, ``test_mode``                   static                static                --
============================================ ===================== ===================== ==========================

How they were set: the first full pass had ``rd_data`` at 0.50 ns and ``scan_in`` at 0.60 ns. Measured in place
(runs f2 and f3), ``scan_in`` took up to 681 ps of the top's share, because its test ports on the north edge are up
to 200 um of wire from the partitions' pins, and u_part3's ``rd_data[8]`` took 537 ps, while inside the partition the
registered data and the first scan flop needed far less. The split moved that room to the top. The partition's
outputs to the top carry 20 fF in its constraints (the top's wire), and its repair aims 30 ps above zero.

Hold budgets: every partition input may change right at the copy's mean clock arrival (a minimum input delay of
0 ps), except ``scan_in``, which must change no earlier than 40 ps after it, in both modes. The partition is closed
against that, with no hold buffer on its ``scan_in`` paths; the top meets it with its port buffer and 120 to 235 um
of repeated wire from each north-edge test port (a repeater at least every 100 um, ``flow/vcor_top/repeaters.tcl``),
and the pin-budget check holds each ``scan_in`` pin's earliest arrival in place to 40 ps or later in every copy,
corner and mode. A chip that drives the partition's ``scan_in`` pins some other way must keep that bound.

Measured on the routed views after the balance (run v1, ``make check-budgets`` on sign-off's netlists and
SPEF of both levels, the worst pin of each group, ps used of the side's share):

=============== ========================== ========================== =======================================
Group           Top's side, worst          Partition's side, worst    Verdict (30 ps each side)
=============== ========================== ========================== =======================================
``smp_*``       197.8 of 300 (u_part2)     215.4 of 700 (u_part2)     holds
``rst_n``       134.7 of 300 (u_part1)     226.3 of 700 (u_part0)     holds
``rd_en``,      304.3 of 500 (u_part0)     230.3 of 500 (u_part1)     holds
``rd_addr``
``rd_data``     498.3 of 600 (u_part3)     198.8 of 400 (u_part3)     holds; no bus needs the register stage
                                                                      (above 570 ps)
``scan_in``     760.2 of 750 (u_part2)     140.5 of 250 (u_part1)     misses on the top's side at u_part2
                                                                      (4 pins); the partition's side holds
``scan_out``    775.5 of 800 (u_part3)     142.9 of 200 (u_part3)     misses on the top's side at u_part3
                                                                      (``scan_out[2]``)
=============== ========================== ========================== =======================================

Figures are ps at the slow corner in ``func``, where every worst case lies. The hold budget of ``scan_in`` misses
at the fast corner in both modes: u_part1's pins arrive 27.4 and 33.5 ps and u_part3's 28.2 to 39.8 ps after the
copy's mean clock, against 40 ps; the flat hold on those paths still passes (+8.8 ps is the design's worst hold).
Three attempts have missed (README): the east copies' ``scan_in`` nets gained two repeaters each in v1 on top of the
buffering they had, which cost the top's side more than it gained.

After release 1.1's ECO
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 closes these by a timing ECO on the top's side only (buffers between the copies' pins and the top's
ports, ``runs/e1_pin_budget_eco.rst``); the partition and its views are release 1.0's. Per copy:

.. include:: budgets_per_copy.rst

Power
-----

The block has one supply, VDD with VSS. It is fed from the chip's flip-chip bumps, a VDD and a VSS bump every 50 um
on each rail, the VSS bumps shifted by 25 um, about 6 x 4 of each over the outline. The grid has rails on M1 and M2,
straps on M5 and M6 in the top's own areas, M7 straps across the whole die that land on the partitions' M6 supply
pins, and a mesh on M8 and M9 at a 12.5 um pitch. The IR analysis models each bump as five feed points 4 um apart
along the M9 strap of its net beneath it (``flow/vcor_top/feeds.tcl``, 140 VDD and 120 VSS points, in
``signoff/vcor_top.toml``), so the chip's bump map must keep that pitch over the block, with pads of at least 16 um.

The specification allows a static drop of 3% per rail, split as 1.0% inside each partition and 2.0% at the top,
because their drops add. Measured: partition 0.20% (runs s3 and v1), top 1.22% (VDD) and 1.41% (VSS) (runs t7 and v1; worst VDD on u_part1's rails, worst VSS on u_part3's), each with its own
power from the bench's workload run and the SRAM powers below; the partitions' current at the top is their own
run's 23.65 mW each.

================ ================================= ====== ============
Macro            Use                               Count  Power
================ ================================= ====== ============
fakeram7_256x32  accumulator (in each partition)   8      1.5 mW each
fakeram7_256x32  Van Vleck grid bank               4      1.0 mW each
fakeram7_64x28   inverse-error-function table      1      0.3 mW
================ ================================= ====== ============

That is 16.3 mW for the 13 macros. The SRAM views are typical-only: every SRAM timing path (10% derate at every
corner), the power and the IR figures rest on them and are estimates.

Programming
-----------

The host programs the block over the configuration link in packets of 32-bit words (interface document, section
Configuration). After power-up and reset the sequence is:

#. Hold ``rst_n`` low for at least 8 cycles with the clock running.
#. Load the Van Vleck grid with one packet of 1,024 words, one for each point ``(r, t)`` at address ``32r + t``.
#. Load the inverse-error-function table with one packet of 64 words.
#. Write ``RECIP`` for the marker spacing ``D`` that will be used.
#. Start the markers.

No readout runs while the markers are stopped, so the table writes in steps 2 and 3 never wait. The whole load is
1,092 words, and the link takes at most one word per cycle.

========================== ================= =====================================================
Packet                     Header            Data
========================== ================= =====================================================
grid, 1,024 points         ``0x2400_0000``   ``G(r, t)`` in bits ``[16:0]``, in address order
table, 64 entries          ``0x3040_0000``   ``{value, delta}`` in bits ``[27:0]``, entries 0 to 63
``RECIP``                  ``0x1001_0000``   ``{H, M}``: ``H`` in bits ``[21:16]``, ``M`` in ``[15:0]``
``CLEAR``                  ``0x1001_0001``   ``0x0000_0007`` clears all three sticky bits
========================== ================= =====================================================

``RECIP`` holds ``2^16 / (2D)`` as ``M / 2^H``. A simple way to choose it is to take ``H`` as the smallest shift with
``2^H`` at least ``D`` and ``M`` as ``2^(15+H) / D`` rounded, limited to 65,535. This puts ``M`` between 32,768 and
65,535 and keeps its full 16 bits of precision.

========================== ====== ========= ===============
Spacing ``D`` (cycles)     ``H``  ``M``     Data word
========================== ====== ========= ===============
2,048                      11     32,768    ``0x000B_8000``
2,500                      12     53,687    ``0x000C_D1B7``
1,000,000                  20     34,360    ``0x0014_8638``
1,073,741,823              30     32,768    ``0x001E_8000``
========================== ====== ========= ===============

The integration that ends at the first marker after reset is not reported. The one that ends at the second marker is
reported with the spacing flag set, because its counts began at a sweep phase set by the reset. From the third marker
on, at a constant spacing, every integration is reported clean, with its last beat within 1,200 cycles of its marker
when ``res_ready`` is held high (1,077 in the bench).

To change the spacing, the host writes the new ``RECIP`` after the last marker at the old spacing (in its cycle or
later) and at least 16 cycles before the first marker at the new spacing. The first integration at the new spacing is
flagged and sets the spacing error sticky bit, which the host can clear with ``CLEAR``. Tables can be reloaded while
markers run, but each table write waits for the readout in progress, and a readout that begins while a table packet
is partly received flags all its beats. To avoid flagged results, stop the markers while the tables are reloaded.

Latencies
---------

``ingress_latency`` is 5 cycles from the sample ports to every counter (all four partitions and the power counters)
and ``snapshot_cycles`` is 3 from ``snp_in`` to ``snp_out``; the bench's ``test=latency`` run fails on any other value,
and it passes on the RTL and, in sign-off's bench and gate-level checks, on the synthesized and final netlists of
both levels (runs s3, t7 and the release run v1, whose gate-level logs print both figures from all four starts).
