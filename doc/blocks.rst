Block structure
===============

This page lists the RTL modules, one per file under ``rtl/``, and the signals between them. The ports of both levels
and the arithmetic are in the interface document; the floorplan and budgets are in the design description.

Modules
-------

================== ================================================================================
Module             Function
================== ================================================================================
``vcor_top``       top level: ports, the five S2 copies with the baseline-map wiring, scan tie-offs
``vcor_ingress``   S1: the sample word, marker and reset registered at the west pins
``vcor_bcast``     one S2 copy, instantiated five times next to its destination (98 bits for a partition,
                   130 for the power counters)
``vcor_part``      partition: S3 input register, increments, 248 short counters, sweep, accumulators
``vcor_power``     S3 and S4 of the power copy, 64 power counters, staggered read after the marker
``vcor_readout``   sequencer, spacing check, control latch, thresholds, beat issue, FIFO and stream
``vcor_cfg``       skid buffer, packet decoder, ``RECIP``, sticky clears, table write requests
``vcor_scale``     ``scale(c)``: 32 x 16 multiply, shift and saturate, pipelined
``vcor_norm``      grid banks and the coefficient pipeline from count to corrected value
``vcor_snapshot``  one snapshot station (257 bits, valid reset), instantiated three times
``sram_256x32``    wrapper of fakeram7_256x32
``sram_64x28``     wrapper of fakeram7_64x28
``clock_gate``     wrapper of the kit's integrated clock gate ICGx1_ASAP7_75t_R
================== ================================================================================

Stages and resets
-----------------

The word ``{rst_n, smp_frame, smp_data}`` moves through S1 (``vcor_ingress``), S2 (``vcor_bcast``), S3 (the
destination's input register) and S4 (the increment register), and the counters hold sample ``t``'s contribution in
cycle ``t + 5``. The marker bit is cleared at every stage whose reset bit is active. Each destination uses the reset
bit of its own S3 stage (``rst_s3_n``) as the reset of everything that acts on the marker, which in the top is
``vcor_power`` and ``vcor_readout``. The link, stream and snapshot stations use the S1 reset bit (``rst_s1_n``). The
link only stops accepting on it, writes the words it holds, and is cleared by ``link_clear`` in the first cycle in
which ``rst_s1_n`` is high again, which also clears the grid write pipeline in ``vcor_norm``.

Every clock gate has ``en`` forced high while the reset of the logic behind it is active (in the link, while
``link_clear`` is high), and ``test_en`` tied to ``test_mode``.

Wrappers
--------

=============== ====================================================================================
Wrapper         Ports
=============== ====================================================================================
``sram_256x32`` ``clk``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[31:0]``, ``rdata[31:0]``; macro ``u_mem``
``sram_64x28``  ``clk``, ``ce``, ``we``, ``addr[5:0]``, ``wdata[27:0]``, ``rdata[27:0]``; macro ``u_mem``
``clock_gate``  ``clk``, ``en``, ``test_en``, ``gclk``; cell ``u_icg``
=============== ====================================================================================

A memory read with ``ce`` high returns the word after that clock edge, and only until the next edge: the model makes it
unknown after an edge with ``ce`` low, so the user registers ``rdata`` in the next cycle. A write returns the old word.

Power counters to readout
-------------------------

``vcor_power`` gives ``vcor_readout`` its S3 marker and reset and the counts that it reads after each marker.

================ ===== =========================================================================
Signal           Bits  Meaning
================ ===== =========================================================================
``mark_s3``      1     marker of port cycle ``m``, high in cycle ``m + 3``
``rst_s3_n``     1     reset bit of the same word
``pw_valid``     1     high in cycles ``m + 5 + r`` for ``r`` = 0 to 31, until the next marker cancels the rest
``pw_receiver``  5     ``r``
``pw_magnitude`` 32    receiver ``r``'s magnitude count for cycles ``m_prev + r`` to ``m + r - 1``
``pw_sign``      32    receiver ``r``'s sign count over the same cycles
================ ===== =========================================================================

Configuration to readout
------------------------

================== ===== ==========================================================================
Signal             Bits  Meaning
================== ===== ==========================================================================
``recip_mant``     16    programmed mantissa ``M``
``recip_shift``    6     programmed shift ``H``
``clear_sticky``   3     one-cycle pulses: spacing, overrun, packet
``packet_error``   1     one-cycle pulse: a malformed packet or word
``tbl_req``        1     a table write is waiting (held until ``tbl_ack``)
``tbl_grid``       1     1 grid, 0 inverse-error-function table
``tbl_addr``       10    grid point ``32r + t``, or table entry
``tbl_data``       32    the word
``tbl_ack``        1     from the readout: the waiting write is taken this cycle (at once while ``rst_s1_n`` is low)
``tbl_partial``    1     a table packet has been started and not finished
``link_clear``     1     one-cycle pulse in the first cycle after the link's reset: clears the grid write pipeline
================== ===== ==========================================================================

Scale and coefficient pipelines
-------------------------------

``vcor_scale`` is a pure pipeline with ``localparam LATENCY``: ports ``clk``, ``count[31:0]`` (unsigned),
``mant[15:0]``, ``shift[5:0]``, ``fraction[15:0]``. The fraction of a count presented in cycle ``c`` is on
``fraction`` in cycle ``c + LATENCY``.

``vcor_norm`` holds the four grid banks (``u_vv_bank0`` to ``u_vv_bank3``) and computes a coefficient with a fixed
latency (``localparam LATENCY``), carrying a tag along.

======================== ====== ============================================================
Port                     Bits   Meaning
======================== ====== ============================================================
``clk``, ``rst_n``              clock (the gated pipeline clock) and the readout reset
``mant``, ``shift``      16, 6  the latched reciprocal
``in_valid``             1      a count enters
``in_count``             32     the count, two's complement
``in_ta``, ``in_tb``     14     the two ratios
``in_tag``               TAG_W  carried to ``out_tag`` unchanged (parameter ``TAG_W``)
``grid_we``              1      a grid write; only in a cycle with ``in_valid`` low, except while the link is in
                                reset, when no count that enters reaches the port
``grid_clear``           1      clears the grid write pipeline (``link_clear``)
``grid_addr``            10     grid point ``32r + t``
``grid_wdata``           32     the grid word
``out_valid``            1      ``in_valid`` delayed by ``LATENCY``
``out_value``            32     the coefficient
``out_tag``              TAG_W  the tag
======================== ====== ============================================================

A grid write goes through the same stages as a count up to the bank read, so it lands in the bubble that its cycle
left. Counts entered before it read the old grid and counts entered after it read the new one.
