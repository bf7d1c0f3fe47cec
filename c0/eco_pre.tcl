# C0 timing ECO: connection changes before any parasitics are read
#
# Sourced by flow/eco.tcl (ESKER_ECO_PRE_ESTIMATE_TCL) once incremental
# global routing has started: far registers move to a nearer leaf of their
# tree (c0/rehome.tcl), then each long clock net named in
# ESKER_CLOCK_SPLIT_NETS gets a repeater at the middle of its route
# (c0/clock_split.tcl).

source [file join [file dirname [file normalize [info script]]] rehome.tcl]
source [file join [file dirname [file normalize [info script]]] clock_split.tcl]
