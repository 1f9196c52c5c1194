# ======================================================================
# cell_list.tcl    instances of one stage by kind
# ======================================================================
# CELL_STAGE names the stage and CELL_OUT the list to write: one line an
# instance with its master, area and kind.

source [file join [file dirname [info script]] settings.tcl]

read_stage $::env(CELL_STAGE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Kind by name
# ----------------------------------------------------------------------
# The layout commands name the cells that they add by a fixed prefix.
# Hold buffers are told apart later by what they feed.
set kinds {
    clkbuf_*             clock_tree
    macro_clock_buffer_* clock_tree
    clock_trunk*         clock_tree
    scan_en_tree_*       scan_en_tree
    input*               port_buffer
    output*              port_buffer
    TAP_*                tap
    PHY_EDGE_*           tap
    tie*                 tie
    rebuffer*            placement_repair
    load_slew*           design_repair
    max_length*          design_repair
    max_cap*             design_repair
    wire*                design_repair
    split*               setup_repair
    remap*               setup_repair
    clone*               setup_repair
    hold*                hold_repair
}

proc kind_of {name master} {
    if {[string match TIE* $master]} { return tie }
    if {[string match ICG* $master] && [string match clone* $name]} { return clock_tree }
    foreach {pattern kind} $::kinds {
        if {[string match $pattern $name]} { return $kind }
    }
    return synthesis
}

# ----------------------------------------------------------------------
# Hold buffers by what they feed
# ----------------------------------------------------------------------
# A chain of hold buffers is followed to the pins that it ends on: a scan
# input is a shift path, a macro pin the macro's data or address, any
# other pin a functional path.
proc hold_target {inst} {
    set seen {}
    set front [list $inst]
    set target functional_hold
    while {[llength $front] > 0} {
        set next {}
        foreach buffer $front {
            set net [[$buffer findITerm Y] getNet]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[string match hold* [$load getName]]} {
                    if {![dict exists $seen [$load getName]]} {
                        dict set seen [$load getName] 1
                        lappend next $load
                    }
                } elseif {[[$load getMaster] isBlock]} {
                    set target macro_hold
                } elseif {[[$iterm getMTerm] getName] eq "SI"} {
                    return shift_hold
                }
            }
        }
        set front $next
    }
    return $target
}

# ----------------------------------------------------------------------
# List
# ----------------------------------------------------------------------
set channel [open $::env(CELL_OUT) w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isBlock]} continue
    set name [$inst getName]
    set kind [kind_of $name [$master getName]]
    if {$kind eq "hold_repair"} { set kind [hold_target $inst] }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    puts $channel [format "%s %s %.4f %s" $name [$master getName] $area $kind]
}
close $channel
