# ======================================================================
# place_global.tcl    global placement and final pin placement
# ======================================================================

source [file join [file dirname [info script]] settings.tcl]

load_libraries
read_stage scan_swap
read_sdc $sdc_func
set_layer_parasitics
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# scan_en is held by case analysis here, so timed placement would buffer
# it as an untimed chain some thirty cells deep. It stays whole until the
# scan stitch builds its tree.
set_dont_touch [get_nets scan_en]

# ----------------------------------------------------------------------
# Egress stage east of the last column
# ----------------------------------------------------------------------
# The egress stage drives 164 output pins on the east edge and takes
# egress_ready with a third of the cycle left. Left free, the placer drew
# most of its registers and port multiplexers 75 to 100 um west, beside
# the aligner across the decoded store's columns, and both its port paths
# then failed by 25 to 120 ps after the tree (run 09). A region along
# the east edge keeps the egress stage there during global placement: its
# registers and the gates between them and the egress ports. The aligner
# feeds the stage register to register across the strip. The placer keeps
# every other cell out of a region, and with the aligner in it as well,
# the aligner's clock gate enables from the splitter failed by 140 ps.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set last_column 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set last_column [expr {max($last_column, [[$inst getBBox] xMax])}]
    }
}
set halo [expr {round($macro_halo_x * [$block getDbUnitsPerMicron])}]
set egress_region [odb::dbRegion_create $block egress_region]
$egress_region setRegionType INCLUSIVE
set region_width [expr {round($egress_region_width * [$block getDbUnitsPerMicron])}]
odb::dbBox_create $egress_region [expr {max($last_column + $halo, [$core xMax] - $region_width)}] [$core yMin] \
    [$core xMax] [$core yMax]
set egress_group [odb::dbGroup_create $egress_region egress_group]

proc is_register {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [string match *DFF* [$master getName]] || [string match SDF* [$master getName]]}
}

# Gates back from a net to the registers before it, or on from it to
# the registers after it
proc join_cone {net backward depth} {
    if {$depth > 12} return
    foreach iterm [$net getITerms] {
        if {$backward ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $::region_members [$inst getName]] || [is_register $inst]} continue
        dict set ::region_members [$inst getName] 1
        $::egress_group addInst $inst
        foreach other [$inst getITerms] {
            set other_net [$other getNet]
            if {$other_net eq "NULL" || [$other_net getSigType] ne "SIGNAL"} continue
            if {$backward ? ![$other isInputSignal] : ![$other isOutputSignal]} continue
            join_cone $other_net $backward [expr {$depth + 1}]
        }
    }
}

set region_members {}
set region_registers 0
foreach inst [$block getInsts] {
    if {![string match u_egress.* [$inst getName]]} continue
    dict set region_members [$inst getName] 1
    incr region_registers
    $egress_group addInst $inst
}
foreach bterm [$block getBTerms] {
    if {![string match egress_* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    join_cone [$bterm getNet] [expr {[$bterm getIoType] eq "OUTPUT"}] 0
}
puts "place_global: $region_registers registers and [expr {[dict size $region_members] - $region_registers}] gates in the egress region"

# First pass without the pins, which then go where their cells are
global_placement -skip_io -density $place_density
source [file join $flow_dir pins.tcl]

global_placement -timing_driven -routability_driven -density $place_density

# The region served the placer only: clock tree and repair buffers, which
# join no group, must be free to stand among the egress registers.
odb::dbGroup_destroy $egress_group
odb::dbRegion_destroy $egress_region

estimate_parasitics -placement
report_design_area
report_worst_slack -max

write_stage place_global
