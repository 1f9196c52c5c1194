# ======================================================================
# finish.tcl    fillers, final checks and hand-off files
# ======================================================================

source [file join [file dirname [info script]] settings.tcl]

load_corner_libraries
read_stage route_detail
set ::flow_scan_en_free 1
set ::clock_tree_built 1
read_sdc $sdc_func
set_layer_parasitics

set stage_dir $build_dir/finish
file mkdir $stage_dir

# ----------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------
drt::check_drc -output_file $stage_dir/drc.rpt
set drc_count [marker_count $stage_dir/drc.rpt]
puts "finish: $drc_count rule violations"
check_wiring
check_antennas -report_file $stage_dir/antenna.rpt

# ----------------------------------------------------------------------
# Hand-off files
# ----------------------------------------------------------------------
write_stage finish 1
write_final_views

# ----------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $final_dir/$design.spef
read_spef $final_dir/$design.spef
stage_record finish - $drc_count
report_clock_skew -setup > $stage_dir/clock_skew.txt
report_clock_skew -hold >> $stage_dir/clock_skew.txt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $stage_dir/electrical.txt
