# ======================================================================
# hdr_deinterleaver_func.sdc    functional mode constraints
# ======================================================================
# Times in ps and loads in fF, the units of the ASAP7 libraries.

set sdc_mode func

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------
set core_period                909.0
set ingress_period             1428.0
set core_setup_uncertainty     27.3
set ingress_setup_uncertainty  42.9
set hold_uncertainty           8.0

create_clock -name clk_core    -period $core_period    [get_ports clk_core]
create_clock -name clk_ingress -period $ingress_period [get_ports clk_ingress]

set_clock_uncertainty -setup $core_setup_uncertainty    [get_clocks clk_core]
set_clock_uncertainty -setup $ingress_setup_uncertainty [get_clocks clk_ingress]
set_clock_uncertainty -hold  $hold_uncertainty          [get_clocks {clk_core clk_ingress}]

# ----------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------
# Scan shift is off in the functional mode. The flow may set
# flow_scan_en_free to 1 so that shift paths also get hold repair; the
# enable then has an input delay against the core clock instead.
if {[info exists ::flow_scan_en_free] && $::flow_scan_en_free} {
    set scan_en_free 1
} else {
    set scan_en_free 0
    # Functional mode: scan enable held low
    set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] hdr_deinterleaver_common.sdc]
