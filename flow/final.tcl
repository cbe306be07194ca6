# Fill, the final database, DEF and netlist, and the extracted parasitics.
# The database and DEF are written before extraction, which drops the
# router's patches. ROUTED_STAGE is 5_route, or 5_swap for a level with the
# post-route ECO.
source flow/common.tcl
set ::clock_tree_built 1
open_stage $build_dir/$::env(ROUTED_STAGE).odb
set block [ord::get_db_block]

# Figures of the routed cells, before fill
report_placed_figures $report_dir/6_final.txt

# Filler cells in every gap of every row, so that each n-well reaches a tap
filler_placement $::env(FILL_CELLS)
check_placement -verbose -report_file_name $report_dir/6_final_placement.rpt
global_connect

# Rows left with a gap after fill: row width against the cells' width, by row
set row_width {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict incr row_width [$box yMin] [$box dx]
}
set cell_width {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict incr cell_width [$box yMin] [$box getDX]
}
set gaps 0
dict for {y width} $row_width {
    if {![dict exists $cell_width $y] || [dict get $cell_width $y] < $width} {
        incr gaps
    }
}
set out [open $report_dir/6_final_fill.txt w]
puts $out "rows [dict size $row_width]"
puts $out "rows_with_gaps $gaps"
close $out
puts "Rows with a gap after fill: $gaps of [dict size $row_width]"

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def

# Netlist without the cells that have no logic
set physical {}
foreach master [concat $::env(FILL_CELLS) $::env(TAP_CELL)] {
    lappend physical $master
}
write_verilog -remove_cells $physical $build_dir/6_final.v

# Extraction with the kit's rules. The rules hold no via resistance, so the
# cuts get the kit's values first, as sign-off gives them.
set tech [ord::get_db_tech]
foreach {layer ohms} $::env(CUT_RESISTANCE) {
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer ne "NULL"} {
        $tech_layer setResistance $ohms
    }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/6_final.spef
