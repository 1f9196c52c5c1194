# ======================================================================
# cts.tcl    clock trees, macro clocks and timing repair
# ======================================================================

source [file join [file dirname [info script]] settings.tcl]

load_corner_libraries
read_stage place_detail
set ::flow_scan_en_free 1
read_sdc $sdc_func
set_layer_parasitics
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------
# The tree builder would give the macros a tree of their own, clocked
# well ahead of the registers. Their clock pins leave the net here and
# join a leaf of the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm $macro_clock_pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    dict set macro_clocks [$inst getName] [$net getName]
    $iterm disconnect
}
puts "cts: [dict size $macro_clocks] macro clock pins held off the tree"

# ----------------------------------------------------------------------
# Trunk of clk_core
# ----------------------------------------------------------------------
# The clock pins sit on the north edge. One buffer at the centre of the
# core takes every sink of clk_core, so the tree spreads from the middle
# of the registers rather than from the edge.
set core_box   [$block getCoreArea]
set trunk      [odb::dbInst_create $block [[ord::get_db] findMaster $clock_trunk_buffer] clock_trunk_buffer]
set trunk_net  [odb::dbNet_create $block clock_trunk_net]
set pin_net    [[$block findBTerm clk_core] getNet]
$trunk_net setSigType CLOCK
foreach iterm [$pin_net getITerms] {
    $iterm disconnect
    $iterm connect $trunk_net
}
[$trunk findITerm A] connect $pin_net
[$trunk findITerm Y] connect $trunk_net
$trunk setLocation [expr {([$core_box xMin] + [$core_box xMax]) / 2}] \
                   [expr {([$core_box yMin] + [$core_box yMax]) / 2}]
$trunk setPlacementStatus PLACED
detailed_placement

# ----------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------
# Options of the tool beyond OpenROAD's come from the hooks in FLOW_HOOKS.
set cts_options {}
foreach hook [lsort [glob -nocomplain -directory $::env(FLOW_HOOKS) cts_*.tcl]] {
    source $hook
}

estimate_parasitics -placement
clock_tree_synthesis \
    -root_buf $cts_root_buffer \
    -buf_list $cts_buffers \
    -no_inverters \
    -max_skew $cts_max_skew \
    {*}$cts_options

# ----------------------------------------------------------------------
# Macro clock pins onto the register tree
# ----------------------------------------------------------------------
# A leaf is a tree buffer that drives register clock pins and reaches
# the macro's own clock net through buffers alone, so it carries the
# same clock. Each macro takes the nearest free leaf, but not its output:
# a buffer of its own sits beside the leaf and drives the macro's clock
# pin alone. The leaf's registers then keep the
# slew that the tree builder gave them (hanging a macro 30 to 65 um away
# on the leaf itself raised their slew to 72.7 ps at TT, over the 60 ps
# limit).
proc center_of {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc root_net_of {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            return [$net getName]
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# The macros need 50 ps of hold on every input at every corner. Their
# buffer hangs one tree stage above the leaf, so they are clocked some
# 40 ps (SS) ahead of the registers that write them: hold then needs
# fewer delay cells on the write data and addresses, and setup on the
# macro inputs, which had 100 ps to spare, pays for it.
proc earlier_net {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[string match BUF* [[$driver getMaster] getName]]} {
            return [[$driver findITerm A] getNet]
        }
    }
    return $net
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} { incr sinks }
    }
    if {$sinks == 0} continue
    lappend leaves [list $inst [root_net_of [[$inst findITerm A] getNet]] {*}[center_of [$inst getBBox]]]
}

set macro_buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set used {}
dict for {name clock_net} $macro_clocks {
    set iterm [[$block findInst $name] findITerm $macro_clock_pin]
    lassign [center_of [$iterm getBBox]] pin_x pin_y
    set best ""
    set best_distance 1e18
    foreach leaf $leaves {
        lassign $leaf leaf_inst root x y
        if {$root ne $clock_net || [dict exists $used [$leaf_inst getName]]} continue
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $leaf_inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        puts "cts: no leaf of $clock_net for $name, the pin goes back to the root"
        $iterm connect [$block findNet $clock_net]
        continue
    }
    dict set used [$best getName] 1
    set index [dict size $used]
    set buffer [odb::dbInst_create $block $macro_buffer_master "macro_clock_buffer_$index"]
    set net [odb::dbNet_create $block "macro_clock_net_$index"]
    $net setSigType CLOCK
    lassign [$best getLocation] leaf_x leaf_y
    $buffer setLocation $leaf_x $leaf_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [earlier_net [[$best findITerm A] getNet]]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    puts [format "cts: %s on its own buffer beside %s, %.1f um away" $name [$best getName] \
              [expr {$best_distance / $dbu}]]
}

# ----------------------------------------------------------------------
# Scan chains along the leaves
# ----------------------------------------------------------------------
source [file join $flow_dir scan_chains.tcl]

# ----------------------------------------------------------------------
# Port budgets after the tree
# ----------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement
report_clock_skew -setup

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------
estimate_parasitics -placement
stage_record cts
write_stage cts 1
