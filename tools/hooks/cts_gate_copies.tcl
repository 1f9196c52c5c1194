# ======================================================================
# cts_gate_copies.tcl    clock gate copies in the tree builder
# ======================================================================
# Sourced by flow/cts.tcl before the trees are built. laypnr copies an
# integrated clock gate whose registers lie far apart, so that each copy
# drives a local group; that needs the gate cells free in this stage.

unset_dont_use [lsearch -all -inline $dont_use ICG*]
lappend cts_options -clone_clock_gates
