# Spare cells of C0 and C1 by island and type
#
# C0's spares are the instances named spare_ISLAND_MASTER_N. The patch renames
# the two spare flops that it uses and rewires the gates in place, so a spare
# of C0 counts as used in C1 when C1 no longer has it under its name, or when
# one of its input pins is on another net than in C0.
# Writes one line per island and type: island, type, cells in C0, left in C1.

proc read_block {odb_file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $odb_file
  return [[$db getChip] getBlock]
}

proc spare_key {name} {
  if {![regexp {^spare_([0-9]+)_(.+)_[0-9]+$} $name -> island master]} {
    return ""
  }
  return [list $island $master]
}

set before [read_block $::env(C1_SPARES_BEFORE)]
set after [read_block $::env(C1_SPARES_AFTER)]

set c0 [dict create]
set pins [dict create]
foreach inst [$before getInsts] {
  set key [spare_key [$inst getName]]
  if {$key ne ""} {
    dict incr c0 $key
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
        dict set pins [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]
      }
    }
  }
}
if {[dict size $c0] == 0} {
  utl::error FLW 980 "No spare cell in $::env(C1_SPARES_BEFORE)."
}

set left [dict create]
set used 0
foreach inst [$after getInsts] {
  set name [$inst getName]
  set key [spare_key $name]
  if {$key eq ""} {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [[$iterm getMTerm] getName]
      set net [expr {[$iterm getNet] == "NULL" ? "" : [[$iterm getNet] getName]}]
      if {![dict exists $pins $name $pin] || [dict get $pins $name $pin] ne $net} {
        set free 0
      }
    }
  }
  if {$free} {
    dict incr left $key
  }
}

set out [open $::env(C1_SPARES_OUT) w]
puts $out "island\ttype\tc0\tc1_left"
set total_c0 0
set total_left 0
foreach key [lsort -dictionary [dict keys $c0]] {
  set count [dict get $c0 $key]
  set rest [expr {[dict exists $left $key] ? [dict get $left $key] : 0}]
  incr total_c0 $count
  incr total_left $rest
  puts $out "[lindex $key 0]\t[lindex $key 1]\t$count\t$rest"
  if {$rest != $count} {
    puts "C1 spares: island [lindex $key 0] [lindex $key 1]: [expr {$count - $rest}] of $count used"
  }
}
close $out
puts "C1 spares: $total_c0 in C0, $total_left left in C1, [expr {$total_c0 - $total_left}] used"
