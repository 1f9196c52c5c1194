# ======================================================================
# clock_procs.tcl    clk_core registers and arrivals for balancing
# ======================================================================

proc gate_has_tree {inst} {
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

# Register clock pins behind a net, through buffers and gates; past_trees
# 0 stops at gates with trees of their own.
proc registers_behind {net {past_trees 1}} {
    set found {}
    set front [list $net]
    while {[llength $front] > 0} {
        set next {}
        foreach current $front {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match BUF* $master]} {
                    lappend next [[$inst findITerm Y] getNet]
                } elseif {[string match ICG* $master]} {
                    if {$past_trees || ![gate_has_tree $inst]} { lappend next [[$inst findITerm GCLK] getNet] }
                } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                    lappend found "[$inst getName]/CLK"
                }
            }
        }
        set front $next
    }
    return $found
}

proc sample_of {pins count} {
    set step [expr {max(1, [llength $pins] / $count)}]
    set sample {}
    for {set index 0} {$index < [llength $pins]} {incr index $step} {
        lappend sample [lindex $pins $index]
    }
    return $sample
}

# Mean SS arrival of clk_core, midway between early and late
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
        if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text all early late]} {
            error "clock balance: no clk_core arrival at $pin"
        }
        set sum [expr {$sum + ($early + $late) / 2.0}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Largest SS slew at a clock cell's output, in ps
proc output_slew {inst} {
    set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
    get_property [get_pins "[string map {[ \\[ ] \\]} [$inst getName]]/$pin"] slew_max
}
