# ======================================================================
# save_image.tcl    layout picture of one stage's DEF
# ======================================================================
# Run in openroad with QT_QPA_PLATFORM=offscreen; IMAGE_STAGE names the
# stage folder.

source [file join [file dirname [info script]] settings.tcl]

set stage $::env(IMAGE_STAGE)
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] { read_lef $lef }
read_def $build_dir/$stage/$design.def

save_image -width 1600 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build_dir/$stage/$design.png

# Cells are under a pixel high in the whole view, so a second picture
# shows the south-west quarter of the core.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -width 1600 \
    -area [list 0 0 [expr {[$die xMax] / $dbu / 4}] [expr {[$die yMax] / $dbu / 4}]] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build_dir/$stage/${design}_detail.png
