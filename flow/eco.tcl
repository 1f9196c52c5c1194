# ======================================================================
# eco.tcl    timing repair on the routed block
# ======================================================================

source [file join [file dirname [info script]] settings.tcl]

load_corner_libraries
read_stage finish
set ::flow_scan_en_free 1
set ::clock_tree_built 1
read_sdc $sdc_func
set_layer_parasitics
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set stage_dir $build_dir/eco
file mkdir $stage_dir

# Each instance with its master, to tell whether the repair changed
# anything
proc netlist_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} continue
        dict set state [$inst getName] [$master getName]
    }
    return $state
}

# ----------------------------------------------------------------------
# Timing on the extracted wires
# ----------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns

# Outputs as the top sees them, without the reconvergence credit (see the
# constraints' port clocks)
set ::flow_output_arrivals [output_arrivals]
read_sdc $sdc_func
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------
# Options of the tool beyond OpenROAD's come from the hooks in FLOW_HOOKS.
set hold_options {}
foreach hook [lsort [glob -nocomplain -directory $::env(FLOW_HOOKS) eco_*.tcl]] {
    source $hook
}

set before [netlist_state]
remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------
# Clock balance on the extracted wires
# ----------------------------------------------------------------------
# The taps and the gates with trees of their own were balanced on the
# placement estimate. Each is resized here to bring the mean of its
# registers closest to the median of the taps' means, at no size whose
# output slew passes clock_trim_slew; an early gate may also get a buffer
# ahead of it.
source [file join $flow_dir clock_procs.tcl]
set tap_samples {}
set tap_means {}
foreach inst [$block getInsts] {
    if {![string match clock_tap_* [$inst getName]]} continue
    set sample [sample_of [registers_behind [[$inst findITerm Y] getNet]] $clock_balance_samples]
    dict set tap_samples [$inst getName] $sample
    dict set tap_means [$inst getName] [mean_arrival $sample]
}
set sorted [lsort -real [dict values $tap_means]]
set aim [lindex $sorted [expr {[llength $sorted] / 2}]]
puts [format "eco: taps from %.1f to %.1f ps, aim %.1f ps" [lindex $sorted 0] [lindex $sorted end] $aim]

foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || ![gate_has_tree $inst]} continue
    set own [sample_of [registers_behind [[$inst findITerm GCLK] getNet]] 10]
    set best_error 1e9
    set best [[$inst getMaster] getName]
    foreach size $clock_gate_sizes {
        $inst swapMaster [[ord::get_db] findMaster $size]
        if {[output_slew $inst] > $clock_trim_slew} continue
        set error [expr {abs([mean_arrival $own] - $aim)}]
        if {$error < $best_error} {
            set best_error $error
            set best $size
        }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
}

dict for {tap sample} $tap_samples {
    set inst [$block findInst $tap]
    set best [[$inst getMaster] getName]
    set best_error 1e9
    foreach size $clock_trim_sizes {
        $inst swapMaster [[ord::get_db] findMaster $size]
        if {[output_slew $inst] > $clock_trim_slew} continue
        set error [expr {abs([mean_arrival $sample] - $aim)}]
        if {$error < $best_error} {
            set best_error $error
            set best $size
        }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    puts [format "eco: %s %.1f ps, now %s, %.1f ps off" $tap [dict get $tap_means $tap] $best $best_error]
}

# Leaves at the smallest size that keeps them in balance. The tree
# builder sizes a leaf (a tree buffer that drives registers or gates) for
# delay alone. Each leaf steps down clock_trim_sizes while its registers'
# mean, up to gates with trees of their own, stays within half of
# clock_trim_window of the aim and its output slew at SS within the tree
# builder's slew aim. One size smaller on every leaf of release 1.5 took
# the clock power on the sign-off's activity from 18.32 to 16.49 mW
# (flow/clock_power.tcl on the extracted ECO database) and the mean
# latency from 382.4 to 383.3 ps. Stepping down within the whole window
# took it to 15.48 mW, but the leaves gathered at its late edge, and the
# registers spread from 370.9 to 398.9 ps, 28.0 ps against 23.3 (run 25).
set power_window [expr {$clock_trim_window / 2.0}]
set downsized 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set position [lsearch -exact $clock_trim_sizes $master]
    if {![string match clkbuf* [$inst getName]] || $position < 0} continue
    set leaf 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set leaf 1 }
    }
    if {!$leaf} continue
    set sample [sample_of [registers_behind [[$inst findITerm Y] getNet] 0] 8]
    if {[llength $sample] == 0} continue
    # clk_ingress has a tree of its own, which no aim of clk_core binds
    set first [get_pins [string map {[ \\[ ] \\]} [string map {\\ {}} [lindex $sample 0]]]]
    if {[lsearch -exact [lmap clock [get_property $first clocks] { get_name $clock }] clk_core] < 0} continue
    set chosen $master
    foreach size [lrange $clock_trim_sizes [expr {$position + 1}] end] {
        $inst swapMaster [[ord::get_db] findMaster $size]
        if {[output_slew $inst] > $cts_max_slew
            || abs([mean_arrival $sample] - $aim) > $power_window} break
        set chosen $size
    }
    $inst swapMaster [[ord::get_db] findMaster $chosen]
    if {$chosen ne $master} { incr downsized }
}
puts "eco: $downsized leaves downsized within the balance window"

# Leaves and gates whose registers stray from the aim are resized too
set groups {}
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match fakeram* [get_property $cell ref_name]]} continue
    set net [[[$block findInst [get_full_name $cell]] findITerm CLK] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
    }
    if {$driver ne ""} { dict lappend groups $driver [get_full_name $pin] }
}
set trimmed 0
set delayed 0
dict for {driver pins} $groups {
    set inst [$block findInst $driver]
    set master [[$inst getMaster] getName]
    set sizes [expr {[string match ICG* $master] ? $clock_gate_sizes : $clock_trim_sizes}]
    if {[lsearch -exact $sizes $master] < 0} continue
    set sample [sample_of $pins 8]
    set best_error [expr {abs([mean_arrival $sample] - $aim)}]
    if {$best_error <= $clock_trim_window} continue
    set best $master
    foreach size $sizes {
        $inst swapMaster [[ord::get_db] findMaster $size]
        if {[output_slew $inst] > $clock_trim_slew} continue
        set error [expr {abs([mean_arrival $sample] - $aim)}]
        if {$error < $best_error} {
            set best_error $error
            set best $size
        }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    if {$best ne $master} { incr trimmed }

    # An early gate that no size slows enough gets the buffer ahead of it
    # that brings it closest, if any does
    if {![string match ICG* $master] || $best_error <= $clock_trim_window
        || [mean_arrival $sample] > $aim} continue
    set clock_iterm [$inst findITerm CLK]
    set upstream [$clock_iterm getNet]
    set choice {}
    foreach ahead $clock_gate_delays {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $ahead] "clock_trim_trial"]
        set net [odb::dbNet_create $block "clock_trim_trial_net"]
        $net setSigType CLOCK
        $clock_iterm disconnect
        [$buffer findITerm A] connect $upstream
        [$buffer findITerm Y] connect $net
        $clock_iterm connect $net
        lassign [$inst getLocation] x y
        $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth]}] $y
        $buffer setPlacementStatus PLACED
        foreach size $sizes {
            $inst swapMaster [[ord::get_db] findMaster $size]
            if {[output_slew $inst] > $clock_trim_slew} continue
            set error [expr {abs([mean_arrival $sample] - $aim)}]
            if {$error < $best_error} {
                set best_error $error
                set choice [list $ahead $size]
            }
        }
        $clock_iterm disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        $clock_iterm connect $upstream
    }
    if {$choice eq ""} {
        $inst swapMaster [[ord::get_db] findMaster $best]
        continue
    }
    lassign $choice ahead size
    incr delayed
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $ahead] "clock_trim_$delayed"]
    set net [odb::dbNet_create $block "clock_trim_net_$delayed"]
    $net setSigType CLOCK
    $clock_iterm disconnect
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $net
    $clock_iterm connect $net
    lassign [$inst getLocation] x y
    $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth]}] $y
    $buffer setPlacementStatus PLACED
    $inst swapMaster [[ord::get_db] findMaster $size]
}
puts "eco: $trimmed leaves and gates resized toward the aim, $delayed gates delayed"

# Registers at the edges of either corner
# The sign-off takes the clock skew at the corner where the registers
# spread widest, while the steps above balance the means at SS. Each round
# takes the corner with the wider spread, and the drivers of its earliest
# and latest register each try the next size up and down. A size stays
# when it moves that register inward, the wider of the two spreads does
# not grow, and the driver's registers end within clock_trim_window of the
# aim at SS or nearer to it than before. Several groups often share an
# edge, so a step that leaves the spread as it is still lets the next
# group's driver follow. A form that looked at FF alone and tried the
# slower or faster size only took the spread at FF of candidate 1.6's
# database from 27.8 to 26.6 ps in three steps. On the layout of run 27
# neither edge driver at SS had a size that moved its register inward
# (a smaller cell loads its own driver less and can come earlier), and
# the pass made no step (run 27).
proc corner_arrival {scene pin} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text all early late]} {
        error "clock balance: no $scene clk_core arrival at $pin"
    }
    return [expr {($early + $late) / 2.0}]
}

proc corner_edges {} {
    set edges {}
    foreach scene {slow fast} {
        set early 1e9
        set late -1e9
        foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
            if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
            set name [get_full_name $pin]
            set value [corner_arrival $scene $name]
            if {$value < $early} {
                set early $value
                set early_pin $name
            }
            if {$value > $late} {
                set late $value
                set late_pin $name
            }
        }
        dict set edges $scene [list $early $early_pin $late $late_pin]
    }
    return $edges
}

proc widest_spread {edges} {
    set widest 0.0
    dict for {scene edge} $edges {
        lassign $edge early early_pin late late_pin
        set widest [expr {max($widest, $late - $early)}]
    }
    return $widest
}

proc clock_driver {pin} {
    set inst [[ord::get_db_block] findInst [file dirname $pin]]
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

set clock_edge_rounds 60
set edge_steps 0
set stuck {}
set edges [corner_edges]
dict for {scene edge} $edges {
    puts [format "eco: %s registers from %.1f to %.1f ps" $scene [lindex $edge 0] [lindex $edge 2]]
}
for {set round 0} {$round < $clock_edge_rounds} {incr round} {
    set slow_edge [dict get $edges slow]
    set fast_edge [dict get $edges fast]
    set scene [expr {[lindex $slow_edge 2] - [lindex $slow_edge 0] >= [lindex $fast_edge 2] - [lindex $fast_edge 0]
                     ? "slow" : "fast"}]
    set edge [dict get $edges $scene]
    set moved 0
    foreach {pin inward} [list [lindex $edge 1] 1 [lindex $edge 3] -1] {
        set inst [clock_driver $pin]
        if {$inst eq "NULL" || [dict exists $stuck [$inst getName]]} continue
        set master [[$inst getMaster] getName]
        set gate [string match ICG* $master]
        set sizes [expr {$gate ? $clock_gate_sizes : $clock_trim_sizes}]
        set position [lsearch -exact $sizes $master]
        if {$position < 0} {
            dict set stuck [$inst getName] 1
            continue
        }

        # A smaller cell can be the later or the earlier one, since its
        # input load speeds its own driver, so both neighbours are tried
        set sample [sample_of [registers_behind [[$inst findITerm [expr {$gate ? "GCLK" : "Y"}]] getNet] 0] 8]
        set off [expr {abs([mean_arrival $sample] - $aim)}]
        set pin_start [corner_arrival $scene $pin]
        set best_gain 0.0
        set best ""
        foreach index [list [expr {$position - 1}] [expr {$position + 1}]] {
            set size [lindex $sizes $index]
            if {$index < 0 || $size eq ""} continue
            $inst swapMaster [[ord::get_db] findMaster $size]
            set trial_edges [corner_edges]
            set gain [expr {$inward * ([corner_arrival $scene $pin] - $pin_start)}]
            if {[output_slew $inst] <= $clock_trim_slew
                && abs([mean_arrival $sample] - $aim) <= max($clock_trim_window, $off)
                && [widest_spread $trial_edges] <= [widest_spread $edges] + 0.05
                && $gain > $best_gain} {
                set best_gain $gain
                set best $size
                set best_edges $trial_edges
            }
        }
        if {$best eq ""} {
            $inst swapMaster [[ord::get_db] findMaster $master]
            dict set stuck [$inst getName] 1
            puts [format "eco: %s stays %s" [$inst getName] $master]
            continue
        }
        $inst swapMaster [[ord::get_db] findMaster $best]
        puts [format "eco: %s from %s to %s, widest spread %.1f ps" [$inst getName] $master $best \
                  [widest_spread $best_edges]]
        set edges $best_edges
        incr edge_steps
        set moved 1
    }
    if {!$moved} break
}
puts [format "eco: %d edge steps, widest spread %.1f ps" $edge_steps [widest_spread $edges]]

# Port registers on a chained leaf
# A register that launches an output port and hangs on a leaf buffer fed
# by another leaf, whose launch slack at SS is under the repair's margin,
# is moved to the upper leaf's net when that raises the smaller of its
# launch and capture slacks and the upper leaf lies within
# clock_trim_window of the aim. The sign-off counts every register in the
# clock skew, and five egress registers moved 30 ps ahead widened it to
# 52 ps at SS (run 27). The top times the outputs from the mean
# register arrival, so a late launch spends the port budget, and the
# repair below then mends the register's own input.
proc setup_slack_ps {args} {
    set paths [find_timing_paths -path_delay max -corner slow {*}$args]
    if {[llength $paths] == 0} { return 1e9 }
    return [expr {[[lindex $paths 0] slack] * 1e12}]
}

set hoisted 0
foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells] {
    set name [get_full_name $cell]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL"} continue
    set leaf_net [$clock_iterm getNet]
    if {$leaf_net eq "NULL"} continue
    set leaf [$leaf_net getFirstOutput]
    if {$leaf eq "NULL" || ![string match clkbuf_leaf_* [[$leaf getInst] getName]]} continue
    set upper_net [[[$leaf getInst] findITerm A] getNet]
    set upper [$upper_net getFirstOutput]
    if {$upper eq "NULL" || ![string match clkbuf_leaf_* [[$upper getInst] getName]]} continue
    set launch [setup_slack_ps -from [get_pins $name/CLK]]
    if {$launch >= $eco_setup_margin} continue
    set capture [setup_slack_ps -to [get_pins $name/D]]
    set upper_arrival [mean_arrival [list [[$leaf getInst] getName]/A]]
    set gain [expr {[mean_arrival [list $name/CLK]] - $upper_arrival}]
    if {min($launch + $gain, $capture - $gain) <= min($launch, $capture)} continue
    if {abs($upper_arrival - $aim) > $clock_trim_window} continue
    $clock_iterm disconnect
    $clock_iterm connect $upper_net
    incr hoisted
    puts [format "eco: %s moved up from %s, launch %.1f ps, capture %.1f ps, %.1f ps earlier" \
              $name [[$leaf getInst] getName] $launch $capture $gain]
}
puts "eco: $hoisted port registers moved up from a chained leaf"

set ::flow_output_arrivals [output_arrivals]
read_sdc $sdc_func

repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin {*}$hold_options
# Hold buffers can load a weak driver past its slew limit. The last
# repair keeps a margin on slew and cuts long nets as well.
repair_design -slew_margin $slew_margin -max_wire_length $max_wire_length
detailed_placement
global_route -end_incremental
set after [netlist_state]

set changed 0
dict for {name master} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $master} { incr changed }
}
dict for {name master} $before {
    if {![dict exists $after $name]} { incr changed }
}
puts "eco: $changed instances added, resized or removed"

# ----------------------------------------------------------------------
# Route the changes
# ----------------------------------------------------------------------
# Without a change the routes stand, and a new detailed route would only
# cost time.
if {$changed > 0} {
    detailed_route \
        -output_drc $stage_dir/route_drc.rpt \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer $top_signal \
        -verbose 1
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------
# Checks and hand-off files
# ----------------------------------------------------------------------
drt::check_drc -output_file $stage_dir/drc.rpt
set drc_count [marker_count $stage_dir/drc.rpt]
puts "eco: $drc_count rule violations"
check_wiring

write_stage eco 1
write_final_views

# ----------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $final_dir/$design.spef
read_spef $final_dir/$design.spef
stage_record eco - $drc_count
