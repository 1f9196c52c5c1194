# ======================================================================
# floorplan.tcl    outline, macro columns, rows, taps and pins
# ======================================================================

source [file join [file dirname [info script]] settings.tcl]

foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] { read_lef $lef }
load_libraries
read_verilog $build_dir/synth/$design.synth.v
link_design $design
read_sdc $sdc_func

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
file mkdir $build_dir/floorplan

proc um {value} { expr {double($value) / $::dbu} }
proc snap {value pitch} { expr {round($value / $pitch) * $pitch} }

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------
# The core is the frozen outline of the re-freeze (settings.tcl). The
# utilization that the synthesized cells and the macros give in it is
# printed against the 62% target.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_width  $frozen_core_width
set core_height $frozen_core_height
if {abs([snap $core_width $site_width] - $core_width) > 1e-6
    || abs([snap $core_height $row_height] - $core_height) > 1e-6} {
    error "floorplan: the frozen core $core_width x $core_height um is off the site grid"
}
set die_width   [expr {$core_width  + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.2f%% against %.0f%%" \
          $cell_area $macro_area $core_width $core_height \
          [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {100.0 * $utilization}]]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------
# Macros by master and wrapper
# ----------------------------------------------------------------------
proc macros_of {master_name wrapper} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        if {![regexp "^${wrapper}\[./\]" [$inst getName]]} continue
        lappend found [$inst getName]
    }
    return [lsort -dictionary $found]
}

set large_master [[ord::get_db] findMaster $large_macro]
set small_master [[ord::get_db] findMaster $small_macro]
set macro_width  [um [$large_master getWidth]]
set macro_height [um [$large_master getHeight]]
set small_width  [um [$small_master getWidth]]
set small_height [um [$small_master getHeight]]

foreach column $macro_columns {
    set wrapper [lindex $column 1]
    if {![info exists waiting($wrapper)]} {
        set waiting($wrapper) [macros_of $large_macro $wrapper]
    }
}
set small_waiting [macros_of $small_macro $small_wrapper]

# Strip widths share what the columns leave of the core.
set column_count [llength $macro_columns]
set weight_sum 0
set back_to_back 0
foreach {strip weight} $strip_weights {
    incr weight_sum $weight
    if {$weight == 0} { incr back_to_back }
}
set strip_space [expr {$core_width - $column_count * $macro_width - $back_to_back * $back_to_back_gap}]
set strip_unit  [expr {double($strip_space) / $weight_sum}]
set narrowest   [tcl::mathfunc::min {*}[lmap {strip weight} $strip_weights {expr {$weight > 0 ? $weight : 1e9}}]]
if {$narrowest * $strip_unit < 2 * $macro_halo_x} {
    error "floorplan: a strip of [expr {$narrowest * $strip_unit}] um leaves no room beside the macros"
}

# Three slots a column, spaced evenly from the bottom to the top edge.
set slot_gap [expr {($core_height - 3 * $macro_height) / 4.0}]
if {$slot_gap < 0} { error "floorplan: core too low for three macros" }

set x $core_margin
set column_boxes {}
foreach column $macro_columns {strip weight} $strip_weights {
    if {$weight == 0} {
        set x [expr {$x + $back_to_back_gap}]
    } else {
        set x [expr {$x + $weight * $strip_unit}]
    }
    if {$column eq ""} break
    lassign $column column_name wrapper facing
    set x [snap $x $site_width]
    set orient [expr {$facing eq "west" ? "R0" : "MY"}]

    for {set slot 0} {$slot < 3} {incr slot} {
        set y [snap [expr {$core_margin + $slot_gap + $slot * ($macro_height + $slot_gap)}] $row_height]
        if {[llength $waiting($wrapper)] > 0} {
            set waiting($wrapper) [lassign $waiting($wrapper) name]
            place_macro -macro_name $name -location [list $x $y] -orientation $orient
            puts "floorplan: $name $column_name slot $slot at $x $y $orient"
        } elseif {[llength $small_waiting] > 0} {
            # Small macros stand at the slot's pin edge, one above the other.
            set small_x [expr {$facing eq "west" ? $x : $x + $macro_width - $small_width}]
            set small_x [snap $small_x $site_width]
            set step [expr {($macro_height - 2 * $small_height) / 3.0}]
            foreach k {0 1} {
                if {[llength $small_waiting] == 0} break
                set small_waiting [lassign $small_waiting name]
                set small_y [snap [expr {$y + $step + $k * ($small_height + $step)}] $row_height]
                place_macro -macro_name $name -location [list $small_x $small_y] -orientation $orient
                puts "floorplan: $name $column_name slot $slot at $small_x $small_y $orient"
            }
        }
    }
    lappend column_boxes [list $column_name $x [expr {$x + $macro_width}]]
    set x [expr {$x + $macro_width}]
}

foreach wrapper [array names waiting] {
    if {[llength $waiting($wrapper)] > 0} {
        error "floorplan: no slot for $waiting($wrapper)"
    }
}
if {[llength $small_waiting] > 0} { error "floorplan: no slot for $small_waiting" }

# ----------------------------------------------------------------------
# Blockages over the columns
# ----------------------------------------------------------------------
# A column has no rows and no placement: the gaps between its macros are
# too short for taps.
foreach box $column_boxes {
    lassign $box column_name x_low x_high
    set x_low  [expr {max($core_margin, $x_low - $macro_halo_x)}]
    set x_high [expr {min($core_margin + $core_width, $x_high + $macro_halo_x)}]
    odb::dbBlockage_create $block \
        [expr {round($x_low * $dbu)}] [expr {round($core_margin * $dbu)}] \
        [expr {round($x_high * $dbu)}] [expr {round(($core_margin + $core_height) * $dbu)}]
}

# ----------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------
# The vertical halo spans the core, so rows are cut over the whole column.
tapcell -distance $tap_distance \
    -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo_x -halo_width_y $core_height

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------
source [file join $flow_dir pins.tcl]

# Routing layers and record
set_routing_layers -signal $signal_layers -clock $clock_layers

set report [open $build_dir/floorplan/floorplan.txt w]
puts $report [format "cell_area_um2     %.1f" $cell_area]
puts $report [format "macro_area_um2    %.1f" $macro_area]
puts $report [format "core_width_um     %.3f" $core_width]
puts $report [format "core_height_um    %.3f" $core_height]
puts $report [format "utilization_pct   %.2f" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "strip_unit_um     %.3f" $strip_unit]
puts $report [format "slot_gap_um       %.3f" $slot_gap]
close $report

write_stage floorplan 1
