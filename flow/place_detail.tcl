# ======================================================================
# place_detail.tcl    port buffers, repair and legal placement
# ======================================================================

source [file join [file dirname [info script]] settings.tcl]

load_libraries
read_stage scan_stitch
read_sdc $sdc_func
set_layer_parasitics
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------
# Buffers and repair
# ----------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports
repair_tie_fanout -separation 2.0 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 2.0 [lindex $tie_high 0]/[lindex $tie_high 1]
repair_design

# ----------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}

file mkdir $build_dir/place_detail
set report [open $build_dir/place_detail/place_detail.txt w]
puts $report [format "cells             %d" $cell_count]
puts $report [format "cell_area_um2     %.1f" $cell_area]
puts $report [format "utilization_pct   %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "setup_wns_ps      %.1f" [worst_slack -max]]
puts $report [format "setup_tns_ps      %.1f" [total_negative_slack -max]]
close $report

report_checks -path_delay max -group_path_count 5 > $build_dir/place_detail/setup_paths.txt
report_worst_slack -max
report_tns

write_stage place_detail 1

# Global route for congestion only; the routes are not kept.
global_route -allow_congestion -congestion_report_file $build_dir/place_detail/congestion.rpt
