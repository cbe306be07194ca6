Valaam-COR design
=================

Valaam-COR correlates 32 receivers. Each receiver delivers two 3-level samples per cycle at 1.0 GHz, and at the end of
every integration the block reports, for all 496 baselines, the in-phase and one-sample-lag correlation coefficients
after Van Vleck normalization, together with a threshold-to-sigma ratio and a sign count for each receiver. It is
built in ASAP7 as two levels. The partition ``vcor_part`` holds 248 of the 992 counts and is hardened once and placed
four times. The top ``vcor_top`` holds the ingress and broadcast, the power counters, the normalization pipeline and
its tables, the configuration decoder, the result stream and the three snapshot-bus stations. The ports, formats and
arithmetic are in the interface document, and the module list is in the block structure. This page explains how the
design meets the Valaam-COR top-level implementation specification, and derives its main sizes and margins.

Data flow
---------

The sample word (128 bits), the marker ``smp_frame`` and the reset ``rst_n`` enter at the west edge and are
registered together in S1 (``vcor_ingress``). From there two trunks run north and south along the west strip and then
east along the north and south strips. Next to each destination the word is registered again in an S2 copy
(``vcor_bcast``): one above the sample pins of each of the four partitions and one for the power counters in the east
column. The S2 copies of the partitions also apply the baseline map, which is plain wiring. Each destination then
registers the word at its pins (S3), forms its increments (S4), and its counters add them in the fifth cycle. So a
sample at the port in cycle ``t`` reaches every counter in cycle ``t + 5``, as the specification requires.

The copies hold equal bits by design, and synthesis would merge them into one register a bit, so the synthesis
script keeps them apart. The flow then places each copy's registers in the strip right next to the partition pins
that they drive, the S1 registers next to their west pins, and each snapshot station in its part of the corridor,
all found by connectivity rather than by name.

Inside a partition, 248 short counters add their increment every cycle. A sweep reads one counter every two cycles
into a pair of 256 x 32 SRAM accumulators by read-modify-write, and the marker swaps the two banks. In the top,
``vcor_power`` keeps a 32-bit magnitude count and sign count for each receiver. After each marker, ``vcor_readout``
turns the magnitude counts into ratios through the inverse-error-function table, reads the finished bank of every
partition over its readout port (``rd_en``, ``rd_addr``, ``rd_data``), normalizes each count in ``vcor_norm``, and
sends the 1,056 results through a FIFO on the 64-bit result stream at the east edge. The configuration link, also on
the east edge, writes ``RECIP`` and ``CLEAR`` and loads the grid and the table.

The 257-bit snapshot bus has nothing to do with the correlator. It crosses the east column from south to north
through three stations, exactly 3 cycles, and never enters a channel.

Baseline map
~~~~~~~~~~~~

The 32 input slots of a partition form four slot groups of eight. A partition counts every pair within slot group 0
(28 pairs), every pair between groups 0 and 1 (64) and 32 of the pairs between groups 0 and 2. These 124 pairs at
two lags make 248 counters. Four partitions give 992 counters, which is exactly 496 baselines at two lags. Partition
``p`` sees the receivers through ``p`` applications of a fixed permutation, so all four are the same hardware and the
difference is in the top's wiring. The map and the permutation are given in the interface document, section
Baseline map.

Counting and integration
------------------------

Short-counter width
~~~~~~~~~~~~~~~~~~~

A count gains -2 to +2 per cycle. Between markers every counter is swept every 496 cycles (248 counters, one every
two cycles), and a short counter only holds what it gained since its last sweep. The marker restarts the sweep at
counter 0, and that stretches one gap. Take a marker that arrives in the very cycle in which counter 247 was due. Its
previous sweep was 496 cycles earlier, and the restarted sweep reaches it 2 x 247 = 494 cycles later, so the gap is
990 cycles. At 2 per cycle the counter must hold -1,980 to +1,980, which needs 12 bits signed (-2,048 to 2,047).
Eleven bits (-1,024 to 1,023) would hold a free-running sweep's 992 but not the restart. The specification accepts 11
to 14 bits, and 12 is the smallest width that works with the restart, so ``SHORT_W`` is 12.

Integration rule
~~~~~~~~~~~~~~~~

A sweep at or after one marker and before the next belongs to the integration that ends at the next marker. A count
therefore covers the cycles from its counter's last sweep before one marker up to its last sweep before the next.
Because the sweep restarts at every marker, both of these sweeps sit at the same offset from their markers, and with
a constant spacing every count covers exactly the spacing, shifted earlier by less than one sweep frame. The exact
rule is in the interface document, section Integration.

As an example, take markers every 2,500 cycles, which is 5 frames and 20 cycles. With a marker at ``m`` and the next
at ``m + 2,500``:

======== ============================ ============================ ===============
Counter  Last sweep before ``m``      Last sweep before next       Cycles counted
======== ============================ ============================ ===============
0        ``m - 20``                   ``m + 2,480``                2,500
10       ``m - 496``                  ``m + 2,004``                2,500
247      ``m - 22``                   ``m + 2,478``                2,500
======== ============================ ============================ ===============

Counter 10 is due at ``m + 2,500``, which is the next marker, where the restart takes counter 0 instead, so its last
sweep is one frame earlier in both integrations. With a free-running sweep the phase would move by 20 cycles per
integration, and in each integration 238 counters would cover 2,480 cycles and 10 would cover 2,976, while one
reciprocal scaled them all.

When the spacing changes, the first integration at the new spacing covers a length that differs by counter and is
flagged. The same holds for the first integration reported after reset, whose counts began at a sweep phase set by
the reset, not by a marker, so it always carries the spacing flag. The integration that ends at the first marker
after reset is not reported at all.

Every bank swap is followed by one sweep frame in which each sweep writes its value without adding, which clears the
stale bank. The finished bank is final once the writes pending at the swap have drained, within 8 cycles of the
marker reaching the partition, and it is only read until the next marker. When the next marker comes before that
first frame ends (a spacing below 496 cycles, out of range), the counters that the frame did not reach still hold
older sums, so the accumulator counts the counters that the frame wrote and returns 0 for the others, the count of a
counter that no sweep reached.

Power windows
~~~~~~~~~~~~~

The power counters need no sweep. Receiver ``r`` is read and restarted ``r`` cycles after the marker, so its window
runs from ``r`` cycles after one marker to ``r - 1`` cycles after the next, exactly the spacing for every spacing,
including the first after a change. At a spacing of 32 cycles or less the previous marker's reads would still be due
when the new ones begin, so a marker cancels them (their restarts stay), and at a spacing of one cycle a read meets
the previous marker's restart of its counter and takes that cycle's increment alone.

Readout schedule
~~~~~~~~~~~~~~~~

An integration has 1,056 result beats: 32 ratio beats, 32 sign-count beats and 992 coefficients. The marker reaches
the counters 5 cycles after the port. The power counts are read over the next 32 cycles and pass the scale pipeline
and the table, so the thresholds are ready about 50 cycles after the marker. The results then leave one per cycle,
so with ``res_ready`` high the last beat leaves about 5 + 50 + 1,056 = 1,111 cycles after the marker at the port. The
fill of the normalization pipeline adds a little, and power beats that leave before the thresholds are ready take a
little off, so the estimate is 1,100 to 1,130 cycles against the specification's limit of 1,200, a margin of 70 to 100
cycles. These are estimates. The exact figure is the bench's ``readout_cycles`` figure. The finished bank is final
long before the first coefficient is read.

Pipelines and budgets
---------------------

The period is 1,000 ps. Setup uncertainty takes 30 ps, which leaves 970 ps, and the 5% derate takes another 45 to 50
ps from a path that fills the cycle (5% of 900 to 970 ps of clock-to-output, logic and wire). The plan allows about 25
simple gate levels per cycle. Hold is closed with 10 ps of uncertainty at the slow and the fast corner, and each
SRAM input has room for about five hold buffers next to its pins. The known long paths are handled as follows:

- The counter add loop is a ``SHORT_W``-bit add of a 3-bit value, because the increment is registered in S4.
- The sweep selects one of 248 counters through a mux tree with two register stages.
- The accumulator read data is registered, and the sum is written back one sweep slot later, so no path runs from
  SRAM to SRAM.
- The grid bank outputs are registered at the bank pins, and the swap of the four corners comes after that register.
- The count times reciprocal and the interpolation multipliers are pipelined over two or three stages each.
- S1 sits at mid-height on the west edge, and the farthest S2 copy (the power counters' copy in the north of the east
  column) is about 100 um north and 250 um east of it, about 350 um in all. This wire is repeated on M4 to M7 and has
  one full cycle.

Partition pins are timed against budgets that must hold in all four placed contexts. A budget is the top's side of
the period at the pin, counted from the copy's mean clock arrival at its registers, and the partition has the rest.
The sample and reset inputs get 0.30 ns, because S2 sits next to the pins and only its clock-to-output and a short
wire lie outside. The readout inputs get 0.50 ns, because the west partitions' buses cross the east partitions along
the middle channel to the east column, and ``rd_data`` gets 0.60 ns for the same buses. A scan chain leaves a
partition straight for a top port with no register between, so its budgets follow the top's: ``scan_in`` gets
0.75 ns, and ``scan_out`` gets 0.80 ns with the last flop of each chain at its pin, which leaves the top 0.30 ns from
the partition pin to its ``scan_out`` port ahead of the 0.50 ns outside. In ``shift`` every partition pin has 5.0 ns
both ways.

The first full pass gave ``rd_data`` 0.50 ns and ``scan_in`` 0.60 ns (the top's 0.50 ns plus 0.10 ns of wire to the
partition pin), and the routed views of both levels missed both on the top's side (runs f2 and f3). ``scan_in``
arrived up to 681 ps after the copy's mean clock, because 0.50 ns of input delay at the north edge left 100 ps for up
to 200 um of wire to the partitions' test pins, and u_part3's ``rd_data[8]`` took 537 ps of its 0.50 ns to the
readout's capture register. The clocks were not yet balanced: u_part2's registers were clocked 47 ps early, which
took that much from the setup budget of its inputs and the hold margin of its outputs. Inside the partition the
registered ``rd_data`` and the first flop of each chain need less than they were given, so the new split moves that
room to the top: ``rd_data`` leaves the partition 0.40 ns from its clock to the pin, and ``scan_in`` leaves it
0.25 ns for the port buffer, the wire to the first flop, its setup, the 30 ps uncertainty and that flop's clock
offset from the mean, so the first flop sits at its pin.

Each side must keep at least 30 ps in every copy, corner and mode, measured on the routed views after the top's clock
tree is balanced so that each copy's registers are clocked within 15 ps of the top's. The pin-budget check takes both
sides from the flat timing of both levels, so each copy is measured in its own place. The west copies' readout buses are
about 107 um longer than u_part3's, whose 537 ps was measured with unbalanced clocks, so they may need 570 to 650 ps. If
any copy's bus needs more than 570 ps, the 0.60 ns less the top's 30 ps, each bus gets one register stage next to its
partition's readout pins, which adds one cycle to the readout (1,077 of the 1,200 cycles so far), rather than a wider
split.

The 0.75 ns split alone did not hold ``scan_in`` (run f4): the partition's side kept -4.7 to 18.7 ps of its 0.25 ns
and u_part1's top side 26.2 ps. The flat paths showed two causes. The partition's hold repair, given a minimum input
delay of 0 ps, put three hold buffers between each ``scan_in`` pin and its port buffer, 85 ps at the slow corner,
although the top's 120 to 235 um of wire from its north-edge ports already delays each pin by more than the first
flop's hold needs. And the top drove u_part1's pins through a BUFx2 port buffer and 124 um of wire with no repeater:
180 ps from port to pin, with a 268 ps edge at the pin that slowed the partition's first buffer from 27 to 88 ps.
So ``scan_in`` now has a hold budget: the partition's constraints let it change no earlier than 40 ps after the copy's
mean clock arrival in both modes (every other input from 0 ps), and its ``scan_in`` paths need no hold buffer. The
top puts a repeater at least every 100 um on each of the 16 nets from its test ports to the partitions' ``scan_in``
pins at placement (``flow/vcor_top/repeaters.tcl``), and its post-route pin-budget repair aims 55 ps below each
budget: the 30 ps margin plus up to 24 ps by which its own estimate of a copy's clock has read off the flat timing.
The pin-budget check holds the top to the hold budget: each ``scan_in`` pin's earliest arrival must come at least
40 ps after the copy's mean clock in every copy, corner and mode.

The top's port budgets come from the specification's limits: ``smp_*`` 0.45 ns in, ``snp_in_*`` 0.40 ns in,
``snp_out_*`` 0.40 ns out, ``cfg_*`` 0.35 ns both ways, ``res_*`` 0.50 ns both ways, and 0.50 ns for every other port.
In ``shift`` every port has 4.0 ns of the 10 ns period. Ports are driven by BUFx4_ASAP7_75t_R, and outputs carry 4 fF.
Every data input is captured next to its pins and every output comes from a flop, so no path runs from port to port.
Only ``res_ready`` is used directly, as the enable of the output register and the FIFO read, which sit next to its
pin. Both levels' budgets are tabulated in the integration notes.

SLVT cells stay at or below 32% of the cells at each level. The planned sizes are 25,000 cells for a partition and
17,000 for the top's own logic.

Floorplan
---------

The top is 312 x 208 um (3:2) for partitions of about 88 x 88 um.

=================== ======================================= ================================================
Region              Place (um)                              Contents
=================== ======================================= ================================================
west strip          x 0 to 14                               sample and reset pins, S1, trunks turning north
                                                            and south
south, north strips y 0 to 10, y 198 to 208                 one sample trunk each, S2 copies above each
                                                            partition's sample pins
partitions          W column x 14 to 102, E column x 112    SW and SE at y 10 (MX), NW and NE at y 110 (R0)
                    to 200
vertical channel    x 102 to 112                            clock entry and the test wires
middle channel      y 98 to 110                             the four readout buses, clock and test wires
east column         x 200 to 312                            snapshot corridor (x 206 to 236), power counters
                                                            and table in the north, grid banks and
                                                            normalization at mid-height, decoder and FIFO
                                                            next to their east pins
=================== ======================================= ================================================

Partition size
~~~~~~~~~~~~~~

The partition starts at 54% utilization, counting the standard cells and the two accumulators, so::

    core area = (standard-cell area + 2 x 8.36 x 42 um2) / 0.54

The macros take 702 um2. An 88 um square (7,744 um2) corresponds to 0.54 x 7,744 - 702 = 3,480 um2 of standard cells,
about 0.14 um2 per cell at 25,000 cells. The final size is set from the cell area of the first synthesis with this
formula.

The two accumulators stand as a facing pair flush with the partition's south-east corner. Their pins are on the left
edge on M4, so the western macro is flipped (MY) and both face a channel of about 10 um between them that holds the
read-modify-write logic. The pair takes 8.36 + 10 + 8.36 = 26.7 um by 42 um, less than half the side in both
directions. Stacked in one column, the two macros would take 84 of the 88 um, and a synthesis 5% below plan would
shrink the partition below them (see the design review's R9). The counter array fills the rest of the partition.

Outline
~~~~~~~

The width is two 88 um columns, the 10 um vertical channel, the 14 um west strip and the 112 um east column:
14 + 88 + 10 + 88 + 112 = 312 um. The height is two 88 um rows, the 12 um middle channel and the 10 um strips at the
south and north edges: 10 + 88 + 12 + 88 + 10 = 208 um. The rows set the height, and the 3:2 ratio then sets the
width, so the east column takes what is left. It has ample room for the 30 um snapshot corridor, the five SRAMs of the
top and the normalization.

The partition abstract has its sample and reset pins along the north edge, clock and test pins on the south edge near
its middle, and readout pins on the south edge at the east end. The R0 copies in the north row face their sample
pins to the north strip and their readout, clock and test pins to the middle channel. The MX copies in the south row
are mirrored, so they do the same towards the south strip and the middle channel. Each channel then carries one kind
of traffic, and the accumulators of every copy sit next to the middle channel, near the readout pins.

Channels
~~~~~~~~

The middle channel carries the four readout buses, 4 x (32 ``rd_data`` + 1 ``rd_en`` + 8 ``rd_addr``) = 164 wires,
plus the clock and the test wires (``scan_in``, ``scan_out``, ``scan_en`` and ``test_mode``, 10 per partition), about
200 wires in 12 um. Reset does not use it, because it reaches the partitions with the sample word on their north pins.
The channel runs east to west on the top's layers M4 to M7. The pitches in the ASAP7 technology LEF give:

====== =========== ========== ==================
Layer  Direction   Pitch (nm) Tracks in 12 um
====== =========== ========== ==================
M4     horizontal  48         250
M5     vertical    48         250
M6     horizontal  64         187
M7     vertical    64         187
====== =========== ========== ==================

The horizontal layers M4 and M6 run along the channel and give 437 tracks for about 200 wires, under half, which
leaves room for the top's M6 straps and the vertical jogs on M5 and M7 to the pins. The 10 um strips give M4 and M6
208 + 156 = 364 tracks for one 130-bit sample trunk. The vertical channel carries only the clock and the test wires.

Snapshot corridor
~~~~~~~~~~~~~~~~~

The snapshot bus has 257 pins on each of the south and north edges. At 0.096 um (two M5 tracks) on M5 alone they
would need 257 x 0.096 = 24.7 um (the design review's R16). The corridor is therefore 30 um wide with pins on M5 and
M7. Split about evenly, 129 pins on M5 need 12.4 um and 128 on M7 at 0.128 um need 16.4 um, 28.8 um even side by side.
The three stations sit at the south edge, at mid-height and at the north edge, about 100 um apart.

Clock and test
--------------

There is one clock, ``clk``. It enters on the north edge over the vertical channel, runs down that channel to the
centre and then along the middle channel to the four partition clock pins, which all face that channel, and east into
the east column. The top's tree is balanced against the partitions' internal insertion delay as their timing views
give it, and flat timing across both levels is the check.

Clock gates are ``clock_gate`` instances (ICGx1_ASAP7_75t_R) in the top. They hold the configuration registers, the
tables' write paths, the threshold registers, the normalization pipeline and the FIFO, which are idle outside the
readout. The FIFO's gate stays open while the FIFO holds a beat. The counters and the sweep are never gated. Every
gate takes its test enable from ``test_mode`` and has its enable forced high while the reset of the logic behind it is
active (in the configuration link, in the cycle in which its state is cleared), because a synchronous reset cannot
clear a register whose clock is stopped.

Every flop is a scan flop. Each partition has 4 chains and the top has 4, and each chain has its own pair of top
ports, 20 pairs in all (numbering in the interface document, section Top-level ports). The RTL carries the scan ports
with the outputs tied low, and the flow swaps the flops to scan flops and stitches the chains by location.
``scan_en`` and ``test_mode`` are static: they are buffered to their loads, never registered, and set by case
analysis in each mode (both low in ``func``, both high in ``shift`` at 10 ns). A register on either pin would turn the first
shift cycle into a capture or let a gate close in mid-shift.

Power
-----

The partition grid has rails on M1 and M2 and straps on M5 and M6, tighter over the counter array, where every
counter toggles every cycle. Its M6 straps are the block's supply pins. The top adds M5 straps (5.4 um pitch) and
M6 straps (2.7 um) in its own areas, M7 straps (5.4 um) across the whole die that land on the partitions' M6 pins,
and a mesh on M8 and M9. Each memory gets M5 straps of its own over its M4 supply pins, every 1.08 um over the small
table memory. The straps of the strips and channels stop 0.54 um from a partition, half the rows' halo, so that the
rail of the first row beside a partition gets its vias too. The block is fed from the chip's flip-chip bumps, a VDD
and a VSS bump every 50 um, which the analysis models as five feed points 4 um apart along the M9 strap under each
bump's pad.

The specification allows a static drop of 3% per rail. Because the drops of the two levels add, the limit is split:
1.0% inside a partition, fed at its M6 pins, and 2.0% at the top, from the bumps to those pins. For the SRAMs the
analysis takes 1.5 mW per accumulator, 1.0 mW per grid bank and 0.3 mW for the inverse-error-function table, so
4 x 2 x 1.5 + 4 x 1.0 + 0.3 = 16.3 mW for the 13 macros. The SRAM views are typical-only, so every power, IR and SRAM
timing figure that rests on them is an estimate. Timing uses them with a 10% derate.

Reset
-----

``rst_n`` is synchronous, active low, and must stay low for at least 8 cycles. It travels in the sample word, so the
link, the result stream and the snapshot stations use the reset bit of S1, while the counters, the sweep, the power
counters and the readout use the bit of their own S3 stage and leave reset on the same sample. The link stops
accepting words when its S1 bit falls but finishes the words it holds, and the readout takes each of their table
writes at once, so that no accepted word is lost. At most four words are held, so they are written within four
cycles, and the link's state and the grid write pipeline are cleared in the first cycle after the S1 bit rises. Every
other clock gate is open during reset, so each unit sees the full 8 cycles with its clock running. A reset clears the
sticky bits, the registers, the spacing history and the integration number, drops the rest of a partly received
packet and the snapshot beats in flight, and leaves the tables as they are. The cycle-by-cycle behaviour is in the
interface document, section Reset.
