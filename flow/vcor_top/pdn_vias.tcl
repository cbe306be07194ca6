# Strap vias that cover only part of a strap's width. Where a macro grid's
# halo cuts the core's M5 straps, a strap can end inside the width of an M6
# strap, and pdngen then puts a via there sized to the overlap. Its M6
# enclosure leaves a jog in the M6 strap (M6.AUX.3, 'M6 may not bend'). Such
# vias are found by query, removed and reported; each M5 strap keeps its vias
# to the other M6 straps that it crosses, every M6 pitch.
proc partial_strap_vias {lower upper} {
    set block [ord::get_db_block]
    set found {}
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        set straps {}
        set vias {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    if {[[$via getBottomLayer] getName] eq $lower && [[$via getTopLayer] getName] eq $upper} {
                        lappend vias $box
                    }
                } elseif {[[$box getTechLayer] getName] eq $upper} {
                    lappend straps $box
                }
            }
        }
        set horizontal [expr {[[[ord::get_db_tech] findLayer $upper] getDirection] eq "HORIZONTAL"}]
        foreach box $vias {
            foreach strap $straps {
                if {[$strap xMin] > [$box xMin] || [$strap xMax] < [$box xMax] ||
                    [$strap yMin] > [$box yMin] || [$strap yMax] < [$box yMax]} continue
                if {$horizontal} {
                    set partial [expr {[$box yMin] > [$strap yMin] || [$box yMax] < [$strap yMax]}]
                } else {
                    set partial [expr {[$box xMin] > [$strap xMin] || [$box xMax] < [$strap xMax]}]
                }
                if {$partial} {
                    lappend found [list $net_name $box]
                }
                break
            }
        }
    }
    return $found
}

proc remove_partial_strap_vias {lower upper file} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set out [open $file w]
    set partial [partial_strap_vias $lower $upper]
    foreach entry $partial {
        lassign $entry net_name box
        puts $out [format "removed %s %s-%s via at %.3f %.3f %.3f %.3f" $net_name $lower $upper \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        odb::dbSBox_destroy $box
    }
    set left [llength [partial_strap_vias $lower $upper]]
    puts $out "partial_${lower}_${upper}_vias_removed [llength $partial]"
    puts $out "partial_${lower}_${upper}_vias_left $left"
    close $out
    puts "Partial $lower-$upper strap vias removed: [llength $partial], left: $left"
    if {$left} {
        error "$left partial $lower-$upper strap vias left"
    }
}
