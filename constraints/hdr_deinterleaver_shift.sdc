# ======================================================================
# hdr_deinterleaver_shift.sdc    scan shift mode constraints
# ======================================================================
# Times in ps and loads in fF, the units of the ASAP7 libraries.

set sdc_mode shift

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------
# Both clock ports are driven by the tester at 100 MHz during shift.
set core_period                10000.0
set ingress_period             10000.0
set core_setup_uncertainty     300.0
set ingress_setup_uncertainty  300.0
set hold_uncertainty           8.0

create_clock -name clk_core    -period $core_period    [get_ports clk_core]
create_clock -name clk_ingress -period $ingress_period [get_ports clk_ingress]

set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks {clk_core clk_ingress}]
set_clock_uncertainty -hold  $hold_uncertainty       [get_clocks {clk_core clk_ingress}]

# ----------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------
set scan_en_free 0

# Shift mode: scan enable held high
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] hdr_deinterleaver_common.sdc]
