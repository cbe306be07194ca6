m3: unit benches for mutants 6 and 16
=====================================

Mutants 6 and 16 of the top's draw survived m1 and m2 because the top's ports reach them only after 2^24 to 2^28
cycles. Two unit benches in ``tb/units`` now reach them from their own module's ports, and each mutant, written by
hand as a patch in ``tests/cases``, makes its bench fail on a patched copy of ``rtl/``. The RTL is unchanged. The
survivors 10, 23 and 95 were read against the documents, which give no rule that the benches could check.

What was run
------------

Verilator 5.046 with ``--binary --timing``, as signoff builds the bench, and two build jobs, on the RTL of 87ff15c::

   make -f mk/units.mk units
   make -f mk/units.mk units-fail

.. code-block:: text

   PASS vcor_readout_marker_tb: 70 markers, 659 checks, 269107727 cycles
   PASS vcor_scale_tb: 201196 products checked, 201199 cycles
   PASS units: all 2 unit benches passed

   PASS mutant6 fails as expected: ERROR cycle 269105679, marker 5: spacing_flag is 0, expected 1
   FAIL vcor_readout_marker_tb: 3 errors in 659 checks
   PASS mutant16 fails as expected: ERROR cycle 4: count 0x02000000, M 0x0040, H 16: fraction 0xffff, expected 0x8000
   FAIL vcor_scale_tb: 2276 errors in 201196 products
   PASS units-fail: all 2 mutant patches fail their benches

The marker bench took 60.8 s, 90.9 s and 67.7 s of simulation in three runs on a busy machine, plus about 8 s to
build. The scale bench takes 0.1 s. ``units`` took 1 min 59 s and ``units-fail`` 1 min 51 s in the second pair of
runs. A bench that does not build, crashes or runs past ``UNITS_TIMEOUT`` fails. A build with
``UNITS_VERILATOR=false`` and a marker run with ``UNITS_TIMEOUT=2`` were both seen to fail (``status build`` and
``status 124``).

Mutants
-------

======= ========================================== =========== =========================================================
Mutant  Change                                     Result      Reason
======= ========================================== =========== =========================================================
6       ``previous_spacing[28]`` of the marker     killed      A spacing of 2^28 + 2,048 cycles is stored as 2,048, so
        unit stuck at 0                                        the next spacing of 2,048 loses its spacing flag and its
                                                               sticky bit. The counter has no load port, so the bench
                                                               runs the 2^28 cycles.
16      row 7, bit 31 inverted in the first term   killed      Count bit 25 under ``M[6]`` with row 8's bit 31 clear
        of the majority of rows 6, 7 and 8 of                  adds 2^32 to the product. The first directed set
        ``u_fraction_scale``'s carry-save tree                 (count 2^25, ``M`` = 64, ``H`` = 16) already fails.
10      threshold unit's pipeline clock gate held  not killed  No document states that the gate is closed in a cycle
        open                                                   without work (see below).
23      ``ce`` of grid bank 1 held high            not killed  No document states that ``ce`` is low in a cycle without
                                                               access (see below).
95      ``ce`` of the inverse-error-function       not killed  As 23.
        table held high
======= ========================================== =========== =========================================================

The patch for 16 follows the m1 description (line 45 of ``vcor_norm_csa_tree.sv``, ``rows[367]``, which is row 7, bit
31, in the term with row 6). The tool's list of mutants was not at hand, so its exact cell was not compared. As a
patch it changes every tree with nine or more rows, not only the one in ``u_fraction_scale``, which does not matter
for a bench of ``vcor_scale`` alone.

No assertion was added for 10, 23 and 95. The Valaam-COR design description, section Clock and test, says that the
gates "hold the configuration registers, the tables' write paths, the threshold registers, the normalization pipeline
and the FIFO, which are idle outside the readout", that "the FIFO's gate stays open while the FIFO holds a beat", and
that every gate "has its enable forced high while the reset of the logic behind it is active". The Valaam-COR
interface says in section Reset that "every clock gate is held open while the logic behind it is in reset", and in
section Top-level ports that ``test_mode`` "holds every clock gate open". For the memories, its section Where requests
meet says only that "the grid and the table are single-port memories that the readout reads", and the block structure,
section Wrappers, says what a read with ``ce`` high returns. Each statement says when a gate must be open, and none
says that a gate's enable or a memory's ``ce`` is low in a cycle without access. An assertion of that would check the
RTL against itself, so 10, 23 and 95 stay as m2 describes them.

Sign-off
--------

signoff's mutant check cannot count these benches. ``signoff help function`` describes ``[[extra_bench]]`` as
"another bench of the same top; counts for both checks, but not at a release", says that "the design stands once, as
dut", and asks to "keep all runs under 40 seconds together: gates and mutants repeat them many times". These benches
have ``vcor_readout_marker`` and ``vcor_scale`` as their design, not ``vcor_top``, and the marker bench alone runs
longer than 40 s. ``[[mutants.keep]]`` would only take modules out of the draw.

The nearest key is ``[[fault]]`` (``signoff help project``): each fault is planted in a copy of the project and
its build and must turn a passing item into a failing one; with ``command`` and ``says`` the item is a project's own
test. Both patches open with the line "deliberate test bug" that a fault's patch needs. The two entries stand in
``signoff/vcor_top_base.toml``, so that both top configurations run them::

   [[fault]]
   name = "mutant6_stored_spacing_bit28"
   patch = "tests/cases/mutant6.patch"
   command = "make -f mk/units.mk unit-vcor_readout_marker_tb"
   says = "marker 5: spacing_flag is 0, expected 1"

   [[fault]]
   name = "mutant16_fraction_tree_row7_bit31"
   patch = "tests/cases/mutant16.patch"
   command = "make -f mk/units.mk unit-vcor_scale_tb"
   says = "count 0x02000000, M 0x0040, H 16: fraction 0xffff, expected 0x8000"

``signoff run signoff/vcor_top.toml --only faults -j 2`` on a checkout with an empty ``build/``:

.. code-block:: text

   PASS  faults       2 of 2 items passed, 166 s

The faults check records the two kills; the mutant figures stay as the mutant check draws and runs them at the
top's ports (m2). ``make units`` and ``make units-fail`` also run in CI.

Not run: signoff's mutant check with these benches (it cannot take them), and any gate-level run of the unit benches.
