#!/usr/bin/env bash
# Hold all but one route-class OpenROAD run at a time on this machine.
#
# A detailed route, a timing ECO round (flow/eco.tcl, eco/b0.tcl) or C1's
# patch routing peaks at 22 to 24 GB. Two full runs side by side on a
# machine of 47 GB therefore hold every such process but one with SIGSTOP
# while it runs, and let the next go on with SIGCONT when it ends. A held
# process keeps the memory it had when it was held, which is a few GB when
# it is caught within the poll interval of its start.
#
# Only processes that ignore SIGHUP (started with nohup) are held: the kernel
# sends SIGHUP to a stopped process in an orphaned process group, which would
# end a run that does not ignore it.
#
# The process that started first keeps running and later ones wait, in the
# order of their start times. Process IDs are not that order: after they
# wrap, a later process can have the lower ID, and holding the running one
# for it let both grow to 22 GB and the kernel end one for memory.
#
# Usage: nohup scripts/route_hold.sh [LOG] &   (stop it with kill)
log=${1:-/tmp/route_hold.log}
pattern='openroad.bin.*(detail_route\.tcl|/flow/eco\.tcl|/eco/b0\.tcl|c1_route\.tcl)'
ignores_hup() {
  local mask
  mask=$(awk '/^SigIgn/ {print $2}' "/proc/$1/status" 2>/dev/null) || return 1
  [ -n "$mask" ] && (( 16#$mask & 1 ))
}
state_of() { awk '{print $3}' "/proc/$1/stat" 2>/dev/null; }
while true; do
  # by start time (clock ticks since boot, field 22 of /proc/PID/stat)
  mapfile -t pids < <(for pid in $(pgrep -f "$pattern"); do
    start=$(awk '{print $22}' "/proc/$pid/stat" 2>/dev/null) && echo "$start $pid"
  done | sort -n -k1,1 -k2,2 | awk '{print $2}')
  keep=""
  # a process that cannot be held runs first
  for pid in "${pids[@]}"; do
    ignores_hup "$pid" || { keep=$pid; break; }
  done
  if [ -z "$keep" ]; then
    for pid in "${pids[@]}"; do
      [ "$(state_of "$pid")" != T ] && { keep=$pid; break; }
    done
  fi
  if [ -z "$keep" ] && [ ${#pids[@]} -gt 0 ]; then
    keep=${pids[0]}
  fi
  for pid in "${pids[@]}"; do
    st=$(state_of "$pid") || continue
    if [ "$pid" = "$keep" ] || ! ignores_hup "$pid"; then
      if [ "$st" = T ]; then
        kill -CONT "$pid" && echo "$(date +%T) resume $pid" >> "$log"
      fi
    elif [ "$st" != T ]; then
      kill -STOP "$pid" && echo "$(date +%T) hold $pid while $keep runs" >> "$log"
    fi
  done
  sleep 15
done
