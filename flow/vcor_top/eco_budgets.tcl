# Timing ECO on the routed top of release 1.0: the partition pin budgets.
#
# The flat timing of release 1.0 (scripts/flat_timing.tcl, judged by
# scripts/pin_budgets.py) leaves some copies' pins short on the top's side of
# their budget at the slow corner, and some scan_in pins before their 40 ps
# hold budget at the fast corner. This stage works on 6_final.odb with
# sign-off's extracted parasitics, and changes only the buffers between each
# such pin and the top's port or register beyond it:
#
#   - a buffer on the pin's private chain is resized (any drive strength and
#     threshold flavour of the kit's buffers that the flow may use),
#   - a buffer after the port buffer is removed, where the net was already
#     buffered and the extra stage costs more at the slow corner than its
#     wire saves,
#   - a buffer is added next to an input pin, as a delay at the fast corner.
#
# Wire delay is the same at both corners in this kit (one set of extraction
# rules), while a cell's delay at the slow corner is two to three times its
# delay at the fast one, so each pin is judged at both corners together: the
# change that leaves the larger of the two shortfalls smallest is taken, one
# at a time, until the pin keeps both targets or nothing helps.
#
# How a pin is judged. The margins of release 1.0 come from the flat timing
# (ECO_MARGINS, written by pin_budgets.py --margins), which times every copy
# with its own parasitics against its own mean clock. This session has the
# partitions as timing views, so it measures only the change: the arrival at
# an input pin (latest at the slow corner, earliest at the fast one) or the
# required time at an output pin, on the pin's chain with its nets estimated
# from placement, before and after each change. The margin after a change is
# the flat margin plus that difference. Nets off the chains keep sign-off's
# parasitics.
#
# ECO_STEP=choose tries the changes and writes the plan (ECO_PLAN), one line
# a change, by instance and pin name. ECO_STEP=apply opens the same database,
# makes the planned changes in the same order, legalizes the new and resized
# cells only (every other cell locked, fill taken out only around them),
# destroys the wires of the nets whose pins changed, routes those nets again
# (global route incremental, then the detailed router), fills the gaps and
# writes ECO_NAME.odb, .def, .v and .spef.
source flow/common.tcl
source flow/reports.tcl
set ::clock_tree_built 1
fconfigure stdout -buffering line

foreach name {ECO_STEP ECO_START ECO_SPEF_SLOW ECO_SPEF_FAST ECO_MARGINS ECO_PLAN ECO_NAME ECO_GUARD_SETUP
              ECO_GUARD_HOLD ECO_MAX_CHANGES ECO_LOG} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
set step $::env(ECO_STEP)
# Names of added buffers; a later round on this stage's own result takes
# another prefix
set insert_prefix [expr {[info exists ::env(ECO_INSERT_PREFIX)] ? $::env(ECO_INSERT_PREFIX) : "eco_budget_buf"}]
if {$step ni {choose apply}} {
    error "ECO_STEP is choose or apply, not $step"
}
foreach file [list $::env(ECO_START) $::env(ECO_SPEF_SLOW) $::env(ECO_SPEF_FAST) $::env(ECO_MARGINS)] {
    if {![file exists $file]} {
        error "$file is missing"
    }
}
if {$::env(FLOW_CORNERS) ne "slow fast"} {
    error "the ECO times the slow and fast corners, FLOW_CORNERS is $::env(FLOW_CORNERS)"
}

open_stage $::env(ECO_START)
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

# Every net gets an estimate from placement, so that a net that a change
# makes has parasitics; sign-off's extraction then replaces the estimate on
# every net that it holds
estimate_parasitics -placement
proc read_signoff_spef {corner file} {
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
    sta::set_path_divider $divider
    set status [catch {read_spef -corner $corner $file} message]
    sta::set_path_divider /
    if {$status} {
        error "read_spef $file: $message"
    }
}
read_signoff_spef slow $::env(ECO_SPEF_SLOW)
read_signoff_spef fast $::env(ECO_SPEF_FAST)

# ---------------------------------------------------------------------------
# Pins to work on, from the flat margins of the start
# ---------------------------------------------------------------------------

# margins: {copy/pin {direction D top {margin needed} hold {margin needed}}},
# the least margin of each side over the modes, top side at the slow corner,
# hold at the fast one
proc read_margins {file} {
    set handle [open $file]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle
    set header [split [lindex $lines 0] "\t"]
    set expected {mode corner copy group pin direction side used_ps allowed_ps margin_ps needed_ps}
    if {$header ne $expected} {
        error "$file: the first line is not the expected header"
    }
    set margins {}
    foreach line [lrange $lines 1 end] {
        set fields [split $line "\t"]
        if {[llength $fields] != [llength $expected]} {
            error "$file: cannot read '$line'"
        }
        lassign $fields mode corner copy group pin direction side used allowed margin needed
        if {![string is double -strict $margin] || ![string is double -strict $needed]} {
            error "$file: cannot read '$line'"
        }
        if {$side eq "top" && $corner ne "slow"} continue
        if {$side eq "hold" && $corner ne "fast"} continue
        if {$side eq "partition"} continue
        set key $copy/$pin
        dict set margins $key direction $direction
        if {![dict exists $margins $key $side] || $margin < [lindex [dict get $margins $key $side] 0]} {
            dict set margins $key $side [list $margin $needed]
        }
    }
    if {![dict size $margins]} {
        error "$file holds no top-side or hold margins"
    }
    return $margins
}

set margins [read_margins $::env(ECO_MARGINS)]
set guard(top) $::env(ECO_GUARD_SETUP)
set guard(hold) $::env(ECO_GUARD_HOLD)

# A pin is worked on when either of its sides keeps less than the flat
# check's bound plus the guard, which covers the error of the estimate on
# the changed nets
set targets {}
dict for {key entry} $margins {
    foreach side {top hold} {
        if {[dict exists $entry $side]} {
            lassign [dict get $entry $side] margin needed
            if {$margin < $needed + $guard($side)} {
                lappend targets $key
                break
            }
        }
    }
}
set targets [lsort $targets]
puts "ECO targets: [llength $targets] pins: $targets"

# ---------------------------------------------------------------------------
# Chains and measures
# ---------------------------------------------------------------------------

# Buffers of the kit that the flow may use, by drive strength
set buffer_masters {}
foreach master [get_lib_cells -quiet */BUF*] {
    set name [get_name $master]
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
            set barred 1
        }
    }
    if {!$barred && [lsearch -exact $buffer_masters $name] < 0} {
        lappend buffer_masters $name
    }
}
set buffer_masters [lsort $buffer_masters]
if {[llength $buffer_masters] < 6} {
    error "found only [llength $buffer_masters] usable buffers: $buffer_masters"
}
puts "ECO buffers: $buffer_masters"

proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

# The signal net's driver iterm or bterm, and its load iterms and bterms
proc net_ends {net} {
    set drivers {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend drivers $bterm
        } else {
            lappend loads $bterm
        }
    }
    return [list $drivers $loads]
}

proc iterm_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Buffers between an input pin and the top's port or logic, nearest the pin
# first, each driving only the next (a private chain); the last one named is
# the port buffer when the chain reaches a port
proc input_chain {pin_iterm} {
    set chain {}
    set net [$pin_iterm getNet]
    while {1} {
        lassign [net_ends $net] drivers loads
        if {[llength $drivers] != 1 || [llength $loads] != 1} break
        set driver [lindex $drivers 0]
        if {[string match "*dbBTerm*" $driver]} break
        set inst [$driver getInst]
        if {![is_buffer $inst]} break
        lappend chain [$inst getName]
        set net [[$inst findITerm A] getNet]
    }
    return $chain
}

# Buffers after an output pin, nearest the pin first, each the only load of
# the net before it
proc output_chain {pin_iterm} {
    set chain {}
    set net [$pin_iterm getNet]
    while {1} {
        lassign [net_ends $net] drivers loads
        if {[llength $loads] != 1} break
        set load [lindex $loads 0]
        if {[string match "*dbBTerm*" $load]} break
        set inst [$load getInst]
        if {![is_buffer $inst]} break
        lappend chain [$inst getName]
        set net [[$inst findITerm Y] getNet]
    }
    return $chain
}

# Whether the chain's first driver is a top port (the chain's last buffer is
# then the port buffer)
proc chain_from_port {chain pin_iterm} {
    if {![llength $chain]} {
        set net [$pin_iterm getNet]
    } else {
        set net [[[[ord::get_db_block] findInst [lindex $chain end]] findITerm A] getNet]
    }
    return [expr {[llength [$net getBTerms]] > 0}]
}

# Nets of a chain: the pin's net, and each buffer's input net
proc chain_nets {pin_iterm chain direction} {
    set block [ord::get_db_block]
    set nets [list [$pin_iterm getNet]]
    foreach name $chain {
        set inst [$block findInst $name]
        lappend nets [[$inst findITerm [expr {$direction eq "input" ? "A" : "Y"}]] getNet]
    }
    return $nets
}

proc estimate_nets {nets} {
    foreach net $nets {
        set sta_net [get_nets -quiet [$net getName]]
        if {[llength $sta_net] != 1} {
            error "net [$net getName] is not found by the timer"
        }
        ::est::estimate_parasitic_net [lindex $sta_net 0]
    }
}

# Times at a pin (ps): latest arrival at the slow corner, earliest at the
# fast one, and for an output the required time at the slow corner and the
# hold slack of the chain's end at the fast one
proc pin_measures {pin_name} {
    set pin [get_pins $pin_name]
    set late {}
    set early {}
    set required {}
    foreach edge {rise fall} {
        set time [get_property $pin arrival_max_$edge]
        set slack [get_property $pin slack_max_$edge]
        if {abs($time) < 1e9} {
            lappend late $time
            if {abs($slack) < 1e9} {
                lappend required [expr {$time + $slack}]
            }
        }
        set time [get_property $pin arrival_min_$edge]
        if {abs($time) < 1e9} {
            lappend early $time
        }
    }
    if {![llength $late] || ![llength $early]} {
        error "$pin_name has no arrival"
    }
    return [dict create late [tcl::mathfunc::max {*}$late] early [tcl::mathfunc::min {*}$early] \
        required [expr {[llength $required] ? [tcl::mathfunc::min {*}$required] : 1e9}]]
}

# Hold slack (ps) at the end of an output chain: the worst over its loads
proc end_hold_slack {pin_iterm chain} {
    set block [ord::get_db_block]
    if {[llength $chain]} {
        set net [[[$block findInst [lindex $chain end]] findITerm Y] getNet]
    } else {
        set net [$pin_iterm getNet]
    }
    set worst 1e9
    lassign [net_ends $net] drivers loads
    foreach load $loads {
        if {[string match "*dbBTerm*" $load]} {
            set sta_pin [get_ports [$load getName]]
        } else {
            set sta_pin [get_pins [iterm_name $load]]
        }
        foreach edge {rise fall} {
            set slack [get_property $sta_pin slack_min_$edge]
            if {abs($slack) < 1e9} {
                set worst [expr {min($worst, $slack)}]
            }
        }
    }
    return $worst
}

# ---------------------------------------------------------------------------
# Changes
# ---------------------------------------------------------------------------

set inserted 0
set changed_insts {}
set changed_nets {}
set removed_names {}

proc note_changed_inst {name} {
    if {[lsearch -exact $::changed_insts $name] < 0} {
        lappend ::changed_insts $name
    }
}

proc note_nets_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [lsearch -exact $::changed_nets [$net getName]] < 0} {
            lappend ::changed_nets [$net getName]
        }
    }
}

# The changes are made on the database itself, which the timer follows: the
# resizer's commands would re-estimate nets that sign-off's parasitics hold
# (EST-0104 with parasitics read from a file). The nets that a change makes
# or joins are estimated by estimate_nets.

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc do_resize {name master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no cell $master_name"
    }
    [find_inst $name] swapMaster $master
}

# Takes a buffer out of its chain: its loads move to the net that drives it,
# and the buffer is left unconnected. Returns what undo_bypass needs.
proc do_bypass {name} {
    set inst [find_inst $name]
    set in_iterm [$inst findITerm A]
    set out_iterm [$inst findITerm Y]
    set in_net [$in_iterm getNet]
    set out_net [$out_iterm getNet]
    if {$in_net eq "NULL" || $out_net eq "NULL"} {
        error "buffer $name is not connected"
    }
    if {[llength [$out_net getBTerms]]} {
        error "buffer $name drives a port"
    }
    set loads {}
    foreach iterm [$out_net getITerms] {
        if {$iterm eq $out_iterm || [$iterm getSigType] in {POWER GROUND}} continue
        lappend loads $iterm
    }
    $out_iterm disconnect
    $in_iterm disconnect
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $in_net
    }
    return [list $name [$in_net getName] [$out_net getName] $loads]
}

proc undo_bypass {bypass} {
    lassign $bypass name in_name out_name loads
    set block [ord::get_db_block]
    set inst [find_inst $name]
    set in_net [$block findNet $in_name]
    set out_net [$block findNet $out_name]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $out_net
    }
    [$inst findITerm A] connect $in_net
    [$inst findITerm Y] connect $out_net
}

# Removes a buffer for good: it is taken out of its chain now and destroyed by
# destroy_bypassed once the timer is no longer asked (a destroyed instance
# left the timer's graph with a dead pin). Returns the net that takes its loads.
set bypassed {}
proc do_remove {name} {
    set bypass [do_bypass $name]
    lappend ::bypassed $bypass
    return [lindex $bypass 1]
}

proc destroy_bypassed {} {
    set block [ord::get_db_block]
    foreach bypass $::bypassed {
        lassign $bypass name in_name out_name
        odb::dbInst_destroy [find_inst $name]
        set net [$block findNet $out_name]
        if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
    }
    set count [llength $::bypassed]
    set ::bypassed {}
    return $count
}

# Inserts a buffer ahead of one load pin, at a location (um); returns its name
proc do_insert {load_pin master_name x y name} {
    set block [ord::get_db_block]
    set load [$block findITerm $load_pin]
    if {$load eq "NULL"} {
        error "no pin $load_pin"
    }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no cell $master_name"
    }
    if {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
        error "$name is taken"
    }
    set net [$load getNet]
    set inst [odb::dbInst_create $block $master $name]
    set dbu [$block getDbUnitsPerMicron]
    $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block ${name}_net]
    $load disconnect
    $load connect $new_net
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $new_net
    return $name
}

# One spare buffer, made once, is put ahead of an input pin for each trial and
# taken out again; it stays unconnected afterwards and is never written
set trial_inst ""
proc trial_attach {load_pin master_name x y} {
    set block [ord::get_db_block]
    if {$::trial_inst eq ""} {
        set ::trial_inst [do_insert $load_pin $master_name $x $y eco_budget_trial]
        return $::trial_inst
    }
    set inst [find_inst $::trial_inst]
    do_resize $::trial_inst $master_name
    set dbu [$block getDbUnitsPerMicron]
    $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    set load [$block findITerm $load_pin]
    set net [$load getNet]
    set trial_net [$block findNet ${::trial_inst}_net]
    $load disconnect
    $load connect $trial_net
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $trial_net
    return $::trial_inst
}

proc trial_detach {} {
    set inst [find_inst $::trial_inst]
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] eq $inst || [$iterm getSigType] in {POWER GROUND}} continue
        lappend loads $iterm
    }
    [$inst findITerm A] disconnect
    [$inst findITerm Y] disconnect
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $in_net
    }
}

# Location (um) of a pin's instance terminal
proc pin_location {pin_name} {
    set iterm [[ord::get_db_block] findITerm $pin_name]
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        error "$pin_name has no shape"
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Where a buffer ahead of a block's pin goes (um): 1.5 um outside the block's
# edge nearest the pin, in the rows beside it
proc insert_location {pin_name} {
    lassign [pin_location $pin_name] px py
    set iterm [[ord::get_db_block] findITerm $pin_name]
    set box [[$iterm getInst] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x0 [expr {double([$box xMin]) / $dbu}]
    set y0 [expr {double([$box yMin]) / $dbu}]
    set x1 [expr {double([$box xMax]) / $dbu}]
    set y1 [expr {double([$box yMax]) / $dbu}]
    set edges [list [list [expr {abs($px - $x0)}] [expr {$x0 - 1.5}] $py] \
                    [list [expr {abs($x1 - $px)}] [expr {$x1 + 1.5}] $py] \
                    [list [expr {abs($py - $y0)}] $px [expr {$y0 - 1.5}]] \
                    [list [expr {abs($y1 - $py)}] $px [expr {$y1 + 1.5}]]]
    return [lrange [lindex [lsort -real -index 0 $edges] 0] 1 2]
}

# ---------------------------------------------------------------------------
# One pin: the state, its score, and the search
# ---------------------------------------------------------------------------

# Margins after the changes so far: the start's flat margins plus the change
# in this session's measures
proc pin_state {key pin_name direction chain base} {
    global margins guard
    set iterm [[ord::get_db_block] findITerm $pin_name]
    estimate_nets [chain_nets $iterm $chain $direction]
    set now [pin_measures $pin_name]
    set entry [dict get $margins $key]
    set state {}
    if {[dict exists $entry top]} {
        lassign [dict get $entry top] margin needed
        if {$direction eq "input"} {
            set delta [expr {[dict get $base late] - [dict get $now late]}]
        } else {
            set delta [expr {[dict get $now required] - [dict get $base required]}]
        }
        dict set state top [expr {$margin + $delta}]
        dict set state top_short [expr {$needed + $guard(top) - ($margin + $delta)}]
    }
    if {[dict exists $entry hold]} {
        lassign [dict get $entry hold] margin needed
        set delta [expr {[dict get $now early] - [dict get $base early]}]
        dict set state hold [expr {$margin + $delta}]
        dict set state hold_short [expr {$needed + $guard(hold) - ($margin + $delta)}]
    }
    if {$direction eq "output"} {
        dict set state end_hold [end_hold_slack $iterm $chain]
    }
    return $state
}

# The larger shortfall of the two sides (ps; at most 0 when both are met);
# an output chain whose end loses hold below the flow's margin scores 1e6
proc pin_score {state direction start_end_hold} {
    set score -1e9
    foreach side {top hold} {
        if {[dict exists $state ${side}_short]} {
            set score [expr {max($score, [dict get $state ${side}_short])}]
        }
    }
    if {$direction eq "output"} {
        set floor [expr {min($start_end_hold, $::env(HOLD_SLACK_MARGIN))}]
        if {[dict get $state end_hold] < $floor} {
            return 1e6
        }
    }
    return $score
}

proc state_text {state} {
    set parts {}
    foreach key {top hold end_hold} {
        if {[dict exists $state $key]} {
            lappend parts [format "%s %.1f" $key [dict get $state $key]]
        }
    }
    return [join $parts ", "]
}

set plan {}
set report {}
proc search_pin {key} {
    global margins buffer_masters plan report inserted step
    lassign [split $key /] copy pin
    set pin_name $copy/$pin
    set direction [dict get $margins $key direction]
    set iterm [[ord::get_db_block] findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "no pin $pin_name"
    }
    set chain [expr {$direction eq "input" ? [input_chain $iterm] : [output_chain $iterm]}]
    set from_port [expr {$direction eq "input" && [chain_from_port $chain $iterm]}]
    # The chain's nets are estimated from here on, so that every measure of
    # this pin uses the same estimate
    estimate_nets [chain_nets $iterm $chain $direction]
    set base [pin_measures $pin_name]
    set state [pin_state $key $pin_name $direction $chain $base]
    set start_end_hold [expr {$direction eq "output" ? [dict get $state end_hold] : 0}]
    set score [pin_score $state $direction $start_end_hold]
    set start_text [state_text $state]
    puts [format "ECO pin %s (%s): chain %s%s; start %s, shortfall %.1f ps" $pin_name $direction \
        [expr {[llength $chain] ? [join $chain " "] : "none"}] [expr {$from_port ? " from a port" : ""}] \
        $start_text $score]
    set changes 0
    set pin_plan {}
    while {$score > 0 && $changes < $::env(ECO_MAX_CHANGES)} {
        set best {}
        set best_score $score
        # Resize each buffer of the chain
        foreach name $chain {
            set inst [[ord::get_db_block] findInst $name]
            set original [[$inst getMaster] getName]
            foreach master $buffer_masters {
                if {$master eq $original} continue
                do_resize $name $master
                set trial [pin_score [pin_state $key $pin_name $direction $chain $base] $direction $start_end_hold]
                if {$trial < $best_score - 0.5} {
                    set best [list resize $name $master]
                    set best_score $trial
                }
            }
            do_resize $name $original
        }
        # Take out a buffer that is no port's buffer
        set removable {}
        foreach name $chain {
            set inst [find_inst $name]
            if {![llength [[[$inst findITerm A] getNet] getBTerms]] && ![llength [[[$inst findITerm Y] getNet] getBTerms]]} {
                lappend removable $name
            }
        }
        foreach name $removable {
            set index [lsearch -exact $chain $name]
            set trial_chain [lreplace $chain $index $index]
            set bypass [do_bypass $name]
            set trial [pin_score [pin_state $key $pin_name $direction $trial_chain $base] $direction $start_end_hold]
            if {$trial < $best_score - 0.5} {
                set best [list remove $name]
                set best_score $trial
            }
            # With the buffer that now drives the joined net resized too: the
            # chain's next buffer towards the port (input) or the one before
            # it (output)
            set up [expr {$direction eq "input" ? $index + 1 : $index - 1}]
            if {$up >= 0 && $up < [llength $chain]} {
                set up_name [lindex $chain $up]
                set up_master [[[find_inst $up_name] getMaster] getName]
                foreach master $buffer_masters {
                    if {$master eq $up_master} continue
                    do_resize $up_name $master
                    set trial [pin_score [pin_state $key $pin_name $direction $trial_chain $base] $direction \
                        $start_end_hold]
                    if {$trial < $best_score - 0.5} {
                        set best [list remove_resize $name $up_name $master]
                        set best_score $trial
                    }
                }
                do_resize $up_name $up_master
            }
            undo_bypass $bypass
        }
        # Nets joined and split again keep their estimates only once estimated again
        estimate_nets [chain_nets $iterm $chain $direction]
        # A buffer ahead of an input pin, in its place
        if {$direction eq "input"} {
            lassign [insert_location $pin_name] px py
            foreach master $buffer_masters {
                set new [trial_attach $pin_name $master $px $py]
                set trial_chain [linsert $chain 0 $new]
                set trial [pin_score [pin_state $key $pin_name $direction $trial_chain $base] $direction \
                    $start_end_hold]
                if {$trial < $best_score - 0.5} {
                    set best [list insert $pin_name $master]
                    set best_score $trial
                }
                # With a buffer of the chain resized too: a delay at the pin
                # that the slow corner can only afford once the chain is
                # faster there
                if {[dict exists $state hold]} {
                    foreach name $chain {
                        set original [[[find_inst $name] getMaster] getName]
                        foreach other $buffer_masters {
                            if {$other eq $original} continue
                            do_resize $name $other
                            set trial [pin_score [pin_state $key $pin_name $direction $trial_chain $base] \
                                $direction $start_end_hold]
                            if {$trial < $best_score - 0.5} {
                                set best [list insert_resize $pin_name $master $name $other]
                                set best_score $trial
                            }
                        }
                        do_resize $name $original
                    }
                }
                trial_detach
                estimate_nets [list [$iterm getNet]]
            }
        }
        if {![llength $best]} break
        # Make the best change for good
        switch [lindex $best 0] {
            resize {
                lassign $best - name master
                do_resize $name $master
                lappend pin_plan [list resize $name $master]
            }
            remove {
                lassign $best - name
                do_remove $name
                set chain [lsearch -all -inline -not -exact $chain $name]
                lappend pin_plan [list remove $name]
            }
            remove_resize {
                lassign $best - name up_name master
                do_remove $name
                set chain [lsearch -all -inline -not -exact $chain $name]
                do_resize $up_name $master
                lappend pin_plan [list remove $name] [list resize $up_name $master]
            }
            insert {
                lassign $best - load master
                lassign [insert_location $load] px py
                set name ${::insert_prefix}_[incr inserted]
                set new [do_insert $load $master $px $py $name]
                set chain [linsert $chain 0 $new]
                lappend pin_plan [list insert $load $master $name]
            }
            insert_resize {
                lassign $best - load master other_name other_master
                lassign [insert_location $load] px py
                set name ${::insert_prefix}_[incr inserted]
                set new [do_insert $load $master $px $py $name]
                set chain [linsert $chain 0 $new]
                do_resize $other_name $other_master
                lappend pin_plan [list insert $load $master $name] [list resize $other_name $other_master]
            }
        }
        set state [pin_state $key $pin_name $direction $chain $base]
        set score [pin_score $state $direction $start_end_hold]
        incr changes
        puts [format "ECO pin %s: %s; now %s, shortfall %.1f ps" $pin_name $best [state_text $state] $score]
    }
    lappend plan {*}$pin_plan
    lappend report [list $pin_name $direction $start_text [state_text $state] $score [llength $pin_plan]]
}

# ---------------------------------------------------------------------------
# choose: the plan
# ---------------------------------------------------------------------------

if {$step eq "choose"} {
    foreach key $targets {
        search_pin $key
    }
    set handle [open $::env(ECO_PLAN).new w]
    puts $handle "# Changes of the pin-budget ECO, in the order made, written by flow/vcor_top/eco_budgets.tcl"
    puts $handle "# from the flat margins of $::env(ECO_MARGINS)"
    foreach change $plan {
        puts $handle $change
    }
    close $handle
    file rename -force $::env(ECO_PLAN).new $::env(ECO_PLAN)
    set handle [open $report_dir/7_eco_choose.txt w]
    foreach entry $report {
        lassign $entry pin direction before after score count
        puts $handle [format "%s\t%s\tbefore: %s\tafter: %s\tshortfall %.1f\tchanges %d" $pin $direction $before \
            $after $score $count]
    }
    close $handle
    puts "ECO plan: [llength $plan] changes for [llength $targets] pins in $::env(ECO_PLAN)"
    exit
}

# ---------------------------------------------------------------------------
# apply: the planned changes, then placement, routing and fill
# ---------------------------------------------------------------------------

# The incremental global router follows the changes from here
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

set handle [open $::env(ECO_PLAN)]
set plan_lines [split [read $handle] "\n"]
close $handle
set counts {resize 0 remove 0 insert 0}
foreach line $plan_lines {
    if {[string trim $line] eq "" || [string match "#*" $line]} continue
    switch [lindex $line 0] {
        resize {
            lassign $line - name master
            do_resize $name $master
            note_changed_inst $name
        }
        remove {
            lassign $line - name
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "plan: no instance $name"
            }
            set net_name [do_remove $name]
            lappend removed_names $name
            # The net that took the buffer's loads is routed again
            if {[lsearch -exact $changed_nets $net_name] < 0} {
                lappend changed_nets $net_name
            }
        }
        insert {
            lassign $line - load master name
            lassign [insert_location $load] px py
            set new [do_insert $load $master $px $py $name]
            note_changed_inst $new
        }
        default {
            error "plan: cannot read '$line'"
        }
    }
    dict incr counts [lindex $line 0]
}
puts "ECO applied: [dict get $counts resize] resized, [dict get $counts remove] removed, [dict get $counts insert] inserted"

# No timing is read here. Read with the incremental global router started,
# this step's estimate of the same changes differed from the choose step's by
# up to 165 ps on run v2 (the cause was not found), so the choose step's report
# (7_eco_choose.txt) gives the planned margins, and the flat timing of the
# routed result the measured ones.
puts "ECO removed buffers destroyed: [destroy_bypassed]"

# Legalize the new and resized cells alone, with every other cell locked.
# Fill is taken out everywhere and put back after routing, so that the router
# sees the cells as the flow's router did (with fill in place, it read the
# clock root's double spacing against the fill cells' supply pins as 15
# spacing markers in a trial on the partition)
set fill_masters $::env(FILL_CELLS)
set moving {}
foreach name $changed_insts {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    lappend moving $inst
}
set fill_removed 0
foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} {
        incr fill_removed
    }
}
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[lsearch -exact $changed_insts [$inst getName]] >= 0} {
        if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
            $inst setPlacementStatus PLACED
        }
        continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "ECO legalization: [llength $moving] new or resized cells, [llength $locked] locked, $fill_removed fill cells taken out"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $moving {
    note_nets_of $inst
}

# Wires of every net whose pins changed or moved are destroyed and routed again
set rerouted 0
foreach net_name $changed_nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "ECO routing: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/7_eco_congestion.rpt
# The clock tree's nets carry the tree's non-default rule (double spacing).
# Read again from the database, the router finds that rule broken against
# the supply rails where the flow's router had finished clean (15 markers on
# the untouched clock root in a trial on the partition) and spends every
# iteration moving clock wires. No clock net changes here, so the rule is
# taken off the nets for this route and put back after it.
set ndr_nets {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        lappend ndr_nets [list $net $rule]
        $net setNonDefaultRule NULL
    }
}
puts "ECO routing: non-default rule taken off [llength $ndr_nets] clock nets for the route"

# The router can stop on a pin that it finds no access point for (DRT-1231),
# on a net that the ECO did not touch, whose old wires block the access: that
# net's wires are destroyed too, and the router runs again
set route_attempts 0
while {1} {
    incr route_attempts
    set status [catch {
        detailed_route -output_drc $report_dir/7_eco_drc.rpt \
            -output_maze $build_dir/7_eco_maze.log \
            -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
            -verbose 1
    } message]
    if {!$status} break
    if {$route_attempts >= 4 || ![regexp {DRT-1231} $message]} {
        error "detailed route: $message"
    }
    set log [open $::env(ECO_LOG)]
    set text [read $log]
    close $log
    set cleared 0
    foreach {- pin_name} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
        set iterm [$block findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
            lappend changed_nets [$net getName]
            puts "ECO routing: wires of [$net getName] destroyed, its pin $pin_name had no access point"
        }
    }
    if {!$cleared} {
        error "detailed route: $message, and no wire to destroy"
    }
}
set changed_nets [lsort -unique $changed_nets]
set rerouted [llength $changed_nets]
foreach entry $ndr_nets {
    lassign $entry net rule
    $net setNonDefaultRule $rule
}
set markers 0
if {[file exists $report_dir/7_eco_drc.rpt]} {
    set handle [open $report_dir/7_eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}

# Fill in the gaps again, then the final database and its views
filler_placement $fill_masters
check_placement -verbose -report_file_name $report_dir/7_eco_placement.rpt
global_connect

set out [open $report_dir/7_eco.txt w]
puts $out "eco_resized [dict get $counts resize]"
puts $out "eco_removed [dict get $counts remove]"
puts $out "eco_inserted [dict get $counts insert]"
puts $out "eco_fill_taken_out $fill_removed"
puts $out "eco_nets_rerouted $rerouted"
puts $out "eco_route_attempts $route_attempts"
puts $out "router_markers $markers"
close $out
puts "ECO router markers: $markers"

write_db $build_dir/$::env(ECO_NAME).odb
write_def $build_dir/$::env(ECO_NAME).def
set physical {}
foreach master [concat $::env(FILL_CELLS) $::env(TAP_CELL)] {
    lappend physical $master
}
write_verilog -remove_cells $physical $build_dir/$::env(ECO_NAME).v

# Extraction as the final stage makes it (the database is written first,
# since extraction drops the router's patches)
set tech [ord::get_db_tech]
foreach {layer ohms} $::env(CUT_RESISTANCE) {
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer ne "NULL"} {
        $tech_layer setResistance $ohms
    }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/$::env(ECO_NAME).spef
