# ======================================================================
# settings.tcl    flow settings by stage
# ======================================================================
# Sourced first by every stage script. Paths come from the environment,
# which the Makefile sets.

set design      $::env(DESIGN)
set kit_dir     $::env(KIT_DIR)
set flow_dir    $::env(FLOW_DIR)
set build_dir   $::env(FLOW_BUILD)
set sdc_func    $::env(SDC_FUNC)
set thread_count 8

# ----------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------
set tech_lef   $kit_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs  [list $kit_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                     $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef]
set macro_lefs [list $kit_dir/lef/fakeram7_256x256.lef \
                     $kit_dir/lef/fakeram7_128x64.lef]

set lib_dir    $kit_dir/lib/NLDM
set slow_libs  {}
foreach vt {LVT RVT} {
    lappend slow_libs \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend slow_libs $lib_dir/fakeram7_256x256.lib $lib_dir/fakeram7_128x64.lib

set site        asap7sc7p5t
set row_height  0.270
set site_width  0.054
set tap_cell    TAPCELL_ASAP7_75t_R
set tie_high    {TIEHIx1_ASAP7_75t_R H}
set tie_low     {TIELOx1_ASAP7_75t_R L}
set dont_use    {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}

# Signals stay on M2 to M7; M8 and M9 carry the power mesh only.
set signal_layers  M2-M7
set clock_layers   M2-M7
set top_signal     M7

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------
set utilization    0.62
set aspect_ratio   1.6
set core_margin    2.16

# Macro columns from west to east. Each entry is a column of three slots
# and the edge its pins face. The sixth slot of the raw store holds the
# two small allocator macros.
set macro_columns {
    {raw_a     u_raw_store       west}
    {raw_b     u_raw_store       east}
    {pool_a    u_pool            west}
    {pool_b    u_pool            east}
    {pool_c    u_pool            west}
    {pool_d    u_pool            east}
    {decoded_a u_decoded_store   west}
    {decoded_b u_decoded_store   east}
}
set large_macro    fakeram7_256x256
set small_macro    fakeram7_128x64
set small_wrapper  u_pool_allocator

# Logic strips between the columns, by relative width. A strip of weight
# 0 puts two columns back to back.
set strip_weights {
    ingress   2
    raw       0
    encoder   3
    pool_ab   0
    pool_mid  1
    pool_cd   0
    decoder   3
    decoded   0
    egress    3
}
set back_to_back_gap  1.08
set macro_halo_x      2.16
# Rows between stacked macros are shorter than the 14 um that a tap
# needs, so the row cut reaches over them: the column then has no rows.
set tap_distance      25

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------
set pin_hor_layer  M4
set pin_ver_layer  M5

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------
set rail_width      0.018
set m5_strap        {width 0.12  spacing 0.072 pitch 5.4  offset 0.300}
set m6_strap        {width 0.288 spacing 0.096 pitch 5.4  offset 0.513}
set m8_strap        {width 1.6   spacing 1.0   pitch 21.6 offset 2.0}
set m9_strap        {width 1.6   spacing 1.0   pitch 21.6 offset 2.0}
set macro_m5_strap  {width 0.12  spacing 0.072 pitch 2.16 offset 1.0}
set m8_resistance   8.4e-3
set m9_resistance   8.9e-3

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------
set scan_chains_core     15
set scan_chain_ingress   15
set scan_row_band        10.0
set scan_en_max_fanout   32
set scan_swap {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
set place_density  0.60
set place_seed     1

# ----------------------------------------------------------------------
# Common set-up
# ----------------------------------------------------------------------
proc load_libraries {} {
    foreach lib $::slow_libs { read_liberty $lib }
}

proc read_stage {stage} {
    read_db $::build_dir/$stage/$::design.odb
}

proc write_stage {stage {with_def 0}} {
    file mkdir $::build_dir/$stage
    write_db $::build_dir/$stage/$::design.odb
    if {$with_def} {
        write_def $::build_dir/$stage/$::design.def
    }
}

proc set_layer_parasitics {} {
    source $::kit_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance $::m8_resistance
    set_layer_rc -layer M9 -resistance $::m9_resistance
}

set_thread_count $thread_count
