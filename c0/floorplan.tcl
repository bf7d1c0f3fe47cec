# C0 floorplan

# Read A0's core
set a0_file $::env(ESKER_A0_PINS)
if {![file readable $a0_file]} {
  utl::error FLW 990 "A0's placed database $a0_file is not readable; build A0's placement first."
}
set a0_db [odb::dbDatabase_create]
odb::read_db $a0_db $a0_file
set a0_block [[$a0_db getChip] getBlock]
set a0_die [lmap side {xMin yMin xMax yMax} {[$a0_block getDieArea] $side}]
set a0_core [$a0_block getCoreArea]
set a0_core_area [expr {double([$a0_core dx]) * [$a0_core dy]}]
odb::dbDatabase_destroy $a0_db

# Measure the synthesized cells as A0's script does
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight]}]
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  if {![$master isBlock] && [string match DFFHQN* [$master getName]]} {
    set leaf [lindex [split [lindex [split [string map {\\ {}} [$inst getName]] .] end] \$] 0]
    if {$leaf != $::env(SYNC_FIRST_STAGE)} {
      set area [expr {$area + $scan_area - [$master getWidth] * [$master getHeight]}]
    }
  }
}

# Start from the utilization that gives A0's core
# C0 keeps A0's outline, and its cells take a little more area than A0's,
# so A0's script is given the utilization at which it derives A0's core,
# and with it A0's sections, macro places and grid.
set ::env(CORE_UTILIZATION) [expr {100.0 * $area / $a0_core_area}]
puts [format "Floorplan: start utilization %.4f%%, which gives A0's core" $::env(CORE_UTILIZATION)]
source [file join [file dirname [info script]] .. flow floorplan.tcl]

# Check the outline
set die [lmap side {xMin yMin xMax yMax} {[$block getDieArea] $side}]
if {$die ne $a0_die} {
  utl::error FLW 991 "C0's die $die differs from A0's $a0_die."
}

# Keep the revision cells through the tie repair
# The tie fanout repair that follows would replace the loaded cell of each
# pair with a tie cell of its own beside the load, which no metal change
# could then reach from the other cell.
set revision_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^u_regs\.u_revision\[\d+\]\.} [string map {\\ {}} [$inst getName]]]
      && [regexp {^TIE(HI|LO)x1_} [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    lappend revision_cells $inst
  }
}
if {[llength $revision_cells] != $::env(ESKER_REVISION_CELLS)} {
  utl::error FLW 994 "Found [llength $revision_cells] revision cells, where the RTL gives $::env(ESKER_REVISION_CELLS)."
}
puts "Floorplan: [llength $revision_cells] revision cells marked dont_touch"
