# vcor_top: post-route ECO. The extraction of the routed top showed max-slew
# misses on long nets that repair at global route had met on its estimates
# (part_data, snp_data_station2 and scan nets) and one fast-corner hold miss
# between two gated branches; the ECO repairs them on the extracted wires.
ECO_ROUTE       := 1
# Margin (%) on the slew and capacitance limits for the ECO's repair, since
# the new buffers' wires are estimated until they are routed
ECO_SLEW_MARGIN := 10
# Aim of the pin-budget repair below each budget (ps): the 30 ps that the
# top's side keeps in the flat timing (Valaam-COR implementation plan,
# "Budgets"), plus the error of the top's own estimate of a copy's clock,
# which read up to 24 ps earlier than the flat timing's. At 25 ps, u_part1's
# scan_in[0] kept 34.9 ps by the flow's estimate and 26.2 ps in the flat
# timing (run f4).
ECO_BUDGET_MARGIN := 55
PART_CLOCK_REPORT := $(PART_DIR)/reports/6_final_func_clock.txt
