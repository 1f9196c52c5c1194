# ======================================================================
# check_route.tcl    routed database against the flow's pass rules
# ======================================================================
# Reads the last stage's database and figures and writes one line a rule
# to CHECK_OUT: the rule, its figure and pass or fail. The Makefile then
# fails on every failing rule that signoff/pending does not list.
# Unconstrained endpoints and constraints that match nothing are left to
# the early sign-off run, which fails on both.

source [file join [file dirname [info script]] settings.tcl]

set stage     $::env(CHECK_STAGE)
set out_file  $::env(CHECK_OUT)
set results   {}

proc record {rule figure pass} {
    lappend ::results [format "%-24s %-14s %s" $rule $figure [expr {$pass ? "pass" : "fail"}]]
}

load_libraries
read_stage $stage

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Macros inside the core, apart, fixed
# ----------------------------------------------------------------------
set core [$block getCoreArea]
set macros {}
set illegal 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        incr illegal
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { incr illegal }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            incr illegal
        }
    }
    lappend macros $inst
}
record illegal_macros $illegal [expr {$illegal == 0 && [llength $macros] == 25}]

# ----------------------------------------------------------------------
# Supply pins on a supply net
# ----------------------------------------------------------------------
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} { incr unconnected }
    }
}
record unconnected_supplies $unconnected [expr {$unconnected == 0}]

# ----------------------------------------------------------------------
# Signal nets without wires
# ----------------------------------------------------------------------
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
record unrouted_nets $unrouted [expr {$unrouted == 0}]

# ----------------------------------------------------------------------
# Router markers and slack from the stage's own figures
# ----------------------------------------------------------------------
set figures {}
set channel [open $build_dir/$stage/$stage.txt]
foreach line [split [read $channel] \n] {
    if {[llength $line] == 2} { dict set figures {*}$line }
}
close $channel
foreach key {router_drc setup_wns_ps hold_wns_ps} {
    if {![dict exists $figures $key] || ![string is double -strict [dict get $figures $key]]} {
        error "check_route: no $key in $build_dir/$stage/$stage.txt"
    }
}
record router_drc   [dict get $figures router_drc]   [expr {[dict get $figures router_drc] == 0}]
record setup_slack  [dict get $figures setup_wns_ps] [expr {[dict get $figures setup_wns_ps] >= 0}]
record hold_slack   [dict get $figures hold_wns_ps]  [expr {[dict get $figures hold_wns_ps] >= 0}]

set channel [open $out_file w]
puts $channel [join $results \n]
close $channel
puts [join $results \n]
