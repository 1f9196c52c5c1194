# ======================================================================
# clock_tree.tcl    clk_core trunk, taps, trees and macro clocks
# ======================================================================

source [file join [file dirname [info script]] settings.tcl]

load_corner_libraries
read_stage place_detail
set ::flow_scan_en_free 1
read_sdc $sdc_func
set_layer_parasitics
set_dont_use $dont_use
unset_dont_use $clock_gate_sizes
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
puts "clock_tree: [dict size $macro_clocks] macro clock pins held off the tree"

# ----------------------------------------------------------------------
# Logic strips
# ----------------------------------------------------------------------
# The strips are the x ranges between macro columns; only they hold rows.
set core_box [$block getCoreArea]
set columns {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend columns [list [$box xMin] [$box xMax]]
}
set columns [lsort -integer -index 0 $columns]
set strips {}
set left [$core_box xMin]
foreach column $columns {
    lassign $column column_left column_right
    if {$column_left - $left > 5 * $dbu} {
        lappend strips [list $left $column_left]
    }
    set left [expr {max($left, $column_right)}]
}
if {[$core_box xMax] - $left > 5 * $dbu} {
    lappend strips [list $left [$core_box xMax]]
}

proc strip_of {x} {
    set best 0
    set best_distance 1e18
    set index 0
    foreach strip $::strips {
        lassign $strip left right
        set distance [expr {$x < $left ? $left - $x : ($x > $right ? $x - $right : 0)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}

proc into_strip {x} {
    lassign [lindex $::strips [strip_of $x]] left right
    set margin [expr {3 * $::dbu}]
    return [expr {max($left + $margin, min($right - $margin, $x))}]
}

proc center_point {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------
# Sinks and their registers
# ----------------------------------------------------------------------
set pin_net [[$block findBTerm clk_core] getNet]
set sink_registers {}
foreach iterm [$pin_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set loads {}
        foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$load isInputSignal]} { lappend loads $load }
        }
        dict set sink_registers $iterm $loads
    } else {
        dict set sink_registers $iterm [list $iterm]
    }
}

# ----------------------------------------------------------------------
# Tap regions
# ----------------------------------------------------------------------
# Each strip is cut across into bands of equal register counts. A tap
# sits at the centre of each band's registers.
set strip_y {}
dict for {sink loads} $sink_registers {
    foreach load $loads {
        lassign [center_point $load] x y
        dict lappend strip_y [strip_of $x] $y
    }
}

set bands {}
dict for {strip ys} [lsort -stride 2 -integer -index 0 $strip_y] {
    set ys [lsort -integer $ys]
    set count [llength $ys]
    set height [expr {([lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
    set band_count [expr {max(1, round(double($count) / $clock_tap_registers), int(ceil($height / $clock_tap_height)))}]

    # Bands of equal counts can still be taller than clock_tap_height
    # where the registers thin out, so a band is added until none is
    for {set tries 0} {$tries < 8} {incr tries} {
        set bounds {}
        set tallest 0.0
        set low [lindex $ys 0]
        for {set band 1} {$band <= $band_count} {incr band} {
            set index [expr {$band < $band_count ? $band * $count / $band_count : $count - 1}]
            set high [lindex $ys $index]
            if {$band < $band_count} { lappend bounds $high }
            set tallest [expr {max($tallest, ($high - $low) / double($dbu))}]
            set low $high
        }
        if {$tallest <= $clock_tap_height} break
        incr band_count
    }
    dict set bands $strip $bounds
    puts [format "clock_tree: strip %d, %d registers, %d taps" $strip $count $band_count]
}

proc band_of {x y} {
    set strip [strip_of $x]
    set band 0
    foreach bound [dict get $::bands $strip] {
        if {$y >= $bound} { incr band }
    }
    return "$strip.$band"
}

# ----------------------------------------------------------------------
# Sinks to regions, gates copied across regions
# ----------------------------------------------------------------------
# A gate stays whole where its registers share a region, or where the
# others lie within clock_copy_distance of the main group: a copy costs
# a gate and a wire to the tap. Each gate or copy is placed at the
# centre of its registers.
proc centroid {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [center_point $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $iterms]
    list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
}

proc span_of {members} {
    set xs [lsort -integer [lmap member $members { lindex [center_point $member] 0 }]]
    set ys [lsort -integer [lmap member $members { lindex [center_point $member] 1 }]]
    expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($::dbu)}
}

proc split_registers {members} {
    if {[llength $members] <= $::clock_gate_registers
        && ([llength $members] < 2 || [span_of $members] <= $::clock_gate_span)} {
        return [list $members]
    }
    set points [lmap member $members { list $member {*}[center_point $member] }]
    set xs [lsort -integer [lmap point $points { lindex $point 1 }]]
    set ys [lsort -integer [lmap point $points { lindex $point 2 }]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lmap point [lsort -integer -index $axis $points] { lindex $point 0 }]
    set half [expr {[llength $sorted] / 2}]
    concat [split_registers [lrange $sorted 0 [expr {$half - 1}]]] [split_registers [lrange $sorted $half end]]
}

set region_sinks {}
set region_registers {}
set gated_nets {}
set copy_count 0
dict for {sink loads} $sink_registers {
    set inst [$sink getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
        lassign [center_point $sink] x y
        set region [band_of $x $y]
        dict lappend region_sinks $region $sink
        dict lappend region_registers $region $sink
        continue
    }

    set groups {}
    foreach load $loads {
        dict lappend groups [band_of {*}[center_point $load]] $load
    }
    set main ""
    dict for {region members} $groups {
        if {$main eq "" || [llength $members] > [llength [dict get $groups $main]]} { set main $region }
    }
    lassign [centroid [dict get $groups $main]] main_x main_y
    set keep [dict get $groups $main]
    set apart {}
    dict for {region members} $groups {
        if {$region eq $main} continue
        lassign [centroid $members] x y
        if {abs($x - $main_x) + abs($y - $main_y) > $clock_copy_distance * $dbu} {
            dict set apart $region $members
        } else {
            lappend keep {*}$members
        }
    }

    # Groups over clock_gate_registers are halved across their wider side
    set parts {}
    foreach {region members} [list $main $keep {*}$apart] {
        if {[llength $members] > $clock_gate_tree} {
            lappend parts $region $members
            continue
        }
        foreach part [split_registers $members] {
            lappend parts $region $part
        }
    }

    set first 1
    foreach {region members} $parts {
        if {$first} {
            set gate $inst
            set first 0
        } else {
            incr copy_count
            set gate [odb::dbInst_create $block [$inst getMaster] "clock_gate_copy_$copy_count"]
            foreach pin {ENA SE} {
                [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "clock_gate_copy_net_$copy_count"]
            $net setSigType CLOCK
            [$gate findITerm GCLK] connect $net
            foreach member $members {
                $member disconnect
                $member connect $net
            }
        }
        lassign [centroid $members] x y
        $gate setLocation [into_strip $x] $y
        $gate setPlacementStatus PLACED
        if {[llength $members] > $clock_gate_tree} {
            lappend gated_nets [[[$gate findITerm GCLK] getNet] getName]
        }
        dict lappend region_sinks $region [$gate findITerm CLK]
        dict lappend region_registers $region {*}$members
    }
}
puts "clock_tree: $copy_count gate copies, [llength $gated_nets] gates with trees of their own"

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------
set tap_master [[ord::get_db] findMaster $clock_tap_buffer]
set tap_nets {}
set tap_points {}
set index 0
foreach region [lsort -dictionary [dict keys $region_sinks]] {
    lassign [centroid [dict get $region_registers $region]] x y
    set tap [odb::dbInst_create $block $tap_master "clock_tap_$index"]
    set net [odb::dbNet_create $block "clock_tap_net_$index"]
    $net setSigType CLOCK
    [$tap findITerm Y] connect $net
    foreach sink [dict get $region_sinks $region] {
        $sink disconnect
        $sink connect $net
    }
    set x [into_strip $x]
    $tap setLocation $x $y
    $tap setPlacementStatus PLACED
    lappend tap_nets [$net getName]
    lappend tap_points [list $tap $x $y [llength [dict get $region_registers $region]]]
    puts [format "clock_tree: tap %d in region %s at %.1f %.1f, %d sinks, %d registers" $index $region \
              [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
              [llength [dict get $region_sinks $region]] [llength [dict get $region_registers $region]]]
    incr index
}

# ----------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------
# A branch buffer drives the taps of one strip, a centre buffer drives the
# branches and the root below the pin drives the centre, so every tap is
# three trunk stages from the pin. Each buffer sits at the centre of the
# span of what it drives. Groups of equal register counts across strips
# left a tap of the middle strip 105 um across a macro column from its
# branch, and that tap set the latency 53 ps later than branches by strip
# do on the same placement (run 27).
set trunk_master [[ord::get_db] findMaster $clock_trunk_buffer]
set trunk_nets {}

proc registers_of {points} {
    set total 0
    foreach point $points { incr total [lindex $point 3] }
    return $total
}

proc trunk_buffer {name points} {
    set xs [lsort -integer [lmap point $points { lindex $point 1 }]]
    set ys [lsort -integer [lmap point $points { lindex $point 2 }]]
    set x [into_strip [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]]
    set y [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
    set buffer [odb::dbInst_create $::block $::trunk_master $name]
    set net [odb::dbNet_create $::block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach point $points {
        [[lindex $point 0] findITerm A] connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend ::trunk_nets [$net getName]
    list $buffer $x $y [registers_of $points]
}

set strip_groups {}
foreach point $tap_points {
    dict lappend strip_groups [strip_of [lindex $point 1]] $point
}
set groups [dict values $strip_groups]

set branches {}
foreach group $groups {
    lappend branches [trunk_buffer "clock_branch_[llength $branches]" $group]
}
set centre [trunk_buffer clock_centre $branches]

# The root sits at the north edge below the pin
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set root [odb::dbInst_create $block $trunk_master clock_root]
set root_net [odb::dbNet_create $block clock_root_net]
$root_net setSigType CLOCK
[$root findITerm A] connect $pin_net
[$root findITerm Y] connect $root_net
[[lindex $centre 0] findITerm A] connect $root_net
$root setLocation [into_strip [$pin_box xMin]] [expr {[$core_box yMax] - 4 * $dbu}]
$root setPlacementStatus PLACED
lappend trunk_nets [$pin_net getName] [$root_net getName]
puts "clock_tree: [llength $branches] branches, [llength $tap_nets] taps"

# ----------------------------------------------------------------------
# Rule and layers of the trunk
# ----------------------------------------------------------------------
create_ndr -name clock_trunk_rule -width $clock_trunk_width -spacing $clock_trunk_spacing
foreach name $trunk_nets {
    assign_ndr -ndr clock_trunk_rule -net $name
}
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
    -max_slew $cts_max_slew \
    -clk_nets [concat $tap_nets $gated_nets [[[$block findBTerm clk_ingress] getNet] getName]] \
    {*}$cts_options
# ----------------------------------------------------------------------
# Macro clock pins onto the register tree
# ----------------------------------------------------------------------
# A leaf is a tree buffer that drives register clock pins and reaches
# the macro's own clock net through buffers alone, so it carries the
# same clock. Each macro takes the nearest free leaf, but not its output:
# a buffer of its own sits beside the leaf and drives the macro's clock
# pin alone. The leaf's registers then keep the slew that the tree
# builder gave them (hanging a macro 30 to 65 um away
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
# buffer hangs macro_clock_lead tree stages above the leaf's driver, but
# never above a tap, so they are clocked ahead of the registers that
# write them: hold then needs fewer delay cells on the write data and
# addresses, and setup on the macro inputs, which had 100 ps to spare,
# pays for it.
proc earlier_net {net steps} {
    for {set step 0} {$step < $steps} {incr step} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || [string match clock_tap_* [$driver getName]]
            || ![string match BUF* [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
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
        puts "clock_tree: no leaf of $clock_net for $name, the pin goes back to the root"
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
    [$buffer findITerm A] connect [earlier_net [[$best findITerm A] getNet] $macro_clock_lead]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    puts [format "clock_tree: %s on its own buffer beside %s, %.1f um away" $name [$best getName] \
              [expr {$best_distance / $dbu}]]
}

detailed_placement
write_stage clock_tree
