# Clock net transition on a stage's estimate
#
# Sources the project's clock net check (scripts/clock_slews.tcl) in the
# stage's own session, on the parasitics that the stage estimates, and
# prints its verdict. The stage's session holds the slow and fast corners,
# so the slews judged are the slow corner's. ESKER_CLOCK_ESTIMATE_LIMIT is
# the figure in ps that an estimate must meet, under the 80 ps of the
# requirements by a margin for the difference between the estimate and the
# extracted wires. A miss does not stop the stage: the check on the routed
# database is the one that decides.

proc esker_clock_estimate {stage estimate} {
  set ::clock_slews_in_session 1
  set ::env(CHECK_SPEF) $estimate
  set ::env(CHECK_CORNER) SS
  set ::env(CHECK_MODE) func
  set ::env(SLEWS_TABLES) [file join $::env(REPORTS_DIR) clock_slews_$stage]
  set ::env(CHECK_LIMIT) $::env(ESKER_CLOCK_ESTIMATE_LIMIT)
  set ::clock_slews_verdict ""
  if {[catch {uplevel #0 [list source $::env(ESKER_CLOCK_SLEWS_TCL)]} message]} {
    puts "Clock estimate after $stage: $message"
    set ::clock_slews_verdict FAIL
  }
  set ::clock_slews_in_session 0
  # The estimate leaves the arrivals to be found again; find them, so that
  # later reports in the stage see timed paths
  find_timing_paths -path_delay max -group_path_count 1
  puts "Clock estimate after $stage: $::clock_slews_verdict against $::env(CHECK_LIMIT) ps"
}
