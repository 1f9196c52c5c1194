# ======================================================================
# scan_stitch.tcl    scan_en tree after global placement
# ======================================================================
# The chains themselves are stitched once the clock tree stands
# (scan_chains.tcl, sourced by the clock tree stage), so that each
# chain follows the leaves of the tree.

source [file join [file dirname [info script]] settings.tcl]

load_libraries
read_stage place_global

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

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

file mkdir $build_dir/scan_stitch
set summary [open $build_dir/scan_stitch/scan_stitch.txt w]
puts $summary "scan_en_buffers   $tree_count"
puts $summary "scan_en_levels    $level"
close $summary

write_stage scan_stitch
