# ======================================================================
# synth.tcl    gatesyn synthesis at the SS corner
# ======================================================================
# Run as: gatesyn tools/synth.tcl
# Inputs come from the environment, set by tools/tools.mk:
#   KIT_DIR     trimmed kit (build/kit)
#   RTL_FILES   Verilog sources, blank separated
#   TOP         top module
#   SDC_FILE    functional mode constraints
#   SYNTH_DIR   output folder
#   THREADS     thread count

set kit_dir   $env(KIT_DIR)
set synth_dir $env(SYNTH_DIR)
set top       $env(TOP)
file mkdir $synth_dir

set_thread_count $env(THREADS)

# ----------------------------------------------------------------------
# Libraries: SS corner, LVT and RVT only, macros last
# ----------------------------------------------------------------------
set lib_dir $kit_dir/lib/NLDM
set cell_libs {}
foreach vt {LVT RVT} {
    foreach group {
        INVBUF_${vt}_SS_nldm_220122.lib.gz
        SIMPLE_${vt}_SS_nldm_211120.lib.gz
        AO_${vt}_SS_nldm_211120.lib.gz
        OA_${vt}_SS_nldm_211120.lib.gz
        SEQ_${vt}_SS_nldm_220123.lib
    } {
        lappend cell_libs $lib_dir/asap7sc7p5t_[subst $group]
    }
}
set macro_libs [list $lib_dir/fakeram7_256x256.lib $lib_dir/fakeram7_128x64.lib]

foreach lib [concat $cell_libs $macro_libs] {
    read_liberty $lib
}

read_lef -tech    $kit_dir/lef/asap7_tech_1x_201209.lef
read_lef -library $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $kit_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef -library $kit_dir/lef/fakeram7_256x256.lef
read_lef -library $kit_dir/lef/fakeram7_128x64.lef

# ----------------------------------------------------------------------
# Cells barred
# ----------------------------------------------------------------------
# Flops without a scan twin of the same polarity stay out: DFFHQx4 and
# DFFLQx4 (Q output), DFFASRHQNx1 (asynchronous set and reset). Scan flops
# come in later by swap. The weak x1p and xp cells are barred as in the
# platform's own list.
set_dont_use {
    DFFHQx4_ASAP7_75t_*
    DFFLQx4_ASAP7_75t_*
    DFFASRHQNx1_ASAP7_75t_*
    SDF*_ASAP7_75t_*
    *x1p*_ASAP7_75t_*
    *xp*_ASAP7_75t_*
}

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# ----------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------
# Registers keep their names and their polarity, so that sign-off can
# pair them with the RTL and equivalence needs no inversion map.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------
# Enables of eight bits or more become ICG cells beside those of the
# clock_gate wrapper. Their SE pins are tied low here and joined to
# scan_en by the scan swap. No gate goes behind a wrapper gate: nested
# gates deepened the layout's clock tree by some 50 ps and clocked each
# inner gate over 300 ps before its registers. A gate sees its clock
# some 200 ps before its registers do, so registers that load on a late
# enable keep their multiplexers: the aligner's beat register, on its
# own ready, and the raw store's macro addresses, on the beat's write.
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 8 -not_behind_gates \
    -except {u_aligner.in_beat* u_raw_store.memory_address*}

# ----------------------------------------------------------------------
# Read, constrain, build
# ----------------------------------------------------------------------
read_rtl -top $top {*}$env(RTL_FILES)
link_design $top

# Port budgets on virtual clocks: on the real clocks gatesyn counts them
# from the clock source and charges the tree's depth to every output.
set ::virtual_port_clocks 1
read_sdc -read_dir /opt/signoff $env(SDC_FILE)

synthesize -effort medium -stages $synth_dir/stages

report_results                    > $synth_dir/synth_results.txt
report_cell_usage                 > $synth_dir/synth_cells.txt
report_estimate -path_count 20    > $synth_dir/synth_estimate.txt
report_checks -path_count 10      > $synth_dir/synth_paths.txt

write_netlist -flat $synth_dir/$top.synth.v

# Stages and clock gate hints for the equivalence check
write_hints $synth_dir/hints
