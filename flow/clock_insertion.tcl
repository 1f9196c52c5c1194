# ======================================================================
# clock_insertion.tcl    insertion delay of each clock pin at one corner
# ======================================================================
# CLOCK_CORNER is SS, TT or FF. One corner is loaded, as in the views,
# with the ECO database and the final parasitics. The reference register
# of each clock is the one nearest its mean unless CLOCK_REFERENCES names
# it (clock and pin pairs), so that every corner can use one register.

source [file join [file dirname [info script]] settings.tcl]

set corner $::env(CLOCK_CORNER)
foreach lib $slow_libs {
    read_liberty [string map [list _SS_ _${corner}_] $lib]
}
read_stage eco
set ::clock_tree_built 1
read_sdc $sdc_func
set_layer_parasitics
read_spef $final_dir/$design.spef

proc arrival_range {pin clock} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text all early late]} {
        error "clock_insertion: no rising arrival of $clock at $pin"
    }
    list $early $late
}

# ----------------------------------------------------------------------
# Mean over the registers and the reference register
# ----------------------------------------------------------------------
foreach clock {clk_core clk_ingress} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        lassign [arrival_range [get_full_name $pin] $clock] early late
        set sum [expr {$sum + ($early + $late) / 2.0}]
        incr count
    }
    if {[info exists ::env(CLOCK_REFERENCES)] && [dict exists $::env(CLOCK_REFERENCES) $clock]} {
        set reference [get_pins [string map {[ \\[ ] \\]} [dict get $::env(CLOCK_REFERENCES) $clock]]]
    } else {
        set reference [lindex [at_mean_arrival $clock] 3]
    }
    lassign [arrival_range $reference $clock] early late
    puts [format "insertion %-11s %s %7.1f ps over %5d registers, reference %s early %.1f late %.1f" \
              $clock $corner [expr {$sum / $count}] $count [get_full_name $reference] $early $late]
}
