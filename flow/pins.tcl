# ======================================================================
# pins.tcl    pin sides and scan pin order
# ======================================================================
# Sourced by the floorplan and again after the first global placement.

set pin_block [ord::get_db_block]
set pin_die   [$pin_block getDieArea]
set pin_dbu   [$pin_block getDbUnitsPerMicron]
set die_x     [expr {double([$pin_die xMax]) / $pin_dbu}]
set die_y     [expr {double([$pin_die yMax]) / $pin_dbu}]

proc ports_matching {pattern} {
    set names {}
    foreach bterm [$::pin_block getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    return [lsort -dictionary $names]
}

proc edge_span {from to} {
    format "%.2f-%.2f" [expr {$from * $::die_x}] [expr {$to * $::die_x}]
}

# Data interfaces: ingress west, egress east
set_io_pin_constraint -pin_names [ports_matching ingress_*] -region left:*
set_io_pin_constraint -pin_names [ports_matching egress_*]  -region right:*

# Clocks and resets on the north edge, each above its own domain
set_io_pin_constraint -pin_names {clk_ingress rst_ingress_n} -region top:[edge_span 0.02 0.20]
set_io_pin_constraint -pin_names {clk_core rst_core_n}       -region top:[edge_span 0.40 0.60]
set_io_pin_constraint -pin_names {scan_en}                   -region bottom:[edge_span 0.40 0.60]

# Scan chains run south to north. Chain 15 shifts on the ingress clock
# and stands at the west end; chains 0 to 14 follow west to east.
set scan_count 16
for {set chain 0} {$chain < $scan_count} {incr chain} {
    if {$chain == 15} {
        set share 0.03
    } else {
        set share [expr {0.08 + 0.88 * ($chain + 0.5) / 15}]
    }
    set x [expr {round($share * $die_x / 0.048) * 0.048}]
    place_pin -pin_name "scan_in\[$chain\]"  -layer $pin_ver_layer -location [list $x 0.0] \
        -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer $pin_ver_layer -location [list $x $die_y] \
        -force_to_die_boundary
}

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer \
    -corner_avoidance 5.0 -min_distance 2 -min_distance_in_tracks
