# vcor_top: settings after placement

# The routed partition's GDS, merged as a cell
LEVEL_GDS := $(PART_DIR)/vcor_part.gds

# Registers of the west strip and of the south and north strips over the
# partition columns get trees of their own (name x0 y0 x1 y1, um): the
# builder's H-tree over the whole die clocked them up to 170 ps late
CTS_REGIONS := west 0 0 14 226 south 14 0 218 10 north 14 215 218 226

# Hold margin at the top: the paths into the partitions are timed against
# their timing views, and flat timing read those 7.6 ps worse than the flow
# (+0.4 ps on a sample path into u_part1 with an 8 ps margin, run f3)
HOLD_SLACK_MARGIN := 15

# Scan order by clock leaf after the tree, with lock-up latches between
# branches (Valaam-COR implementation plan, "Clock, test and power")
SCAN_REORDER := 1

# Global route keeps back a little less of M2 and M3 at the top than the
# flow's default: with 0.5 and 0.4, run r4's first global route ended with 6
# gcells over by one track, all at the mouth of the snapshot corridor on the
# south edge, where 257 input pins and their hold buffers meet
GRT_LAYER_ADJUSTMENTS := M2 0.45 M3 0.35 M4 0.25 M5 0.2 M6 0.15 M7 0.15
