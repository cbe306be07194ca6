e1: the pin-budget ECO on the routed top of release 1.0
=======================================================

Release 1.0 (44b1717, run v1) signs off both levels, but its flat timing left 17 partition pins short of their
budgets: u_part2's ``scan_in`` and u_part3's ``scan_out[2]`` on the top's side at SS, and u_part1's and u_part3's
``scan_in`` before their 40 ps hold budget at FF. This run closes them by a timing ECO on the routed top, as a stage
of its own (``make eco1``: ``flow/vcor_top/eco_budgets.tcl``, ``mk/eco1.mk``), and signs the result off with its own
configuration (``signoff/vcor_top_eco1.toml``). The RTL, the partition, its views and the 1.0 flow are unchanged, so
``make`` still rebuilds release 1.0 and the ECO runs on it.

The ECO
-------

Inputs: the top's ``6_final.odb`` of release 1.0, sign-off's SS and FF parasitics of it
(``build/signoff/vcor_top/parasitics``), and the flat pin margins of release 1.0 (``scripts/flat_timing.py`` on
sign-off's netlists and parasitics, judged by ``scripts/pin_budgets.py --margins``). No instance name is typed in:
the pins come from the margins table, and each pin's chain from the netlist.

A pin is worked on when its top side keeps less than 30 + 10 ps at SS, or its ``scan_in`` arrives less than 40 + 8 ps
after the copy's mean clock at FF (the guards cover the estimate on the changed nets). Its chain is the run of
buffers between the pin and the top's port or register, each driving only the next. The changes tried, one at a
time, are: any buffer of the chain resized to any drive and threshold flavour that the flow may use; a buffer that
is no port's buffer taken out, alone or with the buffer that then drives the joined net resized; and, ahead of an
input pin, one more buffer, alone or (for a pin with a hold budget) with a buffer of the chain resized, since the
slow corner affords a delay at the pin only once the chain is faster there. Each is judged at SS and FF together by the larger of the two shortfalls, on the chain's
nets estimated from placement before and after the change (the margin after a change is the flat margin plus that
difference). The best change is kept until both targets are met, nothing helps, or four changes are made.

The changes are made on the database itself (resizes by ``swapMaster``, removals by moving the loads to the
driving net, insertions by new instances): the resizer's commands stopped with EST-0104 once sign-off's parasitics
were read. ``ECO_STEP=choose`` writes the plan; ``ECO_STEP=apply`` makes it on a fresh copy of the database,
legalizes the new and resized cells with every other cell locked, routes the nets whose pins changed (incremental
global route, then the detailed router), puts the fill back and writes ``7_eco.odb``, ``.def``, ``.v`` and
``.spef``; the GDS is streamed as the final stage's is.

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
