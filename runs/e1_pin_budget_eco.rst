e1: the pin-budget ECO on the routed top of release 1.0
=======================================================

Release 1.0 (44b1717, run v1) signs off both levels, but its flat timing left 17 partition pins short of their
budgets: u_part2's ``scan_in`` and u_part3's ``scan_out[2]`` on the top's side at SS, and u_part1's and u_part3's
``scan_in`` before their 40 ps hold budget at FF. This run closes them by a timing ECO on the routed top, as a stage
of its own (``make eco1``: ``flow/eco/eco_budgets.tcl``, ``mk/eco1.mk``), and signs the result off with its own
configuration (``signoff/vcor_top_eco1.toml``). The RTL, the partition, its views and the 1.0 flow are unchanged, so
``make`` still rebuilds release 1.0 and the ECO runs on it.

The ECO
-------

Inputs: the top's ``6_final.odb`` of release 1.0, sign-off's SS and FF parasitics of it
(``build/signoff/vcor_top/parasitics``), and the flat pin margins of release 1.0 (``scripts/flat_timing.py`` on
sign-off's netlists and parasitics, judged by ``scripts/pin_budgets.py --margins``). No instance name is typed in:
the pins come from the margins table, and each pin's chain from the netlist.

A pin is worked on when its top side keeps less than 30 + 5 ps at SS, or its ``scan_in`` arrives less than 40 + 5 ps
after the copy's mean clock at FF (``ECO_SELECT``; a pin that is not changed keeps its margins). Its chain is the
run of buffers between the pin and the top's port or register, each driving only the next. The changes tried, one
at a time, are: any buffer of the chain resized to any drive and threshold flavour that the flow may use; a buffer
that is no port's buffer taken out, alone or with the buffer that then drives the joined net resized; and, ahead of
an input pin, one more buffer, alone or (for a pin with a hold budget) with a buffer of the chain resized, since
the slow corner affords a delay at the pin only once the chain is faster there. Each is judged at SS and FF
together by the larger of the two shortfalls against the bounds plus a guard of 15 ps on each side
(``ECO_GUARD_SETUP``, ``ECO_GUARD_HOLD``), on the chain's nets estimated before and after the change (the margin
after a change is the flat margin plus that difference). The best change is kept until both guarded targets are
met, nothing helps, or four changes are made; a pin whose window is narrower than both guards ends with its two
shortfalls about equal. The chain's nets are estimated from placement with the resistance and capacitance per um
that sign-off extracted for each (``scripts/spef_nets.py`` copies their sections out of sign-off's SPEF); a net
that a removal joins takes its two nets' totals over their summed spans, and only an added buffer's net to its
pin takes the platform's layer values. Before each measure the chain's load pins are taken off their nets and put
back, since a new estimate alone does not make the timer time a net again (see "Fifth attempt" below).
``ECO_STEP=predict`` makes a written plan's changes and reports the margins this model gives, for comparison with
the routed result.

The changes are made on the database itself (resizes by ``swapMaster``, removals by moving the loads to the
driving net, insertions by new instances): the resizer's commands stopped with EST-0104 once sign-off's parasitics
were read. ``ECO_STEP=choose`` writes the plan; ``ECO_STEP=apply`` makes it on a fresh copy of the database,
legalizes the new and resized cells with every other cell locked, routes the nets whose pins changed (incremental
global route, then the detailed router), puts the fill back and writes ``7_eco.odb``, ``.def``, ``.v`` and
``.spef``; the GDS is streamed as the final stage's is. Since the fifth attempt, ``make eco1`` runs both steps
twice: round 1 on release 1.0's top (``7_eco_r1.*``), round 2 on round 1's routed result with its own extraction
and the flat margins measured on it (``7_eco.*``).

Trials before the run
---------------------

- The choose step on the top's placed database (placement estimates in place of sign-off's parasitics, margins of
  the placed flat timing, guards raised to 25 and 70 ps so that 24 pins are worked on) took 60 s with single
  changes and removals with a resize. On u_part2's ``scan_in`` nets, one of the two repeaters out, with the wire
  buffer resized, gave 16 ps at SS and 3 ps at FF. Single changes could not lift u_part0's and u_part1's
  ``scan_in`` (one repeater each) to both targets; with a buffer added at the pin and a chain buffer resized in
  one step, each reached both in two steps (for example u_part0 ``scan_in[0]``: top side 48.7 to 58.2 ps, hold
  58.5 to 72.7 ps), and the step took 3 minutes.
- The apply step on the routed partition, with a plan written by hand (one resize, one removal, one insertion):
  the first router call stopped on a pin without an access point (DRT-1231) with the fill in place and spent every
  iteration on 15 double-spacing markers of the untouched clock root against the rails. With the fill taken out
  before the route and put back after, the clock nets' non-default rule off for the route (and back on after),
  and a second router call after a DRT-1231 that destroys the blocked pin's net's wires, it routed to 0 markers in
  20 minutes on 4 threads. signoff's frozen check on that trial (start: the partition's ``6_final.odb``) passed
  ports, pins, pin order, outline, clock tree and logic, with ``cells_added=1 cells_removed=1 cells_resized=1
  cells_moved=1 nets_rerouted=8``.

Run v2: release 1.0 again from an empty folder
----------------------------------------------

A fresh clone of 87ff15c (whose flow equals 44b1717's) with ``build/`` a link to an empty folder under /var/cache,
``make signoff SIGNOFF_ARGS="-j 8 --release"``, 15 cores, started at 18:16. The partition's stages took 35 minutes,
the top's 5 h 45 min from the empty folder to the final report (synthesis to 6_final at 00:00, the flow's post-route
ECO second route about 1 h 10 min of it). Every figure read equals v1's:

.. code-block:: text

   vcor_part 6_final: standard_cells 33795, slvt_pct 9.68, setup_ps 36.7 (slow), hold_ps 8.8 (fast)
   vcor_top  6_final: standard_cells 49554, setup_ps 14.9 (slow), hold_ps 12.7 (fast),
                      port_registers 802 port_offset_ps 48.7 (data_s1[48]$_DFF_P_/CLK)
   SIGNOFF PASS vcor_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vcor_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

So release 1.0 has now been built and signed off under the release bars by one ``make signoff`` from an empty
``build/``, at 87ff15c, whose flow, constraints and sign-off configurations equal 44b1717's (the commits between
change records and documents only). The flow's own 6_final files give the same 17 pin-budget failures, to the
0.1 ps, as v1's sign-off files did.

Round 1 on run v2's top
-----------------------

Script of 8549217 (later commits only stopped the apply step's own timing report and named round 2's buffers).
Inputs for this development run: run v2's ``6_final.odb`` and the flow's own extraction (``6_final.spef``, for both
corners: the kit has one set of extraction rules) with the flat margins from the flow's files; ``make eco1`` takes
sign-off's files instead. The choose step (2 min 20 s) worked on 15 pins and planned 34 changes: 6 buffers added,
11 removed and 17 resized (``7_eco_plan.txt``), the planned margins all at or above the guards. The apply step
legalized the 23 new and resized cells (the other 49,526 locked), routed 42 nets again in one router call (526
markers after the first pass, 0 after the fourth iteration) and wrote the database in 20 minutes.

Flat timing on the result (``make check-flat check-budgets CHECK_SOURCE=flow TOP_FLOW_FINAL=...``, the ECO's
extraction with the partition's):

.. code-block:: text

   PASS flat timing: no negative setup or hold slack, hold at least 0.0050 ns in func, shift at slow, fast
   FAIL pin budget func fast u_part3 scan_in hold: input scan_in[0] arrives 33.2 ps after the copy's mean clock,
        earlier than its 40 ps hold budget
   FAIL pin budget shift fast u_part3 scan_in hold: (the same pin)
   FAIL pin budgets: 2 failures

From 17 failures to 2, on one pin. Per pin, ps left on the top's side at SS in ``func`` (bound 30) and the earliest
arrival after the copy's mean clock at FF, the worse of the two modes (bound 40), before (v2's 6_final) and after:

.. code-block:: text

   pin                    top SS before   after hold FF before   after
   u_part1/scan_in[0]              43.4    39.5           40.8    54.7
   u_part1/scan_in[1]              67.1    54.5           27.4    43.4
   u_part1/scan_in[2]              34.1    34.4           44.6    58.1
   u_part1/scan_in[3]              80.0    58.7           33.5    42.9
   u_part2/scan_in[0]              27.0    48.8           74.5    78.9
   u_part2/scan_in[1]             -10.2    53.9           94.7    72.3
   u_part2/scan_in[2]               6.9    52.7           89.5    72.7
   u_part2/scan_in[3]              18.6    45.2           76.5    81.6
   u_part3/scan_in[0]              69.7    80.5           28.2    33.2
   u_part3/scan_in[1]              59.0    94.1           33.9    41.5
   u_part3/scan_in[2]              66.0    53.4           32.6    41.8
   u_part3/scan_in[3]              47.8    30.0           39.8    59.1
   u_part3/scan_out[0]             30.9    64.6
   u_part3/scan_out[1]             39.5    69.7
   u_part3/scan_out[2]             24.5   159.2

The estimate of the changed nets missed by up to 21 ps: u_part3 ``scan_in[0]`` was planned at 54.6 ps at FF and
measured 33.2; u_part3 ``scan_in[3]``'s top side was planned at 42.1 ps and measured 30.0; u_part1 ``scan_in[0]``'s
at 41.5 and measured 39.5. Pins that the ECO did not touch moved by up to 6 ps (u_part0 ``scan_in[0]``: hold 57.1
to 51.3 ps), where the router moved neighbouring wires.

signoff's frozen and goals checks on round 1's database (a scratch copy of ``signoff/vcor_top_eco1.toml`` pointing
at it, ``--only frozen,goals``; the other goals of the locked limits measure nothing in such a run and error):

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 168 s   (ports, pins, pin_order, outline, clock_tree, logic: 0 changes)
   pass cells_added: 6 (at most 6)
   pass cells_removed: 11 (at most 11)
   pass cells_resized: 17 (at most 17)
   pass cells_moved: 3 (at most 23)
   fail nets_rerouted: 253 (at most 114)

The ECO's own bound on rerouted nets, set from the plan before the run (twice the 57 nets whose pins change), is
missed: the router rewired 253 nets, where 42 were destroyed and routed again, against 8 for 5 in the partition
trial. The goal stays as set, and the miss stands.

Round 2 on round 1's result (development run)
---------------------------------------------

A second round was tried on round 1's routed result, with its own extraction and its measured margins (same
guards; added buffers named ``eco2_budget_buf_*``). The choose step worked on the 8 pins of u_part1 and u_part3 that
were below their guards and planned 16 changes (5 buffers added, 3 removed, 8 resized); the apply step routed 25
nets to 0 markers. Flat timing passes again (hold at least +8.8 ps), and the pin budgets again fail on one pin:

.. code-block:: text

   pin                    top SS before   after hold FF before   after
   u_part1/scan_in[0]              39.5    44.7           54.7    58.8
   u_part1/scan_in[1]              54.5    37.7           43.4    61.2
   u_part1/scan_in[2]              34.4    30.7           58.1    66.7
   u_part1/scan_in[3]              58.7    58.0           42.9    46.0
   u_part3/scan_in[0]              80.5    44.2           33.2    68.3
   u_part3/scan_in[1]              94.1    59.8           41.5    57.7
   u_part3/scan_in[2]              53.4    36.7           41.8    59.3
   u_part3/scan_in[3]              30.0    97.2           59.1    31.4

   FAIL pin budget func fast u_part3 scan_in hold: input scan_in[3] arrives 31.4 ps after the copy's mean clock
   FAIL pin budgets: 2 failures (the same pin in func and shift)

Diagnosis. u_part3 ``scan_in[3]``'s change was the removal of its first repeater with the wire buffer resized
(BUFx4_ASAP7_75t_L), planned at 56.0 ps on the top's side and 62.8 ps at FF; routed, it keeps 97.2 and 31.4. The
joined 200 um net is much faster routed than its placement estimate, so the removal gave 67 ps at SS where 26 were
planned and took 28 ps at FF where 4 were planned. Round 1's worst miss (u_part3 ``scan_in[0]``, 21 ps at FF) was of
the same kind. The choose step judges every change on nets estimated from placement with the platform's layer
values; a change that joins two wire segments is where that estimate is furthest from the router's result. Round 2
is therefore not kept in ``make eco1``: it moved the miss to another pin without closing the budgets, and it adds
16 changes.

What would close it, not yet run: judge a removal on the joined net's own extracted parasitics scaled from its two
segments (or on a global route of the joined net, ``estimate_parasitics -global_routing`` after an incremental
global route), and keep the guard at FF larger than the estimate's miss on such nets.

Fifth attempt: the estimate reaches the timer, two rounds
---------------------------------------------------------

Cause found. ``est::estimate_parasitic_net`` replaces a net's parasitics (``report_net`` shows the new wire
capacitance) but does not make the timer time the net again: with every net of a chain estimated at ten times the
layer values, the arrival at the pin did not move until a load pin of each net was taken off and put back, and then
it moved by 4,700 ps. The choose step of rounds 1 and 2 above therefore judged most changes on delays that the
timer had kept from before (only nets whose pins a change had just moved were timed again), which is also why the
apply step's own report differed from the choose step's by up to 165 ps. The step now takes each chain net's load
pins off and puts them back before every measure (all of them before any estimate: putting a pin back also drops
the parasitics of its instance's other nets), and estimates each chain net with its own extracted totals per um
(``scripts/spef_nets.py``), a joined net with its two nets' totals.

The same model replaying round 1's plan (``ECO_STEP=predict`` on run v2's top and round 1's plan) against round
1's routed result, ps of error over the 27 pin sides: the old choose step's figures missed by 13.2 on average (54.1
at most), the fixed model with the layer values by 16.1 (65.2), and with the extracted totals by 14.0 (58.9). The
stale timer was not the only error: a net joined from two or three repeater spans is routed again as one long
unbuffered net, whose delay grows with the square of its length and depends on the layers the router picks.

So the stage now runs in two rounds, as an ECO is closed in practice: round 1 on release 1.0's top with sign-off's
parasitics and margins, round 2 on round 1's routed result with its own extraction and the flat margins measured on
it. The guards are 15 ps on both sides, and only pins within 5 ps of a bound are worked on.

Round 1 (development run on run v2's top, sign-off's SS and FF parasitics and the flat margins of sign-off's files
of v2, which equal the flow's to the 0.1 ps): 14 pins, 52 changes (12 buffers added, 13 removed, 27 resizes of 19
start cells and 2 added buffers), every planned side at or above 13.9 ps over its bound. ``make eco1`` in a clone
with a copy of v2's build made the same plan and, routed, the same DEF and netlist, byte for byte (the SPEF differs
only in its date line). Routed (46 nets, 0 markers) and timed flat on its own extraction: hold at least +8.8 ps,
every ``scan_in`` at least 12.8 ps after its hold budget (52.8 ps after the copy's mean clock), but three top sides
short at SS: u_part3 ``scan_in[1]`` at -19.7 ps (planned 51.5; its three spans joined into one net of 6.9 kohm and
42.1 fF routed, against 6.3 kohm and 33.3 fF summed), u_part1 ``scan_in[1]`` at 23.1 (planned 46.9) and
``scan_in[2]`` at 26.6 (planned 47.7).

Round 2 on that result (development run, ``ECO_INSERT_PREFIX=eco2_budget_buf``, its own extraction and the flat
margins on it): 3 pins, 5 changes: u_part1 ``scan_in[1]``'s third added buffer out with the second resized,
``scan_in[2]``'s first added buffer resized, and u_part3 ``scan_in[1]``'s added buffer out with the port's wire
buffer resized (BUFx12f_ASAP7_75t_SL). Routed (6 nets, 0 markers) and timed flat on its extraction:

.. code-block:: text

   PASS flat timing: no negative setup or hold slack, hold at least 0.0050 ns in func, shift at slow, fast
        (setup +14.9 ps func slow, hold +8.8 ps func fast, the same worst slacks as release 1.0's)
   PASS pin budgets: both sides of 96 groups of four copies keep at least 30 ps, and 16 groups keep their
        hold budgets, in func, shift at slow, fast

Per pin, ps left on the top's side at SS (bound 30, the worse of the two modes) and the earliest arrival after the
copy's mean clock at FF (bound 40), for release 1.0 (v2), after round 1 and after round 2:

.. code-block:: text

   pin                    top SS   v2     r1     r2 | hold FF   v2     r1     r2
   u_part1/scan_in[0]             43.4   35.5   35.5 |          40.8   64.7   64.7
   u_part1/scan_in[1]             67.1   23.1   46.5 |          27.4   70.0   56.9
   u_part1/scan_in[2]             34.1   26.6   47.6 |          44.6   68.3   58.4
   u_part1/scan_in[3]             80.0   44.6   44.6 |          33.5   54.6   54.6
   u_part2/scan_in[0]             27.0   41.9   41.2 |          74.5   82.4   82.9
   u_part2/scan_in[1]            -10.2   61.3   60.4 |          94.7   75.1   75.7
   u_part2/scan_in[2]              6.9   64.9   64.9 |          89.5   62.0   62.0
   u_part2/scan_in[3]             18.6   43.6   47.3 |          76.5   80.2   77.1
   u_part3/scan_in[0]             69.7   46.7   46.1 |          28.2   63.1   63.5
   u_part3/scan_in[1]             59.0  -19.7  107.2 |          33.9  110.0   48.0
   u_part3/scan_in[2]             66.0   51.2   51.2 |          32.6   52.8   52.8
   u_part3/scan_in[3]             47.8   53.9   36.6 |          39.8   66.9   80.4
   u_part3/scan_out[0]            30.9   65.3   65.3 |
   u_part3/scan_out[2]            24.5  159.4  159.4 |

Every pin of every copy now keeps 30 ps on both sides and every ``scan_in`` its 40 ps hold budget, the closest
being u_part1 ``scan_in[0]``'s top side (35.5 ps) and u_part3 ``scan_in[1]``'s hold (48.0 ps). u_part3
``scan_in[3]``, which round 2 did not change, moved by 17 ps on its top side where the router rewired its
neighbourhood. Against release 1.0 the two rounds add 10 buffers, remove 13 and resize 19 of the start's cells.
These are development figures on the flow's extraction; ``make signoff`` takes the same two rounds (``make eco1``:
round 1's plan, DEF and netlist came out identical to the development run's, byte for byte) and judges the result
on sign-off's files.

Sign-off of the development result. ``signoff run signoff/vcor_top_eco1.toml -j 8 --record`` on round 2's
database and its GDS (streamed by the ``7_eco.gds`` rule), in a clone of 57c55c1 with a copy of run v2's build:

.. code-block:: text

   PASS  frozen       6 of 6 items passed (ports, pins, pin_order, outline, clock_tree, logic: 0 changes)
   PASS  goals        11 of 11 items passed
         cells_added 10 (at most 10), cells_removed 13 (at most 13), cells_resized 19 (at most 19),
         cells_moved 3 (at most 29), nets_rerouted 257 (at most 461)
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vcor_top_eco1: 31 passed; not applicable: antenna, rebuilt, record

The own checks on that sign-off's files (``make check-own CHECK_SOURCE=signoff
SIGNOFF_TOP_OUT=build/signoff/vcor_top_eco1 CHECK_TAG=_eco1 FLAT_HOLD_FLOOR_NS=0.005``, as ``make signoff`` runs
them):

.. code-block:: text

   PASS four-state, targets (utilization, SLVT shares, outline, columns, channels)
   PASS flat timing: no negative setup or hold slack, hold at least 0.0050 ns in func, shift at slow, fast
   PASS pin budgets: both sides of 96 groups of four copies keep at least 30 ps, and 16 groups keep their hold
        budgets, in func, shift at slow, fast
   PASS scan shift vcor_part: 4 chains through final.v
   PASS scan shift vcor_top: 20 chains through final.v

On sign-off's extraction every pin margin equals the flow's to the 0.01 ps (1,192 pin sides), so the table above
stands for both. ``make eco1`` in a second clone (57c55c1, a copy of run v2's build) ran both rounds and wrote a
``7_eco.def`` and ``7_eco.v`` identical to this database's, byte for byte.

The cells touched, as the two plans name them (``make eco1`` writes the same two files):

.. code-block:: text

   # round 1 (7_eco_r1_plan.txt), in the order made
   insert {u_part1/scan_in[0]} BUFx24_ASAP7_75t_SL eco_budget_buf_1
   resize input5559 BUFx12_ASAP7_75t_SL
   insert {u_part1/scan_in[0]} BUFx10_ASAP7_75t_SL eco_budget_buf_2
   resize scan_repeater_46287 BUFx24_ASAP7_75t_SL
   insert {u_part1/scan_in[1]} BUFx24_ASAP7_75t_R eco_budget_buf_3
   resize input5560 BUFx24_ASAP7_75t_SL
   insert {u_part1/scan_in[1]} BUFx12_ASAP7_75t_SL eco_budget_buf_4
   resize scan_repeater_56288 BUFx24_ASAP7_75t_SL
   insert {u_part1/scan_in[1]} BUFx16f_ASAP7_75t_SL eco_budget_buf_5
   resize eco_budget_buf_3 BUFx24_ASAP7_75t_SL
   insert {u_part1/scan_in[2]} BUFx24_ASAP7_75t_L eco_budget_buf_6
   resize input5550 BUFx10_ASAP7_75t_SL
   insert {u_part1/scan_in[2]} BUFx12_ASAP7_75t_SL eco_budget_buf_7
   resize scan_repeater_66289 BUFx24_ASAP7_75t_SL
   insert {u_part1/scan_in[3]} BUFx16f_ASAP7_75t_R eco_budget_buf_8
   resize input5551 BUFx24_ASAP7_75t_SL
   remove scan_repeater_86291
   resize scan_repeater_96292 BUFx24_ASAP7_75t_SL
   remove scan_repeater_106293
   resize scan_repeater_116294 BUFx12f_ASAP7_75t_SL
   resize wire1550 BUFx12f_ASAP7_75t_SL
   remove scan_repeater_126295
   resize scan_repeater_136296 BUFx12f_ASAP7_75t_SL
   remove scan_repeater_146297
   resize scan_repeater_156298 BUFx24_ASAP7_75t_SL
   insert {u_part3/scan_in[0]} BUFx16f_ASAP7_75t_R eco_budget_buf_9
   resize scan_repeater_166299 BUFx24_ASAP7_75t_SL
   remove scan_repeater_176300
   resize wire1544 BUFx2_ASAP7_75t_SL
   remove scan_repeater_166299
   resize wire1544 BUFx12f_ASAP7_75t_SL
   insert {u_part3/scan_in[1]} BUFx12_ASAP7_75t_SL eco_budget_buf_10
   resize scan_repeater_186301 BUFx24_ASAP7_75t_SL
   remove scan_repeater_196302
   resize wire1543 BUFx3_ASAP7_75t_L
   remove scan_repeater_186301
   resize wire1543 BUFx12_ASAP7_75t_SL
   insert {u_part3/scan_in[2]} BUFx10_ASAP7_75t_R eco_budget_buf_11
   resize scan_repeater_206303 BUFx16f_ASAP7_75t_SL
   remove scan_repeater_206303
   resize scan_repeater_216304 BUFx24_ASAP7_75t_SL
   insert {u_part3/scan_in[2]} BUFx16f_ASAP7_75t_SL eco_budget_buf_12
   resize eco_budget_buf_11 BUFx16f_ASAP7_75t_SL
   resize wire1542 BUFx3_ASAP7_75t_SL
   remove scan_repeater_236306
   resize wire1541 BUFx4_ASAP7_75t_L
   remove scan_repeater_226305
   resize wire1541 BUFx2_ASAP7_75t_SL
   remove wire1486
   resize wire13997 BUFx12f_ASAP7_75t_SL
   remove wire1484
   resize place5450 BUFx12f_ASAP7_75t_SL
   # round 2 (7_eco_plan.txt)
   remove eco_budget_buf_5
   resize eco_budget_buf_4 BUFx12f_ASAP7_75t_L
   resize eco_budget_buf_6 BUFx12f_ASAP7_75t_SL
   remove eco_budget_buf_10
   resize wire1543 BUFx12f_ASAP7_75t_SL

``make handoff`` and ``make check-handoff`` on that sign-off (the top's GDS, netlist and SPEF from the ECO's database
and sign-off, the partition's views of release 1.0) pass: the GDS with the partition placed 4 times, the flat
netlist linked at three corners (49,556 leaf instances at the top), the abstract, the SPEF at three corners with
every loaded driver annotated, and the four SDC files read without a warning.

The layout picture of that database is ``runs/layout_eco1.png`` (``make picture-eco1``; at this scale it looks as
release 1.0's, since the ECO moves 3 cells and rewires 257 nets). Its figures (setup +14.9 ps, hold +12.7 ps, wire
421,309 um, 128.97 mW) are the rows of ``vcor_top_eco1`` in
``runs/signoff.csv``, against which the release run's ``record`` check compares its own. This is not the release
verdict: the run was not under the release bars, and its inputs were copied from run v2 rather than built.

Port-register skew at the top
-----------------------------

``scripts/port_skew.tcl`` on run v2's 6_final (the flow's SS extraction, which gives the same figures as sign-off's;
signoff's clocks check reads 48.7 ps on the same register):

.. code-block:: text

   SKEW corner slow: 8459 registers, mean 439.9 ps; 802 port registers, mean 435.8 ps, from 391.2 to 468.9 ps
     data_s1[48]$_DFF_P_/CLK        391.2   -48.7 from the mean of all registers
     part_data[151]$_DFF_P_/CLK     468.9   +29.0

The earliest port registers are the sample ingress's first stage (``data_s1[*]``, -48.7 to -47.8 ps), all on the
west region's branch: from the root's leaf buffer ``clkbuf_leaf_0_clk`` the tree goes straight to ``clkbuf_west``
and three levels below it, with no delay buffer. The north branch (``part_data[*]``, the latest port registers,
+29 ps) passes four delay buffers (``delaybuf_2`` to ``delaybuf_5``, 111 ps at SS from the leaf buffer's output) that the tree builder added to
balance it against the partitions' clock pins before ``clkbuf_north``. The west branch got none, so its registers
sit 45 ps ahead of the port registers' mean. ``u_readout.u_norm.valid[4]`` is not among the extremes in v2: behind
the normalization pipeline's clock gate and three levels under it, it arrives at 473.8 ps (latest edge), inside the
spread. Closing the skew needs a tree change, which this ECO does not make: one BUFx16f delay stage (about 20 ps at
SS) ahead of ``clkbuf_west`` would bring the west ingress to about -28 ps and leave the north branch's +29 ps as the
widest.
