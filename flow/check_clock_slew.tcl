# ======================================================================
# check_clock_slew.tcl    clock slew at every clock pin at TT
# ======================================================================
# The sign-off judges clock slew at TT against 60 ps. The balance steps
# judge a cell's output slew at SS only where they resize it, so a gate
# that no step resized went unseen: run 14 failed at 87.7 ps on the seven
# registers of one widely spread gate. This check reads the ECO database
# with the TT libraries, the functional constraints and the flow's
# extracted parasitics, and takes the largest slew at the clock pin of
# every register, macro and clock gate.
#
# The flow's extraction read that pin at 79.0 ps where sign-off read
# 87.7 (run 14), so the check's limit, clock_slew_limit, keeps about 15%
# in hand. CHECK_BAD=1 first swaps the leaf buffer that drives the most
# register clock pins to BUFx2, which must fail the check.
#
# Prints PASS or FAIL and exits 1 on a failure; a missing pin count, a
# pin without a slew or an empty list is a failure.

source [file join [file dirname [info script]] settings.tcl]

foreach lib $slow_libs {
    set tt_lib [string map {_SS_ _TT_} $lib]
    if {![file exists $tt_lib]} { error "check_clock_slew: no TT library $tt_lib" }
    read_liberty $tt_lib
}
read_stage $::env(CHECK_STAGE)
set ::clock_tree_built 1
read_sdc $sdc_func
set_layer_parasitics
set spef $::env(CHECK_SPEF)
if {![file exists $spef]} { error "check_clock_slew: no parasitics $spef" }
read_spef $spef

set block [ord::get_db_block]

if {[info exists ::env(CHECK_BAD)] && $::env(CHECK_BAD) eq "1"} {
    set worst_buffer ""
    set worst_count 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set count 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} { incr count }
        }
        if {$count > $worst_count} {
            set worst_count $count
            set worst_buffer $inst
        }
    }
    if {$worst_buffer eq ""} { error "check_clock_slew: no leaf buffer to swap" }
    $worst_buffer swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    puts "check_clock_slew: bad input, [$worst_buffer getName] with $worst_count clock pins swapped to BUFx2_ASAP7_75t_L"
}

# Register and macro clock pins, then the clock pins of the gates
set pins [all_registers -edge_triggered -clock_pins]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend pins [get_pins "[string map {[ \\[ ] \\]} [$inst getName]]/CLK"]
    }
}

set count 0
set over 0
set worst 0.0
set worst_pin ""
foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        error "check_clock_slew: no slew at [get_full_name $pin]"
    }
    incr count
    if {$slew > $clock_slew_limit} { incr over }
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
}
if {$count == 0} { error "check_clock_slew: no clock pins" }

set verdict [expr {$over == 0 ? "PASS" : "FAIL"}]
puts [format "%s clock_slew worst %.1f ps at %s, %d of %d clock pins over %.1f ps (TT)" \
          $verdict $worst $worst_pin $over $count $clock_slew_limit]
if {$verdict eq "FAIL"} { exit 1 }
