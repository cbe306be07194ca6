# Settings of the stages after placement: clock tree, routing, fill, GDS and
# views. Only those stages hash this file, so that a change here leaves
# synthesis and placement as they are.

# Clock tree: LVT buffers of 12 and 16 drive, and the memories' clock pins
# hung on the register tree (MEMORY_MASTERS)
CTS_ROOT_BUF         := BUFx16f_ASAP7_75t_L
CTS_BUF_LIST         := BUFx12_ASAP7_75t_L
CTS_CLUSTER_SIZE     := 20
CTS_CLUSTER_DIAMETER := 20
CTS_BUF_DISTANCE     := 60
MEMORY_MASTERS       := fakeram7_*
MEMORY_CLOCK_PIN     := clk
CLOCK_PORT           := clk

# After the tree: regions with trees of their own (set by a level), the
# builder's delay chain ahead of the register tree trimmed one buffer (about
# 18 ps at the slow corner) at a time to the other branches, and clock
# drivers upsized where a sink's edge is slower than the target (ps at the
# typical corner; sign-off allows 60)
CTS_REGIONS          :=
CTS_TRIM_STEP        := 18
CTS_LARGE_BUF        := BUFx24_ASAP7_75t_L
CLOCK_SLEW_TARGET    := 50

# Repair after the tree, at the slow and fast corners (typical for reports).
# The hold margin covers the flow's estimate against sign-off's extraction and
# a block's hold being a few ps worse in place than alone: with 8 ps the
# partition signed off at +1.9 ps (run s2), on a memory's address path, and
# flat timing read +0.4 ps (run f3); 12 ps aims at 5 ps or more in both.
HOLD_SLACK_MARGIN    := 12
HOLD_BUFFER_PERCENT  := 20
POST_CTS_CORNERS     := slow typical fast

# Global route: the share of each layer's tracks kept from the global router,
# higher on the lower layers, where the cells' pins crowd
GRT_LAYER_ADJUSTMENTS := M2 0.5 M3 0.4 M4 0.25 M5 0.2 M6 0.15 M7 0.15

# Slew and capacitance repair on the global routes with a margin (%) on the
# limits: the routed top had 414 max-slew misses that repair at global route
# had met on its estimates (run r2), most on long nets, where the detailed
# route's wires came out longer and more resistive than the estimate
GRT_SLEW_MARGIN := 20

# Detailed route: the router's own end of iterations
DETAILED_ROUTE_ITERATIONS := 64

# Fill: plain filler cells only, since decap cells placed after routing can
# break the spacing to wires. The placer fills beside each cell with the
# filler of its threshold flavour, so every flavour needs its fillers.
FILL_CELLS := $(foreach tag,$(VT_TAGS),FILLER_ASAP7_75t_$(tag) FILLERxp5_ASAP7_75t_$(tag))

# Extraction: the kit's one rule set for every corner, with the kit's cut
# resistances (ohms), which the rules lack
RCX_RULES      := $(PLATFORM_DIR)/rcx_patterns.rules
CUT_RESISTANCE := V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3

# GDS: the platform's layer map and cell layouts; its memories have none. A
# level adds its hardened blocks' GDS (LEVEL_GDS) in flow/LEVEL/layout.mk.
KLAYOUT_TECH    := $(PLATFORM_DIR)/KLayout/asap7.lyt
KIT_GDS         := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
GDS_ALLOW_EMPTY := fakeram7_.*
LEVEL_GDS       :=
