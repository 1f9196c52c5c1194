# ======================================================================
# scan_stitch.tcl    scan chains by location and the scan_en tree
# ======================================================================
# Chains 0 to 14 hold the clk_core flops and chain 15 the clk_ingress
# flops, so no chain mixes clocks. Each clock's flops are cut into
# chains west to east, and each chain runs south to north in bands that
# turn at each end. SDFH has QN only, so data inverts at every link.

source [file join [file dirname [info script]] settings.tcl]

load_libraries
read_stage place_global
read_sdc $sdc_func

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------
# Timing and database spell bracketed names apart, so both lose escapes.
proc plain_name {name} { string map {\\ {}} $name }

set ingress_names {}
foreach cell [all_registers -cells -clock clk_ingress] {
    dict set ingress_names [plain_name [get_full_name $cell]] 1
}

set core_flops {}
set ingress_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set entry [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    if {[dict exists $ingress_names [plain_name [$inst getName]]]} {
        lappend ingress_flops $entry
    } else {
        lappend core_flops $entry
    }
}

# ----------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------
# Bands of scan_row_band um, west to east in even bands and back in odd.
proc serpentine {flops} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set band [expr {int($y / $::scan_row_band)}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $flop]
    }
    # lsort is stable, so the inner key is sorted first
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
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

set chains [dict create]
set by_x [lsort -real -index 1 $core_flops]
set core_count [llength $by_x]
for {set chain 0} {$chain < $scan_chains_core} {incr chain} {
    set first [expr {$chain * $core_count / $scan_chains_core}]
    set next  [expr {($chain + 1) * $core_count / $scan_chains_core}]
    dict set chains $chain [settle_ends [serpentine [lrange $by_x $first [expr {$next - 1}]]]]
}
dict set chains $scan_chain_ingress [settle_ends [serpentine $ingress_flops]]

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

file mkdir $build_dir/scan_stitch
set report [open $build_dir/scan_stitch/scan_chains.txt w]
dict for {chain flops} $chains {
    set previous [port_net "scan_in\[$chain\]"]
    foreach flop $flops {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }

    # The RTL ties scan_out low: the port leaves its tie net for the
    # chain's last output, and a tie cell left without loads goes.
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$bterm getNet]
    if {$tie_net ne "NULL"} {
        $bterm disconnect
        if {[llength [$tie_net getBTerms]] == 0} {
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
    }
    $bterm connect $previous

    set head [[lindex $flops 0 0] getName]
    set tail [[lindex $flops end 0] getName]
    puts $report [format "chain %2d  flops %5d  clock %-11s  first %s  last %s" $chain [llength $flops] \
        [expr {$chain == $scan_chain_ingress ? "clk_ingress" : "clk_core"}] $head $tail]
}
close $report

# ----------------------------------------------------------------------
# scan_en tree
# ----------------------------------------------------------------------
# Loads are split by halving the longer side of their box until a group
# has at most scan_en_max_fanout pins; each group gets a buffer at its
# centre, and the buffers are grouped again up to the port.
set tree_buffer [$db findMaster BUFx4_ASAP7_75t_R]
set tree_count 0

proc split_groups {points limit} {
    if {[llength $points] <= $limit} { return [list $points] }
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $index $points]
    set half [expr {[llength $sorted] / 2}]
    concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
           [split_groups [lrange $sorted $half end] $limit]
}

proc iterm_point {iterm} {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    list $iterm [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

set scan_en_net [$block findNet scan_en]
$scan_en_net setDoNotTouch 0
set points [lmap iterm [$scan_en_net getITerms] { iterm_point $iterm }]
set level 0
while {[llength $points] > $scan_en_max_fanout} {
    set next_points {}
    foreach group [split_groups $points $scan_en_max_fanout] {
        set name "scan_en_tree_${level}_$tree_count"
        set net [odb::dbNet_create $block "${name}_net"]
        set buffer [odb::dbInst_create $block $tree_buffer $name]
        set x 0.0
        set y 0.0
        foreach point $group {
            lassign $point iterm px py
            $iterm disconnect
            $iterm connect $net
            set x [expr {$x + $px}]
            set y [expr {$y + $py}]
        }
        set count [llength $group]
        $buffer setLocation [expr {round($x / $count * $dbu)}] [expr {round($y / $count * $dbu)}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $scan_en_net
        lappend next_points [iterm_point [$buffer findITerm A]]
        incr tree_count
    }
    set points $next_points
    incr level
}
global_connect

set summary [open $build_dir/scan_stitch/scan_stitch.txt w]
puts $summary "chains            [dict size $chains]"
puts $summary "core_flops        [llength $core_flops]"
puts $summary "ingress_flops     [llength $ingress_flops]"
puts $summary "scan_en_buffers   $tree_count"
puts $summary "scan_en_levels    $level"
close $summary

write_stage scan_stitch
