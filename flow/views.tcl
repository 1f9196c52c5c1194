# ======================================================================
# views.tcl    abstract and timing views for integration
# ======================================================================

source [file join [file dirname [info script]] settings.tcl]

# ----------------------------------------------------------------------
# One corner a session
# ----------------------------------------------------------------------
# With several corners loaded, a timing model of the fast corner takes
# the slow corner's delays and hides hold misses at the top, so each
# corner's view is written in a session of its own.
set corner $::env(VIEW_CORNER)
set views_dir $build_dir/views
file mkdir $views_dir

foreach lib $slow_libs {
    read_liberty [string map [list _SS_ _${corner}_] $lib]
}
read_stage eco
read_spef $final_dir/$design.spef

# ----------------------------------------------------------------------
# Constraints without input drivers
# ----------------------------------------------------------------------
# A model written with set_driving_cell on the inputs counts that cell's
# delay into every arc of the view, and the top sets its own drivers, so
# the functional constraints are read from a copy without those lines.
set sdc_dir $views_dir/sdc_$corner
file mkdir $sdc_dir
foreach source_file [glob [file dirname $sdc_func]/*.sdc] {
    set channel [open $source_file]
    set lines [split [read $channel] \n]
    close $channel
    set kept {}
    foreach line $lines {
        if {![string match set_driving_cell* [string trim $line]]} { lappend kept $line }
    }
    set channel [open $sdc_dir/[file tail $source_file] w]
    puts -nonewline $channel [join $kept \n]
    close $channel
}
set ::clock_tree_built 1
read_sdc $sdc_dir/[file tail $sdc_func]

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
if {$corner eq "TT"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}
puts "views: $corner written to $views_dir"
