# Repeaters on the scan inputs of the partitions, after the port buffers and
# ahead of design repair (sourced by flow/global_place.tcl)
#
# Each of the top's north-edge scan_in ports drives a partition's scan_in pin
# over up to 200 um of wire, with nothing on it but the port buffer: neither
# side of the net has a setup problem in the flow's own timing, and the
# slew stays under the limit. In run f4 the port buffer (BUFx2) drove 32 fF,
# the wire took 101 ps at the slow corner and the edge reached u_part1's pin
# at 268 ps, which slowed the partition's port buffer from 27 to 88 ps. The
# top's side of the 0.75 ns scan_in budget kept 26.2 ps there and the
# partition's side -4.7 to 18.7 ps at every copy, against the 30 ps that each
# side keeps (Valaam-COR implementation plan, "Budgets"). Repeaters along each
# such net (one on the 120 to 145 um nets to the west copies, two on the 210
# to 235 um nets to the east copies) split the wire's RC and sharpen the edge
# at the pin; design repair then sizes them.

# Nets shorter than repeater_min_um keep the port buffer alone; longer ones
# get a repeater every repeater_segment_um or less
set repeater_cell BUFx4f_ASAP7_75t_R
set repeater_min_um 100
set repeater_segment_um 100
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set repeaters 0
set checked 0
foreach copy [block_instances vcor_part] {
    foreach iterm [$copy getITerms] {
        set mterm [$iterm getMTerm]
        if {![string match {scan_in\[*\]} [$mterm getName]]} {
            continue
        }
        incr checked
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "[$copy getName]/[$mterm getName] is not connected"
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "[$net getName] into [$copy getName]/[$mterm getName] has no driver cell"
        }
        lassign [$iterm getAvgXY] - px py
        lassign [[$driver getInst] getLocation] dx dy
        set length [expr {(abs($px - $dx) + abs($py - $dy)) / double($dbu)}]
        if {$length < $repeater_min_um} {
            puts [format "scan repeater: %s/%s %.1f um from its driver, none" [$copy getName] [$mterm getName] $length]
            continue
        }
        # Repeaters evenly spaced between the driver and the pin, none more
        # than repeater_segment_um of wire apart, inserted from the pin back
        set count [expr {int(ceil($length / $repeater_segment_um)) - 1}]
        set load $iterm
        set places {}
        for {set k $count} {$k >= 1} {incr k -1} {
            set x [expr {($dx + ($px - $dx) * $k / double($count + 1)) / $dbu}]
            set y [expr {($dy + ($py - $dy) * $k / double($count + 1)) / $dbu}]
            set name scan_repeater_$repeaters
            set load_name [[$load getInst] getName]/[[$load getMTerm] getName]
            insert_buffer -buffer_cell $repeater_cell -net [[$driver getNet] getName] -load_pins [list $load_name] \
                -location [list $x $y] -buffer_name $name -net_name ${name}_net
            # The new buffer now drives the load (its name may carry a suffix)
            set load [[[[$load getNet] getFirstOutput] getInst] findITerm A]
            lappend places [format "(%.1f, %.1f)" $x $y]
            incr repeaters
        }
        puts [format "scan repeater: %s/%s %.1f um from %s, %d at %s" [$copy getName] [$mterm getName] \
            $length [[$driver getInst] getName] $count [join $places " "]]
    }
}
if {$checked != 16} {
    error "found $checked partition scan_in pins, expected 16"
}
puts "scan repeaters: $repeaters inserted on $checked partition scan_in nets"
