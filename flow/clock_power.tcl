# ======================================================================
# clock_power.tcl    clock group power at TT on the sign-off's activity
# ======================================================================
# Compares clock trees before sign-off. CLOCK_STAGE names the stage;
# CLOCK_SPEF, if set, gives its extracted parasitics, else the placement
# estimate serves. CLOCK_ACTIVITY is activity/activity.tcl of an earlier
# sign-off run of the same netlist: it gives each pin of that layout its
# simulated toggle density and duty by name. Pins that the layout under
# test does not share with that one (new tree buffers, gate copies) get
# none from it, so every clock gate takes the GCLK activity of the gate
# of that run that shares its enable net, and every buffer below a gate
# takes its gate's. The ungated tree runs at the clock's own rate.


source [file join [file dirname [info script]] settings.tcl]

foreach lib [string map {_SS_ _TT_} $slow_libs] { read_liberty $lib }
read_stage $::env(CLOCK_STAGE)
set ::clock_tree_built 1
read_sdc $sdc_func
set_layer_parasitics
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
} else {
    estimate_parasitics -placement
}
set block [ord::get_db_block]

# The activity file sets densities per second through two setters; here
# they become activities per clk_core period.
set period_s [expr {[get_property [get_clocks clk_core] period] * 1e-12}]
namespace eval ::so {}
namespace eval ::sta {}
proc ::sta::set_power_pin_activity {pin density duty} {
    set_power_activity -pins $pin -activity [expr {$density * $::period_s}] -duty $duty
}
proc ::sta::set_power_input_port_activity {port density duty} {
    set_power_activity -input_ports $port -activity [expr {$density * $::period_s}] -duty $duty
}
if {![file exists $::env(CLOCK_ACTIVITY)]} {
    error "clock_power: no activity file $::env(CLOCK_ACTIVITY)"
}
source $::env(CLOCK_ACTIVITY)

# Gate output activity by enable net
set enable_activity {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set key "[string map {\\ {}} [$inst getName]].GCLK"
    if {[info exists ::so::activity($key)]} {
        dict set enable_activity [[[$inst findITerm ENA] getNet] getName] $::so::activity($key)
    }
}

proc pin_of {inst term} {
    get_pins -quiet "[string map {[ \\[ ] \\]} [string map {\\ {}} [$inst getName]]]/$term"
}

proc mark_below {net activity} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [pin_of $inst [[$iterm getMTerm] getName]]
        if {$pin ne ""} { ::sta::set_power_pin_activity $pin {*}$activity }
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set pin [pin_of $inst Y]
            if {$pin ne ""} { ::sta::set_power_pin_activity $pin {*}$activity }
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} { mark_below $out $activity }
        }
    }
}

set gates 0
set missing 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    incr gates
    set enable [[[$inst findITerm ENA] getNet] getName]
    if {![dict exists $enable_activity $enable]} {
        incr missing
        continue
    }
    set activity [dict get $enable_activity $enable]
    ::sta::set_power_pin_activity [pin_of $inst GCLK] {*}$activity
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} { mark_below $net $activity }
}
if {$missing > 0} {
    error "clock_power: $missing of $gates clock gates share no enable net with a gate of the activity file"
}
puts "clock_power: $gates clock gates annotated from their enable nets"
report_power -digits 5
