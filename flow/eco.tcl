# Detailed route, then a post-route ECO in the same session: slew, hold and
# pin-budget repair on the extracted wires, and the router again on the nets
# that changed. The router keeps its own database between the two calls, so
# the second call routes only those nets. The cells that were there before
# keep their places; only new and resized cells are legalized.
source flow/detail_route.tcl
file copy -force $build_dir/5_route.odb $build_dir/5_route_before_eco.odb
source flow/reports.tcl
source flow/budgets.tcl
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# Extracted parasitics of the routed database at every corner, with the
# kit's cut resistances, as the final stage extracts them
set tech [ord::get_db_tech]
foreach {layer ohms} $::env(CUT_RESISTANCE) {
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer ne "NULL"} {
        $tech_layer setResistance $ohms
    }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/5_route_before_eco.spef

# The global routes stay in the session; the repairs mark the nets they touch.
# Parasitics come from the global routes first, so that a net that a repair
# creates is estimated on its global route (without this, the first ECO sized
# new nets with no wire at all, EST-0027, and left BUFx2 cells driving 100 um),
# and then from the extraction for every net that exists now.
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
estimate_parasitics -global_routing
foreach corner $::env(FLOW_CORNERS) {
    read_spef -corner $corner $build_dir/5_route_before_eco.spef
}
set_propagated_clock [all_clocks]
report_corner_slacks $report_dir/5_eco_slack_before.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_eco_electrical_before.rpt

set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Slew and capacitance with a margin, since a repaired net's new wires are
# estimated until they are routed; then hold with the flow's margin, the
# partitions' pin budgets, and setup
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -verbose
set upsized [repair_pin_budgets $::env(PART_CLOCK_REPORT) $::env(HOLD_SLACK_MARGIN) $::env(ECO_BUDGET_MARGIN)]
puts "Pin budgets: $upsized cells upsized"
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose

# Legalize only the new and resized cells
set locked {}
set moving 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    } else {
        incr moving
    }
}
puts "ECO legalization: $moving new or resized cells, [llength $locked] locked"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $report_dir/5_eco_placement.rpt
global_route -end_incremental -congestion_report_file $report_dir/5_eco_congestion.rpt

detailed_route -output_drc $report_dir/5_eco_drc.rpt \
    -output_maze $build_dir/5_eco_maze.log \
    -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
    -verbose 1

set markers 0
if {[file exists $report_dir/5_eco_drc.rpt]} {
    set handle [open $report_dir/5_eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
set out [open $report_dir/5_route.txt w]
puts $out "router_markers $markers"
puts $out "eco_new_or_resized_cells $moving"
close $out
puts "Router markers after the ECO: $markers"

write_stage 5_route
