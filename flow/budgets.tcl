# Partition pin budgets at the top: a budgeted input must reach the partition
# pin within its budget of the copy's mean clock arrival at the slow corner.
# The copy's mean is taken as the arrival at its clock pin plus the
# partition's own mean latency from its clock report. That estimate read up
# to 24 ps lower than the flat timing (which times to the first cell inside
# the copy), so the repair aims a margin below the budget. Cells on the top's
# side of a late path are upsized one step at a time while the pin's hold
# slack at the fast corner keeps the flow's margin.

# Budgets in ps by pin pattern, in func; only the scan inputs missed theirs
set ::budget_inputs {{u_part*/scan_in[*]} 750}
set ::budget_upsizes {
    BUFx2_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R
    BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L
    BUFx2_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
}

# The partition's own mean register latency at a corner (ps)
proc partition_mean_latency {report corner} {
    set handle [open $report]
    set text [read $handle]
    close $handle
    if {![regexp -line "^clock clk corner $corner .* mean_ps (\[0-9.\]+)" $text -> mean]} {
        error "no mean latency at $corner in $report"
    }
    return $mean
}

proc pin_worst_path {pin delay scene} {
    return [lindex [find_timing_paths -to $pin -path_delay $delay -scenes $scene -group_path_count 1] 0]
}

# Arrival at a partition pin less the copy's mean clock arrival (slow, ps)
proc budget_arrival {pin internal_mean} {
    set path [pin_worst_path $pin max slow]
    set copy [get_cells -of_objects $pin]
    set clock_pin [get_pins [get_full_name $copy]/clk]
    set rising [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise 1]
    set clock_arrival [expr {[dict get $rising clk slow] * 1e12}]
    set end [lindex [get_property $path points] end]
    return [expr {[get_property $end arrival] - $clock_arrival - $internal_mean}]
}

proc pin_hold_slack {pin} {
    return [get_property [pin_worst_path $pin min fast] slack]
}

# Next larger buffer of the same flavour, or ""
proc next_buffer {master} {
    set index [lsearch -exact $::budget_upsizes $master]
    if {$index < 0 || $index % 4 == 3} {
        return ""
    }
    return [lindex $::budget_upsizes [expr {$index + 1}]]
}

proc repair_pin_budgets {report hold_margin budget_margin} {
    set internal_mean [partition_mean_latency $report slow]
    set changed 0
    foreach {pattern budget} $::budget_inputs {
        foreach pin [get_pins $pattern] {
            set name [get_full_name $pin]
            set over [expr {[budget_arrival $pin $internal_mean] - $budget + $budget_margin}]
            set hold [pin_hold_slack $pin]
            set start [format "%.1f" $over]
            # Largest stage delay first, while the pin is over its budget
            for {set round 0} {$over > 0 && $round < 12} {incr round} {
                set path [pin_worst_path $pin max slow]
                set best ""
                set best_delay 0
                set previous 0
                foreach point [get_property $path points] {
                    set point_pin [get_property $point pin]
                    set time [get_property $point arrival]
                    if {[get_property $point_pin direction] eq "output" && ![get_property $point_pin is_port]} {
                        set inst [get_cells -of_objects $point_pin]
                        set master [get_property $inst ref_name]
                        if {[next_buffer $master] ne "" && $time - $previous > $best_delay} {
                            set best $inst
                            set best_delay [expr {$time - $previous}]
                        }
                    }
                    set previous $time
                }
                if {$best eq ""} break
                set master [get_property $best ref_name]
                replace_cell $best [next_buffer $master]
                set new_over [expr {[budget_arrival $pin $internal_mean] - $budget + $budget_margin}]
                set new_hold [pin_hold_slack $pin]
                if {$new_hold < $hold_margin || $new_over >= $over} {
                    replace_cell $best $master
                    break
                }
                set over $new_over
                set hold $new_hold
                incr changed
            }
            puts [format "budget %s: %s ps over before, %.1f after, hold %.1f ps" $name $start $over $hold]
        }
    }
    return $changed
}
