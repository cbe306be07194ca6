# vcor_top: post-route ECO. The extraction of the routed top showed max-slew
# misses on long nets that repair at global route had met on its estimates
# (part_data, snp_data_station2 and scan nets) and one fast-corner hold miss
# between two gated branches; the ECO repairs them on the extracted wires.
ECO_ROUTE       := 1
# Margin (%) on the slew and capacitance limits for the ECO's repair, since
# the new buffers' wires are estimated until they are routed
ECO_SLEW_MARGIN := 10
# Aim of the pin-budget repair below each budget (ps): the top's own estimate
# of a copy's clock read up to 24 ps earlier than the flat timing's
ECO_BUDGET_MARGIN := 25
PART_CLOCK_REPORT := $(PART_DIR)/reports/6_final_func_clock.txt
