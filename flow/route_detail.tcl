# ======================================================================
# route_detail.tcl    detailed route and its checks
# ======================================================================

source [file join [file dirname [info script]] settings.tcl]

load_corner_libraries
read_stage route_global
set ::flow_scan_en_free 1
set ::clock_tree_built 1
read_sdc $sdc_func
set_layer_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

set stage_dir $build_dir/route_detail
file mkdir $stage_dir

# ----------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------
detailed_route \
    -output_drc $stage_dir/route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer $top_signal \
    -verbose 1

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------
set drc_count [marker_count $stage_dir/route_drc.rpt]
puts "route_detail: $drc_count router violations"
check_wiring
check_antennas -report_file $stage_dir/antenna.rpt

# Extraction drops the router's patches from the database, so the
# database and the DEF are written first.
write_stage route_detail 1

# ----------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
stage_record route_detail - $drc_count
