# ======================================================================
# eco1.tcl    functional ECO on the released routed block
# ======================================================================

source [file join [file dirname [info script]] settings.tcl]

load_corner_libraries
read_db $::env(ECO_START)
set ::flow_scan_en_free 1
set ::clock_tree_built 1
read_sdc $sdc_func
set_layer_parasitics
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set stage_dir $build_dir/eco
file mkdir $stage_dir

# ----------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min

# Outputs as the top sees them, from the released wires (see the
# constraints' port clocks)
set ::flow_output_arrivals [output_arrivals]
read_sdc $sdc_func

set start_cells {}
set start_places {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [[$inst getMaster] getName]
    dict set start_places [$inst getName] [$inst getLocation]
}

# Fillers are kept where no new cell lands
set fillers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller]} continue
    lappend fillers [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
}
remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------
# One edit a line, from flow/eco_cones.py: new nets, copied cells and
# their pins, new flops, and the register and gate pins that take a new
# cone.
proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "eco1: no net $name" }
    return $net
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco1: no instance $name" }
    return $inst
}

set touched_nets {}
set new_cells {}
set new_flops {}
set edits {}
set channel [open $::env(ECO_PATCH)]
while {[gets $channel line] >= 0} {
    set fields [split $line " "]
    switch [lindex $fields 0] {
        net {
            odb::dbNet_create $block [lindex $fields 1]
        }
        cell {
            lassign $fields - name master
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            if {$inst eq "NULL"} { error "eco1: could not create $name of $master" }
            lappend new_cells $inst
        }
        pin {
            lassign $fields - name pin net
            [[find_inst $name] findITerm $pin] connect [find_net $net]
            dict set touched_nets $net 1
        }
        flop {
            lassign $fields - name master data state
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            [$inst findITerm D] connect [find_net $data]
            [$inst findITerm QN] connect [find_net $state]
            dict set touched_nets $data 1
            dict set touched_nets $state 1
            lappend new_cells $inst
            lappend new_flops $inst
        }
        connect {
            lappend edits [lrange $fields 1 end]
        }
        default {
            error "eco1: unread patch line: $line"
        }
    }
}
close $channel

# Register and gate pins move to their new cones; the nets that they
# leave are swept below.
set left_nets {}
foreach edit $edits {
    lassign $edit name pin net
    set iterm [[find_inst $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [find_net $net]
    dict set touched_nets $net 1
    if {$old ne "NULL"} { dict set left_nets [$old getName] 1 }
}
puts "eco1: [llength $new_cells] cells added, [llength $edits] pins moved to new cones"

# ----------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------
# A net with no load left loses its driver, if that is logic, and the
# driver's inputs are looked at in turn.
proc has_load {net} {
    if {[llength [$net getBTerms]] > 0} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 1 }
    }
    return 0
}

set removed {}
set queue [dict keys $left_nets]
while {[llength $queue] > 0} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [has_load $net]} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne ""} {
        set master [$driver getMaster]
        if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} continue
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend queue [[$iterm getNet] getName]
                dict set touched_nets [[$iterm getNet] getName] 1
            }
        }
        lappend removed [$driver getName]
        odb::dbInst_destroy $driver
    }
    dict unset touched_nets $name
    odb::dbNet_destroy $net
}
set channel [open $stage_dir/removed_cells.txt w]
puts $channel [join [lsort $removed] \n]
close $channel
puts "eco1: [llength $removed] gates left without a load removed"

# ----------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------
# A copied cell starts at the mean of the placed cells that it drives, so
# each cone grows back from its register; a cell shared by many registers
# lands among them. Cells with no placed load take the mean of all that
# they connect to.
proc connected_centre {inst loads_only} {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {$loads_only && ![$iterm isOutputSignal]} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst || ![$peer isPlaced]} continue
            if {$loads_only && ![$other isInputSignal]} continue
            lassign [$peer getLocation] px py
            set x [expr {$x + $px}]
            set y [expr {$y + $py}]
            incr count
        }
    }
    if {$count == 0} { return {} }
    return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

foreach loads_only {1 0} {
    for {set pass 0} {$pass < 64} {incr pass} {
        set placed {}
        foreach inst $new_cells {
            if {[$inst isPlaced]} continue
            set centre [connected_centre $inst $loads_only]
            if {$centre ne ""} { lappend placed $inst $centre }
        }
        if {[llength $placed] == 0} break
        foreach {inst centre} $placed {
            $inst setLocation {*}$centre
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $new_cells {
    if {![$inst isPlaced]} { error "eco1: no place found for [$inst getName]" }
}

# ----------------------------------------------------------------------
# Clock and scan of the new flops
# ----------------------------------------------------------------------
# A new flop takes the free leaf of the nearest flop whose clock passes
# no gate, and joins that leaf's run of its chain at the end.
proc free_leaf {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return [expr {[llength [$net getBTerms]] > 0}] }
        if {[string match ICG* [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $new_flops $inst] < 0} {
        lappend scan_flops $inst
    }
}

proc leaf_run_end {leaf} {
    # The flop of the leaf whose output feeds a scan input off the leaf
    foreach iterm [$leaf getITerms] {
        set flop [$iterm getInst]
        if {[$iterm getMTerm] eq "NULL" || [[$iterm getMTerm] getName] ne "CLK"} continue
        set out [[$flop findITerm QN] getNet]
        foreach load [$out getITerms] {
            if {[[$load getMTerm] getName] ne "SI"} continue
            if {[[[$load getInst] findITerm CLK] getNet] ne $leaf} {
                return [list $flop $load]
            }
        }
    }
    return {}
}

set leaf_cache {}
foreach flop $new_flops {
    lassign [$flop getLocation] fx fy
    set best ""
    set best_distance 1e18
    foreach other $scan_flops {
        lassign [$other getLocation] ox oy
        set distance [expr {abs($ox - $fx) + abs($oy - $fy)}]
        if {$distance >= $best_distance} continue
        set leaf [[$other findITerm CLK] getNet]
        if {![dict exists $leaf_cache [$leaf getName]]} {
            dict set leaf_cache [$leaf getName] [expr {[free_leaf $leaf] && [leaf_run_end $leaf] ne ""}]
        }
        if {![dict get $leaf_cache [$leaf getName]]} continue
        set best $other
        set best_distance $distance
    }
    if {$best eq ""} { error "eco1: no free clock leaf for [$flop getName]" }
    set leaf [[$best findITerm CLK] getNet]
    [$flop findITerm CLK] connect $leaf
    [$flop findITerm SE] connect [[$best findITerm SE] getNet]

    lassign [leaf_run_end $leaf] last next_si
    set link [[$last findITerm QN] getNet]
    [$flop findITerm SI] connect $link
    $next_si disconnect
    $next_si connect [[$flop findITerm QN] getNet]
    foreach net [list $leaf $link [[$flop findITerm QN] getNet] [[$best findITerm SE] getNet]] {
        dict set touched_nets [$net getName] 1
    }
    puts [format "eco1: flop %s on leaf %s after %s, %.1f um from %s" [$flop getName] \
              [$leaf getName] [$last getName] [expr {$best_distance / double($dbu)}] [$best getName]]
}
set channel [open $stage_dir/added_flops.txt w]
foreach flop $new_flops { puts $channel [$flop getName] }
close $channel

# ----------------------------------------------------------------------
# Legalization with the start cells locked
# ----------------------------------------------------------------------
# Only new and resized cells may move. The legalizer has been seen to
# shift a locked start cell by a site, so any start cell off its place is
# put back and the new cells are legalized around it again.
proc legalize {start_cells start_places} {
    set block [ord::get_db_block]
    for {set round 0} {$round < 4} {incr round} {
        set locked {}
        foreach inst [$block getInsts] {
            if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked { $inst setPlacementStatus PLACED }
        set restored 0
        dict for {name place} $start_places {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [[$inst getMaster] isFiller] || [$inst getLocation] eq $place} continue
            $inst setLocation {*}$place
            incr restored
        }
        puts "eco1: legalization round [expr {$round + 1}], $restored start cells put back"
        if {$restored == 0} return
    }
    error "eco1: start cells still off their places after legalization"
}
legalize $start_cells $start_places

# ----------------------------------------------------------------------
# Repair of the changed nets
# ----------------------------------------------------------------------
# Every start cell and every untouched net is held, so the repair can
# only size and buffer the new logic and the nets that it reaches. The
# clock tree is not balanced again.
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
    if {![dict exists $touched_nets [$net getName]] && ![$net isSpecial]} { $net setDoNotTouch 1 }
}
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { $net setDoNotTouch 0 }
}
estimate_parasitics -placement
foreach hook [lsort [glob -nocomplain -directory $::env(FLOW_HOOKS) eco_*.tcl]] {
    source $hook
}
repair_design -slew_margin $slew_margin -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $eco_setup_margin
# Hold inside a top that times the block flat reads 4 to 6 ps worse, and
# sign-off judges every corner, so the new paths keep 10 ps.
set eco1_hold_margin 10.0
repair_timing -hold -hold_margin $eco1_hold_margin -setup_margin $eco_setup_margin {*}$hold_options

legalize $start_cells $start_places
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 > $stage_dir/repaired_setup_paths.txt

# A trial ends here, before the route
if {[info exists ::env(ECO_TRIAL)]} {
    write_db $stage_dir/trial.odb
    exit
}

set added {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && ![[$inst getMaster] isFiller]} {
        lappend added $inst
    }
}
set channel [open $stage_dir/added_cells.txt w]
foreach inst $added {
    puts $channel "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
close $channel
puts "eco1: [llength $added] cells added in all, [llength $removed] removed"
write_db $stage_dir/placed.odb

# ----------------------------------------------------------------------
# Fillers back where they fit
# ----------------------------------------------------------------------
# The old fillers overlapped no start cell, so each is tested only
# against the new and resized cells of its row.
set resized {}
set row_boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isBlock]} continue
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
        if {[dict get $start_cells $name] eq [$master getName]} continue
        lappend resized "$name [dict get $start_cells $name] [$master getName]"
    }
    set box [$inst getBBox]
    dict lappend row_boxes [$box yMin] [list [$box xMin] [$box xMax]]
}
set channel [open $stage_dir/resized_cells.txt w]
puts $channel [join $resized \n]
close $channel

set displaced {}
foreach filler $fillers {
    lassign $filler name master x y orient
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set box [$inst getBBox]
    set clash 0
    if {[dict exists $row_boxes [$box yMin]]} {
        foreach span [dict get $row_boxes [$box yMin]] {
            if {[$box xMin] < [lindex $span 1] && [lindex $span 0] < [$box xMax]} { set clash 1; break }
        }
    }
    if {$clash} {
        odb::dbInst_destroy $inst
        lappend displaced $name
    }
}
set channel [open $stage_dir/displaced_fillers.txt w]
puts $channel [join $displaced \n]
close $channel
puts "eco1: [llength $displaced] fillers displaced by new cells, [llength $resized] start cells resized"

# ----------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------
# Nets whose pins changed are routed again from scratch.
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set changed [dict exists $touched_nets [$net getName]]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            if {![dict exists $start_cells [[$iterm getInst] getName]]} { set changed 1; break }
        }
    }
    if {!$changed} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend rerouted [$net getName]
}
set channel [open $stage_dir/rerouted_nets.txt w]
puts $channel [join [lsort $rerouted] \n]
close $channel
puts "eco1: [llength $rerouted] nets to route"

global_route -end_incremental
detailed_route \
    -output_drc $stage_dir/route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer $top_signal \
    -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------
# Checks and hand-off files
# ----------------------------------------------------------------------
drt::check_drc -output_file $stage_dir/drc.rpt
set drc_count [marker_count $stage_dir/drc.rpt]
puts "eco1: $drc_count rule violations"
check_wiring

write_stage eco 1
write_final_views

# ----------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $final_dir/$design.spef
read_spef $final_dir/$design.spef
set ::flow_output_arrivals [output_arrivals]
read_sdc $sdc_func
stage_record eco - $drc_count
