# ======================================================================
# hdr_deinterleaver_common.sdc    constraints shared by all modes
# ======================================================================
# Sourced by each mode file after its clocks and case analysis. The mode
# file sets the periods, the setup and hold uncertainties and
# scan_en_free.

# Once the clock tree is built the flow sets clock_tree_built to 1 and
# sources the mode file again, so that port delays follow the tree.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram macros have a typical view only, so they get twice the
# derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_*]

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 4.0 [all_outputs]
set_load 8.0 [get_ports -filter "direction == output" egress_*]

# ----------------------------------------------------------------------
# Port clocks
# ----------------------------------------------------------------------
# Port budgets count from the mean clock arrival at the registers. Synthesis
# counts a delay on a real clock from the clock source instead, so it
# charges the depth of the tree against every output budget and, on the
# egress outputs, then relaxes the whole clock. With virtual_port_clocks
# set, which only the synthesis script does, the budgets go on virtual
# clocks of the same period and uncertainty, timed from the registers'
# edge. Every other tool reads the at_mean_arrival form.
source /opt/signoff/sdc.tcl

if {[info exists ::virtual_port_clocks] && $::virtual_port_clocks} {
    create_clock -name clk_core_ports    -period $core_period
    create_clock -name clk_ingress_ports -period $ingress_period
    set_clock_uncertainty -setup $core_setup_uncertainty    [get_clocks clk_core_ports]
    set_clock_uncertainty -setup $ingress_setup_uncertainty [get_clocks clk_ingress_ports]
    set_clock_uncertainty -hold  $hold_uncertainty          [get_clocks {clk_core_ports clk_ingress_ports}]
    set core_clock    [list -clock clk_core_ports]
    set ingress_clock [list -clock clk_ingress_ports]
} else {
    set core_clock    [at_mean_arrival clk_core]
    set ingress_clock [at_mean_arrival clk_ingress]
}

# Outputs as the top sees them
# A register of the top that captures an output shares with the block's
# registers only the clock path above the block's clock port, so it
# earns no reconvergence credit against the launching register. With
# flow_output_arrivals set, which only the layout's repair stages do,
# output delays count from the clock port instead: the reference
# register's early SS arrival comes off -max and its late FF arrival off
# -min, which are the binding corners of each check.
set core_output_clock    $core_clock
set ingress_output_clock $ingress_clock
set core_output_early    0.0
set core_output_late     0.0
set ingress_output_early 0.0
set ingress_output_late  0.0
if {[info exists ::flow_output_arrivals] && [dict size $::flow_output_arrivals] > 0} {
    set core_output_clock    [list -clock clk_core]
    set ingress_output_clock [list -clock clk_ingress]
    lassign [dict get $::flow_output_arrivals clk_core]    core_output_early    core_output_late
    lassign [dict get $::flow_output_arrivals clk_ingress] ingress_output_early ingress_output_late
}

# ----------------------------------------------------------------------
# Ingress interface (clk_ingress)
# ----------------------------------------------------------------------
set ingress_inputs  [get_ports -filter "direction == input"  ingress_*]
set ingress_outputs [get_ports -filter "direction == output" ingress_*]
set ingress_budget  [expr {0.45 * $ingress_period}]

set_input_delay  {*}$ingress_clock -max $ingress_budget $ingress_inputs
set_input_delay  {*}$ingress_clock -min 0.0             $ingress_inputs
set_output_delay {*}$ingress_output_clock -max [expr {$ingress_budget - $ingress_output_early}] $ingress_outputs
set_output_delay {*}$ingress_output_clock -min [expr {0.0 - $ingress_output_late}]            $ingress_outputs

# ----------------------------------------------------------------------
# Egress interface (clk_core)
# ----------------------------------------------------------------------
set egress_inputs  [get_ports -filter "direction == input"  egress_*]
set egress_outputs [get_ports -filter "direction == output" egress_*]
set egress_budget  [expr {0.65 * $core_period}]

set_input_delay  {*}$core_clock -max $egress_budget $egress_inputs
set_input_delay  {*}$core_clock -min 0.0            $egress_inputs
set_output_delay {*}$core_output_clock -max [expr {$egress_budget - $core_output_early}] $egress_outputs
set_output_delay {*}$core_output_clock -min [expr {0.0 - $core_output_late}]           $egress_outputs

# ----------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------
# Chains 0 to 14 shift on clk_core and chain 15 on clk_ingress. The
# tester budget is 30% of the chain's clock in both modes.
set scan_core_inputs     [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                                     scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
                                     scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_core_outputs    [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                                     scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                                     scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set scan_ingress_inputs  [get_ports {scan_in[15]}]
set scan_ingress_outputs [get_ports {scan_out[15]}]
set scan_core_budget     [expr {0.30 * $core_period}]
set scan_ingress_budget  [expr {0.30 * $ingress_period}]

set_input_delay  {*}$core_clock    -max $scan_core_budget    $scan_core_inputs
set_input_delay  {*}$core_clock    -min 0.0                  $scan_core_inputs
set_output_delay {*}$core_output_clock -max [expr {$scan_core_budget - $core_output_early}] $scan_core_outputs
set_output_delay {*}$core_output_clock -min [expr {0.0 - $core_output_late}]              $scan_core_outputs
set_input_delay  {*}$ingress_clock -max $scan_ingress_budget $scan_ingress_inputs
set_input_delay  {*}$ingress_clock -min 0.0                  $scan_ingress_inputs
set_output_delay {*}$ingress_output_clock -max [expr {$scan_ingress_budget - $ingress_output_early}] $scan_ingress_outputs
set_output_delay {*}$ingress_output_clock -min [expr {0.0 - $ingress_output_late}]                 $scan_ingress_outputs

if {$scan_en_free} {
    set_input_delay {*}$core_clock    -max $scan_core_budget    [get_ports scan_en]
    set_input_delay {*}$core_clock    -min 0.0                  [get_ports scan_en]
    set_input_delay {*}$ingress_clock -max $scan_ingress_budget [get_ports scan_en] -add_delay
    set_input_delay {*}$ingress_clock -min 0.0                  [get_ports scan_en] -add_delay

    # The enable is free only so that the flow repairs hold on the shift
    # paths. It is static in both modes, and the 100 MHz shift leaves its
    # setup a wide margin, so its setup paths are not timed here. Its hold
    # counts in each domain from that domain's own clock, because a launch
    # on the other clock pairs two unrelated edges.
    set_false_path -setup -from [get_ports scan_en]
    set_false_path -hold -from [get_clocks clk_ingress] -through [get_ports scan_en] -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_ingress]
}

# ----------------------------------------------------------------------
# Clock crossings and asynchronous inputs
# ----------------------------------------------------------------------
# Name patterns relied on:
#   *u_ingress_fifo*storage*       storage words of the asynchronous FIFO
#   *u_ingress_fifo*sync*stage1*   first stages of its synchronizers
#   *u_reset_*sync*stage1*         first stages of the reset synchronizers
# Each crossing is bounded by one core period, the longest bound of the
# specification, counted without clock latency.
set crossing_bound 909.0

set fifo_sync_first  [get_cells -hierarchical *u_ingress_fifo*sync*stage1*]
set reset_sync_first [get_cells -hierarchical *u_reset_*sync*stage1*]
set fifo_word_registers {}
foreach register [all_registers -cells -clock clk_ingress] {
    set name [get_full_name $register]
    if {[string match *u_ingress_fifo*storage* $name]} {
        lappend fifo_word_registers $register
    }
}

# The exceptions end at the D pins of the first stages. The scan chain
# also enters these flops by SI, from a flop of their own clock, and that
# shift path keeps its setup and hold checks.
set fifo_sync_data  [get_pins -of_objects $fifo_sync_first  -filter "name == D"]
set reset_sync_data [get_pins -of_objects $reset_sync_first -filter "name == D"]

# Synchronizers, ingress to core. The write pointer and the reset
# request count are Gray counts that change one bit a step, and the
# acknowledge is a single level, so each synchronizer sees an old or a
# new value, never a mix.
set_max_delay $crossing_bound -ignore_clock_latency \
    -from [get_clocks clk_ingress] -to $fifo_sync_data
# No hold check, by the same argument
set_false_path -hold -from [get_clocks clk_ingress] -to $fifo_sync_data

# Synchronizers, core to ingress. The read pointer and the served count
# are Gray counts that move at most one step a core cycle, and the flush
# request is a single level. The bound of one core period keeps the
# steps of a count in order at the ingress side.
set_max_delay $crossing_bound -ignore_clock_latency \
    -from [get_clocks clk_core] -to $fifo_sync_data
# No hold check, by the same argument
set_false_path -hold -from [get_clocks clk_core] -to $fifo_sync_data

# FIFO storage words, ingress to core. A word is written at least two
# core cycles before the synchronized write pointer lets the core read
# it, so the word is stable whenever it is sampled. The bound keeps the
# words within one core period of their reader.
set_max_delay $crossing_bound -ignore_clock_latency \
    -from $fifo_word_registers -to [get_clocks clk_core]
# No hold check on the words, which are stable when they are sampled
set_false_path -hold -from $fifo_word_registers -to [get_clocks clk_core]

# Reset request ports are asynchronous and enter two-flop synchronizers
# only. rst_core_n has one in the core, and rst_ingress_n has one in each
# domain, because the core also watches that port to reset while
# clk_ingress is stopped. The zero input delay only lets the timer see
# their paths, and the bound below replaces the clock relation.
set reset_ports [get_ports {rst_core_n rst_ingress_n}]
set_input_delay 0.0 {*}$core_clock    [get_ports rst_core_n]
set_input_delay 0.0 {*}$ingress_clock [get_ports rst_ingress_n]
set_max_delay $crossing_bound -ignore_clock_latency \
    -from $reset_ports -to $reset_sync_data
# No hold check on the asynchronous reset requests
set_false_path -hold -from $reset_ports -to $reset_sync_data
