# ======================================================================
# handoff_sdc.tcl    standalone constraints of one mode for the top
# ======================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count 3

set mode       $::env(HANDOFF_MODE)
set mode_sdc   [file join [file dirname $sdc_func] ${design}_$mode.sdc]
set views_dir  $build_dir/views
set output     $views_dir/${design}_$mode.sdc
file mkdir $views_dir

load_corner_libraries
read_stage eco
read_spef $final_dir/$design.spef

# ----------------------------------------------------------------------
# Constraints as the flow reads them after the tree
# ----------------------------------------------------------------------
# Every SDC command that the mode file runs is recorded with its objects
# resolved and with the place in the source that ran it. The file below
# is written from that record, not from the source text.
set sdc_commands {
    create_clock create_generated_clock set_propagated_clock
    set_clock_uncertainty set_clock_latency set_clock_transition
    set_clock_groups set_clock_sense
    set_case_analysis set_disable_timing set_logic_zero set_logic_one
    set_timing_derate
    set_driving_cell set_drive set_load set_input_transition
    set_max_transition set_max_capacitance set_max_fanout set_fanout_load
    set_input_delay set_output_delay
    set_false_path set_max_delay set_min_delay set_multicycle_path group_path
}
set exception_commands {set_false_path set_max_delay set_min_delay set_multicycle_path group_path}
set object_commands {
    Port get_ports  Pin get_pins  Instance get_cells  Net get_nets
    Clock get_clocks  LibertyCell get_lib_cells  LibertyPort get_lib_pins
}

namespace eval original {}
set recorded {}

proc describe {value} {
    set kinds {}
    foreach element $value {
        if {![regexp {^_[0-9a-f]+_p_([A-Za-z]+)$} $element -> kind]} {
            return [list text $value]
        }
        dict lappend kinds $kind [get_full_name $element]
    }
    if {![dict size $kinds]} { return [list text $value] }
    dict for {kind names} $kinds {
        if {![dict exists $::object_commands $kind]} { error "handoff_sdc: no query for objects of kind $kind" }
        dict set kinds $kind [lsort -unique -dictionary $names]
    }
    return [list objects $kinds]
}

# read_sdc runs the mode file command by command, so a command of that
# file is found by its text. A sourced file reports its own line.
proc place_of {frame} {
    if {[dict get $frame type] eq "source"} {
        return [list [dict get $frame file] [dict get $frame line]]
    }
    if {[dict get $frame type] ne "eval" || ![dict exists $frame cmd]} { return {} }
    set first [string trim [lindex [split [dict get $frame cmd] \n] 0]]
    set number 0
    foreach line [source_lines $::mode_sdc] {
        incr number
        if {[string trim $line] eq $first} { return [list $::mode_sdc $number] }
    }
    return {}
}

proc source_lines {file} {
    if {![info exists ::source_text($file)]} {
        set channel [open $file]
        set ::source_text($file) [split [read $channel] \n]
        close $channel
    }
    return $::source_text($file)
}

proc record {command arguments frame} {
    lappend ::recorded [dict create command $command \
        arguments [lmap argument $arguments { describe $argument }] \
        place [place_of $frame]]
}

foreach command $sdc_commands {
    rename ::$command ::original::$command
    proc ::$command {args} [format {
        record %1$s $args [info frame -1]
        uplevel 1 [list ::original::%1$s {*}$args]
    } $command]
}

# As for the timing views, flow_scan_en_free stays unset. The layout
# stages set it only to have scan_en repaired for hold, and neither mode
# frees that port.
set ::clock_tree_built 1
read_sdc $mode_sdc

foreach command $sdc_commands {
    rename ::$command {}
    rename ::original::$command ::$command
}

# ----------------------------------------------------------------------
# Record against the timer
# ----------------------------------------------------------------------
# Every command that the timer writes back must be one that was recorded.
file mkdir $views_dir/sdc_handoff
set loaded_sdc $views_dir/sdc_handoff/${design}_${mode}_loaded.sdc
write_sdc -digits 6 $loaded_sdc
set recorded_names [lsort -unique [lmap entry $recorded { dict get $entry command }]]
foreach line [source_lines $loaded_sdc] {
    if {[regexp {^([a-z_]+)} $line -> name] && $name ne "current_design" && $name ni $recorded_names} {
        error "handoff_sdc: the timer holds $name, which was not recorded"
    }
}

# ----------------------------------------------------------------------
# Source comments
# ----------------------------------------------------------------------
proc is_comment {line} { string match "#*" [string trim $line] }
proc is_rule {line} { regexp {^\s*#\s*[-=]{10,}\s*$} $line }

# The comment block right above a command. An exception takes the
# comment that heads its paragraph, which may stand above other commands
# that lead up to it.
proc comment_above {place exception} {
    if {![llength $place]} { return {} }
    lassign $place file number
    set lines [source_lines $file]
    set index [expr {$number - 2}]
    while {$exception && $index >= 0} {
        set line [lindex $lines $index]
        if {[string trim $line] eq "" || [is_comment $line]} break
        incr index -1
    }
    set block {}
    while {$index >= 0 && [is_comment [lindex $lines $index]]} {
        set line [lindex $lines $index]
        if {[is_rule $line]} { return {} }
        set block [linsert $block 0 [string trim $line]]
        incr index -1
    }
    return $block
}

# The ruled section title above a command in its source file
proc section_of {place} {
    if {![llength $place]} { return "" }
    lassign $place file number
    set lines [source_lines $file]
    for {set index [expr {$number - 2}]} {$index >= 2} {incr index -1} {
        if {[is_rule [lindex $lines $index]] && [is_rule [lindex $lines [expr {$index - 2}]]]} {
            return [string trim [string range [string trim [lindex $lines [expr {$index - 1}]]] 1 end]]
        }
    }
    return ""
}

# ----------------------------------------------------------------------
# Clock arrival at the reference registers
# ----------------------------------------------------------------------
# {early late} of the rising clock at a pin, in ps, at one corner
proc clock_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    foreach line [split $text \n] {
        if {[regexp "^\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+) " $line -> early late]} {
            return [list $early $late]
        }
    }
    error "handoff_sdc: no arrival of $clock at $pin at $corner"
}

set corner slow
set other_corner fast
set references {}
foreach entry $recorded {
    if {[dict get $entry command] ni {set_input_delay set_output_delay}} continue
    set clock ""
    set pin ""
    set arguments [dict get $entry arguments]
    for {set i 0} {$i < [llength $arguments]} {incr i} {
        set argument [lindex $arguments $i]
        if {$argument eq {text -clock}} { set clock [lindex $arguments $i+1 1] }
        if {$argument eq {text -reference_pin}} { set pin [lindex [dict get [lindex $arguments $i+1 1] Pin] 0] }
    }
    if {$pin ne "" && ![dict exists $references $clock]} {
        dict set references $clock pin $pin
        dict set references $clock $corner [clock_arrival $pin $clock $corner]
        dict set references $clock $other_corner [clock_arrival $pin $clock $other_corner]
        dict set references $clock mean_$corner [mean_clock_arrival $clock $corner]
        dict set references $clock mean_$other_corner [mean_clock_arrival $clock $other_corner]
    } elseif {$pin ne "" && [dict get $references $clock pin] ne $pin} {
        error "handoff_sdc: $clock has two reference registers"
    }
}

# ----------------------------------------------------------------------
# Writer
# ----------------------------------------------------------------------
proc object_text {kinds} {
    set parts {}
    dict for {kind names} $kinds {
        foreach name $names {
            if {[regexp {[\s{}\\]} $name]} { error "handoff_sdc: $name can't be written in braces" }
        }
        set rows {}
        set row ""
        foreach name $names {
            if {$row ne "" && [string length "$row $name"] > 80} {
                lappend rows $row
                set row $name
            } else {
                set row [string trimleft "$row $name"]
            }
        }
        lappend rows $row
        lappend parts "\[[dict get $::object_commands $kind] {[join $rows " \\\n        "]}\]"
    }
    if {[llength $parts] == 1} { return [lindex $parts 0] }
    return "\[list [join $parts { }]\]"
}

proc argument_text {argument} {
    lassign $argument type value
    if {$type eq "objects"} { return [object_text $value] }
    if {[string is double -strict $value] || [regexp {^-?[A-Za-z_][A-Za-z0-9_]*$} $value]} { return $value }
    return [list $value]
}

# One command; a long one is broken before each list of objects and the
# option that carries it.
proc command_text {command arguments} {
    set pieces [lmap argument $arguments { argument_text $argument }]
    set text [join [concat [list $command] $pieces]]
    if {[string length $text] <= 100 && [string first \n $text] < 0} { return $text }
    set text $command
    set count [llength $arguments]
    for {set i 0} {$i < $count} {incr i} {
        set piece [lindex $pieces $i]
        set next [lindex $arguments [expr {$i + 1}] 0]
        if {[regexp {^-[A-Za-z]} $piece] && $next eq "objects"} {
            append text " \\\n    " $piece " " [lindex $pieces [incr i]]
        } elseif {[lindex $arguments $i 0] eq "objects"} {
            append text " \\\n    " $piece
        } else {
            append text " " $piece
        }
    }
    return $text
}

# Port delay against the clock's edge at its port: the reference
# register's arrival is added on inputs and taken off on outputs, late
# for -max and early for -min, as the timer counts a -reference_pin.
proc port_delay_texts {command arguments} {
    set flags {}
    set clock ""
    set pin ""
    set positional {}
    for {set i 0} {$i < [llength $arguments]} {incr i} {
        lassign [lindex $arguments $i] type value
        if {$type eq "text" && $value in {-clock -reference_pin}} {
            incr i
            if {$value eq "-clock"} { set clock [lindex $arguments $i 1] } else { set pin [lindex $arguments $i] }
        } elseif {$type eq "text" && [string match -* $value] && ![string is double -strict $value]} {
            lappend flags $value
        } else {
            lappend positional [lindex $arguments $i]
        }
    }
    if {$pin eq ""} { return [list [command_text $command $arguments]] }
    if {"-clock_fall" in $flags} { error "handoff_sdc: -clock_fall with -reference_pin is not converted" }
    lassign $positional delay ports
    set sides [lmap side {-max -min} { if {$side in $flags} { set side } else continue }]
    if {![llength $sides]} { set sides {-max -min} }
    set others [lmap flag $flags { if {$flag in {-max -min}} continue; set flag }]
    lassign [dict get $::references $clock $::corner] early late
    set texts {}
    foreach side $sides {
        if {$command eq "set_input_delay"} {
            set value [expr {[lindex $delay 1] + ($side eq "-max" ? $late : $early)}]
        } else {
            set value [expr {[lindex $delay 1] - ($side eq "-max" ? $early : $late)}]
        }
        set options [lmap word [concat -clock $clock $side $others [format %.3f $value]] { list text $word }]
        lappend texts [command_text $command [concat $options [list $ports]]]
    }
    return $texts
}

set groups {
    Clocks             {create_clock create_generated_clock set_propagated_clock set_clock_uncertainty
                        set_clock_latency set_clock_transition set_clock_groups set_clock_sense}
    "Case analysis"    {set_case_analysis set_disable_timing set_logic_zero set_logic_one}
    Derates            {set_timing_derate}
    "Drivers and loads" {set_driving_cell set_drive set_load set_input_transition set_max_transition
                        set_max_capacitance set_max_fanout set_fanout_load}
    "Port delays"      {set_input_delay set_output_delay}
    Exceptions         {set_false_path set_max_delay set_min_delay set_multicycle_path group_path}
}

proc ruled_title {title} {
    set rule "# [string repeat - 70]"
    return "$rule\n# $title\n$rule"
}

set ss_name [dict get {slow SS fast FF} $corner]
set ff_name [dict get {slow SS fast FF} $other_corner]
set port_note [list \
    "Each delay counts from the clock's edge at the block's clock port and" \
    "holds the $ss_name arrival of that clock at the register below, the one" \
    "nearest the mean arrival of its clock. Inputs add the late arrival to" \
    "-max and the early one to -min, and outputs take the early arrival off" \
    "-max and the late one off -min. For $ff_name the top must swap these arrivals" \
    "for the $ff_name ones. The top's tree must clock the registers that face" \
    "these ports later than the block's clock port by the mean arrival," \
    "which is the insertion delay of the block's clock pin." \
    "" \
    "Paths to outputs lose the clock reconvergence credit that the block's" \
    "own constraints take between the launching register and the one below," \
    "so they show less slack here than in the block's sign-off." \
    "" \
    [format "%-12s %-44s %8s %8s %8s %8s %8s %8s" Clock "Register clock pin" \
        "$ss_name early" "$ss_name late" "$ss_name mean" "$ff_name early" "$ff_name late" "$ff_name mean"]]
foreach clock [lsort [dict keys $references]] {
    lassign [dict get $references $clock $corner] early late
    lassign [dict get $references $clock $other_corner] fast_early fast_late
    lappend port_note [format "%-12s %-44s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $clock \
        [dict get $references $clock pin] $early $late [dict get $references $clock mean_$corner] \
        $fast_early $fast_late [dict get $references $clock mean_$other_corner]]
}

set body {}
dict for {title commands} $groups {
    set entries [lmap entry $recorded { if {[dict get $entry command] in $commands} { set entry } else continue }]
    if {![llength $entries]} continue
    lappend body "" [ruled_title $title]
    if {$title eq "Port delays"} {
        foreach line $port_note { lappend body [string trimright "# $line"] }
        lappend body ""
    }
    set fresh 1
    set last_section ""
    set last_comment ""
    foreach entry $entries {
        set command [dict get $entry command]
        set place [dict get $entry place]
        set exception [expr {$command in $exception_commands}]
        set comment [comment_above $place $exception]
        if {$exception && ![llength $comment]} {
            error "handoff_sdc: $command at $place has no reason above it"
        }
        set section [section_of $place]
        if {$title eq "Port delays" && $section ne $last_section} {
            if {!$fresh} { lappend body "" }
            lappend body "# $section"
            set last_section $section
            set last_comment ""
            set fresh 1
        }
        if {[llength $comment] && ($exception || $comment ne $last_comment)} {
            if {!$fresh} { lappend body "" }
            lappend body {*}$comment
        }
        set last_comment $comment
        set fresh 0
        if {$command in {set_input_delay set_output_delay}} {
            lappend body {*}[port_delay_texts $command [dict get $entry arguments]]
        } else {
            lappend body [command_text $command [dict get $entry arguments]]
        }
    }
}

# ----------------------------------------------------------------------
# File
# ----------------------------------------------------------------------
set banner "# [string repeat = 70]"
set channel [open $output w]
puts $channel $banner
puts $channel "# [file tail $output]    $mode mode, standalone for the top"
puts $channel $banner
puts $channel "# Generated by flow/handoff_sdc.tcl from the ECO database and"
puts $channel "# constraints/[file tail $mode_sdc]. Edits are lost on the next run."
puts $channel "# Times in ps and loads in fF."
puts $channel [join $body \n]
close $channel

puts "handoff_sdc: $mode written to $output, [llength $recorded] commands"
dict for {clock reference} $references {
    puts [format "handoff_sdc: %s reference %s %s %s" $clock [dict get $reference pin] \
        [dict get $reference $corner] [dict get $reference $other_corner]]
}
puts [format "handoff_sdc: %s setup %.3f hold %.3f at %s" $mode \
    [worst_slack -max -scene $corner] [worst_slack -min -scene $corner] $ss_name]
