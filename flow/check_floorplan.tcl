# ======================================================================
# check_floorplan.tcl    floorplan and scan targets of a layout
# ======================================================================
# CHECK_DEF names the layout and CHECK_STAGE says which targets apply:
# floorplan (outline, with the utilization reported), placed (halos
# and chains) or routed (as placed, and the routed wiring must be found).
# Pin sides, macro orientation and layers are held at every stage. Exits 1 on
# any failed target.

source [file join [file dirname [info script]] settings.tcl]

foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(CHECK_DEF)
set stage $::env(CHECK_STAGE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc um {value} { expr {double($value) / $::dbu} }

proc judge {name ok detail} {
    puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr ::failures }
}

set core [$block getCoreArea]
set die  [$block getDieArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------
set layer_numbers {M1 1 M2 2 M3 3 M4 4 M5 5 M6 6 M7 7 M8 8 M9 9}
set top_layer [lindex [split $signal_layers -] end]
set top_clock [lindex [split $clock_layers -] end]

# The trunk's rule, from the clock tree on: its width and spacing
# against each layer's own
set rule [$block findNonDefaultRule clock_trunk_rule]
set rule_text "no trunk rule"
set rule_ok [expr {$stage eq "floorplan"}]
if {$rule ne "NULL"} {
    set ruled_nets 0
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] eq $rule} { incr ruled_nets }
    }
    set rule_ok [expr {$ruled_nets > 0}]
    set layers {}
    foreach layer_rule [$rule getLayerRules] {
        set layer [$layer_rule getLayer]
        if {[$layer_rule getSpacing] == 0 && [$layer_rule getWidth] == [$layer getWidth]} continue
        set width_ratio   [expr {double([$layer_rule getWidth]) / [$layer getWidth]}]
        set spacing_ratio [expr {double([$layer_rule getSpacing]) / [$layer getSpacing]}]
        lappend layers [format "%s %.1fW %.1fS" [$layer getName] $width_ratio $spacing_ratio]
        if {$spacing_ratio < 2.0} { set rule_ok 0 }
    }
    if {[llength $layers] == 0} { set rule_ok 0 }
    set rule_text "rule clock_trunk_rule [join $layers {, }] on $ruled_nets nets"
}
judge signal_layers [expr {[dict get $layer_numbers $top_layer] <= 7 && [dict get $layer_numbers $top_clock] <= 7
                           && $rule_ok}] \
    "signal $signal_layers, clock $clock_layers above the leaves, $rule_text"

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------
set ratio [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
judge aspect_ratio [expr {abs($ratio - $aspect_ratio) < 0.02}] [format "%.3f" $ratio]
set margins [list [expr {$core_x0 - [um [$die xMin]]}] [expr {$core_y0 - [um [$die yMin]]}] \
                 [expr {[um [$die xMax]] - $core_x1}] [expr {[um [$die yMax]] - $core_y1}]]
judge outline [expr {[tcl::mathfunc::max {*}$margins] - [tcl::mathfunc::min {*}$margins] < 0.01}] \
    "die [um [$die dx]] x [um [$die dy]] um, core margins $margins"

set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        continue
    } else {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set measured [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "INFO cells %d, cell area %.1f um2, macros %d, macro area %.1f um2" \
          [llength $cells] $cell_area [llength $macros] $macro_area]
puts [format "INFO core %.3f x %.3f um = %.1f um2, die %.3f x %.3f um = %.1f um2" \
          [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $core_area \
          [um [$die dx]] [um [$die dy]] [expr {[um [$die dx]] * [um [$die dy]]}]]
judge frozen_outline [expr {abs(($core_x1 - $core_x0) - $frozen_core_width) < 0.001
                             && abs(($core_y1 - $core_y0) - $frozen_core_height) < 0.001}] \
    [format "core %.3f x %.3f um against the frozen %.3f x %.3f um" \
         [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $frozen_core_width $frozen_core_height]
if {$stage eq "floorplan"} {
    puts [format "INFO utilization in the frozen outline %.2f%% against the %.0f%% target (%+.2f points)" \
              $measured [expr {100.0 * $utilization}] [expr {$measured - 100.0 * $utilization}]]
} else {
    puts [format "INFO utilization after placement %.2f%%" $measured]
}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------
set large_count 0
set small_count 0
foreach inst $macros {
    switch [[$inst getMaster] getName] \
        $large_macro { incr large_count } \
        $small_macro { incr small_count }
}
judge macro_count [expr {$large_count == 23 && $small_count == 2}] "$large_count large, $small_count small"

proc box_of {inst} {
    set box [$inst getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# The pin edge is the side of the macro nearest the centre of its signal
# pins; the strip beyond it, as wide as the halo, must hold no macro.
set facing_bad {}
set inside_bad {}
set overlap_bad {}
foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
        lappend inside_bad [$inst getName]
    }
    set pin_x 0.0
    set pin_count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        set pin_x [expr {$pin_x + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
        incr pin_count
    }
    set pin_x [expr {$pin_x / $pin_count}]
    if {abs($pin_x - $x0) < abs($pin_x - $x1)} {
        set front [list [expr {$x0 - 2 * $macro_halo_x}] $y0 $x0 $y1]
    } else {
        set front [list $x1 $y0 [expr {$x1 + 2 * $macro_halo_x}] $y1]
    }
    foreach other $macros {
        if {$other eq $inst} continue
        if {[overlaps $front [box_of $other]]} {
            lappend facing_bad "[$inst getName] faces [$other getName]"
        }
        if {[string compare [$inst getName] [$other getName]] < 0 && [overlaps [box_of $inst] [box_of $other]]} {
            lappend overlap_bad "[$inst getName] [$other getName]"
        }
    }
}
judge macros_inside_core [expr {[llength $inside_bad] == 0}] [lrange $inside_bad 0 3]
judge macros_apart       [expr {[llength $overlap_bad] == 0}] [lrange $overlap_bad 0 3]
judge macros_face_strips [expr {[llength $facing_bad] == 0}] [lrange $facing_bad 0 3]

# Keep-out: no standard cell within the halo around a macro
set halo_bad {}
foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    set keep_out [list [expr {$x0 - $macro_halo_x + 0.01}] [expr {$y0 + 0.01}] \
                       [expr {$x1 + $macro_halo_x - 0.01}] [expr {$y1 - 0.01}]]
    foreach cell $cells {
        if {[$cell getPlacementStatus] in {NONE UNPLACED}} continue
        if {[overlaps $keep_out [box_of $cell]]} {
            lappend halo_bad "[$cell getName] near [$inst getName]"
        }
    }
}
judge macro_keep_out [expr {[llength $halo_bad] == 0}] "[llength $halo_bad] cells [lrange $halo_bad 0 2]"

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------
proc pin_edge {bterm} {
    set box [$bterm getBBox]
    set die [$::block getDieArea]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}

set side_bad {}
set layer_bad {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set edge [pin_edge $bterm]
    switch -glob -- $name {
        ingress_* { set wanted {west} }
        egress_*  { set wanted {east} }
        default   { set wanted {north south} }
    }
    if {$edge ni $wanted} { lappend side_bad "$name $edge" }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[dict exists $layer_numbers $layer] && [dict get $layer_numbers $layer] > 7} {
                lappend layer_bad "$name $layer"
            }
        }
    }
}
judge pin_sides   [expr {[llength $side_bad] == 0}] [lrange $side_bad 0 3]
judge pin_layers  [expr {[llength $layer_bad] == 0}] [lrange $layer_bad 0 3]

# ----------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------
# Signal and clock nets keep their special and routed wiring, vias
# included, on M7 and below. Power and ground may use M8 and M9.
set m7_number [[[$block getTech] findLayer M7] getNumber]

proc above_m7 {layer} { expr {$layer ne "NULL" && [$layer getNumber] > $::m7_number} }

proc via_cut {via} {
    set cut [[$via getTopLayer] getLowerLayer]
    if {[above_m7 $cut]} { return [$cut getName] }
    return ""
}

set wire_bad {}
set wired_nets 0
set segment_count 0
set via_count 0
set layers_seen {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]

    # Special wiring
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                if {$via ne "NULL" && [set cut [via_cut $via]] ne ""} { lappend wire_bad "$name $cut" }
            } elseif {[above_m7 [$box getTechLayer]]} {
                lappend wire_bad "$name [[$box getTechLayer] getName]"
            }
        }
    }

    # Routed wiring, point by point
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr wired_nets
    set points 0
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch -- $opcode \
            $odb::dbWireDecoder_PATH - \
            $odb::dbWireDecoder_SHORT - \
            $odb::dbWireDecoder_VWIRE {
                set points 0
            } \
            $odb::dbWireDecoder_JUNCTION {
                set points 1
            } \
            $odb::dbWireDecoder_POINT - \
            $odb::dbWireDecoder_POINT_EXT - \
            $odb::dbWireDecoder_RECT {
                set layer [$decoder getLayer]
                if {$opcode != $odb::dbWireDecoder_RECT && [incr points] > 1} {
                    incr segment_count
                    dict incr layers_seen [$layer getName]
                }
                if {[above_m7 $layer]} { lappend wire_bad "$name [$layer getName]" }
            } \
            $odb::dbWireDecoder_VIA - \
            $odb::dbWireDecoder_TECH_VIA {
                if {$opcode == $odb::dbWireDecoder_VIA} {
                    set via [$decoder getVia]
                } else {
                    set via [$decoder getTechVia]
                }
                incr via_count
                set cut [via_cut $via]
                if {$cut ne ""} { lappend wire_bad "$name $cut" }
            }
    }
}

# A routed layout from which no segment is read means the wiring was
# lost or not decoded. Fail then rather than pass on an empty list.
set wiring_read [expr {$segment_count > 0 || ($wired_nets == 0 && $stage ne "routed")}]
set wire_bad [lsort -unique $wire_bad]
set seen_text [lmap {layer count} [lsort -stride 2 -index 0 $layers_seen] { format "%s %d" $layer $count }]
puts "INFO routed wiring of $wired_nets nets, $segment_count segments and $via_count vias read, by layer: [join $seen_text {, }]"
judge signal_wires [expr {[llength $wire_bad] == 0 && $wiring_read}] \
    [expr {$wiring_read ? "[llength $wire_bad] above M7 [lrange $wire_bad 0 3]" : "no routed wiring read from $wired_nets wired nets"}]

if {$stage eq "floorplan"} {
    puts "check_floorplan: [expr {$failures ? "FAIL" : "PASS"}] ($failures failed)"
    exit [expr {$failures ? 1 : 0}]
}

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------
# A chain is followed from scan_in through buffers, SI pins and QN nets
# to scan_out. Each flop's clock is found by following its CLK net back
# through buffers and gates to a clock port.
proc driver_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set name [[$iterm getMTerm] getName]
            if {$name in {A CLK}} { return [$iterm getNet] }
        }
    }
    return "NULL"
}

proc clock_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set next [driver_input [$iterm getInst]] }
        }
        set net $next
    }
    return none
}

proc is_scan_flop {inst} { string match SDFH* [[$inst getMaster] getName] }
proc is_pass_cell {inst} { regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName] }

# The next stop after a net: a scan flop's SI or a scan_out port, found
# through every buffer and inverter that the net drives, since repair
# buffers may also feed functional logic. More than one stop is a fork.
proc stops_behind {net chain depth seen_name} {
    upvar 1 $seen_name seen
    set found {}
    if {$depth > 64 || [dict exists $seen [$net getName]]} { return $found }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} { lappend found [list port $bterm] }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[$iterm isInputSignal] && [is_pass_cell $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    set found [concat $found [stops_behind [$out getNet] $chain [expr {$depth + 1}] seen]]
                }
            }
        }
    }
    return $found
}

proc next_stop {net chain} {
    set seen {}
    set found [stops_behind $net $chain 0 seen]
    if {[llength $found] == 1} { return [lindex $found 0] }
    if {[llength $found] == 0} { return [list open ""] }
    return [list fork ""]
}

set scan_total 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} { incr scan_total }
}

set chained 0
set chain_count 0
set chained_names {}
for {set chain 0} {$chain < 16} {incr chain} {
    set wanted_clock [expr {$chain == $scan_chain_ingress ? "clk_ingress" : "clk_core"}]
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [$bterm getNet]
    set flops {}
    set clocks {}
    set end none
    while {$net ne "NULL" && [llength $flops] <= $scan_total} {
        lassign [next_stop $net $chain] kind object
        if {$kind ne "flop"} {
            set end $kind
            break
        }
        lappend flops $object
        dict set chained_names [$object getName] 1
        dict set clocks [clock_port [[$object findITerm CLK] getNet]] 1
        set net [[$object findITerm QN] getNet]
    }
    set clock_list [dict keys $clocks]
    set last_name [expr {[llength $flops] ? [[lindex $flops end] getName] : ""}]
    set ok [expr {$end eq "port" && [llength $flops] > 0 && $clock_list eq [list $wanted_clock]
                  && ![string match *sync*stage1* $last_name]}]
    judge "scan_chain_$chain" $ok "[llength $flops] flops, clocks $clock_list, last $last_name, ends at $end"
    incr chained [llength $flops]
    if {$ok} { incr chain_count }
}
judge scan_chain_count [expr {$chain_count == 16}] "$chain_count of 16 chains"

# Spare flops may stand off the chains, but only when CLK, D, SE and SI
# all sit on their own group's tie net, since a spare that a later change
# uses keeps its name and must then be on a chain. CHECK_INVENTORY names
# the spare stage's list of groups.
set group_of {}
set tie_of {}
set inventory_flops 0
set inventory_missing 0
if {[info exists ::env(CHECK_INVENTORY)] && $::env(CHECK_INVENTORY) ne ""} {
    set channel [open $::env(CHECK_INVENTORY)]
    gets $channel
    while {[gets $channel line] >= 0} {
        set fields [split $line ,]
        set group [lindex $fields 0]
        dict set tie_of $group [list [lindex $fields 4] [lindex $fields 5]]
        foreach name [lindex $fields 6] {
            dict set group_of $name $group
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                incr inventory_missing
            } elseif {[is_scan_flop $inst]} {
                incr inventory_flops
            }
        }
    }
    close $channel
}
set spare_tied 0
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst] || [dict exists $chained_names [$inst getName]]} continue
    if {![dict exists $group_of [$inst getName]]} continue
    lassign [dict get $tie_of [dict get $group_of [$inst getName]]] tie_cell tie_net
    set tied 1
    foreach pin {CLK D SE SI} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [$net getName] ne $tie_net} { set tied 0 }
    }
    set tie [$block findInst $tie_cell]
    if {$tie eq "NULL" || ![string match TIELO* [[$tie getMaster] getName]]
        || [[$tie findITerm L] getNet] eq "NULL" || [[[$tie findITerm L] getNet] getName] ne $tie_net} {
        set tied 0
    }
    if {$tied} { incr spare_tied }
}
judge scan_coverage [expr {$chained + $spare_tied == $scan_total}] \
    "$chained of $scan_total scan flops on the chains, $spare_tied spare flops tied off them"
judge spare_flops [expr {$spare_tied == $inventory_flops && $inventory_missing == 0}] \
    "$spare_tied tied spare flops against $inventory_flops in the inventory, $inventory_missing inventory cells missing"

# scan_en reaches its loads through a buffer tree
set scan_en_loads 0
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
    if {[$iterm isInputSignal]} { incr scan_en_loads }
}
judge scan_en_tree [expr {$scan_en_loads <= $scan_en_max_fanout}] "$scan_en_loads loads on the port net"

puts "check_floorplan: [expr {$failures ? "FAIL" : "PASS"}] ($failures failed)"
exit [expr {$failures ? 1 : 0}]
