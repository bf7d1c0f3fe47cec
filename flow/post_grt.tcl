# Global route checks

# Report antenna violations left after repair
check_antennas -verbose

# Report the tree and slack at both corners
source [file join [file dirname [info script]] clock_report.tcl]
report_clock_figures "after global route"

# Judge the clock nets on the global route estimate
source [file join [file dirname [info script]] clock_estimate.tcl]
esker_clock_estimate grt global_routing
