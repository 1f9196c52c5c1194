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

global_connect
file mkdir $build_dir/scan_swap
puts "scan_swap: $swapped flops replaced"

set report [open $build_dir/scan_swap/scan_swap.txt w]
puts $report "swapped_flops     $swapped"
close $report

write_stage scan_swap
