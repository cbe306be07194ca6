# Hold, slew and setup repair on the routed database without new wires. The launching flop
# of a path that misses hold is swapped for the slower threshold flavour of
# the same cell (LVT to RVT, SLVT to LVT), which has the same footprint and
# pins, while every setup path through it keeps the flow's margin. The swaps
# are chosen on extracted wires (SWAP_STEP=choose) and made in a session of
# their own (SWAP_STEP=apply), because extraction drops the router's patches
# from the database.
source flow/common.tcl
source flow/reports.tcl
set ::clock_tree_built 1
open_stage $build_dir/5_route.odb
set block [ord::get_db_block]

if {$::env(SWAP_STEP) eq "apply"} {
    set handle [open $build_dir/5_swap_list.txt]
    set count 0
    foreach line [split [read $handle] "\n"] {
        if {[llength $line] != 2} continue
        lassign $line inst_name master_name
        set cell [get_cells $inst_name]
        set master [[ord::get_db] findMaster $master_name]
        if {[llength $cell] != 1 || $master eq "NULL"} {
            error "cannot swap $inst_name to $master_name"
        }
        [sta::sta_to_db_inst $cell] swapMaster $master
        incr count
    }
    close $handle
    puts "Hold swaps applied: $count"
    write_stage 5_swap
    exit
}

set tech [ord::get_db_tech]
foreach {layer ohms} $::env(CUT_RESISTANCE) {
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer ne "NULL"} {
        $tech_layer setResistance $ohms
    }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/5_swap_before.spef
foreach corner $::env(FLOW_CORNERS) {
    read_spef -corner $corner $build_dir/5_swap_before.spef
}
set_propagated_clock [all_clocks]
report_corner_slacks $report_dir/5_swap_slack_before.txt

proc slower_flavour {master} {
    foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
        if {[string match *$from $master]} {
            return [string range $master 0 end-[string length $from]]$to
        }
    }
    return ""
}

proc worst_setup_through {inst} {
    set paths [find_timing_paths -through [get_pins -of_objects $inst] -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        return 1e9
    }
    return [get_property [lindex $paths 0] slack]
}

# Worst hold slack at an endpoint over every corner
proc worst_hold_at {end} {
    set worst 1e9
    foreach name $::env(FLOW_CORNERS) {
        set path [lindex [find_timing_paths -to $end -path_delay min -scenes $name] 0]
        if {$path ne ""} {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}

# Candidates by name first: a swap makes the timer's path objects stale
set candidates {}
foreach name $::env(FLOW_CORNERS) {
    foreach path [find_timing_paths -path_delay min -scenes $name -slack_max 0 -group_path_count 100] {
        set start [get_property $path startpoint]
        if {[get_property $start is_port]} continue
        dict set candidates [get_full_name [get_cells -of_objects $start]] [get_full_name [get_property $path endpoint]]
    }
}

set swapped {}
set swap_list {}
dict for {inst_name end_name} $candidates {
    set inst [get_cells $inst_name]
    set end [get_pins $end_name]
    set master [get_property $inst ref_name]
    set slower [slower_flavour $master]
    if {$slower eq ""} continue
    set hold_before [worst_hold_at $end]
    replace_cell $inst $slower
    set hold_after [worst_hold_at $end]
    set setup_after [worst_setup_through $inst]
    if {$hold_after <= $hold_before || $setup_after < $::env(SETUP_SLACK_MARGIN)} {
        replace_cell $inst $master
        puts "kept $inst_name ($master): hold [format %.1f $hold_before] to [format %.1f $hold_after] ps, setup [format %.1f $setup_after] ps"
        continue
    }
    lappend swapped $inst_name
    lappend swap_list [list $inst_name $slower]
    puts "swapped $inst_name $master -> $slower: hold at $end_name [format %.1f $hold_before] to [format %.1f $hold_after] ps, setup through it [format %.1f $setup_after] ps"
}
puts "Hold swaps: [llength $swapped]"

# Max-slew misses left on the extracted wires: the driver of each missing pin
# is swapped for the faster threshold flavour of the same cell (RVT to LVT, LVT
# to SLVT), which has the same footprint and a stronger output, while hold
# through it stays at or above zero at every corner
proc faster_flavour {master} {
    foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
        if {[string match *$from $master]} {
            return [string range $master 0 end-[string length $from]]$to
        }
    }
    return ""
}

proc slew_violations {file} {
    report_check_types -max_slew -violators > $file
    set handle [open $file]
    set pins {}
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin slack]} {
            dict set pins $pin $slack
        }
    }
    close $handle
    return $pins
}

proc worst_hold_through {inst} {
    set worst 1e9
    foreach name $::env(FLOW_CORNERS) {
        set path [lindex [find_timing_paths -through [get_pins -of_objects $inst -filter "direction==output"] \
            -path_delay min -scenes $name] 0]
        if {$path ne ""} {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}

set slew_before [slew_violations $report_dir/5_swap_slew_before.rpt]
set slew_swapped {}
dict for {pin_name slack} $slew_before {
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} continue
    set driver ""
    foreach candidate [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        set driver $candidate
    }
    if {[get_property $pin direction] eq "output"} {
        set driver $pin
    }
    if {$driver eq ""} continue
    set inst [get_cells -of_objects $driver]
    set inst_name [get_full_name $inst]
    if {[dict exists $slew_swapped $inst_name]} continue
    set master [get_property $inst ref_name]
    set faster [faster_flavour $master]
    if {$faster eq ""} {
        puts "slew at $pin_name: driver $inst_name ($master) has no faster flavour"
        continue
    }
    replace_cell $inst $faster
    set hold_after [worst_hold_through $inst]
    if {$hold_after < 0} {
        replace_cell $inst $master
        puts "kept $inst_name ($master) for slew at $pin_name: hold through it would be [format %.1f $hold_after] ps"
        continue
    }
    dict set slew_swapped $inst_name $faster
    lappend swap_list [list $inst_name $faster]
    puts "swapped $inst_name $master -> $faster for slew at $pin_name ([format %.1f $slack] ps), hold through it [format %.1f $hold_after] ps"
}
set slew_after [slew_violations $report_dir/5_swap_slew_after.rpt]
puts "Slew swaps: [dict size $slew_swapped], max-slew misses [dict size $slew_before] before and [dict size $slew_after] after"

# Setup misses left on the extracted wires: along the worst path to each
# endpoint under setup_target at the slow corner, the cell with the longest
# stage delay that has a faster threshold flavour of the same footprint is
# swapped (RVT to LVT, LVT to SLVT), one at a time, while the endpoint's slack
# improves and hold through the cell keeps setup_hold_floor at every corner.
# The routed top of run v1 ended the post-route ECO's second detailed route at
# -12.5 ps on the FIFO's entry selects (a high-fanout select behind
# u_readout.power_valid), which no stage after the ECO repaired.
set setup_target 10.0
set setup_hold_floor 10.0
set setup_rounds 12

proc setup_path_to {end} {
    return [lindex [find_timing_paths -to $end -path_delay max -scenes slow] 0]
}

set setup_ends {}
foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $setup_target \
        -group_path_count 2000 -endpoint_path_count 1] {
    lappend setup_ends [get_full_name [get_property $path endpoint]]
}
set setup_swapped {}
set setup_before [llength $setup_ends]
foreach end_name $setup_ends {
    set end [get_pins $end_name]
    set start_slack ""
    set tried {}
    # Path objects go stale after a swap or another query: each round asks again
    for {set round 0} {$round < $setup_rounds} {incr round} {
        set path [setup_path_to $end]
        if {$path eq ""} break
        set slack [get_property $path slack]
        if {$start_slack eq ""} {
            set start_slack $slack
        }
        if {$slack >= $setup_target} break
        # Stage delays along the path; the candidate with the longest one
        set best ""
        set best_delay -1
        set previous ""
        foreach point [get_property $path points] {
            set point_pin [get_property $point pin]
            set time [get_property $point arrival]
            if {$previous ne "" && [get_property $point_pin direction] eq "output" && ![get_property $point_pin is_port]} {
                set inst [get_cells -of_objects $point_pin]
                set inst_name [get_full_name $inst]
                if {[lsearch -exact $tried $inst_name] < 0 && [faster_flavour [get_property $inst ref_name]] ne "" \
                        && $time - $previous > $best_delay} {
                    set best $inst_name
                    set best_delay [expr {$time - $previous}]
                }
            }
            set previous $time
        }
        if {$best eq ""} break
        lappend tried $best
        set inst [get_cells $best]
        set master [get_property $inst ref_name]
        set faster [faster_flavour $master]
        replace_cell $inst $faster
        set new_slack [get_property [setup_path_to $end] slack]
        set hold_after [worst_hold_through $inst]
        if {$new_slack <= $slack || $hold_after < $setup_hold_floor} {
            replace_cell $inst $master
            puts "kept $best ($master) for setup at $end_name: slack [format %.1f $slack] to [format %.1f $new_slack] ps, hold through it [format %.1f $hold_after] ps"
            continue
        }
        dict set setup_swapped $best $faster
        lappend swap_list [list $best $faster]
        puts "swapped $best $master -> $faster for setup at $end_name: slack [format %.1f $slack] to [format %.1f $new_slack] ps, hold through it [format %.1f $hold_after] ps"
    }
    set final_path [setup_path_to $end]
    if {$final_path ne "" && $start_slack ne ""} {
        puts "setup at $end_name: [format %.1f $start_slack] to [format %.1f [get_property $final_path slack]] ps"
    }
}
set setup_after [llength [find_timing_paths -path_delay max -scenes slow -slack_max $setup_target \
    -group_path_count 2000 -endpoint_path_count 1]]
puts "Setup swaps: [dict size $setup_swapped], endpoints under [format %.0f $setup_target] ps: $setup_before before and $setup_after after"

# Worst slacks after the swaps, by corner
set out [open $report_dir/5_swap.txt w]
foreach name $::env(FLOW_CORNERS) {
    set setup [get_property [lindex [find_timing_paths -path_delay max -scenes $name] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -scenes $name] 0] slack]
    puts $out [format "corner %s setup_ps %.1f hold_ps %.1f" $name $setup $hold]
}
puts $out "hold_swaps [llength $swapped]"
puts $out "slew_swaps [dict size $slew_swapped]"
puts $out "max_slew_misses_before [dict size $slew_before]"
puts $out "max_slew_misses_after [dict size $slew_after]"
puts $out "setup_swaps [dict size $setup_swapped]"
puts $out "setup_endpoints_under_target_before $setup_before"
puts $out "setup_endpoints_under_target_after $setup_after"
foreach inst_name $swapped {
    puts $out "swapped $inst_name"
}
close $out
set out [open $build_dir/5_swap_list.txt w]
foreach entry $swap_list {
    puts $out $entry
}
close $out
