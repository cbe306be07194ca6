# Clock arrival at the top's port registers, for reading the cause of their
# spread (a report, not a check). Opens SKEW_DB at one corner (SKEW_CORNER)
# with the parasitics of SKEW_SPEF, times it with propagated clocks, and
# prints the clock arrival at every register on a port path (the registers
# that flow/reports.tcl counts) against the mean of all registers and the
# mean of the port registers, the earliest and latest SKEW_COUNT of them,
# and the clock path of the earliest and the latest: every stage with its
# cell, delay, the slew at its input and the Manhattan distance from the
# stage before. Run with: make tcl LEVEL=vcor_top SCRIPT=scripts/port_skew.tcl
# FLOW_CORNERS=slow SKEW_DB=... SKEW_SPEF=... SKEW_CORNER=slow, or make report-port-skew (mk/eco1.mk).
source flow/common.tcl
source flow/reports.tcl
set ::clock_tree_built 1
foreach name {SKEW_DB SKEW_SPEF SKEW_CORNER} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
set count [expr {[info exists ::env(SKEW_COUNT)] ? $::env(SKEW_COUNT) : 8}]
open_stage $::env(SKEW_DB)
set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(SKEW_SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(SKEW_SPEF)
sta::set_path_divider /
set_propagated_clock [all_clocks]

set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set at_ports [port_register_clock_pins]
set all_times {}
set port_entries {}
dict for {clock pins} $latencies {
    dict for {pin corners} $pins {
        set time [expr {[lindex [dict values $corners] 0] * 1e12}]
        lappend all_times $time
        set name [get_full_name $pin]
        if {$name in $at_ports} {
            lappend port_entries [list $name $time]
        }
    }
}
if {![llength $port_entries]} {
    error "no port register has a clock arrival"
}
set mean_all [expr {[tcl::mathop::+ {*}$all_times] / [llength $all_times]}]
set port_times [lmap entry $port_entries {lindex $entry 1}]
set mean_ports [expr {[tcl::mathop::+ {*}$port_times] / [llength $port_times]}]
puts [format "SKEW corner %s: %d registers, mean %.1f ps; %d port registers, mean %.1f ps, from %.1f to %.1f ps" \
    $::env(SKEW_CORNER) [llength $all_times] $mean_all [llength $port_entries] $mean_ports \
    [tcl::mathfunc::min {*}$port_times] [tcl::mathfunc::max {*}$port_times]]
set sorted [lsort -real -index 1 $port_entries]
puts "SKEW earliest port registers (ps from the mean of all registers, of the port registers):"
foreach entry [lrange $sorted 0 [expr {$count - 1}]] {
    lassign $entry name time
    puts [format "  %-60s %7.1f  %+6.1f  %+6.1f" $name $time [expr {$time - $mean_all}] [expr {$time - $mean_ports}]]
}
puts "SKEW latest port registers:"
foreach entry [lrange $sorted end-[expr {$count - 1}] end] {
    lassign $entry name time
    puts [format "  %-60s %7.1f  %+6.1f  %+6.1f" $name $time [expr {$time - $mean_all}] [expr {$time - $mean_ports}]]
}

# The clock path to a register's clock pin, stage by stage, traced back
# through each net's driver to the clock port
proc pin_rise_arrival {name} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        # The clock port: its edge
        return 0.0
    }
    return [get_property $pin arrival_max_rise]
}

proc clock_path {pin_name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set sta_pin [get_pins -quiet $pin_name]
    if {[llength $sta_pin] != 1} {
        error "no pin $pin_name"
    }
    set iterm [sta::sta_to_db_pin [lindex $sta_pin 0]]
    set stages {}
    for {set depth 0} {$depth < 40} {incr depth} {
        lassign [$iterm getAvgXY] ok x y
        lappend stages [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[[$iterm getInst] getMaster] getName] $x $y]
        set net [$iterm getNet]
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            if {[llength [$net getBTerms]]} {
                lappend stages [list [[lindex [$net getBTerms] 0] getName] port "" ""]
            }
            break
        }
        lassign [$driver getAvgXY] ok x y
        lappend stages [list [[$driver getInst] getName]/[[$driver getMTerm] getName] [[[$driver getInst] getMaster] getName] $x $y]
        # Through the driving cell to its clock input
        set input ""
        foreach other [[$driver getInst] getITerms] {
            if {[$other isInputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "CLOCK"} {
                set input $other
            }
        }
        if {$input eq ""} {
            foreach other [[$driver getInst] getITerms] {
                if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
                    set input $other
                    break
                }
            }
        }
        if {$input eq ""} break
        set iterm $input
    }
    set previous ""
    set last_xy ""
    foreach stage [lreverse $stages] {
        lassign $stage name cell x y
        set time [pin_rise_arrival $name]
        set step [expr {$previous eq "" ? 0.0 : $time - $previous}]
        set distance ""
        if {$x ne "" && $last_xy ne ""} {
            set distance [format "%.1f um" [expr {(abs($x - [lindex $last_xy 0]) + abs($y - [lindex $last_xy 1])) / double($dbu)}]]
        }
        if {$x ne ""} {
            set last_xy [list $x $y]
        }
        puts [format "  %-64s %-24s %7.1f %+6.1f %s" $name $cell $time $step $distance]
        set previous $time
    }
}

foreach {label entry} [list earliest [lindex $sorted 0] latest [lindex $sorted end]] {
    puts "SKEW clock path of the $label port register [lindex $entry 0]:"
    if {[catch {clock_path [lindex $entry 0]} message]} {
        puts "  clock path not read: $message"
    }
}
# SKEW_PINS: patterns of further clock pins, comma-separated (? and * match)
foreach pattern [split [expr {[info exists ::env(SKEW_PINS)] ? $::env(SKEW_PINS) : ""}] ,] {
    if {$pattern eq ""} continue
    set pins [get_pins -quiet $pattern]
    if {![llength $pins]} {
        puts "SKEW no clock pin matches $pattern"
        continue
    }
    foreach pin [lrange $pins 0 2] {
        set name [get_full_name $pin]
        puts "SKEW clock path of $name:"
        if {[catch {clock_path $name} message]} {
            puts "  clock path not read: $message"
        }
    }
}
