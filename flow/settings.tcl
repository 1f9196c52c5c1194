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

# From the clock tree on, hold is repaired at FF as well. The macros have
# a typical view only, which serves both corners.
set fast_libs {}
foreach vt {LVT RVT} {
    lappend fast_libs \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
lappend fast_libs $lib_dir/fakeram7_256x256.lib $lib_dir/fakeram7_128x64.lib

set site        asap7sc7p5t
set row_height  0.270
set site_width  0.054
set tap_cell    TAPCELL_ASAP7_75t_R
set tie_high    {TIEHIx1_ASAP7_75t_R H}
set tie_low     {TIELOx1_ASAP7_75t_R L}
# Scan flops may be resized by the repairs, never added; only the
# rising-edge SDFH is in use.
set dont_use    {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}

# Signals stay on M2 to M7; M8 and M9 carry the power mesh only. Clock
# nets above the leaves stay on M5 to M7.
set signal_layers  M2-M7
set clock_layers   M5-M7
set top_signal     M7

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------
set utilization    0.62
set aspect_ratio   1.6
set core_margin    2.16

# The outline is frozen at the re-freeze of the RTL (eight slices): the
# core that 62% utilization at 1.6:1 gave then. A change of synthesis
# settings moves the utilization, never the outline; check-floorplan
# reports the utilization that results against the 62% target.
set frozen_core_width  453.978
set frozen_core_height 283.500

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
# 0 puts two columns back to back. The weights are the shares of placed
# cell area in each strip at 8 slices (run 09), so the strips fill
# alike. The pool strip keeps more than its share, because the pins of
# two columns face it.
set strip_weights {
    ingress   14
    raw        0
    encoder   27
    pool_ab    0
    pool_mid   8
    pool_cd    0
    decoder   28
    decoded    0
    egress    23
}
set back_to_back_gap  1.08
# Every column's outer side is its pin side. With a halo of 2.16 um,
# global routing overflowed by one track in a few gcells along the pin
# edges of raw_a, pool_a and pool_b, where the pins' escapes shared
# their gcells with cell pins (run 09).
set macro_halo_x      4.32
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
set m7_strap        {width 0.544 spacing 0.544 pitch 21.6 offset 2.0}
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
# Width of the region along the east edge that holds the egress stage
set egress_region_width 12.0
set place_seed     1

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------
# The kit estimates clock wires at 51 ohm/um; the trunks run on M5, which
# has 19.
set clock_wire_layer  M5
set macro_clock_pin   clk
set macro_clock_buffer BUFx8_ASAP7_75t_L

# Trunk of clk_core: a root below the pin, a centre buffer and a branch
# buffer in each strip reach every tap in three stages, on M5 to M7 at twice
# the spacing. Each strip between macro columns is cut into bands of
# about clock_tap_registers registers, and no band is taller than
# clock_tap_height um; a tap sits at each band's centre. At 150 um the
# narrow pool strip had two taps, whose deep trees came latest and set
# the aim of the tap balance; at 100 it has three. The router
# wrote a rule of twice the width as taper on 98% of the trunk (run 13),
# so the rule keeps the width.
set clock_trunk_buffer  BUFx24_ASAP7_75t_L
set clock_tap_buffer    BUFx24_ASAP7_75t_L
set clock_trunk_width   {M5:M7 *1}
set clock_trunk_spacing {M5:M7 *2}
set clock_tap_registers 1300
set clock_tap_height    100

# Gates: one is copied where its registers lie in another tap's band
# more than clock_copy_distance um from the rest. A group of over
# clock_gate_tree registers keeps one gate with a tree of its own, which
# stays quiet while the gate is off; smaller groups are halved down to
# clock_gate_registers, and on while their registers span more than
# clock_gate_span um (width plus height): an ICGx3 on 7 registers spread
# over a band of the pool strip gave 87.7 ps of clock slew at TT (run 14).
# Gates and copies sit at the centre of their
# registers. The tree builder sizes every gate it reaches up to the
# largest of clock_gate_sizes.
set clock_copy_distance  40
set clock_gate_tree      32
set clock_gate_registers 16
set clock_gate_span      40
set clock_gate_sizes     {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L}

# Trees below the taps
set cts_root_buffer   BUFx24_ASAP7_75t_L
set cts_buffers       {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L
                       BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set cts_max_skew      30.0
# An aim of 45 ps at SS built taps up to six levels deep on the repaired
# RTL, and every tap then waited for the latest; 52 ps took the mean
# insertion from 430.6 to 406.6 ps and the clock group's power from 20.1
# to 19.1 mW on the same placement, with the largest register slew
# unchanged at 61 ps on the estimate (run 23).
set cts_max_slew      52.0

# Balance at SS on the placement estimate: each gate with a tree moves up
# its tap's tree, at a size of clock_gate_sizes and with one of
# clock_gate_delays ahead if need be, to its tap's mean; then each tap
# is slowed to the latest tap's mean. Means are sampled at
# clock_balance_samples registers.
set clock_balance_samples 40
set clock_balance_step    3.0
set clock_gate_delays     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set clock_balance_buffers {BUFx24_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_tap_sizes       {BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# Balance on the extracted wires in the ECO: taps, and then any leaf or
# gate whose registers lie over clock_trim_window ps from the taps'
# median, are resized toward it. No balance step takes a size whose
# output slew at SS passes clock_trim_slew ps: an ICGx1 trimmed onto 16
# registers gave 98 ps at TT (run 13), against the 60 ps limit.
set clock_trim_window 8.0
set clock_trim_slew   60.0
set clock_trim_sizes  {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L
                       BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# The own clock slew check at TT (check_clock_slew.tcl) keeps about 15% in
# hand below sign-off's 60 ps: the flow's extraction read 79.0 ps where
# sign-off read 87.7 ps at the same pin (run 14).
set clock_slew_limit  50.0

# Macro clock buffers hang this many stages above a leaf's driver
set macro_clock_lead  2

# Margins in ps beyond the uncertainties of the constraints. Hold inside
# the block reads some 5 ps better alone than in flat timing of the chip.
set setup_margin      5.0
set hold_margin       5.0
# The ECO repairs setup to a wider margin, which its hold repair keeps:
# the release target is +20 ps of setup at sign-off, and with a margin of
# 5 the egress_ready paths read +7.2 ps here and +15.2 ps in sign-off
# (run 15). At 15, the egress_ready paths read +15.2 ps here and +19.3 ps
# in sign-off, through up to four hold cells kept for hold at FF (run 23).
set eco_setup_margin  20.0
# The ECO also pads hold to a wider margin, for the release target of
# +8 ps of hold at FF in sign-off: with a margin of 5, sign-off read
# +4.7 ps where this flow read +6.0 (runs 21 and 22). Only 82 ends lay
# under 12 ps at FF, most of them scan inputs.
set eco_hold_margin   11.0

# Sign-off's extraction read a 190 um net of the pool's write data at
# 332 ps of slew where this flow read 182, against a limit of 320. Nets
# over 180 um are cut, and the repairs after hold buffering keep 10% of
# each slew limit in hand. A limit of 100 um cut 3,800 nets and left the
# pool's read paths 180 ps short at global route.
set max_wire_length   180
set slew_margin       10

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------
# Capacity cut on each layer for the global router. M2 and M3 carry the
# pin access under the M5 and M6 straps, so they keep the most in hand.
# With 0.50 on M2 and 0.20 from M4 up, 240 to 350 gcell edges overflowed
# at the macros' pin edges and at the mouths of the channels between
# them, all with free tracks. Every cut adds overflow there, and the
# detailed router never needed more than these (run 09).
set route_adjustments {
    M2 0.15
    M3 0.10
    M4 0.05
    M5 0.00
    M6 0.00
    M7 0.00
}
set route_threads     8

# ----------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------
# Plain fillers only: decap cells placed after routing can break the
# spacing to wires already drawn beside them. Each Vt has its own, so
# that a gap takes the implant of its neighbours.
set fill_cells  {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                 FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set final_dir   $build_dir/final
set cell_gds    [list $kit_dir/gds/asap7sc7p5t_28_R_220121a.gds \
                      $kit_dir/gds/asap7sc7p5t_28_L_220121a.gds]

# ----------------------------------------------------------------------
# Common set-up
# ----------------------------------------------------------------------
proc load_libraries {} {
    foreach lib $::slow_libs { read_liberty $lib }
}

proc load_corner_libraries {} {
    define_corners slow fast
    foreach lib $::slow_libs { read_liberty -corner slow $lib }
    foreach lib $::fast_libs { read_liberty -corner fast $lib }
}

# Early SS and late FF arrival, in ps, of each clock at the register that
# its port delays refer to; the SDC reads them as flow_output_arrivals.
proc output_arrivals {} {
    set arrivals {}
    foreach clock {clk_core clk_ingress} {
        set pin [lindex [at_mean_arrival $clock] 3]
        set times {}
        foreach {corner side} {slow early fast late} {
            with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
            if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+) " $text -> early late]} {
                error "output_arrivals: no arrival of $clock at [get_full_name $pin] at $corner"
            }
            lappend times [set $side]
        }
        dict set arrivals $clock $times
        puts [format "output_arrivals: %s at %s, early SS %.1f ps, late FF %.1f ps" \
                  $clock [get_full_name $pin] {*}$times]
    }
    return $arrivals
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
    set_wire_rc -clock -layer $::clock_wire_layer
}

# Final DEF and netlist; the finish and the ECO stage both write them.
proc write_final_views {} {
    file mkdir $::final_dir
    write_def $::final_dir/$::design.def
    write_verilog -remove_cells $::fill_cells $::final_dir/$::design.v
}

# Markers in a report of the global or the detailed router; a missing
# report means that the router found none.
proc marker_count {file} {
    if {![file exists $file]} { return 0 }
    set channel [open $file]
    set count [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    return $count
}

# Figures of a stage, in its folder and as a line of the run table
proc stage_record {stage {overflow -} {drc -}} {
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
        } elseif {![$master isFiller]} {
            set cell_area [expr {$cell_area + $area}]
            incr cell_count
        }
    }
    set wns [worst_slack -max]
    set tns [total_negative_slack -max]
    set hold [worst_slack -min]

    set dir $::build_dir/$stage
    file mkdir $dir
    set report [open $dir/$stage.txt w]
    puts $report [format "cells             %d" $cell_count]
    puts $report [format "cell_area_um2     %.1f" $cell_area]
    puts $report [format "utilization_pct   %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    puts $report [format "setup_wns_ps      %.1f" $wns]
    puts $report [format "setup_tns_ps      %.1f" $tns]
    puts $report [format "hold_wns_ps       %.1f" $hold]
    puts $report [format "overflow          %s" $overflow]
    puts $report [format "router_drc        %s" $drc]
    close $report

    report_checks -path_delay max -group_path_count 5 > $dir/setup_paths.txt
    report_checks -path_delay min -group_path_count 5 > $dir/hold_paths.txt

    # One line a stage, the latest run's
    set table $::build_dir/stages.txt
    set lines [list [format "%-13s %9s %12s %9s %9s %7s %11s" \
        stage wns_ps tns_ps hold_ps overflow drc area_um2]]
    if {[file exists $table]} {
        set channel [open $table]
        foreach old [lrange [split [string trimright [read $channel] \n] \n] 1 end] {
            if {[lindex $old 0] ne $stage} { lappend lines $old }
        }
        close $channel
    }
    lappend lines [format "%-13s %9.1f %12.1f %9.1f %9s %7s %11.1f" \
        $stage $wns $tns $hold $overflow $drc $cell_area]
    set channel [open $table w]
    puts $channel [join $lines \n]
    close $channel
}

set_thread_count $thread_count
