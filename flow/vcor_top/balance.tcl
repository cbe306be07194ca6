# Clock balance of the partition copies against the top's own port registers
# (Valaam-COR implementation plan, "Clock, test and power"): each copy's
# registers are to be clocked within 15 ps of the mean clock arrival at the
# top's registers that drive or capture the partitions' pins. A copy's
# register clock is the arrival at its clock pin plus the partition's own mean
# register latency, taken from the clock report of the partition run that
# wrote its timing views (PART_CLOCK_REPORT). Balanced at the slow corner,
# where the budgets are set, and reported at every loaded corner.
#
# Each copy's clock pin may hang on its own net or on any net above it on its
# path from the root (a tap one level up is earlier by a whole tree stage,
# 30 to 40 ps), with no, one or two buffers beside the pin of the kinds in
# balance_buffers (each 12 to 35 ps, by kind and load). The search measures
# each tap alone, then one buffer of each kind on each tap that is early, then
# a second buffer behind the best single one, and keeps the place nearest to
# the reference; a first version that moved a late copy up the tree until it
# was early and then added one buffer left two copies 22 ps late (run r4's
# first tree). Hold is repaired after this, in the tree stage.
set balance_window 15.0
set balance_corner slow
set balance_buffers {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set balance_levels 4

# The partition's own mean register latency at a corner (ps)
proc balance_partition_latency {report corner} {
    set handle [open $report]
    set text [read $handle]
    close $handle
    if {![regexp -line "^clock clk corner $corner .* mean_ps (\[0-9.\]+)" $text -> mean]} {
        error "no mean latency at $corner in $report"
    }
    return $mean
}

# Rising clock arrival (ps) at a pin at a corner
proc balance_arrival {pin corner} {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals $::env(CLOCK_PORT) $corner]} {
        error "no clock arrival at [get_full_name $pin] at $corner"
    }
    return [expr {[dict get $arrivals $::env(CLOCK_PORT) $corner] * 1e12}]
}

# Clock pins of the top's registers at the partitions' functional pins: the
# startpoints of the paths into the copies' inputs and the endpoints of the
# paths out of their readout data. Test pins reach top ports directly.
proc balance_port_registers {} {
    set found {}
    foreach copy [block_instances vcor_part] {
        set name [$copy getName]
        foreach pattern {smp_data[*] smp_frame rst_n rd_en rd_addr[*]} {
            foreach pin [get_pins -quiet $name/$pattern] {
                foreach path [find_timing_paths -through $pin -path_delay max -group_path_count 1 -endpoint_path_count 1] {
                    dict set found [get_full_name [get_property $path startpoint]] [get_property $path startpoint]
                }
            }
        }
        foreach pin [get_pins -quiet $name/rd_data[*]] {
            foreach path [find_timing_paths -through $pin -path_delay max -group_path_count 1 -endpoint_path_count 1] {
                dict set found [get_full_name [get_property $path endpoint]] [get_property $path endpoint]
            }
        }
    }
    set pins {}
    dict for {name pin} $found {
        if {[get_property $pin is_port]} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} continue
        lappend pins [get_pins [get_full_name [get_cells -of_objects $pin]]/CLK]
    }
    if {![llength $pins]} {
        error "no top registers found at the partitions' pins"
    }
    return $pins
}

proc balance_mean {pins corner} {
    sta::worst_slack_cmd max
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [balance_arrival $pin $corner]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Offset (ps) of a copy's registers against the reference at a corner
proc balance_offset {copy reference corner} {
    sta::worst_slack_cmd max
    set clock_pin [get_pins [$copy getName]/$::env(CLOCK_PORT)]
    return [expr {[balance_arrival $clock_pin $corner] +
        [balance_partition_latency $::env(PART_CLOCK_REPORT) $corner] - $reference}]
}

# Nets from a clock pin's net up to the root, through the tree's buffers
proc balance_nets_up {iterm} {
    set nets {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        lappend nets $net
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
        set input "NULL"
        foreach pin [[$driver getInst] getITerms] {
            if {[$pin isInputSignal]} {
                set input [$pin getNet]
            }
        }
        set net $input
    }
    return $nets
}

# A buffer beside a clock pin, between the pin and its net
proc balance_insert {iterm master_name name} {
    set block [ord::get_db_block]
    set net [$iterm getNet]
    set new_net [odb::dbNet_create $block ${name}_net]
    $new_net setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    set box [$iterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    foreach pin [$buffer getITerms] {
        if {[$pin isInputSignal]} {
            $pin connect $net
        } elseif {[$pin isOutputSignal]} {
            $pin connect $new_net
        }
    }
    $iterm disconnect
    $iterm connect $new_net
}

proc balance_move {iterm net} {
    $iterm disconnect
    $iterm connect $net
    estimate_parasitics -placement
}

# Take off the buffer that drives a clock pin: the pin goes back to the
# buffer's input net
proc balance_remove {iterm} {
    set net [$iterm getNet]
    set driver [[$net getFirstOutput] getInst]
    set input "NULL"
    foreach pin [$driver getITerms] {
        if {[$pin isInputSignal]} {
            set input [$pin getNet]
        }
    }
    $iterm disconnect
    $iterm connect $input
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    estimate_parasitics -placement
}

set balance_file $report_dir/4_cts_balance.txt
set out [open $balance_file w]
estimate_parasitics -placement
set reference_pins [balance_port_registers]
set reference [balance_mean $reference_pins $balance_corner]
puts $out [format "reference %s top_port_registers %d mean_ps %.1f window_ps %.1f" \
    $balance_corner [llength $reference_pins] $reference $balance_window]

foreach copy [block_instances vcor_part] {
    set name [$copy getName]
    set iterm [$copy findITerm $::env(CLOCK_PORT)]
    set before [balance_offset $copy $reference $balance_corner]
    set nets [lrange [balance_nets_up $iterm] 0 [expr {$balance_levels - 1}]]
    # Best place: {|offset| offset net buffers}
    set best [list [expr {abs($before)}] $before [lindex $nets 0] {}]
    set tried 0
    foreach net $nets {
        if {[lindex $best 0] <= $balance_window / 4} break
        if {$net ne [$iterm getNet]} {
            balance_move $iterm $net
        }
        set offset [balance_offset $copy $reference $balance_corner]
        incr tried
        if {abs($offset) < [lindex $best 0]} {
            set best [list [expr {abs($offset)}] $offset $net {}]
        }
        if {$offset >= -$balance_window / 4} continue
        # Early on this tap: one buffer of each kind, then a second behind the
        # kind that left the copy nearest below the reference
        set below ""
        foreach master $::balance_buffers {
            balance_insert $iterm $master balance_${name}_try
            estimate_parasitics -placement
            set one [balance_offset $copy $reference $balance_corner]
            incr tried
            if {abs($one) < [lindex $best 0]} {
                set best [list [expr {abs($one)}] $one $net [list $master]]
            }
            if {$one < 0 && ($below eq "" || $one > [lindex $below 1])} {
                set below [list $master $one]
            }
            balance_remove $iterm
        }
        if {$below ne "" && [lindex $below 1] < -$balance_window / 4} {
            balance_insert $iterm [lindex $below 0] balance_${name}_try
            foreach master $::balance_buffers {
                balance_insert $iterm $master balance_${name}_try2
                estimate_parasitics -placement
                set two [balance_offset $copy $reference $balance_corner]
                incr tried
                if {abs($two) < [lindex $best 0]} {
                    set best [list [expr {abs($two)}] $two $net [list [lindex $below 0] $master]]
                }
                balance_remove $iterm
            }
            balance_remove $iterm
        }
        # A tap further up is earlier still
        if {$offset < -$balance_window * 6} break
    }
    # The best place found
    lassign $best - - net buffers
    if {[$iterm getNet] ne $net} {
        balance_move $iterm $net
    }
    set index 0
    foreach master $buffers {
        balance_insert $iterm $master balance_${name}_$index
        incr index
    }
    estimate_parasitics -placement
    set offset [balance_offset $copy $reference $balance_corner]
    set action [expr {$net eq [lindex $nets 0] ? "on its own net" : "moved to [$net getName]"}]
    if {[llength $buffers]} {
        append action ", buffers [join $buffers { }]"
    }
    puts $out [format "copy %s corner %s offset_before_ps %.1f offset_after_ps %.1f places_tried %d %s" \
        $name $balance_corner $before $offset $tried $action]
}

# Every loaded corner, after the balance
foreach corner $::env(FLOW_CORNERS) {
    set mean [balance_mean $reference_pins $corner]
    foreach copy [block_instances vcor_part] {
        puts $out [format "after corner %s copy %s offset_ps %.1f" $corner [$copy getName] \
            [balance_offset $copy $mean $corner]]
    }
}
close $out
puts [read [set handle [open $balance_file]]][close $handle]
