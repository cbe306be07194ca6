# vcor_top: the top level, with the four partitions as one hardened block

# Synthesis: flat, the partition and the memories as black boxes. The
# partition's own modules are read too, because the front end elaborates the
# black box's body before it drops it. Kogge-Stone carry chains serve the wide
# adds of the normalization pipeline.
RTL_FILES        = $(sort $(wildcard rtl/*.sv))
SYNTH_BLACKBOXES := vcor_part
LCU_MAP          := $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Twelve threads of the machine's fifteen: on eight, the top's detailed route
# with the post-route ECO's second route took 3 h 8 min (run v4), which with
# the sign-offs and the pin-budget ECO leaves a clean-build release run longer
# than a working day of the machine; on four, the first route alone took 2 h
# 16 min. A run repeats exactly only at the same count.
NUM_THREADS := 12

# The placed partition's abstract and its timing views, one corner each
PART_DIR        := build/vcor_part
LEVEL_LEFS      := $(PART_DIR)/vcor_part.lef
LEVEL_SLOW_LIBS := $(PART_DIR)/vcor_part_slow.lib
LEVEL_TYP_LIBS  := $(PART_DIR)/vcor_part_typical.lib
LEVEL_FAST_LIBS := $(PART_DIR)/vcor_part_fast.lib

# Floorplan around the partition's side P: a 14 um west strip, 10 um south and
# north strips, two columns of partitions with a 10 um channel between them and
# a 12 um channel between the rows, and the 112 um east column
TOP_WEST_STRIP      := 14
TOP_SOUTH_STRIP     := 10
TOP_NORTH_STRIP     := 10
TOP_VERTICAL_GAP    := 10
TOP_MIDDLE_GAP      := 12
TOP_EAST_WIDTH      := 112
TOP_CORRIDOR_OFFSET := 6
TOP_CORRIDOR_WIDTH  := 30
TOP_PDN_PART_HALO   := 0.54
CORE_MARGIN         := 1.08
MACRO_ROW_HALO_X    := 1.0
MACRO_ROW_HALO_Y    := 1.08
MAX_ROUTING_LAYER   := M7

# Scan: the top's own chains on scan_in[3:0] and scan_out[3:0]
SCAN_CHAINS := 4
