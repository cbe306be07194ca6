# Global route on the level's layers, then design and timing repair on the
# routed estimates at every flow corner, each repair followed by legalization
# and an incremental route of the nets it touched
source flow/common.tcl
source flow/reports.tcl
set ::clock_tree_built 1
open_stage $build_dir/4_cts.odb
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left $::env(PLACE_PAD_DETAIL) -right $::env(PLACE_PAD_DETAIL)

# Layers and the share of each layer's tracks kept back for the detailed
# router; the lower layers crowd at the cells' pins
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $report_dir/5_grt_congestion.rpt

estimate_parasitics -global_routing
report_corner_slacks $report_dir/5_grt_slack_before_repair.txt

# Slew, capacitance and fanout on the routed estimates, with a margin on the
# limits so that the detailed route's longer wires leave few misses for the
# post-route ECO
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_grt_electrical_before.rpt
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_SLEW_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_grt_congestion_design.rpt

# Setup, then hold with its margin
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_grt_congestion_timing.rpt

# ASAP7's technology LEF has no antenna rules; the check stays for the record
check_antennas -report_file $report_dir/5_grt_antennas.rpt

check_placement -verbose -report_file_name $report_dir/5_grt_placement.rpt
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_grt_electrical.rpt
report_clock_tree $report_dir/5_grt_clock.txt
report_corner_slacks $report_dir/5_grt_slack.txt
report_placed_figures $report_dir/5_grt.txt
write_stage 5_grt
