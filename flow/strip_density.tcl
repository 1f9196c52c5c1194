# ======================================================================
# strip_density.tcl    placed cell area in each logic strip
# ======================================================================
# STRIP_STAGE names the stage to read. Strips are the spans between the
# macro columns, named in the order of strip_weights.

source [file join [file dirname [info script]] settings.tcl]

read_stage $::env(STRIP_STAGE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_height [expr {double([$core dy]) / $dbu}]

# ----------------------------------------------------------------------
# Columns and strips
# ----------------------------------------------------------------------
set spans {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend spans [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
}
set columns {}
foreach span [lsort -real -index 0 $spans] {
    lassign $span low high
    if {[llength $columns] > 0 && $low <= [lindex $columns end 1]} {
        lset columns end 1 [expr {max([lindex $columns end 1], $high)}]
    } else {
        lappend columns [list $low $high]
    }
}

set strip_names {}
foreach {strip weight} $strip_weights {
    if {$weight > 0} { lappend strip_names $strip }
}
set edges [list [expr {double([$core xMin]) / $dbu}]]
set gaps {}
set left [lindex $edges 0]
foreach column $columns {
    lassign $column low high
    # Columns placed back to back count as one.
    if {$low - $left > 2 * $macro_halo_x + 1.0} { lappend gaps [list $left $low] }
    set left $high
}
lappend gaps [list $left [expr {double([$core xMax]) / $dbu}]]
if {[llength $gaps] != [llength $strip_names]} {
    error "strip_density: [llength $gaps] gaps between columns, [llength $strip_names] strips named"
}

# ----------------------------------------------------------------------
# Cell area by strip and unit
# ----------------------------------------------------------------------
proc unit_of {name} {
    if {[regexp {^(u_[a-z_]+)} $name all unit]} { return $unit }
    if {[regexp {^(g_[a-z_]+)} $name all unit]} { return $unit }
    return other
}

foreach strip $strip_names { set area($strip) 0.0 }
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set found ""
    foreach strip $strip_names gap $gaps {
        if {$x >= [lindex $gap 0] && $x < [lindex $gap 1]} { set found $strip }
    }
    if {$found eq ""} { set found columns }
    set unit [unit_of [$inst getName]]
    if {![info exists area($found)]} { set area($found) 0.0 }
    set area($found) [expr {$area($found) + $cell_area}]
    if {![info exists unit_area($found,$unit)]} { set unit_area($found,$unit) 0.0 }
    set unit_area($found,$unit) [expr {$unit_area($found,$unit) + $cell_area}]
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------
set total 0.0
foreach strip $strip_names { set total [expr {$total + $area($strip)}] }
puts [format "%-10s %9s %9s %9s %10s %8s %7s" strip x_low x_high width cell_um2 density share]
foreach strip $strip_names gap $gaps {
    lassign $gap low high
    set width [expr {$high - $low}]
    puts [format "%-10s %9.2f %9.2f %9.2f %10.1f %7.1f%% %6.1f%%" $strip $low $high $width \
        $area($strip) [expr {100.0 * $area($strip) / ($width * $core_height)}] \
        [expr {100.0 * $area($strip) / $total}]]
}
if {[info exists area(columns)]} { puts [format "%-10s %50.1f" columns $area(columns)] }
puts ""
puts "unit area by strip (um2)"
foreach key [lsort [array names unit_area]] {
    lassign [split $key ,] strip unit
    if {$unit_area($key) >= 20.0} { puts [format "  %-10s %-22s %9.1f" $strip $unit $unit_area($key)] }
}
