# Signal wiring by layer

# Count wire length and vias by layer in a database
# Every regular net's wiring is walked shape by shape: a segment adds its
# length along its direction, a via adds one to its cut layer.
proc layer_counts {odb_file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $odb_file
  set block [[$db getChip] getBlock]
  set dbu [$block getDefUnits]
  set counts [dict create]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire == "NULL"} {
      continue
    }
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $shape]} {
        set box [$shape cget -shape]
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via == "NULL"} {
            set via [$box getVia]
          }
          foreach via_box [$via getBoxes] {
            set layer [$via_box getTechLayer]
            if {[$layer getType] eq "CUT"} {
              dict incr counts "[$layer getName] vias"
              break
            }
          }
        } else {
          set length [expr {max([$box getDX], [$box getDY]) / double($dbu)}]
          set layer [[$box getTechLayer] getName]
          if {![dict exists $counts "$layer um"]} {
            dict set counts "$layer um" 0.0
          }
          dict set counts "$layer um" [expr {[dict get $counts "$layer um"] + $length}]
        }
      }
    }
  }
  odb::dbDatabase_destroy $db
  return $counts
}

# Compare C0 and C1 layer by layer
set before [layer_counts $::env(C1_LAYERS_BEFORE)]
set after [layer_counts $::env(C1_LAYERS_AFTER)]
set keys [lsort -dictionary [lsort -unique [concat [dict keys $before] [dict keys $after]]]]
set handle [open $::env(C1_LAYERS_OUT) w]
puts $handle "layer\tunit\tC0\tC1\tchange"
foreach key $keys {
  lassign $key layer unit
  set old [expr {[dict exists $before $key] ? [dict get $before $key] : 0}]
  set new [expr {[dict exists $after $key] ? [dict get $after $key] : 0}]
  if {$unit eq "um"} {
    set change [expr {abs($new - $old) < 0.0005 ? 0.0 : $new - $old}]
    set line [format "%s\t%s\t%.3f\t%.3f\t%+.3f" $layer $unit $old $new $change]
  } else {
    set line [format "%s\t%s\t%d\t%d\t%+d" $layer $unit $old $new [expr {$new - $old}]]
  }
  puts $handle $line
  puts "C1 layers: $line"
}
close $handle
