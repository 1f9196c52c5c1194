# ======================================================================
# pdn.tcl    power grid: rails, straps, M8/M9 mesh, macro grid
# ======================================================================

source [file join [file dirname [info script]] settings.tcl]

load_libraries
read_stage floorplan

proc strap {grid layer values} {
    add_pdn_stripe -grid $grid -layer $layer \
        -width [dict get $values width] -spacing [dict get $values spacing] \
        -pitch [dict get $values pitch] -offset [dict get $values offset]
}

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------
# The block's supply pins are the M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
strap core M5 $m5_strap
strap core M6 $m6_strap
strap core M7 $m7_strap
strap core M8 $m8_strap
strap core M9 $m9_strap

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M6 and M8 both run east-west, so narrow M7 straps join them. Stacked
# vias from M6 to M9 left M7 landing pads as wide as the M8 straps, over
# the M7 width limit of 0.64 um, and pdngen's default V6 arrays broke the
# V6 spacing rule, so every connection above M6 has its cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------
# M5 straps over each macro reach down to its M4 supply pins and up to
# the core grid's M6 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro \
    -cells [list $large_macro $small_macro] -halo {2.16 2.16 2.16 2.16}
strap macros M5 $macro_m5_strap
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_stage pdn 1
