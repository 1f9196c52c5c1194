# ======================================================================
# route_global.tcl    global route and repair on its wires
# ======================================================================

source [file join [file dirname [info script]] settings.tcl]

load_corner_libraries
read_stage cts
set ::flow_scan_en_free 1
set ::clock_tree_built 1
read_sdc $sdc_func
set_layer_parasitics
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set stage_dir $build_dir/route_global
file mkdir $stage_dir

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------
dict for {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

file delete -force $stage_dir/congestion.rpt
global_route -allow_congestion -congestion_report_file $stage_dir/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------
# Repair on the routes
# ----------------------------------------------------------------------
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
# Hold buffers can load a weak driver past its slew limit.
repair_design -slew_margin $slew_margin -max_wire_length $max_wire_length
detailed_placement
global_route -end_incremental

check_placement -verbose
estimate_parasitics -global_routing

# ----------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------
stage_record route_global [marker_count $stage_dir/congestion.rpt]
write_guides $stage_dir/$design.guide
write_stage route_global 1
