# Scan stitch by location, sourced after global placement. Each chain ends on
# the flop nearest its scan_out pin and starts on the flop nearest its scan_in
# pin, each moved next to its pin, so that no chain has wire between a port
# and its first or last flop (Valaam-COR implementation plan, "Budgets"). The other
# flops split into one stripe a chain from west to east, and each chain snakes
# through its stripe towards its pin. The RTL's tie on scan_out is removed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set band_height [expr {round(4.32 * $dbu)}]

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_center {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Move a flop inside the core next to a pin, against the core edge nearest it
proc move_next_to_pin {inst bterm core} {
    lassign [pin_center $bterm] pin_x pin_y
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set edges [list [list [expr {$pin_x - [$core xMin]}] west] [list [expr {[$core xMax] - $pin_x}] east] \
        [list [expr {$pin_y - [$core yMin]}] south] [list [expr {[$core yMax] - $pin_y}] north]]
    set edge [lindex [lsort -integer -index 0 $edges] 0 1]
    set x [expr {$pin_x - $width / 2}]
    set y [expr {$pin_y - $height / 2}]
    switch $edge {
        west {set x [$core xMin]}
        east {set x [expr {[$core xMax] - $width}]}
        south {set y [$core yMin]}
        north {set y [expr {[$core yMax] - $height}]}
    }
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $x $y
}

# The flop nearest a pin among the candidates
proc nearest_flop {bterm candidates taken} {
    lassign [pin_center $bterm] pin_x pin_y
    set nearest ""
    set best 0
    foreach inst $candidates {
        if {$inst in $taken} continue
        lassign [center $inst] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $inst
            set best $distance
        }
    }
    return $nearest
}

# Scan flops, west to east
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFHx* [[$inst getMaster] getName]]} {
        lappend flops [list [lindex [center $inst] 0] $inst]
    }
}
set flops [lmap entry [lsort -integer -index 0 $flops] {lindex $entry 1}]
if {[llength $flops] < $chain_count} {
    error "only [llength $flops] scan flops for $chain_count chains"
}

# Chains in the order of their scan_out pins, west to east
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    lappend chains [list [lindex [pin_center $scan_out] 0] $chain]
}
set chains [lmap entry [lsort -integer -index 0 $chains] {lindex $entry 1}]

set die [$block getDieArea]
set core [$block getCoreArea]

# Chain ends and starts: the flop nearest each scan_out pin, then the flop
# nearest each scan_in pin
set ends {}
foreach chain $chains {
    dict set ends $chain [nearest_flop [$block findBTerm "scan_out\[$chain\]"] $flops [dict values $ends]]
}
set starts {}
foreach chain $chains {
    dict set starts $chain [nearest_flop [$block findBTerm "scan_in\[$chain\]"] $flops \
        [concat [dict values $ends] [dict values $starts]]]
}
set fixed_flops [concat [dict values $ends] [dict values $starts]]
set remaining {}
foreach inst $flops {
    if {$inst ni $fixed_flops} {
        lappend remaining $inst
    }
}
set flops $remaining

set per_chain [expr {int(ceil(double([llength $flops]) / $chain_count))}]
set order_file [open $build_dir/scan_chains.txt w]
set summary {}

foreach chain $chains {
    set rank [lsearch $chains $chain]
    set members [lrange $flops [expr {$rank * $per_chain}] [expr {($rank + 1) * $per_chain - 1}]]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    lassign [pin_center $scan_out] pin_x pin_y
    set pin_south [expr {$pin_y < ([$die yMin] + [$die yMax]) / 2}]
    set nearest [dict get $ends $chain]
    set first [dict get $starts $chain]

    # Snake through bands, starting with the band farthest from the pin
    set keyed {}
    foreach inst $members {
        lassign [center $inst] x y
        set from_pin [expr {$pin_south ? [$die yMax] - $y : $y}]
        set band [expr {$from_pin / $band_height}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    set ordered [concat [list $first] [lmap entry $keyed {lindex $entry 2}] [list $nearest]]

    # Move the first and the last flop next to their pins, inside the core
    move_next_to_pin $nearest $scan_out $core
    move_next_to_pin $first $scan_in $core

    # Scan data: scan_in, then each QN into the next SI
    set previous [$scan_in getNet]
    foreach inst $ordered {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
            [$inst findITerm QN] connect $previous
        }
    }

    # scan_out leaves its tie and joins the last flop's output
    set tied [$scan_out getNet]
    $scan_out connect $previous
    if {$tied ne "NULL"} {
        foreach iterm [$tied getITerms] {
            set inst [$iterm getInst]
            if {[string match TIE* [[$inst getMaster] getName]]} {
                odb::dbInst_destroy $inst
            }
        }
        if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
            odb::dbNet_destroy $tied
        }
    }

    puts $order_file "chain $chain [llength $ordered] [join [lmap inst $ordered {$inst getName}] { }]"
    lappend summary "chain $chain: [llength $ordered] flops, last [$nearest getName]"
}
close $order_file

set out [open $report_dir/3_scan_chains.txt w]
puts $out "scan_chains $chain_count"
foreach line $summary {
    puts $line
    puts $out $line
}
close $out
