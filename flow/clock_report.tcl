# ======================================================================
# clock_report.tcl    clk_core latency by part of the tree
# ======================================================================
# CLOCK_STAGE names the stage; its extracted parasitics are read where
# the stage wrote them (CLOCK_SPEF), else the placement estimate serves.
# One corner, SS, as sign-off reads latency.

source [file join [file dirname [info script]] settings.tcl]

load_libraries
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

# Rising arrival of clk_core at a pin, midway between early and late.
# With one corner loaded, the pin's arrival properties are the early and
# late arrivals that report_arrival prints, read without a report each.
proc arrival {pin} {
    set object [get_pins [string map {[ \\[ ] \\]} [string map {\\ {}} $pin]]]
    set early [get_property $object arrival_min_rise]
    set late  [get_property $object arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "clock_report: no clk_core arrival at $pin"
    }
    return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
    if {[llength $values] == 0} { return 0.0 }
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# ----------------------------------------------------------------------
# Registers behind each gate, through buffers
# ----------------------------------------------------------------------
# The parts are averaged over the registers behind gates, so that they
# add up to those registers' mean latency.
proc sinks_behind {net} {
    set found {}
    set front [list $net]
    while {[llength $front] > 0} {
        set next {}
        foreach current $front {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[string match BUF* [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm Y] getNet]
                } else {
                    lappend found $iterm
                }
            }
        }
        set front $next
    }
    return $found
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set behind_gate [dict create]
set gate_in    {}
set gate_delay {}
set gate_out   {}
set gated      {}
set gate_count 0
set gate_copies 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    incr gate_count
    if {![string match u_* [$inst getName]] && ![string match g_* [$inst getName]]
        && ![string match clockgate* [$inst getName]]} { incr gate_copies }
    set clock_in  [arrival "[$inst getName]/CLK"]
    set clock_out [arrival "[$inst getName]/GCLK"]
    foreach iterm [sinks_behind [[$inst findITerm GCLK] getNet]] {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
        set register [arrival [pin_name $iterm]]
        lappend gate_in    $clock_in
        lappend gate_delay [expr {$clock_out - $clock_in}]
        lappend gate_out   [expr {$register - $clock_out}]
        lappend gated $register
        dict set behind_gate [string map {\\ {}} [pin_name $iterm]] 1
    }
}

# ----------------------------------------------------------------------
# Every register and macro
# ----------------------------------------------------------------------
set all_registers {}
set free_registers {}
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    if {[string match fakeram* [get_property $cell ref_name]]} continue
    set value [arrival $name]
    lappend all_registers $value
    if {![dict exists $behind_gate [string map {\\ {}} $name]]} {
        lappend free_registers $value
    }
}

set macro_pins {}
set macro_buffers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin "[$inst getName]/$macro_clock_pin"
    lappend macro_pins [arrival $pin]
    set net [[$inst findITerm $macro_clock_pin] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            lappend macro_buffers [expr {[arrival $pin] - [arrival "[$driver getName]/A"]}]
        }
    }
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------
set sorted [lsort -real $all_registers]
puts [format "registers                %6d" [llength $all_registers]]
puts [format "registers_behind_gates   %6d" [llength $gated]]
puts [format "clock_gates              %6d" $gate_count]
puts [format "clock_gate_copies        %6d" $gate_copies]
puts [format "latency_mean_ps          %6.1f" [mean $all_registers]]
puts [format "latency_min_ps           %6.1f" [lindex $sorted 0]]
puts [format "latency_max_ps           %6.1f" [lindex $sorted end]]
puts [format "skew_ps                  %6.1f" [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
puts [format "root_to_gates_ps         %6.1f" [mean $gate_in]]
puts [format "gates_ps                 %6.1f" [mean $gate_delay]]
puts [format "gates_to_registers_ps    %6.1f" [mean $gate_out]]
puts [format "root_to_free_registers_ps %5.1f" [mean $free_registers]]
puts [format "macro_clock_pins_ps      %6.1f" [mean $macro_pins]]
puts [format "macro_buffers_ps         %6.1f" [mean $macro_buffers]]
