# Valaam-COR top level, release 1.1: the pin-budget ECO (flow/vcor_top/eco_budgets.tcl, mk/eco1.mk) on the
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

# The ECO's own targets, from its plan before it was applied (the choose step on release 1.0's top of run v2:
# 34 changes for 15 pins, runs/e1_pin_budget_eco.rst): 6 buffers added, 11 removed, 17 resized. Only the new and
# resized cells are legalized (23 at most may move). The nets whose pins change number at most 57 (two for each
# resized or added buffer, one for each removal); the router may also touch neighbours (3 more than the 5 planned
# nets in the partition trial), so the bound is twice that.
[[goal]]
figure = "cells_added"
max = 6

[[goal]]
figure = "cells_removed"
max = 11

[[goal]]
figure = "cells_resized"
max = 17

[[goal]]
figure = "cells_moved"
max = 23

[[goal]]
figure = "nets_rerouted"
max = 114
