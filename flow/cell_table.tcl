# ======================================================================
# cell_table.tcl    cells added after synthesis, by stage and kind
# ======================================================================
# Run by tclsh with the cell lists of the stages in flow order. A cell
# counts in the stage where its name first appears; cells that a stage
# removes are subtracted there.

set kinds {synthesis tap tie port_buffer scan_en_tree placement_repair design_repair
           clock_tree setup_repair shift_hold macro_hold functional_hold}

proc read_list {file} {
    set cells {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[llength $line] != 4} { error "cell_table: unparsed line in $file: $line" }
        lassign $line name master area kind
        if {$kind ni $::kinds} { error "cell_table: unknown kind $kind in $file" }
        dict set cells $name [list $area $kind]
    }
    close $channel
    if {[dict size $cells] == 0} { error "cell_table: $file is empty" }
    return $cells
}

set stages {}
set previous {}
foreach file $argv {
    set stage [file rootname [file tail $file]]
    lappend stages $stage
    set cells [read_list $file]
    foreach kind $kinds {
        set count($stage,$kind) 0
        set area($stage,$kind) 0.0
    }
    dict for {name entry} $cells {
        if {[dict exists $previous $name]} continue
        lassign $entry cell_area kind
        incr count($stage,$kind)
        set area($stage,$kind) [expr {$area($stage,$kind) + $cell_area}]
    }
    dict for {name entry} $previous {
        if {[dict exists $cells $name]} continue
        lassign $entry cell_area kind
        incr count($stage,$kind) -1
        set area($stage,$kind) [expr {$area($stage,$kind) - $cell_area}]
    }
    set previous $cells
}

# Final count by kind
foreach kind $kinds {
    set final_count($kind) 0
    set final_area($kind) 0.0
}
dict for {name entry} $previous {
    lassign $entry cell_area kind
    incr final_count($kind)
    set final_area($kind) [expr {$final_area($kind) + $cell_area}]
}

# ----------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------
proc row {label values} {
    set line [format "%-17s" $label]
    foreach value $values { append line [format " %12s" $value] }
    return $line
}

puts "Cells added by stage (net of removals)"
puts [row kind [concat $stages final area_um2]]
set total_count 0
set total_area 0.0
foreach kind $kinds {
    set values {}
    foreach stage $stages { lappend values $count($stage,$kind) }
    lappend values $final_count($kind) [format %.1f $final_area($kind)]
    puts [row $kind $values]
    incr total_count $final_count($kind)
    set total_area [expr {$total_area + $final_area($kind)}]
}
set values {}
foreach stage $stages {
    set sum 0
    foreach kind $kinds { incr sum $count($stage,$kind) }
    lappend values $sum
}
lappend values $total_count [format %.1f $total_area]
puts [row total $values]
