Valaam-COR interface
====================

Valaam-COR takes 32 receivers' 3-level samples on one 128-bit word per cycle, counts the in-phase and one-sample-lag
products of all 496 receiver pairs, and at the end of each integration sends 1,056 results on a 64-bit stream: a
threshold-to-sigma ratio and a sign count for each receiver, and a Van Vleck corrected coefficient for each of the 992
counts. A 32-bit configuration link writes the control registers and loads the two tables. Everything runs on one clock,
``clk``, at 1.0 GHz. This document gives what is seen at the ports and what a test needs to predict every result. The
block structure and the floorplan are in the design description.

Top-level ports (``vcor_top``)
------------------------------

Every port is synchronous to the rising edge of ``clk``. Inputs are captured by registers next to their pins and
outputs come from registers, except ``res_ready``, ``scan_en`` and ``test_mode`` (see below).

============================ ===== ===================================================================
Port                         Dir   Function
============================ ===== ===================================================================
``clk``                      in    clock, 1.0 GHz functional, 100 MHz in scan shift
``rst_n``                    in    synchronous reset, active low, at least 8 cycles
``smp_data[127:0]``          in    two samples of each receiver per cycle
``smp_frame``                in    integration marker, travels with the sample word of its cycle
``snp_in_data[255:0]``       in    raw-snapshot bus from the digitizer
``snp_in_valid``             in    snapshot beat valid
``snp_out_data[255:0]``      out   snapshot bus to the downlink formatter, 3 cycles later
``snp_out_valid``            out   snapshot beat valid, 3 cycles later
``cfg_data[31:0]``           in    configuration word
``cfg_valid``                in    configuration word valid
``cfg_ready``                out   configuration word accepted when high together with ``cfg_valid``
``res_data[63:0]``           out   result beat
``res_valid``                out   result beat valid
``res_ready``                in    result beat accepted when high together with ``res_valid``
``scan_en``                  in    scan shift enable, static in each mode
``test_mode``                in    test mode, holds every clock gate open, static in each mode
``scan_in[19:0]``            in    scan chain inputs (``[3:0]`` top, ``[4p+7:4p+4]`` partition ``p``)
``scan_out[19:0]``           out   scan chain outputs, same numbering
============================ ===== ===================================================================

Both handshakes are the usual valid/ready pair. A beat or word transfers in every cycle in which valid and ready are
both high. ``res_valid`` and ``res_data`` hold until the beat is taken. ``res_ready`` may change in any cycle and
directly enables the output register and the FIFO read, so no beat is lost or sent twice. ``cfg_ready`` comes from a
register in front of a two-entry skid buffer, so ``cfg_valid`` may be raised or dropped in any cycle.

``scan_en`` and ``test_mode`` are low in functional operation. In the RTL, ``scan_out`` is driven low; the chains are
stitched in the layout flow.

Samples
-------

Each receiver delivers two samples per cycle. Sample 0 is the earlier one. Receiver ``r`` (0 to 31) uses bits
``smp_data[4r+3:4r]``:

=========================== ==========================
Bit                         Meaning
=========================== ==========================
``smp_data[4r]``            sample 0 sign (1 = negative)
``smp_data[4r+1]``          sample 0 magnitude
``smp_data[4r+2]``          sample 1 sign
``smp_data[4r+3]``          sample 1 magnitude
=========================== ==========================

A sample is +1 or -1 by its sign when its magnitude bit is 1, and 0 when it is 0. A receiver strapped to 1-bit
operation holds its magnitude bits high. The samples of receiver ``r`` form one series ``x_r(n)``, where sample ``k``
of cycle ``t`` is ``n = 2t + k``.

Counts
------

For each pair of receivers ``(a, b)`` in the orientation that the baseline map gives, the block counts over an
integration window of ``N`` cycles (``2N`` samples)::

    C0(a, b) = sum of x_a(n) * x_b(n)          in-phase
    C1(a, b) = sum of x_a(n) * x_b(n - 1)      one-sample lag

so the lag count takes receiver ``a``'s sample against receiver ``b``'s previous one, which for sample 0 is sample 1
of the previous cycle. Each count gains -2 to +2 per cycle. For each receiver the block also counts the samples with
the magnitude bit set (the magnitude count, 0 to 2 per cycle) and the samples with the sign bit set (the sign count,
0 to 2 per cycle), in 32-bit counters.

Integration
-----------

An integration ends at each marker, the cycle in which ``smp_frame`` is high. The marker spacing ``D`` is the number of
cycles from one marker to the next. Spacings from 2,048 to 1,073,741,823 cycles are in range.

Every destination (the four partitions and the power counters) sees the sample word and its marker exactly 5 cycles
after the port (register stages S1 to S4, and the counter). Reset travels in the same word, so every counter leaves
reset on the same sample. The counts are then defined in port cycles as follows.

- Correlation counts are kept in 248 short counters per partition and swept into 32-bit accumulators, one counter every
  two cycles. A marker in cycle ``m`` restarts the sweep: counter ``k`` (0 to 247) of each partition is swept at
  ``m + 2k + 496j`` for ``j = 0, 1, ...`` until the next marker. A sweep at cycle ``s`` takes the samples of the cycles
  since the counter's previous sweep, up to and including ``s - 1``.
- A sweep at or after marker ``m`` and before the next marker ``m'`` belongs to the integration that ends at ``m'``. So
  the count of counter ``k`` in that integration covers the cycles from its last sweep before ``m`` up to its last
  sweep before ``m'``, excluding the cycle of that last sweep. With a constant spacing every count covers exactly
  ``D`` cycles, shifted earlier by 1 to 496 cycles. When the spacing changes, the first integration at the new
  spacing covers a length that differs by counter, and is flagged. A counter that no sweep reaches between ``m`` and
  ``m'`` (``D`` below 496) covers no cycles, and its count in that integration is 0.
- A spacing below 496 cycles can leave a counter unswept for more than 1,023 cycles. Its count is then not defined.
- Receiver ``r``'s power counts are read and restarted at ``m + r``, so they cover the cycles ``m_prev + r`` to
  ``m + r - 1``, exactly ``D`` cycles, for every spacing.
- After reset, counting starts with the first cycle in which ``rst_n`` is high at the port, and the sweep starts at
  counter 0 in that cycle. The lag product of that first cycle uses sample 1 of the cycle before it, as the series
  defines, even though that cycle was in reset. The integration that ends at the first marker after reset is not
  reported. The one that ends at the second marker is reported and always carries the spacing flag, because its
  counts began at a sweep phase that was set by reset, not by a marker. No readout runs at the first marker after
  reset, so table writes do not wait for it.

Each integration is numbered by the count of markers since reset, modulo 256: the integration that ends at the first
marker is number 1, so the first reported integration is number 2.

Results
-------

After each marker (except the first after reset) the block sends the integration's 1,056 beats: one ratio beat and
one sign-count beat for each receiver and one coefficient beat for each of the 992 counts. The order of the beats
within an integration is free, and each beat names its source. With ``res_ready`` held high, the last beat of an
integration is valid at the port no later than 1,200 cycles after its marker at the port.

=============== ========= =====================================================================
Bits            Field     Meaning
=============== ========= =====================================================================
``[63:62]``     kind      0 coefficient, 1 threshold-to-sigma ratio, 2 sign count, 3 unused
``[61]``        lag       coefficient: 0 in-phase count ``C0``, 1 lag count ``C1``; else 0
``[60]``        spacing   this integration's spacing differs from the previous one, is out of
                          range, or is the first reported after reset
``[59]``        table     a table was written during this readout before this beat was issued,
                          or a table packet was partly received when the readout began
``[58]``        sticky    the spacing error sticky bit
                spacing
``[57]``        sticky    the overrun sticky bit
                overrun
``[56]``        sticky    the packet error sticky bit
                packet
``[55:48]``     number    integration number, modulo 256
``[47:43]``     a         receiver ``a`` (the only receiver of a ratio or sign-count beat)
``[42:38]``     b         receiver ``b`` of a coefficient; else 0
``[37:32]``     --        0
``[31:0]``      value     see below
=============== ========= =====================================================================

Every beat of an integration carries the spacing error and overrun bits that its own marker sets. A ``CLEAR``, or a
word that sets the packet error bit, shows in every beat issued from 4 cycles after that word is accepted, or from 4
cycles after the table write that it waits behind is taken, and in no beat issued before the word is accepted. A beat
is issued at most 14 cycles before it enters the result FIFO.

Values:

- Ratio beat: the threshold-to-sigma ratio ``t`` of receiver ``a`` (unsigned, 2 integer and 12 fraction bits) in
  ``[13:0]``, upper bits 0.
- Sign-count beat: receiver ``a``'s sign count over its power window, 32 bits.
- Coefficient beat: the corrected coefficient, two's complement with 16 fraction bits, so +1.0 is 65,536.

Normalization
-------------

Every step is exact integer arithmetic. ``>>`` is an arithmetic shift right (a floor), and ``min`` saturates.

**Scale.** The programmed reciprocal has a 16-bit mantissa ``M`` and a 6-bit shift ``H``. For an unsigned count
``c``::

    scale(c) = min((c * M) >> H, 65535)

which is a fraction with 16 bits below the point, saturated just below 1. The host sets ``M / 2^H`` to
``2^16 / (2D)``, for example ``M = 32768`` and ``H = 11`` at ``D = 2048``, and ``M = 32768`` and ``H = 30`` near
``D = 2^30``.

**Ratio.** For receiver ``a`` with magnitude count ``g``, ``f = scale(g)``. The inverse-error-function table has 64
entries of 28 bits, each ``{value[13:0], delta[13:0]}``, both unsigned (value in bits 27:14). With ``i = f >> 10`` and
``l = f & 1023``::

    t = max(value[i] - ((delta[i] * l) >> 10), 0)

The table is loaded with ``value[i] = v(i / 64)`` and ``delta[i] = v(i / 64) - v((i + 1) / 64)``, where ``v(f)`` is
the threshold in units of sigma at which a Gaussian exceeds the threshold in magnitude with probability ``f``, in
units of 2^-12, limited to 16,383. ``v(1) = 0``. A receiver strapped to 1-bit gives ``f = 65535`` and a ratio of
nearly 0.

**Coefficient.** For a count ``C`` of pair ``(a, b)`` with ratios ``ta`` and ``tb``::

    rho = scale(|C|)                   magnitude of the raw coefficient
    u   = rho * 31                     21 bits
    cr  = u >> 16                      row cell, 0 to 30
    fr  = (u >> 8) & 255               row fraction, 0 to 255
    tm  = (ta + tb) >> 1               mean threshold
    ct  = tm >> 8,  ft = tm & 255      column cell and fraction
    if ct > 30: ct = 30, ft = 256      clamp; the fraction reaches 1

The 32 x 32 Van Vleck grid ``G(r, t)`` holds the corrected magnitude at raw magnitude ``r / 31`` and threshold
``t / 16``, unsigned with 16 fraction bits (0 to 65,536) in bits ``[16:0]`` of each word. The bilinear interpolation is::

    g00 = G(cr, ct)      g10 = G(cr + 1, ct)
    g01 = G(cr, ct + 1)  g11 = G(cr + 1, ct + 1)
    a0  = g00 + (((g10 - g00) * fr) >> 8)
    a1  = g01 + (((g11 - g01) * fr) >> 8)
    y   = a0 + (((a1 - a0) * ft) >> 8)
    coefficient = C < 0 ? -y : y

The differences are signed. ``y`` lies between the smallest and largest of the four points, so it fits 17 bits.
Because ``rho`` saturates at 65,535, ``fr`` stops at 255 and a fully correlated pair reads one step below the grid's
top row (65,535 with the grid below, and -65,535 for an anti-correlated pair). The
grid is loaded with ``G(r, t) = rho_true`` such that the expected 3-level product at threshold ``t / 16`` and true
correlation ``rho_true`` equals ``r / 31``, and 65,536 where no such ``rho_true`` exists. Grid point ``(r, t)`` is
stored in bank ``2*r[0] + t[0]`` at address ``{r[4:1], t[4:1]}``, so a 2x2 neighbourhood always falls in four
different banks.

Baseline map
------------

Each partition has 32 input slots in four slot groups of eight (slot ``s = 8g + i``) and counts 124 slot pairs
``(x, y)``, at lag 0 and lag 1, in this order of pair index ``q``:

=========== ========================================================================================== ======
``q``       Slot pairs                                                                                 Count
=========== ========================================================================================== ======
0 to 27     ``x < y``, both in slot group 0, in order of ``x`` then ``y``                              28
28 to 91    ``x = i`` in group 0, ``y = 8 + j`` in group 1: ``q = 28 + 8i + j``                        64
92 to 123   ``x = i`` in group 0, ``y = 16 + ((i - d) mod 8)``: ``q = 92 + 4i + d``, ``d`` 0 to 3      32
=========== ========================================================================================== ======

The partition's counter address is ``2q + lag`` (0 to 247). Slot ``x`` gives receiver ``a`` and slot ``y`` receiver
``b``.

Partition ``p`` receives in slot ``s`` the receiver ``R_p(s)``, where ``R_0(s) = s`` and ``R_p = sigma(R_(p-1))``
with::

    sigma(8g + i) = 8((g + 1) mod 4) + ((i + 1) mod 8)   for g = 0
                  = 8((g + 1) mod 4) + i                 for g = 1, 2, 3

The four images are disjoint and cover all 496 receiver pairs. A coefficient beat names ``a = R_p(x)`` and
``b = R_p(y)``, so ``a`` and ``b`` can be in either numeric order.

Configuration
-------------

The host writes packets of 32-bit words. A packet is a header followed by ``count`` data words.

============== ========= ================================================
Header bits    Field     Meaning
============== ========= ================================================
``[31:28]``    opcode    1 register write, 2 grid write, 3 table write
``[27:16]``    count     number of data words that follow, 0 to 4,095
``[15:0]``     address   first register, grid point or table entry
============== ========= ================================================

Data word ``i`` goes to ``address + i``. A grid point's address is ``32r + t`` (0 to 1,023) and its data word is
the grid word. A table entry's address is 0 to 63 and its data word holds the entry in ``[27:0]``. The other bits of
a grid or table data word are ignored.

========== ============= ====== ============================================================
Address    Register      Reset  Fields
========== ============= ====== ============================================================
0          ``RECIP``     0      ``[15:0]`` mantissa ``M``, ``[21:16]`` shift ``H``, others 0
1          ``CLEAR``     --     write 1 to clear: ``[0]`` spacing, ``[1]`` overrun, ``[2]`` packet
========== ============= ====== ============================================================

Malformed packets:

- An unknown opcode (0, 4 to 15): the header is dropped and the packet error sticky bit is set. The next word is a
  header.
- A data word addressed beyond the end of its register file, grid (1,023) or table (63) is consumed and dropped, and
  sets the packet error sticky bit. Data words past the end are consumed without waiting for a readout, and the
  packet counts as partly received until its last data word.
- A count of 0 is a header alone, with no effect.

A reset discards a packet in progress, and the host starts again with a header.

Where requests meet
-------------------

**Register write and readout.** ``RECIP`` is latched when a marker arrives, together with every other control that the
readout uses. A write whose data word is accepted 16 or more cycles before a marker at the port is used for the
integration that ends at that marker. A write accepted in the marker's cycle or later takes effect at the next
integration to end. In between, either may happen. A register write that waits behind a table write counts from the
cycle in which that write is taken.

**Table write and readout.** The grid and the table are single-port memories that the readout reads. A grid or table
write waits while a readout runs (from the marker until its last beat has been issued and read its tables), and
``cfg_ready`` falls once the skid buffer is full. Register packets behind it wait too, because the link is in order.
Two cases flag the readout's beats instead:

- A readout that begins while a table packet is partly received (header accepted, not all data words written) sets
  the table flag on all its beats.
- A readout that began with an overrun (see below) lets a waiting write go on, so that configuration access is never
  blocked by overruns. A grid write takes at most one issue cycle in every 16 cycles of that readout, and a table
  write waits until the readout's ratios are done and then takes none. Each beat issued after such a write carries
  the table flag. Ratios are those of the table when the readout began, and a coefficient issued after a grid write
  reads the new point.

For a packet that waits for no earlier readout, counted from a marker at the port in cycle ``m``:

- A packet whose last data word is accepted by ``m - 16`` is written before that readout reads the tables, and its
  beats are not flagged.
- A packet whose header is accepted by ``m`` and whose last data word is accepted after ``m`` counts as partly
  received. The readout flags all its beats, and the rest of the packet waits for it.
- A packet whose header is accepted after ``m`` waits for the readout and does not flag its beats.
- A packet whose last data word is accepted from ``m - 15`` to ``m`` may be written before the readout or not, and its
  beats may be flagged or not.

**Marker during readout (overrun).** A marker acts on the readout 3 cycles after it is at the port. If the previous
readout then still has beats that have not entered the result FIFO, that readout ends: every one of its beats that has
not entered the FIFO, issued or not, is dropped, and the overrun sticky bit is set. Beats already in the FIFO and in
the output register are kept and sent unchanged. The FIFO holds 16 beats besides the output register, so at most 17
beats of the ended readout leave after the marker acts, all of them before the new readout's first beat. A readout
whose beats have all entered the FIFO when the marker acts is not ended, and the marker sets no overrun bit. The new
integration's readout then runs as usual.

**Back-pressure.** ``res_ready`` may stay low for any time. The readout stalls when the FIFO is full and resumes with
no beat lost or repeated. Back-pressure past the next marker causes an overrun as above.

**Spacing.** The spacing flag marks every beat of an integration whose spacing differs from the previous one's, is
out of range, or that is the first reported after reset. The spacing error sticky bit is set by a change of spacing
between two reported integrations or by a spacing out of range. The spacing counter saturates, so a spacing above
1,073,741,823 cycles is always out of range.

**Snapshot bus.** ``snp_out_data`` and ``snp_out_valid`` repeat ``snp_in_data`` and ``snp_in_valid`` exactly 3 cycles
later. Only the valid bit is reset, so a reset drops the beats in flight.

Reset
-----

``rst_n`` is synchronous and must stay low for at least 8 cycles. It is captured with the sample word. Cycles are
counted from ``t0``, the first cycle in which ``rst_n`` is low at the port, and ``r``, the first cycle in which it is
high again.

- The configuration link accepts no word from ``t0 + 2`` to ``r + 1``, where ``cfg_ready`` is low. It decodes every
  word accepted up to ``t0 + 1`` and writes every grid and table data word among them, and its state is reset in
  ``r + 1``. A packet still in progress then is discarded, and the first word accepted from ``r + 2`` on, the first
  cycle in which ``cfg_ready`` can be high, is a header.
- The result stream is in reset from ``t0 + 1`` to ``r``, and ``res_valid`` is low from ``t0 + 2`` to ``r + 1``. A
  result beat transferred in ``t0`` or ``t0 + 1`` is an ordinary beat of an integration that the reset leaves
  incomplete.
- The snapshot stations are in reset from ``t0 + 1`` to ``r``. The beats at ``snp_in`` from ``t0 - 1`` to ``r`` are
  dropped, ``snp_out_valid`` is low from ``t0 + 2`` to ``r + 3``, and the beat at ``snp_in`` in ``r + 1`` is the
  first one passed.
- The counters, the sweep, the power counters and the readout are in reset from ``t0 + 3`` to ``r + 2``, and leave
  reset on the first sample with ``rst_n`` high.
- Every clock gate is held open while the logic behind it is in reset, so 8 cycles clear every register and pipeline.

A reset clears the sticky bits, the registers, the spacing history and the integration number. The tables are
memories and keep their contents.

Partition ports (``vcor_part``)
-------------------------------

============================ ===== ===========================================================
Port                         Dir   Function
============================ ===== ===========================================================
``clk``                      in    clock
``rst_n``                    in    reset, carried in the sample word (top stage S2)
``smp_data[95:0]``           in    slot groups 0 to 2 of the sample word, in slot order (top stage S2)
``smp_frame``                in    marker (top stage S2)
``rd_en``                    in    read the finished bank
``rd_addr[7:0]``             in    counter address ``2q + lag``
``rd_data[31:0]``            out   integration count, two's complement, 3 cycles after ``rd_en``
``scan_en``                  in    scan shift enable
``test_mode``                in    test mode
``scan_in[3:0]``             in    scan chain inputs
``scan_out[3:0]``            out   scan chain outputs
============================ ===== ===========================================================

Slot group 3 takes part in no pair, so the partition has no pins for it. A read issued in cycle ``c`` returns the
count in cycle ``c + 3``. The finished bank is the one that the sweep is not
writing. It is final once the writes pending at the bank swap have drained, within 8 cycles of the marker reaching the
partition, and stays unchanged until the next marker. Addresses 248 to 255 return an unspecified value.
