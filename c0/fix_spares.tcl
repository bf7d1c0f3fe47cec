# C0 placement completion

# Connect the supplies of the cells that repair added
# Global connection warns of every dont_touch cell that it skips, which the
# spares are, with their supplies already connected.
suppress_message ODB 383
source [file join [file dirname [file normalize [info script]]] .. flow supply_connect.tcl]

set block [ord::get_db_block]

# Fix the spare and revision cells where legalization put them
# Later legalizations then leave the islands whole and each revision pair
# side by side, as a metal change needs them.
set islands [dict create]
set pairs [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^spare_(\d+)_} $name -> island]} {
    dict lappend islands $island $inst
  } elseif {[regexp {^u_regs\.u_revision\[(\d+)\]\.} $name -> bit]
            && [regexp {^TIE(HI|LO)x1_} [[$inst getMaster] getName]]} {
    dict lappend pairs $bit $inst
  } else {
    continue
  }
  $inst setPlacementStatus FIRM
}

# Report how far legalization spread them
proc spread {cells} {
  set boxes [lmap inst $cells {$inst getBBox}]
  set width [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] - [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]}]
  set height [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] - [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]}]
  return [list [ord::dbu_to_microns $width] [ord::dbu_to_microns $height]]
}
set widest {0 0}
dict for {island cells} $islands {
  lassign [spread $cells] width height
  if {$width + $height > [tcl::mathop::+ {*}$widest]} {
    set widest [list $width $height]
    set widest_island $island
  }
}
set cells [tcl::mathop::+ {*}[lmap {island cells} $islands {llength $cells}]]
puts [format "Spares: %d cells of %d islands fixed; the widest island, %s, spans %.2f x %.2f um" $cells \
  [dict size $islands] [expr {[dict size $islands] ? $widest_island : "none"}] {*}$widest]
set apart 0
dict for {bit cells} $pairs {
  lassign [lmap inst $cells {$inst getBBox}] first second
  set distance [expr {abs([$first xMin] + [$first xMax] - [$second xMin] - [$second xMax]) / 2
                      + abs([$first yMin] + [$first yMax] - [$second yMin] - [$second yMax]) / 2}]
  set apart [expr {max($apart, $distance)}]
}
puts [format "Revision: %d cells fixed; the centres of each bit's two cells lie at most %.3f um apart" \
  [tcl::mathop::+ {*}[lmap {bit cells} $pairs {llength $cells}]] [ord::dbu_to_microns $apart]]
