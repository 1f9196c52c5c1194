# ======================================================================
# cts.tcl    tap balance, scan chains and timing repair
# ======================================================================

source [file join [file dirname [info script]] settings.tcl]

load_corner_libraries
read_stage clock_tree
set ::flow_scan_en_free 1
set ::clock_tree_built 1
read_sdc $sdc_func
set_layer_parasitics
set_dont_use $dont_use
unset_dont_use $clock_gate_sizes
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Registers behind each tap
# ----------------------------------------------------------------------
source [file join $flow_dir clock_procs.tcl]

set tap_samples {}
foreach inst [$block getInsts] {
    if {![string match clock_tap_* [$inst getName]]} continue
    dict set tap_samples [$inst getName] [sample_of [registers_behind [[$inst findITerm Y] getNet]] $clock_balance_samples]
}

# ----------------------------------------------------------------------
# Gates with trees of their own raised
# ----------------------------------------------------------------------
# The tree builder hangs such a gate at a leaf, as if its own tree took
# no time. Each moves up its tap's tree, net by net, to where its
# registers come closest to the tap's other registers.
proc add_ahead {inst pin chain} {
    set input_iterm [$inst findITerm $pin]
    lassign [$inst getLocation] x y
    set added {}
    foreach master $chain {
        incr ::balance_count
        set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] "clock_balance_$::balance_count"]
        set net [odb::dbNet_create $::block "clock_balance_net_$::balance_count"]
        $net setSigType CLOCK
        set upstream [$input_iterm getNet]
        $input_iterm disconnect
        [$buffer findITerm A] connect $upstream
        [$buffer findITerm Y] connect $net
        $input_iterm connect $net
        set x [expr {$x - [[$buffer getMaster] getWidth]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend added $buffer
    }
    return $added
}

proc remove_ahead {inst pin added} {
    set input_iterm [$inst findITerm $pin]
    foreach buffer [lreverse $added] {
        set upstream [[$buffer findITerm A] getNet]
        set net [[$buffer findITerm Y] getNet]
        $input_iterm disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        $input_iterm connect $upstream
    }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

set balance_count 0
estimate_parasitics -placement
set tap_references {}
set raised 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {![gate_has_tree $inst]} continue
    set gated [[$inst findITerm GCLK] getNet]

    set clock_iterm [$inst findITerm CLK]
    set nets {}
    set net [$clock_iterm getNet]
    while {1} {
        lappend nets $net
        set driver [driver_of $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]
            || [string match clock_tap_* [$driver getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    set tap_net [lindex $nets end]
    if {![dict exists $tap_references [$tap_net getName]]} {
        set others [sample_of [registers_behind $tap_net 0] $clock_balance_samples]
        # A band can hold gates with trees and nothing else (egress strip
        # at five bands or more). Their gates then aim at the mean of all
        # the tap's registers, because an empty sample has no mean.
        if {[llength $others] == 0} {
            set others [sample_of [registers_behind $tap_net] $clock_balance_samples]
        }
        dict set tap_references [$tap_net getName] [mean_arrival $others]
    }
    set reference [dict get $tap_references [$tap_net getName]]

    set own [registers_behind $gated]
    set sample [sample_of $own 10]
    # Each net of the way up, at each gate size, then with a buffer ahead
    # of the gate where none comes within clock_balance_step
    set best [list [lindex $nets 0] [[$inst getMaster] getName] {}]
    set best_error 1e9
    foreach ahead [concat [list {}] $clock_gate_delays] {
        foreach net $nets {
            $clock_iterm disconnect
            $clock_iterm connect $net
            set added [add_ahead $inst CLK $ahead]
            foreach size $clock_gate_sizes {
                $inst swapMaster [[ord::get_db] findMaster $size]
                if {[output_slew $inst] > $clock_trim_slew} continue
                set error [expr {abs([mean_arrival $sample] - $reference)}]
                if {$error < $best_error} {
                    set best_error $error
                    set best [list $net $size $ahead]
                }
            }
            remove_ahead $inst CLK $added
        }
        if {$best_error <= $clock_balance_step} break
    }

    lassign $best net size ahead
    $inst swapMaster [[ord::get_db] findMaster $size]
    $clock_iterm disconnect
    $clock_iterm connect $net
    add_ahead $inst CLK $ahead
    if {$net ne [lindex $nets 0]} { incr raised }
    puts [format "clock_balance: %s with %d registers on %s as %s%s, %.1f ps off its tap" [$inst getName] \
              [llength $own] [$net getName] $size [expr {$ahead eq "" ? "" : " behind $ahead"}] $best_error]
}
puts "clock_balance: $raised gates raised"

# ----------------------------------------------------------------------
# Latest tap
# ----------------------------------------------------------------------
estimate_parasitics -placement
set tap_means {}
dict for {tap sample} $tap_samples {
    dict set tap_means $tap [mean_arrival $sample]
}
set latest [tcl::mathfunc::max {*}[dict values $tap_means]]
puts [format "clock_balance: taps from %.1f to %.1f ps, aim %.1f ps" \
          [tcl::mathfunc::min {*}[dict values $tap_means]] $latest $latest]

# ----------------------------------------------------------------------
# Each early tap slowed
# ----------------------------------------------------------------------
# Two buffers in a row are tried only where one falls short, and a
# third ahead of the best two where those fall short.
dict for {tap mean} $tap_means {
    if {$latest - $mean <= $clock_balance_step} continue
    set inst [$block findInst $tap]
    set sample [dict get $tap_samples $tap]

    set chains [list {}]
    foreach master $clock_balance_buffers { lappend chains [list $master] }
    set best [list {} [[$inst getMaster] getName]]
    set best_error 1e9
    for {set round 0} {$round < 3} {incr round} {
        foreach chain $chains {
            set added [add_ahead $inst A $chain]
            foreach size $clock_tap_sizes {
                $inst swapMaster [[ord::get_db] findMaster $size]
                if {[output_slew $inst] > $clock_trim_slew} continue
                set error [expr {abs([mean_arrival $sample] - $latest)}]
                if {$error < $best_error} {
                    set best_error $error
                    set best [list $chain $size]
                }
            }
            remove_ahead $inst A $added
        }
        if {$best_error <= $clock_balance_step} break
        set chains {}
        if {$round == 0} {
            foreach first $clock_balance_buffers {
                foreach second $clock_balance_buffers { lappend chains [list $first $second] }
            }
        } else {
            foreach master $clock_balance_buffers { lappend chains [concat $master [lindex $best 0]] }
        }
    }

    lassign $best chain size
    $inst swapMaster [[ord::get_db] findMaster $size]
    foreach buffer [add_ahead $inst A $chain] {
        assign_ndr -ndr clock_trunk_rule -net [[[$buffer findITerm Y] getNet] getName]
    }
    puts [format "clock_balance: %s %.1f ps early, now %s ahead of %s, %.1f ps off" $tap [expr {$latest - $mean}] \
              [expr {$chain eq "" ? "nothing" : [join $chain " and "]}] $size $best_error]
}
estimate_parasitics -placement
detailed_placement

# ----------------------------------------------------------------------
# Scan chains along the leaves
# ----------------------------------------------------------------------
source [file join $flow_dir scan_chains.tcl]

# ----------------------------------------------------------------------
# Port budgets after the tree
# ----------------------------------------------------------------------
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
