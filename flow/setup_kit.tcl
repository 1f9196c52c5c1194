#!/usr/bin/env tclsh
# ======================================================================
# setup_kit.tcl    ASAP7 kit with every SLVT cell removed
# ======================================================================
#
# Usage: tclsh flow/setup_kit.tcl SOURCE_PLATFORM KIT_FOLDER
#
# The kit is copied file by file. A file that holds SLVT cells only is
# left out, a file that mixes threshold flavours loses its SLVT cells,
# and every other file is copied byte for byte.

package require Tcl 8.6

set source_dir [file normalize [lindex $argv 0]]
set kit_dir    [file normalize [lindex $argv 1]]
if {$source_dir eq "" || $kit_dir eq "" || ![file isdirectory $source_dir]} {
    puts stderr "usage: setup_kit.tcl SOURCE_PLATFORM KIT_FOLDER"
    exit 2
}

# SLVT names
# Cells end in _ASAP7_75t_SL. Files of one flavour carry SLVT, _SL_ or
# a trailing _SL in their names.
set slvt_cell      {_ASAP7_75t_SL}
set slvt_cell_re   {[A-Za-z0-9_]+_ASAP7_75t_SL\M}
set slvt_file_res  {{_SLVT_} {_SL_} {_SL\.v$}}

proc slvt_only_file {name} {
    foreach re $::slvt_file_res {
        if {[regexp $re $name]} { return 1 }
    }
    return 0
}

proc read_text {path} {
    set channel [open $path rb]
    set data [read $channel]
    close $channel
    if {[string match *.gz $path]} {
        set data [zlib gunzip $data]
    }
    return $data
}

proc write_text {path data} {
    set channel [open $path wb]
    if {[string match *.gz $path]} {
        set data [zlib gzip $data]
    }
    puts -nonewline $channel $data
    close $channel
}

# Filters by view
# Each returns the text without SLVT cells and the names it removed.

proc filter_lef {text} {
    set kept {}
    set removed {}
    set skip ""
    foreach line [split $text \n] {
        if {$skip eq "" && [regexp {^\s*MACRO\s+(\S+)} $line -> name]
                && [string match *$::slvt_cell $name]} {
            set skip $name
            lappend removed $name
            continue
        }
        if {$skip ne ""} {
            if {[regexp "^\\s*END\\s+$skip\\s*\$" $line]} { set skip "" }
            continue
        }
        lappend kept $line
    }
    return [list [join $kept \n] $removed]
}

proc filter_verilog {text} {
    set kept {}
    set removed {}
    set skip 0
    foreach line [split $text \n] {
        if {!$skip && [regexp {^\s*module\s+([A-Za-z0-9_]+)} $line -> name]
                && [string match *$::slvt_cell $name]} {
            set skip 1
            lappend removed $name
            continue
        }
        if {$skip} {
            if {[regexp {^\s*endmodule} $line]} { set skip 0 }
            continue
        }
        lappend kept $line
    }
    return [list [join $kept \n] $removed]
}

# A Liberty cell group is cut out by counting braces from its header.
proc filter_liberty {text} {
    set removed {}
    set out ""
    set position 0
    set header_re "cell\\s*\\(\\s*\"?(\[A-Za-z0-9_\]+$::slvt_cell)\"?\\s*\\)\\s*\\x7b"
    while {[regexp -indices -start $position $header_re $text match name_range]} {
        lassign $match start brace
        lappend removed [string range $text {*}$name_range]
        append out [string range $text $position [expr {$start - 1}]]
        set depth 1
        set index [expr {$brace + 1}]
        set length [string length $text]
        while {$depth > 0 && $index < $length} {
            set next [string first "\}" $text $index]
            set open [string first "\{" $text $index]
            if {$open >= 0 && $open < $next} {
                incr depth
                set index [expr {$open + 1}]
            } else {
                incr depth -1
                set index [expr {$next + 1}]
            }
        }
        set position $index
    }
    append out [string range $text $position end]
    return [list $out $removed]
}

# Walk and copy
set removed_files {}
set removed_cells {}
set filtered_files {}

proc copy_tree {from to} {
    file mkdir $to
    foreach path [lsort [glob -nocomplain -directory $from *]] {
        set name [file tail $path]
        set target [file join $to $name]
        if {[file isdirectory $path]} {
            copy_tree $path $target
            continue
        }
        if {[slvt_only_file $name]} {
            lappend ::removed_files $path
            continue
        }
        set view ""
        switch -glob -- $name {
            *.lef              { set view lef }
            *.lib - *.lib.gz   { set view liberty }
            *.v - *.sv         { set view verilog }
        }
        if {$view eq ""} {
            file copy -force $path $target
            continue
        }
        set text [read_text $path]
        if {![regexp $::slvt_cell_re $text]} {
            file copy -force $path $target
            continue
        }
        lassign [filter_$view $text] text cells
        write_text $target $text
        lappend ::filtered_files $target
        lappend ::removed_cells {*}$cells
    }
}

file delete -force $kit_dir
copy_tree $source_dir $kit_dir

# Check of the result
# No cell view may still define or name an SLVT cell. A GDS is binary,
# so its structure names are searched as bytes.
set leftovers {}
proc scan_tree {dir} {
    foreach path [glob -nocomplain -directory $dir *] {
        if {[file isdirectory $path]} {
            scan_tree $path
            continue
        }
        if {![regexp {\.(lef|lib|lib\.gz|v|sv|gds|gds\.gz)$} $path]} { continue }
        if {[regexp $::slvt_cell_re [read_text $path]]} {
            lappend ::leftovers $path
        }
    }
}
scan_tree $kit_dir

set report [open [file join $kit_dir slvt_removed.txt] w]
puts $report "source $source_dir"
puts $report "files_removed [llength $removed_files]"
foreach path $removed_files { puts $report "  [file tail $path]" }
puts $report "files_filtered [llength $filtered_files]"
foreach path $filtered_files { puts $report "  [file tail $path]" }
puts $report "cells_removed [llength $removed_cells]"
foreach cell [lsort -unique $removed_cells] { puts $report "  $cell" }
close $report

puts "kit: [llength $removed_files] files removed, [llength $filtered_files] filtered,\
      [llength $removed_cells] cell views removed"
if {[llength $leftovers] > 0} {
    puts stderr "kit: SLVT cells remain in [join $leftovers {, }]"
    exit 1
}
puts "kit: no SLVT cell in $kit_dir"
