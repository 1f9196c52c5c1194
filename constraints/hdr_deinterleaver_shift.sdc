# ======================================================================
# hdr_deinterleaver_shift.sdc    scan shift mode constraints
# ======================================================================
# Times in ps and loads in fF, the units of the ASAP7 libraries.

set sdc_mode shift

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------
# Both clock ports are driven by the tester at 100 MHz during shift.
set core_period    10000.0
set ingress_period 10000.0

create_clock -name clk_core    -period $core_period    [get_ports clk_core]
create_clock -name clk_ingress -period $ingress_period [get_ports clk_ingress]

set_clock_uncertainty -setup 300.0 [get_clocks {clk_core clk_ingress}]
set_clock_uncertainty -hold  8.0   [get_clocks {clk_core clk_ingress}]

# ----------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------
set scan_en_free 0

# Shift mode: scan enable held high
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] hdr_deinterleaver_common.sdc]
