# Valaam-COR top level, release 1.1: the pin-budget ECO (flow/eco/eco_budgets.tcl, mk/eco1.mk) on the
# routed top of release 1.0. The same locked limits, modes, views and power sources as release 1.0; only the
# layout files differ, and the [frozen] table holds the ECO to buffers on the top's side of the partition pins.
include = ["signoff/vcor_top.limits.toml", "signoff/vcor_top_base.toml"]

[files]
synth = "build/vcor_top/1_synth.v"
odb = "build/vcor_top/7_eco.odb"
gds = "build/vcor_top/7_eco.gds"

# The ECO may resize, add and remove buffers, and route their nets again. Ports, pin shapes and order, the
# outline and the clock tree stay as in release 1.0, and the logic differs only by buffers and sizes.
[frozen]
start = "build/vcor_top/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
reason = "a timing ECO on the routed top of release 1.0: buffers between the partitions' pins and the top's ports or registers only"

# The ECO's own targets, from its two plans before the run that signs them off (the development run of both rounds
# on release 1.0's top as run v2 built it, runs/e1_pin_budget_eco.rst, "Fifth attempt"; make eco1 gives the same
# plans). Round 1: 52 changes for 14 pins; round 2: 5 changes for 3 pins, two of them removals of round 1's buffers.
# Against release 1.0: 10 buffers added, 13 removed, 19 of the start's cells resized. Only the new and resized cells
# are legalized (29 at most may move). The nets whose pins change number 83 (two for each resized or added buffer,
# one for each removal, in both rounds). The router also rewires neighbours: the first round of this stage rewired
# 253 nets for 57 such nets (4.44 a net), so the bound is 4.44 x 83 with a quarter more for the spread of that one
# sample.
[[goal]]
figure = "cells_added"
max = 10

[[goal]]
figure = "cells_removed"
max = 13

[[goal]]
figure = "cells_resized"
max = 19

[[goal]]
figure = "cells_moved"
max = 29

[[goal]]
figure = "nets_rerouted"
max = 461
