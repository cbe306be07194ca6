# Global placement, timing driven, then scan stitch, port buffers and repair
source flow/common.tcl
open_stage $build_dir/2_scan.odb
set_dont_use $::env(DONT_USE_CELLS)

# One tie cell per load, so that ties do not pull loads together
foreach tie [list $::env(TIELO_CELL) $::env(TIEHI_CELL)] {
    lassign $tie cell port
    set lib [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 2 $lib/$cell/$port
}

# Level's placement regions, made here because the scan swap replaced the flops
if {[file exists flow/$level/regions.tcl]} {
    source flow/$level/regions.tcl
}

global_placement -timing_driven -density $::env(PLACE_DENSITY) \
    -pad_left $::env(PLACE_PAD_GLOBAL) -pad_right $::env(PLACE_PAD_GLOBAL)

source flow/scan_stitch.tcl

# A buffer at every port, then slew, capacitance and fanout repair
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
# and the level's own repeaters on long port nets
if {[file exists flow/$level/repeaters.tcl]} {
    source flow/$level/repeaters.tcl
}
estimate_parasitics -placement
repair_design -verbose

report_tns
report_wns
report_placed_figures $report_dir/3_global_place.txt
write_stage 3_gpl
write_def $build_dir/3_gpl.def
