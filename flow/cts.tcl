# Clock tree, then the constraints again with the tree built, and setup and
# hold repair at every flow corner. Memory clock pins leave the clock net for
# the tree builder and join the register tree's nearest leaf afterwards, so
# that the memories are clocked with their registers and not on a macro tree
# of their own. A level may name regions whose registers get a tree of their
# own (CTS_REGIONS): the builder's H-tree serves thin strips around large
# blocks poorly. After the tree, the delay chain that the builder puts ahead
# of the register tree to match the blocks' insertion delay is trimmed to the
# other branches, clock drivers whose sinks see too slow an edge are upsized,
# and a region that comes early gets delay stages ahead of its root buffer.
# Then a level's own balance of its blocks' clocks and the scan
# order by clock leaf, where the level asks for them.
source flow/common.tcl
source flow/reports.tcl
open_stage $build_dir/3_place.odb
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Memory clock pins taken off their clock nets: a list of {instance net}
proc hold_memory_clocks {} {
    set held {}
    foreach inst [block_instances] {
        if {![string match $::env(MEMORY_MASTERS) [[$inst getMaster] getName]]} continue
        set iterm [$inst findITerm $::env(MEMORY_CLOCK_PIN)]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend held [list [$inst getName] [$net getName]]
        $iterm disconnect
    }
    puts "Memory clock pins held off the tree: [llength $held]"
    return $held
}

# Leaf nets of the tree below a net: the nets below it through the tree's
# buffers that reach a clock sink, with the location of each net's driver
proc tree_leaves {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[regexp {^(BUF|INV)} [$master getName]] && ![$master isBlock]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } else {
                incr sinks
            }
        }
        if {$sinks} {
            set driver [$net getFirstOutput]
            set place [expr {$driver eq "NULL" ? {} : [$driver getAvgXY]}]
            lappend leaves [list $net [lrange $place 1 2]]
        }
    }
    return $leaves
}

# Each held memory clock pin joins the leaf of its clock's tree whose driver
# is nearest to it
proc release_memory_clocks {held file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set out [open $file w]
    foreach entry $held {
        lassign $entry inst_name net_name
        set iterm [[$block findInst $inst_name] findITerm $::env(MEMORY_CLOCK_PIN)]
        set box [$iterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set best ""
        set best_distance 0
        foreach leaf [tree_leaves [$block findNet $net_name]] {
            lassign $leaf net place
            if {![llength $place]} continue
            lassign $place x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            set best [$block findNet $net_name]
        }
        $iterm connect $best
        puts $out "$inst_name [$best getName] [format %.1f [expr {double($best_distance) / $dbu}]]"
    }
    close $out
}

# Registers on the root clock net inside each region (name x0 y0 x1 y1, um)
# move to a net of their own, driven from the root net by a buffer at their
# centre, which the tree builder then treats as a branch of its own
proc split_clock_regions {regions} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set root [[$block findBTerm $::env(CLOCK_PORT)] getNet]
    foreach {name x0 y0 x1 y1} $regions {
        set moved {}
        foreach iterm [$root getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
            lassign [$inst getLocation] x y
            if {$x >= $x0 * $dbu && $x < $x1 * $dbu && $y >= $y0 * $dbu && $y < $y1 * $dbu} {
                lappend moved $iterm
            }
        }
        if {![llength $moved]} continue
        set net [odb::dbNet_create $block clk_$name]
        $net setSigType CLOCK
        set sum_x 0
        set sum_y 0
        foreach iterm $moved {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            $iterm disconnect
            $iterm connect $net
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUF)] clkbuf_$name]
        $buffer setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
        $buffer setPlacementStatus PLACED
        foreach iterm [$buffer getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $root
            } elseif {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        puts "Clock region $name: [llength $moved] registers on net clk_$name"
    }
}

# Input net of a single-input cell
proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Register clock-pin latency (ps) at one scene, by the register tree (below
# the builder's clkbuf_regs buffer) and by the rest
proc register_tree_offset {scene} {
    set block [ord::get_db_block]
    set in_tree {}
    foreach inst [$block getInsts] {
        if {[string match clkbuf_regs_* [$inst getName]]} {
            set pending [list [[$inst getFirstOutput] getNet]]
            while {[llength $pending]} {
                set net [lindex $pending 0]
                set pending [lrange $pending 1 end]
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set load [$iterm getInst]
                    if {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
                        set output [$load getFirstOutput]
                        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                            lappend pending [$output getNet]
                        }
                    } else {
                        dict set in_tree [$load getName] 1
                    }
                }
            }
        }
    }
    set tree {}
    set other {}
    sta::worst_slack_cmd max
    foreach pin [sta::all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} continue
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $arrivals $::env(CLOCK_PORT) $scene]} continue
        set time [expr {[dict get $arrivals $::env(CLOCK_PORT) $scene] * 1e12}]
        if {[dict exists $in_tree [$inst getName]]} {
            lappend tree $time
        } else {
            lappend other $time
        }
    }
    if {![llength $tree] || ![llength $other]} {
        return 0.0
    }
    return [expr {[tcl::mathop::+ {*}$tree] / [llength $tree] - [tcl::mathop::+ {*}$other] / [llength $other]}]
}

# The builder's delay buffers ahead of the register tree, nearest first
proc register_delay_chain {} {
    set block [ord::get_db_block]
    set chain {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf_regs_* [$inst getName]]} continue
        set net [input_net $inst]
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]} break
            lappend chain [$driver getInst]
            set net [input_net [$driver getInst]]
        }
    }
    return $chain
}

# Remove a buffer: its loads move to its input net
proc remove_clock_buffer {inst} {
    set input [input_net $inst]
    set output [[$inst getFirstOutput] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# Trim the register tree's delay chain while the register tree is later than
# the other branches by more than half a delay buffer
proc trim_register_delay {scene file} {
    set out [open $file w]
    for {set round 0} {$round < 20} {incr round} {
        estimate_parasitics -placement
        set offset [register_tree_offset $scene]
        set chain [register_delay_chain]
        puts $out "round $round register_tree_offset_ps [format %.1f $offset] delay_buffers [llength $chain]"
        if {$offset < $::env(CTS_TRIM_STEP) / 2.0 || ![llength $chain]} break
        remove_clock_buffer [lindex $chain 0]
    }
    close $out
    puts [read [set handle [open $file]]][close $handle]
}

# Clock sink pins whose edge is slower than the target at a scene, by driver:
# {driver instance {sink iterms} worst slew}
proc slow_clock_sinks {scene target} {
    set scenes [scenes_named $scene]
    estimate_parasitics -placement
    set found {}
    foreach pin [sta::all_registers -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        set slew 0.0
        foreach edge {rise fall} {
            set slew [expr {max($slew, [$vertex slew_scenes_string $edge $scenes max 0 3])}]
        }
        if {$slew <= $target} continue
        set iterm [sta::sta_to_db_pin $pin]
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        dict lappend found $inst [list $iterm $slew]
    }
    return $found
}

# A new buffer at a place, driven from a net, which takes over the given sinks
proc buffer_sinks {net sinks x y name} {
    set block [ord::get_db_block]
    set new_net [odb::dbNet_create $block ${name}_net]
    $new_net setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $net
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $new_net
        }
    }
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $new_net
    }
}

# Clock drivers whose sinks see an edge slower than the target: upsize them up
# to CTS_LARGE_BUF, and where that is not enough, give each slow macro clock
# pin a buffer of its own beside it and the driver's registers one buffer at
# their centre
proc fix_clock_slew {scene target file} {
    set large [[ord::get_db] findMaster $::env(CTS_LARGE_BUF)]
    set out [open $file w]
    dict for {inst sinks} [slow_clock_sinks $scene $target] {
        set master [[$inst getMaster] getName]
        if {[regexp {^BUF} $master] && $master ne [$large getName]} {
            $inst swapMaster $large
            puts $out "upsized [$inst getName] $master to [$large getName]"
        }
    }
    set count 0
    dict for {inst sinks} [slow_clock_sinks $scene $target] {
        set net [[$inst getFirstOutput] getNet]
        set registers {}
        set sum_x 0
        set sum_y 0
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[[$iterm getMTerm] getIoType] ne "INPUT" || [regexp {^(BUF|INV)} [[$load getMaster] getName]]} continue
            if {[[$load getMaster] isBlock]} {
                set box [$iterm getBBox]
                buffer_sinks $net [list $iterm] [$box xMin] [$box yMin] clkbuf_slew_$count
                puts $out "macro pin [$load getName] on clkbuf_slew_$count"
                incr count
            } else {
                lappend registers $iterm
                lassign [$load getLocation] x y
                incr sum_x $x
                incr sum_y $y
            }
        }
        if {[llength $registers] > 1} {
            buffer_sinks $net $registers [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}] clkbuf_slew_$count
            puts $out "[llength $registers] registers of [$inst getName] on clkbuf_slew_$count"
            incr count
        }
    }
    set left [slow_clock_sinks $scene $target]
    foreach {inst sinks} $left {
        foreach sink $sinks {
            lassign $sink iterm slew
            puts $out "left [[$iterm getInst] getName]/[[$iterm getMTerm] getName] at $slew ps"
        }
    }
    puts $out "drivers_over_target [dict size $left]"
    close $out
    puts [read [set handle [open $file]]][close $handle]
}

# Registers below a clock buffer, through the tree's buffers and inverters: a
# dict of instance names
proc registers_below {inst} {
    set found {}
    set pending [list [[$inst getFirstOutput] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$load getMaster] getName]] && ![[$load getMaster] isBlock]} {
                set output [$load getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            } else {
                dict set found [$load getName] 1
            }
        }
    }
    return $found
}

# Mean clock arrival (ps) at one scene of the given registers, against the
# mean of every register (memories and hardened blocks left out)
proc register_group_offset {members scene} {
    set group {}
    set all {}
    sta::worst_slack_cmd max
    foreach pin [sta::all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} continue
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $arrivals $::env(CLOCK_PORT) $scene]} continue
        set time [expr {[dict get $arrivals $::env(CLOCK_PORT) $scene] * 1e12}]
        lappend all $time
        if {[dict exists $members [$inst getName]]} {
            lappend group $time
        }
    }
    if {![llength $group] || ![llength $all]} {
        error "no clock arrivals at $scene for a register group"
    }
    return [expr {[tcl::mathop::+ {*}$group] / [llength $group] - [tcl::mathop::+ {*}$all] / [llength $all]}]
}

# Each clock region's registers (CTS_REGIONS) no earlier than half a delay
# stage before the mean register clock: the builder drives a region's root
# buffer (clkbuf_NAME) with no delay stage, so a short region branch comes
# early. While it is, a tree buffer goes in ahead of the root buffer, at its
# place. Run v4's top: the west strip's registers were 20.0 ps early on the
# tree stage's estimate and 47.6 ps early on the routed wires, and its sample
# ingress registers, which are port registers, then missed signoff's 50 ps
# port-register skew at SS by 1.2 ps.
proc delay_clock_regions {regions scene window file} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
    set out [open $file w]
    foreach {name x0 y0 x1 y1} $regions {
        set root [$block findInst clkbuf_$name]
        if {$root eq "NULL"} continue
        set members [registers_below $root]
        for {set stage 0} {$stage <= 4} {incr stage} {
            estimate_parasitics -placement
            set offset [register_group_offset $members $scene]
            puts $out [format "region %s registers %d delay_stages %d offset_ps %.1f" $name [dict size $members] $stage $offset]
            if {$offset >= -$window || $stage == 4} break
            set input [input_net $root]
            set net [odb::dbNet_create $block clkdelay_${name}_${stage}_net]
            $net setSigType CLOCK
            set buffer [odb::dbInst_create $block $master clkdelay_${name}_$stage]
            $buffer setLocation {*}[$root getLocation]
            $buffer setPlacementStatus PLACED
            foreach iterm [$buffer getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $input
                } elseif {[$iterm isOutputSignal]} {
                    $iterm connect $net
                }
            }
            foreach iterm [$root getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm disconnect
                    $iterm connect $net
                }
            }
        }
    }
    close $out
    puts [read [set handle [open $file]]][close $handle]
}

# Memory clock pins off the clock nets, regions on nets of their own
set held [hold_memory_clocks]
split_clock_regions $::env(CTS_REGIONS)

# Tree: clock buffers on the clock layer's estimate, the insertion delay of
# hardened blocks taken from their timing views
set cts_args [list -root_buf $::env(CTS_ROOT_BUF) -buf_list $::env(CTS_BUF_LIST) \
    -sink_clustering_enable -repair_clock_nets \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE)]
clock_tree_synthesis {*}$cts_args

# Memory clock pins on the nearest leaf of their own clock's tree
release_memory_clocks $held $report_dir/4_cts_memory_clocks.txt

# Legal places for the clock buffers
set_placement_padding -global -left $::env(PLACE_PAD_DETAIL) -right $::env(PLACE_PAD_DETAIL)
detailed_placement

# Constraints again with the tree built: the port budgets now count from the
# registers' mean arrival
set ::clock_tree_built 1
read_flow_constraints

# Register tree against the other branches, then the clock edges
trim_register_delay slow $report_dir/4_cts_trim.txt
fix_clock_slew typical $::env(CLOCK_SLEW_TARGET) $report_dir/4_cts_slew.txt
delay_clock_regions $::env(CTS_REGIONS) slow [expr {$::env(CTS_TRIM_STEP) / 2.0}] $report_dir/4_cts_regions.txt
detailed_placement

# A level with hardened blocks balances their clock pins against its own
# registers at their ports (flow/LEVEL/balance.tcl), and a level may set the
# scan order within each chain by clock leaf, with lock-up latches between
# branches (SCAN_REORDER); hold is repaired after both
if {[file exists flow/$level/balance.tcl]} {
    source flow/$level/balance.tcl
}
if {$::env(SCAN_REORDER)} {
    source flow/scan_reorder.tcl
}
detailed_placement
estimate_parasitics -placement
report_clock_tree $report_dir/4_cts_clock_before_repair.txt
report_corner_slacks $report_dir/4_cts_slack_before_repair.txt
report_tns
report_wns
report_worst_slack -min

# Setup first, then hold with its margin, at every corner
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -verbose
repair_design

# Legalize what repair added
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $report_dir/4_cts_placement.rpt
estimate_parasitics -placement

report_clock_tree $report_dir/4_cts_clock.txt
report_corner_slacks $report_dir/4_cts_slack.txt
report_placed_figures $report_dir/4_cts.txt
write_stage 4_cts
