# ======================================================================
# spares.tcl    spare cell groups on the released routed block
# ======================================================================

source [file join [file dirname [info script]] settings.tcl]

set stage_dir $build_dir/eco
file mkdir $stage_dir
set phase $::env(SPARE_PHASE)

# Groups of flow/spare_place.py: a dict of group name to its cells, each
# a list of name, master, x, y and orientation
# Straight tie wires go to the dict ::spare_wires, by group: the track's
# span and the vias.
proc read_places {path} {
    set groups [dict create]
    set ::spare_wires [dict create]
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        set fields [split $line " "]
        switch [lindex $fields 0] {
            group { set group [lindex $fields 1]; dict set groups $group {} }
            cell  { dict lappend groups $group [lrange $fields 1 end] }
            wire  { dict set ::spare_wires $group span [lrange $fields 1 end]; dict set ::spare_wires $group vias {} }
            via   { dict set ::spare_wires $group vias [concat [dict get $::spare_wires $group vias] [list [lrange $fields 1 end]]] }
            default { error "spares: unread place line: $line" }
        }
    }
    close $channel
    return $groups
}

# ======================================================================
# Route of the tie nets alone
# ======================================================================
# Every other net is special wiring in this copy, so the router holds
# its shapes and routes the tie nets around them. These are the groups
# with no free straight M2 track, which found no route on M1 and M2
# alone. M3 takes their crossings, and M1 is left to the pins, since
# router wire on M1 over the cells breaks the contact rule V0.M1.AUX.3.
if {$phase eq "route"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    read_def $stage_dir/held.def
    set_routing_layers -signal M2-M3
    global_route -guide_file $stage_dir/tie.guide -allow_congestion -verbose
    # A pin that the held wiring shuts in stops the router; its cell is
    # placed elsewhere in the next round
    if {[catch {detailed_route \
                    -output_drc $stage_dir/tie_route_drc.rpt \
                    -bottom_routing_layer M2 \
                    -top_routing_layer M3 \
                    -verbose 1} message]} {
        puts "spares: the router stopped: $message"
        exit
    }
    puts "spares: [marker_count $stage_dir/tie_route_drc.rpt] router markers on the tie nets"
    write_def $stage_dir/tie_routed.def
    exit
}

load_corner_libraries
set ::flow_scan_en_free 1
set ::clock_tree_built 1
set block NULL
set db [ord::get_db]

# ======================================================================
# Start timing
# ======================================================================
# The slack of every endpoint within reach of the targets, at both
# corners, and the nets of the paths within 3 ps of the worst, where no
# group should stand. Within reach means setup slack up to 30 ps, 10 ps
# over the aim of +20 ps, and hold slack up to 20 ps. A tie wire costs an
# endpoint a picosecond at most, so one with more slack cannot reach the
# aim, and moving a group for it can take its registers out of reach.
if {$phase eq "start"} {
    read_db $::env(SPARE_START)
    read_sdc $sdc_func
    set_layer_parasitics
    extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
    set channel [open $stage_dir/start_slack.txt w]
    foreach corner {slow fast} {
        puts $channel [format "%s setup %.2f hold %.2f" $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
    close $channel
    set channel [open $stage_dir/start_endpoints.txt w]
    set critical {}
    foreach corner {slow fast} {
        foreach {kind limit} {max 30 min 20} {
            set worst [worst_slack -$kind -corner $corner]
            foreach path [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1000 \
                              -endpoint_path_count 1 -slack_max $limit] {
                set slack [expr {[$path slack] * 1e12}]
                puts $channel [format "%s %s %s %.4f" $corner $kind [get_full_name [$path pin]] $slack]
                if {$slack > $worst + 3.0} continue
                foreach pin [[$path path] pins] {
                    set net [$pin net]
                    if {$net ne "NULL"} { dict set critical [get_full_name $net] 1 }
                }
            }
        }
    }
    close $channel
    set channel [open $stage_dir/critical_nets.txt w]
    puts $channel [join [dict keys $critical] \n]
    close $channel
    puts "spares: [dict size $critical] nets on the paths within 3 ps of the worst"
    exit
}

# ======================================================================
# Groups in free sites
# ======================================================================
if {$phase eq "place"} {
    read_db $::env(SPARE_START)
    set block [ord::get_db_block]

    # Fillers, kept to be put back
    set fillers {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isFiller]} continue
        lappend fillers [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set channel [open $stage_dir/fillers.txt w]
    puts $channel [join $fillers \n]
    close $channel
    remove_fillers

    # Cells and tie nets
    set places [read_places $::env(SPARE_PLACES)]
    set cell_count 0
    dict for {name cells} $places {
        set tie [odb::dbNet_create $block ${name}_tie]
        $tie setSigType SIGNAL
        foreach cell $cells {
            lassign $cell inst_name master_name x y orient
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} { error "spares: no master $master_name" }
            set inst [odb::dbInst_create $block $master $inst_name]
            $inst setOrient [dict get {N R0 FS MX FN MY S R180} $orient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            incr cell_count
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} continue
                if {[string match TIELO* $master_name]} {
                    if {[$mterm getIoType] eq "OUTPUT"} { $iterm connect $tie }
                } elseif {[$mterm getIoType] eq "INPUT"} {
                    $iterm connect $tie
                }
            }
        }
    }
    global_connect
    puts "spares: [dict size $places] groups, $cell_count cells placed"

    # Straight tie wires: one M2 segment on the chosen track and a via
    # onto each pin
    set tech [$db getTech]
    set m1 [$tech findLayer M1]
    set m2 [$tech findLayer M2]
    set via12 [$tech findVia VIA12]
    set encoder [odb::dbWireEncoder]
    dict for {name wire} $::spare_wires {
        lassign [dict get $wire span] low high track
        $encoder begin [odb::dbWire_create [$block findNet ${name}_tie]]
        $encoder newPath $m2 ROUTED
        $encoder addPoint $low $track
        $encoder addPoint $high $track
        foreach via [dict get $wire vias] {
            lassign $via inst_name pin x y
            $encoder newPath $m1 ROUTED
            $encoder addPoint $x $y
            $encoder addTechVia $via12
        }
        $encoder end
    }
    puts "spares: [dict size $::spare_wires] straight tie wires drawn"
    write_db $stage_dir/placed.odb
    write_def $stage_dir/placed.def
    exit
}

# ======================================================================
# Tie routes, fill, timing and hand-off files
# ======================================================================
read_db $stage_dir/placed.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_sdc $sdc_func
set_layer_parasitics

source $stage_dir/tie_routes.tcl

# Old fillers back where no spare stands, then the gaps at the edges of
# each group take fillers of their neighbours' Vt
set row_boxes {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    dict lappend row_boxes [$box yMin] [list [$box xMin] [$box xMax]]
}
set displaced 0
set channel [open $stage_dir/fillers.txt]
foreach filler [split [string trim [read $channel]] \n] {
    lassign $filler name master x y orient
    set clash 0
    set width [[$db findMaster $master] getWidth]
    if {[dict exists $row_boxes $y]} {
        foreach span [dict get $row_boxes $y] {
            if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} { set clash 1; break }
        }
    }
    if {$clash} { incr displaced; continue }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
close $channel
set before [llength [$block getInsts]]
filler_placement $fill_cells
set added_fill [expr {[llength [$block getInsts]] - $before}]
global_connect
puts "spares: $displaced fillers displaced by spares, $added_fill fillers added in the gaps"
check_placement -verbose

# Empty sites: every row must be covered from end to end
set empty 0
set row_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set cursor [$box xMin]
    set spans {}
    if {[dict exists $row_cells [$box yMin]]} { set spans [lsort -integer -index 0 [dict get $row_cells [$box yMin]]] }
    foreach span $spans {
        lassign $span low high
        if {$high <= [$box xMin] || $low >= [$box xMax]} continue
        if {$low > $cursor} { incr empty [expr {($low - $cursor) / [$row getSpacing]}] }
        set cursor [expr {max($cursor, $high)}]
    }
    if {$cursor < [$box xMax]} { incr empty [expr {([$box xMax] - $cursor) / [$row getSpacing]}] }
}
puts "spares: $empty empty sites"

# ----------------------------------------------------------------------
# Inventory
# ----------------------------------------------------------------------
# A spare flop joins an ungated leaf of clk_core, or the clock gate of
# the registers whose logic it extends, so each group is listed with the
# nearest leaf net that passes no clock gate on its way from the port.
proc clock_source {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} { return none }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { return gated }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return none }
        set net [[$driver findITerm A] getNet]
    }
    return none
}

set sinks {}
set leaf_state {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDF|DFF)} $master] || [string match spare_* [$inst getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    set name [$net getName]
    if {![dict exists $leaf_state $name]} { dict set leaf_state $name [clock_source $net] }
    if {[dict get $leaf_state $name] ne "clk_core"} continue
    set box [$inst getBBox]
    lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $name]
}
set ungated 0
dict for {name state} $leaf_state { if {$state eq "clk_core"} { incr ungated } }
puts "spares: [llength $sinks] registers on $ungated ungated clk_core leaf nets"

set places [read_places $::env(SPARE_PLACES)]
set channel [open $stage_dir/inventory.csv w]
puts $channel "group,strip,x_um,y_um,tie_cell,tie_net,cells,leaf_net,leaf_distance_um"
dict for {name cells} $places {
    set names {}
    set x_min 1e12; set x_max -1e12; set y_min 1e12; set y_max -1e12
    foreach cell $cells {
        set inst [$block findInst [lindex $cell 0]]
        if {$inst eq "NULL"} { error "spares: no instance [lindex $cell 0]" }
        lappend names [$inst getName]
        set box [$inst getBBox]
        set x_min [expr {min($x_min, [$box xMin])}]
        set x_max [expr {max($x_max, [$box xMax])}]
        set y_min [expr {min($y_min, [$box yMin])}]
        set y_max [expr {max($y_max, [$box yMax])}]
    }
    set cx [expr {($x_min + $x_max) / 2}]
    set cy [expr {($y_min + $y_max) / 2}]
    set best ""
    set best_distance 1e12
    foreach sink $sinks {
        set distance [expr {abs([lindex $sink 0] - $cx) + abs([lindex $sink 1] - $cy)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [lindex $sink 2]
        }
    }
    puts $channel [format "%s,%s,%.3f,%.3f,%s,%s,%s,%s,%.2f" $name [lindex [split $name _] 1] \
        [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] ${name}_tielo ${name}_tie \
        [join $names " "] $best [expr {double($best_distance) / $dbu}]]
}
close $channel

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------
drt::check_drc -output_file $stage_dir/drc.rpt
set drc_count [marker_count $stage_dir/drc.rpt]
puts "spares: $drc_count rule violations"
check_wiring

# Slack against the start at both corners
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
set channel [open $stage_dir/end_slack.txt w]
foreach corner {slow fast} {
    puts $channel [format "%s setup %.2f hold %.2f" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
close $channel

# Endpoints that lost slack, and the nets of their paths, from which the
# stage finds the groups whose tie wires couple to them
set start_slack {}
set channel [open $stage_dir/start_endpoints.txt]
while {[gets $channel line] >= 0} {
    lassign $line corner kind name slack
    dict set start_slack "$corner $kind $name" $slack
}
close $channel
set lost 0
set lost_nets {}
foreach corner {slow fast} {
    foreach {kind limit} {max 31 min 21} {
        foreach path [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1000 \
                          -endpoint_path_count 1 -slack_max $limit] {
            set key "$corner $kind [get_full_name [$path pin]]"
            set slack [expr {[$path slack] * 1e12}]
            if {![dict exists $start_slack $key] || $slack > [dict get $start_slack $key] - 0.05} continue
            incr lost
            puts [format "spares: %s slack %.2f ps, %.2f at the start" $key $slack [dict get $start_slack $key]]
            foreach pin [[$path path] pins] {
                set net [$pin net]
                if {$net ne "NULL"} { dict set lost_nets [get_full_name $net] 1 }
            }
        }
    }
}
set channel [open $stage_dir/lost_nets.txt w]
puts $channel [join [dict keys $lost_nets] \n]
close $channel
puts "spares: $lost of [dict size $start_slack] endpoints near the targets lost slack"

# A round that cost slack ends here: the groups beside the nets of those
# paths are placed again
write_def $stage_dir/timed.def
if {$lost > 0} { exit }

write_stage eco 1
write_final_views

# ----------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $final_dir/$design.spef
read_spef $final_dir/$design.spef
stage_record eco - $drc_count
if {$empty > 0 || $drc_count > 0} {
    error "spares: $empty empty sites, $drc_count rule violations"
}
