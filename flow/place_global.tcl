# ======================================================================
# place_global.tcl    global placement and final pin placement
# ======================================================================

source [file join [file dirname [info script]] settings.tcl]

load_libraries
read_stage scan_swap
read_sdc $sdc_func
set_layer_parasitics
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# scan_en is held by case analysis here, so timed placement would buffer
# it as an untimed chain some thirty cells deep. It stays whole until the
# scan stitch builds its tree.
set_dont_touch [get_nets scan_en]

# First pass without the pins, which then go where their cells are
global_placement -skip_io -density $place_density
source [file join $flow_dir pins.tcl]

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_design_area
report_worst_slack -max

write_stage place_global
