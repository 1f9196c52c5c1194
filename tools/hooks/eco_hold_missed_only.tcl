# ======================================================================
# eco_hold_missed_only.tcl    hold repair of the ECO on missed ends only
# ======================================================================
# Sourced by flow/eco.tcl. By default laypnr's hold repair also pads
# ends that already meet the margin: with one end 0.06 ps under it, the
# ECO added 848 hold buffers, nine of them on scan_out[3], which then kept
# 153 ps of hold at FF and lost 220 ps of setup at SS.

lappend hold_options -hold_missed_only
