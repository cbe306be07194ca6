# Flat timing of Valaam-COR in OpenSTA: the top's netlist linked with the
# partition's, one corner and one mode a session. The top's SDC of the mode is
# read as sign-off reads it (its case analysis, port budgets and derates), then
# the top's SPEF and the partition's SPEF once for each copy (-path u_partN).
# The session writes, under the prefix the configuration names:
#   PREFIX.summary     worst and total negative slack, annotation and clock figures
#   PREFIX.pins.tsv    arrival and required times at every partition pin
#   PREFIX.setup.rpt, PREFIX.hold.rpt, PREFIX.parasitics.rpt
#   PREFIX.sdc         the constraints as read, for the derate check
# scripts/flat_timing.py writes the configuration (FLAT_CONFIG), runs this
# script and judges what it wrote.
fconfigure stdout -buffering line

namespace eval ::flat {
    variable settings
    variable summary {}
}

source $::env(FLAT_CONFIG)
array set ::flat::settings $::flat_config

proc ::flat::setting {key} {
    variable settings
    return $settings($key)
}

proc ::flat::note {key value} {
    variable summary
    lappend summary [list $key $value]
}

proc ::flat::ns {seconds} {
    return [format %.4f [expr {$seconds * 1e9}]]
}

# The partition copy that holds a pin's instance, or "" at the top
proc ::flat::inside_copy {pin} {
    set instance [$pin instance]
    while {[set parent [$instance parent]] ne [sta::top_instance]} {
        set instance $parent
    }
    if {$instance eq [$pin instance]} {
        return ""
    }
    return [get_full_name $instance]
}

# The top's port budgets count from the mean clock arrival at the top's own
# registers, as in the top's sign-off run, where the partitions are blocks and
# the memories macros. sdc.tcl measures every register of the flat netlist,
# so its measurement is narrowed each time the SDC sources it.
proc ::flat::own_registers_only {} {
    if {[info commands ::clock_arrival::all_latencies] ne ""} {
        rename ::clock_arrival::all_latencies {}
    }
    rename ::clock_arrival::latencies ::clock_arrival::all_latencies
    proc ::clock_arrival::latencies {{skip {}}} {
        set found {}
        dict for {clock pins} [::clock_arrival::all_latencies [concat $skip [::flat::setting memories]]] {
            dict for {pin corners} $pins {
                if {[::flat::inside_copy $pin] eq ""} {
                    dict set found $clock $pin $corners
                }
            }
        }
        return $found
    }
}

# Mean clock latency of the registers inside each copy, memories left out:
# {copy {seconds count}}
proc ::flat::copy_mean_latencies {clock_name} {
    # An ideal clock reaches every register at its edge
    if {![setting propagated]} {
        set means {}
        foreach copy [setting instances] {
            dict set means $copy {0.0 0}
        }
        return $means
    }
    set all [::clock_arrival::all_latencies [setting memories]]
    if {![dict exists $all $clock_name]} {
        error "clock $clock_name reaches no register"
    }
    set times {}
    dict for {pin corners} [dict get $all $clock_name] {
        set copy [inside_copy $pin]
        if {$copy ne ""} {
            dict lappend times $copy [lindex [dict values $corners] 0]
        }
    }
    set means {}
    foreach copy [setting instances] {
        if {![dict exists $times $copy]} {
            error "clock $clock_name reaches no register inside $copy"
        }
        set values [dict get $times $copy]
        dict set means $copy [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]]
    }
    return $means
}

proc ::flat::read_spef_file {file args} {
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
    sta::set_path_divider $divider
    set status [catch {read_spef {*}$args $file} message]
    sta::set_path_divider /
    if {$status} {
        error "read_spef $file: $message"
    }
}

# Drivers in the annotation report that have loads: those without parasitics
# and those whose parasitics miss some loads. A driver of an unused pin, such
# as a memory's spare data bit, has no net to annotate.
proc ::flat::loaded_unannotated {report} {
    set counts {unannotated 0 partial 0}
    set kind ""
    foreach line [split $report \n] {
        if {[regexp {^Found \d+ unannotated drivers} $line]} {
            set kind unannotated
            continue
        }
        if {[regexp {^Found \d+ partially unannotated drivers} $line]} {
            set kind partial
            continue
        }
        set name [string trim $line]
        if {$name eq "" || $kind eq ""} continue
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            set pin [get_ports -quiet $name]
        }
        # A name the netlist does not give back counts as unannotated
        if {![llength $pin]} {
            dict incr counts $kind
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net] || $net eq "NULL"} continue
        set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
        if {[llength $loads] || [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]} {
            dict incr counts $kind
        }
    }
    if {![regexp {Found \d+ unannotated drivers} $report]} {
        error "cannot read report_parasitic_annotation"
    }
    return [list [dict get $counts unannotated] [dict get $counts partial]]
}

proc ::flat::pin_times {pin} {
    set arrival {}
    set required {}
    set earliest {}
    foreach edge {rise fall} {
        set time [get_property $pin arrival_max_$edge]
        set slack [get_property $pin slack_max_$edge]
        set early [get_property $pin arrival_min_$edge]
        # OpenSTA reports ps here; unreached pins give huge magnitudes
        if {abs($time) < 1e9} {
            lappend arrival $time
            if {abs($slack) < 1e9} {
                lappend required [expr {$time + $slack}]
            }
        }
        if {abs($early) < 1e9} {
            lappend earliest $early
        }
    }
    return [list $arrival $required $earliest]
}

proc ::flat::run {} {
    set started [clock seconds]
    set mode [setting mode]
    set corner [setting corner]
    set prefix [setting out]
    set copies [setting instances]

    # Libraries, netlists and link
    suppress_msg 1212
    foreach lib [setting libs] {
        read_liberty $lib
    }
    foreach netlist [setting netlists] {
        read_verilog $netlist
    }
    link_design [setting top]
    foreach copy $copies {
        set cell [get_cells -quiet $copy]
        if {![llength $cell] || [get_property $cell ref_name] ne [setting part_cell]} {
            error "$copy is no instance of [setting part_cell] in [setting top]"
        }
        if {[get_property $cell is_hierarchical] != 1} {
            error "$copy is a leaf cell: the partition's netlist did not link"
        }
    }
    note leaf_instances [llength [get_cells -hierarchical * -filter is_hierarchical==0]]
    puts "FLAT linked in [expr {[clock seconds] - $started}] s"

    # Constraints as sign-off reads them, with the top's own registers as the
    # port reference
    set ::SIGNOFF_MODE $mode
    set ::SIGNOFF_CORNER [setting signoff_corner]
    set ::SIGNOFF_ROLE $corner
    foreach name {SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE} {
        set ::env($name) [set ::$name]
    }
    if {[setting propagated]} {
        set ::clock_tree_built 1
    }
    rename ::source ::flat::real_source
    proc ::source {args} {
        set status [catch {uplevel 1 [list ::flat::real_source {*}$args]} result options]
        if {!$status && [file tail [lindex $args end]] eq "sdc.tcl"} {
            ::flat::own_registers_only
        }
        return -options $options $result
    }
    set here [pwd]
    cd [setting root]
    set status [catch {
        foreach file [concat [setting sdc] [setting extra_sdc]] {
            uplevel #0 [list source $file]
        }
    } message]
    cd $here
    rename ::source {}
    rename ::flat::real_source ::source
    if {$status} {
        error "SDC: $message"
    }
    if {[info commands ::clock_arrival::all_latencies] eq ""} {
        error "the SDC did not source /opt/signoff/sdc.tcl"
    }
    if {[setting propagated]} {
        foreach clock [all_clocks] {
            if {![$clock is_virtual]} {
                set_propagated_clock $clock
            }
        }
    }
    write_sdc -no_timestamp $prefix.sdc
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
    note clocks [expr {[setting propagated] ? "propagated" : "ideal"}]

    # Parasitics of the top, then of each copy
    set spef_files 0
    if {[setting top_spef] ne ""} {
        read_spef_file [setting top_spef]
        incr spef_files
    }
    if {[setting part_spef] ne ""} {
        foreach copy $copies {
            read_spef_file [setting part_spef] -path $copy
            incr spef_files
        }
    }
    note spef_files $spef_files
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set file [open $prefix.parasitics.rpt w]
    puts $file $annotation
    close $file
    if {$spef_files} {
        lassign [loaded_unannotated $annotation] unannotated partial
        note unannotated_drivers $unannotated
        note partially_unannotated_drivers $partial
    }
    puts "FLAT constrained and annotated in [expr {[clock seconds] - $started}] s"

    # Slack
    foreach {side word} {max setup min hold} {
        note ${word}_wns_ns [ns [sta::worst_slack_cmd $side]]
        note ${word}_tns_ns [ns [sta::total_negative_slack_cmd $side]]
        note ${word}_violations [sta::endpoint_violation_count $side]
        report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 > $prefix.$word.rpt
    }
    puts "FLAT timed in [expr {[clock seconds] - $started}] s"

    # Clock reference of the top's ports and of each copy's registers
    set clock_name [get_full_name [lindex [all_clocks] 0]]
    set period [get_property [get_clocks $clock_name] period]
    note period_ns [format %.4f [expr {$period / 1000.0}]]
    foreach key [array names ::clock_arrival::chosen] {
        note top_reference_pin [lindex [split $key ,] 1]
    }
    set means {}
    dict for {copy entry} [copy_mean_latencies $clock_name] {
        lassign $entry mean count
        dict set means $copy $mean
        note mean_latency_ns.$copy [ns $mean]
        note registers.$copy $count
    }

    # Partition pins: the latest and the earliest arrival at each input's first
    # load inside the copy, and the required time at each output's driver
    # inside the copy (ps)
    set table [open $prefix.pins.tsv.new w]
    puts $table [join {mode corner copy pin direction state arrival_ps required_ps mean_ps period_ps min_arrival_ps} \t]
    set pins 0
    foreach copy $copies {
        set mean_ps [expr {[dict get $means $copy] * 1e12}]
        foreach pin [get_pins $copy/*] {
            set name [string range [get_full_name $pin] [string length $copy/] end]
            set direction [get_property $pin direction]
            set net [get_nets -quiet $copy/$name]
            set ends {}
            if {[llength $net]} {
                foreach leaf [get_pins -quiet -of_objects $net] {
                    if {[get_property $leaf is_hierarchical]} continue
                    if {[get_property $leaf direction] eq ($direction eq "input" ? "input" : "output")} {
                        lappend ends $leaf
                    }
                }
            }
            set state timed
            set arrival {}
            set required {}
            set earliest {}
            set clocked 0
            foreach leaf $ends {
                if {[sta::is_clock $leaf]} {
                    set clocked 1
                }
            }
            if {$clocked} {
                set state clock
            } elseif {![llength $ends]} {
                set state unconnected
            } else {
                foreach leaf $ends {
                    if {[sta::pin_sim_logic_value $leaf] in {0 1}} {
                        set state constant
                        continue
                    }
                    lassign [pin_times $leaf] leaf_arrival leaf_required leaf_earliest
                    lappend arrival {*}$leaf_arrival
                    lappend required {*}$leaf_required
                    lappend earliest {*}$leaf_earliest
                }
                if {$state eq "timed" && ![llength $arrival]} {
                    set state unreached
                }
            }
            set arrival_text -
            set required_text -
            if {[llength $arrival]} {
                set arrival_text [format %.2f [tcl::mathfunc::max {*}$arrival]]
            }
            if {[llength $required]} {
                set required_text [format %.2f [tcl::mathfunc::min {*}$required]]
            }
            set earliest_text -
            if {$direction eq "input" && [llength $earliest]} {
                set earliest_text [format %.2f [tcl::mathfunc::min {*}$earliest]]
            }
            puts $table [join [list $mode $corner $copy $name $direction $state $arrival_text $required_text \
                [format %.2f $mean_ps] [format %.2f $period] $earliest_text] \t]
            incr pins
        }
    }
    close $table
    file rename -force $prefix.pins.tsv.new $prefix.pins.tsv
    note partition_pins $pins

    note seconds [expr {[clock seconds] - $started}]
    set file [open $prefix.summary.new w]
    foreach entry $::flat::summary {
        puts $file [join $entry " "]
    }
    close $file
    file rename -force $prefix.summary.new $prefix.summary
}

if {[catch {::flat::run} message]} {
    puts "FLAT TIMING ERROR: $message"
    puts $::errorInfo
    exit 1
}
puts "FLAT TIMING DONE"
