# Clock balance of the partition copies against the top's own port registers
# (Valaam-COR implementation plan, "Clock, test and power"): each copy's
# registers are to be clocked within 15 ps of the mean clock arrival at the
# top's registers that drive or capture the partitions' pins. A copy's
# register clock is the arrival at its clock pin plus the partition's own mean
# register latency, taken from the clock report of the partition run that
# wrote its timing views (PART_CLOCK_REPORT). Balanced at the slow corner,
# where the budgets are set, and reported at every loaded corner.
#
# Each copy's clock pin stays on its own net, or gets a branch of its own: a
# buffer (balance_branch) driven from a net above it on its path from the
# root, placed at that net's driver, so that the shared net sees one buffer
# input and not the copy's pin and wire. The search measures the branch from
# each of the next nets up (a tree stage earlier each, 30 to 40 ps), keeps the
# one nearest the reference, and then tries one more buffer of each kind in
# balance_buffers beside the pin if the copy is still early. Two earlier
# versions of this search, on run r4's tree, first moved copies up the tree
# and left two 22 ps late, then hung them on shared nets of the tree directly,
# which left two copies 23 ps early at the fast corner. Hold is repaired after
# this, in the tree stage.
set balance_window 15.0
set balance_corner slow
set balance_branch BUFx12_ASAP7_75t_L
set balance_buffers {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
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

# A buffer between a clock pin and a net (by default the pin's own net), placed
# beside the pin or at the given place
proc balance_insert {iterm master_name name {net ""} {place ""}} {
    set block [ord::get_db_block]
    if {$net eq ""} {
        set net [$iterm getNet]
    }
    set new_net [odb::dbNet_create $block ${name}_net]
    $new_net setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    if {$place eq ""} {
        set box [$iterm getBBox]
        set place [list [$box xMin] [$box yMin]]
    }
    $buffer setLocation {*}$place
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

# Take off the buffer that drives a clock pin and put the pin back on a net
proc balance_restore {iterm net} {
    set own [$iterm getNet]
    set driver [[$own getFirstOutput] getInst]
    $iterm disconnect
    $iterm connect $net
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $own
    estimate_parasitics -placement
}

foreach copy [block_instances vcor_part] {
    set name [$copy getName]
    set iterm [$copy findITerm $::env(CLOCK_PORT)]
    set before [balance_offset $copy $reference $balance_corner]
    set nets [lrange [balance_nets_up $iterm] 0 [expr {$balance_levels - 1}]]
    set own [lindex $nets 0]
    # Best place: {|offset| offset level buffers}
    set best [list [expr {abs($before)}] $before 0 {}]
    set tried 1
    for {set level 1} {$level < [llength $nets] && [lindex $best 0] > $balance_window / 4} {incr level} {
        set net [lindex $nets $level]
        set place [[[$net getFirstOutput] getInst] getLocation]
        balance_insert $iterm $balance_branch balance_${name}_try $net $place
        estimate_parasitics -placement
        set offset [balance_offset $copy $reference $balance_corner]
        incr tried
        if {abs($offset) < [lindex $best 0]} {
            set best [list [expr {abs($offset)}] $offset $level {}]
        }
        balance_restore $iterm $own
        if {$offset < -$balance_window * 4} break
    }
    # The best branch, then one buffer beside the pin if the copy is still early
    lassign $best - offset level
    set buffers {}
    if {$level > 0} {
        set net [lindex $nets $level]
        balance_insert $iterm $balance_branch balance_${name}_branch $net [[[$net getFirstOutput] getInst] getLocation]
        estimate_parasitics -placement
    }
    if {$offset < -$balance_window / 4} {
        set choice ""
        foreach master $balance_buffers {
            balance_insert $iterm $master balance_${name}_try
            estimate_parasitics -placement
            set one [balance_offset $copy $reference $balance_corner]
            incr tried
            if {abs($one) < abs($offset) && ($choice eq "" || abs($one) < abs([lindex $choice 1]))} {
                set choice [list $master $one]
            }
            balance_remove $iterm
        }
        if {$choice ne ""} {
            balance_insert $iterm [lindex $choice 0] balance_${name}_pin
            estimate_parasitics -placement
            lappend buffers [lindex $choice 0]
        }
    }
    set offset [balance_offset $copy $reference $balance_corner]
    set action [expr {$level > 0 ? "branch $balance_branch from [[lindex $nets $level] getName], $level up" : "on its own net"}]
    if {[llength $buffers]} {
        append action ", pin buffer [join $buffers { }]"
    }
    puts $out [format "copy %s corner %s offset_before_ps %.1f offset_after_ps %.1f places_tried %d %s" \
        $name $balance_corner $before $offset $tried $action]
    flush $out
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
