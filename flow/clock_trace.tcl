# ======================================================================
# clock_trace.tcl    clk_core tree paths, levels, power and gate copies
# ======================================================================
# CLOCK_STAGE names the stage (eco by default), CLOCK_SPEF its extracted
# parasitics and CLOCK_TRACE_DIR the folder for the reports. Arrivals are
# taken at SS as clock_report.tcl takes them, power at TT.

source [file join [file dirname [info script]] settings.tcl]
set_thread_count 3

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}
set trace_stage [env_or CLOCK_STAGE eco]
set spef        [env_or CLOCK_SPEF $final_dir/$design.spef]
set out_dir     [env_or CLOCK_TRACE_DIR $build_dir/$trace_stage/clock_trace]
file mkdir $out_dir
set start_time [clock seconds]

# ----------------------------------------------------------------------
# Libraries, database and parasitics
# ----------------------------------------------------------------------
# Two corners: slow for the arrivals, typical for power. Both read the
# one SPEF. The macros have a typical view only, which serves both.
set typical_libs {}
foreach vt {LVT RVT} {
    lappend typical_libs \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
lappend typical_libs $lib_dir/fakeram7_256x256.lib $lib_dir/fakeram7_128x64.lib

define_corners slow typical
foreach lib $slow_libs    { read_liberty -corner slow $lib }
foreach lib $typical_libs { read_liberty -corner typical $lib }
read_stage $trace_stage
set ::clock_tree_built 1
read_sdc $sdc_func
set_layer_parasitics
read_spef $spef

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set routing_layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} { lappend routing_layers [$layer getName] }
}

# ----------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------
# Rising arrival at SS, midway between early and late
proc arrival {pin {clock clk_core}} {
    with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    error "clock_trace: no $clock arrival at $pin"
}

proc plain {name} { string map {\\ {}} $name }

proc value_or {values key default} {
    if {[dict exists $values $key]} { return [dict get $values $key] }
    return $default
}

proc mean {values} {
    if {[llength $values] == 0} { return 0.0 }
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc center_um {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
         [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Routed length by layer of a net, in um, from the centre lines of its
# wire shapes; vias are counted apart.
proc net_wire {net} {
    set key [$net getName]
    if {[info exists ::wire_cache($key)]} { return $::wire_cache($key) }
    set layers [dict create]
    set vias 0
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set shapes [odb::dbWireShapeItr]
        set shape  [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                incr vias
                continue
            }
            dict incr layers [[$shape getTechLayer] getName] [$shape getLength]
        }
    }
    set total 0.0
    set result [dict create]
    foreach layer $::routing_layers {
        if {[dict exists $layers $layer]} {
            set length [expr {[dict get $layers $layer] / double($::dbu)}]
            dict set result $layer $length
            set total [expr {$total + $length}]
        }
    }
    set ::wire_cache($key) [list $total $result $vias]
    return $::wire_cache($key)
}

proc layer_text {layers} {
    set parts {}
    dict for {layer length} $layers {
        if {$length >= 0.05} { lappend parts [format "%s %.1f" $layer $length] }
    }
    if {[llength $parts] == 0} { return "none" }
    join $parts ", "
}

proc add_layers {total_var layers} {
    upvar $total_var total
    dict for {layer length} $layers {
        if {![dict exists $total $layer]} { dict set total $layer 0.0 }
        dict set total $layer [expr {[dict get $total $layer] + $length}]
    }
}

proc fanout {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

proc ndr_name {net} {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} { return - }
    return [$rule getName]
}

proc size_class {name master} {
    if {[string match ICG* $master]}                { return gate }
    if {[string match macro_clock_buffer_* $name]}  { return macro }
    foreach size {BUFx24 BUFx16f BUFx12 BUFx8 BUFx4} {
        if {[string match ${size}_* $master]} { return $size }
    }
    return other
}

# ----------------------------------------------------------------------
# Tree walk from each clock pin
# ----------------------------------------------------------------------
# A stage is a buffer, inverter or clock gate on a clock net; every other
# load is a sink. Levels count cell stages from the pin, so the first
# buffer is level 1.
proc walk_tree {clock} {
    set front [list [list [[$::block findBTerm $clock] getNet] ""]]
    set level 0
    while {[llength $front] > 0} {
        incr level
        set next {}
        foreach entry $front {
            lassign $entry net driver
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst   [$iterm getInst]
                set name   [$inst getName]
                set master [[$inst getMaster] getName]
                set input  [[$iterm getMTerm] getName]
                set output ""
                if {[regexp {^(BUF|INV|ICG)} $master]} {
                    foreach other [$inst getITerms] {
                        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set output $other }
                    }
                }
                if {$output eq ""} {
                    lappend ::sinks [list "$name/$input" $name $driver $clock \
                                         [[$inst getMaster] isBlock] {*}[center_um $inst]]
                    continue
                }
                set out_net [$output getNet]
                set ::stage($name) [dict create level $level master $master clock $clock \
                    parent $driver input "$name/$input" \
                    output "$name/[[$output getMTerm] getName]" net $out_net \
                    class [size_class $name $master] place [center_um $inst]]
                lappend ::stage_order $name
                lappend next [list $out_net $name]
            }
        }
        set front $next
    }
}

set sinks {}
set stage_order {}
walk_tree clk_core
set core_stage_count [llength $stage_order]
walk_tree clk_ingress

# Arrivals at both pins of every clk_core stage
foreach name $stage_order {
    if {[dict get $stage($name) clock] ne "clk_core"} continue
    set arrival_in($name)  [arrival [dict get $stage($name) input]]
    set arrival_out($name) [arrival [dict get $stage($name) output]]
}
set pin_arrival [arrival clk_core]

# Kind of stage: a buffer that drives one load over 10 um or more is a
# repeater, one that drives one load over less is padding for balance.
set kinds {gate branch repeater padding}
proc stage_kind {name} {
    set info $::stage($name)
    if {[dict get $info class] eq "gate"} { return gate }
    set net [dict get $info net]
    if {[fanout $net] > 1} { return branch }
    if {[lindex [net_wire $net] 0] >= 10.0} { return repeater }
    return padding
}

# Nearest gate above each stage; cell delay and delay by kind summed down
# the tree. The delay of a stage runs from its input to the next input.
foreach name $stage_order {
    set parent [dict get $stage($name) parent]
    set above_gate [expr {$parent eq "" ? "" : $gate_of($parent)}]
    set gate_of($name) [expr {[dict get $stage($name) class] eq "gate" ? $name : $above_gate}]
    if {[dict get $stage($name) clock] ne "clk_core"} continue
    set own [expr {$arrival_out($name) - $arrival_in($name)}]
    set kind_of($name) [stage_kind $name]
    if {$parent eq ""} {
        set cell_sum($name) $own
        set kind_delay($name) [dict create pin $arrival_in($name)]
        set kind_count($name) [dict create]
    } else {
        set cell_sum($name) [expr {$cell_sum($parent) + $own}]
        set kind_delay($name) $kind_delay($parent)
        dict set kind_delay($name) $kind_of($parent) [expr {[value_or $kind_delay($parent) $kind_of($parent) 0.0]
                                                            + $arrival_in($name) - $arrival_in($parent)}]
        set kind_count($name) $kind_count($parent)
        dict incr kind_count($name) $kind_of($parent)
    }
}

# ----------------------------------------------------------------------
# Register arrivals
# ----------------------------------------------------------------------
# The same registers and measure as clock_report.tcl
set sink_of [dict create]
foreach sink $sinks { dict set sink_of [plain [lindex $sink 0]] $sink }

set registers {}
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match fakeram* [get_property $cell ref_name]]} continue
    set name [get_full_name $pin]
    lappend registers [list $name [arrival $name]]
}
set registers [lsort -real -index 1 $registers]
set register_mean [mean [lmap register $registers {lindex $register 1}]]
set nearest [lindex $registers 0]
foreach register $registers {
    if {abs([lindex $register 1] - $register_mean) < abs([lindex $nearest 1] - $register_mean)} {
        set nearest $register
    }
}
set traced [list earliest [lindex $registers 0] mean $nearest latest [lindex $registers end]]

# ----------------------------------------------------------------------
# Report: traced paths
# ----------------------------------------------------------------------
proc chain_of {driver} {
    set chain {}
    while {$driver ne ""} {
        set chain [linsert $chain 0 $driver]
        set driver [dict get $::stage($driver) parent]
    }
    return $chain
}

set report [open $out_dir/clock_paths.txt w]
puts $report "clk_core registers      [llength $registers]"
puts $report [format "arrival mean ps         %.2f" $register_mean]
puts $report [format "arrival min ps          %.2f" [lindex $registers 0 1]]
puts $report [format "arrival max ps          %.2f" [lindex $registers end 1]]
puts $report "Arrivals in ps at SS, rising, midway between early and late. Cell is"
puts $report "output minus input arrival, wire is the next input minus this output."
puts $report "Kind: branch drives more than one load, repeater one load over 10 um"
puts $report "or more, padding one load over less, gate is an ICG. A stage's delay"
puts $report "runs from its input to the next stage's input."

set path_format "%-3s %-46s %-11s %-14s %-8s %6s %8s %8s %8s %8s  %s"
foreach {label register} $traced {
    lassign $register pin register_arrival
    set sink [dict get $sink_of [plain $pin]]
    set chain [chain_of [lindex $sink 2]]
    set inputs [concat [lmap name $chain {dict get $stage($name) input}] [list $pin]]

    puts $report ""
    puts $report [format "# %s register %s, arrival %.2f ps, at (%.1f, %.1f) um" \
                      $label $pin $register_arrival [lindex $sink 5] [lindex $sink 6]]
    puts $report [format $path_format lvl instance cell place_um kind fanout wire_um cell_ps wire_ps arr_ps layers_um]

    set port_net [[$block findBTerm clk_core] getNet]
    lassign [net_wire $port_net] length layers
    set first [arrival [lindex $inputs 0]]
    set pin_place [[$block findBTerm clk_core] getBBox]
    puts $report [format $path_format 0 "clk_core (pin)" - \
                      [format "%.1f,%.1f" [expr {[$pin_place xCenter] / double($dbu)}] [expr {[$pin_place yCenter] / double($dbu)}]] \
                      pin [fanout $port_net] [format %.1f $length] \
                      [format %.2f 0] [format %.2f [expr {$first - $pin_arrival}]] [format %.2f $first] \
                      [layer_text $layers]]
    set cell_total 0.0
    set wire_total [expr {$first - $pin_arrival}]
    set by_kind [dict create]
    set index 1
    foreach name $chain {
        set info $stage($name)
        set net [dict get $info net]
        lassign [net_wire $net] length layers
        set next_arrival [arrival [lindex $inputs $index]]
        set cell [expr {$arrival_out($name) - $arrival_in($name)}]
        set wire [expr {$next_arrival - $arrival_out($name)}]
        set loads [fanout $net]
        set kind $kind_of($name)
        lassign [value_or $by_kind $kind {0 0.0}] count delay
        dict set by_kind $kind [list [incr count] [expr {$delay + $cell + $wire}]]
        set cell_total [expr {$cell_total + $cell}]
        set wire_total [expr {$wire_total + $wire}]
        set ndr [ndr_name $net]
        puts $report [format $path_format [dict get $info level] [plain $name] \
                          [string map {_ASAP7_75t {}} [dict get $info master]] \
                          [format "%.1f,%.1f" {*}[dict get $info place]] $kind $loads \
                          [format %.1f $length] [format %.2f $cell] [format %.2f $wire] \
                          [format %.2f $next_arrival] \
                          "[layer_text $layers][expr {$ndr eq "-" ? "" : ", rule $ndr"}]"]
        incr index
    }
    set stages [llength $chain]
    puts $report [format "stages %d, cell %.2f ps, wire %.2f ps, sum %.2f ps against arrival %.2f ps" \
                      $stages $cell_total $wire_total [expr {$pin_arrival + $cell_total + $wire_total}] \
                      $register_arrival]
    puts $report [format "mean per stage %.2f ps, cell %.1f%% of the arrival" \
                      [expr {$register_arrival / $stages}] [expr {100.0 * $cell_total / $register_arrival}]]
    foreach kind $kinds {
        lassign [value_or $by_kind $kind {0 0.0}] count delay
        puts $report [format "%-9s stages %2d, %7.2f ps" $kind $count $delay]
    }
    set path_summary($label) [list $stages $cell_total $wire_total $register_arrival $by_kind]
}

# Every register, cell against wire
set cell_parts {}
set wire_parts {}
set stage_counts {}
set kind_totals [dict create]
foreach register $registers {
    lassign $register pin register_arrival
    set driver [lindex [dict get $sink_of [plain $pin]] 2]
    lappend cell_parts $cell_sum($driver)
    lappend wire_parts [expr {$register_arrival - $cell_sum($driver)}]
    lappend stage_counts [dict get $stage($driver) level]
    set delays $kind_delay($driver)
    dict set delays $kind_of($driver) [expr {[value_or $delays $kind_of($driver) 0.0]
                                             + $register_arrival - $arrival_in($driver)}]
    set counts $kind_count($driver)
    dict incr counts $kind_of($driver)
    foreach kind [concat pin $kinds] {
        dict lappend kind_totals "$kind delay" [value_or $delays $kind 0.0]
        dict lappend kind_totals "$kind count" [value_or $counts $kind 0]
    }
}
puts $report ""
puts $report "# every clk_core register"
puts $report [format "mean stages            %.2f (min %d, max %d)" [mean $stage_counts] \
                  [tcl::mathfunc::min {*}$stage_counts] [tcl::mathfunc::max {*}$stage_counts]]
puts $report [format "mean cell delay ps     %.2f" [mean $cell_parts]]
puts $report [format "mean wire delay ps     %.2f" [mean $wire_parts]]
puts $report "mean stages and delay by kind:"
foreach kind [concat pin $kinds] {
    puts $report [format "  %-9s stages %5.2f, %7.2f ps" $kind [mean [dict get $kind_totals "$kind count"]] \
                      [mean [dict get $kind_totals "$kind delay"]]]
}
set histogram [dict create]
foreach count $stage_counts { dict incr histogram $count }
puts $report "registers by stage count:"
foreach count [lsort -integer [dict keys $histogram]] {
    puts $report [format "  %2d stages  %6d" $count [dict get $histogram $count]]
}
close $report

# ----------------------------------------------------------------------
# Report: levels, rules and layers
# ----------------------------------------------------------------------
set classes {BUFx24 BUFx16f BUFx12 BUFx8 BUFx4 other gate macro}
set level_rows [dict create]
foreach name $stage_order {
    set info $stage($name)
    if {[dict get $info clock] ne "clk_core"} continue
    set level [dict get $info level]
    if {![dict exists $level_rows $level]} {
        dict set level_rows $level [dict create wire 0.0 layers {} ndr 0 nets 0]
        foreach class $classes { dict set level_rows $level $class 0 }
    }
    set row [dict get $level_rows $level]
    dict incr row [dict get $info class]
    lassign [net_wire [dict get $info net]] length layers
    dict set row wire [expr {[dict get $row wire] + $length}]
    set level_layers [dict get $row layers]
    add_layers level_layers $layers
    dict set row layers $level_layers
    dict incr row nets
    if {[ndr_name [dict get $info net]] ne "-"} { dict incr row ndr }
    dict set level_rows $level $row
}

set report [open $out_dir/clock_levels.txt w]
puts $report "clk_core stages by level (cell stages from the pin). gate is an ICG,"
puts $report "macro a macro clock buffer (BUFx8). wire_um is the routed length of the"
puts $report "nets that the level drives, ndr the number of them with a non-default rule."
puts $report ""
set level_format "%-5s %6s %7s %6s %5s %5s %5s %5s %5s %6s %9s %4s  %s"
puts $report [format $level_format level BUFx24 BUFx16f BUFx12 BUFx8 BUFx4 other gate macro cells wire_um ndr layers_um]
lassign [net_wire [[$block findBTerm clk_core] getNet]] length layers
puts $report [format $level_format pin - - - - - - - - - [format %.1f $length] \
                  [expr {[ndr_name [[$block findBTerm clk_core] getNet]] eq "-" ? 0 : 1}] [layer_text $layers]]
set totals [dict create wire 0.0 ndr 0 cells 0]
foreach class $classes { dict set totals $class 0 }
foreach level [lsort -integer [dict keys $level_rows]] {
    set row [dict get $level_rows $level]
    set cells [tcl::mathop::+ {*}[lmap class $classes {dict get $row $class}]]
    puts $report [format $level_format $level {*}[lmap class $classes {dict get $row $class}] $cells \
                      [format %.1f [dict get $row wire]] [dict get $row ndr] [layer_text [dict get $row layers]]]
    foreach class $classes { dict incr totals $class [dict get $row $class] }
    dict incr totals cells $cells
    dict incr totals ndr [dict get $row ndr]
    dict set totals wire [expr {[dict get $totals wire] + [dict get $row wire]}]
}
puts $report [format $level_format all {*}[lmap class $classes {dict get $totals $class}] \
                  [dict get $totals cells] [format %.1f [dict get $totals wire]] [dict get $totals ndr] ""]

# Non-default rules on any clock net
puts $report ""
puts $report "# clock nets with a non-default rule"
set driver_of [dict create]
foreach name $stage_order { dict set driver_of [[dict get $stage($name) net] getName] $name }
set rule_count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [ndr_name $net] eq "-"} continue
    lassign [net_wire $net] length layers
    set where "pin"
    if {[dict exists $driver_of [$net getName]]} {
        set driver [dict get $driver_of [$net getName]]
        set where "[dict get $stage($driver) clock] level [dict get $stage($driver) level]\
                   [string map {_ASAP7_75t {}} [dict get $stage($driver) master]]"
    }
    puts $report [format "%-22s %-12s %-36s fanout %4d  %7.1f um  %s" [plain [$net getName]] \
                      [ndr_name $net] $where [fanout $net] $length [layer_text $layers]]
    incr rule_count
}
puts $report "nets with a rule: $rule_count"
foreach rule [$block getNonDefaultRules] {
    set widths {}
    foreach layer_rule [$rule getLayerRules] {
        set layer [$layer_rule getLayer]
        if {[$layer getType] ne "ROUTING"} continue
        lappend widths [format "%s width %.3f (default %.3f) spacing %.3f (default %.3f)" [$layer getName] \
            [expr {[$layer_rule getWidth] / double($dbu)}] [expr {[$layer getWidth] / double($dbu)}] \
            [expr {[$layer_rule getSpacing] / double($dbu)}] [expr {[$layer getSpacing] / double($dbu)}]]
    }
    puts $report "rule [$rule getName]:"
    foreach line $widths { puts $report "  $line" }
}

# Routed clock wire by layer
set core_layers [dict create]
set core_vias 0
lassign [net_wire [[$block findBTerm clk_core] getNet]] length layers vias
add_layers core_layers $layers
incr core_vias $vias
foreach name $stage_order {
    if {[dict get $stage($name) clock] ne "clk_core"} continue
    lassign [net_wire [dict get $stage($name) net]] length layers vias
    add_layers core_layers $layers
    incr core_vias $vias
}
set all_layers [dict create]
set clock_net_count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    incr clock_net_count
    lassign [net_wire $net] length layers
    add_layers all_layers $layers
}
puts $report ""
puts $report "# routed clock wire by layer, um"
puts $report [format "%-6s %10s %10s" layer clk_core all_clock]
foreach layer $routing_layers {
    if {![dict exists $all_layers $layer]} continue
    set core [expr {[dict exists $core_layers $layer] ? [dict get $core_layers $layer] : 0.0}]
    puts $report [format "%-6s %10.1f %10.1f" $layer $core [dict get $all_layers $layer]]
}
puts $report [format "%-6s %10.1f %10.1f" total [tcl::mathop::+ {*}[dict values $core_layers]] \
                  [tcl::mathop::+ {*}[dict values $all_layers]]]
puts $report "clk_core tree nets [expr {$core_stage_count + 1}], vias $core_vias; CLOCK nets in the block $clock_net_count"
close $report

# ----------------------------------------------------------------------
# Report: power at TT by level
# ----------------------------------------------------------------------
# report_power lists the chosen cells one a line; the names come back
# escaped as the netlist has them.
with_output_to_variable text {
    report_power -instances [get_cells $stage_order] -corner typical -digits 6
}
set power_of [dict create]
foreach line [split $text \n] {
    if {[regexp {^\s*([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+(\S+)\s*$} \
             $line -> internal switching leakage total name]} {
        dict set power_of [plain $name] [list $internal $switching $leakage $total]
    }
}

set power_rows [dict create]
set groups [dict create]
set missing 0
foreach name $stage_order {
    set info $stage($name)
    if {![dict exists $power_of [plain $name]]} {
        incr missing
        continue
    }
    set key [expr {[dict get $info clock] eq "clk_core" ? [dict get $info level] : "ingress"}]
    set values [dict get $power_of [plain $name]]
    if {![dict exists $power_rows $key]} { dict set power_rows $key {0 0 0 0 0} }
    set row [dict get $power_rows $key]
    set row [list [expr {[lindex $row 0] + 1}] {*}[lmap old [lrange $row 1 end] new $values {expr {$old + $new * 1e3}}]]
    dict set power_rows $key $row
    switch -- [dict get $info clock]/[dict get $info class] {
        clk_core/gate  { set group gates }
        clk_core/macro { set group macro_buffers }
        clk_ingress/gate { set group ingress_gates }
        default {
            set group [expr {[dict get $info clock] eq "clk_core" ? "tree_buffers" : "ingress_buffers"}]
        }
    }
    if {![dict exists $groups $group]} { dict set groups $group {0 0 0 0 0} }
    set row [dict get $groups $group]
    dict set groups $group [list [expr {[lindex $row 0] + 1}] {*}[lmap old [lrange $row 1 end] new $values {expr {$old + $new * 1e3}}]]
}

set report [open $out_dir/clock_power.txt w]
puts $report "Clock network power at TT (typical libraries, same SPEF), mW, from"
puts $report "report_power -instances over the tree buffers, gates and macro clock"
puts $report "buffers. Switching is that of the net each cell drives. The activity is"
puts $report "the tool's own, with nothing annotated."
puts $report ""
set power_format "%-8s %6s %10s %10s %10s %10s"
puts $report [format $power_format level cells internal switching leakage total]
set core_total {0 0 0 0 0}
foreach level [lsort -integer [lsearch -all -inline -not [dict keys $power_rows] ingress]] {
    set row [dict get $power_rows $level]
    puts $report [format $power_format $level [lindex $row 0] {*}[lmap value [lrange $row 1 end] {format %.4f $value}]]
    set core_total [lmap old $core_total new $row {expr {$old + $new}}]
}
puts $report [format $power_format clk_core [lindex $core_total 0] {*}[lmap value [lrange $core_total 1 end] {format %.4f $value}]]
if {[dict exists $power_rows ingress]} {
    set row [dict get $power_rows ingress]
    puts $report [format $power_format ingress [lindex $row 0] {*}[lmap value [lrange $row 1 end] {format %.4f $value}]]
    set both [lmap old $core_total new $row {expr {$old + $new}}]
    puts $report [format $power_format both [lindex $both 0] {*}[lmap value [lrange $both 1 end] {format %.4f $value}]]
}
puts $report "cells without a power line: $missing"
puts $report ""
puts $report [format $power_format group cells internal switching leakage total]
foreach group {tree_buffers gates macro_buffers ingress_buffers ingress_gates} {
    if {![dict exists $groups $group]} continue
    set row [dict get $groups $group]
    puts $report [format $power_format $group [lindex $row 0] {*}[lmap value [lrange $row 1 end] {format %.4f $value}]]
}

# Activity the tool assumed, by level and kind of pin
puts $report ""
puts $report "# activity of the driven clock nets (transitions per second, duty, origin)"
set activity_rows [dict create]
foreach name $stage_order {
    set info $stage($name)
    if {[dict get $info clock] ne "clk_core"} continue
    lassign [get_property [get_pins [dict get $info output]] activity] density duty origin
    set key "[dict get $info level] [expr {[dict get $info class] eq "gate" ? "gate" : "buffer"}] $origin"
    dict lappend activity_rows $key $density
}
puts $report [format "%-5s %-7s %-11s %6s %12s %12s %12s" level kind origin cells min mean max]
foreach key [lsort -dictionary [dict keys $activity_rows]] {
    set densities [dict get $activity_rows $key]
    puts $report [format "%-5s %-7s %-11s %6d %12.4g %12.4g %12.4g" {*}$key [llength $densities] \
                      [tcl::mathfunc::min {*}$densities] [mean $densities] [tcl::mathfunc::max {*}$densities]]
}
puts $report "pin clk_core: [get_property [get_ports clk_core] activity]"
foreach name $stage_order {
    if {[dict get $stage($name) class] eq "gate"} {
        puts $report "gate [plain $name] ENA: [get_property [get_pins $name/ENA] activity]"
        puts $report "gate [plain $name] GCLK: [get_property [get_pins $name/GCLK] activity]"
        break
    }
}
with_output_to_variable text { report_activity_annotation }
puts $report [string trim $text]
puts $report ""
puts $report "# whole block at TT, by group"
with_output_to_variable text { report_power -corner typical }
puts $report [string trimright $text]
close $report

# ----------------------------------------------------------------------
# Report: gate copies
# ----------------------------------------------------------------------
# Copies are named clone_<n>_<original>, with every character of the
# original that is not a letter, digit or underscore written as "_".
set gate_registers [dict create]
foreach sink $sinks {
    lassign $sink pin name driver clock is_block x y
    if {$is_block || ![string match */CLK $pin] || $driver eq "" || $gate_of($driver) eq ""} continue
    dict lappend gate_registers $gate_of($driver) [list $x $y]
}

proc spread {points} {
    if {[llength $points] == 0} { return 0.0 }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
          + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc centroid_distance {place points} {
    if {[llength $points] == 0} { return 0.0 }
    set x [mean [lmap point $points {lindex $point 0}]]
    set y [mean [lmap point $points {lindex $point 1}]]
    expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}
}

set originals [dict create]
set copy_names {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {[string match u_* $name] || [string match g_* $name] || [string match clockgate* $name]} {
        regsub -all {[^A-Za-z0-9_]} [plain $name] _ key
        if {[dict exists $originals $key]} { puts "clock_trace: two originals give the key $key" }
        dict set originals $key [dict create name $name copies {}]
    } else {
        lappend copy_names $name
    }
}
set unmatched {}
foreach name $copy_names {
    if {![regexp {^clone_[0-9]+_(.+)$} $name -> key] || ![dict exists $originals $key]} {
        lappend unmatched $name
        continue
    }
    set members [dict get $originals $key copies]
    lappend members $name
    dict set originals $key copies $members
}

proc bin_of {value} {
    foreach {limit label} {20 0-20 50 20-50 100 50-100 200 100-200} {
        if {$value < $limit} { return $label }
    }
    return >200
}
proc count_bin {value} {
    foreach {limit label} {2 1 5 2-4 9 5-8 17 9-16 33 17-32 65 33-64 129 65-128} {
        if {$value < $limit} { return $label }
    }
    return >128
}
set spread_bins {0-20 20-50 50-100 100-200 >200}
set count_bins  {1 2-4 5-8 9-16 17-32 33-64 65-128 >128}

# Buffers that a gate drives, where the tree builder put a tree under it
proc buffer_loads {gate} {
    if {![info exists ::stage($gate)]} { return 0 }
    set count 0
    foreach iterm [[dict get $::stage($gate) net] getITerms] {
        if {[$iterm isInputSignal] && [info exists ::stage([[$iterm getInst] getName])]} { incr count }
    }
    return $count
}

set tree_shape [dict create]
set gate_file [open $out_dir/clock_gates.csv w]
puts $gate_file "gate,original,kind,clock,level,master,registers,spread_um,centroid_um,x_um,y_um,parent,parent_fanout,buffer_loads"
set bin_table [dict create]
set gate_spread_table [dict create]
set count_table [dict create]
set group_rows {}
set distances [dict create original {} copy {}]
foreach key [dict keys $originals] {
    set original [dict get $originals $key name]
    set members [concat [list $original] [dict get $originals $key copies]]
    set all_points {}
    set member_spreads {}
    set member_counts {}
    foreach member $members {
        set points [expr {[dict exists $gate_registers $member] ? [dict get $gate_registers $member] : {}}]
        set all_points [concat $all_points $points]
        set kind [expr {$member eq $original ? "original" : "copy"}]
        set place [center_um [$block findInst $member]]
        set member_spread [spread $points]
        set distance [centroid_distance $place $points]
        dict lappend distances $kind $distance
        lappend member_spreads $member_spread
        lappend member_counts [llength $points]
        dict lappend count_table "$kind [expr {[llength $members] > 1 ? "split" : "whole"}]" [llength $points]
        dict lappend gate_spread_table "$kind [bin_of $member_spread]" 1
        set level [expr {[info exists stage($member)] ? [dict get $stage($member) level] : "-"}]
        set clock [expr {[info exists stage($member)] ? [dict get $stage($member) clock] : "-"}]
        set parent [expr {[info exists stage($member)] ? [dict get $stage($member) parent] : ""}]
        set parent_fanout [expr {$parent eq "" ? 0 : [fanout [dict get $stage($parent) net]]}]
        set buffer_loads [buffer_loads $member]
        dict incr tree_shape "[expr {$buffer_loads > 0 ? "buffered" : "direct"}] [expr {[llength $members] > 1 ? "split" : "whole"}] $kind"
        puts $gate_file [format "%s,%s,%s,%s,%s,%s,%d,%.2f,%.2f,%.2f,%.2f,%s,%d,%d" [plain $member] [plain $original] \
            $kind $clock $level [[[$block findInst $member] getMaster] getName] [llength $points] \
            $member_spread $distance {*}$place [plain $parent] $parent_fanout $buffer_loads]
    }
    set copy_count [expr {[llength $members] - 1}]
    set whole [spread $all_points]
    dict lappend bin_table [bin_of $whole] [list $copy_count [llength $all_points]]
    lappend group_rows [list [plain $original] $copy_count [llength $all_points] $whole \
                            [tcl::mathfunc::max {*}$member_spreads] [tcl::mathfunc::min {*}$member_counts]]
}
close $gate_file

set register_file [open $out_dir/clock_gate_registers.csv w]
puts $register_file "gate,x_um,y_um"
dict for {gate points} $gate_registers {
    foreach point $points { puts $register_file [format "%s,%.3f,%.3f" [plain $gate] {*}$point] }
}
close $register_file

set report [open $out_dir/clock_gate_copies.txt w]
puts $report "clock gates              [expr {[dict size $originals] + [llength $copy_names]}]"
puts $report "originals                [dict size $originals]"
puts $report "copies                   [llength $copy_names]"
puts $report "copies without original  [llength $unmatched] [lrange $unmatched 0 4]"
puts $report "Spread is the width plus height of the box around the registers, in um."
puts $report "Registers count through buffers down to the next gate."
puts $report ""
puts $report "# originals by the spread of all their registers (original and copies together)"
set bin_format "%-8s %9s %11s %9s %11s %10s"
puts $report [format $bin_format spread_um originals with_copies copies copies_max registers]
foreach bin $spread_bins {
    set entries [expr {[dict exists $bin_table $bin] ? [dict get $bin_table $bin] : {}}]
    set counts [lmap entry $entries {lindex $entry 0}]
    set split [llength [lsearch -all -not $counts 0]]
    set copy_sum [expr {[llength $counts] ? [tcl::mathop::+ {*}$counts] : 0}]
    set copy_max [expr {[llength $counts] ? [tcl::mathfunc::max {*}$counts] : 0}]
    set register_sum [expr {[llength $entries] ? [tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] : 0}]
    puts $report [format $bin_format $bin [llength $entries] $split $copy_sum $copy_max $register_sum]
}

puts $report ""
puts $report "# every gate by the spread of its own registers"
puts $report [format "%-8s %9s %7s" spread_um originals copies]
foreach bin $spread_bins {
    set row {}
    foreach kind {original copy} {
        lappend row [expr {[dict exists $gate_spread_table "$kind $bin"] ? [llength [dict get $gate_spread_table "$kind $bin"]] : 0}]
    }
    puts $report [format "%-8s %9d %7d" $bin {*}$row]
}

# Rule: the widest group left whole against the narrowest one split
set whole_groups [lsearch -all -inline -index 1 -integer $group_rows 0]
set split_groups [lsearch -all -inline -index 1 -integer -not $group_rows 0]
puts $report ""
puts $report "# whole against split originals"
set rule_format "%-7s %6s %12s %12s %12s %14s %14s"
puts $report [format $rule_format kind groups spread_min spread_max registers_min registers_max member_spread_max]
foreach {label rows} [list whole $whole_groups split $split_groups] {
    if {[llength $rows] == 0} continue
    set spreads [lmap row $rows {lindex $row 3}]
    set counts  [lmap row $rows {lindex $row 2}]
    set members [lmap row $rows {lindex $row 4}]
    puts $report [format $rule_format $label [llength $rows] \
        [format %.1f [tcl::mathfunc::min {*}$spreads]] [format %.1f [tcl::mathfunc::max {*}$spreads]] \
        [tcl::mathfunc::min {*}$counts] [tcl::mathfunc::max {*}$counts] \
        [format %.1f [tcl::mathfunc::max {*}$members]]]
}
puts $report ""
puts $report "widest whole originals (name, registers, spread um):"
foreach row [lrange [lsort -real -decreasing -index 3 $whole_groups] 0 9] {
    puts $report [format "  %-60s %5d %7.1f" [lindex $row 0] [lindex $row 2] [lindex $row 3]]
}
puts $report "narrowest split originals (name, copies, registers, spread um, widest member um):"
foreach row [lrange [lsort -real -index 3 $split_groups] 0 9] {
    puts $report [format "  %-60s %3d %5d %7.1f %7.1f" [lindex $row 0] [lindex $row 1] [lindex $row 2] \
                      [lindex $row 3] [lindex $row 4]]
}
puts $report "copies per split original:"
set per_original [dict create]
foreach row $split_groups { dict incr per_original [lindex $row 1] }
foreach count [lsort -integer [dict keys $per_original]] {
    set rows [lsearch -all -inline -index 1 -integer $split_groups $count]
    set spreads [lmap row $rows {lindex $row 3}]
    set counts  [lmap row $rows {lindex $row 2}]
    puts $report [format "  %3d copies %5d originals, spread %.1f to %.1f um, registers %d to %d" $count \
                      [dict get $per_original $count] [tcl::mathfunc::min {*}$spreads] [tcl::mathfunc::max {*}$spreads] \
                      [tcl::mathfunc::min {*}$counts] [tcl::mathfunc::max {*}$counts]]
}

puts $report ""
puts $report "# gates by what they drive: buffered has a buffer tree under it, direct drives registers only"
puts $report [format "%-9s %14s %14s %8s" drives whole_original split_original copy]
foreach drives {direct buffered} {
    puts $report [format "%-9s %14d %14d %8d" $drives [value_or $tree_shape "$drives whole original" 0] \
                      [value_or $tree_shape "$drives split original" 0] [value_or $tree_shape "$drives split copy" 0]]
}

# Split groups share out their registers by place or mix them
set disjoint 0
foreach key [dict keys $originals] {
    set members [concat [list [dict get $originals $key name]] [dict get $originals $key copies]]
    if {[llength $members] < 2} continue
    set boxes {}
    foreach member $members {
        if {![dict exists $gate_registers $member]} continue
        set points [dict get $gate_registers $member]
        set xs [lmap point $points {lindex $point 0}]
        set ys [lmap point $points {lindex $point 1}]
        lappend boxes [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
                            [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
    }
    set overlap 0
    for {set i 0} {$i < [llength $boxes]} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
            lassign [lindex $boxes $i] x0 x1 y0 y1
            lassign [lindex $boxes $j] u0 u1 v0 v1
            if {$x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1} { set overlap 1 }
        }
    }
    if {!$overlap} { incr disjoint }
}
puts $report ""
puts $report "split originals whose members' register boxes do not overlap: $disjoint of [llength $split_groups]"

# Same register count, whole against split
puts $report ""
puts $report "# spread by register count, whole against split originals (median and 90th percentile, um)"
puts $report [format "%-9s %6s %8s %8s %6s %8s %8s" registers whole median p90 split median p90]
proc quantile {values fraction} {
    if {[llength $values] == 0} { return 0.0 }
    set sorted [lsort -real $values]
    lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]
}
foreach {low high} {1 4 5 6 7 8 9 12 13 64 65 1000} {
    set row {}
    foreach rows [list $whole_groups $split_groups] {
        set spreads {}
        foreach group $rows {
            if {[lindex $group 2] >= $low && [lindex $group 2] <= $high} { lappend spreads [lindex $group 3] }
        }
        lappend row [llength $spreads] [format %.1f [quantile $spreads 0.5]] [format %.1f [quantile $spreads 0.9]]
    }
    puts $report [format "%-9s %6s %8s %8s %6s %8s %8s" $low-$high {*}$row]
}

puts $report ""
puts $report "# registers per gate"
puts $report [format "%-8s %14s %14s %8s" registers whole_original split_original copy]
foreach bin $count_bins {
    set row {}
    foreach key {{original whole} {original split} {copy split}} {
        set matches 0
        if {[dict exists $count_table $key]} {
            foreach count [dict get $count_table $key] {
                if {[count_bin $count] eq $bin} { incr matches }
            }
        }
        lappend row $matches
    }
    puts $report [format "%-8s %14d %14d %8d" $bin {*}$row]
}
foreach key {{original whole} {original split} {copy split}} {
    if {![dict exists $count_table $key]} continue
    set counts [dict get $count_table $key]
    puts $report [format "%-16s gates %5d, registers mean %.1f, min %d, max %d, total %d" $key [llength $counts] \
                      [mean $counts] [tcl::mathfunc::min {*}$counts] [tcl::mathfunc::max {*}$counts] \
                      [tcl::mathop::+ {*}$counts]]
}

puts $report ""
puts $report "# distance from gate to the centroid of its registers (Manhattan, um)"
foreach kind {original copy} {
    set values [dict get $distances $kind]
    if {[llength $values] == 0} continue
    puts $report [format "%-9s gates %5d, mean %.1f, max %.1f" $kind [llength $values] \
                      [mean $values] [tcl::mathfunc::max {*}$values]]
}
close $report

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------
puts [format "clock_trace: registers %d, mean %.2f, min %.2f, max %.2f ps" [llength $registers] \
          $register_mean [lindex $registers 0 1] [lindex $registers end 1]]
foreach label {earliest mean latest} {
    lassign $path_summary($label) stages cell wire register_arrival
    puts [format "clock_trace: %-8s %.2f ps, %d stages, cell %.2f, wire %.2f" \
              $label $register_arrival $stages $cell $wire]
}
puts [format "clock_trace: clk_core clock power at TT %.3f mW over %d cells" \
          [lindex $core_total 4] [lindex $core_total 0]]
puts "clock_trace: reports in $out_dir, [expr {[clock seconds] - $start_time}] s"
