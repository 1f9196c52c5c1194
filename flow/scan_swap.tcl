# ======================================================================
# scan_swap.tcl    plain flops replaced by SDFH scan flops
# ======================================================================
# No ASAP7 scan flop has an asynchronous reset; the RTL resets
# synchronously, so every flop has a scan twin of the same drive. The
# twin keeps the instance name, D, CLK and QN; SE joins scan_en here and
# SI is joined by the stitch after global placement.

source [file join [file dirname [info script]] settings.tcl]

load_libraries
read_stage pdn

set block [ord::get_db_block]
set db    [ord::get_db]

# Scan enable net
set scan_en_net [$block findNet scan_en]
if {$scan_en_net eq "NULL"} {
    set scan_en_net [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en_net
}

# Swap
set swapped 0
set refused {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF[A-Z]*x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> kind vt]} continue
    if {![dict exists $scan_swap $kind]} {
        lappend refused "[$inst getName] ($master_name)"
        continue
    }
    set scan_master [$db findMaster [dict get $scan_swap $kind]_ASAP7_75t_$vt]
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $pins {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_en_net
    incr swapped
}
if {[llength $refused] > 0} {
    error "scan_swap: no scan twin for [llength $refused] flops, such as [lindex $refused 0]"
}

# Clock gates on scan_en
# Synthesis ties the SE pin of the gates that it infers low, which would
# stop their flops in shift. Every ICG's SE joins scan_en, and a tie cell
# left without loads goes.
set gate_count 0
set released {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SE]
    set old_net [$enable getNet]
    if {$old_net ne "NULL" && $old_net ne $scan_en_net} {
        $enable disconnect
        dict set released [$old_net getName] $old_net
    }
    $enable connect $scan_en_net
    incr gate_count
}

set ties_removed 0
dict for {name net} $released {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach driver $drivers {
            odb::dbInst_destroy $driver
            incr ties_removed
        }
        odb::dbNet_destroy $net
    }
}

global_connect
file mkdir $build_dir/scan_swap
puts "scan_swap: $swapped flops replaced, $gate_count clock gates on scan_en"

set report [open $build_dir/scan_swap/scan_swap.txt w]
puts $report "swapped_flops     $swapped"
puts $report "clock_gates_se    $gate_count"
puts $report "tie_cells_removed $ties_removed"
close $report

write_stage scan_swap
