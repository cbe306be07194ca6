# Scan order by clock branch, sourced by flow/cts.tcl once the tree is built
# and legal and before timing repair, when SCAN_REORDER is 1.
#
# Each chain keeps the members, the port pair and the last flop that the
# stitch at placement gave it (scan_chains.txt, as flow/scan_stitch.tcl wrote
# it); only the order within the chain changes. A flop's leaf is the net on
# its clock pin, and its branch is the first clock gate output, region buffer
# (clkbuf_NAME of CTS_REGIONS) or clock root above that leaf. Flops of one
# leaf follow each other, leaves of one branch follow each other and each
# branch is passed once, the last flop's branch last, so that a chain changes
# branch as seldom as its members allow. Branches, the leaves of a branch and
# the flops of a leaf follow a nearest-neighbour walk on location from the
# scan_in pin, which a two-opt then shortens by reversing whole runs of
# branches, of leaves within a branch or of flops within a leaf. Where a chain passes from one
# branch to another, a latch transparent while the clock is low, clocked from
# the launching flop's leaf and placed beside that flop, holds the bit for
# half a cycle (Valaam-COR implementation plan, section "Clock, test and
# power"). The latch does not invert, so the chain inverts at each flop as
# before, and it is no chain member.
#
# The placement-time order is traced in the database from each scan_in port
# and must equal the chain file; after the rewire every chain is traced again
# and must hold the same members between the same ports, ending on the same
# flop, before anything is written:
#   BUILD_DIR/scan_chains.txt                the new order, in the stitch's format
#   BUILD_DIR/scan_chains_placed.txt         the stitch's order, kept
#   BUILD_DIR/scan_latches.txt               one line a lock-up latch
#   BUILD_DIR/reports/4_cts_scan_reorder.txt members, leaves, branches, branch
#                                            changes and scan wire by chain
# On a rerun of the stage, scan_chains.txt already holds the new order; the
# placement-time order is then read from scan_chains_placed.txt.

namespace eval scan_reorder {
    # Lock-up latch: transparent while CLK is low, Q = D
    variable latch_cell DLLx1_ASAP7_75t_L
    variable latch_prefix scan_lockup
    # Buffers searched behind one net when looking for its scan successor
    variable buffer_limit 5000
    # Nets already walked to their branch
    variable branch_of_net [dict create]
}

# Chains of a chain file: {chain {flop ...}}. Names are read as words, since
# they hold backslashes.
proc scan_reorder::read_chain_file {path count} {
    set chains [dict create]
    set handle [open $path]
    set number 0
    while {[gets $handle line] >= 0} {
        incr number
        set words [regexp -all -inline {\S+} $line]
        if {![llength $words]} continue
        lassign $words tag chain length
        if {$tag ne "chain" || ![string is digit -strict $chain] || ![string is digit -strict $length]
            || [llength $words] - 3 != $length || [dict exists $chains $chain]} {
            close $handle
            error "scan reorder: $path:$number cannot be read"
        }
        dict set chains $chain [lrange $words 3 end]
    }
    close $handle
    for {set chain 0} {$chain < $count} {incr chain} {
        if {![dict exists $chains $chain]} {
            error "scan reorder: $path has no chain $chain"
        }
    }
    if {[dict size $chains] != $count} {
        error "scan reorder: $path lists [dict size $chains] chains, SCAN_CHAINS is $count"
    }
    return $chains
}

proc scan_reorder::write_chain_file {path chains} {
    set handle [open $path w]
    foreach chain [lsort -integer [dict keys $chains]] {
        set flops [dict get $chains $chain]
        puts $handle "chain $chain [llength $flops] [join $flops { }]"
    }
    close $handle
}

proc scan_reorder::is_latch {inst} {
    variable latch_prefix
    return [expr {[string match ${latch_prefix}_* [$inst getName]] && [string match DLL* [[$inst getMaster] getName]]}]
}

proc scan_reorder::center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_reorder::pin_center {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_reorder::distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc scan_reorder::input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The scan elements that a net reaches through buffers: a list of
# {kind object buffers}, kind flop (an SI pin's instance), latch (a lock-up
# latch's D pin) or port (a scan_out port), with the buffers passed on the way
proc scan_reorder::successors {net} {
    variable buffer_limit
    set found {}
    set pending [list [list $net {}]]
    set buffers_seen 0
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net path
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*} [$bterm getName]]} {
                lappend found [list port $bterm $path]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock]} continue
            if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
                lappend found [list flop $inst $path]
            } elseif {[is_latch $inst] && $pin eq "D"} {
                lappend found [list latch $inst $path]
            } elseif {[regexp {^BUF} [$master getName]]} {
                set output [$inst getFirstOutput]
                if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
                if {[incr buffers_seen] > $buffer_limit} {
                    error "scan reorder: more than $buffer_limit buffers behind net [$net getName]"
                }
                lappend pending [list [$output getNet] [concat $path [list $inst]]]
            }
        }
    }
    return $found
}

# A chain as the database holds it, from scan_in[N] to scan_out[N]: a dict
# with flops (names in order), latches (names), hops (for each step, the
# buffers passed) and scan_in_net (the net that the first flop reads: the
# scan_in port buffer's output, or the port's net if it has none)
proc scan_reorder::trace {block chain limit} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        error "scan reorder: no net on scan_in\[$chain\]"
    }
    set net [$scan_in getNet]
    set flops {}
    set latches {}
    set hops {}
    set scan_in_net ""
    while {1} {
        set next [successors $net]
        if {[llength $next] != 1} {
            set names [lmap entry $next {[lindex $entry 1] getName}]
            error "scan reorder: chain $chain: net [$net getName] reaches [llength $next] scan elements ($names) instead of one"
        }
        lassign [lindex $next 0] kind object path
        if {$scan_in_net eq ""} {
            set scan_in_net [expr {[llength $path] ? [[[lindex $path 0] getFirstOutput] getNet] : $net}]
        }
        lappend hops $path
        if {$kind eq "port"} {
            if {[$object getName] ne "scan_out\[$chain\]"} {
                error "scan reorder: chain $chain ends on port [$object getName]"
            }
            break
        } elseif {$kind eq "flop"} {
            lappend flops [$object getName]
            set net [[$object findITerm QN] getNet]
        } else {
            lappend latches [$object getName]
            set net [[$object findITerm Q] getNet]
        }
        if {$net eq "NULL"} {
            error "scan reorder: chain $chain: [$object getName] drives no net"
        }
        if {[llength $flops] + [llength $latches] > $limit} {
            error "scan reorder: chain $chain does not reach scan_out\[$chain\] within $limit cells"
        }
    }
    return [dict create flops $flops latches $latches hops $hops scan_in_net $scan_in_net]
}

# Branch of a clock net: the first clock gate output, region buffer or clock
# root above it, through buffers and inverters
proc scan_reorder::branch {net region_buffers} {
    variable branch_of_net
    set walked {}
    set found ""
    while {$found eq ""} {
        if {[dict exists $branch_of_net $net]} {
            set found [dict get $branch_of_net $net]
            break
        }
        lappend walked $net
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set ports [$net getBTerms]
            set found [expr {[llength $ports] ? "root [[lindex $ports 0] getName]" : "undriven [$net getName]"}]
            break
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
            set found "gate [$inst getName]"
        } elseif {[dict exists $region_buffers [$inst getName]]} {
            set found "region [$inst getName]"
        } elseif {[regexp {^(BUF|INV)} [$master getName]] && ![$master isBlock]} {
            set net [input_net $inst]
            if {$net eq "NULL"} {
                set found "undriven [$inst getName]"
            } elseif {[llength $walked] > 200} {
                error "scan reorder: clock path above [[lindex $walked 0] getName] is too deep"
            }
        } else {
            set found "cell [$inst getName]"
        }
    }
    foreach net $walked {
        dict set branch_of_net $net $found
    }
    return $found
}

# Nearest-neighbour walk over items {name place} from a place; the item named
# last, if any, comes last. Returns the names and the place where it ends.
proc scan_reorder::walk {items from last} {
    set order {}
    set final {}
    set left {}
    foreach item $items {
        if {[lindex $item 0] eq $last} {
            set final $item
        } else {
            lappend left $item
        }
    }
    while {[llength $left]} {
        set best 0
        set best_distance -1
        set index 0
        foreach item $left {
            set d [distance $from [lindex $item 1]]
            if {$best_distance < 0 || $d < $best_distance} {
                set best $index
                set best_distance $d
            }
            incr index
        }
        set item [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend order [lindex $item 0]
        set from [lindex $item 1]
    }
    if {[llength $final]} {
        lappend order [lindex $final 0]
        set from [lindex $final 1]
    }
    return [list $order $from]
}

# Nearest group to a place: the group (of {group {places}}) one of whose
# places is nearest
proc scan_reorder::nearest_group {groups from} {
    set best ""
    set best_distance -1
    dict for {group places} $groups {
        foreach place $places {
            set d [distance $from $place]
            if {$best_distance < 0 || $d < $best_distance} {
                set best $group
                set best_distance $d
            }
        }
    }
    return $best
}

# New order of one chain. flops: {name {place leaf branch}}. Branches in a
# nearest walk from the start, the last flop's branch last; within a branch
# its leaves likewise, the last flop's leaf last; within a leaf its flops,
# the last flop last.
proc scan_reorder::order_chain {flops last start} {
    set tree [dict create]
    dict for {name info} $flops {
        lassign $info place leaf branch
        dict lappend tree $branch $leaf [list $name $place]
    }
    # dict lappend above gives {branch {leaf item leaf item ...}}: regroup
    set grouped [dict create]
    dict for {branch pairs} $tree {
        foreach {leaf item} $pairs {
            dict update grouped $branch leaves {
                dict lappend leaves $leaf $item
            }
        }
    }
    lassign [dict get $flops $last] - last_leaf last_branch
    set order {}
    set from $start
    set branch_order {}
    set left [dict remove $grouped $last_branch]
    while {[dict size $left]} {
        set places [dict create]
        dict for {branch leaves} $left {
            dict set places $branch [concat {*}[lmap {leaf items} $leaves {lmap item $items {lindex $item 1}}]]
        }
        set branch [nearest_group $places $from]
        lassign [walk_branch [dict get $left $branch] $from "" ""] names from
        lappend order {*}$names
        lappend branch_order $branch
        set left [dict remove $left $branch]
    }
    lassign [walk_branch [dict get $grouped $last_branch] $from $last_leaf $last] names from
    lappend order {*}$names
    lappend branch_order $last_branch
    return [list $order $branch_order]
}

proc scan_reorder::walk_branch {leaves from last_leaf last} {
    set order {}
    set left [dict remove $leaves $last_leaf]
    while {[dict size $left]} {
        set places [dict create]
        dict for {leaf items} $left {
            dict set places $leaf [lmap item $items {lindex $item 1}]
        }
        set leaf [nearest_group $places $from]
        lassign [walk [dict get $left $leaf] $from ""] names from
        lappend order {*}$names
        set left [dict remove $left $leaf]
    }
    if {$last_leaf ne ""} {
        lassign [walk [dict get $leaves $last_leaf] $from $last] names from
        lappend order {*}$names
    }
    return [list $order $from]
}

# Runs of equal keys between two positions: a list of {first last}
proc scan_reorder::runs {keys first last} {
    set found {}
    set start $first
    for {set i [expr {$first + 1}]} {$i <= $last + 1} {incr i} {
        if {$i > $last || [lindex $keys $i] ne [lindex $keys $start]} {
            lappend found [list $start [expr {$i - 1}]]
            set start $i
        }
    }
    return $found
}

# Two-opt over whole runs of one level: reverse the runs a to b where that
# shortens the wire. Reversing whole runs keeps every leaf and branch in one
# piece. The order lives in the caller's lists names, places, leaves and
# branches, between the places start and end.
proc scan_reorder::two_opt_runs {segments start end} {
    upvar names names places places leaves leaves branches branches
    set n [llength $names]
    set moves 0
    set changed 1
    while {$changed} {
        set changed 0
        set count [llength $segments]
        for {set a 0} {$a < $count} {incr a} {
            set i [lindex $segments $a 0]
            set before [expr {$i > 0 ? [lindex $places [expr {$i - 1}]] : $start}]
            set first [lindex $places $i]
            for {set b [expr {$a + 1}]} {$b < $count} {incr b} {
                set j [lindex $segments $b 1]
                set after [expr {$j < $n - 1 ? [lindex $places [expr {$j + 1}]] : $end}]
                set final [lindex $places $j]
                set delta [expr {[distance $before $final] + [distance $first $after]
                                 - [distance $before $first] - [distance $final $after]}]
                if {$delta >= 0} continue
                foreach list {names places leaves branches} {
                    set $list [lreplace [set $list] $i $j {*}[lreverse [lrange [set $list] $i $j]]]
                }
                set lengths [lreverse [lmap segment [lrange $segments $a $b] {expr {[lindex $segment 1] - [lindex $segment 0] + 1}}]]
                set at $i
                set replaced {}
                foreach length $lengths {
                    lappend replaced [list $at [expr {$at + $length - 1}]]
                    incr at $length
                }
                set segments [lreplace $segments $a $b {*}$replaced]
                set first [lindex $places $i]
                set changed 1
                incr moves
            }
        }
    }
    return $moves
}

# Two-opt on a new order that keeps its grouping: branches (not the last),
# leaves within each branch (not the last flop's leaf), flops within each
# leaf (not the last flop), until nothing shortens the wire
proc scan_reorder::improve {order flops start end} {
    set names $order
    set places {}
    set leaves {}
    set branches {}
    foreach name $order {
        lassign [dict get $flops $name] place leaf branch
        lappend places $place
        lappend leaves $leaf
        lappend branches $branch
    }
    set n [llength $names]
    set last [expr {$n - 1}]
    for {set round 0} {$round < 10} {incr round} {
        set moves [two_opt_runs [lrange [runs $branches 0 $last] 0 end-1] $start $end]
        foreach run [runs $branches 0 $last] {
            lassign $run first final
            set leaf_runs [runs $leaves $first $final]
            if {$final == $last} {
                set leaf_runs [lrange $leaf_runs 0 end-1]
            }
            incr moves [two_opt_runs $leaf_runs $start $end]
        }
        foreach run [runs $leaves 0 $last] {
            lassign $run first final
            set flop_runs {}
            for {set i $first} {$i <= $final && $i < $last} {incr i} {
                lappend flop_runs [list $i $i]
            }
            incr moves [two_opt_runs $flop_runs $start $end]
        }
        if {!$moves} break
    }
    return $names
}

# Scan wire estimate (um): Manhattan distance from the scan_in pin through
# the flops to the scan_out pin
proc scan_reorder::wire {block chain order dbu} {
    set from [pin_center [$block findBTerm "scan_in\[$chain\]"]]
    set sum 0
    foreach name $order {
        set place [center [$block findInst $name]]
        incr sum [distance $from $place]
        set from $place
    }
    incr sum [distance $from [pin_center [$block findBTerm "scan_out\[$chain\]"]]]
    return [expr {double($sum) / $dbu}]
}

# Buffers that drive nothing, each followed up its input, and nets left with
# no pins: the number of each removed
proc scan_reorder::remove_idle {block buffer_names net_names} {
    set buffers 0
    set nets 0
    set pending $buffer_names
    while {[llength $pending]} {
        set pending [lassign $pending name]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set output [$inst getFirstOutput]
        set output [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
        if {$output ne "NULL"} {
            set loads [expr {[llength [$output getBTerms]] + [llength [$output getITerms]] - 1}]
            if {$loads > 0} continue
        }
        set input [input_net $inst]
        odb::dbInst_destroy $inst
        incr buffers
        if {$output ne "NULL" && ![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
            odb::dbNet_destroy $output
            incr nets
        }
        if {$input ne "NULL"} {
            set driver [$input getFirstOutput]
            if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
                lappend pending [[$driver getInst] getName]
            }
            lappend net_names [$input getName]
        }
    }
    foreach name [lsort -unique $net_names] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
            incr nets
        }
    }
    return [list $buffers $nets]
}

proc scan_reorder::run {} {
    variable latch_cell
    variable latch_prefix
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count $::env(SCAN_CHAINS)
    set chain_file $::build_dir/scan_chains.txt
    set placed_file $::build_dir/scan_chains_placed.txt
    set latch_file $::build_dir/scan_latches.txt
    set report $::report_dir/4_cts_scan_reorder.txt

    set master [[ord::get_db] findMaster $latch_cell]
    if {$master eq "NULL"} {
        error "scan reorder: no master $latch_cell"
    }
    foreach pin {D CLK Q} {
        if {[$master findMTerm $pin] eq "NULL"} {
            error "scan reorder: $latch_cell has no pin $pin"
        }
    }
    foreach inst [$block getInsts] {
        if {[is_latch $inst]} {
            error "scan reorder: the database already holds lock-up latch [$inst getName]"
        }
    }
    set region_buffers [dict create]
    foreach {name x0 y0 x1 y1} $::env(CTS_REGIONS) {
        dict set region_buffers clkbuf_$name 1
    }

    # Placement-time order: the database's, which must equal the stitch's file
    # (or, on a rerun of this stage, the copy kept from it)
    set limit [expr {2 * [llength [$block getInsts]]}]
    set traced [dict create]
    set placed [dict create]
    for {set chain 0} {$chain < $count} {incr chain} {
        dict set traced $chain [trace $block $chain $limit]
        dict set placed $chain [dict get $traced $chain flops]
    }
    set source ""
    foreach file [list $chain_file $placed_file] {
        if {[file exists $file] && [read_chain_file $file $count] eq $placed} {
            set source $file
            break
        }
    }
    if {$source eq ""} {
        error "scan reorder: the chains in the database match neither $chain_file nor $placed_file"
    }
    puts "Scan reorder: placement-time chains from $source"

    # Leaf, branch and place of every member, the new order and its branches
    set orders [dict create]
    set figures [dict create]
    for {set chain 0} {$chain < $count} {incr chain} {
        set members [dict get $placed $chain]
        set flops [dict create]
        set leaves [dict create]
        set branches [dict create]
        foreach name $members {
            set inst [$block findInst $name]
            set leaf [[$inst findITerm CLK] getNet]
            if {$leaf eq "NULL"} {
                error "scan reorder: $name has no clock net"
            }
            set branch [branch $leaf $region_buffers]
            dict set flops $name [list [center $inst] [$leaf getName] $branch]
            dict incr leaves [$leaf getName]
            dict lappend branches $branch $name
        }
        set start [pin_center [$block findBTerm "scan_in\[$chain\]"]]
        set end [pin_center [$block findBTerm "scan_out\[$chain\]"]]
        lassign [order_chain $flops [lindex $members end] $start] order branch_order
        set order [improve $order $flops $start $end]
        set branch_order {}
        foreach name $order {
            set branch [lindex [dict get $flops $name] 2]
            if {[lindex $branch_order end] ne $branch} {
                lappend branch_order $branch
            }
        }
        set leaf_order {}
        foreach name $order {
            set leaf [lindex [dict get $flops $name] 1]
            if {[lindex $leaf_order end] ne $leaf} {
                lappend leaf_order $leaf
            }
        }
        if {[llength $branch_order] != [llength [lsort -unique $branch_order]]
            || [llength $leaf_order] != [llength [lsort -unique $leaf_order]]} {
            error "scan reorder: chain $chain: a branch or a leaf is passed twice"
        }
        if {[lsort $order] ne [lsort $members] || [lindex $order end] ne [lindex $members end]} {
            error "scan reorder: chain $chain: the new order lost or moved a member"
        }
        set changes_before 0
        set previous ""
        foreach name $members {
            set branch [lindex [dict get $flops $name] 2]
            if {$previous ne "" && $branch ne $previous} {
                incr changes_before
            }
            set previous $branch
        }
        dict set orders $chain $order
        dict set figures $chain [dict create flops $flops leaves [dict size $leaves] branches $branches \
            branch_order $branch_order changes_before $changes_before \
            wire_before [wire $block $chain $members $dbu] wire_after [wire $block $chain $order $dbu]]
    }

    # Rewire: the scan_in net into the first SI, each QN (or a latch's Q) into
    # the next SI, a latch where the branch changes. The last flop keeps its
    # way to scan_out.
    set core [$block getCoreArea]
    set old_buffers {}
    set old_nets {}
    set latch_lines {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set trace [dict get $traced $chain]
        foreach path [dict get $trace hops] {
            foreach buffer $path {
                lappend old_buffers [$buffer getName]
            }
        }
        # The scan_in port buffer stays
        set first_path [lindex [dict get $trace hops] 0]
        if {[llength $first_path]} {
            set port_buffer [[lindex $first_path 0] getName]
            set old_buffers [lsearch -all -inline -not -exact $old_buffers $port_buffer]
        }
        set flops [dict get $figures $chain flops]
        set previous [dict get $trace scan_in_net]
        set previous_inst ""
        set position 0
        set latches 0
        foreach name [dict get $orders $chain] {
            set inst [$block findInst $name]
            if {$previous_inst ne ""} {
                set launch [dict get $flops [$previous_inst getName]]
                set branch [lindex [dict get $flops $name] 2]
                if {$branch ne [lindex $launch 2]} {
                    set latch_name ${latch_prefix}_${chain}_$position
                    set latch [odb::dbInst_create $block $master $latch_name]
                    set q_net [odb::dbNet_create $block ${latch_name}_q]
                    set clock [[$previous_inst findITerm CLK] getNet]
                    [$latch findITerm D] connect $previous
                    [$latch findITerm CLK] connect $clock
                    [$latch findITerm Q] connect $q_net
                    # Beside the launching flop, in its row, inside the core
                    set box [$previous_inst getBBox]
                    set x [$box xMax]
                    if {$x + [$master getWidth] > [$core xMax]} {
                        set x [expr {[$box xMin] - [$master getWidth]}]
                    }
                    $latch setOrient [$previous_inst getOrient]
                    $latch setLocation $x [$box yMin]
                    $latch setPlacementStatus PLACED
                    lappend latch_lines "latch $latch_name chain $chain after [$previous_inst getName] before $name clock [$clock getName] launch_branch [join [lindex $launch 2] :] capture_branch [join $branch :]"
                    set previous $q_net
                    incr latches
                }
            }
            set si [$inst findITerm SI]
            set old [$si getNet]
            if {$old ne $previous} {
                if {$old ne "NULL"} {
                    lappend old_nets [$old getName]
                    $si disconnect
                }
                $si connect $previous
            }
            set previous [[$inst findITerm QN] getNet]
            set previous_inst $inst
            incr position
        }
        dict set figures $chain latches $latches
    }
    lassign [remove_idle $block $old_buffers $old_nets] removed_buffers removed_nets

    # Each chain again from the database: the same members between the same
    # ports, the same last flop, the new order and one latch a branch change
    for {set chain 0} {$chain < $count} {incr chain} {
        set trace [trace $block $chain $limit]
        set order [dict get $trace flops]
        set members [dict get $placed $chain]
        if {[lsort $order] ne [lsort $members]} {
            error "scan reorder: chain $chain: members differ from placement after the rewire"
        }
        if {[lindex $order end] ne [lindex $members end]} {
            error "scan reorder: chain $chain: the last flop differs from placement after the rewire"
        }
        if {$order ne [dict get $orders $chain]} {
            error "scan reorder: chain $chain: the database's order is not the new order"
        }
        if {[llength [dict get $trace latches]] != [dict get $figures $chain latches]} {
            error "scan reorder: chain $chain: [llength [dict get $trace latches]] latches traced, [dict get $figures $chain latches] inserted"
        }
    }

    # Files: the stitch's order kept, then the new one, the latches, the report
    if {$source ne $placed_file} {
        file copy -force $chain_file $placed_file
    }
    write_chain_file $chain_file $orders
    set handle [open $latch_file w]
    foreach line $latch_lines {
        puts $handle $line
    }
    close $handle

    set out [open $report w]
    set total_latches 0
    set total_before 0.0
    set total_after 0.0
    for {set chain 0} {$chain < $count} {incr chain} {
        incr total_latches [dict get $figures $chain latches]
        set total_before [expr {$total_before + [dict get $figures $chain wire_before]}]
        set total_after [expr {$total_after + [dict get $figures $chain wire_after]}]
    }
    puts $out "scan_chains $count"
    puts $out "lockup_latches $total_latches"
    puts $out "removed_buffers $removed_buffers"
    puts $out "removed_nets $removed_nets"
    puts $out "scan_wire_before_um [format %.1f $total_before]"
    puts $out "scan_wire_after_um [format %.1f $total_after]"
    for {set chain 0} {$chain < $count} {incr chain} {
        set f [dict get $figures $chain]
        set branches [dict get $f branches]
        puts $out [format "chain %d members %d leaves %d branches %d branch_changes_placed %d branch_changes %d latches %d wire_before_um %.1f wire_after_um %.1f" \
            $chain [llength [dict get $placed $chain]] [dict get $f leaves] [dict size $branches] \
            [dict get $f changes_before] [expr {[dict size $branches] - 1}] [dict get $f latches] \
            [dict get $f wire_before] [dict get $f wire_after]]
    }
    for {set chain 0} {$chain < $count} {incr chain} {
        set f [dict get $figures $chain]
        puts $out "chain $chain branches in order"
        foreach branch [dict get $f branch_order] {
            set names [dict get $f branches $branch]
            set leaves [lsort -unique [lmap name $names {lindex [dict get $f flops $name] 1}]]
            puts $out "  [join $branch :] members [llength $names] leaves [llength $leaves]"
        }
    }
    close $out
    puts [read [set handle [open $report]]][close $handle]

}

scan_reorder::run
