# ======================================================================
# check_slvt.tcl    count of SLVT instances in a layout
# ======================================================================
# CHECK_DEF names the layout; CHECK_LEFS may add LEF files that the
# layout needs beyond the trimmed kit. Exits 1 on any SLVT instance.

source [file join [file dirname [info script]] settings.tcl]

set extra_lefs [expr {[info exists ::env(CHECK_LEFS)] ? $::env(CHECK_LEFS) : ""}]
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs $extra_lefs] { read_lef $lef }
read_def $::env(CHECK_DEF)

set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_SL$} $master]} {
        if {$count < 10} { puts "slvt: [$inst getName] $master" }
        incr count
    }
}
puts "slvt_instances $count"
if {$count > 0} {
    puts "check_slvt: FAIL"
    exit 1
}
puts "check_slvt: PASS"
