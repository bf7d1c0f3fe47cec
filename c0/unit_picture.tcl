# C0 placement picture by unit

# Draw the picture as for A0
source [file join [file dirname [file normalize [info script]]] .. flow unit_picture.tcl]

# Find the spare islands
set island_boxes [dict create]
set spare_count 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> island]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  if {[dict exists $island_boxes $island]} {
    lassign [dict get $island_boxes $island] old_x0 old_y0 old_x1 old_y1
    set x0 [expr {min($x0, $old_x0)}]
    set y0 [expr {min($y0, $old_y0)}]
    set x1 [expr {max($x1, $old_x1)}]
    set y1 [expr {max($y1, $old_y1)}]
  }
  dict set island_boxes $island [list $x0 $y0 $x1 $y1]
  incr spare_count
}
if {![dict size $island_boxes]} {
  stop "no spare cells in $odb_file"
}

# Mark each island with a square ahead of the legend
# The squares are wider than the islands, which are too small to find in
# the small copy.
set side 7.0
set marks [list "fill none" "stroke black" "stroke-width 6"]
dict for {island box} $island_boxes {
  lassign $box x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  lappend marks "rectangle [px [expr {$x - $side / 2}]],[py [expr {$y + $side / 2}]]\
    [px [expr {$x + $side / 2}]],[py [expr {$y - $side / 2}]]"
}
set handle [open $mvg_file]
set lines [split [string trimright [read $handle] \n] \n]
close $handle
set legend [lsearch -exact $lines "font DejaVu-Sans"]
if {$legend < 0} {
  stop "the legend was not found in $mvg_file"
}
set lines [linsert $lines $legend {*}$marks]
set y [expr {$legend_top + 56 * $legend_rows + 146}]
lappend lines [format "text %d,%d 'Black squares: the %d spare islands (%d cells), whose cells are drawn in the colour of the unit that the netlist gives them.'" \
  $margin $y [dict size $island_boxes] $spare_count]
set handle [open $mvg_file w]
puts $handle [join $lines \n]
close $handle
puts "Picture: [dict size $island_boxes] spare islands of $spare_count cells marked"

# Render the picture and its small copy again
exec convert mvg:$mvg_file -depth 8 $png_file
puts "Picture: $png_file"
exec convert $png_file -resize 900x +dither -remap $palette_file PNG8:$small_file
puts "Picture: $small_file ([file size $small_file] bytes)"
