# ======================================================================
# scan_chains.tcl    scan chains along the clock tree leaves
# ======================================================================
# Sourced by cts.tcl once the trees stand and before timing repair.
# Chains 0 to 14 hold the clk_core flops and chain 15 the clk_ingress
# flops, so no chain mixes clocks. A shift link between two flops of one
# leaf net needs no hold buffer, while in run 06, stitched by location
# before the tree, two links in five between leaves needed one or more.
# So each chain takes the flops of a leaf one after the other. SDFH has
# QN only, so data inverts at every link.

# ----------------------------------------------------------------------
# Scan flops by clock and leaf
# ----------------------------------------------------------------------
# Timing and database spell bracketed names apart, so both lose escapes.
proc plain_name {name} { string map {\\ {}} $name }

set ingress_names {}
foreach cell [all_registers -cells -clock clk_ingress] {
    dict set ingress_names [plain_name [get_full_name $cell]] 1
}

set core_leaves {}
set ingress_leaves {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                          [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {[dict exists $ingress_names [plain_name [$inst getName]]]} {
        dict lappend ingress_leaves $leaf $entry
    } else {
        dict lappend core_leaves $leaf $entry
    }
}

# ----------------------------------------------------------------------
# Order within a leaf and between leaves
# ----------------------------------------------------------------------
# Each leaf is entered at the flop nearest the last one before it and
# left by nearest neighbours.
proc leaf_path {flops x y} {
    set path {}
    while {[llength $flops] > 0} {
        set best 0
        set best_distance 1e18
        set index 0
        foreach flop $flops {
            set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set flop [lindex $flops $best]
        set flops [lreplace $flops $best $best]
        lappend path $flop
        lassign $flop inst x y
    }
    return $path
}

proc centre_of {flops} {
    set x 0.0
    set y 0.0
    foreach flop $flops {
        set x [expr {$x + [lindex $flop 1]}]
        set y [expr {$y + [lindex $flop 2]}]
    }
    list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]
}

# Leaves in bands of scan_row_band um, west to east in even bands and
# back in odd ones.
proc leaf_order {leaves} {
    set keyed {}
    dict for {leaf flops} $leaves {
        lassign [centre_of $flops] x y
        set band [expr {int($y / $::scan_row_band)}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $flops]
    }
    # lsort is stable, so the inner key is sorted first
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

proc chain_of {leaves} {
    set chain {}
    set x 0.0
    set y 0.0
    foreach flops [leaf_order $leaves] {
        foreach flop [leaf_path $flops $x $y] {
            lappend chain $flop
            lassign $flop inst x y
        }
    }
    return $chain
}

# A chain must not end on a synchronizer's first stage, whose value is
# not settled when the chain is unloaded; such a flop moves inward.
proc is_sync_first {flop} {
    string match *sync*stage1* [[lindex $flop 0] getName]
}

proc settle_ends {chain} {
    set last [expr {[llength $chain] - 1}]
    for {set k $last} {$k > 0 && [is_sync_first [lindex $chain $last]]} {incr k -1} {
        if {![is_sync_first [lindex $chain $k]]} {
            set held [lindex $chain $last]
            lset chain $last [lindex $chain $k]
            lset chain $k $held
        }
    }
    for {set k 1} {$k < $last && [is_sync_first [lindex $chain 0]]} {incr k} {
        if {![is_sync_first [lindex $chain $k]]} {
            set held [lindex $chain 0]
            lset chain 0 [lindex $chain $k]
            lset chain $k $held
        }
    }
    return $chain
}

# ----------------------------------------------------------------------
# Core chains
# ----------------------------------------------------------------------
# Leaves are cut into chains west to east by the centre of their flops,
# whole leaves to a chain, each chain near its share of the flops.
set core_count 0
set keyed {}
dict for {leaf flops} $core_leaves {
    incr core_count [llength $flops]
    lappend keyed [list [lindex [centre_of $flops] 0] $leaf]
}
set chains [dict create]
set chain 0
set taken 0
set group {}
foreach item [lsort -real -index 0 $keyed] {
    set leaf [lindex $item 1]
    set size [llength [dict get $core_leaves $leaf]]
    set share [expr {($chain + 1) * $core_count / double($scan_chains_core)}]
    if {[dict size $group] > 0 && $chain < $scan_chains_core - 1 && $taken + $size / 2.0 > $share} {
        dict set chains $chain [settle_ends [chain_of $group]]
        incr chain
        set group {}
    }
    dict set group $leaf [dict get $core_leaves $leaf]
    incr taken $size
}
dict set chains $chain [settle_ends [chain_of $group]]
if {$chain != $scan_chains_core - 1} { error "scan_chains: [expr {$chain + 1}] core chains, $scan_chains_core wanted" }
dict set chains $scan_chain_ingress [settle_ends [chain_of $ingress_leaves]]

# ----------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

set leaf_changes 0
file mkdir $build_dir/cts
set report [open $build_dir/cts/scan_chains.txt w]
dict for {chain flops} $chains {
    set previous [port_net "scan_in\[$chain\]"]
    set previous_leaf ""
    foreach flop $flops {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr leaf_changes }
        set previous_leaf $leaf
    }

    # The RTL ties scan_out low, and placement gave the port a buffer
    # that the tie cell drives. That buffer now takes the chain's last
    # output, so the port keeps its buffer and its net's name, and a tie
    # cell left without loads goes.
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$bterm getNet]
    set port_buffer "NULL"
    if {$port_net ne "NULL"} {
        foreach iterm [$port_net getITerms] {
            if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set port_buffer [$iterm getInst]
            }
        }
    }
    if {$port_buffer eq "NULL"} { error "scan_chains: no port buffer drives scan_out\[$chain\]" }
    set buffer_input [$port_buffer findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
        set loads 0
        set drivers {}
        foreach iterm [$tie_net getITerms] {
            if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
        }
        if {$loads == 0} {
            foreach driver $drivers { odb::dbInst_destroy $driver }
            odb::dbNet_destroy $tie_net
        }
    }

    set head [[lindex $flops 0 0] getName]
    set tail [[lindex $flops end 0] getName]
    puts $report [format "chain %2d  flops %5d  clock %-11s  first %s  last %s" $chain [llength $flops] \
        [expr {$chain == $scan_chain_ingress ? "clk_ingress" : "clk_core"}] $head $tail]
}
puts $report "leaves            [expr {[dict size $core_leaves] + [dict size $ingress_leaves]}]"
puts $report "links_between_leaves $leaf_changes"
close $report
puts "scan_chains: [dict size $chains] chains, $leaf_changes links between leaves"
