b2: bench tests of the reset, overrun and short-spacing faults
==============================================================

Six faults of the released RTL against the interface document were repaired in 7a79ca5 and c45a43c (words held by
the link at a reset were lost, ``cfg_ready`` high while the skid buffer was cleared, an overrun bit with no beat
lost, a readout begun with an overrun past 1,200 cycles, wrong power windows at spacings of 32 cycles or less, and
an older integration's counts at a spacing below one sweep frame). Five bench tests cover them, each written from the
interface document and each run first on the RTL before the repairs (2e1d739) and then on the repaired RTL, with
``signoff run signoff/vcor_top.toml --only lock,design,bench`` and the bench binary alone for single tests.

Sign-off takes at most twelve bench runs and the list already had twelve, so the new tests run inside the seed-2 runs
of the reset, handshake and overrun tests (``+test=reset,link_reset``, ``+test=handshake,short_power,short_sweep``,
``+test=overrun,overrun_edge,overrun_load``). Each test starts from its own reset and seed, and the existing tests in
those runs are unchanged.

Before the repairs
------------------

All five fail, each for its own fault. The nine runs without a new test pass, and each combined run fails only
after its new test starts:

.. code-block:: text

   link_reset    table data word accepted in t0 - 1 (cycle 81525) before a reset of 8 cycles was lost:
                 receiver 0 ratio 16383, the word gives 9000  (also t0 - 2, t0 and t0 + 1)
                 reset of 8 cycles from cycle 97483: the grid words accepted in t0 - 3, t0 - 2, t0 - 1, t0,
                 t0 + 1 were lost (this explains 440 of the 440 coefficients ...)
   overrun_edge  1056 beats of integration 4 (1,073 cycles) carry the overrun bit, and integration 3 lost 0 beats
   overrun_load  integration 4: last beat 1288 cycles after its marker, limit 1200
   short_power   spacing 32 (integration 3, markers at 39352 and 39384): 31 ratio and 0 sign-count beats differ
   short_sweep   spacing 422 (integration 5, markers at 6254 and 6676): 146 of the 148 coefficients of counters
                 that no sweep reached differ (partition 0 counter 211 read -3383, a count of 0 gives 0)

Three cases pass on the old RTL as well and stay as controls: a table data word accepted in ``t0 - 3``, ``RECIP``
written in ``t0 + 1`` (it reads 0 after the reset), and ``cfg_ready`` high in ``r + 2``. In ``overrun_edge``'s second
case the old RTL fails on the overrun bit only. Its table flag was on all beats or on none, so the flag that would
appear part way through a readout begun with an overrun was not seen.

First repair and the one-cycle spacing
--------------------------------------

On 7a79ca5, four tests passed and ``short_power`` failed at a spacing of 1 cycle (spacings of 2, 3, 4, 5, 16, 31 and
32 passed):

.. code-block:: text

   ERROR cycle 55853: integration 15: beat kind 2 a 0 b 0 lag 0 value 2038, expected 0
   ERROR cycle 57879: short_power: spacing 1 (integration 15, markers at 55820 and 55821): 32 ratio and 32
         sign-count beats differ from their own 1-cycle windows (receiver 0 ratio 2778, its window gives 16383)

At a spacing of one cycle the read of receiver ``r`` for the second marker falls in the cycle of the first marker's
restart of ``r``, so the select took the counter before that restart, a window of 2,049 cycles. c45a43c takes 0 for
the count in that case and keeps the carried increment. Only a one-cycle spacing makes a read meet a restart.

After the repairs
-----------------

On c45a43c, ``signoff run signoff/vcor_top.toml --only lock,design,bench,coverage -j 6``:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 70 s
   PASS  coverage     3 of 3 items passed, 84 s
         lines 100 % (at least 90), 608 of 608 covered
         branches 99.552 % (at least 90), 222 of 223 covered; not rtl/vcor_readout_marker.sv:42 (else)
   figures: bench_readout_cycles=1077 bench_ingress_latency_min=5 bench_ingress_latency_max=5 bench_snapshot_cycles=3

The uncovered branch is the spacing counter's saturation, as before (a billion cycles; the formal proof covers it).
The twelve runs take 11 to 16 s together. The partition's configuration, which runs the same bench with
``dut.u_part0``, gave the same result on 7a79ca5 before the one-cycle repair. Run alone, the new tests take 0.3 to
0.6 s each (17,700 to 29,900 cycles).

Two timings that the interface document leaves open are bench assumptions (``tb/README.rst``): a beat that enters an
empty FIFO reaches the port one cycle later, which places the 1,072 and 1,073 cycle edge exactly, and the one-in-16
rate check leaves out the last 35 cycles of a readout, after its last issue.

CI at 9044eb1
-------------

``.ci/run`` from a clean clone with an empty ``HOME``: 12 of 12 steps passed in about 8 minutes. Its function runs
on the repaired RTL with the new tests:

.. code-block:: text

   vcor_top   mutants all      86.667 % (at least 85), 26 of 30 caught
              mutants control  90 % (at least 70), 18 of 20 caught (1 set aside)
              coverage lines 608 of 608, branches 222 of 223 (rtl/vcor_readout_marker.sv:42, else)
   vcor_part  mutants all      100 %, 30 of 30 caught (1 set aside)
              mutants control  95 %, 19 of 20 caught (1 proved equivalent, 2 set aside)
              coverage lines 130 of 130, branches 50 of 50

The draw follows the RTL, so its numbers moved. The top's survivors are 6, 16, 23 and 95, as before (6 and 16 are
killed by the unit benches, 23 and 95 keep the reasons of ``m2_mutants.rst``), and two new ones, which no port-level
test can reach:

- 11, the threshold unit's pipeline clock gate enable stuck at 1: the gate stays open, and every register behind it
  is loaded by its own enable or shifts the same valid bits, so only the power changes.
- 101 at the top and 110 in the partition, the accumulator's ``readout_en`` stuck at 1: the finished bank is read in
  every cycle and ``rd_data`` is loaded in every cycle with the word at the last address, so in the cycle in which
  the readout captures it, it holds the same word. A sweep write to that bank still takes the port first.

Before the one-cycle repair, the partition's sign-off at 7a79ca5 also showed two uncovered lines
(``rtl/vcor_part_accumulate.sv`` 103 and 104), a branch that no sweep can reach; c45a43c removes it.

Two gaps found by d20's mutants
-------------------------------

d20's top sign-off (``r5_repair_layout.rst``) ran 7a79ca5's bench, without these tests, and two of its survivors were
on the new logic: the swept-counter limit's bit 0 stuck at 1, and the constant of ``slot_gap <= 4'd15`` with bit 0
inverted (a grid slot every 15 cycles). Checked against the new tests, both showed gaps: short_sweep's spacings left
only odd swept counts (211, 211, 247), and overrun_load allowed ``readout / 16 + 5`` grid words, which the 15-cycle
slot met exactly (74). 5dd76b3 adds spacings of 420 and 300 cycles (210 and 150 counters swept, the longest unswept
gap 980 cycles) and checks at least ``16 (j - i - 1)`` cycles between the i-th and j-th grid words of such a readout.
On copies of the RTL with each mutation:

.. code-block:: text

   short_sweep: spacing 420 (integration 17, markers at 87510 and 87930): 4 of the 152 coefficients of counters
                that no sweep reached differ (partition 0 counter 210 read -12040, a count of 0 gives 0)
   overrun_load: 66 grid words accepted in the 976 cycles from 10 to 985 cycles after the marker of integration 4,
                 more than one in 16 in a readout begun with an overrun

The limit mutant also fails short_power on that copy, whose spacings of 32, 31 and 16 leave even counts; whether
9044eb1's bench caught it there was not run. On the RTL the twelve runs pass, and short_sweep's run grew from 86,580
to 99,588 cycles.
