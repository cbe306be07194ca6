Valaam-COR integration notes
============================

Valaam-COR is delivered as one hard block, ``vcor_top``, of 312 x 208 um in ASAP7. It runs on one clock at 1.0 GHz,
takes samples at the west edge, passes the snapshot bus from south to north, and talks to the host over the
configuration link and the result stream at the east edge. Signals use M1 to M7 and the supplies use M8 and M9. The
port behaviour is in the interface document and the floorplan in the design description. These notes give what the
chip integrator needs on top of them. Budgets and sizes here are the design's targets, and the measured figures are in the
README.

Hand-off
--------

The Makefile builds the hand-off views from the routed databases of both levels.

========================== ===========================================================================
View                       Contents
========================== ===========================================================================
GDS                        the assembled layout of ``vcor_top``, with the four partitions placed
flat netlist               Verilog of both levels after scan stitching, as routed
partition abstract         LEF of ``vcor_part`` with its pin order along each edge
partition budgets          the partition's port budgets by mode (below), as SDC
SRAM power assumptions     the macro powers used for the IR analysis (below)
LEF                        the abstract of ``vcor_top``: outline, pins, blockages on M1 to M7, the M8
                           and M9 power mesh
Liberty                    the timing model of ``vcor_top`` at the slow and the fast corner
SPEF                       parasitics extracted from the routed layout, for each corner
SDC                        the constraints of the two modes, ``func`` and ``shift``
========================== ===========================================================================

The SRAM views are typical-only, so the Liberty model and every power and IR figure resting on the SRAMs are
estimates. SRAM timing is taken with a 10% derate.

Ports and budgets
-----------------

Every budget counts from the mean clock arrival at the port registers, with a minimum of 0 ns. Inputs are driven by
BUFx4_ASAP7_75t_R and outputs carry 4 fF. Every data input is captured next to its pins and every output comes from a
register, so no path runs from port to port.

================ ======================================================== ============= ==================
Interface        Ports                                                    Edge          ``func`` budget
================ ======================================================== ============= ==================
clock            ``clk``                                                  north, over
                                                                          the vertical
                                                                          channel
reset            ``rst_n``                                                west          input 0.50 ns
samples          ``smp_data[127:0]``, ``smp_frame``                       west          input 0.45 ns
snapshot in      ``snp_in_data[255:0]``, ``snp_in_valid``                 south, east   input 0.40 ns
                                                                          column
snapshot out     ``snp_out_data[255:0]``, ``snp_out_valid``               north, east   output 0.40 ns
                                                                          column
configuration    ``cfg_data[31:0]``, ``cfg_valid`` in, ``cfg_ready`` out  east, lower   0.35 ns both ways
                                                                          half
results          ``res_data[63:0]``, ``res_valid`` out, ``res_ready`` in  east, upper   0.50 ns both ways
                                                                          half
test             ``scan_en``, ``test_mode``, ``scan_in[19:0]``,           north, west   0.50 ns
                 ``scan_out[19:0]``                                       half
================ ======================================================== ============= ==================

In ``shift`` every port has 4.0 ns of the 10 ns period.

The partition budgets below must hold in all four placed contexts. They matter to the integrator only where the
partition abstract is reused.

============================================ ===================== =====================
Partition pins                               ``func``              ``shift``
============================================ ===================== =====================
``smp_data``, ``smp_frame``, ``rst_n``       input 0.30 ns         input 5.0 ns
``rd_en``, ``rd_addr``                       input 0.50 ns         input 5.0 ns
``rd_data``                                  output 0.50 ns        output 5.0 ns
``scan_in``                                  input 0.60 ns         input 5.0 ns
``scan_out``                                 output 0.80 ns        output 5.0 ns
``scan_en``, ``test_mode``                   static                static
============================================ ===================== =====================

Clock and reset
---------------

``clk`` is the only clock, 1.0 GHz in ``func`` and 100 MHz in ``shift``, with 30 ps of setup and 10 ps of hold
uncertainty. There are no asynchronous domains and no synchronizers, so every port must be driven from the same clock.
The block's own tree is balanced against the partitions' insertion delay, and the Liberty model carries the clock
arrival at the port registers.

=========== ========== ============= ==============
Mode        Period     ``scan_en``   ``test_mode``
=========== ========== ============= ==============
``func``    1.000 ns   0             0
``shift``   10.000 ns  1             1
=========== ========== ============= ==============

``scan_en`` and ``test_mode`` are static. They are never registered and are timed by case analysis, so they must not
change while the clock runs in either mode. Scan chain ``[3:0]`` is the top's, and ``[4p+7:4p+4]`` are partition
``p``'s.

``rst_n`` is synchronous and active low, and the clock must run while it is low. It must stay low for at least 8
cycles and meet the 0.50 ns input budget at the west edge. It is sampled with the sample word. The interface document,
section Reset, gives the cycle in which each interface goes quiet and comes back. For the integrator this means the
following.

- A configuration word or result beat transferred in the first two cycles of reset is discarded, and a partly
  received packet is dropped, so the host starts again with a header.
- The snapshot beats in flight are dropped.
- The tables are memories and keep their contents over a reset, but they are unknown after power-up.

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
when ``res_ready`` is held high.

To change the spacing, the host writes the new ``RECIP`` after the last marker at the old spacing (in its cycle or
later) and at least 16 cycles before the first marker at the new spacing. The first integration at the new spacing is
flagged and sets the spacing error sticky bit, which the host can clear with ``CLEAR``. Tables can be reloaded while
markers run, but each table write waits for the readout in progress, and a readout that begins while a table packet
is partly received flags all its beats. To avoid flagged results, stop the markers while the tables are reloaded.

Bumps and power
---------------

The block has one supply, VDD with VSS. It is fed from the chip's flip-chip bumps, a VDD and a VSS bump every 50 um,
about 6 x 4 = 24 of each over the outline. The block's own M8 and M9 mesh carries the supply from the bumps to its
M7 straps, and the IR analysis models each bump as five feed points along 16 um of the M9 strap beneath it, so the
chip's bump map must keep that pitch over the block, with pads of at least that size.

The specification allows a static drop of 3% per rail. It is split between the levels, 1.0% inside each partition
and 2.0% at the top, because their drops add. The SRAM powers assumed for the analysis are:

================ ================================= ====== ============
Macro            Use                               Count  Power
================ ================================= ====== ============
fakeram7_256x32  accumulator                       8      1.5 mW each
fakeram7_256x32  Van Vleck grid                    4      1.0 mW each
fakeram7_64x28   inverse-error-function table      1      0.3 mW
================ ================================= ====== ============

That is 16.3 mW for the 13 macros. The power of the logic comes from the bench's workload run. Both rest on
typical-only SRAM views, so the power and IR figures are estimates.
