# C0 spare islands and revision cells

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set hook_dir [file dirname [file normalize [info script]]]
set row [lindex [$block getRows] 0]
set row_height [[$row getSite] getHeight]
set site_width [[$row getSite] getWidth]

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

proc is_loaded {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[llength [[$iterm getNet] getBTerms]]} {
      return 1
    }
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isInputSignal]} {
        return 1
      }
    }
  }
  return 0
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Pair the revision cells by bit
set pairs [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_regs\.u_revision\[(\d+)\]\.} [plain [$inst getName]] -> bit]
      && [regexp {^TIE(HI|LO)x1_} [[$inst getMaster] getName]]} {
    dict lappend pairs $bit $inst
  }
}

# Move each unloaded revision cell beside its partner
# Global placement puts a cell without a net anywhere, and a strap change
# must reach it from its partner's net on M1 and M2.
set field 0
foreach bit [lsort -integer [dict keys $pairs]] {
  set cells [dict get $pairs $bit]
  set loaded [lmap inst $cells {expr {[is_loaded $inst] ? $inst : [continue]}}]
  set unloaded [lmap inst $cells {expr {[is_loaded $inst] ? [continue] : $inst}}]
  if {[llength $loaded] != 1 || [llength $unloaded] != 1} {
    utl::error FLW 960 "Revision bit $bit has [llength $loaded] loaded and [llength $unloaded] unloaded cells, not one of each."
  }
  set loaded [lindex $loaded 0]
  set unloaded [lindex $unloaded 0]
  set box [$loaded getBBox]
  set width [[$unloaded getMaster] getWidth]
  set x [$box xMax]
  if {$x + $width > [$core xMax]} {
    set x [expr {[$box xMin] - $width}]
  }
  lassign [centre $unloaded] old_x old_y
  $unloaded setOrient [$loaded getOrient]
  $unloaded setLocation $x [$box yMin]
  $unloaded setPlacementStatus PLACED
  lassign [centre $unloaded] new_x new_y
  set level [expr {[string match TIEHI* [[$loaded getMaster] getName]] ? 1 : 0}]
  set field [expr {$field | ($level << $bit)}]
  puts [format "Revision: bit %2d strapped to %-16s %s moved %.1f um beside it" $bit \
    [[$loaded getMaster] getName] [plain [$unloaded getName]] \
    [microns [expr {abs($new_x - $old_x) + abs($new_y - $old_y)}]]]
}
puts [format "Revision: %d pairs, field 0x%04x" [dict size $pairs] $field]

# Collect the placed logic cells by bin, and the areas islands keep out of
# Bins are 20 um wide and a quarter of the core high. The areas are the
# macros with their halos, the CDF pin channels and the blockages at their
# mouths.
set bin_width [expr {20 * $dbu}]
set bin_rows 4
set bin_height [expr {double([$core dy]) / $bin_rows}]
set bin_columns [expr {int(ceil(double([$core dx]) / $bin_width))}]
set logic {}
set logic_names {}
set bins [dict create]
set blocked {}
set macro_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend blocked [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    continue
  }
  if {![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
      || ![$inst isPlaced]} {
    continue
  }
  lassign [centre $inst] x y
  set column [expr {min($bin_columns - 1, int(($x - [$core xMin]) / $bin_width))}]
  set bin_row [expr {min($bin_rows - 1, int(($y - [$core yMin]) / $bin_height))}]
  dict lappend bins [list $column $bin_row] [list $x $y]
  lappend logic [list $x $y]
  lappend logic_names [$inst getName]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Keep islands out of the pin channels between facing banks as well
# Between the halos a channel leaves a strip barely wider than an island,
# and an island there took the bank input wires' tracks: the leaf clock net
# of its flops went round the banks on M2 and reached 71 ps at SS after
# global routing. The bank clock gates and hold cells deep in a channel are
# left up to about 23 um from an island.
set channel [expr {round(($::env(CDF_CHANNEL_WIDTH) + 2 * [ord::dbu_to_microns $site_width]) * $dbu)}]
foreach left $macro_boxes {
  foreach right $macro_boxes {
    lassign $left left_x0 left_y0 left_x1 left_y1
    lassign $right right_x0 right_y0 right_x1 right_y1
    set bottom [expr {max($left_y0, $right_y0)}]
    set top [expr {min($left_y1, $right_y1)}]
    if {$right_x0 > $left_x1 && $right_x0 - $left_x1 <= $channel && $top > $bottom} {
      lappend blocked [list $left_x1 $bottom $right_x0 $top]
    }
  }
}

# Place the islands' points in each bin
# One island for every 1,000 cells, rounded up, and none under 100 cells.
# Several islands start from equal slices of the bin's cells in x and settle
# on their cells by a few rounds of k-means.
proc centroid {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

proc island_points {points count} {
  set sorted [lsort -real -index 0 $points]
  set total [llength $sorted]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    lappend centres [centroid [lrange $sorted $first $last]]
  }
  for {set round 0} {$round < 10 && $count > 1} {incr round} {
    set groups [lrepeat $count {}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance Inf
      for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $centres $index] centre_x centre_y
        set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      lset groups $best end+1 $point
    }
    set centres [lmap group $groups centre $centres {expr {[llength $group] ? [centroid $group] : $centre}}]
  }
  return $centres
}

set cells_per_island 1000
set fewest_cells 100
set points {}
foreach key [lsort -dictionary [dict keys $bins]] {
  set members [dict get $bins $key]
  if {[llength $members] < $fewest_cells} {
    continue
  }
  set count [expr {int(ceil(double([llength $members]) / $cells_per_island))}]
  foreach point [island_points $members $count] {
    lappend points [list {*}$point $key [llength $members]]
  }
}

# Lay out one island in three rows
# Each cell goes to the shortest row, widest cells first, and the rows are
# centred on the island's point.
set island_cells {
  SDFHx1 2 NAND2x1 3 NOR2x1 3 AOI21x1 2 OAI21x1 2 AOI22x1 1 OAI22x1 1
  INVx1 3 BUFx2 2 BUFx4 1 HB1xp67 2 TIELOx1 1 TIEHIx1 1
}
set island_rows 3
set layout {}
foreach {type count} $island_cells {
  set master [[ord::get_db] findMaster ${type}_ASAP7_75t_R]
  if {$master eq "NULL"} {
    utl::error FLW 961 "No master ${type}_ASAP7_75t_R for the spare islands."
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend layout [list $type $index $master [$master getWidth]]
  }
}
set layout [lsort -integer -decreasing -index 3 $layout]
set row_widths [lrepeat $island_rows 0]
set placed {}
foreach cell $layout {
  set shortest 0
  for {set index 1} {$index < $island_rows} {incr index} {
    if {[lindex $row_widths $index] < [lindex $row_widths $shortest]} {
      set shortest $index
    }
  }
  lappend placed [list {*}$cell $shortest [lindex $row_widths $shortest]]
  lset row_widths $shortest [expr {[lindex $row_widths $shortest] + [lindex $cell 3]}]
}
set half_width [expr {[tcl::mathfunc::max {*}$row_widths] / 2 + $site_width}]
set half_height [expr {$island_rows * $row_height / 2 + $row_height}]

# Move points out of the keep-out areas
# Each area grows by half an island, and a point inside one goes to the
# nearest point outside every such area, inside the core.
set keep_out [lmap box $blocked {
  lassign $box x0 y0 x1 y1
  list [expr {$x0 - $half_width}] [expr {$y0 - $half_height}] [expr {$x1 + $half_width}] [expr {$y1 + $half_height}]
}]
set bounds [list [expr {[$core xMin] + $half_width}] [expr {[$core yMin] + $half_height}] \
  [expr {[$core xMax] - $half_width}] [expr {[$core yMax] - $half_height}]]

proc blocking {x y keep_out} {
  set found {}
  foreach box $keep_out {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      lappend found $box
    }
  }
  return $found
}

proc free_point {x y keep_out bounds} {
  lassign $bounds left bottom right top
  set frontier [list [list [expr {min(max($x, $left), $right)}] [expr {min(max($y, $bottom), $top)}]]]
  for {set depth 0} {$depth < 5} {incr depth} {
    set best ""
    set best_distance Inf
    set next {}
    foreach point $frontier {
      lassign $point point_x point_y
      set inside [blocking $point_x $point_y $keep_out]
      if {![llength $inside]} {
        set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
        if {$distance < $best_distance} {
          set best $point
          set best_distance $distance
        }
        continue
      }
      foreach box $inside {
        lassign $box x0 y0 x1 y1
        foreach candidate [list [list [expr {$x0 - 1}] $point_y] [list [expr {$x1 + 1}] $point_y] \
                             [list $point_x [expr {$y0 - 1}]] [list $point_x [expr {$y1 + 1}]]] {
          lassign $candidate candidate_x candidate_y
          if {$candidate_x >= $left && $candidate_x <= $right && $candidate_y >= $bottom && $candidate_y <= $top} {
            lappend next $candidate
          }
        }
      }
    }
    if {$best ne ""} {
      return $best
    }
    set frontier $next
  }
  utl::error FLW 962 [format "No free point for a spare island near (%.1f, %.1f um)." [microns $x] [microns $y]]
}

set moved 0
set index 0
foreach point $points {
  lassign $point point_x point_y
  lassign [free_point $point_x $point_y $keep_out $bounds] x y
  set shift [expr {abs($x - $point_x) + abs($y - $point_y)}]
  if {$shift > 0} {
    incr moved
    lset points $index [lreplace $point 0 1 $x $y]
    puts [format "Spares: island %d moved %.1f um out of a keep-out area to (%.1f, %.1f um)" \
      $index [microns $shift] [microns $x] [microns $y]]
  }
  incr index
}

# Draw far islands toward the cells that they serve
# Centroids alone left the cells of bins without an island, such as the
# input buffers by the west edge, up to 29 um from the nearest island. Each
# island serves the cells nearer to it than to any other, and one whose
# farthest cell lies beyond 20 um moves from its centroid toward the point
# that minimizes that distance, in sixteenths of the way, until that cell
# comes within 20 um. Each step stays clear of the halos and blockages.
proc nearest_islands {cells points} {
  set served [lrepeat [llength $points] {}]
  foreach cell $cells {
    lassign $cell x y
    set best 0
    set best_distance Inf
    set index 0
    foreach point $points {
      set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lset served $best end+1 $cell
  }
  return $served
}

proc farthest_from {x y cells} {
  set farthest 0
  foreach cell $cells {
    set farthest [expr {max($farthest, abs([lindex $cell 0] - $x) + abs([lindex $cell 1] - $y))}]
  }
  return $farthest
}

# The point nearest to the farthest of the cells, in the rotated axes
# x + y and x - y, in which the distance is the larger of the two spans.
proc minimax_point {cells} {
  set sums [lmap cell $cells {expr {[lindex $cell 0] + [lindex $cell 1]}}]
  set differences [lmap cell $cells {expr {[lindex $cell 0] - [lindex $cell 1]}}]
  set sum [expr {([tcl::mathfunc::min {*}$sums] + [tcl::mathfunc::max {*}$sums]) / 2.0}]
  set difference [expr {([tcl::mathfunc::min {*}$differences] + [tcl::mathfunc::max {*}$differences]) / 2.0}]
  return [list [expr {($sum + $difference) / 2}] [expr {($sum - $difference) / 2}]]
}

set reach [expr {20 * $dbu}]
set drawn [dict create]
for {set round 0} {$round < 3} {incr round} {
  set served [nearest_islands $logic $points]
  set index 0
  foreach point $points cells $served {
    lassign $point x y
    if {[llength $cells] && [farthest_from $x $y $cells] > $reach} {
      lassign [minimax_point $cells] far_x far_y
      set best ""
      for {set step 1} {$step <= 16} {incr step} {
        set candidate [free_point [expr {$x + $step * ($far_x - $x) / 16.0}] \
          [expr {$y + $step * ($far_y - $y) / 16.0}] $keep_out $bounds]
        set distance [farthest_from {*}$candidate $cells]
        if {$best eq "" || $distance < $best_distance} {
          set best $candidate
          set best_distance $distance
        }
        if {$distance <= $reach} {
          break
        }
      }
      lassign $best new_x new_y
      dict set drawn $index [expr {([dict exists $drawn $index] ? [dict get $drawn $index] : 0)
                                   + abs($new_x - $x) + abs($new_y - $y)}]
      lset points $index [lreplace $point 0 1 $new_x $new_y]
    }
    incr index
  }
}
dict for {index shift} $drawn {
  puts [format "Spares: island %d drawn %.1f um toward its farthest cells" $index [microns $shift]]
}

# Find the nets that the spare flops share with the core flops
# The port buffer on scan_en drives the scan enables, as the swap left them.
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
while {[llength [$scan_enable getITerms]] == 1} {
  set load [lindex [$scan_enable getITerms] 0]
  if {![regexp {^BUF} [[[$load getInst] getMaster] getName]]} {
    break
  }
  set scan_enable [[[$load getInst] findITerm Y] getNet]
}

# Build the islands
# The tie cell's output drives every gate input and the flops' D inputs.
# Gates, ties and the tie nets are marked dont_touch below, and the flops,
# which are clock tree sinks, only once the tree is built.
set islands {}
set kept {}
set kept_nets {}
set island 0
foreach entry $points {
  lassign $entry x y key members
  set first_row [expr {round(double($y - [$core yMin]) / $row_height - $island_rows / 2.0)}]
  set tie_net [odb::dbNet_create $block "spare_${island}_low"]
  foreach cell $placed {
    lassign $cell type index master width island_row offset
    set inst [odb::dbInst_create $block $master "spare_${island}_${type}_$index"]
    set left [expr {$x - [lindex $row_widths $island_row] / 2 + $offset}]
    set left [expr {[$core xMin] + round(double($left - [$core xMin]) / $site_width) * $site_width}]
    $inst setLocation $left [expr {[$core yMin] + ($first_row + $island_row) * $row_height}]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$type eq "TIELOx1" && $pin eq "L"} {
        $iterm connect $tie_net
      } elseif {$type eq "SDFHx1" && $pin eq "CLK"} {
        $iterm connect $clock_net
      } elseif {$type eq "SDFHx1" && $pin eq "SE"} {
        $iterm connect $scan_enable
      } elseif {[$iterm isInputSignal] && $pin ni {SI}} {
        $iterm connect $tie_net
      }
    }
    if {$type ne "SDFHx1"} {
      lappend kept $inst
    }
  }
  lappend kept_nets $tie_net
  lappend islands [list $island $x $y $key $members]
  incr island
}

# Connect the supplies, then mark the spares dont_touch
# Global connection skips a dont_touch cell, so the revision cells, marked
# before the grid was built, are released for it and marked again.
set revision_cells [concat {*}[dict values $pairs]]
foreach inst $revision_cells {
  $inst setDoNotTouch 0
}
global_connect
foreach inst [concat $kept $revision_cells] {
  $inst setDoNotTouch 1
}
foreach net $kept_nets {
  $net setDoNotTouch 1
}

# Report the islands
puts [format "Spares: %d islands in %d of %d bins of %.1f x %.2f um, from %d placed cells; %d moved" \
  [llength $islands] [llength [lsort -unique [lmap island $islands {lindex $island 3}]]] \
  [expr {$bin_columns * $bin_rows}] [microns $bin_width] [microns $bin_height] [llength $logic] $moved]
foreach entry $islands {
  lassign $entry index x y key members
  puts [format "Spares: island %3d at (%6.1f, %5.1f um), bin %-6s of %4d cells" $index [microns $x] [microns $y] \
    [join $key ,] $members]
}

# Sum the spares and the standard cells by type
set um2 [expr {double($dbu) * $dbu}]
set cell_area 0.0
set spare_count [dict create]
set spare_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $um2}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    dict incr spare_count [$master getName]
    dict set spare_area [$master getName] [expr {([dict exists $spare_area [$master getName]] ? [dict get $spare_area [$master getName]] : 0) + $area}]
  }
}
set total_count 0
set total_area 0.0
foreach master [lsort [dict keys $spare_count]] {
  puts [format "Spares: %-22s %5d cells %8.2f um2" $master [dict get $spare_count $master] [dict get $spare_area $master]]
  incr total_count [dict get $spare_count $master]
  set total_area [expr {$total_area + [dict get $spare_area $master]}]
}
puts [format "Spares: %d cells, %.2f um2, %.2f%% of %.1f um2 of standard cells" $total_count $total_area \
  [expr {100.0 * $total_area / $cell_area}] $cell_area]

# Measure each logic cell's distance to its nearest island
set farthest 0
set farthest_name ""
set beyond 0
foreach point $logic name $logic_names {
  lassign $point x y
  set nearest Inf
  foreach entry $islands {
    set distance [expr {abs($x - [lindex $entry 1]) + abs($y - [lindex $entry 2])}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > 20 * $dbu} {
    incr beyond
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_name $name
    set farthest_point $point
  }
}
puts [format "Spares: farthest logic cell %s at (%.1f, %.1f um), %.1f um from an island; %d of %d cells beyond 20 um" \
  [plain $farthest_name] [microns [lindex $farthest_point 0]] [microns [lindex $farthest_point 1]] \
  [microns $farthest] $beyond [llength $logic]]

# Stitch the chains with the spare flops in them
source [file join $hook_dir .. flow scan_stitch.tcl]
