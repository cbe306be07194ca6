# Floorplan: outline, macros, pins, taps and power grid
source flow/common.tcl
set level_dir flow/$level

read_corner_libraries $::env(FLOW_CORNERS)
read_physical_libraries
read_verilog $build_dir/1_synth.v
link_design $level
read_flow_constraints

# Synthesized area, macros apart
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts "Synthesized cell area [format %.1f $cell_area] um2, macro area [format %.1f $macro_area] um2"

# Outline: sets die_area and core_area
source $level_dir/outline.tcl
initialize_floorplan -die_area $die_area -core_area $core_area -site $::env(SITE) -row_parity EVEN
source $::env(MAKE_TRACKS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# Macros, halos and blockages, then pins
source $level_dir/macros.tcl
source $level_dir/pins.tcl

# Taps at both ends of every row and every TAP_DISTANCE um
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL) \
    -endcap_master $::env(TAP_CELL) \
    -halo_width_x $::env(MACRO_ROW_HALO_X) \
    -halo_width_y $::env(MACRO_ROW_HALO_Y)

# Power grid
source $level_dir/pdn.tcl
pdngen
if {[file exists $level_dir/pdn_vias.tcl]} {
    source $level_dir/pdn_vias.tcl
    remove_partial_strap_vias M5 M6 $report_dir/2_floorplan_partial_vias.txt
}
if {[file exists $level_dir/feeds.tcl]} {
    source $level_dir/feeds.tcl
}

# Floorplan figures: cells and macros from synthesis against the core
set core [$block getCoreArea]
set core_area_um2 [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set out [open $report_dir/2_floorplan.txt w]
puts $out "synth_cell_area_um2 [format %.1f $cell_area]"
puts $out "macro_area_um2 [format %.1f $macro_area]"
puts $out "core_area_um2 [format %.1f $core_area_um2]"
puts $out "floorplan_utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area_um2}]]"
close $out
report_placed_figures $report_dir/2_floorplan_figures.txt

# Macros and supplies must be legal before placement starts. A level
# without supply pins is fed at its bumps (power_sources.toml).
check_macros $report_dir/2_floorplan_macros.txt
foreach net {VDD VSS} {
    set terminals [expr {[llength [[$block findNet $net] getBTerms]] ? {} : {-dont_require_terminals}}]
    check_power_grid -net $net {*}$terminals -error_file $report_dir/2_floorplan_$net.rpt
}

write_stage 2_floorplan
write_def $build_dir/2_floorplan.def
